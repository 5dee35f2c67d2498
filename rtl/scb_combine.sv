// Combine pipeline from the map stage to write-back, with forwarding and the deferred write.
module scb_combine (
  input  logic         clk,
  input  logic         rst_n,

  // MAP STAGE
  input  logic         head_valid,     // E4
  input  logic [36:0]  head_tag,
  output logic         head_pop,
  input  logic         map_hold,
  input  logic         look_open,
  input  logic         look_offset_ok,
  input  logic         look_hop_ok,
  input  logic [10:0]  look_addr,
  output logic         drop_closed,
  output logic         drop_offset,
  output logic         drop_hop,

  // EVENTS
  input  logic         evt_room,
  output logic         evt_reserve,
  output logic         evt_push,
  output logic [6:0]   evt_push_row,
  output logic [2:0]   evt_push_rep,
  output logic         evt_push_hop,

  // WEIGHT
  input  logic [63:0]  weighted,       // E8
  input  logic [63:0]  square_pairs,

  // BANKS
  output logic [10:0]  rd_addr,
  output logic [7:0]   rd_bank,        // one-hot, zero when not valid
  output logic [10:0]  wb_addr,
  output logic [7:0]   wb_bank,
  output logic [63:0]  wb_data,
  output logic [10:0]  def_addr,
  output logic [7:0]   def_bank,
  output logic [63:0]  def_data,
  output logic         stall,
  input  logic         wb_defer,
  input  logic [511:0] capture,        // E7

  // METRICS
  output logic         upd_load,
  output logic [6:0]   upd_next_row,
  output logic         upd_valid,
  output logic [6:0]   upd_row,
  output logic [11:0]  upd_energy,
  output logic [10:0]  upd_noise,

  // STATUS
  input  logic [6:0]   query_row,
  output logic         query_match,
  output logic         busy
);

  // HEAD FIELDS
  logic [6:0]  head_row;
  logic        head_hop;
  logic [2:0]  head_rep;
  logic        head_last;
  logic [6:0]  head_weight;
  logic [9:0]  head_noise;
  logic        accept;

  assign head_row = head_tag[6:0];
  assign head_hop = head_tag[15];
  assign head_rep = head_tag[18:16];
  assign head_last = head_tag[19];
  assign head_weight = head_tag[26:20];
  assign head_noise = head_tag[36:27];

  assign accept = look_open && look_offset_ok && look_hop_ok;
  assign head_pop = head_valid && !map_hold && !stall && (evt_room || !head_last);
  assign evt_reserve = head_pop && accept && head_last;

  // MAP STAGE E5
  logic        map_valid;
  logic [7:0]  map_bank;
  logic [6:0]  map_row;
  logic        map_hop;
  logic [2:0]  map_rep;
  logic        map_last;
  logic [10:0] map_addr;
  logic [9:0]  map_noise;
  logic [6:0]  map_weight;

  logic [7:0] look_bank;
  logic       map_move;

  assign look_bank = 8'(1) << look_addr[2:0];
  assign map_move = head_pop && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_bank <= '0;
      drop_closed <= 1'b0;
      drop_offset <= 1'b0;
      drop_hop <= 1'b0;
    end else begin
      if (!stall) begin
        map_valid <= map_move;
        map_bank <= map_move ? look_bank : '0;
      end
      drop_closed <= head_pop && !look_open;
      drop_offset <= head_pop && look_open && !look_offset_ok;
      drop_hop <= head_pop && look_open && look_offset_ok && !look_hop_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      map_row <= head_row;
      map_hop <= head_hop;
      map_rep <= head_rep;
      map_last <= head_last;
      map_addr <= look_addr;
      map_noise <= head_noise;
      map_weight <= head_weight;
    end
  end

  assign rd_addr = map_addr;
  assign rd_bank = map_bank;

  // STALL
  // The stall for a read that meets the deferred write is registered. Its next
  // value is built from the next map and deferred-write banks, so the head pop and
  // the FIFO no longer wait for the bank compare.
  logic [7:0] next_def_bank;
  logic       next_stall;

  assign next_def_bank = wb_defer ? wb_bank : '0;

  always_comb begin
    if (stall)
      next_stall = |(map_bank & next_def_bank);
    else
      next_stall = map_move && next_def_bank[look_addr[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= next_stall;
  end

  // BANK READ E6
  // Matches are taken against the words one to four positions ahead, assuming the
  // map word moves on this edge. A stalled word compares again on the next edge.
  // Distance five needs no match: its write lands before this read, and a deferred
  // one in the same bank stalls the map, which makes the distance six.
  logic        read_valid;
  logic [6:0]  read_row;
  logic        read_hop;
  logic [2:0]  read_rep;
  logic        read_last;
  logic [10:0] read_addr;
  logic [4:1]  read_match;
  logic [9:0]  read_noise;
  logic [6:0]  read_weight;
  logic [13:0] noise_low;
  logic [12:0] noise_high;

  logic        capture_valid;
  logic [6:0]  capture_row;
  logic        capture_hop;
  logic [2:0]  capture_rep;
  logic        capture_last;
  logic [10:0] capture_addr;
  logic [4:1]  capture_match;
  logic [13:0] capture_noise_low;      // noise times weight[3:0]
  logic [12:0] capture_noise_high;     // noise times weight[6:4]
  logic [16:0] noise_product;

  logic        select_valid;
  logic [6:0]  select_row;
  logic        select_hop;
  logic [2:0]  select_rep;
  logic        select_last;
  logic [10:0] select_addr;
  logic        select_follow;
  logic [63:0] select_old;
  logic [10:0] select_noise;

  logic        wb_valid;
  logic [6:0]  wb_row;
  logic [63:0] history_data;           // E11, distance four at select
  logic        def_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= map_valid && !stall;
  end

  always_ff @(posedge clk) begin
    read_row <= map_row;
    read_hop <= map_hop;
    read_rep <= map_rep;
    read_last <= map_last;
    read_addr <= map_addr;
    read_match[1] <= read_valid && (read_addr == map_addr);
    read_match[2] <= capture_valid && (capture_addr == map_addr);
    read_match[3] <= select_valid && (select_addr == map_addr);
    read_match[4] <= wb_valid && (wb_addr == map_addr);
    read_noise <= map_noise;
    read_weight <= map_weight;
  end

  // CAPTURE E7
  assign noise_low = read_noise * read_weight[3:0];
  assign noise_high = read_noise * read_weight[6:4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    capture_row <= read_row;
    capture_hop <= read_hop;
    capture_rep <= read_rep;
    capture_last <= read_last;
    capture_addr <= read_addr;
    capture_match <= read_match;
    capture_noise_low <= noise_low;
    capture_noise_high <= noise_high;
  end

  // SELECT E8
  // The youngest older write to the same address wins over the bank data.
  logic [63:0] bank_data;
  logic [63:0] old_data;

  assign bank_data = capture[64*capture_addr[2:0] +: 64];
  assign noise_product = 17'(capture_noise_low) + {capture_noise_high, 4'b0000};

  always_comb begin
    if (capture_match[2])
      old_data = wb_data;
    else if (capture_match[3])
      old_data = def_data;
    else if (capture_match[4])
      old_data = history_data;
    else
      old_data = bank_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= capture_valid;
  end

  always_ff @(posedge clk) begin
    select_row <= capture_row;
    select_hop <= capture_hop;
    select_rep <= capture_rep;
    select_last <= capture_last;
    select_addr <= capture_addr;
    select_follow <= capture_match[1];
    select_old <= old_data;
    select_noise <= noise_product[16:6];
  end

  // WRITE-BACK E9
  // Distance one is forwarded from the write-back register. Both sums are formed
  // and the forwarded one is picked after the adders, so the loop is add,
  // saturate and a 2:1 mux.
  logic [63:0] add_sum;
  logic [17:0] square_sum;

  function automatic logic [7:0] add_sat(input logic [7:0] old_value, input logic [7:0] value);
    logic signed [8:0] sum;
    sum = $signed({old_value[7], old_value}) + $signed({value[7], value});
    if (sum > 9'sd127)
      return 8'h7f;
    else if (sum < -9'sd128)
      return 8'h80;
    else
      return sum[7:0];
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0] old_sum;
    logic [7:0] follow_sum;

    assign old_sum = add_sat(select_old[8*lane +: 8], weighted[8*lane +: 8]);
    assign follow_sum = add_sat(wb_data[8*lane +: 8], weighted[8*lane +: 8]);
    assign add_sum[8*lane +: 8] = select_follow ? follow_sum : old_sum;
  end

  always_comb begin
    square_sum = '0;
    for (int pair = 0; pair < 4; pair++)
      square_sum += 18'(square_pairs[16*pair +: 16]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_bank <= '0;
    end else begin
      wb_valid <= select_valid;
      wb_bank <= select_valid ? 8'(1) << select_addr[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    wb_row <= select_row;
    wb_addr <= select_addr;
    wb_data <= add_sum;
    upd_energy <= square_sum[17:6];
    upd_noise <= select_noise;
  end

  assign evt_push = select_valid && select_last;
  assign evt_push_row = select_row;
  assign evt_push_rep = select_rep;
  assign evt_push_hop = select_hop;

  assign upd_load = select_valid;
  assign upd_next_row = select_row;
  assign upd_valid = wb_valid;
  assign upd_row = wb_row;

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      def_valid <= 1'b0;
      def_bank <= '0;
    end else begin
      def_valid <= wb_valid && wb_defer;
      def_bank <= next_def_bank;
    end
  end

  always_ff @(posedge clk) begin
    def_addr <= wb_addr;
    def_data <= wb_data;
    history_data <= def_data;
  end

  // STATUS
  assign query_match = (map_valid && (map_row == query_row))
                    || (read_valid && (read_row == query_row))
                    || (capture_valid && (capture_row == query_row))
                    || (select_valid && (select_row == query_row))
                    || (wb_valid && (wb_row == query_row));

  assign busy = map_valid || read_valid || capture_valid || select_valid || wb_valid || def_valid;

endmodule

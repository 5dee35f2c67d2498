// Flip-flop copy of each row's base, length and hop mask with its open and expire bits.
module scb_occasion_map (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [10:0] wr_base,
  input  logic [8:0]  wr_length,
  input  logic [1:0]  wr_hop_mask,
  input  logic        wr_open,
  input  logic        wr_expire,
  input  logic        expire_strobe,

  // LOOKUP
  input  logic        select_load,     // head register loads
  input  logic [6:0]  select_row,      // row of the next head word
  input  logic [7:0]  look_offset,
  input  logic        look_hop,
  output logic        look_open,
  output logic        look_offset_ok,
  output logic        look_hop_ok,
  output logic [10:0] look_addr
);

  localparam int ROWS = 128;

  logic [10:0]     base [ROWS];
  logic [8:0]      length [ROWS];
  logic [1:0]      hop_mask [ROWS];
  logic [ROWS-1:0] open;
  logic [ROWS-1:0] expire;

  // ENTRY FIELDS
  // Each row's enable becomes a clock gate in synthesis.
  for (genvar row = 0; row < ROWS; row++) begin : g_entry
    logic [10:0] entry_base;
    logic [8:0]  entry_length;
    logic [1:0]  entry_hop_mask;

    always_ff @(posedge clk) begin
      if (wr_en && (wr_row == 7'(row))) begin
        entry_base <= wr_base;
        entry_length <= wr_length;
        entry_hop_mask <= wr_hop_mask;
      end
    end

    assign base[row] = entry_base;
    assign length[row] = entry_length;
    assign hop_mask[row] = entry_hop_mask;
  end

  // OPEN AND EXPIRE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      expire <= '0;
    end else if (expire_strobe) begin
      open <= open & ~expire;
      expire <= '0;
    end else if (wr_en) begin
      open[wr_row] <= wr_open;
      expire[wr_row] <= wr_expire;
    end
  end

  // ROW SELECT
  // The row of the head word is decoded as the head loads, so the lookup is an
  // and-or of one-hot selects and not a 128-way decode after the head register.
  // A second copy selects the base alone, which halves the load on each select
  // bit in front of the address add.
  logic [ROWS-1:0] select;
  logic [ROWS-1:0] select_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= '0;
    else if (select_load)
      select <= ROWS'(1) << select_row;
  end

  always_ff @(posedge clk) begin
    if (select_load)
      select_base <= ROWS'(1) << select_row;
  end

  // LOOKUP
  logic [10:0] look_base;
  logic [8:0]  look_length;
  logic [1:0]  look_hop_mask;

  always_comb begin
    look_base = '0;
    look_length = '0;
    look_hop_mask = '0;
    look_open = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      look_base |= base[row] & {11{select_base[row]}};
      look_length |= length[row] & {9{select[row]}};
      look_hop_mask |= hop_mask[row] & {2{select[row]}};
      look_open |= open[row] & select[row];
    end
  end

  assign look_offset_ok = {1'b0, look_offset} < look_length;
  assign look_hop_ok = look_hop_mask[look_hop];
  assign look_addr = look_base + {3'b000, look_offset};

endmodule

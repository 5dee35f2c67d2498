// Context table owner: events, strobe scan, row writes and reads, and the row state vectors.
module scb_timeline (
  input  logic         clk,
  input  logic         rst_n,

  // SLOT
  input  logic         slot_strobe,
  input  logic [9:0]   slot_number,

  // EVENTS
  input  logic         evt_valid,
  input  logic [6:0]   evt_row,
  input  logic [2:0]   evt_rep,
  input  logic         evt_hop,
  output logic         evt_pop,
  output logic         evt_busy,         // an event popped and not yet written back
  output logic [6:0]   evt_busy_row,

  // MAP AND METRICS
  output logic         map_wr_en,
  output logic [6:0]   map_wr_row,
  output logic [10:0]  map_wr_base,
  output logic [8:0]   map_wr_length,
  output logic [1:0]   map_wr_hop_mask,
  output logic         map_wr_open,
  output logic         map_wr_expire,
  output logic         map_expire_strobe,
  output logic         met_clear_en,
  output logic [6:0]   met_clear_row,

  // REGISTER BUS
  input  logic         row_req,          // held until row_ack
  input  logic         row_write,        // 1: commit the staged fields
  input  logic         row_word,
  input  logic [6:0]   row_sel,
  input  logic [10:0]  row_base,
  input  logic [8:0]   row_length,
  input  logic [1:0]   row_hop_mask,
  input  logic [3:0]   row_reps,
  input  logic [9:0]   row_deadline,
  output logic         row_ack,
  output logic [31:0]  row_rdata,
  output logic [2:0]   row_refuse,       // late, field, busy

  // DRAIN
  input  logic         hdr_req,          // held until hdr_ack
  input  logic [6:0]   hdr_row,
  output logic         hdr_ack,
  output logic [10:0]  hdr_base,
  output logic [8:0]   hdr_length,
  output logic [3:0]   hdr_reps,
  output logic [15:0]  hdr_received,
  output logic         hdr_timeout,
  input  logic         drain_active,
  input  logic [6:0]   drain_row,
  input  logic         drain_done,
  output logic [127:0] pending,

  // TABLE
  input  logic         table_hold,       // BIST owns the table
  output logic         tbl_ce,
  output logic         tbl_we,
  output logic [6:0]   tbl_addr,
  output logic [63:0]  tbl_wdata,
  output logic         tbl_hold,
  input  logic [63:0]  tbl_rdata,

  // STATUS
  output logic         done_pulse,
  output logic         timeout_pulse,
  output logic         any_open,
  output logic         any_pending,
  output logic         timeline_idle
);

  // ROW LAYOUT
  localparam int BASE_LSB = 0;
  localparam int LENGTH_LSB = 11;
  localparam int REPS_LSB = 20;
  localparam int MASK_LSB = 24;
  localparam int DEADLINE_LSB = 26;
  localparam int COUNT_LSB = 36;
  localparam int RECEIVED_LSB = 40;

  // OPERATIONS
  localparam logic [2:0] OP_EVENT_READ = 3'd1;
  localparam logic [2:0] OP_EVENT_WRITE = 3'd2;
  localparam logic [2:0] OP_SCAN = 3'd3;
  localparam logic [2:0] OP_ROW_READ = 3'd4;
  localparam logic [2:0] OP_COMMIT = 3'd5;
  localparam logic [2:0] OP_HEADER = 3'd6;

  logic [127:0] open_rows;
  logic [127:0] timeout_rows;
  logic         stall;

  // SLOT AND STROBE
  logic       strobe_seen;
  logic [9:0] slot_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      slot_now <= '0;
    end else begin
      strobe_seen <= slot_strobe;
      slot_now <= slot_number;
    end
  end

  // The whole table pipeline stalls in the strobe cycle, so no map write lands on the expire
  // strobe and every decision is taken wholly before or wholly after the slot change.
  assign stall = strobe_seen;
  assign map_expire_strobe = strobe_seen;

  // COMMIT CHECKS
  logic       request_seen;
  logic       check_busy;
  logic       check_field;
  logic       check_late;
  logic       check_expire;
  logic [9:0] late_distance;

  assign late_distance = slot_now - row_deadline - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      check_busy <= 1'b0;
      check_field <= 1'b0;
      check_late <= 1'b0;
      check_expire <= 1'b0;
    end else begin
      request_seen <= row_req;
      check_busy <= open_rows[row_sel] || pending[row_sel];
      check_field <= (row_length == 9'd0) || (row_length > 9'd256) || (row_reps == 4'd0) || (row_reps > 4'd8) || (row_hop_mask == 2'b00);
      check_late <= !late_distance[9];
      check_expire <= row_deadline == slot_now;
    end
  end

  // STROBE SCAN
  logic         scan_active;
  logic [1:0]   scan_delay;
  logic [7:0]   scan_pointer;
  logic [127:0] scan_rows;      // open bits still to visit, the next row in bit 0
  logic         scan_req;
  logic [6:0]   scan_row;
  logic         scan_grant;
  logic         scan_sample;

  // The open bits are copied three cycles after the strobe, when row writes granted before it have
  // set theirs. A row opened later was checked against the new slot by its own write.
  assign scan_sample = scan_active && (scan_delay == 2'd0) && !scan_pointer[7] && (!scan_req || scan_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_delay <= '0;
      scan_pointer <= '0;
      scan_req <= 1'b0;
      scan_row <= '0;
    end else if (strobe_seen) begin
      scan_active <= 1'b1;
      scan_delay <= 2'd3;
      scan_pointer <= '0;
      scan_req <= 1'b0;
    end else begin
      if (scan_delay != 2'd0) begin
        scan_delay <= scan_delay - 2'd1;
      end
      if (scan_sample) begin
        scan_req <= scan_rows[0];
        scan_row <= scan_pointer[6:0];
        scan_pointer <= scan_pointer + 8'd1;
      end else if (scan_grant) begin
        scan_req <= 1'b0;
      end
      if (scan_active && scan_pointer[7] && (!scan_req || scan_grant)) begin
        scan_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_delay == 2'd1) begin
      scan_rows <= open_rows;
    end else if (scan_sample) begin
      scan_rows <= scan_rows >> 1;
    end
  end

  // TABLE ARBITRATION
  // Events win in phases 2 and 3, the scan in phase 0 and the register bus in phase 1,
  // so neither the scan nor the register bus waits more than four cycles for the table.
  logic [1:0]  phase;
  logic        event_write_pending;
  logic        event_write_skip;   // a commit has rewritten the row since the event read it
  logic [6:0]  event_write_row;
  logic [63:0] event_write_data;
  logic        row_inflight;
  logic        header_inflight;
  logic        want_event_write;
  logic        want_event_read;
  logic        want_scan;
  logic        want_row;
  logic        want_header;
  logic [2:0]  grant;
  logic        grant_enable;

  assign want_event_write = event_write_pending;
  assign want_event_read = evt_valid && !evt_busy;
  assign want_scan = scan_req && (scan_delay == 2'd0);
  assign want_row = row_req && request_seen && !row_inflight;
  assign want_header = hdr_req && !header_inflight;
  assign grant_enable = !stall && !table_hold;

  always_comb begin
    grant = 3'd0;
    if (grant_enable) begin
      case (phase)
        2'd0: begin
          if (want_scan) grant = OP_SCAN;
          else if (want_row) grant = row_write ? OP_COMMIT : OP_ROW_READ;
          else if (want_event_write) grant = OP_EVENT_WRITE;
          else if (want_event_read) grant = OP_EVENT_READ;
          else if (want_header) grant = OP_HEADER;
        end
        2'd1: begin
          if (want_row) grant = row_write ? OP_COMMIT : OP_ROW_READ;
          else if (want_scan) grant = OP_SCAN;
          else if (want_event_write) grant = OP_EVENT_WRITE;
          else if (want_event_read) grant = OP_EVENT_READ;
          else if (want_header) grant = OP_HEADER;
        end
        default: begin
          if (want_event_write) grant = OP_EVENT_WRITE;
          else if (want_event_read) grant = OP_EVENT_READ;
          else if (want_scan) grant = OP_SCAN;
          else if (want_row) grant = row_write ? OP_COMMIT : OP_ROW_READ;
          else if (want_header) grant = OP_HEADER;
        end
      endcase
    end
  end

  assign scan_grant = grant == OP_SCAN;
  assign evt_pop = grant == OP_EVENT_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // TABLE ACCESS
  logic [2:0]  refuse;
  logic [63:0] commit_word;

  assign refuse = {check_late, check_field, check_busy};

  always_comb begin
    commit_word = '0;
    commit_word[BASE_LSB +: 11] = row_base;
    commit_word[LENGTH_LSB +: 9] = row_length;
    commit_word[REPS_LSB +: 4] = row_reps;
    commit_word[MASK_LSB +: 2] = row_hop_mask;
    commit_word[DEADLINE_LSB +: 10] = row_deadline;
  end

  always_comb begin
    tbl_ce = 1'b0;
    tbl_we = 1'b0;
    tbl_addr = row_sel;
    tbl_wdata = commit_word;
    case (grant)
      OP_EVENT_READ: begin
        tbl_ce = 1'b1;
        tbl_addr = evt_row;
      end
      OP_EVENT_WRITE: begin
        tbl_ce = !event_write_skip;
        tbl_we = 1'b1;
        tbl_addr = event_write_row;
        tbl_wdata = event_write_data;
      end
      OP_SCAN: begin
        tbl_ce = 1'b1;
        tbl_addr = scan_row;
      end
      OP_ROW_READ: begin
        tbl_ce = 1'b1;
      end
      OP_COMMIT: begin
        tbl_ce = refuse == 3'b000;
        tbl_we = 1'b1;
      end
      OP_HEADER: begin
        tbl_ce = 1'b1;
        tbl_addr = hdr_row;
      end
      default: begin
      end
    endcase
  end

  assign tbl_hold = stall;

  // OPERATION PIPELINE
  logic [2:0] op1_kind;
  logic [6:0] op1_row;
  logic [2:0] op1_rep;
  logic       op1_hop;
  logic       op1_word;
  logic [2:0] op1_refuse;
  logic       op1_open;
  logic       op1_expire;
  logic       op1_merge;
  logic [2:0] op2_kind;
  logic [6:0] op2_row;
  logic [2:0] op2_rep;
  logic       op2_hop;
  logic       op2_word;
  logic [2:0] op2_refuse;
  logic       op2_open;
  logic       op2_expire;
  logic       op2_merge;
  logic [6:0] grant_row;
  logic       event_on_row;

  always_comb begin
    case (grant)
      OP_EVENT_READ: grant_row = evt_row;
      OP_EVENT_WRITE: grant_row = event_write_row;
      OP_SCAN: grant_row = scan_row;
      OP_HEADER: grant_row = hdr_row;
      default: grant_row = row_sel;
    endcase
  end

  // A row write taken before the strobe keeps its map entry closed if the strobe expired it on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_kind <= '0;
      op2_kind <= '0;
      op1_open <= 1'b0;
      op1_expire <= 1'b0;
      op2_open <= 1'b0;
      op2_expire <= 1'b0;
    end else if (stall) begin
      op1_open <= op1_open && !op1_expire;
      op1_expire <= 1'b0;
      op2_open <= op2_open && !op2_expire;
      op2_expire <= 1'b0;
    end else begin
      op1_kind <= (grant == OP_EVENT_WRITE) ? 3'd0 : grant;
      op1_open <= 1'b1;
      op1_expire <= check_expire;
      op2_kind <= op1_kind;
      op2_open <= op1_open;
      op2_expire <= op1_expire;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      op1_row <= grant_row;
      op1_rep <= evt_rep;
      op1_hop <= evt_hop;
      op1_word <= row_word;
      op1_refuse <= refuse;
      op1_merge <= event_on_row && !event_write_skip;
      op2_row <= op1_row;
      op2_rep <= op1_rep;
      op2_hop <= op1_hop;
      op2_word <= op1_word;
      op2_refuse <= op1_refuse;
      op2_merge <= op1_merge;
    end
  end

  // DECIDE
  logic [10:0] row_base_read;
  logic [8:0]  row_length_read;
  logic [3:0]  row_reps_read;
  logic [1:0]  row_mask_read;
  logic [9:0]  row_deadline_read;
  logic [3:0]  row_count_read;
  logic [15:0] row_received_read;
  logic [15:0] received_next;
  logic [1:0]  rep_bits_before;
  logic [1:0]  rep_bits_after;
  logic        rep_counted;
  logic [3:0]  count_next;
  logic        row_open_now;
  logic [9:0]  reach_distance;
  logic        deadline_reached;
  logic        decide;
  logic        complete_by_count;
  logic        complete_by_timeout;
  logic        scan_expire;
  logic        commit_accept;
  logic [63:0] event_row_next;
  logic [1:0]  row_state;
  logic [3:0]  reply_count;
  logic [15:0] reply_received;

  assign row_base_read = tbl_rdata[BASE_LSB +: 11];
  assign row_length_read = tbl_rdata[LENGTH_LSB +: 9];
  assign row_reps_read = tbl_rdata[REPS_LSB +: 4];
  assign row_mask_read = tbl_rdata[MASK_LSB +: 2];
  assign row_deadline_read = tbl_rdata[DEADLINE_LSB +: 10];
  assign row_count_read = tbl_rdata[COUNT_LSB +: 4];
  assign row_received_read = tbl_rdata[RECEIVED_LSB +: 16];

  assign decide = !stall && (op2_kind != 3'd0);
  assign row_open_now = open_rows[op2_row];

  // Repetition count
  assign received_next = row_received_read | (16'd1 << {op2_rep, op2_hop});
  assign rep_bits_before = row_received_read[{op2_rep, 1'b0} +: 2];
  assign rep_bits_after = received_next[{op2_rep, 1'b0} +: 2];
  assign rep_counted = ((rep_bits_before & row_mask_read) != row_mask_read) && ((rep_bits_after & row_mask_read) == row_mask_read);
  assign count_next = row_count_read + {3'b000, rep_counted};

  always_comb begin
    event_row_next = tbl_rdata;
    event_row_next[COUNT_LSB +: 4] = count_next;
    event_row_next[RECEIVED_LSB +: 16] = received_next;
  end

  // Read reply
  assign reply_count = op2_merge ? event_write_data[COUNT_LSB +: 4] : row_count_read;
  assign reply_received = op2_merge ? event_write_data[RECEIVED_LSB +: 16] : row_received_read;

  // Deadline
  assign reach_distance = slot_now - row_deadline_read - 10'd1;
  assign deadline_reached = !reach_distance[9];

  assign complete_by_count = decide && (op2_kind == OP_EVENT_READ) && row_open_now && (count_next == row_reps_read);
  assign complete_by_timeout = decide && (op2_kind == OP_SCAN) && row_open_now && deadline_reached;
  assign scan_expire = decide && (op2_kind == OP_SCAN) && row_open_now && (row_deadline_read == slot_now);
  assign commit_accept = decide && (op2_kind == OP_COMMIT) && (op2_refuse == 3'b000);

  // Row state
  // drain_done counts as draining because the pending bit clears one edge later.
  always_comb begin
    if (open_rows[op2_row]) row_state = 2'd1;
    else if (pending[op2_row] && (drain_active || drain_done) && (drain_row == op2_row)) row_state = 2'd3;
    else if (pending[op2_row]) row_state = 2'd2;
    else row_state = 2'd0;
  end

  // ROW STATE VECTORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_rows <= '0;
      pending <= '0;
      timeout_rows <= '0;
    end else begin
      if (complete_by_count || complete_by_timeout) begin
        open_rows[op2_row] <= 1'b0;
        pending[op2_row] <= 1'b1;
      end
      if (complete_by_timeout) begin
        timeout_rows[op2_row] <= 1'b1;
      end
      if (commit_accept) begin
        open_rows[op2_row] <= 1'b1;
        timeout_rows[op2_row] <= 1'b0;
      end
      if (drain_done) begin
        pending[drain_row] <= 1'b0;
      end
    end
  end

  // EVENT WRITE-BACK
  // A commit granted while an event of its row is in flight cancels that event's write-back, which
  // would overwrite the committed row. A read granted then takes the count and received bits from
  // the event's result, because the row state it reports already includes the event.
  assign event_on_row = evt_busy && (evt_busy_row == row_sel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_busy <= 1'b0;
      event_write_pending <= 1'b0;
      event_write_skip <= 1'b0;
    end else begin
      if (grant == OP_EVENT_WRITE) begin
        event_write_skip <= 1'b0;
      end else if ((grant == OP_COMMIT) && (refuse == 3'b000) && event_on_row) begin
        event_write_skip <= 1'b1;
      end
      if (grant == OP_EVENT_READ) begin
        evt_busy <= 1'b1;
      end else if (grant == OP_EVENT_WRITE) begin
        evt_busy <= 1'b0;
      end
      if (decide && (op2_kind == OP_EVENT_READ)) begin
        event_write_pending <= 1'b1;
      end else if (grant == OP_EVENT_WRITE) begin
        event_write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant == OP_EVENT_READ) begin
      evt_busy_row <= evt_row;
    end
    if (decide && (op2_kind == OP_EVENT_READ)) begin
      event_write_row <= op2_row;
      event_write_data <= event_row_next;
    end
  end

  // MAP WRITE
  logic map_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr_valid <= 1'b0;
      map_wr_open <= 1'b0;
      map_wr_expire <= 1'b0;
    end else if (stall) begin
      map_wr_open <= map_wr_open && !map_wr_expire;
      map_wr_expire <= 1'b0;
    end else begin
      map_wr_valid <= complete_by_count || complete_by_timeout || scan_expire || commit_accept;
      map_wr_open <= scan_expire || (commit_accept && op2_open);
      map_wr_expire <= scan_expire || (commit_accept && op2_expire);
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      map_wr_row <= op2_row;
      if (op2_kind == OP_COMMIT) begin
        map_wr_base <= row_base;
        map_wr_length <= row_length;
        map_wr_hop_mask <= row_hop_mask;
      end else begin
        map_wr_base <= row_base_read;
        map_wr_length <= row_length_read;
        map_wr_hop_mask <= row_mask_read;
      end
    end
  end

  assign map_wr_en = map_wr_valid && !stall;

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_inflight <= 1'b0;
      header_inflight <= 1'b0;
      row_ack <= 1'b0;
      hdr_ack <= 1'b0;
      met_clear_en <= 1'b0;
      done_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
    end else begin
      if ((grant == OP_ROW_READ) || (grant == OP_COMMIT)) begin
        row_inflight <= 1'b1;
      end else if (row_ack) begin
        row_inflight <= 1'b0;
      end
      if (grant == OP_HEADER) begin
        header_inflight <= 1'b1;
      end else if (hdr_ack) begin
        header_inflight <= 1'b0;
      end
      row_ack <= decide && ((op2_kind == OP_ROW_READ) || (op2_kind == OP_COMMIT));
      hdr_ack <= decide && (op2_kind == OP_HEADER);
      met_clear_en <= commit_accept;
      done_pulse <= complete_by_count;
      timeout_pulse <= complete_by_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      met_clear_row <= op2_row;
      row_refuse <= (op2_kind == OP_COMMIT) ? op2_refuse : 3'b000;
      if (op2_kind != OP_ROW_READ) begin
        row_rdata <= '0;
      end else if (op2_word) begin
        row_rdata <= {reply_received, reply_count, row_state, row_deadline_read};
      end else begin
        row_rdata <= {row_reps_read, row_mask_read, 1'b0, row_length_read, 5'd0, row_base_read};
      end
      hdr_base <= row_base_read;
      hdr_length <= row_length_read;
      hdr_reps <= row_count_read;
      hdr_received <= row_received_read;
      hdr_timeout <= timeout_rows[op2_row];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_open <= 1'b0;
      any_pending <= 1'b0;
      timeline_idle <= 1'b0;
    end else begin
      any_open <= |open_rows;
      any_pending <= |pending;
      timeline_idle <= !scan_req && (op1_kind == 3'd0) && (op2_kind == 3'd0) && !evt_busy && !event_write_pending && !map_wr_valid && !evt_valid;
    end
  end

endmodule

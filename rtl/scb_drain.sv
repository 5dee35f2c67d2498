// Drain engine that sends each completed occasion as one packet and clears its words.
module scb_drain
  import scb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PENDING ROWS
  input  logic [127:0] pending,
  output logic         drain_active,
  output logic [6:0]   drain_row,
  output logic         drain_done,
  output logic         drain_idle,

  // ROW QUIET CHECK
  output logic [6:0]   query_row,
  input  logic         query_busy,
  input  logic         evt_busy,
  input  logic [6:0]   evt_busy_row,

  // HEADER FIELDS
  output logic         hdr_req,
  input  logic         hdr_ack,
  input  logic [10:0]  hdr_base,
  input  logic [8:0]   hdr_length,
  input  logic [3:0]   hdr_reps,
  input  logic [15:0]  hdr_received,
  input  logic         hdr_timeout,
  output logic [6:0]   met_row,
  input  logic [23:0]  met_energy,
  input  logic [23:0]  met_noise,

  // BANKS
  output logic         drn_req,
  output logic         drn_write,
  output logic [10:0]  drn_addr,
  input  logic         drn_gnt,
  input  logic         drn_rvalid,
  input  logic [63:0]  drn_rdata,

  // OUTPUT
  output logic         out_valid,
  output logic [71:0]  out_data,
  input  logic         out_credit
);

  typedef enum logic [2:0] {
    SEARCH,
    PICK,
    SETTLE,
    HEADER_READ,
    HEADER_SEND,
    WORDS,
    FINISH
  } state_t;

  state_t state;

  // CREDITS
  logic [3:0] credits;
  logic       take_credit;
  logic       have_credit;

  assign have_credit = credits != 4'd0;

  logic       credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
      credits <= 4'(DRAIN_CREDITS);
    end else begin
      credit_back <= out_credit;
      credits <= credits + {3'b000, credit_back} - {3'b000, take_credit};
    end
  end

  // ROUND ROBIN SEARCH
  // The search over 128 rows is split in two cycles: the group of eight first, then the row in it.
  logic [15:0] group_any;
  logic [6:0]  start_row;       // the row after the last one drained
  logic [3:0]  start_group;
  logic [7:0]  start_mask;
  logic [7:0]  start_bits;
  logic [15:1] group_after;     // groups above the start group
  logic [15:0] later_any;
  logic [3:0]  later_first;
  logic [3:0]  any_first;
  logic        group_found;
  logic        pick_valid;
  logic [3:0]  pick_group;
  logic [6:0]  pick_mask;       // the top row of a group is always a candidate
  logic [7:0]  pick_bits;
  logic [2:0]  pick_offset;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] <= |pending[8*group +: 8];
    end
  end

  assign start_group = start_row[6:3];
  assign start_mask = 8'hff << start_row[2:0];
  assign start_bits = pending[{start_group, 3'b000} +: 8] & start_mask;

  // The first group above the start group wins, else the first group from the bottom,
  // which is the start group again for its rows below the start row.
  assign later_any = group_any & {group_after, 1'b0};
  assign group_found = |group_any;

  always_comb begin
    later_first = '0;
    any_first = '0;
    for (int index = 15; index >= 0; index--) begin
      if (later_any[index]) begin
        later_first = 4'(index);
      end
      if (group_any[index]) begin
        any_first = 4'(index);
      end
    end
  end

  assign pick_bits = pending[{pick_group, 3'b000} +: 8] & {1'b1, pick_mask};

  always_comb begin
    pick_offset = '0;
    for (int index = 7; index >= 0; index--) begin
      if (pick_bits[index]) begin
        pick_offset = 3'(index);
      end
    end
  end

  // PACKET STATE
  logic [10:0] base;
  logic [8:0]  length;
  logic [8:0]  read_offset;
  logic [8:0]  words_left;      // words after the one being read
  logic [8:0]  beats_out;
  logic        issue_read;
  logic [1:0]  settle_count;
  logic        header_second;
  logic        word_quiet;

  assign word_quiet = !query_busy && !(evt_busy && (evt_busy_row == drain_row));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      start_row <= '0;
      group_after <= 15'h7fff;
      drain_row <= '0;
      drain_active <= 1'b0;
      drain_done <= 1'b0;
      pick_valid <= 1'b0;
      hdr_req <= 1'b0;
      drn_req <= 1'b0;
      drn_write <= 1'b0;
      settle_count <= '0;
      header_second <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      case (state)
        SEARCH: begin
          pick_valid <= (|start_bits) || group_found;
          if (|start_bits) begin
            pick_group <= start_group;
          end else if (|later_any) begin
            pick_group <= later_first;
          end else begin
            pick_group <= any_first;
          end
          pick_mask <= (|start_bits) ? start_mask[6:0] : 7'h7f;
          if ((|start_bits) || group_found) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (|pick_bits) begin
            drain_row <= {pick_group, pick_offset};
            settle_count <= 2'd3;
            state <= SETTLE;
          end else begin
            state <= SEARCH;
          end
        end
        // The busy answer is registered and refers to the row asked one cycle before, so the
        // quiet check waits until it has seen this row and the map has closed it.
        SETTLE: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (word_quiet) begin
            drain_active <= 1'b1;
            hdr_req <= 1'b1;
            state <= HEADER_READ;
          end
        end
        HEADER_READ: begin
          if (hdr_ack) begin
            hdr_req <= 1'b0;
            base <= hdr_base;
            length <= hdr_length;
            header_second <= 1'b0;
            state <= HEADER_SEND;
          end
        end
        HEADER_SEND: begin
          if (have_credit) begin
            header_second <= 1'b1;
            if (header_second) begin
              read_offset <= '0;
              words_left <= length - 9'd1;
              beats_out <= '0;
              state <= WORDS;
            end
          end
        end
        WORDS: begin
          if (drn_rvalid) begin
            beats_out <= beats_out + 9'd1;
          end
          if (drn_req && drn_gnt && !drn_write) begin
            drn_write <= 1'b1;
          end else if (drn_req && drn_gnt) begin
            read_offset <= read_offset + 9'd1;
            words_left <= words_left - 9'd1;
            drn_req <= issue_read;
            drn_write <= 1'b0;
            drn_addr <= base + {2'b00, read_offset} + 11'd1;
            if (words_left == 9'd0) begin
              state <= FINISH;
            end
          end else if (issue_read) begin
            drn_req <= 1'b1;
            drn_write <= 1'b0;
            drn_addr <= base + {2'b00, read_offset};
          end
        end
        FINISH: begin
          if (drn_rvalid) begin
            beats_out <= beats_out + 9'd1;
          end
          if ((beats_out == length) || ((beats_out + 9'd1 == length) && drn_rvalid)) begin
            drain_active <= 1'b0;
            drain_done <= 1'b1;
            start_row <= drain_row + 7'd1;
            group_after <= 15'h7fff << ((drain_row + 7'd1) >> 3);
            state <= SEARCH;
          end
        end
        default: begin
          state <= SEARCH;
        end
      endcase
    end
  end

  // A data read takes its credit when it is issued, so its beat can always leave when the data returns.
  always_comb begin
    if (drn_req && drn_gnt && drn_write) begin
      issue_read = (words_left != 9'd0) && have_credit;
    end else begin
      issue_read = !drn_req && have_credit;
    end
  end

  assign take_credit = ((state == HEADER_SEND) && have_credit) || ((state == WORDS) && issue_read);
  assign query_row = drain_row;
  assign met_row = drain_row;
  assign drain_idle = (state == SEARCH) && !pick_valid;

  // BEATS
  logic [63:0] header_zero;
  logic [63:0] header_one;
  logic        hdr_timeout_held;
  logic [15:0] received_held;
  logic [3:0]  reps_held;

  assign header_zero = {24'd0, hdr_timeout_held, received_held, reps_held, length, 3'd0, drain_row};
  assign header_one = {16'd0, met_noise, met_energy};

  always_ff @(posedge clk) begin
    if ((state == HEADER_READ) && hdr_ack) begin
      hdr_timeout_held <= hdr_timeout;
      received_held <= hdr_received;
      reps_held <= hdr_reps;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ((state == HEADER_SEND) && have_credit) || drn_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (drn_rvalid) begin
      out_data <= {2'b00, 3'b000, 1'b0, beats_out + 9'd1 == length, 1'b0, drn_rdata};
    end else if (header_second) begin
      out_data <= {2'b00, 3'b000, 1'b1, 1'b0, 1'b0, header_one};
    end else begin
      out_data <= {2'b00, 3'b000, 1'b1, 1'b0, 1'b1, header_zero};
    end
  end

endmodule

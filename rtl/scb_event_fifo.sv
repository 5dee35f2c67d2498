// Repetition event FIFO whose entries are reserved at the map stage and filled at write-back.
module scb_event_fifo #(
  parameter int DEPTH = 12
) (
  input  logic       clk,
  input  logic       rst_n,

  // RESERVE AND PUSH
  output logic       room,
  input  logic       reserve,
  input  logic       push,
  input  logic [6:0] push_row,
  input  logic [2:0] push_rep,
  input  logic       push_hop,

  // HEAD
  output logic       head_valid,
  output logic [6:0] head_row,
  output logic [2:0] head_rep,
  output logic       head_hop,
  input  logic       pop,

  // ROW QUERY
  input  logic [6:0] query_row,
  output logic       query_match
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [6:0]            row [DEPTH];
  logic [2:0]            rep [DEPTH];
  logic                  hop [DEPTH];
  logic [DEPTH-1:0]      filled;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] claimed;      // stored entries plus reservations
  logic                  popped;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign room = claimed != COUNT_BITS'(DEPTH);
  assign head_valid = filled[read_ptr];
  assign head_row = row[read_ptr];
  assign head_rep = rep[read_ptr];
  assign head_hop = hop[read_ptr];
  assign popped = pop && head_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      claimed <= '0;
    end else begin
      if (push) begin
        filled[write_ptr] <= 1'b1;
        write_ptr <= next_ptr(write_ptr);
      end

      if (popped) begin
        filled[read_ptr] <= 1'b0;
        read_ptr <= next_ptr(read_ptr);
      end

      if (reserve && !popped)
        claimed <= claimed + 1'b1;
      else if (popped && !reserve)
        claimed <= claimed - 1'b1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      row[write_ptr] <= push_row;
      rep[write_ptr] <= push_rep;
      hop[write_ptr] <= push_hop;
    end
  end

  // ROW QUERY
  always_comb begin
    query_match = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++)
      query_match |= filled[entry] && (row[entry] == query_row);
  end

endmodule

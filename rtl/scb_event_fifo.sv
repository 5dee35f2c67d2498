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

  localparam int STORE = DEPTH - 1;    // the head register is the last entry
  localparam int PTR_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [6:0]            row [STORE];
  logic [2:0]            rep [STORE];
  logic                  hop [STORE];
  logic [STORE-1:0]      filled;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;
  logic [COUNT_BITS-1:0] claimed;      // stored entries plus reservations
  logic                  popped;
  logic                  head_load;
  logic                  from_store;
  logic                  from_push;
  logic                  store_write;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(STORE - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign room = claimed != COUNT_BITS'(DEPTH);
  assign popped = pop && head_valid;
  assign head_load = !head_valid || pop;
  assign from_store = head_load && (count != '0);
  assign from_push = head_load && (count == '0) && push;
  assign store_write = push && !from_push;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      filled <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      claimed <= '0;
    end else begin
      if (head_load)
        head_valid <= from_store || from_push;

      if (store_write) begin
        filled[write_ptr] <= 1'b1;
        write_ptr <= next_ptr(write_ptr);
      end

      if (from_store) begin
        filled[read_ptr] <= 1'b0;
        read_ptr <= next_ptr(read_ptr);
      end

      if (store_write && !from_store)
        count <= count + 1'b1;
      else if (from_store && !store_write)
        count <= count - 1'b1;

      if (reserve && !popped)
        claimed <= claimed + 1'b1;
      else if (popped && !reserve)
        claimed <= claimed - 1'b1;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (store_write) begin
      row[write_ptr] <= push_row;
      rep[write_ptr] <= push_rep;
      hop[write_ptr] <= push_hop;
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (from_store) begin
      head_row <= row[read_ptr];
      head_rep <= rep[read_ptr];
      head_hop <= hop[read_ptr];
    end else if (from_push) begin
      head_row <= push_row;
      head_rep <= push_rep;
      head_hop <= push_hop;
    end
  end

  // ROW QUERY
  always_comb begin
    query_match = head_valid && (head_row == query_row);
    for (int entry = 0; entry < STORE; entry++)
      query_match |= filled[entry] && (row[entry] == query_row);
  end

endmodule

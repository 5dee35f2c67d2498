// Slice input FIFO with a registered head that loads straight from the port when empty.
module scb_input_fifo #(
  parameter int WIDTH = 101,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_load,
  output logic [WIDTH-1:0] head_next,
  output logic             credit,
  output logic             empty
);

  localparam int STORE = DEPTH - 1;   // the head register is the last entry
  localparam int PTR_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]      store [STORE];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;

  logic from_store;
  logic from_port;
  logic take;

  // Every pushed word is written to the store, also one that goes straight to the
  // head, so the write side does not wait for the pop. That word is then skipped
  // by advancing the read pointer with it.
  assign head_load = !head_valid || pop;
  assign from_store = head_load && (count != '0);
  assign from_port = head_load && (count == '0) && push;
  assign take = from_store || from_port;
  assign empty = !head_valid && (count == '0);
  assign head_next = (count != '0) ? store[read_ptr] : push_data;

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(STORE - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= take;

      if (push)
        write_ptr <= next_ptr(write_ptr);

      if (take)
        read_ptr <= next_ptr(read_ptr);

      if (push && !take)
        count <= count + 1'b1;
      else if (take && !push)
        count <= count - 1'b1;

      credit <= head_valid && pop;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= head_next;

    if (push)
      store[write_ptr] <= push_data;
  end

endmodule

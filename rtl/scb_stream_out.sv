// Two-entry output buffer; the port's ready only moves the read pointer and the count.
module scb_stream_out
  import scb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 rst_async_n,  // raw core reset pin
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data
);

  // The ready input arrives late in the cycle, so it must not reach the 72
  // data enables. Data is written by the write pointer alone and read
  // through a mux on the read pointer.
  logic [1:0][BEAT_BITS-1:0] entry;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic                      push;
  logic                      pop;
  logic                      hold;

  // RESET STOP
  // The buffer empties from the raw pin, so valid falls before the stretched
  // reset arrives and no beat leaves after a short reset.
  scb_reset_guard u_reset_guard (
    .clk         (clk_core),
    .rst_async_n (rst_async_n),
    .hold        (hold)
  );

  assign in_ready = (count != 2'd2);
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_pointer];

  always_ff @(posedge clk_core) begin
    if (!rst_n || hold) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule

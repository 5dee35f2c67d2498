// Early stop from the raw core reset pin, for the units that face the ports.
module scb_reset_guard (
  input  logic clk,
  input  logic rst_async_n,
  output logic hold
);

  // The first flop samples the raw pin, so a port stops a cycle after the
  // assertion instead of waiting for the synchronized and stretched reset.
  // A metastable sample only moves the stop by one cycle. Four samples cover
  // the cycles until the stretched reset arrives, which then holds the port.
  logic [3:0] seen_n;

  always_ff @(posedge clk) begin
    seen_n <= {seen_n[2:0], rst_async_n};
  end

  assign hold = !(&seen_n);

endmodule

// Synchronizer for a reset that may assert asynchronously.
module scb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // Plain flops: the kit's scan flops have no asynchronous reset, so the
  // reset is taken as a level and both edges are synchronized.
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    rst_sync_n <= first_stage;
  end

endmodule

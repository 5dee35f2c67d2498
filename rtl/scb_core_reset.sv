// Stretches the synchronized core reset and fans it out to the top units and slices.
module scb_core_reset (
  input  logic clk_core,
  input  logic rst_sync_n,
  output logic rst_ingress_n,
  output logic rst_drain_n,
  output logic rst_regs_n,
  output logic rst_ports_n,
  output logic rst_slices_n,   // one stage ahead of the slice port registers
  output logic core_in_reset
);

  // The reset is held for STRETCH cycles after the synchronized reset
  // releases. That covers the longest credit round trip on the spine, so no
  // word, beat or credit launched before the reset arrives after it.
  localparam int STRETCH = 16;

  logic [4:0] count;
  logic       stretched_n;

  always_ff @(posedge clk_core) begin
    if (!rst_sync_n) begin
      count <= '0;
      stretched_n <= 1'b0;
    end else begin
      if (count != 5'(STRETCH)) begin
        count <= count + 5'd1;
      end
      stretched_n <= (count == 5'(STRETCH));
    end
  end

  // LOCAL COPIES
  always_ff @(posedge clk_core) begin
    rst_ingress_n <= stretched_n;
    rst_drain_n <= stretched_n;
    rst_regs_n <= stretched_n;
    rst_ports_n <= stretched_n;
    rst_slices_n <= stretched_n;
    core_in_reset <= !stretched_n;
  end

endmodule

// Scan shift through every chain of the routed top, with the slice netlist in all eight slices.
`timescale 1ns/1ps

module scan_top_tb;

  logic        clk;
  logic [80:0] scan_in;
  logic [80:0] scan_out;
  logic [3:0]  ing_ready;
  logic        dec0_valid;
  logic        dec1_valid;
  logic [71:0] dec0_data;
  logic [71:0] dec1_data;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  scan_shifter #(
    .CHAINS (81)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift rate under their own names.
  scb_top dut (
    .clk_core    (clk),
    .clk_reg     (clk),
    .rst_core_n  (1'b0),
    .rst_reg_n   (1'b0),
    .ing0_valid  (1'b0),
    .ing0_ready  (ing_ready[0]),
    .ing0_llr    (64'd0),
    .ing0_tag    (40'd0),
    .ing1_valid  (1'b0),
    .ing1_ready  (ing_ready[1]),
    .ing1_llr    (64'd0),
    .ing1_tag    (40'd0),
    .ing2_valid  (1'b0),
    .ing2_ready  (ing_ready[2]),
    .ing2_llr    (64'd0),
    .ing2_tag    (40'd0),
    .ing3_valid  (1'b0),
    .ing3_ready  (ing_ready[3]),
    .ing3_llr    (64'd0),
    .ing3_tag    (40'd0),
    .dec0_valid  (dec0_valid),
    .dec0_ready  (1'b0),
    .dec0_data   (dec0_data),
    .dec1_valid  (dec1_valid),
    .dec1_ready  (1'b0),
    .dec1_data   (dec1_data),
    .rp_req      (1'b0),
    .rp_write    (1'b0),
    .rp_addr     (16'd0),
    .rp_wdata    (32'd0),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .slot_strobe (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

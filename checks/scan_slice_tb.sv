// Scan shift through every chain of the routed slice netlist.
`timescale 1ns/1ps

module scan_slice_tb;

  logic        clk;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        in_credit;
  logic        out_valid;
  logic [71:0] out_data;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        slice_ready;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_idle;
  logic [8:0]  bist_fail;

  scan_shifter #(
    .CHAINS (10)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scb_slice dut (
    .clk_core    (clk),
    .rst_n       (1'b0),
    .in_valid    (1'b0),
    .in_llr      (64'd0),
    .in_tag      (37'd0),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_credit  (1'b0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .slot_strobe (1'b0),
    .slot_number (10'd0),
    .slice_ready (slice_ready),
    .bist_start  (1'b0),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_idle   (bist_idle),
    .bist_fail   (bist_fail),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

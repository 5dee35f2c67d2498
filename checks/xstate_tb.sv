// Four-state run of the top with idle ports, looking for unknown control outputs after reset.
`timescale 1ns/1ps

module xstate_tb;

  // CLOCKS AND RESETS
  real core_period = 0.714;
  real reg_period = 5.0;
  int  reset_cycles = 80;        // core cycles, 11 clk_reg cycles
  int  run_cycles = 600;         // past the slices' 256-cycle clear and the ready rise

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
  end

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(reg_period / 2.0) clk_reg = ~clk_reg;

  // DESIGN
  logic [3:0]  ingress_ready;
  logic [1:0]  dec_valid;
  logic [71:0] dec0_data;
  logic [71:0] dec1_data;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic [80:0] scan_out;

  scb_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .ing0_valid  (1'b0),
    .ing0_ready  (ingress_ready[0]),
    .ing0_llr    (64'd0),
    .ing0_tag    (40'd0),
    .ing1_valid  (1'b0),
    .ing1_ready  (ingress_ready[1]),
    .ing1_llr    (64'd0),
    .ing1_tag    (40'd0),
    .ing2_valid  (1'b0),
    .ing2_ready  (ingress_ready[2]),
    .ing2_llr    (64'd0),
    .ing2_tag    (40'd0),
    .ing3_valid  (1'b0),
    .ing3_ready  (ingress_ready[3]),
    .ing3_llr    (64'd0),
    .ing3_tag    (40'd0),
    .dec0_valid  (dec_valid[0]),
    .dec0_ready  (1'b1),
    .dec0_data   (dec0_data),
    .dec1_valid  (dec_valid[1]),
    .dec1_ready  (1'b1),
    .dec1_data   (dec1_data),
    .rp_req      (1'b0),
    .rp_write    (1'b0),
    .rp_addr     (16'd0),
    .rp_wdata    (32'd0),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .slot_strobe (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (81'd0),
    .scan_out    (scan_out)
  );

  // OUTPUT WATCH
  // Outputs are sampled on the falling edge of clk_core, away from the edges
  // of both clocks. A data bus counts only while its valid is high.
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"ing0_ready", "ing1_ready", "ing2_ready", "ing3_ready",
                             "dec0_valid", "dec1_valid", "dec0_data", "dec1_data",
                             "rp_ack", "rp_rdata", "scan_out"};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  bit    watching = 1'b0;
  int    cycle = 0;

  function automatic void note(int index, bit is_unknown);
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = cycle;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (watching) begin
      cycle++;
      for (int port = 0; port < 4; port++)
        note(port, $isunknown(ingress_ready[port]));
      note(4, $isunknown(dec_valid[0]));
      note(5, $isunknown(dec_valid[1]));
      note(6, (dec_valid[0] === 1'b1) && $isunknown(dec0_data));
      note(7, (dec_valid[1] === 1'b1) && $isunknown(dec1_data));
      note(8, $isunknown(rp_ack));
      note(9, (rp_ack === 1'b1) && $isunknown(rp_rdata));
      note(10, $isunknown(scan_out));
    end
  end

  // SEQUENCE
  initial begin
    bit failed;

    failed = 1'b0;

    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    watching = 1'b1;
    repeat (run_cycles) @(posedge clk_core);
    @(negedge clk_core);
    watching = 1'b0;

    // REPORT
    $display("xstate cycles watched after reset %0d, reset held %0d core cycles", cycle, reset_cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;
      string detail;
      verdict = (unknown[index] == 0) ? "PASS" : "FAIL";
      detail = (unknown[index] == 0) ? "" : $sformatf(", first at cycle %0d", first_unknown[index]);
      $display("xstate %s unknown in %0d cycles, limit 0  %s%s", names[index], unknown[index], verdict, detail);
      if (unknown[index] != 0)
        failed = 1'b1;
    end
    if (failed) begin
      $display("CHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule

// March C- on every macro, started and read back through the register port.
`timescale 1ns/1ps

module bist_tb;

  // CLOCKS AND RESETS
  real core_period = 0.714;
  real reg_period = 5.0;
  int  cycle_limit = 4000;
  int  poll_limit = 1000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(reg_period / 2.0) clk_reg = ~clk_reg;

  // DESIGN
  logic [3:0]  ing_ready;
  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        dec0_valid;
  logic        dec1_valid;
  logic [71:0] dec0_data;
  logic [71:0] dec1_data;
  logic [80:0] scan_out;

  scb_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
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
    .dec0_ready  (1'b1),
    .dec0_data   (dec0_data),
    .dec1_valid  (dec1_valid),
    .dec1_ready  (1'b1),
    .dec1_data   (dec1_data),
    .rp_req      (rp_req),
    .rp_write    (rp_write),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .slot_strobe (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (81'd0),
    .scan_out    (scan_out)
  );

  `include "check_regport.svh"

  function automatic string verdict(bit good);
    return good ? "PASS" : "FAIL";
  endfunction

  // Macro m is slice m / 9, and bank m % 9 or the context table when that is 8.
  function automatic string macro_name(int macro);
    if (macro % 9 == 8)
      return $sformatf("slice %0d context table", macro / 9);
    return $sformatf("slice %0d bank %0d", macro / 9, macro % 9);
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] control;
    logic [31:0] fail_word;
    logic [71:0] fail;
    int          polls;
    int          cycles;
    bit          failed;

    // RESET
    repeat (80) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_slices_ready();

    // START AND POLL
    reg_write(16'h0010, 32'd1);
    polls = 0;
    do begin
      reg_read(16'h0010, control);
      polls++;
    end while (!((control[1] === 1'b1) && (control[0] === 1'b0)) && (polls < poll_limit));

    // RESULT
    reg_read(16'h0011, fail_word);
    fail[31:0] = fail_word;
    reg_read(16'h0012, fail_word);
    fail[63:32] = fail_word;
    reg_read(16'h0013, fail_word);
    fail[71:64] = fail_word[7:0];

    cycles = control[31:16];
    failed = 1'b0;
    $display("bist done %0d after %0d reads of BIST_CONTROL, limit 1  %s",
             control[1], polls, verdict(control[1] === 1'b1));
    $display("bist busy %0d, limit 0  %s", control[0], verdict(control[0] === 1'b0));
    $display("bist pass %0d, limit 1  %s", control[2], verdict(control[2] === 1'b1));
    $display("bist March C- cycles %0d, limit %0d  %s", cycles, cycle_limit,
             verdict(!$isunknown(control[31:16]) && (cycles > 0) && (cycles < cycle_limit)));
    failed = (control[1] !== 1'b1) || (control[0] !== 1'b0) || (control[2] !== 1'b1)
          || $isunknown(control[31:16]) || (cycles == 0) || (cycles >= cycle_limit);
    for (int macro = 0; macro < 72; macro++) begin
      $display("bist macro %0d (%s) fail %b, limit 0  %s", macro, macro_name(macro), fail[macro],
               verdict(fail[macro] === 1'b0));
      if (fail[macro] !== 1'b0)
        failed = 1'b1;
    end

    if (failed) begin
      $display("CHECK FAIL");
      $error("BIST check failed");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule

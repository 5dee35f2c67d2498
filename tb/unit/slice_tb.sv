// Unit testbench of one slice driven at its ports.
`timescale 1ns/1ps

module slice_tb;

  // CLOCK AND RESET
  real  period_ns = 0.714;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  // PORTS
  logic        in_valid = 1'b0;
  logic [63:0] in_llr = '0;
  logic [36:0] in_tag = '0;
  logic        in_credit;
  logic        out_valid;
  logic [71:0] out_data;
  logic        out_credit = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        slot_strobe = 1'b0;
  logic [9:0]  slot_number = '0;
  logic        slice_ready;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_idle;
  logic [8:0]  bist_fail;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  scb_slice dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_llr      (in_llr),
    .in_tag      (in_tag),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_credit  (out_credit),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .slot_strobe (slot_strobe),
    .slot_number (slot_number),
    .slice_ready (slice_ready),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_idle   (bist_idle),
    .bist_fail   (bist_fail),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKING
  int errors = 0;
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin
    #(2000000 * 1ns);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

  // INGRESS CREDITS
  int in_credits = 0;
  logic credits_loaded = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      in_credits <= 0;
      credits_loaded <= 1'b0;
    end else if (slice_ready && !credits_loaded) begin
      in_credits <= 12;
      credits_loaded <= 1'b1;
    end else begin
      in_credits <= in_credits + int'(in_credit) - int'(in_valid);
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && (in_credits > 12)) begin
      errors++;
      $display("BENCH FAIL at cycle %0d: ingress credits above the FIFO depth", cycle);
    end
  end

  // OUTPUT BEATS
  // Credits come back four cycles after each beat, or are held while credit_hold is set.
  logic [71:0] beats [$];
  int          credit_owed = 0;
  int          credit_delay = 0;
  logic        credit_hold = 1'b0;

  always @(posedge clk_core) begin
    out_credit <= 1'b0;
    if (!rst_n) begin
      credit_owed <= 0;
      credit_delay <= 0;
    end else begin
      if (out_valid) begin
        beats.push_back(out_data);
      end
      if (credit_owed + int'(out_valid) > 0 && !credit_hold) begin
        if (credit_delay == 3) begin
          out_credit <= 1'b1;
          credit_owed <= credit_owed + int'(out_valid) - 1;
          credit_delay <= 0;
        end else begin
          credit_owed <= credit_owed + int'(out_valid);
          credit_delay <= credit_delay + 1;
        end
      end else begin
        credit_owed <= credit_owed + int'(out_valid);
      end
    end
  end

  // REGISTER ACCESS
  task automatic cfg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waited;
    @(negedge clk_core);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk_core);
    cfg_req = 1'b0;
    waited = 0;
    while (!cfg_ack && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    check(cfg_ack, $sformatf("no answer to register access at 0x%03h", addr));
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge clk_core);
    check(!cfg_ack, "cfg_ack longer than one cycle");
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata, output logic err);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused, err);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    logic err;
    cfg_access(1'b0, addr, 32'd0, rdata, err);
    check(!err, "cfg_err on a read");
  endtask

  function automatic logic [31:0] word0(input int base, input int length, input int hop_mask, input int reps);
    return {4'(reps), 2'(hop_mask), 1'b0, 9'(length), 5'd0, 11'(base)};
  endfunction

  task automatic row_setup(input int row, input int base, input int length, input int hop_mask,
                           input int reps, input int deadline, output logic err);
    logic e0;
    reg_write(10'(2 * row), word0(base, length, hop_mask, reps), e0);
    check(!e0, "cfg_err on a word 0 write");
    reg_write(10'(2 * row + 1), 32'(deadline), err);
  endtask

  // SLOT
  // Slot strobes are at least 1,024 cycles apart.
  int last_strobe = -1024;

  task automatic strobe_gap();
    while (cycle - last_strobe < 1024) @(negedge clk_core);
    last_strobe = cycle;
  endtask

  task automatic strobe();
    strobe_gap();
    @(negedge clk_core);
    slot_strobe = 1'b1;
    slot_number = slot_number + 10'd1;
    @(negedge clk_core);
    slot_strobe = 1'b0;
  endtask

  // REFERENCE ARITHMETIC
  logic signed [7:0] acc [2048][8];
  int                energy [128];
  int                noise_sum [128];

  function automatic logic signed [7:0] sat8(input int value);
    if (value > 127) return 8'sd127;
    if (value < -128) return -8'sd128;
    return 8'(value);
  endfunction

  task automatic model_clear();
    for (int a = 0; a < 2048; a++) begin
      for (int lane = 0; lane < 8; lane++) acc[a][lane] = 8'sd0;
    end
    for (int r = 0; r < 128; r++) begin
      energy[r] = 0;
      noise_sum[r] = 0;
    end
  endtask

  task automatic model_word(input int row, input int base, input int offset, input logic [63:0] llr,
                            input int weight, input int noise);
    int address;
    int sum;
    int w;
    address = (base + offset) % 2048;
    sum = 0;
    for (int lane = 0; lane < 8; lane++) begin
      w = sat8((int'($signed(llr[8*lane +: 8])) * weight + 32) >>> 6);
      sum += w * w;
      acc[address][lane] = sat8(int'(acc[address][lane]) + w);
    end
    energy[row] = (energy[row] + (sum >> 6) > 24'hffffff) ? 24'hffffff : energy[row] + (sum >> 6);
    noise_sum[row] = (noise_sum[row] + ((noise * weight) >> 6) > 24'hffffff) ? 24'hffffff : noise_sum[row] + ((noise * weight) >> 6);
  endtask

  // WORDS
  task automatic send_word(input int row, input int offset, input int hop, input int rep, input bit last,
                           input int weight, input int noise, input logic [63:0] llr);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (in_credits == 0 && waited < 500) begin
      @(negedge clk_core);
      waited++;
    end
    check(in_credits > 0, "no ingress credit");
    in_valid = 1'b1;
    in_llr = llr;
    in_tag = {10'(noise), 7'(weight), last, 3'(rep), 1'(hop), 8'(offset), 7'(row)};
    @(negedge clk_core);
    in_valid = 1'b0;
  endtask

  function automatic logic [63:0] random_llr();
    return {$urandom, $urandom};
  endfunction

  // PACKETS
  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats.size() < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(beats.size() >= count, $sformatf("expected %0d beats, have %0d", count, beats.size()));
  endtask

  task automatic check_packet(input int row, input int base, input int length, input int reps,
                              input logic [15:0] received, input bit timeout, input bit zero_data);
    logic [71:0] beat;
    logic [63:0] expect_data;
    int          address;
    wait_beats(length + 2, 20000);
    if (beats.size() < length + 2) return;
    beat = beats.pop_front();
    check(beat[71:64] == 8'b0000_0101, $sformatf("header 0 sideband %02h", beat[71:64]));
    check(beat[9:0] == 10'(row), $sformatf("header occasion %0d, expected %0d", beat[9:0], row));
    check(beat[18:10] == 9'(length), "header length");
    check(beat[22:19] == 4'(reps), $sformatf("header repetitions %0d, expected %0d", beat[22:19], reps));
    check(beat[38:23] == received, $sformatf("header received %04h, expected %04h", beat[38:23], received));
    check(beat[39] == timeout, "header timeout flag");
    check(beat[63:40] == '0, "header 0 upper bits");
    beat = beats.pop_front();
    check(beat[71:64] == 8'b0000_0100, $sformatf("header 1 sideband %02h", beat[71:64]));
    check(beat[23:0] == 24'(zero_data ? 0 : energy[row]), $sformatf("energy %0d, expected %0d", beat[23:0], energy[row]));
    check(beat[47:24] == 24'(zero_data ? 0 : noise_sum[row]), $sformatf("noise %0d, expected %0d", beat[47:24], noise_sum[row]));
    check(beat[63:48] == '0, "header 1 upper bits");
    for (int offset = 0; offset < length; offset++) begin
      address = (base + offset) % 2048;
      for (int lane = 0; lane < 8; lane++) begin
        expect_data[8*lane +: 8] = zero_data ? 8'd0 : acc[address][lane];
      end
      beat = beats.pop_front();
      check(beat[71:64] == {6'd0, offset == length - 1, 1'b0}, $sformatf("data sideband %02h at offset %0d", beat[71:64], offset));
      check(beat[63:0] == expect_data, $sformatf("row %0d offset %0d data %016h, expected %016h", row, offset, beat[63:0], expect_data));
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 0; offset < length; offset++) acc[(base + offset) % 2048][lane] = 8'sd0;
    end
    energy[row] = 0;
    noise_sum[row] = 0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!bist_idle && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(bist_idle, "slice not idle");
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic        err;
  int          ready_cycles;
  int          bist_cycles;
  logic [63:0] llr;
  int          order_rep [4] = '{0, 1, 0, 1};
  int          order_hop [4] = '{0, 0, 1, 1};
  int          later_rows [3] = '{10, 3, 12};

  initial begin
    model_clear();

    // Reset and clear
    repeat (5) @(negedge clk_core);
    check(!slice_ready, "ready during reset");
    rst_n = 1'b1;
    ready_cycles = 0;
    while (!slice_ready && ready_cycles < 1000) begin
      @(negedge clk_core);
      ready_cycles++;
      check(slice_ready || !bist_idle, "idle while clearing");
    end
    check(slice_ready, "slice_ready never rose");
    check(!$isunknown({in_credit, out_valid, cfg_ack, cfg_err, bist_busy, bist_done, bist_idle, bist_fail, scan_out}),
          "unknown control output after reset");
    check(ready_cycles >= 256, $sformatf("slice_ready after %0d cycles, before the clear could end", ready_cycles));
    $display("slice_ready after %0d cycles", ready_cycles);
    wait_idle(100);
    reg_read(10'h100, value);
    check(value == 32'h9, $sformatf("SLICE_STATUS %08h after reset", value));

    // Row write and read-back
    slot_number = 10'd100;
    strobe();
    row_setup(5, 16, 4, 3, 2, 103, err);
    check(!err, "row 5 write refused");
    reg_read(10'd10, value);
    check(value == word0(16, 4, 3, 2), $sformatf("row 5 word 0 reads %08h", value));
    reg_read(10'd11, value);
    check(value == {16'd0, 4'd0, 2'd1, 10'd103}, $sformatf("row 5 word 1 reads %08h", value));

    // Refused writes
    row_setup(5, 16, 4, 3, 2, 104, err);
    check(err, "busy row write not refused");
    row_setup(6, 40, 0, 3, 2, 104, err);
    check(err, "zero length not refused");
    row_setup(6, 40, 257, 3, 2, 104, err);
    check(err, "length 257 not refused");
    row_setup(6, 40, 4, 0, 2, 104, err);
    check(err, "zero hop mask not refused");
    row_setup(6, 40, 4, 1, 9, 104, err);
    check(err, "nine repetitions not refused");
    row_setup(6, 40, 4, 1, 1, 100, err);
    check(err, "write after its deadline slot began not refused");
    row_setup(6, 40, 4, 1, 1, 99, err);
    check(err, "late row write not refused");
    reg_read(10'h101, value);
    check(value == 32'h7, $sformatf("SLICE_ERROR %08h, expected 7", value));
    reg_write(10'h101, 32'h5, err);
    reg_read(10'h101, value);
    check(value == 32'h2, $sformatf("SLICE_ERROR %08h after clearing bits 0 and 2", value));
    reg_write(10'h101, 32'h2, err);
    reg_write(10'h105, 32'hffff_ffff, err);
    check(!err, "cfg_err on a write to a read-only register");
    reg_read(10'h107, value);
    check(value == '0, "unmapped slice register reads nonzero");
    reg_read(10'h3ff, value);
    check(value == '0, "unmapped slice register reads nonzero");
    reg_read(10'd13, value);
    check(value[11:10] == 2'd0, "refused row is not idle");

    // Two repetitions, both hops, overlapping order
    for (int pair = 0; pair < 2; pair++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int set = 2 * pair; set < 2 * pair + 2; set++) begin
          llr = random_llr();
          model_word(5, 16, offset, llr, 40 + 10 * set, 300 + set);
          send_word(5, offset, order_hop[set], order_rep[set], offset == 3, 40 + 10 * set, 300 + set, llr);
        end
      end
    end
    check_packet(5, 16, 4, 2, 16'h000f, 1'b0, 1'b0);
    repeat (50) @(negedge clk_core);
    check(beats.size() == 0, "more than one packet for row 5");
    reg_read(10'h105, value);
    check(value == 32'd1, $sformatf("DONE_COUNT %0d", value));
    reg_read(10'h101, value);
    check(value == 32'd0, $sformatf("SLICE_ERROR %08h after an accepted write", value));
    reg_read(10'd11, value);
    check(value[11:10] == 2'd0, $sformatf("row 5 state %0d after drain", value[11:10]));
    check(value[15:12] == 4'd2, "row 5 repetitions after drain");

    // Cleared words after the drain
    row_setup(5, 16, 4, 3, 2, 101, err);
    check(!err, "row 5 rewrite refused");
    strobe();
    strobe();
    check_packet(5, 16, 4, 0, 16'h0000, 1'b1, 1'b1);

    // Timeout by strobe, with a word in the first cycle after it
    row_setup(7, 200, 3, 1, 2, 104, err);
    check(!err, "row 7 write refused");
    for (int offset = 0; offset < 3; offset++) begin
      llr = random_llr();
      model_word(7, 200, offset, llr, 64, 50);
      send_word(7, offset, 0, 0, offset == 2, 64, 50, llr);
    end
    while (slot_number != 10'd104) strobe();
    llr = random_llr();
    model_word(7, 200, 1, llr, 64, 51);
    send_word(7, 1, 0, 1, 1'b0, 64, 51, llr);
    reg_read(10'h102, value);
    check(value == 32'd0, "word in the deadline slot dropped");
    strobe_gap();
    @(negedge clk_core);
    slot_strobe = 1'b1;
    slot_number = slot_number + 10'd1;
    in_valid = 1'b0;
    @(negedge clk_core);
    slot_strobe = 1'b0;
    in_valid = 1'b1;
    in_llr = random_llr();
    in_tag = {10'd9, 7'd64, 1'b0, 3'd1, 1'b0, 8'd0, 7'd7};
    @(negedge clk_core);
    in_valid = 1'b0;
    check_packet(7, 200, 3, 1, 16'h0001, 1'b1, 1'b0);
    reg_read(10'h102, value);
    check(value == 32'd1, $sformatf("DROP_CLOSED %0d after the word behind the strobe", value));
    reg_read(10'h106, value);
    check(value == 32'd2, $sformatf("TIMEOUT_COUNT %0d", value));

    // Deadline equal to the current slot
    row_setup(8, 300, 2, 2, 1, int'(slot_number), err);
    check(!err, "row with the current slot as deadline refused");
    llr = random_llr();
    model_word(8, 300, 0, llr, 127, 1023);
    send_word(8, 0, 1, 0, 1'b0, 127, 1023, llr);
    send_word(8, 1, 0, 0, 1'b0, 127, 1023, llr);
    strobe();
    check_packet(8, 300, 2, 0, 16'h0000, 1'b1, 1'b0);
    reg_read(10'h104, value);
    check(value == 32'd1, $sformatf("DROP_HOP %0d", value));

    // Output backpressure and round robin after row 9
    while (credit_owed != 0) @(negedge clk_core);
    credit_hold = 1'b1;
    row_setup(9, 2040, 20, 1, 1, int'(slot_number) + 5, err);
    for (int offset = 0; offset < 20; offset++) begin
      if (offset == 19) begin
        send_word(9, 20, 0, 0, 1'b0, 64, 7, llr);
      end
      llr = random_llr();
      model_word(9, 2040, offset, llr, 64, 7);
      send_word(9, offset, 0, 0, offset == 19, 64, 7, llr);
    end
    foreach (later_rows[index]) begin
      row_setup(later_rows[index], 100 + index, 1, 1, 1, int'(slot_number) + 5, err);
      llr = random_llr();
      model_word(later_rows[index], 100 + index, 0, llr, 100, 3);
      send_word(later_rows[index], 0, 0, 0, 1'b1, 100, 3, llr);
    end
    repeat (200) @(negedge clk_core);
    check(beats.size() == 12, $sformatf("%0d beats sent on 12 credits", beats.size()));
    reg_read(10'd19, value);
    check(value[11:10] == 2'd3, $sformatf("row 9 state %0d while its packet waits for credits", value[11:10]));
    reg_read(10'd21, value);
    check(value[11:10] == 2'd2, $sformatf("row 10 state %0d while it waits for the drain", value[11:10]));
    credit_hold = 1'b0;
    check_packet(9, 2040, 20, 1, 16'h0001, 1'b0, 1'b0);
    check_packet(10, 100, 1, 1, 16'h0001, 1'b0, 1'b0);
    check_packet(12, 102, 1, 1, 16'h0001, 1'b0, 1'b0);
    check_packet(3, 101, 1, 1, 16'h0001, 1'b0, 1'b0);
    reg_read(10'h103, value);
    check(value == 32'd1, $sformatf("DROP_OFFSET %0d", value));

    // BIST
    wait_idle(1000);
    @(negedge clk_core);
    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    bist_cycles = 1;
    while (!bist_busy && bist_cycles < 5) begin
      @(negedge clk_core);
      bist_cycles++;
    end
    check(bist_busy, "BIST not busy after its start");
    @(negedge clk_core);
    bist_cycles++;
    check(!bist_idle, "idle while BIST runs");
    while (!bist_done && bist_cycles < 5000) begin
      @(negedge clk_core);
      bist_cycles++;
    end
    $display("BIST done after %0d cycles, fail %09b", bist_cycles, bist_fail);
    check(bist_done, "BIST never finished");
    check(bist_cycles < 4000, "BIST over 4,000 cycles");
    check(bist_fail == '0, "BIST failed");
    check(slice_ready, "not ready after BIST");
    reg_read(10'h100, value);
    check(value[2:0] == 3'b101, $sformatf("SLICE_STATUS %08h after BIST", value));

    // Memories after BIST
    for (int row = 0; row < 128; row++) begin
      reg_read(10'(2 * row), value);
      check(value == '0, $sformatf("row %0d word 0 %08h after BIST", row, value));
      reg_read(10'(2 * row + 1), value);
      check(value == '0, $sformatf("row %0d word 1 %08h after BIST", row, value));
    end
    model_clear();
    for (int row = 0; row < 8; row++) begin
      row_setup(row, 256 * row, 256, 1, 1, int'(slot_number) + 1, err);
      check(!err, "row write after BIST refused");
    end
    strobe();
    strobe();
    for (int row = 0; row < 8; row++) begin
      check_packet(row, 256 * row, 256, 0, 16'h0000, 1'b1, 1'b1);
    end
    wait_idle(1000);

    // Start refused while busy
    row_setup(3, 0, 1, 1, 1, int'(slot_number) + 2, err);
    @(negedge clk_core);
    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    repeat (5) @(negedge clk_core);
    check(!bist_busy, "BIST started with an open row");
    check(bist_done, "bist_done cleared by a refused start");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("slice unit testbench failed");
    end
    $finish;
  end

endmodule

// Unit testbench of scb_top with a behavioural stand-in for each slice.
`timescale 1ns / 1ps

module top_tb;

  import scb_pkg::*;

  localparam real CORE_HALF = 0.357;
  localparam real REG_HALF = 2.5;

  // DUT PORTS
  logic        clk_core = 0;
  logic        clk_reg = 0;
  logic        rst_core_n = 0;
  logic        rst_reg_n = 0;
  logic [3:0]  ing_valid = '0;
  logic [3:0]  ing_ready;
  logic [63:0] ing_llr [4];
  logic [39:0] ing_tag [4];
  logic        dec_valid [2];
  logic        dec_ready [2];
  logic [71:0] dec_data [2];
  logic        rp_req = 0;
  logic        rp_write = 0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        slot_strobe = 0;
  logic [80:0] scan_out;

  // STAND-IN CONTROLS
  int          clear_cycles = 40;
  bit          slice_stall [8];
  int          cfg_latency = 3;
  int          bist_run_cycles = 300;
  logic [8:0]  bist_fail_pattern [8];
  logic [71:0] drain_script [8][4096];
  int          drain_length [8];

  // SCOREBOARD
  logic [100:0] expected [8][4][$];
  int           received_total;
  int           strobe_count [8];
  longint       strobe_cycle [8];
  logic [9:0]   strobe_number [8];
  logic [71:0]  expected_beats [8][$];
  int           beats_seen [2];
  int           packets_seen [2];
  int           errors;
  longint       cycle;
  bit           in_core_reset;

  // REGISTER PORT TIMING
  int          cycles_page;
  int          cycles_first;
  int          cycles_core;
  int          cycles_slice;

  // TRAFFIC CONTROL
  int          send_slice [4];      // -1: random slice per word
  int          send_left [4];
  int          send_percent = 100;
  int          ready_percent = 100;
  int          sequence_number [4];
  longint      first_accept;
  longint      last_accept;
  int          accepted [4];

  scb_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .ing0_valid  (ing_valid[0]),
    .ing0_ready  (ing_ready[0]),
    .ing0_llr    (ing_llr[0]),
    .ing0_tag    (ing_tag[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_ready  (ing_ready[1]),
    .ing1_llr    (ing_llr[1]),
    .ing1_tag    (ing_tag[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_ready  (ing_ready[2]),
    .ing2_llr    (ing_llr[2]),
    .ing2_tag    (ing_tag[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_ready  (ing_ready[3]),
    .ing3_llr    (ing_llr[3]),
    .ing3_tag    (ing_tag[3]),
    .dec0_valid  (dec_valid[0]),
    .dec0_ready  (dec_ready[0]),
    .dec0_data   (dec_data[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_ready  (dec_ready[1]),
    .dec1_data   (dec_data[1]),
    .rp_req      (rp_req),
    .rp_write    (rp_write),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .slot_strobe (slot_strobe),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (81'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #1.13;
    forever #(REG_HALF) clk_reg = !clk_reg;
  end

  // CHECKS
  function automatic void fail(string text);
    errors++;
    $error("%0t: %s", $time, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // STAND-IN CALLBACKS
  function automatic void record_word(int slice, logic [100:0] word);
    int port;
    if (in_core_reset) return;
    port = int'(word[100:93]);
    received_total++;
    if (port > 3) begin
      fail($sformatf("slice %0d got a word with port field %0d", slice, port));
    end else if (expected[slice][port].size() == 0) begin
      fail($sformatf("slice %0d got an unexpected word from port %0d", slice, port));
    end else begin
      if (expected[slice][port][0] !== word) begin
        fail($sformatf("slice %0d port %0d: word %h, expected %h", slice, port, word, expected[slice][port][0]));
      end
      void'(expected[slice][port].pop_front());
    end
  endfunction

  function automatic void record_strobe(int slice, logic [9:0] number);
    strobe_count[slice]++;
    strobe_cycle[slice] = cycle;
    strobe_number[slice] = number;
  endfunction

  // INGRESS DRIVER
  // A word stays on a port until it is taken; a free port gets a new word
  // with probability send_percent while words are left to send.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    for (int port = 0; port < 4; port++) begin
      if (ing_valid[port] && ing_ready[port]) begin
        logic [39:0] tag;
        int slice;
        tag = ing_tag[port];
        slice = int'(tag[9:7]);
        if (!(&dut.port_ready)) fail($sformatf("port %0d took a word while a slice was not ready", port));
        if (dut.bist_busy) fail($sformatf("port %0d took a word during BIST", port));
        if (!in_core_reset) expected[slice][port].push_back({ing_llr[port], tag[39:10], tag[6:0]});
        if (first_accept < 0) first_accept = cycle;
        last_accept = cycle;
        accepted[port]++;
        if (send_left[port] > 0) send_left[port]--;
        sequence_number[port]++;
      end
      if (!ing_valid[port] || ing_ready[port]) begin
        if ((send_left[port] > 0) && ($urandom_range(99) < send_percent)) begin
          logic [39:0] tag;
          int slice;
          slice = (send_slice[port] < 0) ? $urandom_range(7) : send_slice[port];
          tag = {$urandom(), $urandom()};
          tag[9:7] = 3'(slice);
          ing_valid[port] <= 1;
          ing_tag[port] <= tag;
          ing_llr[port] <= {8'(port), 24'(sequence_number[port]), $urandom()};
        end else begin
          ing_valid[port] <= 0;
        end
      end
    end
  end

  // CREDIT AND READY INVARIANTS
  always @(posedge clk_core) begin
    if (dut.rst_ingress_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (dut.u_switch.credit_count[slice] > SLICE_FIFO_DEPTH) fail($sformatf("credit count of slice %0d above depth", slice));
      end
    end
  end

  // CREDIT ROUND TRIP
  int     credit_low_since [8];
  int     round_trip [8];

  always @(posedge clk_core) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (dut.u_switch.credit_count[slice] == SLICE_FIFO_DEPTH) begin
        if (credit_low_since[slice] >= 0) round_trip[slice] = int'(cycle) - credit_low_since[slice];
        credit_low_since[slice] = -1;
      end else if (credit_low_since[slice] < 0) begin
        credit_low_since[slice] = int'(cycle);
      end
    end
  end

  // DECODER SIDE
  int     out_slice [2];
  bit     out_in_packet [2];
  logic   held_valid [2];
  logic [71:0] held_data [2];
  bit     both_busy_seen;

  always @(posedge clk_core) begin
    for (int out = 0; out < 2; out++) begin
      if (held_valid[out] && (!dec_valid[out] || dec_data[out] !== held_data[out])) begin
        fail($sformatf("dec%0d dropped or changed a beat that was not taken", out));
      end
      held_valid[out] = 0;
      if (dec_valid[out] && !dec_ready[out]) begin
        held_valid[out] = 1;
        held_data[out] = dec_data[out];
      end
      if (dec_valid[out] && dec_ready[out] && !in_core_reset) check_beat(out, dec_data[out]);
      dec_ready[out] <= ($urandom_range(99) < ready_percent);
    end
    if (out_in_packet[0] && out_in_packet[1]) both_busy_seen = 1;
    if (in_core_reset) begin
      held_valid[0] = 0;
      held_valid[1] = 0;
    end
  end

  function automatic void check_beat(int out, logic [71:0] beat);
    int slice;
    beats_seen[out]++;
    slice = int'(beat[69:67]);
    if (!out_in_packet[out]) begin
      if (!beat[64] || !beat[66]) fail($sformatf("dec%0d packet does not start with header beat 0", out));
      if (beat[9:7] != beat[69:67]) fail($sformatf("dec%0d header occasion slice %0d, beat slice %0d", out, beat[9:7], slice));
      out_in_packet[out] = 1;
      out_slice[out] = slice;
    end else if (slice != out_slice[out]) begin
      fail($sformatf("dec%0d packet from slice %0d interleaved with slice %0d", out, out_slice[out], slice));
    end
    if (expected_beats[slice].size() == 0) begin
      fail($sformatf("dec%0d unexpected beat %h", out, beat));
    end else begin
      if (expected_beats[slice][0] !== beat) fail($sformatf("dec%0d beat %h, expected %h", out, beat, expected_beats[slice][0]));
      void'(expected_beats[slice].pop_front());
    end
    if (beat[65]) begin
      out_in_packet[out] = 0;
      packets_seen[out]++;
    end
  endfunction

  // Queues one packet in a stand-in slice and the beat expected at the outputs.
  task automatic add_packet(int slice, int length);
    logic [71:0] beat;
    int row;
    row = $urandom_range(127);
    for (int position = 0; position < length + 2; position++) begin
      beat = '0;
      beat[63:0] = {$urandom(), $urandom()};
      beat[64] = (position == 0);
      beat[65] = (position == length + 1);
      beat[66] = (position < 2);
      if (position == 0) begin
        beat[9:0] = 10'(row);
        beat[18:10] = 9'(length);
      end
      drain_script[slice][drain_length[slice] + position] = beat;
      beat[69:67] = 3'(slice);
      if (position == 0) beat[9:7] = 3'(slice);
      expected_beats[slice].push_back(beat);
    end
    drain_length[slice] += length + 2;
  endtask

  // REGISTER PORT
  task automatic rp_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int cycles);
    @(negedge clk_reg);
    rp_req = 1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("no rp_ack for address %h", addr));
        break;
      end
    end while (!rp_ack);
    rdata = rp_rdata;
    rp_req = 0;
    do @(negedge clk_reg); while (rp_ack);
  endtask

  task automatic rp_read(input logic [15:0] addr, output logic [31:0] rdata);
    int cycles;
    rp_access(0, addr, '0, rdata, cycles);
  endtask

  task automatic rp_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    rp_access(1, addr, wdata, rdata, cycles);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    rp_read(addr, rdata);
    check((rdata & mask) === (value & mask), $sformatf("%s: read %h from %h, expected %h (mask %h)", what, rdata, addr, value, mask));
  endtask

  function automatic logic [15:0] slice_address(int slice, int register);
    return 16'(16'h1000 + slice * 16'h400 + register);
  endfunction

  // SEQUENCING
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(&ing_ready) && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    check(&ing_ready, "ingress ready did not rise");
  endtask

  task automatic wait_traffic_done();
    int guard;
    int pending;
    guard = 0;
    do begin
      @(posedge clk_core);
      guard++;
      pending = 0;
      for (int port = 0; port < 4; port++) pending += send_left[port];
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int port = 0; port < 4; port++) pending += expected[slice][port].size();
        pending += expected_beats[slice].size();
      end
    end while (pending != 0 && guard < 20000);
    check(pending == 0, $sformatf("traffic not finished, %0d pending", pending));
  endtask

  task automatic start_traffic(int words, int slice_of [4]);
    for (int port = 0; port < 4; port++) begin
      send_slice[port] = slice_of[port];
      send_left[port] = words;
      accepted[port] = 0;
    end
    first_accept = -1;
  endtask

  function automatic void forget_in_flight();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < 4; port++) expected[slice][port].delete();
      expected_beats[slice].delete();
    end
    for (int port = 0; port < 4; port++) send_left[port] = 0;
    out_in_packet[0] = 0;
    out_in_packet[1] = 0;
  endfunction

  // Raw core reset for a number of core cycles, at a phase off the clock edge.
  task automatic core_reset(int cycles);
    #(0.1 + 0.05 * $urandom_range(9));
    rst_core_n = 0;
    in_core_reset = 1;
    forget_in_flight();
    repeat (cycles) @(posedge clk_core);
    #0.2;
    rst_core_n = 1;
    wait (dut.rst_ingress_n === 1'b0);
    wait (dut.rst_ingress_n === 1'b1);
    forget_in_flight();
    ing_valid = '0;
    in_core_reset = 0;
  endtask

  // TESTS
  task automatic test_reset_start();
    logic [31:0] rdata;
    // page answers while the core is still in reset
    fork
      begin
        rp_access(0, 16'hF000, '0, rdata, cycles_page);
        check(rdata[0] === 1'b1 && rdata[1] === 1'b1, $sformatf("REG_STATUS %h during core reset", rdata));
      end
    join
    check(ing_ready === 4'b0, "ingress ready during core reset");
    check(!$isunknown({ing_ready, dec_valid[0], dec_valid[1], rp_ack}), "control output unknown in reset");
    // access in the first cycle after the core reset ends
    @(negedge clk_core);
    rst_core_n = 1;
    rp_access(0, 16'h0000, '0, rdata, cycles_first);
    check(rdata === 32'h5CB0_0100, $sformatf("ID %h after reset", rdata));
    check(&dut.port_ready, "first access answered before every slice was ready");
    wait_ready();
    expect_read(16'hF000, 32'h0, 32'h7, "REG_STATUS after reset");
    expect_read(16'h0001, 32'h0000_FF11, 32'h0000_FF1F, "STATUS after reset");
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    rp_access(0, 16'hF000, '0, rdata, cycles_page);
    rp_access(0, 16'h0000, '0, rdata, cycles_core);
    check(rdata === 32'h5CB0_0100, "ID");
    rp_access(0, slice_address(6, 10'h123), '0, rdata, cycles_slice);
    check(rdata === {8'hA6, 14'd0, 10'h123}, $sformatf("slice 6 read %h", rdata));
    $display("TIMING rp_req to rp_ack in clk_reg cycles: page %0d, core register %0d, slice register %0d (stand-in latency %0d)",
             cycles_page, cycles_core, cycles_slice, cfg_latency);
    check(cycles_page == 1, "page not answered in one cycle");
    // slice writes and reads
    for (int slice = 0; slice < SLICES; slice++) begin
      rp_write_word(slice_address(slice, 10'h010), 32'hC0DE_0000 + slice);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_read(slice_address(slice, 10'h010), 32'hC0DE_0000 + slice, '1, "slice write");
    end
    expect_read(slice_address(7, 10'h3FF), {8'hA7, 14'd0, 10'h3FF}, '1, "last slice register");
    // unmapped and error bits
    expect_read(16'h0003, 32'h0, '1, "ERROR clean");
    expect_read(16'h0005, 32'h0, '1, "unmapped reads 0");
    expect_read(16'h3000, 32'h0, '1, "unmapped above slices");
    expect_read(16'hF100, 32'h0, '1, "unmapped above page");
    expect_read(16'h0003, 32'h8, '1, "ERROR[3] after unmapped");
    rp_write_word(16'h0000, 32'hFFFF_FFFF);
    expect_read(16'h0000, 32'h5CB0_0100, '1, "ID is read-only");
    // refused row write
    rp_write_word(slice_address(2, 10'h0FF), 32'h1);
    expect_read(16'h0003, 32'h9, '1, "ERROR[0] after refused row write");
    expect_read(16'h0004, 32'h1, '1, "REFUSED_COUNT");
    rp_write_word(16'h0003, 32'h8);
    expect_read(16'h0003, 32'h1, '1, "ERROR W1C of bit 3");
    rp_write_word(16'h0003, 32'hF);
    expect_read(16'h0003, 32'h0, '1, "ERROR W1C");
    expect_read(16'hF001, 32'h0, '1, "page other address");
  endtask

  task automatic test_slot();
    logic [31:0] rdata;
    for (int strobe = 1; strobe <= 3; strobe++) begin
      @(posedge clk_core);
      slot_strobe <= 1;
      @(posedge clk_core);
      slot_strobe <= 0;
      wait_core(8);
      for (int slice = 0; slice < SLICES; slice++) begin
        check(strobe_count[slice] == strobe, $sformatf("slice %0d strobes %0d", slice, strobe_count[slice]));
        check(strobe_cycle[slice] == strobe_cycle[0], $sformatf("slice %0d strobe latency differs", slice));
        check(strobe_number[slice] == 10'(strobe), $sformatf("slice %0d slot number %0d", slice, strobe_number[slice]));
      end
      wait_core(40);
    end
    expect_read(16'h0002, 32'd3, '1, "SLOT");
  endtask

  // One word into an idle slice ties up a credit for the round trip.
  task automatic test_round_trip();
    int slice_of [4];
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_of = '{slice, -2, -2, -2};
      start_traffic(1, slice_of);
      for (int port = 1; port < 4; port++) send_left[port] = 0;
      wait_traffic_done();
      wait_core(20);
    end
    $display("CREDIT round trip in cycles, slices 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             round_trip[0], round_trip[1], round_trip[2], round_trip[3],
             round_trip[4], round_trip[5], round_trip[6], round_trip[7]);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(round_trip[slice] <= SLICE_FIFO_DEPTH - 3, $sformatf("round trip of slice %0d leaves less than 3 cycles of margin", slice));
    end
  endtask

  task automatic test_switch_rate(int slice_of [4], string what);
    int words;
    real rate;
    words = 400;
    send_percent = 100;
    start_traffic(words, slice_of);
    wait_traffic_done();
    rate = real'(4 * words) / real'(last_accept - first_accept + 1);
    $display("RATE %s: %0.3f words per cycle", what, rate);
    check(rate > 3.95, $sformatf("%s rate %0.3f", what, rate));
  endtask

  task automatic test_collide();
    int words;
    real rate;
    words = 200;
    start_traffic(words, '{5, 5, 5, 5});
    wait_core(400);
    for (int port = 1; port < 4; port++) begin
      check(accepted[port] - accepted[0] <= 2 && accepted[0] - accepted[port] <= 2,
            $sformatf("round robin unfair: port 0 %0d, port %0d %0d", accepted[0], port, accepted[port]));
    end
    wait_traffic_done();
    rate = real'(4 * words) / real'(last_accept - first_accept + 1);
    $display("RATE four ports into one slice: %0.3f words per cycle", rate);
    check(rate > 0.97 && rate <= 1.01, $sformatf("collision rate %0.3f", rate));
    // two pairs of ports
    start_traffic(words, '{1, 1, 6, 6});
    wait_traffic_done();
    rate = real'(4 * words) / real'(last_accept - first_accept + 1);
    $display("RATE two ports per slice: %0.3f words per cycle", rate);
    check(rate > 1.95 && rate <= 2.02, $sformatf("pair rate %0.3f", rate));
  endtask

  task automatic test_credits();
    slice_stall[3] = 1;
    start_traffic(30, '{3, -2, -2, -2});
    for (int port = 1; port < 4; port++) send_left[port] = 0;
    wait_core(200);
    check(dut.u_slice3.fifo.size() == SLICE_FIFO_DEPTH, $sformatf("stalled slice holds %0d words", dut.u_slice3.fifo.size()));
    check(dut.u_switch.credit_count[3] == 0, "credits left on a full slice");
    check(accepted[0] == SLICE_FIFO_DEPTH + 2, $sformatf("port took %0d words against a stalled slice", accepted[0]));
    check(!ing_ready[0], "ready high with full skid buffer");
    check(ing_ready[1], "other ports blocked by a stalled slice");
    slice_stall[3] = 0;
    wait_traffic_done();
    wait_core(20);
    check(dut.u_switch.credit_count[3] == SLICE_FIFO_DEPTH, "credits not returned");
  endtask

  task automatic test_random(int words);
    send_percent = 70;
    start_traffic(words, '{-1, -1, -1, -1});
    for (int step = 0; step < 40; step++) begin
      wait_core(50);
      for (int slice = 0; slice < SLICES; slice++) slice_stall[slice] = ($urandom_range(99) < 20);
    end
    for (int slice = 0; slice < SLICES; slice++) slice_stall[slice] = 0;
    wait_traffic_done();
    send_percent = 100;
  endtask

  task automatic test_drain();
    int packets_before [2];
    packets_before = packets_seen;
    ready_percent = 60;
    both_busy_seen = 0;
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < SLICES; slice++) add_packet(slice, $urandom_range(1, 24));
    end
    add_packet(4, 256);
    wait_traffic_done();
    ready_percent = 100;
    $display("DRAIN packets on dec0 %0d, dec1 %0d", packets_seen[0] - packets_before[0], packets_seen[1] - packets_before[1]);
    check(packets_seen[0] > packets_before[0] && packets_seen[1] > packets_before[1], "one output unused");
    check(both_busy_seen, "the outputs never carried packets at the same time");
    // one slice at full rate, outputs always ready
    first_accept = cycle;
    for (int round = 0; round < 4; round++) add_packet(2, 60);
    wait_traffic_done();
    $display("DRAIN one slice, 4 packets of 62 beats: %0d cycles", cycle - first_accept);
    check(cycle - first_accept < 290, "single-slice drain too slow");
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    logic [71:0] fail_expected;
    for (int slice = 0; slice < SLICES; slice++) bist_fail_pattern[slice] = '0;
    bist_fail_pattern[0][0] = 1;
    bist_fail_pattern[3][8] = 1;
    bist_fail_pattern[7][5] = 1;
    fail_expected = '0;
    for (int slice = 0; slice < SLICES; slice++) fail_expected[slice * 9 +: 9] = bist_fail_pattern[slice];
    // refused while a slice holds words
    slice_stall[1] = 1;
    start_traffic(3, '{1, -2, -2, -2});
    for (int port = 1; port < 4; port++) send_left[port] = 0;
    wait_core(30);
    expect_read(16'h0001, 32'h0, 32'h10, "STATUS idle low");
    rp_write_word(16'h0010, 32'h1);
    expect_read(16'h0010, 32'h0, 32'h1, "BIST refused when not idle");
    expect_read(16'h0003, 32'h4, '1, "ERROR[2] after refused start");
    slice_stall[1] = 0;
    wait_traffic_done();
    wait_core(20);
    rp_write_word(16'h0003, 32'hF);
    expect_read(16'h0001, 32'h10, 32'h1E, "STATUS idle before BIST");
    // start, then try ingress, slice access and a second start
    rp_write_word(16'h0010, 32'h1);
    start_traffic(20, '{0, 2, 4, 7});
    expect_read(16'h0010, 32'h1, 32'h7, "BIST busy");
    check(ing_ready === 4'b0, "ingress ready during BIST");
    expect_read(slice_address(5, 10'h010), 32'h0, '1, "slice access during BIST reads 0");
    rp_write_word(16'h0010, 32'h1);
    expect_read(16'h0003, 32'h6, '1, "ERROR[1] and ERROR[2] during BIST");
    do rp_read(16'h0010, rdata); while (rdata[0]);
    check(rdata[2:1] == 2'b01, $sformatf("BIST done without pass: %h", rdata));
    $display("BIST cycles field %0d (stand-in run %0d)", rdata[31:16], bist_run_cycles);
    check(rdata[31:16] > bist_run_cycles && rdata[31:16] < bist_run_cycles + 40, "BIST cycle count");
    expect_read(16'h0011, fail_expected[31:0], '1, "BIST_FAIL0");
    expect_read(16'h0012, fail_expected[63:32], '1, "BIST_FAIL1");
    expect_read(16'h0013, {24'd0, fail_expected[71:64]}, '1, "BIST_FAIL2");
    check(fail_expected[0] && fail_expected[3 * 9 + 8] && fail_expected[7 * 9 + 5], "macro numbering");
    wait_traffic_done();
    // a clean run passes
    for (int slice = 0; slice < SLICES; slice++) bist_fail_pattern[slice] = '0;
    rp_write_word(16'h0003, 32'hF);
    rp_write_word(16'h0010, 32'h1);
    do rp_read(16'h0010, rdata); while (rdata[0]);
    check(rdata[2:0] == 3'b110, $sformatf("clean BIST %h", rdata));
    expect_read(16'h0001, 32'h0C, 32'h0E, "STATUS after clean BIST");
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    int cycles;
    // mid-traffic, both directions, 1 to 8 cycles
    for (int length = 1; length <= 8; length++) begin
      send_percent = 90;
      ready_percent = 70;
      start_traffic(2000, '{-1, -1, -1, -1});
      for (int slice = 0; slice < SLICES; slice++) add_packet(slice, $urandom_range(4, 40));
      wait_core($urandom_range(20, 200));
      core_reset(length);
      wait_ready();
      send_percent = 100;
      ready_percent = 100;
      start_traffic(100, '{-1, -1, -1, -1});
      for (int slice = 0; slice < SLICES; slice++) add_packet(slice, 3);
      wait_traffic_done();
    end
    // abort of an outstanding access, then an access in the first cycle after the reset
    cfg_latency = 400;
    fork
      begin
        rp_access(0, slice_address(3, 10'h020), '0, rdata, cycles);
      end
      begin
        repeat (4) @(posedge clk_reg);
        core_reset(3);
      end
    join
    cfg_latency = 3;
    check(rdata === 32'h0, "aborted access returned data");
    expect_read(16'hF000, 32'h4, 32'h4, "ABORTED set");
    rp_write_word(16'hF000, 32'h4);
    expect_read(16'hF000, 32'h0, 32'h4, "ABORTED cleared");
    // an access raised as the core reset ends either waits for the slices or
    // is aborted, never answered with stale or early data
    for (int length = 5; length <= 45; length += 40) begin
      fork
        begin
          #0.3;
          rst_core_n = 0;
          in_core_reset = 1;
          forget_in_flight();
          wait_core(length);
          rst_core_n = 1;
        end
        begin
          wait (rst_core_n === 1'b0);
          wait (rst_core_n === 1'b1);
          rp_access(0, 16'h0000, '0, rdata, cycles);
        end
      join
      in_core_reset = 0;
      begin
        logic [31:0] status;
        rp_read(16'hF000, status);
        if (status[2]) begin
          check(rdata === 32'h0, "aborted access returned data");
          rp_write_word(16'hF000, 32'h4);
        end else begin
          check(rdata === 32'h5CB0_0100, $sformatf("ID %h after mid-run reset", rdata));
          check(&dut.port_ready, "access answered before the slices cleared");
        end
        $display("access at release of a %0d-cycle core reset: %s", length, status[2] ? "aborted" : "served after clearing");
        if (length > 40) check(!status[2], "access after a long reset was aborted");
      end
    end
    wait_ready();
  endtask

  task automatic test_reg_reset();
    logic [31:0] rdata;
    int cycles;
    // a reset of the register side alone leaves traffic alone
    send_percent = 90;
    start_traffic(1500, '{-1, -1, -1, -1});
    for (int slice = 0; slice < SLICES; slice++) add_packet(slice, 30);
    cfg_latency = 60;
    fork
      begin
        rp_access(0, slice_address(1, 10'h030), '0, rdata, cycles);
      end
      begin
        repeat (2) @(posedge clk_reg);
        #1.7;
        rst_reg_n = 0;
      end
    join_any
    disable fork;
    rp_req = 0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    check(rp_ack === 1'b0, "rp_ack during register reset");
    check(dut.u_reg_frontend.core_req === 1'b0, "request level held through register reset");
    repeat (2) @(posedge clk_reg);
    // access in the first cycle after the reset ends, while the abandoned access is still out
    @(negedge clk_reg);
    rst_reg_n = 1;
    cfg_latency = 3;
    rp_access(0, slice_address(4, 10'h040), '0, rdata, cycles);
    check(rdata === {8'hA4, 14'd0, 10'h040}, $sformatf("first access after register reset read %h", rdata));
    expect_read(16'h0000, 32'h5CB0_0100, '1, "ID after register reset");
    expect_read(16'hF000, 32'h0, 32'h7, "REG_STATUS after register reset");
    wait_traffic_done();
    send_percent = 100;
  endtask

  // MAIN
  initial begin
    string only;
    errors = 0;
    cycle = 0;
    for (int port = 0; port < 4; port++) begin
      ing_llr[port] = '0;
      ing_tag[port] = '0;
      send_left[port] = 0;
      sequence_number[port] = 0;
    end
    dec_ready[0] = 1;
    dec_ready[1] = 1;
    held_valid[0] = 0;
    held_valid[1] = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_length[slice] = 0;
      slice_stall[slice] = 0;
      bist_fail_pattern[slice] = '0;
      credit_low_since[slice] = -1;
      round_trip[slice] = 0;
    end
    if (!$value$plusargs("test=%s", only)) only = "all";

    fork
      begin
        #300000;
        fail("watchdog");
        $finish;
      end
    join_none

    // both resets at power-up; the register side leaves reset first
    in_core_reset = 1;
    repeat (10) @(posedge clk_reg);
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
    in_core_reset = 0;
    test_reset_start();
    test_registers();
    test_slot();
    if (only == "all" || only == "switch") begin
      test_round_trip();
      test_switch_rate('{0, 1, 4, 5}, "west columns");
      test_switch_rate('{3, 7, 2, 6}, "east columns");
      test_switch_rate('{7, 6, 5, 4}, "north row");
      test_collide();
      test_credits();
      test_random(3000);
    end
    if (only == "all" || only == "drain") test_drain();
    if (only == "all" || only == "bist") test_bist();
    if (only == "all" || only == "reset") begin
      test_core_reset();
      test_reg_reset();
    end
    wait_core(50);
    $display("words delivered %0d, beats dec0 %0d, dec1 %0d", received_total, beats_seen[0], beats_seen[1]);
    if (errors == 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL: %0d errors", errors);
      $fatal(1, "top unit testbench failed");
    end
    $finish;
  end

endmodule

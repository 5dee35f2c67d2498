// Unit testbench of the slice word path against a word-by-word model.
`timescale 1ns/1ps

module wordpath_tb;

  localparam real PERIOD = 0.714;
  localparam int WATCHDOG_CYCLES = 200000;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;

  logic        in_valid = 1'b0;
  logic [63:0] in_llr = '0;
  logic [36:0] in_tag = '0;
  logic        in_credit;

  logic        map_wr_en = 1'b0;
  logic [6:0]  map_wr_row = '0;
  logic [10:0] map_wr_base = '0;
  logic [8:0]  map_wr_length = '0;
  logic [1:0]  map_wr_hop_mask = '0;
  logic        map_wr_open = 1'b0;
  logic        map_wr_expire = 1'b0;
  logic        map_expire_strobe = 1'b0;
  logic        map_hold = 1'b0;

  logic        evt_valid;
  logic [6:0]  evt_row;
  logic [2:0]  evt_rep;
  logic        evt_hop;
  logic        evt_pop = 1'b0;

  logic [6:0]  met_row = '0;
  logic [23:0] met_energy;
  logic [23:0] met_noise;
  logic        met_clear_en = 1'b0;
  logic [6:0]  met_clear_row = '0;

  logic [6:0]  query_row = '0;
  logic        query_busy;

  logic        drn_req = 1'b0;
  logic        drn_write = 1'b0;
  logic [10:0] drn_addr = '0;
  logic        drn_gnt;
  logic        drn_rvalid;
  logic [63:0] drn_rdata;

  logic        bist_mode = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic [7:0]  bist_fail;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        path_idle;
  logic        drop_closed;
  logic        drop_offset;
  logic        drop_hop;

  always #(PERIOD / 2) clk_core = ~clk_core;

  scb_wordpath dut (.*);

  // EVENT FIFO CHECKS
  // A last word reserves its entry at the map stage, so no push may find the
  // store full and the claims may never pass the depth.
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(dut.u_event_fifo.store_write && (dut.u_event_fifo.count == 4'(dut.u_event_fifo.STORE))))
    else $error("event pushed into a full FIFO");
  assert property (@(posedge clk_core) disable iff (!rst_n)
    dut.u_event_fifo.claimed <= 4'(dut.u_event_fifo.DEPTH))
    else $error("event FIFO claims pass its depth");

  // MODEL STATE
  int          errors = 0;
  int          cycle = 0;
  int          credits = 12;
  int          model_acc [2048][8];
  int          row_base [128];
  int          row_length [128];
  int          row_hop_mask [128];
  bit          row_open [128];
  longint      model_energy [128];
  longint      model_noise [128];
  int          expect_closed = 0;
  int          expect_offset = 0;
  int          expect_hop = 0;
  int          seen_closed = 0;
  int          seen_offset = 0;
  int          seen_hop = 0;
  int          credit_count = 0;
  int          credit_cycles [$];
  int          expect_event_row [$];
  int          expect_event_rep [$];
  int          expect_event_hop [$];
  bit          event_sink = 1'b1;
  int          event_sink_percent = 100;
  int          events_seen = 0;

  function automatic int sat8(input int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic longint sat24(input longint value);
    return (value > 24'hff_ffff) ? 24'hff_ffff : value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // MONITORS
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $display("WORDPATH FAIL");
      $finish;
    end
  end

  always @(negedge clk_core) begin
    if (rst_n) begin
      if (in_credit) begin
        credits++;
        credit_count++;
        credit_cycles.push_back(cycle);
      end
      seen_closed += int'(drop_closed);
      seen_offset += int'(drop_offset);
      seen_hop += int'(drop_hop);
    end
  end

  // EVENT SINK
  always @(negedge clk_core) begin
    evt_pop <= 1'b0;
    if (rst_n && evt_valid && event_sink && ($urandom_range(99) < event_sink_percent)) begin
      evt_pop <= 1'b1;
      events_seen++;
      if (expect_event_row.size() == 0) begin
        fail($sformatf("unexpected event row %0d", evt_row));
      end else begin
        if (evt_row != expect_event_row[0] || evt_rep != expect_event_rep[0] || evt_hop != expect_event_hop[0])
          fail($sformatf("event row %0d rep %0d hop %0d, expected row %0d rep %0d hop %0d",
                         evt_row, evt_rep, evt_hop, expect_event_row[0], expect_event_rep[0], expect_event_hop[0]));
        void'(expect_event_row.pop_front());
        void'(expect_event_rep.pop_front());
        void'(expect_event_hop.pop_front());
      end
    end
  end

  // STIMULUS TASKS
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic open_row(input int row, input int base, input int length, input int hop_mask);
    @(negedge clk_core);
    map_wr_en = 1'b1;
    map_wr_row = 7'(row);
    map_wr_base = 11'(base);
    map_wr_length = 9'(length);
    map_wr_hop_mask = 2'(hop_mask);
    map_wr_open = 1'b1;
    map_wr_expire = 1'b0;
    met_clear_en = 1'b1;
    met_clear_row = 7'(row);
    @(negedge clk_core);
    map_wr_en = 1'b0;
    met_clear_en = 1'b0;
    row_base[row] = base;
    row_length[row] = length;
    row_hop_mask[row] = hop_mask;
    row_open[row] = 1'b1;
    model_energy[row] = 0;
    model_noise[row] = 0;
  endtask

  // Words are applied to the model in the order they are sent, which is the order
  // in which the word path pops them.
  task automatic send_word(input int row, input int offset, input int hop, input int rep,
                           input bit last, input int weight, input int noise, input logic [63:0] llr);
    while (credits == 0) begin
      in_valid = 1'b0;
      @(negedge clk_core);
    end
    in_valid = 1'b1;
    in_llr = llr;
    in_tag = {10'(noise), 7'(weight), last, 3'(rep), 1'(hop), 8'(offset), 7'(row)};
    credits--;

    if (!row_open[row]) begin
      expect_closed++;
    end else if (offset >= row_length[row]) begin
      expect_offset++;
    end else if (!row_hop_mask[row][hop]) begin
      expect_hop++;
    end else begin
      int address;
      longint energy_word;
      address = (row_base[row] + offset) % 2048;
      energy_word = 0;
      for (int lane = 0; lane < 8; lane++) begin
        int weighted;
        weighted = sat8(($signed(llr[8*lane +: 8]) * weight + 32) >>> 6);
        energy_word += weighted * weighted;
        model_acc[address][lane] = sat8(model_acc[address][lane] + weighted);
      end
      model_energy[row] = sat24(model_energy[row] + (energy_word >> 6));
      model_noise[row] = sat24(model_noise[row] + ((noise * weight) >> 6));
      if (last) begin
        expect_event_row.push_back(row);
        expect_event_rep.push_back(rep);
        expect_event_hop.push_back(hop);
      end
    end
    @(negedge clk_core);
    in_valid = 1'b0;
  endtask

  function automatic logic [63:0] random_llr();
    return {$urandom(), $urandom()};
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk_core);
      quiet = (path_idle && !in_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic drain_op(input bit write, input int address, output logic [63:0] data);
    int grant_cycle;
    drn_req = 1'b1;
    drn_write = write;
    drn_addr = 11'(address);
    #(PERIOD / 8);
    while (!drn_gnt) begin
      @(negedge clk_core);
      #(PERIOD / 8);
    end
    grant_cycle = cycle;
    @(negedge clk_core);
    drn_req = 1'b0;
    data = '0;
    if (!write) begin
      while (!drn_rvalid && cycle < grant_cycle + 10)
        @(negedge clk_core);
      if (cycle - grant_cycle != 3)
        fail($sformatf("drain read latency %0d cycles", cycle - grant_cycle));
      data = drn_rdata;
    end
  endtask

  function automatic logic [63:0] model_word(input int address);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[8*lane +: 8] = 8'(model_acc[address][lane]);
    return word;
  endfunction

  task automatic check_range(input string name, input int first, input int count);
    logic [63:0] data;
    for (int address = first; address < first + count; address++) begin
      drain_op(1'b0, address % 2048, data);
      if (data !== model_word(address % 2048))
        fail($sformatf("%s address %0d read %h, expected %h", name, address, data, model_word(address % 2048)));
    end
  endtask

  task automatic clear_range(input int first, input int count);
    logic [63:0] data;
    for (int address = first; address < first + count; address++) begin
      drain_op(1'b1, address % 2048, data);
      for (int lane = 0; lane < 8; lane++)
        model_acc[address % 2048][lane] = 0;
    end
  endtask

  task automatic check_metrics(input string name, input int row);
    @(negedge clk_core);
    met_row = 7'(row);
    @(negedge clk_core);
    if (met_energy !== 24'(model_energy[row]) || met_noise !== 24'(model_noise[row]))
      fail($sformatf("%s row %0d energy %0d noise %0d, expected %0d %0d",
                     name, row, met_energy, met_noise, model_energy[row], model_noise[row]));
  endtask

  task automatic check_drops(input string name);
    if (seen_closed != expect_closed || seen_offset != expect_offset || seen_hop != expect_hop)
      fail($sformatf("%s drops %0d %0d %0d, expected %0d %0d %0d", name,
                     seen_closed, seen_offset, seen_hop, expect_closed, expect_offset, expect_hop));
  endtask

  task automatic bist_op(input bit write, input int address, input bit value, input bit compare);
    @(negedge clk_core);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = 8'(address);
    bist_data = value;
    bist_cmp = compare;
    bist_expect = value;
  endtask

  task automatic bist_idle();
    @(negedge clk_core);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_cmp = 1'b0;
    idle_cycles(4);
  endtask

  // TESTS
  task automatic test_bist();
    bist_mode = 1'b1;
    for (int address = 0; address < 256; address++)
      bist_op(1'b1, address, 1'b0, 1'b0);
    for (int address = 0; address < 256; address++)
      bist_op(1'b0, address, 1'b0, 1'b1);
    bist_idle();
    if (bist_fail !== 8'h00)
      fail($sformatf("bist fail %b after a clean pass", bist_fail));

    bist_op(1'b1, 77, 1'b1, 1'b0);
    bist_op(1'b0, 77, 1'b1, 1'b1);
    bist_op(1'b0, 76, 1'b0, 1'b1);
    bist_idle();
    if (bist_fail !== 8'h00)
      fail($sformatf("bist fail %b after reading back ones", bist_fail));

    @(negedge clk_core);
    bist_ce = 1'b1;
    bist_we = 1'b0;
    bist_addr = 8'd77;
    bist_cmp = 1'b1;
    bist_expect = 1'b0;
    bist_idle();
    if (bist_fail !== 8'hff)
      fail($sformatf("bist fail %b, expected every bank to miss", bist_fail));

    @(negedge clk_core);
    bist_clear = 1'b1;
    @(negedge clk_core);
    bist_clear = 1'b0;
    if (bist_fail !== 8'h00)
      fail("bist fail not cleared");

    bist_op(1'b1, 77, 1'b0, 1'b0);
    bist_idle();
    bist_mode = 1'b0;
    $display("test bist done");
  endtask

  // Word B follows word A to the same address after distance minus one other words.
  task automatic test_distance();
    for (int distance = 1; distance <= 6; distance++) begin
      send_word(1, 10 + 2 * distance, 0, 0, 1'b0, 100, 5, random_llr());
      for (int filler = 1; filler < distance; filler++)
        send_word(1, 2 * filler + 1, 0, 0, 1'b0, 64, 5, random_llr());
      send_word(1, 10 + 2 * distance, 0, 0, 1'b0, 90, 5, random_llr());
      idle_cycles(12);
      check_range($sformatf("distance %0d", distance), row_base[1] + 10 + 2 * distance, 1);
    end

    // Distance four always meets its own read, so the write-back is deferred.
    // Here the first word is deferred by the fifth, which makes the sixth stall.
    for (int distance = 1; distance <= 6; distance++) begin
      send_word(2, 0, 0, 0, 1'b0, 127, 1, random_llr());
      send_word(2, 1, 0, 0, 1'b0, 127, 1, random_llr());
      send_word(2, 2, 0, 0, 1'b0, 127, 1, random_llr());
      send_word(2, 3, 0, 0, 1'b0, 127, 1, random_llr());
      send_word(2, 8, 0, 0, 1'b0, 127, 1, random_llr());
      send_word(2, 0, 0, 0, 1'b0, 127, 1, random_llr());
    end
    idle_cycles(12);
    check_range("deferred distance", row_base[2], 16);
    check_metrics("distance", 1);
    check_metrics("deferred distance", 2);
    $display("test distance done");
  endtask

  // Two repetitions of lengths 4 mod 8 back to back must pop one word per cycle.
  task automatic test_stream(input int row, input int length);
    int first_credits;
    wait_idle();
    first_credits = credit_count;
    credit_cycles.delete();
    for (int rep = 0; rep < 4; rep++)
      for (int offset = 0; offset < length; offset++)
        send_word(row, offset, 0, rep, offset == length - 1, 64 + rep, 100, random_llr());
    wait_idle();
    if (credit_count - first_credits != 4 * length)
      fail($sformatf("stream %0d credits %0d", length, credit_count - first_credits));
    if (credit_cycles[$] - credit_cycles[0] != 4 * length - 1)
      fail($sformatf("stream of length %0d took %0d cycles for %0d words",
                     length, credit_cycles[$] - credit_cycles[0] + 1, 4 * length));
    check_range($sformatf("stream %0d", length), row_base[row], length);
    check_metrics("stream", row);
    $display("test stream %0d done", length);
  endtask

  task automatic test_saturation();
    logic [63:0] high;
    logic [63:0] low;
    high = {8{8'h7f}};
    low = {8{8'h80}};
    for (int rep = 0; rep < 3; rep++)
      for (int offset = 0; offset < 4; offset++)
        send_word(3, offset, 0, rep, 1'b0, 127, 1023, offset < 2 ? high : low);
    for (int count = 0; count < 33; count++)
      send_word(4, count % 256, count % 2, 0, 1'b0, 127, 1023, count % 2 ? high : low);
    wait_idle();
    check_range("saturation", row_base[3], 4);
    check_metrics("saturation", 3);

    // Enough full-scale words to saturate both sums of one row.
    for (int count = 0; count < 8400; count++)
      send_word(4, count % 256, count % 2, 0, 1'b0, 127, 1023, count % 3 ? high : low);
    wait_idle();
    check_metrics("metric saturation", 4);
    if (model_energy[4] != 24'hff_ffff || model_noise[4] != 24'hff_ffff)
      fail("metric saturation not reached by the test");
    check_range("saturation row", row_base[4], 256);
    $display("test saturation done");
  endtask

  task automatic test_drops();
    send_word(5, 0, 0, 0, 1'b1, 64, 10, random_llr());           // closed
    send_word(6, 12, 0, 0, 1'b1, 64, 10, random_llr());          // offset
    send_word(6, 3, 1, 0, 1'b1, 64, 10, random_llr());           // hop
    send_word(6, 11, 0, 1, 1'b1, 64, 10, random_llr());          // accepted
    wait_idle();
    check_drops("drops");
    check_range("drops", row_base[6], 12);
    check_metrics("drops", 6);

    @(negedge clk_core);
    map_wr_en = 1'b1;
    map_wr_row = 7'd6;
    map_wr_base = 11'(row_base[6]);
    map_wr_length = 9'(row_length[6]);
    map_wr_hop_mask = 2'(row_hop_mask[6]);
    map_wr_open = 1'b1;
    map_wr_expire = 1'b1;
    @(negedge clk_core);
    map_wr_en = 1'b0;
    send_word(6, 2, 0, 0, 1'b0, 64, 10, random_llr());
    idle_cycles(4);
    map_expire_strobe = 1'b1;
    @(negedge clk_core);
    map_expire_strobe = 1'b0;
    row_open[6] = 1'b0;
    send_word(6, 2, 0, 0, 1'b1, 64, 10, random_llr());
    wait_idle();
    check_drops("expire");
    check_range("expire", row_base[6], 12);
    $display("test drops done");
  endtask

  // With the sink stopped, twelve last words fill the event FIFO and the next
  // last word must wait at the map stage.
  task automatic test_event_reservation();
    int first_credits;
    wait_idle();
    event_sink = 1'b0;
    first_credits = credit_count;
    for (int word = 0; word < 14; word++)
      send_word(7, word, word % 2, word / 2, 1'b1, 70, 3, random_llr());
    send_word(7, 15, 0, 7, 1'b0, 70, 3, random_llr());
    idle_cycles(40);
    if (credit_count - first_credits != 12)
      fail($sformatf("event FIFO full: %0d words popped, expected 12", credit_count - first_credits));
    query_row = 7'd7;
    idle_cycles(2);
    if (!query_busy)
      fail("query_busy low with events of the row queued");
    event_sink = 1'b1;
    wait_idle();
    idle_cycles(20);
    if (credit_count - first_credits != 15)
      fail($sformatf("event FIFO drained: %0d words popped, expected 15", credit_count - first_credits));
    if (expect_event_row.size() != 0)
      fail($sformatf("%0d events missing", expect_event_row.size()));
    if (query_busy)
      fail("query_busy high after the row went quiet");
    check_range("events", row_base[7], 16);
    check_metrics("events", 7);
    $display("test event reservation done");
  endtask

  // The metrics must be final in the first cycle that query_busy is low.
  task automatic test_query();
    bit seen_busy;
    wait_idle();
    query_row = 7'd8;
    fork
      begin
        for (int offset = 0; offset < 30; offset++)
          send_word(8, offset, 0, 0, offset == 29, 100, 500, random_llr());
      end
      begin
        seen_busy = 1'b0;
        idle_cycles(3);
        while (!seen_busy || query_busy) begin
          @(negedge clk_core);
          if (query_busy)
            seen_busy = 1'b1;
        end
        met_row = 7'd8;
        @(negedge clk_core);
        if (met_energy !== 24'(model_energy[8]) || met_noise !== 24'(model_noise[8]))
          fail("metrics changed after query_busy fell");
      end
    join
    $display("test query done");
  endtask

  task automatic test_drain();
    check_range("drain", row_base[9], 20);
    clear_range(row_base[9], 20);
    check_range("drain cleared", row_base[9], 20);
    $display("test drain done");
  endtask

  // Random words over two overlapping rows and a closed region, with drain reads
  // of a third row running beside them.
  task automatic test_random(input int words);
    int seed_offset;
    event_sink_percent = 60;
    fork
      begin
        for (int word = 0; word < words; word++) begin
          int row;
          row = ($urandom_range(9) == 0) ? 12 : 10 + $urandom_range(1);
          send_word(row, $urandom_range(15), $urandom_range(1), $urandom_range(7),
                    $urandom_range(7) == 0, $urandom_range(127), $urandom_range(1023), random_llr());
          if ($urandom_range(9) == 0)
            idle_cycles($urandom_range(3));
        end
      end
      begin
        logic [63:0] data;
        for (int read = 0; read < words / 8; read++) begin
          seed_offset = $urandom_range(19);
          drain_op(1'b0, row_base[9] + seed_offset, data);
          if (data !== model_word(row_base[9] + seed_offset))
            fail($sformatf("drain beside traffic address %0d", row_base[9] + seed_offset));
        end
      end
    join
    wait_idle();
    idle_cycles(30);
    event_sink_percent = 100;
    check_range("random", row_base[10], 24);
    check_metrics("random", 10);
    check_metrics("random", 11);
    check_drops("random");
    $display("test random done");
  endtask

  // MAIN
  initial begin
    for (int address = 0; address < 2048; address++)
      for (int lane = 0; lane < 8; lane++)
        model_acc[address][lane] = 0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    idle_cycles(2);
    if (!path_idle || evt_valid || query_busy || bist_fail !== 8'h00)
      fail("state after reset");

    test_bist();

    open_row(1, 40, 32, 3);
    open_row(2, 200, 16, 3);
    open_row(3, 300, 4, 1);
    open_row(4, 1800, 256, 3);           // wraps past address 2047
    open_row(6, 600, 12, 1);
    open_row(7, 700, 16, 3);
    open_row(8, 800, 30, 1);
    open_row(9, 900, 20, 1);
    open_row(10, 100, 16, 3);
    open_row(11, 108, 12, 1);            // overlaps row 10
    open_row(13, 1000, 12, 1);
    open_row(14, 1100, 20, 1);

    test_distance();
    test_stream(13, 12);
    test_stream(14, 20);
    test_saturation();
    test_drops();
    test_event_reservation();
    test_query();
    for (int offset = 0; offset < 20; offset++)
      send_word(9, offset, 0, 0, 1'b0, 80, 7, random_llr());
    wait_idle();
    test_random(4000);
    test_drain();

    wait_idle();
    idle_cycles(20);
    if (expect_event_row.size() != 0)
      fail($sformatf("%0d events missing at the end", expect_event_row.size()));
    if (credits != 12)
      fail($sformatf("credits %0d at the end", credits));

    if (errors == 0)
      $display("WORDPATH PASS");
    else
      $error("WORDPATH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

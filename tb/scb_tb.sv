// Self-checking top-level testbench of the combining buffer.
`timescale 1ns/1ps

module scb_tb;
  import scb_tb_pkg::*;

  // CLOCKS AND RESETS
  real core_period = 0.714;
  real reg_period = 5.0;
  real reg_phase = 0.3;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic slot_strobe = 1'b0;

  // PORTS
  logic [3:0] ing_valid;
  logic [3:0] ing_ready;
  logic [63:0] ing_llr [4];
  logic [39:0] ing_tag [4];
  logic [1:0] dec_valid;
  logic [1:0] dec_ready;
  logic [71:0] dec_data [2];
  logic rp_req;
  logic rp_write;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [80:0] scan_in = '0;
  logic [80:0] scan_out;

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "dr12_fullscale";
  int seed = 1;
  real watchdog_us = 200.0;

  // A run that shows no progress at the ports for this long is ended as failed. Passing runs stay quiet for at most
  // 1,553 cycles (+test=bist, waiting for its second scan pulse), and 8,000 is five times that. The 5.7 us take under
  // a second to simulate, while the sign-off command stops a mutant run after at least 12 s.
  localparam int QUIET_CYCLES = 8000;

  // BIST has 4,000 cycles from its start to done. A poll sees done up to one register round trip late (about 40 core
  // cycles), and 200 cycles more cover that at every clk_reg phase.
  localparam int BIST_DONE_CYCLES = 4000 + 200;
  longint last_strobe_cycle = -100000;
  int next_row [SLICES] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int next_base [SLICES] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int refused_expected = 0;

  typedef struct {
    int slice;
    int row;
    int base;
    int length;
    int reps;
    int hop_mask;
    int deadline;
  } occasion_t;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    reg_phase = 0.11 + 0.37 * (seed % 11);
  end

  initial begin
    #0.001;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(reg_phase);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) cycle++;

  // DESIGN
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // DRIVERS AND MONITORS
  scb_tb_ingress #(.PORT(0)) u_ingress0 (.clk(clk_core), .valid(ing_valid[0]), .ready(ing_ready[0]), .llr(ing_llr[0]), .tag(ing_tag[0]));
  scb_tb_ingress #(.PORT(1)) u_ingress1 (.clk(clk_core), .valid(ing_valid[1]), .ready(ing_ready[1]), .llr(ing_llr[1]), .tag(ing_tag[1]));
  scb_tb_ingress #(.PORT(2)) u_ingress2 (.clk(clk_core), .valid(ing_valid[2]), .ready(ing_ready[2]), .llr(ing_llr[2]), .tag(ing_tag[2]));
  scb_tb_ingress #(.PORT(3)) u_ingress3 (.clk(clk_core), .valid(ing_valid[3]), .ready(ing_ready[3]), .llr(ing_llr[3]), .tag(ing_tag[3]));

  scb_tb_decoder #(.PORT(0)) u_decoder0 (.clk(clk_core), .valid(dec_valid[0]), .ready(dec_ready[0]), .data(dec_data[0]));
  scb_tb_decoder #(.PORT(1)) u_decoder1 (.clk(clk_core), .valid(dec_valid[1]), .ready(dec_ready[1]), .data(dec_data[1]));

  scb_tb_regport u_regport (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata)
  );

  scb_tb_protocol u_protocol (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_llr    (ing_llr),
    .ing_tag    (ing_tag),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .rp_req     (rp_req),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata)
  );

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata, output logic [31:0] rdata);
    int status;
    u_regport.access(write, address, wdata, rdata, status);
    if (status == 0) fail($sformatf("register access to %04h cut by rst_reg_n", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (model_enable) void'(model.register_write(address, data));
  endtask

  task automatic reg_check(input int address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // CLOCK TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic strobe();
    @(posedge clk_core);
    slot_strobe <= 1'b1;
    @(posedge clk_core);
    slot_strobe <= 1'b0;
    if (model_enable) model.strobe();
    last_strobe_cycle = cycle;
  endtask

  // Keeps strobes at least one slot (1,024 cycles) apart, as the design requires while rows are open.
  task automatic slot_strobe_spaced();
    while (cycle - last_strobe_cycle < 1030) @(posedge clk_core);
    strobe();
  endtask

  // OCCASIONS
  function automatic occasion_t allocate(input int slice, input int length, input int reps, input int hop_mask, input int ahead);
    occasion_t occasion;
    occasion.slice = slice;
    occasion.row = next_row[slice];
    occasion.base = next_base[slice];
    occasion.length = length;
    occasion.reps = reps;
    occasion.hop_mask = hop_mask;
    occasion.deadline = (model.slot + ahead) % SLOTS;
    next_row[slice] = (next_row[slice] + 1) % ROWS;
    next_base[slice] = (next_base[slice] + length + 8 * $urandom_range(3)) % WORDS;
    return occasion;
  endfunction

  task automatic open_occasion(input occasion_t occasion);
    int refusal;
    logic [31:0] unused;
    reg_write(slice_address(occasion.slice, 2 * occasion.row),
              row_word0(occasion.base, occasion.length, occasion.reps, occasion.hop_mask));
    reg_access(1'b1, slice_address(occasion.slice, 2 * occasion.row + 1), occasion.deadline, unused);
    refusal = model.register_write(slice_address(occasion.slice, 2 * occasion.row + 1), occasion.deadline);
    if (refusal != 0)
      fail($sformatf("bench opened slice %0d row %0d but the reference refuses it (%0d)", occasion.slice, occasion.row, refusal));
  endtask

  function automatic int sign_of(input int slice, input int address, input int lane);
    int mixed;
    mixed = ((slice * WORDS + address) * LANES + lane) * 40503 + seed * 7919;
    mixed = mixed ^ (mixed >> 7);
    return (mixed & 16) != 0 ? -1 : 1;
  endfunction

  function automatic logic [63:0] random_llr(input int slice, input int address, input bit same_sign);
    logic [63:0] llr;
    for (int lane = 0; lane < LANES; lane++) begin
      int magnitude;
      int value;
      if ($urandom_range(99) < 25) magnitude = $urandom_range(128, 96);
      else magnitude = $urandom_range(48);
      if (same_sign) begin
        value = sign_of(slice, address, lane) * magnitude;
        if (value > 127) value = 127;
      end else begin
        value = ($urandom_range(1) == 1) ? -magnitude : magnitude;
        if (value > 127) value = 127;
      end
      llr[8*lane +: 8] = 8'(value);
    end
    return llr;
  endfunction

  function automatic int random_weight();
    case ($urandom_range(5))
      0: return 127;
      1: return 64;
      2: return 0;
      default: return $urandom_range(127);
    endcase
  endfunction

  // Words of one repetition and hop; the first hop takes the first half of the offsets when both hops are used.
  function automatic word_list_t hop_words(input occasion_t occasion, input int rep, input int hop, input bit same_sign);
    word_list_t words;
    int first;
    int last;
    int weight;
    int half;
    half = (occasion.length + 1) / 2;
    if (occasion.hop_mask == 3 && occasion.length > 1) begin
      first = (hop == 0) ? 0 : half;
      last = (hop == 0) ? half - 1 : occasion.length - 1;
    end else begin
      first = 0;
      last = occasion.length - 1;
    end
    weight = random_weight();
    for (int offset = first; offset <= last; offset++) begin
      word_t word;
      word.tag = make_tag(occasion.slice, occasion.row, offset, hop, rep, offset == last, weight, $urandom_range(1023));
      word.llr = random_llr(occasion.slice, (occasion.base + offset) % WORDS, same_sign);
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic word_list_t rep_words(input occasion_t occasion, input int rep, input bit same_sign);
    word_list_t words;
    for (int hop = 0; hop < 2; hop++)
      if (occasion.hop_mask[hop]) words = {words, hop_words(occasion, rep, hop, same_sign)};
    return words;
  endfunction

  function automatic word_list_t occasion_words(input occasion_t occasion, input bit same_sign);
    word_list_t words;
    for (int rep = 0; rep < occasion.reps; rep++) words = {words, rep_words(occasion, rep, same_sign)};
    return words;
  endfunction

  function automatic word_t stray_word(input int slice, input int row, input int offset, input int hop);
    word_t word;
    word.tag = make_tag(slice, row, offset, hop, 0, 1'b1, $urandom_range(127), $urandom_range(1023));
    word.llr = random_llr(slice, 0, 1'b0);
    return word;
  endfunction

  function automatic void offer(input int port, input word_t word);
    ingress_queue[port].push_back(word);
    ingress_busy[port] = 1'b1;
  endfunction

  task automatic send(input int port, input word_list_t words);
    foreach (words[i]) offer(port, words[i]);
  endtask

  // WAITING
  function automatic bit ingress_empty();
    for (int p = 0; p < PORTS; p++) if (ingress_busy[p]) return 0;
    return 1;
  endfunction

  task automatic wait_ingress(input int limit);
    int waited;
    waited = 0;
    while (!ingress_empty() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!ingress_empty())
      fail($sformatf("ingress words still waiting after %0d cycles (%0d %0d %0d %0d)", limit,
                     ingress_queue[0].size(), ingress_queue[1].size(), ingress_queue[2].size(), ingress_queue[3].size()));
  endtask

  task automatic wait_packets(input int limit);
    int waited;
    wait_ingress(limit);
    waited = 0;
    while (model.pending.size() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.pending.size() > 0) begin
      foreach (model.pending[i])
        if (i < 8) fail($sformatf("packet of slice %0d row %0d never arrived", model.pending[i].occasion / ROWS,
                                  model.pending[i].occasion % ROWS));
      fail($sformatf("%0d packets missing after %0d cycles", model.pending.size(), limit));
      model.pending.delete();
    end
    core_cycles(100);
  endtask

  // Counters the reference holds at zero are read in one slice only, because every register access costs about a
  // hundred core cycles.
  task automatic check_counters();
    int values [5];
    int addresses [5] = '{DROP_CLOSED, DROP_OFFSET, DROP_HOP, DONE_COUNT, TIMEOUT_COUNT};
    string names [5] = '{"DROP_CLOSED", "DROP_OFFSET", "DROP_HOP", "DONE_COUNT", "TIMEOUT_COUNT"};
    for (int s = 0; s < SLICES; s++) begin
      values = '{model.drop_closed[s], model.drop_offset[s], model.drop_hop[s], model.done_count[s], model.timeout_count[s]};
      for (int k = 0; k < 5; k++)
        if (values[k] != 0 || s == seed % SLICES)
          reg_check(slice_address(s, addresses[k]), values[k], '1, $sformatf("slice %0d %s", s, names[k]));
    end
  endtask

  task automatic check_quiet();
    reg_check(REG_ERROR, 0, '1, "ERROR after traffic");
    reg_check(REG_STATUS_CORE, 32'h0000_FF11, 32'h0000_FF13, "STATUS after traffic");
  endtask

  // RESET
  task automatic first_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_cycle = cycle;
    // The outputs are unknown until the synchronized reset has acted, so the
    // monitors drop whatever they collected from the power-up state.
    decoder_flush = 1'b1;
    core_cycles(8);
    decoder_flush = 1'b0;
    checks_enable = 1'b1;
    core_cycles(40);
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    model.reset();
    model_enable = 1'b1;
    reg_check(REG_STATUS_CORE, 32'h0000_FF01, 32'h0000_FF01, "STATUS after reset");
  endtask

  // Asserts rst_core_n alone for length core cycles, and offers the given word in the first cycle after. Words taken
  // before the synchronized reset lowers the ready outputs are lost with the rest.
  task automatic core_reset(input int length, input int port, input bit with_word, input word_t word);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    core_reset_cycle = cycle;
    model_enable = 1'b0;
    decoder_flush = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      ingress_queue[p].delete();
      ingress_flush[p] = 1'b1;
    end
    repeat (length - 1) @(posedge clk_core);
    @(negedge clk_core);
    if (with_word) offer(port, word);
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    fork
      begin
        int waited;
        waited = 0;
        while (waited < 3 || (ing_ready != 0 && waited < RESET_GRACE + 2)) begin
          @(negedge clk_core);
          waited++;
        end
        model.reset();
        model_enable = 1'b1;
        core_cycles(2);
        decoder_flush = 1'b0;
      end
    join_none
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic measure_window(input string figure, input int minimum);
    longint start_cycle;
    longint start_words;
    longint words;
    real rate;
    for (int p = 0; p < PORTS; p++) ingress_first_cycle[p] = -1;
    for (int p = 0; p < PORTS; p++) while (ingress_first_cycle[p] < 0) @(posedge clk_core);
    core_cycles(64);
    start_cycle = cycle;
    start_words = 0;
    for (int p = 0; p < PORTS; p++) start_words += ingress_accepted[p];
    while (ingress_queue[0].size() > 0 && ingress_queue[1].size() > 0 && ingress_queue[2].size() > 0 &&
           ingress_queue[3].size() > 0) @(posedge clk_core);
    words = -start_words;
    for (int p = 0; p < PORTS; p++) words += ingress_accepted[p];
    rate = real'(words) / real'(cycle - start_cycle);
    $display("FIGURE %s %0.3f", figure, rate);
    note($sformatf("%s: %0d words in %0d cycles", figure, words, cycle - start_cycle));
    if (cycle - start_cycle < minimum) fail($sformatf("%s window of %0d cycles is under %0d", figure, cycle - start_cycle, minimum));
  endtask

  task automatic test_workload();
    int lengths [4] = '{12, 20, 200, 256};
    int masks [4] = '{3, 3, 1, 3};
    word_list_t words [PORTS];
    occasion_t spread [SLICES];

    // FOUR SLICES AT A TIME: PORT p FEEDS SLICES p AND p+4
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        occasion_t occasion;
        occasion = allocate(k % 2 == 0 ? p : p + 4, lengths[(k + p) % 4], 8, masks[(k + p) % 4], 20);
        open_occasion(occasion);
        words[p] = {words[p], occasion_words(occasion, 1'b0)};
      end
    end
    for (int p = 0; p < PORTS; p++) send(p, words[p]);
    fork
      measure_window("ingress_words_per_cycle", 2000);
      for (int s = 0; s < SLICES; s++) begin
        spread[s] = allocate(s, 64, 4, 3, 20);
        open_occasion(spread[s]);
      end
    join
    wait_ingress(20000);

    // RANDOM SLICE PER WORD: PORT p CARRIES REPETITION p OF EVERY OCCASION
    for (int p = 0; p < PORTS; p++) begin
      word_t streams [SLICES][$];
      int left;
      words[p].delete();
      for (int s = 0; s < SLICES; s++) streams[s] = {streams[s], rep_words(spread[s], p, 1'b1)};
      left = SLICES * streams[0].size();
      while (left > 0) begin
        int s;
        s = $urandom_range(SLICES - 1);
        while (streams[s].size() == 0) s = (s + 1) % SLICES;
        words[p].push_back(streams[s].pop_front());
        left--;
      end
      send(p, words[p]);
    end
    measure_window("ingress_words_per_cycle_random", 300);
    wait_packets(30000);

    // FOUR PORTS INTO ONE SLICE, EACH SLICE IN TURN
    for (int s = 0; s < SLICES; s++) begin
      occasion_t shared;
      longint start_words [PORTS];
      longint taken [PORTS];
      longint least;
      longint most;
      shared = allocate(s, 48, PORTS, 1, 20);
      open_occasion(shared);
      for (int p = 0; p < PORTS; p++) begin
        word_list_t stream;
        stream = {stream, rep_words(shared, p, 1'b1)};
        send(p, stream);
      end
      core_cycles(8);
      for (int p = 0; p < PORTS; p++) start_words[p] = ingress_accepted[p];
      while (ingress_queue[0].size() > 0 && ingress_queue[1].size() > 0 && ingress_queue[2].size() > 0 &&
             ingress_queue[3].size() > 0) @(posedge clk_core);
      for (int p = 0; p < PORTS; p++) taken[p] = ingress_accepted[p] - start_words[p];
      least = taken[0];
      most = taken[0];
      for (int p = 1; p < PORTS; p++) begin
        if (taken[p] < least) least = taken[p];
        if (taken[p] > most) most = taken[p];
      end
      // A port's two-entry skid buffer lets its count run ahead of its arbiter turns by two words.
      if (most - least > 4)
        fail($sformatf("slice %0d shared unevenly by four ports: %0d %0d %0d %0d words", s, taken[0], taken[1], taken[2],
                       taken[3]));
      wait_ingress(2000);
    end
    wait_packets(10000);
    check_counters();
    check_quiet();
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    occasion_t sinks [SLICES];
    occasion_t occasion;
    word_list_t words [PORTS];
    word_t streams [$][$];
    int stream_port [$];
    int choices [12] = '{1, 2, 3, 5, 8, 12, 20, 33, 64, 100, 129, 256};

    // SINK ROWS FOR DROPPED WORDS, TIMED OUT AT THE END
    for (int s = 0; s < SLICES; s++) begin
      sinks[s] = allocate(s, 40 + 8 * s, 8, (s % 3) + 1, 1);
      open_occasion(sinks[s]);
    end

    // SAME ADDRESS AT DISTANCES 1 TO 6 FROM ONE PORT
    for (int d = 1; d <= 6; d++) begin
      word_t distance_words[$];
      occasion = allocate((d + 2) % SLICES, d, 8, 1, 40);
      open_occasion(occasion);
      distance_words = {distance_words, occasion_words(occasion, 1'b0)};
      send((d - 1) % PORTS, distance_words);
    end
    wait_packets(5000);

    // TWO PORTS ON THE SAME OFFSETS OF ONE OCCASION
    for (int lag = 0; lag < 6; lag++) begin
      word_t first[$];
      word_t second[$];
      int port_a;
      int port_b;
      occasion = allocate($urandom_range(SLICES - 1), 24 + lag, 2, 1, 40);
      open_occasion(occasion);
      first = {first, rep_words(occasion, 0, 1'b1)};
      second = {second, rep_words(occasion, 1, 1'b1)};
      port_a = lag % PORTS;
      port_b = (lag + 1 + $urandom_range(2)) % PORTS;
      send(port_a, first);
      core_cycles(lag);
      send(port_b, second);
      wait_ingress(2000);
    end
    wait_packets(5000);

    // MIXED OCCASIONS, REPETITIONS SPREAD OVER PORTS
    for (int n = 0; n < 14; n++) begin
      occasion = allocate(n % SLICES, choices[$urandom_range(11)], $urandom_range(8, 1),
                          $urandom_range(3, 1), 40);
      open_occasion(occasion);
      for (int rep = 0; rep < occasion.reps; rep++) begin
        word_t stream[$];
        stream = {stream, rep_words(occasion, rep, 1'b1)};
        streams.push_back(stream);
        stream_port.push_back($urandom_range(PORTS - 1));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      word_t stream[$];
      stream.push_back(stray_word(s, (sinks[s].row + 64) % ROWS, 0, 0));
      if (sinks[s].length < 256) stream.push_back(stray_word(s, sinks[s].row, sinks[s].length + $urandom_range(20), 0));
      if (sinks[s].hop_mask != 3) stream.push_back(stray_word(s, sinks[s].row, 3, sinks[s].hop_mask == 1 ? 1 : 0));
      stream.push_back(stray_word(s, sinks[s].row, 1, sinks[s].hop_mask == 2 ? 1 : 0));
      streams.push_back(stream);
      stream_port.push_back($urandom_range(PORTS - 1));
    end
    for (int p = 0; p < PORTS; p++) begin
      int open_streams [$];
      foreach (streams[i]) if (stream_port[i] == p) open_streams.push_back(i);
      while (open_streams.size() > 0) begin
        int pick;
        pick = $urandom_range(open_streams.size() - 1);
        words[p].push_back(streams[open_streams[pick]].pop_front());
        if (streams[open_streams[pick]].size() == 0) open_streams.delete(pick);
      end
      ingress_gap[p] = $urandom_range(30);
      send(p, words[p]);
    end
    core_cycles(200);
    slot_strobe_spaced();
    wait_packets(20000);
    for (int p = 0; p < PORTS; p++) ingress_gap[p] = 0;

    // SINK TIME-OUTS
    slot_strobe_spaced();
    slot_strobe_spaced();
    wait_packets(10000);
    check_counters();
    check_quiet();
  endtask

  // TEST: DEADLINES AND THE SLOT WRAP
  task automatic expect_refusal(input occasion_t occasion, input int refusal, input string what);
    logic [31:0] data;
    int predicted;
    reg_write(slice_address(occasion.slice, 2 * occasion.row),
              row_word0(occasion.base, occasion.length, occasion.reps, occasion.hop_mask));
    reg_access(1'b1, slice_address(occasion.slice, 2 * occasion.row + 1), occasion.deadline, data);
    predicted = model.register_write(slice_address(occasion.slice, 2 * occasion.row + 1), occasion.deadline);
    if (predicted != refusal) fail($sformatf("%s: bench case wrong, reference gives %0d", what, predicted));
    reg_check(slice_address(occasion.slice, SLICE_ERROR), refusal, 32'h7, what);
    reg_check(REG_ERROR, refusal != 0 ? 1 : 0, 32'h1, {what, ", top ERROR[0]"});
    if (refusal != 0) begin
      refused_expected++;
      reg_write(slice_address(occasion.slice, SLICE_ERROR), 32'h7);
      reg_write(REG_ERROR, 32'h1);
    end
    reg_check(slice_address(occasion.slice, 2 * occasion.row + 1), (refusal == 0 || refusal == ROW_BUSY) ? OPEN << 10 : 0,
              32'h0000_0C00, {what, ", row state"});
  endtask

  // Strobes run faster than the minimum slot only while every row is idle, to reach the slot wrap in a short run.
  task automatic fast_forward(input int slot);
    localparam int FAST_SPACING = 200;
    while (model.slot != slot) begin
      core_cycles(FAST_SPACING);
      strobe();
      if (model.slot == 512) reg_check(REG_SLOT, 512, 32'h3FF, "SLOT halfway");
    end
    reg_check(REG_SLOT, slot, 32'h3FF, "SLOT after fast strobes");
    reg_check(REG_ERROR, 0, '1, "ERROR after fast strobes");
  endtask

  // Raises the strobe and offers one word for each of the given rows in the first cycles after it. The rows expire
  // at this strobe, so every such word is dropped as closed.
  task automatic strobe_with_words(input occasion_t rows [$]);
    while (cycle - last_strobe_cycle < 1030) @(posedge clk_core);
    @(negedge clk_core);
    slot_strobe = 1'b1;
    foreach (rows[i]) begin
      word_t stray;
      stray = stray_word(rows[i].slice, rows[i].row, rows[i].length - 1, 0);
      stray.tag[22] = 1'b0;
      offer(i % PORTS, stray);
    end
    @(posedge clk_core);
    model.strobe();
    last_strobe_cycle = cycle;
    @(negedge clk_core);
    slot_strobe = 1'b0;
    wait_ingress(200);
    core_cycles(300);
  endtask

  function automatic int slot_plus(input int base, input int count);
    return (base + count + SLOTS) % SLOTS;
  endfunction

  // Commits a row of slice 0 with the current slot as its deadline and raises the strobe lead cycles after rp_req.
  // A commit taken before the strobe opens the row, which then times out at once, and one taken after it is refused
  // as late. Either outcome is right, but never both.
  task automatic commit_meets_strobe(input int lead);
    occasion_t trial;
    logic [31:0] data;
    int index;
    trial = allocate(0, 4, 1, 1, 0);
    reg_write(slice_address(0, 2 * trial.row), row_word0(trial.base, trial.length, trial.reps, trial.hop_mask));
    while (cycle - last_strobe_cycle < 1030) @(posedge clk_core);
    fork
      reg_access(1'b1, slice_address(0, 2 * trial.row + 1), trial.deadline, data);
      begin
        // The strobe is driven at the falling edge, because a nonblocking pulse raised inside this fork never
        // reached the design in Verilator.
        @(posedge rp_req);
        repeat (lead + 1) @(negedge clk_core);
        slot_strobe = 1'b1;
        @(negedge clk_core);
        slot_strobe = 1'b0;
        last_strobe_cycle = cycle;
        if (model.register_write(slice_address(0, 2 * trial.row + 1), trial.deadline) != 0)
          fail($sformatf("bench: reference refuses row %0d", trial.row));
        model.strobe();
      end
    join
    core_cycles(200);
    reg_read(slice_address(0, SLICE_ERROR), data);
    index = model.find_pending(0, trial.row);
    if (data == ROW_LATE) begin
      if (index < 0) fail($sformatf("row %0d with the strobe %0d cycles after rp_req was both refused and drained", trial.row, lead));
      else begin
        model.pending.delete(index);
        model.timeout_count[0]--;
      end
      refused_expected++;
      reg_write(slice_address(0, SLICE_ERROR), ROW_LATE);
      reg_write(REG_ERROR, 32'h1);
    end else if (data != 0) begin
      fail($sformatf("row %0d committed at the strobe: SLICE_ERROR %08h", trial.row, data));
      reg_write(slice_address(0, SLICE_ERROR), 32'h7);
      reg_write(REG_ERROR, 32'h1);
    end
    if (data == 0) note($sformatf("row %0d with the strobe %0d cycles after rp_req: timed out", trial.row, lead));
    else note($sformatf("row %0d with the strobe %0d cycles after rp_req: refused", trial.row, lead));
    wait_packets(2000);
  endtask

  task automatic test_timeout(input bit wrap_counter);
    occasion_t early;
    occasion_t by_count;
    occasion_t partial;
    occasion_t far;
    occasion_t farther;
    occasion_t late;
    occasion_t edge_rows [PORTS];
    occasion_t scanned [SLICES];
    occasion_t expired [$];
    word_list_t words;
    logic [31:0] data;
    int start;

    if (wrap_counter) fast_forward(1019);
    start = model.slot;

    // SLOT start: ROWS THAT EXPIRE AT THE NEXT STROBE
    early = allocate(1, 16, 2, 1, 0);
    open_occasion(early);
    words = rep_words(early, 0, 1'b0);
    send(1, words);
    for (int p = 0; p < PORTS; p++) begin
      edge_rows[p] = allocate(4 + p, 8, 1, 1, 0);
      edge_rows[p].row = (p % 2 == 0) ? 127 : 0;
      open_occasion(edge_rows[p]);
      words = hop_words(edge_rows[p], 0, 0, 1'b0);
      void'(words.pop_back());
      send(p, words);
    end
    by_count = allocate(2, 12, 2, 3, 1);
    open_occasion(by_count);
    words = rep_words(by_count, 0, 1'b0);
    send(2, words);
    partial = allocate(3, 20, 3, 3, 1);
    open_occasion(partial);
    words = rep_words(partial, 0, 1'b0);
    send(3, words);
    wait_ingress(2000);
    core_cycles(200);

    // STROBE TO start+1 AND A WORD FOR EVERY EXPIRED ROW IN THE FIRST CYCLE AFTER IT
    expired.delete();
    for (int p = 0; p < PORTS; p++) expired.push_back(edge_rows[p]);
    strobe_with_words(expired);

    // SLOT start+1: ROW WRITES JUST AFTER AND BEFORE THE DEADLINE
    late = allocate(1, 8, 1, 1, 0);
    late.deadline = start;
    expect_refusal(late, ROW_LATE, "row written one slot after its deadline");
    late = allocate(1, 8, 1, 1, 0);
    late.deadline = slot_plus(start, 1 - 300);
    expect_refusal(late, ROW_LATE, "row with its deadline 300 slots back");
    far = allocate(5, 10, 2, 1, 3);
    expect_refusal(far, 0, "row written three slots ahead");

    // ROW 127 OF EVERY SLICE, EXPIRED BY THE SCAN AT start+4 AND CLOSED BY THE STROBE TO start+5
    wait_packets(4000);
    for (int s = 0; s < SLICES; s++) begin
      scanned[s] = allocate(s, 6, 2, 1, 3);
      scanned[s].row = 127;
      scanned[s].base = 2040;
      open_occasion(scanned[s]);
      words = rep_words(scanned[s], 0, 1'b0);
      send(s % PORTS, words);
    end
    words = rep_words(by_count, 1, 1'b0);
    send(2, words);
    words = rep_words(far, 0, 1'b0);
    send(1, words);
    wait_ingress(2000);
    wait_packets(4000);
    slot_strobe_spaced();
    wait_packets(4000);

    // SLOTS start+2 TO start+5
    farther = allocate(6, 6, 2, 1, 3);
    expect_refusal(farther, 0, "row written three slots ahead");
    slot_strobe_spaced();
    slot_strobe_spaced();
    reg_check(REG_SLOT, slot_plus(start, 4), 32'h3FF, "SLOT four strobes on");
    reg_check(slice_address(far.slice, 2 * far.row + 1), (OPEN << 10) | far.deadline, 32'h0000_0FFF, "row open in its deadline slot");
    reg_check(slice_address(7, 2 * 127 + 1), (1 << 16) | (1 << 12) | (OPEN << 10) | scanned[7].deadline, '1,
              "row 127 open in its deadline slot");
    expired.delete();
    for (int s = 0; s < SLICES; s++) expired.push_back(scanned[s]);
    strobe_with_words(expired);
    words.delete();
    words.push_back(stray_word(far.slice, far.row, 2, 0));
    send(0, words);
    wait_packets(4000);
    reg_check(REG_SLOT, slot_plus(start, 5), 32'h3FF, "SLOT five strobes on");
    late = allocate(7, 8, 1, 1, 0);
    late.deadline = slot_plus(start, 4);
    expect_refusal(late, ROW_LATE, "row written one slot after its deadline");
    reg_check(slice_address(farther.slice, 2 * farther.row + 1), OPEN << 10, 32'h0000_0C00, "row open in its deadline slot");
    slot_strobe_spaced();
    wait_packets(4000);
    reg_check(REG_SLOT, slot_plus(start, 6), 32'h3FF, "SLOT six strobes on");

    // ROW COMMITS THAT MEET THE STROBE
    for (int lead = 0; lead < 16; lead++) commit_meets_strobe(lead);
    check_counters();
    reg_read(REG_REFUSED, data);
    if (data[15:0] != refused_expected) fail($sformatf("REFUSED_COUNT %0d, expected %0d", data[15:0], refused_expected));
  endtask

  // TEST: REPETITION EVENTS
  task automatic last_word_race(input occasion_t occasions [PORTS], input int lead [PORTS]);
    row_t saved [PORTS];
    logic [63:0] saved_words [PORTS][$];
    word_t last [PORTS];
    int index;
    scb_packet other;

    for (int p = 0; p < PORTS; p++) begin
      word_list_t words;
      words = {words, occasion_words(occasions[p], 1'b0)};
      last[p] = words.pop_back();
      send(p, words);
    end
    wait_ingress(2000);
    core_cycles(50);
    for (int p = 0; p < PORTS; p++) begin
      saved[p] = model.rows[occasions[p].slice][occasions[p].row];
      for (int offset = 0; offset < occasions[p].length; offset++)
        saved_words[p].push_back(model.memory[occasions[p].slice][(occasions[p].base + offset) % WORDS]);
    end

    // LAST WORDS ACCEPTED lead CYCLES BEFORE THE STROBE EDGE
    while (cycle - last_strobe_cycle < 1030) @(posedge clk_core);
    for (int ahead = 20; ahead >= 1; ahead--) begin
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++) if (ahead == lead[p] + 2) offer(p, last[p]);
      slot_strobe = (ahead == 1);
    end
    @(posedge clk_core);
    model.strobe();
    last_strobe_cycle = cycle;

    // THREE OUTCOMES: BY COUNT, BY THE SCAN AFTER THE WORD, OR THE WORD DROPPED
    for (int p = 0; p < PORTS; p++) begin
      int slice;
      int row;
      slice = occasions[p].slice;
      row = occasions[p].row;
      index = model.find_pending(slice, row);
      if (index < 0) begin
        fail($sformatf("bench: no packet expected for slice %0d row %0d", slice, row));
        continue;
      end
      if (model.pending[index].choices[0].beats[0][39]) continue;
      other = new(slice);
      other.beats = model.pending[index].choices[0].beats;
      other.beats[0][39] = 1'b1;
      other.done_delta = -1;
      other.timeout_delta = 1;
      model.pending[index].choices.push_back(other);
      for (int offset = 0; offset < saved_words[p].size(); offset++)
        model.memory[slice][(occasions[p].base + offset) % WORDS] = saved_words[p][offset];
      other = model.build_packet(slice, row, saved[p], 1'b1);
      for (int offset = 0; offset < saved_words[p].size(); offset++)
        model.memory[slice][(occasions[p].base + offset) % WORDS] = '0;
      other.done_delta = -1;
      other.timeout_delta = 1;
      other.closed_delta = 1;
      model.pending[index].choices.push_back(other);
    end
    @(negedge clk_core);
    slot_strobe = 1'b0;
    wait_packets(4000);
  endtask

  // Row r of each slice expects one repetition but gets two, one word each, with two duplicate events of a filler row
  // between them. The first event completes r, and its drain must wait for the second, whose pass through the
  // timeline the strobe stalls at one of 24 offsets. The reference is told to expect both repetitions.
  task automatic completed_row_event(input int offset, input occasion_t fillers [SLICES]);
    occasion_t target [SLICES];
    word_list_t words [PORTS];
    for (int s = 0; s < SLICES; s++) begin
      target[s] = allocate(s, 1, 1, 1, 10);
      open_occasion(target[s]);
      model.rows[s][target[s].row].reps_expected = 2;
    end
    for (int s = 0; s < SLICES; s++) begin
      word_list_t first;
      word_list_t second;
      word_list_t filler;
      first = rep_words(target[s], 0, 1'b1);
      second = rep_words(target[s], 1, 1'b1);
      filler = rep_words(fillers[s], 0, 1'b1);
      words[s % PORTS] = {words[s % PORTS], first, filler, filler, second, filler, filler};
    end
    while (cycle - last_strobe_cycle < 1030) @(posedge clk_core);
    @(negedge clk_core);
    for (int p = 0; p < PORTS; p++) send(p, words[p]);
    repeat (offset) @(negedge clk_core);
    slot_strobe = 1'b1;
    @(posedge clk_core);
    model.strobe();
    last_strobe_cycle = cycle;
    @(negedge clk_core);
    slot_strobe = 1'b0;
    wait_packets(4000);
  endtask

  task automatic test_events();
    occasion_t occasion;
    occasion_t race [PORTS];
    int lead [PORTS] = '{1, 2, 3, 6};
    word_list_t words [PORTS];
    occasion_t neighbours [$];
    occasion_t fillers [SLICES];

    // ROWS 0 TO 15 OF EVERY SLICE OPEN TOGETHER, EACH WITH ITS OWN FIELDS
    for (int n = 0; n < 16; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        occasion = allocate(s, 1 + (n + s) % 6, 1, (n % 3) + 1, 10);
        open_occasion(occasion);
        neighbours.push_back(occasion);
      end
    end
    foreach (neighbours[i]) begin
      word_list_t stream;
      stream = {stream, occasion_words(neighbours[i], 1'b0)};
      send(neighbours[i].slice % PORTS, stream);
    end
    wait_packets(4000);

    // ONE-WORD AND FOUR-WORD REPETITION-HOPS ACROSS STROBES
    for (int burst = 0; burst < 2; burst++) begin
      for (int p = 0; p < PORTS; p++) begin
        words[p].delete();
        for (int n = 0; n < 2; n++) begin
          occasion = allocate(p, 1, 8, 3, 10);
          open_occasion(occasion);
          words[p] = {words[p], occasion_words(occasion, 1'b0)};
        end
        occasion = allocate(p + 4, 8, 8, 3, 10);
        open_occasion(occasion);
        words[p] = {words[p], occasion_words(occasion, 1'b0)};
        occasion = allocate(p, 4, 6, 1, 10);
        open_occasion(occasion);
        words[p] = {words[p], occasion_words(occasion, 1'b0)};
      end
      while (cycle - last_strobe_cycle < 1000) @(posedge clk_core);
      for (int p = 0; p < PORTS; p++) send(p, words[p]);
      core_cycles(25 + 20 * burst);
      slot_strobe_spaced();
      wait_packets(4000);
    end

    // REPETITIONS OVERLAPPING AS r0h0 r1h0 r0h1 r1h1
    occasion = allocate(6, 8, 2, 3, 10);
    open_occasion(occasion);
    for (int p = 0; p < PORTS; p++) words[p].delete();
    words[0] = {words[0], hop_words(occasion, 0, 0, 1'b0)};
    words[0] = {words[0], hop_words(occasion, 1, 0, 1'b0)};
    words[0] = {words[0], hop_words(occasion, 0, 1, 1'b0)};
    words[0] = {words[0], hop_words(occasion, 1, 1, 1'b0)};
    send(0, words[0]);
    wait_packets(4000);

    // A REPETITION AFTER COMPLETION, ITS EVENT STALLED BY THE STROBE
    for (int s = 0; s < SLICES; s++) begin
      fillers[s] = allocate(s, 1, 2, 1, 200);
      open_occasion(fillers[s]);
    end
    for (int offset = 8; offset < 32; offset++) completed_row_event(offset, fillers);
    for (int p = 0; p < PORTS; p++) words[p].delete();
    for (int s = 0; s < SLICES; s++) words[s % PORTS] = {words[s % PORTS], rep_words(fillers[s], 1, 1'b1)};
    for (int p = 0; p < PORTS; p++) send(p, words[p]);
    wait_packets(4000);

    // LAST WORD JUST BEFORE A TIME-OUT
    for (int p = 0; p < PORTS; p++) begin
      race[p] = allocate(p, 4 + p, 2, 1, 0);
      open_occasion(race[p]);
    end
    last_word_race(race, lead);
    check_counters();
    check_quiet();
  endtask

  // TEST: DECODER BACKPRESSURE
  task automatic test_backpressure();
    int lengths [3] = '{12, 20, 64};
    int order_rows [4] = '{77, 50, 20, 120};
    occasion_t ordered [SLICES][4];
    word_list_t words [PORTS];
    for (int phase = 0; phase < 2; phase++) begin
      decoder_mode[0] = 2;
      decoder_mode[1] = (phase == 0) ? 2 : 1;
      for (int p = 0; p < PORTS; p++) begin
        words[p].delete();
        for (int k = 0; k < 3; k++) begin
          occasion_t occasion;
          occasion = allocate(k % 2 == 0 ? p : p + 4, lengths[(k + p) % 3], 4, (k % 3) + 1, 20);
          open_occasion(occasion);
          words[p] = {words[p], occasion_words(occasion, 1'b0)};
        end
        ingress_gap[p] = 10 * phase;
      end
      for (int p = 0; p < PORTS; p++) send(p, words[p]);
      wait_packets(30000);
    end
    decoder_mode[0] = 0;
    decoder_mode[1] = 0;

    // DRAIN ORDER WITH BOTH OUTPUTS HELD
    // Row 77 of each slice completes first and holds the drain. Rows 50, 20 and 120 complete behind it in that
    // order, and must then leave as 120, 20, 50, round robin from the row after 77.
    decoder_mode[0] = 3;
    decoder_mode[1] = 3;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        ordered[s][k] = allocate(s, k == 0 ? 40 : 6 + s, 1, 1, 20);
        ordered[s][k].row = order_rows[k];
        open_occasion(ordered[s][k]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      words[0].delete();
      words[0] = {words[0], occasion_words(ordered[s][0], 1'b0)};
      send(s % PORTS, words[0]);
    end
    wait_ingress(2000);
    core_cycles(200);
    for (int k = 1; k < 4; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        words[0].delete();
        words[0] = {words[0], occasion_words(ordered[s][k], 1'b0)};
        send(s % PORTS, words[0]);
      end
      wait_ingress(2000);
      core_cycles(50);
    end
    core_cycles(200);
    header_order.delete();
    decoder_mode[0] = 0;
    decoder_mode[1] = 0;
    wait_packets(10000);
    for (int s = 0; s < SLICES; s++) begin
      int seen [$];
      foreach (header_order[i]) if (header_order[i] / ROWS == s) seen.push_back(header_order[i] % ROWS);
      if (seen.size() != 4 || seen[0] != 77 || seen[1] != 120 || seen[2] != 20 || seen[3] != 50)
        fail($sformatf("slice %0d drained rows %p, expected 77, 120, 20, 50", s, seen));
    end
    check_counters();
    check_quiet();
  endtask

  // TEST: REGISTER PORT
  task automatic test_regport();
    occasion_t row5;
    occasion_t bad;
    occasion_t single;
    word_list_t words;
    logic [31:0] data;
    longint raised;
    int unmapped [5] = '{16'h0005, 16'h0014, 16'h0FFF, 16'h3000, 16'hF100};

    // TOP REGISTERS AFTER RESET
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_ERROR, 32'hF);
    reg_check(REG_STATUS_CORE, 32'h0000_FF11, 32'h0000_FF1F, "STATUS");
    reg_check(REG_SLOT, 0, '1, "SLOT after reset");
    strobe();
    reg_check(REG_SLOT, 1, '1, "SLOT after one strobe");
    reg_write(REG_SLOT, 32'h155);
    reg_write(REG_ERROR, 32'hF);
    reg_check(REG_SLOT, 1, '1, "SLOT after a write");
    reg_check(REG_ERROR, 0, '1, "ERROR");
    reg_check(REG_REFUSED, 0, 32'hFFFF, "REFUSED_COUNT");
    reg_check(REG_BIST_CONTROL, 0, 32'h7, "BIST_CONTROL");
    reg_check(REG_BIST_FAIL0, 0, '1, "BIST_FAIL0");
    reg_check(REG_BIST_FAIL1, 0, '1, "BIST_FAIL1");
    reg_check(REG_BIST_FAIL2, 0, '1, "BIST_FAIL2");

    // CLK_REG PAGE
    raised = cycle;
    reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS");
    if (u_regport.acked_cycle - u_regport.raised_cycle > 4 * 8)
      fail($sformatf("REG_STATUS took %0d core cycles to answer", u_regport.acked_cycle - u_regport.raised_cycle));
    reg_write(REG_STATUS_REG, 32'h4);
    reg_check(REG_STATUS_REG, 0, '1, "REG_STATUS after write");
    reg_check(16'hF001, 0, '1, "clk_reg page 0xF001");
    reg_check(16'hF0FF, 0, '1, "clk_reg page 0xF0FF");

    // SLICE REGISTERS AFTER RESET
    for (int s = 0; s < SLICES; s++) begin
      reg_check(slice_address(s, SLICE_STATUS), 32'h9, '1, $sformatf("slice %0d SLICE_STATUS", s));
      if (s != 0 && s != 5) continue;
      reg_check(slice_address(s, SLICE_ERROR), 0, '1, $sformatf("slice %0d SLICE_ERROR", s));
      reg_check(slice_address(s, 2 * (s * 17 % ROWS)), 0, '1, $sformatf("slice %0d row word 0", s));
      reg_check(slice_address(s, 2 * (s * 17 % ROWS) + 1), 0, '1, $sformatf("slice %0d row word 1", s));
      reg_check(slice_address(s, 10'h107), 0, '1, $sformatf("slice %0d address 107", s));
      reg_check(slice_address(s, 10'h3FF), 0, '1, $sformatf("slice %0d address 3FF", s));
    end
    check_counters();
    reg_check(REG_ERROR, 0, '1, "ERROR after slice reads");

    // ROW WRITE AND READ BACK
    row5 = allocate(3, 20, 3, 3, 5);
    row5.row = 5;
    next_row[3] = 6;
    row5.base = 2040;
    open_occasion(row5);
    reg_check(slice_address(3, 10), row_word0(2040, 20, 3, 3), '1, "row 5 word 0");
    reg_check(slice_address(3, 11), (OPEN << 10) | row5.deadline, '1, "row 5 word 1");
    reg_check(REG_STATUS_CORE, 32'h0000_FF01, 32'h0000_FF11, "STATUS with an open row");
    reg_check(slice_address(3, SLICE_STATUS), 32'h1, 32'hF, "SLICE_STATUS with an open row");
    reg_write(slice_address(3, 12), row_word0(7, 9, 2, 1));
    reg_check(slice_address(3, 12), 0, '1, "row 6 word 0 after staging only");

    // REFUSALS
    bad = row5;
    bad.length = 4;
    expect_refusal(bad, ROW_BUSY, "write to an open row");
    reg_check(slice_address(3, 10), row_word0(2040, 20, 3, 3), '1, "row 5 word 0 after a refused write");
    bad = allocate(3, 0, 1, 1, 5);
    expect_refusal(bad, ROW_FIELD, "length 0");
    bad = allocate(3, 257, 1, 1, 5);
    expect_refusal(bad, ROW_FIELD, "length 257");
    bad = allocate(3, 8, 0, 1, 5);
    expect_refusal(bad, ROW_FIELD, "no repetitions");
    bad = allocate(3, 8, 9, 1, 5);
    expect_refusal(bad, ROW_FIELD, "nine repetitions");
    bad = allocate(3, 8, 1, 0, 5);
    expect_refusal(bad, ROW_FIELD, "hop mask 0");
    bad = allocate(3, 8, 1, 1, 0);
    bad.deadline = 0;
    expect_refusal(bad, ROW_LATE, "deadline one slot back");
    bad = allocate(3, 8, 1, 1, 0);
    bad.deadline = 513;
    expect_refusal(bad, ROW_LATE, "deadline 512 slots ahead");
    bad = allocate(3, 8, 1, 1, 0);
    bad.deadline = 512;
    expect_refusal(bad, 0, "deadline 511 slots ahead");
    single = allocate(3, 256, 1, 2, 0);
    expect_refusal(single, 0, "length 256 in the current slot");
    reg_check(slice_address(3, 2 * single.row), row_word0(single.base, 256, 1, 2), '1, "length 256 word 0");

    // STICKY ERROR BITS
    bad = allocate(2, 0, 1, 1, 5);
    reg_write(slice_address(2, 2 * bad.row), row_word0(0, 0, 1, 1));
    reg_write(slice_address(2, 2 * bad.row + 1), bad.deadline);
    refused_expected++;
    reg_write(slice_address(2, SLICE_ERROR), 32'h0);
    reg_check(slice_address(2, SLICE_ERROR), ROW_FIELD, '1, "SLICE_ERROR after writing 0");
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, 1, '1, "ERROR after writing 0");
    reg_write(slice_address(2, SLICE_ERROR), ROW_FIELD);
    reg_write(REG_ERROR, 32'h1);
    reg_check(slice_address(2, SLICE_ERROR), 0, '1, "SLICE_ERROR after writing 1");
    reg_check(REG_ERROR, 0, '1, "ERROR after writing 1");
    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after row refusals");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 0, '1, $sformatf("unmapped %04h", unmapped[i]));
      reg_check(REG_ERROR, 8, '1, $sformatf("ERROR after reading %04h", unmapped[i]));
      reg_write(REG_ERROR, 32'h8);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(REG_ERROR, 8, '1, $sformatf("ERROR after writing %04h", unmapped[i]));
      reg_write(REG_ERROR, 32'h8);
    end
    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after unmapped accesses");
    reg_check(REG_ID, ID_VALUE, '1, "ID after unmapped writes");

    // ROW PROGRESS AS SEEN IN WORD 1
    words = {words, rep_words(row5, 0, 1'b0)};
    send(0, words);
    wait_ingress(1000);
    core_cycles(100);
    reg_check(slice_address(3, 11), (32'h3 << 16) | (1 << 12) | (OPEN << 10) | row5.deadline, '1, "row 5 after one repetition");

    // DROPS
    words.delete();
    words.push_back(stray_word(3, 100, 0, 0));
    words.push_back(stray_word(3, 5, 20, 0));
    words.push_back(stray_word(3, 5, 255, 1));
    words.push_back(stray_word(3, single.row, 0, 0));
    words.push_back(stray_word(3, single.row, 0, 0));
    send(1, words);
    wait_ingress(1000);
    core_cycles(100);
    reg_check(slice_address(3, DROP_CLOSED), 1, '1, "DROP_CLOSED");
    reg_check(slice_address(3, DROP_OFFSET), 2, '1, "DROP_OFFSET");
    reg_check(slice_address(3, DROP_HOP), 2, '1, "DROP_HOP");

    // COMPLETION
    words.delete();
    words = {words, rep_words(row5, 1, 1'b0)};
    words = {words, rep_words(row5, 2, 1'b0)};
    send(2, words);
    wait_packets(2000);
    reg_check(slice_address(3, 11), IDLE << 10, 32'h0000_0C00, "row 5 idle after its packet");
    reg_check(slice_address(3, DONE_COUNT), 1, '1, "DONE_COUNT");
    slot_strobe_spaced();
    wait_packets(4000);
    reg_check(slice_address(3, TIMEOUT_COUNT), 1, '1, "TIMEOUT_COUNT");
    check_counters();
    reg_check(REG_STATUS_CORE, 32'h0000_FF01, 32'h0000_FF0F, "STATUS at the end");
  endtask

  // TEST: CORE RESET ALONE
  task automatic reset_traffic(input int ports);
    word_list_t words;
    for (int p = 0; p < ports; p++) begin
      occasion_t occasion;
      occasion = allocate(2 * p + $urandom_range(1), 32, 8, 3, 20);
      open_occasion(occasion);
      words.delete();
      words = {words, occasion_words(occasion, 1'b0)};
      send(p, words);
    end
  endtask

  task automatic after_core_reset(input int length, input int slice);
    longint released;
    logic [31:0] data;
    released = cycle;

    // FIRST ACCESS, WHICH MAY MEET THE RESET IN FLIGHT
    reg_read(REG_ID, data);
    if (data === 0) begin
      reg_check(REG_STATUS_REG, 4, 32'h4, "REG_STATUS.ABORTED after an access answered with 0");
      reg_write(REG_STATUS_REG, 32'h4);
      reg_read(REG_ID, data);
    end
    if (data !== ID_VALUE) fail($sformatf("ID read in the first cycle after a %0d-cycle core reset gave %08h", length, data));
    if (u_regport.acked_cycle - released < CLEAR_CYCLES)
      fail($sformatf("register access answered %0d cycles after core reset, before the slices cleared", u_regport.acked_cycle - released));
    reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS after core reset");

    // STATE AFTER THE RESET
    wait_ingress(1000);
    core_cycles(40);
    reg_check(slice_address(slice, DROP_CLOSED), model.drop_closed[slice], '1, "word offered in the first cycle after core reset");
    if (length > 8) begin
      reg_check(slice_address(slice, DONE_COUNT), 0, '1, "DONE_COUNT after core reset");
      reg_check(slice_address(slice, 3), 0, '1, "row word 1 after core reset");
      reg_check(REG_SLOT, 0, '1, "SLOT after core reset");
    end
  endtask

  task automatic test_reset_core();
    int lengths [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 3, 60};
    logic [31:0] data;
    int status;
    int aborted;
    occasion_t occasion;
    word_list_t words;

    // SCAN INPUTS MOVING WHILE THE CORE IS HELD, WITH THE PORT CHECKS OFF
    @(posedge clk_core);
    checks_enable = 1'b0;
    rst_core_n <= 1'b0;
    model_enable = 1'b0;
    scan_mode <= 1'b1;
    scan_en <= 1'b1;
    repeat (40) begin
      @(posedge clk_core);
      scan_in <= {$urandom, $urandom, $urandom};
    end
    scan_mode <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;

    // In the netlist the shift also fills the register port's flops, which
    // only rst_reg_n brings back, as after any scan test.
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    core_cycles(8);
    checks_enable = 1'b1;
    core_reset(20, 0, 1'b1, stray_word(1, 1, 0, 0));
    after_core_reset(20, 1);

    // RESETS IN MID-TRAFFIC AND DURING DRAINS
    foreach (lengths[i]) begin
      int slice;
      slice = (i + 3) % SLICES;
      strobe();
      reset_traffic(i >= 8 ? PORTS : 2);
      if (i == 8 || i == 9) begin
        decoder_mode[0] = 1;
        decoder_mode[1] = 1;
        while (!(dec_valid[0] || dec_valid[1])) @(posedge clk_core);
        core_cycles(3);
      end else begin
        core_cycles($urandom_range(300, 40));
      end
      core_reset(lengths[i], i % PORTS, 1'b1, stray_word(slice, 1, 0, 0));
      decoder_mode[0] = 0;
      decoder_mode[1] = 0;
      after_core_reset(lengths[i], slice);
    end

    // CORE RESET WITH A REGISTER ACCESS OUTSTANDING
    aborted = 0;
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] expected;
      occasion = allocate(SLICES - 1 - trial, 8, 1, 1, 20);
      open_occasion(occasion);
      // SLICE_STATUS reads 1 with the row open, and 9 after the reset has cleared the slice.
      expected = 32'h1;
      fork
        u_regport.access(1'b0, slice_address(occasion.slice, SLICE_STATUS), 0, data, status);
        begin
          @(posedge rp_req);
          repeat (trial + 1) @(posedge clk_reg);
          #(core_period * 3);
          core_reset(80, 0, 1'b0, stray_word(0, 0, 0, 0));
        end
      join
      note($sformatf("read raised at cycle %0d, core reset at %0d, rp_ack seen at %0d with %08h", u_regport.raised_cycle,
                     core_reset_cycle, u_regport.acked_cycle, data));
      if (status != 1) fail("register access outstanding across a core reset was not completed");
      else if (data === 0) begin
        reg_check(REG_STATUS_REG, 4, 32'h4, "REG_STATUS.ABORTED after an abandoned access");
        reg_write(REG_STATUS_REG, 32'h4);
        reg_check(REG_STATUS_REG, 0, 32'h4, "REG_STATUS.ABORTED after write 1");
        aborted++;
      end else if (data === expected) begin
        reg_check(REG_STATUS_REG, 0, 32'h4, "REG_STATUS.ABORTED after an access that finished");
      end else begin
        fail($sformatf("register read outstanding at a core reset gave %08h, expected 0 (abandoned) or %08h (finished before)",
                       data, expected));
      end
      reg_check(REG_ID, ID_VALUE, '1, "ID after the abandoned access");
    end
    if (aborted == 0) fail("no register access was abandoned by a core reset");

    // TRAFFIC AFTER THE LAST RESET
    reset_traffic(PORTS);
    wait_packets(10000);
    check_counters();
  endtask

  // TEST: REGISTER RESET ALONE
  task automatic test_reset_reg();
    int lengths [9] = '{1, 2, 3, 5, 8, 13, 21, 40, 4};
    occasion_t probes [4];
    logic [31:0] probe_value [4];
    logic [31:0] data;
    int status;
    word_list_t words [PORTS];

    // LONG TRAFFIC ON FOUR SLICES
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2; k++) begin
        occasion_t occasion;
        occasion = allocate(p + 4 * k, 96 + 32 * k, 8, 3, 30);
        open_occasion(occasion);
        words[p] = {words[p], occasion_words(occasion, 1'b0)};
      end
      ingress_gap[p] = 40;
    end
    for (int n = 0; n < 4; n++) begin
      probes[n] = allocate(n * 2 + 1, 4 + n, n + 1, 2, 30);
      open_occasion(probes[n]);
      probe_value[n] = row_word0(probes[n].base, probes[n].length, probes[n].reps, probes[n].hop_mask);
    end
    for (int p = 0; p < PORTS; p++) send(p, words[p]);

    // RESETS AT EVERY PHASE OF AN ACCESS
    foreach (lengths[i]) begin
      int target;
      int delay;
      target = i % 4;
      delay = (i * 3) % 14;
      fork
        u_regport.access(1'b0, slice_address(probes[target].slice, 2 * probes[target].row), 0, data, status);
        begin
          @(posedge rp_req);
          repeat (delay) @(posedge clk_reg);
          rst_reg_n <= 1'b0;
        end
      join
      if (status == 1 && data !== probe_value[target])
        fail($sformatf("read finished before rst_reg_n gave %08h, expected %08h", data, probe_value[target]));
      repeat (lengths[i]) @(posedge clk_reg);
      rst_reg_n <= 1'b1;
      target = (target + 1) % 4;
      reg_check(slice_address(probes[target].slice, 2 * probes[target].row), probe_value[target], '1,
                $sformatf("first read after a %0d-cycle register reset", lengths[i]));
      reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS after register reset");
      target = (target + 1) % 4;
      reg_check(slice_address(probes[target].slice, 2 * probes[target].row), probe_value[target], '1,
                "second read after register reset");
    end

    // TRAFFIC WENT ON
    reg_check(REG_ID, ID_VALUE, '1, "ID after register resets");
    wait_ingress(20000);
    for (int p = 0; p < PORTS; p++) ingress_gap[p] = 0;
    for (int n = 0; n < 4; n++) begin
      word_t probe_words[$];
      probe_words = {probe_words, occasion_words(probes[n], 1'b0)};
      send(n, probe_words);
    end
    wait_packets(20000);
    check_counters();
    check_quiet();
  endtask

  // TEST: MEMORY BIST
  // Polls BIST_CONTROL until done. March C- is 2,560 operations at one a cycle, so a shorter count skipped some.
  task automatic bist_finish(input longint started, output logic [31:0] data);
    do begin
      reg_read(REG_BIST_CONTROL, data);
      if (!data[1] && !data[0]) fail($sformatf("BIST_CONTROL reads %08h, neither busy nor done", data));
    end while (!data[1] && cycle - started < BIST_DONE_CYCLES);
    if (!data[1]) abandon($sformatf("watchdog: BIST not done %0d core cycles after its start was acknowledged",
                                    cycle - started));
    if (data[0]) fail($sformatf("BIST_CONTROL reads %08h, busy and done", data));
    if (data[31:16] >= 4000 || data[31:16] < 2560) fail($sformatf("BIST took %0d cycles", data[31:16]));
  endtask

  // Row 127 is the one row whose write folds, in the context collar, to exactly what the read before it expects, so
  // a scan pulse there passes every context compare and fails every bank, which folds an 8-bit address. The register
  // port shows neither the March element nor the address, and places a poll only to within a clk_reg period, so the
  // pulses are timed from the fall of ing0_ready. With one pulse in up(r0,w1) and one in down(r0,w1), a shift of the
  // sequence either way moves one of them onto a lower row or both off every compare, and the run fails.
  localparam int MARCH_LAUNCH = 11;    // ing0_ready low to operation 0, found on the RTL
  localparam int ROW127_UP = 511;      // operation that writes row 127 in up(r0,w1)
  localparam int ROW127_DOWN = 1537;   // and in down(r0,w1)

  task automatic context_scan_pulses();
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (ing_ready[0] && waited < BIST_DONE_CYCLES);
    if (ing_ready[0]) abandon($sformatf("watchdog: ing0_ready still high %0d core cycles after a BIST start", waited));
    repeat (MARCH_LAUNCH + ROW127_UP) @(negedge clk_core);
    scan_mode = 1'b1;
    @(negedge clk_core);
    scan_mode = 1'b0;
    repeat (ROW127_DOWN - ROW127_UP - 1) @(negedge clk_core);
    scan_mode = 1'b1;
    @(negedge clk_core);
    scan_mode = 1'b0;
  endtask

  task automatic test_bist();
    occasion_t busy;
    occasion_t probe;
    occasion_t checks [$];
    word_list_t words;
    logic [31:0] data;
    longint started;
    longint held_words [PORTS];
    logic [31:0] failed [3];

    // REFUSED WHILE A ROW IS OPEN
    busy = allocate(2, 1, 1, 1, 20);
    open_occasion(busy);
    reg_write(REG_BIST_CONTROL, 1);
    refused_expected++;
    reg_check(REG_ERROR, 4, '1, "ERROR after BIST start with an open row");
    reg_check(REG_BIST_CONTROL, 0, 32'h7, "BIST_CONTROL after a refused start");
    reg_check(REG_STATUS_CORE, 32'h0000_FF01, 32'h0000_FF13, "STATUS after a refused start");
    reg_write(REG_ERROR, 4);
    words = {words, occasion_words(busy, 1'b0)};
    send(0, words);
    wait_packets(2000);
    reg_check(REG_STATUS_CORE, 32'h0000_FF11, 32'h0000_FF13, "STATUS idle before BIST");

    // START, THEN REFUSED ACCESSES WHILE IT RUNS
    probe = allocate(5, 8, 1, 1, 20);
    reg_write(REG_BIST_CONTROL, 1);
    started = cycle;
    reg_check(REG_BIST_CONTROL, 1, 32'h3, "BIST_CONTROL busy");
    reg_check(REG_STATUS_CORE, 32'h0000_0002, 32'h0000_0002, "STATUS while BIST runs");
    for (int p = 0; p < PORTS; p++) begin
      word_t stray;
      stray = stray_word(p, 50, 0, 0);
      held_words[p] = ingress_accepted[p];
      offer(p, stray);
    end
    reg_write(slice_address(probe.slice, 2 * probe.row), row_word0(probe.base, 8, 1, 1));
    refused_expected++;
    reg_write(slice_address(probe.slice, 2 * probe.row + 1), probe.deadline);
    refused_expected++;
    reg_read(slice_address(probe.slice, 2 * probe.row), data);
    refused_expected++;
    reg_check(REG_ERROR, 2, 32'h3, "ERROR after row accesses during BIST");
    reg_write(REG_BIST_CONTROL, 1);
    refused_expected++;
    reg_check(REG_ERROR, 6, 32'h7, "ERROR after a second BIST start");
    for (int p = 0; p < PORTS; p++) if (ingress_accepted[p] != held_words[p]) fail($sformatf("ing%0d accepted a word during BIST", p));

    // COMPLETION
    bist_finish(started, data);
    $display("FIGURE bist_cycles %0d", data[31:16]);
    note($sformatf("BIST done seen %0d core cycles after the start was acknowledged", cycle - started));
    if (!data[2]) fail("BIST_CONTROL pass bit low");
    reg_check(REG_BIST_FAIL0, 0, '1, "BIST_FAIL0");
    reg_check(REG_BIST_FAIL1, 0, '1, "BIST_FAIL1");
    reg_check(REG_BIST_FAIL2, 0, '1, "BIST_FAIL2");
    reg_check(REG_STATUS_CORE, 32'h0000_FF1D, 32'h0000_FF1F, "STATUS after BIST");
    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after BIST");
    model.bist();
    for (int s = 0; s < SLICES; s++) begin
      reg_check(slice_address(s, SLICE_STATUS), 32'hD, 32'hF, $sformatf("slice %0d SLICE_STATUS after BIST", s));
      reg_check(slice_address(s, 2 * (s * 37 % ROWS) + 1), 0, '1, $sformatf("slice %0d row word 1 after BIST", s));
    end
    reg_check(slice_address(probe.slice, 2 * probe.row + 1), 0, '1, "row written during BIST");
    reg_check(slice_address(busy.slice, 2 * busy.row + 1), 0, '1, "row used before BIST");

    // Counters are not defined across BIST, so only the words held during BIST are looked for.
    wait_ingress(2000);
    core_cycles(50);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(slice_address(p, DROP_CLOSED), data);
      if (data == 0) fail($sformatf("word held during BIST not dropped in slice %0d", p));
    end

    // MEMORIES READ BACK ZERO THROUGH TIMED-OUT ROWS
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 2; k++) begin
        occasion_t occasion;
        occasion = allocate(s, 256, 8, 3, 0);
        occasion.base = (k * 1024 + s * 96) % WORDS;
        occasion.row = 64 * k + s;
        open_occasion(occasion);
      end
    end
    slot_strobe_spaced();
    wait_packets(20000);

    // A RUN WITH SCAN MODE RAISED, WHICH FAILS
    // Scan mode turns every capture register to its collar inputs, so the compares in that window cannot match.
    reg_check(REG_STATUS_CORE, 32'h0000_FF1D, 32'h0000_FF1F, "STATUS before a second BIST");
    reg_write(REG_BIST_CONTROL, 1);
    started = cycle;
    reg_check(REG_BIST_CONTROL, 1, 32'h7, "BIST_CONTROL busy in a second run");
    @(posedge clk_core);
    scan_mode <= 1'b1;
    core_cycles(300);
    scan_mode <= 1'b0;
    bist_finish(started, data);
    if (data[2]) fail("BIST passed with scan mode raised during the run");
    reg_read(REG_BIST_FAIL0, failed[0]);
    reg_read(REG_BIST_FAIL1, failed[1]);
    reg_read(REG_BIST_FAIL2, failed[2]);
    note($sformatf("BIST with scan mode raised: fail %02h_%08h_%08h", failed[2][7:0], failed[1], failed[0]));
    // All 72 macros compare in parallel inside the window, so every one of them must report the failure.
    if ({failed[2][7:0], failed[1], failed[0]} != {72{1'b1}})
      fail($sformatf("BIST with scan mode raised: fail %02h_%08h_%08h, expected every macro", failed[2][7:0], failed[1],
                     failed[0]));
    reg_check(REG_STATUS_CORE, 32'h0000_FF15, 32'h0000_FF1F, "STATUS after a failed BIST");

    // A CLEAN RUN CLEARS THE RESULT OF THE FAILED ONE
    reg_write(REG_BIST_CONTROL, 1);
    started = cycle;
    reg_check(REG_BIST_CONTROL, 1, 32'h7, "BIST_CONTROL busy after a failed run");
    reg_check(REG_STATUS_CORE, 32'h0000_0002, 32'h0000_000E, "STATUS in a run after a failed one");
    bist_finish(started, data);
    if (!data[2]) fail("BIST_CONTROL pass bit low after a clean run");
    reg_check(REG_BIST_FAIL0, 0, '1, "BIST_FAIL0 after a clean run");
    reg_check(REG_BIST_FAIL1, 0, '1, "BIST_FAIL1 after a clean run");
    reg_check(REG_BIST_FAIL2, 0, '1, "BIST_FAIL2 after a clean run");
    reg_check(REG_STATUS_CORE, 32'h0000_FF1D, 32'h0000_FF1F, "STATUS after a clean run");

    // ONE-CYCLE SCAN PULSES ON THE WRITES OF CONTEXT ROW 127
    fork
      begin
        reg_write(REG_BIST_CONTROL, 1);
        started = cycle;
      end
      context_scan_pulses();
    join
    bist_finish(started, data);
    reg_read(REG_BIST_FAIL0, failed[0]);
    reg_read(REG_BIST_FAIL1, failed[1]);
    reg_read(REG_BIST_FAIL2, failed[2]);
    note($sformatf("BIST with two one-cycle scan pulses: fail %02h_%08h_%08h", failed[2][7:0], failed[1], failed[0]));
    begin
      logic [71:0] banks_only;
      for (int m = 0; m < 72; m++) banks_only[m] = (m % 9 != 8);
      if ({failed[2][7:0], failed[1], failed[0]} != banks_only)
        fail($sformatf("BIST with scan pulses on context row 127: fail %02h_%08h_%08h, expected every bank and no context table",
                       failed[2][7:0], failed[1], failed[0]));
    end
  endtask

  // TEST: REFERENCE VECTORS
  task automatic test_vectors();
    string stem;
    int file;
    logic [47:0] config_lines [0:4095];
    logic [107:0] stimulus [0:32767];
    logic [71:0] expected [0:65535];
    int config_count;
    int stimulus_count;
    int expected_count;
    int received_packets;
    beat_t received [$][$];
    beat_t wanted [$][$];
    beat_t packet [$];

    stem = {"tests/cases/", case_name};
    file = $fopen({stem, ".cfg.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s.cfg.hex missing", stem));
      return;
    end
    $fclose(file);
    file = $fopen({stem, ".stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s.stim.hex missing", stem));
      return;
    end
    $fclose(file);
    file = $fopen({stem, ".exp.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s.exp.hex missing", stem));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 4096; i++) config_lines[i] = 'x;
    for (int i = 0; i < 32768; i++) stimulus[i] = 'x;
    for (int i = 0; i < 65536; i++) expected[i] = 'x;
    $readmemh({stem, ".cfg.hex"}, config_lines);
    $readmemh({stem, ".stim.hex"}, stimulus);
    $readmemh({stem, ".exp.hex"}, expected);
    config_count = int'(config_lines[0]);
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
    if ($isunknown(config_lines[0]) || $isunknown(stimulus[0]) || $isunknown(expected[0]) || expected_count == 0 ||
        config_count > 4095 || stimulus_count > 32767 || expected_count > 65535) begin
      fail($sformatf("vector files of %s unreadable", case_name));
      return;
    end
    if ($isunknown(config_lines[config_count]) || $isunknown(stimulus[stimulus_count]) || $isunknown(expected[expected_count]))
      fail($sformatf("vector files of %s shorter than their counts", case_name));
    note($sformatf("case %s: %0d register writes, %0d words, %0d beats", case_name, config_count, stimulus_count, expected_count));

    // REGISTER WRITES, THEN WORDS IN FILE ORDER PER PORT
    for (int i = 1; i <= config_count; i++) reg_write(int'(config_lines[i][47:32]), config_lines[i][31:0]);
    keep_packets = 1'b1;
    for (int i = 1; i <= stimulus_count; i++) begin
      word_t word;
      word.tag = stimulus[i][103:64];
      word.llr = stimulus[i][63:0];
      offer(int'(stimulus[i][107:104]) % PORTS, word);
    end
    wait_packets(60000);

    // COMPARE WITH THE FILE, PACKETS SORTED BY OCCASION
    packet.delete();
    for (int i = 1; i <= expected_count; i++) begin
      if (expected[i][64] && packet.size() > 0) begin
        wanted.push_back(packet);
        packet.delete();
      end
      packet.push_back(expected[i]);
    end
    if (packet.size() > 0) wanted.push_back(packet);
    packet.delete();
    foreach (kept_beats[i]) begin
      if (kept_beats[i][64] && packet.size() > 0) begin
        received.push_back(packet);
        packet.delete();
      end
      packet.push_back(kept_beats[i]);
    end
    if (packet.size() > 0) received.push_back(packet);
    for (int i = 1; i < received.size(); i++) begin
      for (int j = i; j > 0 && received[j][0][9:0] < received[j - 1][0][9:0]; j--) begin
        packet = received[j];
        received[j] = received[j - 1];
        received[j - 1] = packet;
      end
    end
    if (received.size() != wanted.size())
      fail($sformatf("case %s: %0d packets, the file has %0d", case_name, received.size(), wanted.size()));
    for (int n = 0; n < received.size() && n < wanted.size(); n++) begin
      if (received[n].size() != wanted[n].size()) begin
        fail($sformatf("case %s packet %0d: %0d beats, the file has %0d", case_name, n, received[n].size(), wanted[n].size()));
        continue;
      end
      for (int b = 0; b < received[n].size(); b++) begin
        if (received[n][b] !== wanted[n][b]) begin
          fail($sformatf("case %s packet %0d beat %0d: %s, the file has %s", case_name, n, b, beat_text(received[n][b]),
                         beat_text(wanted[n][b])));
          break;
        end
      end
    end
    received_packets = received.size();
    note($sformatf("case %s: %0d packets compared", case_name, received_packets));
    check_counters();
  endtask

  // TEST: EVERY ROW OF ONE SLICE
  // Lanes and weights near full scale weigh to -128 or 127, so every row's energy passes 2^17 within its
  // repetitions and its last repetition reads a sum with bit 17 set.
  function automatic word_list_t loud(input word_list_t words);
    foreach (words[i]) begin
      words[i].tag[29:23] = 7'($urandom_range(127, 96));
      for (int lane = 0; lane < LANES; lane++) begin
        int magnitude;
        magnitude = $urandom_range(127, 120);
        words[i].llr[8*lane +: 8] = ($urandom_range(1) == 1) ? 8'(-magnitude - $urandom_range(1)) : 8'(magnitude);
      end
    end
    return words;
  endfunction

  task automatic test_sweep();
    occasion_t rows [ROWS];
    word_list_t words;
    int base;

    // OPEN ROWS 0 TO 127 IN TURN, ALL BUT THE LAST REPETITION FOLLOWING EACH OPEN
    // Each row keeps one port, so words to one address never pass each other.
    base = 1400;
    for (int r = 0; r < ROWS; r++) begin
      rows[r].slice = 0;
      rows[r].row = r;
      rows[r].base = base;
      rows[r].length = (r == 100) ? 256 : 9 + r % 6;
      rows[r].reps = (r == 100) ? 2 : 8;
      rows[r].hop_mask = r % 3 + 1;
      rows[r].deadline = (model.slot + 20) % SLOTS;
      base = (base + rows[r].length) % WORDS;
      open_occasion(rows[r]);
      words.delete();
      for (int rep = 0; rep < rows[r].reps - 1; rep++) words = {words, loud(rep_words(rows[r], rep, 1'b0))};
      send(r % PORTS, words);
    end

    // STROBES WHILE EVERY ROW IS OPEN
    // The last two strobes follow at an odd and at an even spacing, so a map bit that flips every cycle is met in
    // both of its states.
    slot_strobe_spaced();
    for (int spacing = 1031; spacing <= 1032; spacing++) begin
      while (cycle - last_strobe_cycle < spacing - 1) @(posedge clk_core);
      strobe();
    end
    reg_check(slice_address(0, SLICE_STATUS), 32'h1, 32'hF, "SLICE_STATUS with every row open");

    // STRAY WORDS, THEN THE LAST REPETITIONS
    // Strays go ahead of the last repetition, because a row that has completed drops them as closed.
    for (int r = 0; r < ROWS; r++) begin
      words.delete();
      if (rows[r].hop_mask != 3) words.push_back(stray_word(0, r, r % rows[r].length, rows[r].hop_mask == 1 ? 1 : 0));
      if (r % 8 == 0) words.push_back(stray_word(0, r, rows[r].length + r % 16, rows[r].hop_mask == 2 ? 1 : 0));
      words = {words, loud(rep_words(rows[r], rows[r].reps - 1, 1'b0))};
      send(r % PORTS, words);
    end
    wait_packets(40000);
    for (int r = 0; r < ROWS; r += 37)
      reg_check(slice_address(0, 2 * r + 1), IDLE << 10, 32'h0000_0C00, $sformatf("row %0d idle after its packet", r));
    reg_check(slice_address(0, SLICE_ERROR), 0, '1, "SLICE_ERROR after the sweep");
    check_counters();
    check_quiet();
  endtask

  // TEST: METRIC SUMS HELD BETWEEN WORDS
  // Each row of slice 0 takes two occasions of four one-word repetitions, and the second waits one cycle longer
  // before its third word. A sum bit that does not hold between updates is then read at an odd distance in one
  // occasion only, so one of the two headers shows it whatever the drain latency.
  task automatic metric_occasion(input int row, input int base, input int gaps [3]);
    occasion_t occasion;
    int waited;
    occasion.slice = 0;
    occasion.row = row;
    occasion.base = base;
    occasion.length = 1;
    occasion.reps = 4;
    occasion.hop_mask = 1;
    occasion.deadline = (model.slot + 20) % SLOTS;
    open_occasion(occasion);
    for (int rep = 0; rep < 4; rep++) begin
      word_t word;
      word.tag = make_tag(0, row, 0, 0, rep, 1'b1, $urandom_range(127, 1), $urandom_range(1023));
      word.llr = random_llr(0, base, 1'b0);
      @(negedge clk_core);
      offer(0, word);
      if (rep < 3) repeat (gaps[rep] - 1) @(negedge clk_core);
    end
    waited = 0;
    while ((model.pending.size() > 0 || !ingress_empty()) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.pending.size() > 0) begin
      fail($sformatf("packet of slice 0 row %0d never arrived", row));
      model.pending.delete();
    end
  endtask

  task automatic test_metrics();
    int even [3] = '{6, 6, 6};
    int odd [3] = '{6, 7, 6};
    for (int r = 0; r < ROWS; r++) begin
      metric_occasion(r, (16 * r) % WORDS, even);
      metric_occasion(r, (16 * r + 8) % WORDS, odd);
    end
    check_counters();
    check_quiet();
  endtask

  // TEST: SCAN CAPTURE DURING TRAFFIC
  // With scan_mode raised, every bank capture register loads the fold of its collar inputs. Words spaced nine cycles
  // apart find their bank idle in the cycle after the read, and once a drain has left the drain address at 0, that
  // fold of an idle bank is zero, which equals the cleared memory. A bank enabled while idle shows in the sums.
  task automatic test_capture();
    occasion_t primers [SLICES];
    occasion_t targets [SLICES];
    word_list_t words;
    word_t final_words [SLICES];

    // DRAIN ADDRESS TO 0 IN EVERY SLICE
    for (int s = 0; s < SLICES; s++) begin
      primers[s] = allocate(s, 8, 1, 1, 20);
      primers[s].base = WORDS - 8;
      open_occasion(primers[s]);
      words = occasion_words(primers[s], 1'b0);
      send(s % PORTS, words);
    end
    wait_packets(4000);

    // SIXTEEN WORDS PER SLICE WITH SCAN MODE RAISED
    // The words carry no last flag, so the context table stays idle while its capture register holds folds too.
    for (int s = 0; s < SLICES; s++) begin
      targets[s] = allocate(s, 16, 1, 1, 20);
      targets[s].base = 0;
      open_occasion(targets[s]);
    end
    @(negedge clk_core);
    scan_mode = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      @(negedge clk_core);
      for (int s = 0; s < SLICES; s++) begin
        word_t word;
        word.tag = make_tag(s, targets[s].row, offset, 0, 0, 1'b0, random_weight(), $urandom_range(1023));
        word.llr = random_llr(s, offset, 1'b0);
        offer(s % PORTS, word);
      end
      repeat (8) @(negedge clk_core);
    end
    wait_ingress(200);
    core_cycles(30);
    @(negedge clk_core);
    scan_mode = 1'b0;

    // LAST WORDS WITH SCAN MODE LOW
    for (int s = 0; s < SLICES; s++) begin
      final_words[s].tag = make_tag(s, targets[s].row, 15, 0, 0, 1'b1, random_weight(), $urandom_range(1023));
      final_words[s].llr = random_llr(s, 15, 1'b0);
      offer(s % PORTS, final_words[s]);
    end
    wait_packets(4000);
    check_counters();
    check_quiet();
  endtask

  // WATCHDOGS
  task automatic abandon(input string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    if (test_name == "slot_wrap") watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abandon($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
  end

  // Progress is a word taken at ingress, a beat taken at a decoder, an edge of rp_ack, a slot strobe or a reset.
  longint quiet_since = 0;
  longint quiet_longest = 0;
  logic rp_ack_last = 1'b0;

  always @(posedge clk_core) begin
    if ((ing_valid & ing_ready) != 0 || (dec_valid & dec_ready) != 0 || rp_ack !== rp_ack_last || slot_strobe ||
        !rst_core_n || !rst_reg_n)
      quiet_since = cycle;
    rp_ack_last = rp_ack;
    if (cycle - quiet_since > quiet_longest) quiet_longest = cycle - quiet_since;
    if (cycle - quiet_since > QUIET_CYCLES)
      abandon($sformatf("watchdog: no progress at any port for %0d core cycles in %s", QUIET_CYCLES, test_name));
  end

  // RUN
  initial begin
    model = new();
    void'($urandom(seed));
    #2;
    first_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "timeout": test_timeout(1'b0);
      "slot_wrap": test_timeout(1'b1);
      "events": test_events();
      "backpressure": begin
        test_backpressure();
        test_capture();
      end
      "regport": test_regport();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "bist": test_bist();
      "vectors": test_vectors();
      "sweep": begin
        test_sweep();
        test_metrics();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_packets(20000);
    $display("%s: %0d packets checked, %0d words accepted, %0d core cycles", test_name, model.matched,
             ingress_accepted[0] + ingress_accepted[1] + ingress_accepted[2] + ingress_accepted[3], cycle);
    note($sformatf("longest stretch without progress at the ports: %0d core cycles", quiet_longest));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

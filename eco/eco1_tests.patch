--- a/tb/scb_tb.sv
+++ b/tb/scb_tb.sv
@@ -175,6 +175,7 @@
     logic [31:0] unused;
     reg_access(1'b1, address, data, unused);
     if (model_enable) void'(model.register_write(address, data));
+    if (address == REG_REFUSED) refused_expected = 0;
   endtask
 
   task automatic reg_check(input int address, input logic [31:0] expected, input logic [31:0] mask, input string what);
@@ -422,6 +423,7 @@
         end
         model.reset();
         model_enable = 1'b1;
+        refused_expected = 0;
         core_cycles(2);
         decoder_flush = 1'b0;
       end
@@ -1893,6 +1895,473 @@
     check_quiet();
   endtask
 
+  // TEST: COUNTER CLEAR
+  // Dropped words go with the last flag low, because a last word waits at the map for room in the event FIFO even
+  // when it is dropped, and the streams below rely on one word per cycle.
+  function automatic word_t dropped_word(input int slice, input int row, input int offset, input int hop);
+    word_t word;
+    word = stray_word(slice, row, offset, hop);
+    word.tag[22] = 1'b0;
+    return word;
+  endfunction
+
+  // Waits for the packets that the reference expects, without the settling time of wait_packets.
+  task automatic wait_drained(input int limit);
+    int waited;
+    waited = 0;
+    while ((!ingress_empty() || model.pending.size() > 0) && waited < limit) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (model.pending.size() > 0) fail($sformatf("%0d packets missing after %0d cycles", model.pending.size(), limit));
+  endtask
+
+  task automatic commit_row(input int slice, input int row, input int deadline);
+    logic [31:0] unused;
+    int refusal;
+    reg_access(1'b1, slice_address(slice, 2 * row + 1), deadline, unused);
+    refusal = model.register_write(slice_address(slice, 2 * row + 1), deadline);
+    if (refusal != 0)
+      fail($sformatf("bench committed slice %0d row %0d but the reference refuses it (%0d)", slice, row, refusal));
+  endtask
+
+  // Reads a counter and then clears it while its events flow. The reference counts on through the clear, and
+  // at_ack is its count when rp_ack of the clear rose. The event of a word taken at ingress after that edge is
+  // counted after the clear, since the word reaches the map or the timeline cycles after the edge that takes it.
+  task automatic clear_counting(input int slice, input int address, input logic [31:0] data, output int seen,
+                                output int at_ack);
+    logic [31:0] value;
+    logic [31:0] unused;
+    reg_read(slice_address(slice, address), value);
+    seen = int'(value);
+    fork
+      reg_access(1'b1, slice_address(slice, address), data, unused);
+      begin
+        @(posedge rp_ack);
+        at_ack = model.counter(slice, address);
+      end
+    join
+  endtask
+
+  // The clear acts between rp_req and rp_ack of its write, so the events that the read before it saw were counted
+  // before it, and the read-back is at most the total less that read. The caller gives the events that are certainly
+  // counted after the clear. The reference then takes the read-back, and exact checks go on from there.
+  task automatic check_cleared(input int slice, input int address, input int seen, input int after,
+                               input string name);
+    logic [31:0] value;
+    int total;
+    total = model.counter(slice, address);
+    reg_read(slice_address(slice, address), value);
+    if (int'(value) < after || int'(value) > total - seen)
+      fail($sformatf("slice %0d %s reads %0d after a clear in traffic, expected %0d to %0d", slice, name, value,
+                     after, total - seen));
+    else
+      note($sformatf("slice %0d %s reads %0d after a clear in traffic, bounds %0d to %0d", slice, name, value,
+                     after, total - seen));
+    model.set_counter(slice, address, int'(value));
+  endtask
+
+  task automatic test_counter_clear();
+    int target;
+    int mirror;
+    int target_port;
+    int mirror_port;
+    int scan_rows [4] = '{8, 48, 96, 124};
+    occasion_t sinks [2];
+    occasion_t occasion;
+    word_list_t words;
+    word_list_t mirror_words;
+    int seen [5];
+    int at_ack [5];
+    int after;
+    int done_start;
+    int closed_start;
+    longint start_words;
+    longint start_cycle;
+    longint strobe_cycle;
+    longint ack_cycle;
+    longint started;
+    longint released;
+    int released_count;
+    int status;
+    int address;
+    int attempts;
+    bit served;
+    bit refused;
+    logic [31:0] data;
+    logic [31:0] unused;
+
+    // The target slice has its counters cleared. The mirror slice takes the same traffic on another port and is
+    // never cleared.
+    target = seed % SLICES;
+    mirror = (seed + 3) % SLICES;
+    target_port = target % PORTS;
+    mirror_port = mirror % PORTS;
+
+    // SINK ROWS FOR DROPPED WORDS
+    sinks[0] = allocate(target, 8, 1, 1, 20);
+    sinks[1] = allocate(mirror, 8, 1, 1, 20);
+    open_occasion(sinks[0]);
+    open_occasion(sinks[1]);
+
+    // REFUSED_COUNT CLEARED
+    // A BIST start is refused while a row is open.
+    reg_write(REG_BIST_CONTROL, 1);
+    refused_expected++;
+    reg_write(REG_REFUSED, 32'hFFFF_FFFF);
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after its clear");
+    reg_write(REG_ERROR, 32'h4);
+
+    // EVERY COUNTER ABOVE ZERO
+    for (int s = 0; s < 2; s++) begin
+      occasion = allocate(s == 0 ? target : mirror, 8, 1, 1, 20);
+      open_occasion(occasion);
+      words = occasion_words(occasion, 1'b0);
+      for (int n = 0; n < 3; n++) begin
+        words.push_back(dropped_word(occasion.slice, 127, n, 0));
+        words.push_back(dropped_word(occasion.slice, sinks[s].row, 8 + n, 0));
+        words.push_back(dropped_word(occasion.slice, sinks[s].row, n, 1));
+      end
+      send(s == 0 ? target_port : mirror_port, words);
+    end
+
+    // TIMEOUT_COUNT CLEARED DURING THE STROBE SCAN
+    // Rows spread over the table time out one by one as the scan passes them. They share one staged word 0 and take
+    // no words, so their common base is never written. The strobe is raised with rp_req of the read before the clear.
+    reg_write(slice_address(target, 0), row_word0(1900, 1, 1, 1));
+    foreach (scan_rows[i]) commit_row(target, scan_rows[i], model.slot);
+    reg_write(slice_address(mirror, 0), row_word0(1900, 1, 1, 1));
+    commit_row(mirror, 64, model.slot);
+    fork
+      reg_read(slice_address(target, TIMEOUT_COUNT), data);
+      begin
+        @(posedge rp_req);
+        @(negedge clk_core);
+        slot_strobe = 1'b1;
+        @(negedge clk_core);
+        slot_strobe = 1'b0;
+        strobe_cycle = cycle;
+        last_strobe_cycle = cycle;
+        model.strobe();
+      end
+    join
+    seen[4] = int'(data);
+    fork
+      reg_access(1'b1, slice_address(target, TIMEOUT_COUNT), 32'hA5A5_5A5A, unused);
+      begin
+        @(posedge rp_ack);
+        ack_cycle = cycle;
+      end
+    join
+
+    // The scan starts at row 0 after the strobe and reads at most one row a cycle, so row r times out at least r
+    // cycles after the strobe. A row at or beyond the distance in cycles from the strobe to rp_ack of the clear
+    // therefore times out after the clear.
+    after = 0;
+    foreach (scan_rows[i]) if (scan_rows[i] >= ack_cycle - strobe_cycle) after++;
+    if (after == 0)
+      fail($sformatf("bench: clear of TIMEOUT_COUNT acknowledged %0d cycles after the strobe, past the last row",
+                     ack_cycle - strobe_cycle));
+    wait_drained(4000);
+    check_cleared(target, TIMEOUT_COUNT, seen[4], after, "TIMEOUT_COUNT");
+
+    // DONE_COUNT CLEARED WHILE OCCASIONS COMPLETE
+    reg_check(slice_address(target, DONE_COUNT), model.done_count[target], '1, "DONE_COUNT before its clear");
+    words.delete();
+    for (int n = 0; n < 3; n++) begin
+      occasion = allocate(target, 64, 1, 1, 20);
+      open_occasion(occasion);
+      words = {words, occasion_words(occasion, 1'b0)};
+    end
+    done_start = model.done_count[target];
+    send(target_port, words);
+    while (model.done_count[target] == done_start) @(negedge clk_core);
+    clear_counting(target, DONE_COUNT, 32'h0000_0001, seen[3], at_ack[3]);
+    if (ingress_queue[target_port].size() == 0) fail("bench: occasion words ran out before the clear of DONE_COUNT");
+    wait_drained(4000);
+    check_cleared(target, DONE_COUNT, seen[3], model.done_count[target] - at_ack[3], "DONE_COUNT");
+
+    // DROP_CLOSED CLEARED AGAINST ONE DROPPED WORD PER CYCLE
+    // Dropped words leave the map one per cycle without a stall, so while the port takes a word every cycle the
+    // counter counts one every cycle. The read before the clear sees counts already, and words are still queued when
+    // the clear returns, so the clear falls in a cycle with an increment.
+    reg_check(slice_address(target, DROP_CLOSED), model.drop_closed[target], '1, "DROP_CLOSED before its clear");
+    reg_check(slice_address(target, DROP_OFFSET), model.drop_offset[target], '1, "DROP_OFFSET before its clear");
+    reg_check(slice_address(target, DROP_HOP), model.drop_hop[target], '1, "DROP_HOP before its clear");
+    words.delete();
+    mirror_words.delete();
+    for (int n = 0; n < 160; n++) begin
+      words.push_back(dropped_word(target, 127, n % 8, 0));
+      mirror_words.push_back(dropped_word(mirror, 127, n % 8, 0));
+    end
+    closed_start = model.drop_closed[target];
+    start_words = ingress_accepted[target_port];
+    send(target_port, words);
+    send(mirror_port, mirror_words);
+    while (ingress_accepted[target_port] == start_words) @(negedge clk_core);
+    start_words = ingress_accepted[target_port];
+    start_cycle = cycle;
+    core_cycles(8);
+    clear_counting(target, DROP_CLOSED, 32'h0, seen[0], at_ack[0]);
+    @(negedge clk_core);
+    if (seen[0] <= closed_start) fail("bench: DROP_CLOSED had not counted the stream before its clear");
+    if (ingress_accepted[target_port] - start_words != cycle - start_cycle)
+      fail($sformatf("bench: ing%0d took %0d words in %0d cycles around the clear of DROP_CLOSED", target_port,
+                     ingress_accepted[target_port] - start_words, cycle - start_cycle));
+    if (ingress_queue[target_port].size() == 0) fail("bench: dropped words ran out before the clear of DROP_CLOSED");
+
+    // DROP_OFFSET AND DROP_HOP CLEARED WHILE BOTH COUNT
+    // The sink rows complete behind the dropped words.
+    words.delete();
+    mirror_words.delete();
+    for (int n = 0; n < 120; n++) begin
+      words.push_back(dropped_word(target, sinks[0].row, 8 + n, 0));
+      words.push_back(dropped_word(target, sinks[0].row, n % 8, 1));
+      mirror_words.push_back(dropped_word(mirror, sinks[1].row, 8 + n, 0));
+      mirror_words.push_back(dropped_word(mirror, sinks[1].row, n % 8, 1));
+    end
+    words = {words, occasion_words(sinks[0], 1'b0)};
+    mirror_words = {mirror_words, occasion_words(sinks[1], 1'b0)};
+    send(target_port, words);
+    send(mirror_port, mirror_words);
+    clear_counting(target, DROP_OFFSET, 32'hFFFF_FFFF, seen[1], at_ack[1]);
+    clear_counting(target, DROP_HOP, 32'h8000_0001, seen[2], at_ack[2]);
+    if (ingress_queue[target_port].size() == 0) fail("bench: dropped words ran out before the clear of DROP_HOP");
+    wait_drained(2000);
+    check_cleared(target, DROP_CLOSED, seen[0], model.drop_closed[target] - at_ack[0], "DROP_CLOSED");
+    check_cleared(target, DROP_OFFSET, seen[1], model.drop_offset[target] - at_ack[1], "DROP_OFFSET");
+    check_cleared(target, DROP_HOP, seen[2], model.drop_hop[target] - at_ack[2], "DROP_HOP");
+
+    // CLEAR AS THE FIRST ACCESS AFTER A REGISTER RESET
+    // The mirror takes words through the reset. The target stands still, so after its clear it must count exactly
+    // the words sent behind the clear, which a second clear would lose.
+    if (model.drop_closed[target] == 0) fail("bench: DROP_CLOSED is 0 before the register reset");
+    words.delete();
+    repeat (60) words.push_back(dropped_word(mirror, 127, 0, 0));
+    send(mirror_port, words);
+    @(posedge clk_reg);
+    rst_reg_n <= 1'b0;
+    repeat (6) @(posedge clk_reg);
+    rst_reg_n <= 1'b1;
+    reg_write(slice_address(target, DROP_CLOSED), 32'h0000_0102);
+    words.delete();
+    repeat (12) words.push_back(dropped_word(target, 127, 0, 0));
+    send(target_port, words);
+    wait_ingress(1000);
+    core_cycles(40);
+    check_counters();
+
+    // CLEAR HELD THROUGH A REGISTER RESET
+    // A clear of DROP_CLOSED is raised while the target counts one dropped word a cycle, and rp_req stays high through
+    // a register reset of twelve clk_reg cycles. Whether or not the core served the access it had taken, the request
+    // still high when the reset ends is a new access and clears the counter again. The read-back therefore holds no
+    // event counted before the reset ended. Words reach the counter at most 16 cycles after the reference counts them,
+    // so the reference's count at the end of the reset, less 16, is certainly counted before the second clear. A
+    // block that served the request only once would also hold the 80 or so events of the reset.
+    words.delete();
+    for (int n = 0; n < 480; n++) words.push_back(dropped_word(target, 127, n % 8, 0));
+    start_words = ingress_accepted[target_port];
+    send(target_port, words);
+    while (ingress_accepted[target_port] == start_words) @(negedge clk_core);
+    core_cycles(8);
+    u_regport.raise(1'b1, slice_address(target, DROP_CLOSED), 32'h0000_0003);
+    repeat (4) @(posedge clk_reg);
+    rst_reg_n <= 1'b0;
+    repeat (12) @(posedge clk_reg);
+    rst_reg_n <= 1'b1;
+    released_count = model.drop_closed[target];
+    fork
+      u_regport.complete(unused, status);
+      begin
+        @(posedge rp_ack);
+        at_ack[0] = model.drop_closed[target];
+      end
+    join
+    if (status != 1) fail("clear held through a register reset got no answer after it");
+    if (ingress_queue[target_port].size() == 0)
+      fail("bench: dropped words ran out before the clear held through a register reset was answered");
+    wait_drained(2000);
+    check_cleared(target, DROP_CLOSED, released_count - 16, model.drop_closed[target] - at_ack[0], "DROP_CLOSED");
+    reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS after a clear held through a register reset");
+    reg_check(REG_ERROR, 0, '1, "ERROR after a clear held through a register reset");
+
+    // CLEARS DURING BIST
+    // The clear of a slice counter is refused, so it goes around the reference. REFUSED_COUNT answers as usual.
+    reg_write(REG_BIST_CONTROL, 1);
+    started = cycle;
+    reg_check(REG_BIST_CONTROL, 1, 32'h3, "BIST_CONTROL busy");
+    reg_access(1'b1, slice_address(target, DONE_COUNT), 32'hFFFF_FFFF, unused);
+    refused_expected++;
+    reg_check(REG_ERROR, 2, 32'hF, "ERROR after a counter clear during BIST");
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after a counter clear during BIST");
+    reg_write(REG_REFUSED, 32'h0000_0004);
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT cleared during BIST");
+    reg_read(slice_address(mirror, DROP_CLOSED), data);
+    refused_expected++;
+    if (data !== 0) fail($sformatf("slice read during BIST returned %08h", data));
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after a refusal behind its clear");
+    reg_write(REG_ERROR, 32'h2);
+    bist_finish(started, data);
+    if (!data[2]) fail("BIST_CONTROL pass bit low");
+    model.bist();
+    reg_check(slice_address(target, DONE_COUNT), model.done_count[target], '1,
+              "DONE_COUNT after its clear was refused during BIST");
+    reg_check(REG_ERROR, 0, '1, "ERROR after BIST");
+
+    // CLEARS AS BIST ENDS
+    // BIST busy is sampled at the core's decode of each access. Clears of DROP_OFFSET and DROP_HOP in turn, from late
+    // in a second BIST on, go from refused to served as it ends, and REFUSED_COUNT with ERROR[1] tells each outcome.
+    // Each counter must agree: unchanged while its clears are refused, 0 once one is served, since neither counts
+    // during BIST or after it here. A sink row first gives both counters three events and completes, because BIST is
+    // refused while a row is open.
+    occasion = allocate(target, 8, 1, 1, 20);
+    open_occasion(occasion);
+    words.delete();
+    for (int n = 0; n < 3; n++) begin
+      words.push_back(dropped_word(target, occasion.row, 8 + n, 0));
+      words.push_back(dropped_word(target, occasion.row, n, 1));
+    end
+    words = {words, occasion_words(occasion, 1'b0)};
+    send(target_port, words);
+    wait_drained(4000);
+    core_cycles(40);
+    if (model.drop_offset[target] == 0 || model.drop_hop[target] == 0)
+      fail("bench: DROP_OFFSET or DROP_HOP is 0 before the second BIST");
+    reg_write(REG_BIST_CONTROL, 1);
+    started = cycle;
+    core_cycles(2000);
+    served = 1'b0;
+    attempts = 0;
+    while (!served && attempts < 40) begin
+      address = attempts % 2 == 0 ? DROP_OFFSET : DROP_HOP;
+      reg_access(1'b1, slice_address(target, address), 32'h0000_0000, unused);
+      reg_read(REG_REFUSED, data);
+      if (data[15:0] == 16'(refused_expected + 1)) refused = 1'b1;
+      else if (data[15:0] == 16'(refused_expected)) refused = 1'b0;
+      else fail($sformatf("REFUSED_COUNT reads %0d after a clear as BIST ends, expected %0d or %0d", data[15:0],
+                          refused_expected, refused_expected + 1));
+      reg_read(REG_ERROR, data);
+      if (data[1] !== refused)
+        fail($sformatf("ERROR reads %08h after a clear that REFUSED_COUNT shows as %s", data,
+                       refused ? "refused" : "served"));
+      if (refused) begin
+        refused_expected++;
+        reg_write(REG_ERROR, 32'h2);
+      end else begin
+        served = 1'b1;
+        model.set_counter(target, address, 0);
+      end
+      attempts++;
+    end
+    if (!served) fail("no clear served as BIST ends");
+    if (attempts < 2) fail("bench: the first clear after the wait was served, so none met BIST");
+    note($sformatf("clear %0d served as BIST ends, %0d refused before it", attempts, attempts - 1));
+    bist_finish(started, data);
+    if (!data[2]) fail("BIST_CONTROL pass bit low");
+    model.bist();
+    reg_check(slice_address(target, DROP_OFFSET), model.drop_offset[target], '1, "DROP_OFFSET after clears as BIST ends");
+    reg_check(slice_address(target, DROP_HOP), model.drop_hop[target], '1, "DROP_HOP after clears as BIST ends");
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after clears as BIST ends");
+    reg_check(REG_ERROR, 0, '1, "ERROR after clears as BIST ends");
+
+    // CLEAR AS THE FIRST ACCESS AFTER A CORE RESET
+    // Every counter is 0 after the reset. The clear waits until the slices have cleared, and the counter then counts
+    // every new word.
+    core_reset(40, target_port, 1'b0, dropped_word(target, 127, 0, 0));
+    released = cycle;
+    reg_write(slice_address(target, DROP_CLOSED), 32'hFFFF_FFFF);
+    if (u_regport.acked_cycle - released < CLEAR_CYCLES)
+      fail($sformatf("clear answered %0d cycles after core reset, before the slices cleared",
+                     u_regport.acked_cycle - released));
+    reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS after the clear behind a core reset");
+    words.delete();
+    mirror_words.delete();
+    repeat (9) words.push_back(dropped_word(target, 127, 0, 0));
+    repeat (5) mirror_words.push_back(dropped_word(mirror, 127, 0, 0));
+    send(target_port, words);
+    send(mirror_port, mirror_words);
+    wait_ingress(1000);
+    core_cycles(40);
+    reg_check(slice_address(target, DROP_CLOSED), model.drop_closed[target], '1,
+              "DROP_CLOSED after its clear behind a core reset");
+    reg_check(slice_address(mirror, DROP_CLOSED), model.drop_closed[mirror], '1, "mirror DROP_CLOSED after a core reset");
+    reg_check(REG_REFUSED, refused_expected, 32'hFFFF, "REFUSED_COUNT after a core reset");
+    reg_check(REG_ID, ID_VALUE, '1, "ID after a core reset");
+
+    // ACCESS WAITING FOR THE SLICES WHEN A REGISTER RESET COMES
+    // After a core reset a core-register access waits with rp_ack low until every slice is ready. A register reset in
+    // that wait lowers the request that the core sees, so the access is dropped without effect: the commit of row 5
+    // below leaves the row idle, counts no refusal and sets no error.
+    core_reset(40, target_port, 1'b0, dropped_word(target, 127, 0, 0));
+    u_regport.raise(1'b1, slice_address(target, 11), 32'd20);
+    repeat (3) @(posedge clk_reg);
+    if (ing_ready != 0) fail("bench: the slices were ready before the register reset");
+    if (rp_ack) fail("commit answered before the slices were ready after a core reset");
+    rst_reg_n <= 1'b0;
+    u_regport.drop();
+    repeat (6) @(posedge clk_reg);
+    rst_reg_n <= 1'b1;
+    while (ing_ready != 4'hF) @(posedge clk_core);
+    core_cycles(40);
+    reg_check(slice_address(target, 11), IDLE << 10, 32'h0000_0C00, "row 5 after a commit dropped by a register reset");
+    reg_check(REG_REFUSED, 0, 32'hFFFF, "REFUSED_COUNT after a commit dropped by a register reset");
+    reg_check(REG_ERROR, 0, '1, "ERROR after a commit dropped by a register reset");
+    reg_check(REG_STATUS_REG, 0, 32'h7, "REG_STATUS after a commit dropped by a register reset");
+
+    // COUNTS PAST 16 BITS
+    // Each count is two 16-bit halves, and the high half takes the low half's registered carry, so only an event past
+    // the 65,536th reaches it. Three slices count one dropped word a cycle on ports of their own, closed, past the
+    // row's length and off its hop mask, until each of the three counters has passed 65,536, and each reads back
+    // exactly. The two open rows complete behind their words, since BIST is refused while a row is open.
+    begin
+      int carry_slice [3];
+      int carry_port [3];
+      occasion_t carry_rows [3];
+      for (int k = 0; k < 3; k++) begin
+        carry_slice[k] = (target + k) % SLICES;
+        carry_port[k] = (target_port + k) % PORTS;
+      end
+      carry_rows[1] = allocate(carry_slice[1], 8, 1, 1, 20);
+      carry_rows[2] = allocate(carry_slice[2], 8, 1, 1, 20);
+      open_occasion(carry_rows[1]);
+      open_occasion(carry_rows[2]);
+      for (int k = 0; k < 3; k++) begin
+        words.delete();
+        for (int n = 0; n < 65560; n++) begin
+          if (k == 0) words.push_back(dropped_word(carry_slice[0], 127, n % 8, 0));
+          else if (k == 1) words.push_back(dropped_word(carry_slice[1], carry_rows[1].row, 8 + n % 200, 0));
+          else words.push_back(dropped_word(carry_slice[2], carry_rows[2].row, n % 8, 1));
+        end
+        if (k > 0) words = {words, occasion_words(carry_rows[k], 1'b0)};
+        send(carry_port[k], words);
+      end
+      wait_drained(70000);
+      core_cycles(40);
+      if (model.drop_closed[carry_slice[0]] < 65537 || model.drop_offset[carry_slice[1]] < 65537 ||
+          model.drop_hop[carry_slice[2]] < 65537)
+        fail("bench: a counter of the long streams stayed under 65,537");
+      reg_check(slice_address(carry_slice[0], DROP_CLOSED), model.drop_closed[carry_slice[0]], '1,
+                "DROP_CLOSED past 65,536");
+      reg_check(slice_address(carry_slice[1], DROP_OFFSET), model.drop_offset[carry_slice[1]], '1,
+                "DROP_OFFSET past 65,536");
+      reg_check(slice_address(carry_slice[2], DROP_HOP), model.drop_hop[carry_slice[2]], '1, "DROP_HOP past 65,536");
+      check_counters();
+      check_quiet();
+
+      // A clear takes both halves to 0.
+      reg_write(slice_address(carry_slice[0], DROP_CLOSED), 32'h0001_0000);
+      reg_write(slice_address(carry_slice[1], DROP_OFFSET), 32'h0001_0000);
+      reg_write(slice_address(carry_slice[2], DROP_HOP), 32'h0001_0000);
+      reg_check(slice_address(carry_slice[0], DROP_CLOSED), 0, '1, "DROP_CLOSED cleared past 65,536");
+      reg_check(slice_address(carry_slice[1], DROP_OFFSET), 0, '1, "DROP_OFFSET cleared past 65,536");
+      reg_check(slice_address(carry_slice[2], DROP_HOP), 0, '1, "DROP_HOP cleared past 65,536");
+    end
+
+    // The register-port test that follows counts from a core reset.
+    core_reset(40, target_port, 1'b0, dropped_word(target, 127, 0, 0));
+    reg_check(REG_ID, ID_VALUE, '1, "ID after the last core reset of the counter tests");
+  endtask
+
   // WATCHDOGS
   task automatic abandon(input string text);
     fail(text);
@@ -1939,7 +2408,10 @@
         test_backpressure();
         test_capture();
       end
-      "regport": test_regport();
+      "regport": begin
+        test_counter_clear();
+        test_regport();
+      end
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
       "bist": test_bist();
--- a/tb/scb_tb_pkg.sv
+++ b/tb/scb_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int PORTS = 4;
   localparam int DECODERS = 2;
   localparam int METRIC_MAX = (1 << 24) - 1;
-  localparam logic [31:0] ID_VALUE = 32'h5CB0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5CB0_0101;
 
   // The reset synchronizers let a port run for a few edges after the reset input falls.
   localparam int RESET_GRACE = 8;
@@ -241,13 +241,40 @@
       return 0;
     endfunction
 
-    // Register writes that change the model (row words).
+    // COUNTERS BY SLICE REGISTER ADDRESS
+    function int counter(int slice, int address);
+      case (address)
+        DROP_CLOSED: return drop_closed[slice];
+        DROP_OFFSET: return drop_offset[slice];
+        DROP_HOP: return drop_hop[slice];
+        DONE_COUNT: return done_count[slice];
+        TIMEOUT_COUNT: return timeout_count[slice];
+        default: return 0;
+      endcase
+    endfunction
+
+    function void set_counter(int slice, int address, int value);
+      case (address)
+        DROP_CLOSED: drop_closed[slice] = value;
+        DROP_OFFSET: drop_offset[slice] = value;
+        DROP_HOP: drop_hop[slice] = value;
+        DONE_COUNT: done_count[slice] = value;
+        TIMEOUT_COUNT: timeout_count[slice] = value;
+        default: ;
+      endcase
+    endfunction
+
+    // Register writes that change the model (row words and counter clears).
     function int register_write(int address, logic [31:0] data);
       int slice;
       int local_address;
       if (address < 16'h1000 || address >= 16'h3000) return 0;
       slice = (address - 16'h1000) / 16'h400;
       local_address = (address - 16'h1000) % 16'h400;
+      if (local_address >= DROP_CLOSED && local_address <= TIMEOUT_COUNT) begin
+        set_counter(slice, local_address, 0);
+        return 0;
+      end
       if (local_address >= 16'h100) return 0;
       if (local_address % 2 == 0) begin
         staged[slice] = data;
--- a/tb/scb_tb_regport.sv
+++ b/tb/scb_tb_regport.sv
@@ -81,4 +81,52 @@
     accesses++;
   endtask
 
+  // SPLIT ACCESS
+  // For requests held across a register reset: raise drives a request and returns, complete waits for its answer and
+  // its release, and drop lowers the request without an answer. Status as for access.
+  task automatic raise(input bit write, input int address, input logic [31:0] wdata);
+    @(negedge clk_reg);
+    rp_req = 1'b1;
+    rp_write = write;
+    rp_addr = address[15:0];
+    rp_wdata = wdata;
+    raised_cycle = cycle;
+  endtask
+
+  task automatic drop();
+    @(negedge clk_reg);
+    rp_req = 1'b0;
+  endtask
+
+  task automatic complete(output logic [31:0] rdata, output int status);
+    int cycles;
+    rdata = '0;
+    status = 1;
+    cycles = 0;
+    do begin
+      @(negedge clk_reg);
+      cycles++;
+    end while (!(rp_ack && rst_reg_n) && cycles < limit);
+    if (!rp_ack) begin
+      fail($sformatf("register access to %04h: no rp_ack in %0d clk_reg cycles", rp_addr, limit));
+      rp_req = 1'b0;
+      status = 2;
+      return;
+    end
+    rdata = rp_rdata;
+    acked_cycle = cycle;
+    rp_req = 1'b0;
+    cycles = 0;
+    do begin
+      @(negedge clk_reg);
+      cycles++;
+    end while (rp_ack && cycles < limit);
+    if (rp_ack) begin
+      fail($sformatf("register access to %04h: rp_ack held high after rp_req fell", rp_addr));
+      status = 2;
+      return;
+    end
+    accesses++;
+  endtask
+
 endmodule
--- a/tb/unit/slice_tb.sv
+++ b/tb/unit/slice_tb.sv
@@ -327,6 +327,201 @@
     check(bist_idle, "slice not idle");
   endtask
 
+  // COUNTER PROBES
+  // Sampled at the falling edge, where a clear in its access cycle and a pulse of the same cycle are both seen.
+  localparam logic [9:0] COUNTER_BASE = 10'h102;
+
+  int pulse_at [5];
+  int clear_at [5];
+  int since_clear [5];          // pulses from the clear's own cycle on
+  bit clear_met [5];            // the last clear met a pulse
+
+  always @(negedge clk_core) begin
+    for (int index = 0; index < 5; index++) begin
+      if (dut.u_regs.access && dut.u_regs.access_write && dut.u_regs.access_addr == COUNTER_BASE + 10'(index)) begin
+        clear_at[index] = cycle;
+        clear_met[index] = dut.u_regs.count_pulse[index];
+        since_clear[index] = 0;
+      end
+      if (dut.u_regs.count_pulse[index]) begin
+        pulse_at[index] = cycle;
+        since_clear[index]++;
+      end
+    end
+  end
+
+  // COUNTER EVENTS
+  // Row 100 is never opened, row 20 is open with length 4 and hop mask 1.
+  task automatic pulse_word(input int row, input int offset, input int hop, input bit last, input logic [63:0] llr);
+    in_valid = 1'b1;
+    in_llr = llr;
+    in_tag = {10'd5, 7'd64, last, 3'd0, 1'(hop), 8'(offset), 7'(row)};
+    @(negedge clk_core);
+    in_valid = 1'b0;
+  endtask
+
+  task automatic closed_stream(input int count);
+    int sent;
+    sent = 0;
+    while (sent < count) begin
+      @(negedge clk_core);
+      in_valid = in_credits > 0;
+      in_llr = random_llr();
+      in_tag = {10'd5, 7'd64, 1'b0, 3'd0, 1'b0, 8'(sent), 7'd100};
+      if (in_valid) sent++;
+    end
+    @(negedge clk_core);
+    in_valid = 1'b0;
+  endtask
+
+  // Raises one event of counter index at this falling edge. Done and timeout events use the given row, which the
+  // caller has opened.
+  task automatic counter_event(input int index, input int row, input int base);
+    logic [63:0] llr;
+    case (index)
+      0: pulse_word(100, 0, 0, 1'b0, random_llr());
+      1: pulse_word(20, 4 + row % 100, 0, 1'b0, random_llr());
+      2: pulse_word(20, 1, 1, 1'b0, random_llr());
+      3: begin
+        llr = random_llr();
+        model_word(row, base, 0, llr, 64, 5);
+        pulse_word(row, 0, 0, 1'b1, llr);
+      end
+      default: begin
+        slot_strobe = 1'b1;
+        slot_number = slot_number + 10'd1;
+        last_strobe = cycle;
+        @(negedge clk_core);
+        slot_strobe = 1'b0;
+      end
+    endcase
+  endtask
+
+  task automatic read_counters(output logic [31:0] values [5]);
+    for (int index = 0; index < 5; index++) reg_read(COUNTER_BASE + 10'(index), values[index]);
+  endtask
+
+  // Loads the five counters through a force, because a count near the top takes billions of events.
+  task automatic load_counters(input logic [31:0] values [5]);
+    @(negedge clk_core);
+    force dut.u_regs.count[0] = values[0];
+    force dut.u_regs.count[1] = values[1];
+    force dut.u_regs.count[2] = values[2];
+    force dut.u_regs.count[3] = values[3];
+    force dut.u_regs.count[4] = values[4];
+    @(negedge clk_core);
+    release dut.u_regs.count[0];
+    release dut.u_regs.count[1];
+    release dut.u_regs.count[2];
+    release dut.u_regs.count[3];
+    release dut.u_regs.count[4];
+  endtask
+
+  // A write raised at this falling edge, so that a clear can be placed to the cycle.
+  task automatic write_now(input logic [9:0] addr, input logic [31:0] wdata);
+    int waited;
+    cfg_req = 1'b1;
+    cfg_write = 1'b1;
+    cfg_addr = addr;
+    cfg_wdata = wdata;
+    @(negedge clk_core);
+    cfg_req = 1'b0;
+    waited = 0;
+    while (!cfg_ack && waited < 200) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    check(cfg_ack, $sformatf("no answer to register write at 0x%03h", addr));
+    @(negedge clk_core);
+  endtask
+
+  // CLEAR AGAINST ONE EVENT
+  // A preload event comes 20 cycles ahead of the trial event, so the counter is 1 or more before the clear. The
+  // clear is raised lag cycles after the trial event, and the probes give its offset from the event's pulse. The
+  // counter must then read 1 when the clear came before or in the pulse's cycle, and 0 when after it. Events start
+  // at a cycle that is a multiple of four, so the table arbitration meets them in the same phase every time.
+  task automatic meet_trial(input int index, input int lag, input bit with_clear, input int trial, output int offset,
+                            output int latency);
+    int preload_row;
+    int trial_row;
+    int trigger;
+    logic [31:0] value;
+    logic err;
+    preload_row = 30 + 2 * trial;
+    trial_row = 31 + 2 * trial;
+    if (index == 3) begin
+      row_setup(preload_row, 1000 + 2 * trial, 1, 1, 1, int'(slot_number) + 5, err);
+      check(!err, "preload row refused");
+      row_setup(trial_row, 1001 + 2 * trial, 1, 1, 1, int'(slot_number) + 5, err);
+      check(!err, "trial row refused");
+    end
+    if (index == 4) begin
+      row_setup(1, 1000, 1, 1, 1, int'(slot_number), err);
+      check(!err, "preload row refused");
+      row_setup(120, 1001, 1, 1, 1, int'(slot_number), err);
+      check(!err, "trial row refused");
+      strobe_gap();
+    end
+    @(negedge clk_core);
+    while (cycle % 4 != 0) @(negedge clk_core);
+    if (index != 4) begin
+      counter_event(index, preload_row, 1000 + 2 * trial);
+      repeat (19) @(negedge clk_core);
+    end
+    trigger = cycle;
+    fork
+      counter_event(index, trial_row, 1001 + 2 * trial);
+      if (with_clear) begin
+        repeat (lag) @(negedge clk_core);
+        write_now(COUNTER_BASE + 10'(index), 32'(trial) << 28 | 32'hA5);
+      end
+    join
+    repeat (200) @(negedge clk_core);
+    if (index == 3) begin
+      check_packet(preload_row, 1000 + 2 * trial, 1, 1, 16'h0001, 1'b0, 1'b0);
+      check_packet(trial_row, 1001 + 2 * trial, 1, 1, 16'h0001, 1'b0, 1'b0);
+    end
+    if (index == 4) begin
+      check_packet(1, 1000, 1, 0, 16'h0000, 1'b1, 1'b1);
+      check_packet(120, 1001, 1, 0, 16'h0000, 1'b1, 1'b1);
+    end
+    latency = pulse_at[index] - trigger;
+    offset = clear_at[index] - pulse_at[index];
+    reg_read(COUNTER_BASE + 10'(index), value);
+    if (with_clear) begin
+      check(value == (offset <= 0 ? 1 : 0),
+            $sformatf("counter 0x%03h reads %0d after a clear %0d cycles from its event", COUNTER_BASE + 10'(index),
+                      value, offset));
+      check(since_clear[index] == (offset <= 0 ? 1 : 0),
+            $sformatf("bench: counter 0x%03h saw %0d pulses from its clear on", COUNTER_BASE + 10'(index),
+                      since_clear[index]));
+      check(clear_met[index] == (offset == 0), "bench: coincidence probe disagrees with the offset");
+    end
+  endtask
+
+  // Runs trials until the clear has fallen one cycle before, in and one cycle after the event's cycle.
+  task automatic meet_trials(input int index);
+    int latency;
+    int offset;
+    bit covered [3];
+    int trial;
+    int target;
+    meet_trial(index, 0, 1'b0, 0, offset, latency);
+    trial = 1;
+    for (int attempt = 0; attempt < 6 && !(covered[0] && covered[1] && covered[2]); attempt++) begin
+      target = attempt % 3 - 1;
+      if (covered[target + 1]) continue;
+      meet_trial(index, latency - 1 + target, 1'b1, trial, offset, latency);
+      trial++;
+      if (offset >= -1 && offset <= 1) covered[offset + 1] = 1'b1;
+      $display("counter 0x%03h: clear %0d cycles from its event, event latency %0d", COUNTER_BASE + 10'(index), offset,
+               latency);
+    end
+    check(covered[0] && covered[1] && covered[2],
+          $sformatf("bench: clears of counter 0x%03h did not land one cycle before, in and after the event",
+                    COUNTER_BASE + 10'(index)));
+  endtask
+
   // SEQUENCE
   logic [31:0] value;
   logic        err;
@@ -549,6 +744,81 @@
     end
     wait_idle(1000);
 
+    // Counter clear, one address at a time
+    // Each write must clear its own counter and leave the other four. Writes to the neighbouring registers clear none.
+    for (int index = 0; index < 8; index++) begin
+      logic [31:0] loaded [5];
+      logic [31:0] counts [5];
+      logic [9:0]  address;
+      address = 10'h100 + 10'(index);
+      for (int k = 0; k < 5; k++) loaded[k] = 32'(16 * index + k + 1);
+      load_counters(loaded);
+      reg_write(address, index == 1 ? 32'h0 : ~32'(index), err);
+      check(!err, $sformatf("cfg_err on a write to 0x%03h", address));
+      read_counters(counts);
+      for (int k = 0; k < 5; k++) begin
+        check(counts[k] == ((address == COUNTER_BASE + 10'(k)) ? 32'd0 : loaded[k]),
+              $sformatf("counter 0x%03h reads %0d after a write to 0x%03h", COUNTER_BASE + 10'(k), counts[k], address));
+      end
+    end
+
+    // Counter clear against an event in the same cycle
+    row_setup(20, 500, 4, 1, 1, int'(slot_number) + 5, err);
+    check(!err, "row 20 write refused");
+    for (int index = 0; index < 4; index++) meet_trials(index);
+
+    // Clear in a dense stream
+    fork
+      closed_stream(200);
+      begin
+        repeat (100) @(negedge clk_core);
+        reg_write(10'h102, 32'h0, err);
+      end
+    join
+    repeat (30) @(negedge clk_core);
+    reg_read(10'h102, value);
+    check(clear_met[0], "clear in the dense stream met no pulse");
+    check(value == 32'(since_clear[0]), $sformatf("DROP_CLOSED %0d after a clear in a stream, %0d pulses from the clear on",
+                                                  value, since_clear[0]));
+
+    // Clear after the low half filled
+    reg_write(10'h102, 32'h0, err);
+    closed_stream(65535);
+    repeat (30) @(negedge clk_core);
+    reg_read(10'h102, value);
+    check(value == 32'h0000_ffff, $sformatf("DROP_CLOSED %08h after 65,535 words", value));
+    reg_write(10'h102, 32'h0, err);
+    closed_stream(1);
+    repeat (30) @(negedge clk_core);
+    reg_read(10'h102, value);
+    check(value == 32'd1, $sformatf("DROP_CLOSED %08h after a clear of a full low half and one word", value));
+
+    // Clear of a saturated count
+    begin
+      logic [31:0] loaded [5];
+      loaded = '{32'hffff_fffe, 32'd1, 32'd1, 32'd1, 32'd1};
+      load_counters(loaded);
+    end
+    closed_stream(2);
+    repeat (30) @(negedge clk_core);
+    reg_read(10'h102, value);
+    check(value == 32'hffff_ffff, $sformatf("DROP_CLOSED %08h, not saturated", value));
+    reg_write(10'h102, 32'h0, err);
+    closed_stream(1);
+    repeat (30) @(negedge clk_core);
+    reg_read(10'h102, value);
+    check(value == 32'd1, $sformatf("DROP_CLOSED %08h after a clear of a saturated count and one word", value));
+
+    // Row 20 completes, then the strobe trials
+    for (int offset = 0; offset < 4; offset++) begin
+      llr = random_llr();
+      model_word(20, 500, offset, llr, 64, 9);
+      send_word(20, offset, 0, 0, offset == 3, 64, 9, llr);
+    end
+    check_packet(20, 500, 4, 1, 16'h0001, 1'b0, 1'b0);
+    meet_trials(4);
+    wait_idle(1000);
+
     // Start refused while busy
     row_setup(3, 0, 1, 1, 1, int'(slot_number) + 2, err);
     @(negedge clk_core);

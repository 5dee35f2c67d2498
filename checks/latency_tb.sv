// Probe of the word path latencies at the bank pins, from the ingress handshake to the accumulator write.
`timescale 1ns/1ps

module latency_tb;

  // CLOCKS AND RESETS
  real core_period = 0.714;
  real reg_period = 5.0;
  int  ingress_limit = 12;
  int  read_limit = 5;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    void'($value$plusargs("ingress_limit=%d", ingress_limit));
    void'($value$plusargs("read_limit=%d", read_limit));
  end

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(reg_period / 2.0) clk_reg = ~clk_reg;

  // DESIGN
  logic [3:0]       ing_valid = '0;
  logic [3:0]       ing_ready;
  logic [3:0][63:0] ing_llr = '0;
  logic [3:0][39:0] ing_tag = '0;
  logic             rp_req = 1'b0;
  logic             rp_write = 1'b0;
  logic [15:0]      rp_addr = '0;
  logic [31:0]      rp_wdata = '0;
  logic             rp_ack;
  logic [31:0]      rp_rdata;
  logic             dec0_valid;
  logic             dec1_valid;
  logic [71:0]      dec0_data;
  logic [71:0]      dec1_data;
  logic [80:0]      scan_out;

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

  // EDGE COUNT
  // Edge n is the n-th rising edge of clk_core. Every probe samples on the
  // falling edge before the edge that acts, so it records cycle + 1.
  int cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // BANK TAPS
  // Operations at the macro pins of every bank, keyed by slice * 2048 + word
  // address, where the address is row * 8 + bank.
  bit watching = 1'b0;
  int bank_reads [int][$];
  int bank_writes [int][$];

  function automatic void tap(int slice, int bank, logic ce, logic we, logic [7:0] row);
    int key;
    if (watching && (ce === 1'b1)) begin
      key = slice * 2048 + row * 8 + bank;
      if (we === 1'b1)
        bank_writes[key].push_back(cycle + 1);
      else
        bank_reads[key].push_back(cycle + 1);
    end
  endfunction

  `define BANK_TAPS(s) \
    for (genvar bank = 0; bank < 8; bank++) begin : g_taps_``s \
      always @(negedge clk_core) \
        tap(s, bank, dut.u_slice``s.u_wordpath.g_bank[bank].u_bank.u_ram.ce_in, \
            dut.u_slice``s.u_wordpath.g_bank[bank].u_bank.u_ram.we_in, \
            dut.u_slice``s.u_wordpath.g_bank[bank].u_bank.u_ram.addr_in); \
    end

  `BANK_TAPS(0)
  `BANK_TAPS(1)
  `BANK_TAPS(2)
  `BANK_TAPS(3)
  `BANK_TAPS(4)
  `BANK_TAPS(5)
  `BANK_TAPS(6)
  `BANK_TAPS(7)

  // WORDS SENT
  typedef struct {
    int port;
    int slice;
    int address;
    int handshake;
  } word_t;

  word_t single_words [$];
  word_t stream_words [$];

  localparam int SINGLE_ROW = 5;
  localparam int STREAM_SLICE = 2;
  localparam int STREAM_ROW = 6;
  localparam int STREAM_BASE = 16;
  localparam int STREAM_LENGTH = 12;

  function automatic logic [39:0] make_tag(int slice, int row, int offset, int rep);
    logic [39:0] tag;
    tag = '0;
    tag[9:7] = slice[2:0];
    tag[6:0] = row[6:0];
    tag[17:10] = offset[7:0];
    tag[21:19] = rep[2:0];
    tag[29:23] = 7'd64;                 // weight 1.0
    tag[39:30] = 10'd100;
    return tag;
  endfunction

  // Presents one word on the falling edge and holds it until ready, so the
  // handshake is the next rising edge.
  task automatic present(int port, logic [39:0] tag, output int handshake);
    ing_tag[port] = tag;
    ing_llr[port] = {8{8'sd5}};
    ing_valid[port] = 1'b1;
    while (ing_ready[port] !== 1'b1)
      @(negedge clk_core);
    handshake = cycle + 1;
    @(negedge clk_core);
    ing_valid[port] = 1'b0;
  endtask

  // Opens a row with hop mask 1 and deadline slot 100, well ahead of slot 0.
  task automatic open_row(int slice, int row, int base, int length, int reps);
    logic [15:0] address;
    logic [31:0] status;
    address = 16'h1000 + 16'(slice * 16'h0400) + 16'(row * 2);
    reg_write(address, {4'(reps), 2'b01, 1'b0, 9'(length), 5'd0, 11'(base)});
    reg_write(address + 16'd1, 32'd100);
    reg_read(address + 16'd1, status);
    if (status[11:10] !== 2'd1) begin
      $display("CHECK FAIL");
      $fatal(1, "row %0d of slice %0d did not open (word 1 reads %08h)", row, slice, status);
    end
  endtask

  // The first entry of a list after a given edge, or -1.
  function automatic int first_after(int list [$], int after);
    foreach (list[index])
      if (list[index] > after)
        return list[index];
    return -1;
  endfunction

  // Worst ingress-to-write and read-to-write figures of a set of words.
  task automatic measure(word_t words [$], output int worst_ingress, output int best_ingress,
                         output int worst_read, output int deferred, output int missing);
    worst_ingress = 0;
    best_ingress = 1000;
    worst_read = 0;
    deferred = 0;
    missing = 0;
    foreach (words[index]) begin
      int key;
      int read_edge;
      int write_edge;
      key = words[index].slice * 2048 + words[index].address;
      read_edge = bank_reads.exists(key) ? first_after(bank_reads[key], words[index].handshake) : -1;
      write_edge = (bank_writes.exists(key) && (read_edge >= 0)) ? first_after(bank_writes[key], read_edge) : -1;
      if (write_edge < 0) begin
        missing++;
        $display("latency word of port %0d to slice %0d address %0d: no bank read and write seen",
                 words[index].port, words[index].slice, words[index].address);
        continue;
      end
      if (write_edge - words[index].handshake > worst_ingress)
        worst_ingress = write_edge - words[index].handshake;
      if (write_edge - words[index].handshake < best_ingress)
        best_ingress = write_edge - words[index].handshake;
      if (write_edge - read_edge > worst_read)
        worst_read = write_edge - read_edge;
      if (write_edge - read_edge > 4)
        deferred++;
    end
  endtask

  function automatic string verdict(bit good);
    return good ? "PASS" : "FAIL";
  endfunction

  // SEQUENCE
  initial begin
    int handshake;
    int single_ingress;
    int single_best;
    int single_read;
    int single_deferred;
    int single_missing;
    int stream_ingress;
    int stream_best;
    int stream_read;
    int stream_deferred;
    int stream_missing;
    bit failed;

    // RESET
    repeat (80) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_slices_ready();

    // OCCASIONS
    for (int slice = 0; slice < 8; slice++)
      open_row(slice, SINGLE_ROW, 0, 64, 8);
    open_row(STREAM_SLICE, STREAM_ROW, STREAM_BASE, STREAM_LENGTH, 8);
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    watching = 1'b1;

    // SINGLE WORDS
    // One word at a time into an idle block, from each port to each slice,
    // with the offset chosen so that the words spread over the eight banks.
    for (int port = 0; port < 4; port++) begin
      for (int slice = 0; slice < 8; slice++) begin
        int offset;
        offset = port * 8 + (port + slice) % 8;
        present(port, make_tag(slice, SINGLE_ROW, offset, 0), handshake);
        single_words.push_back('{port, slice, offset, handshake});
        repeat (30) @(negedge clk_core);
      end
    end

    // BANK CONFLICT
    // Two repetitions of a 12-word occasion at one word per cycle: offset 0 of
    // the second repetition reads bank 0 at the edge where offset 8 of the
    // first writes back, so that write waits in the deferred-write register.
    for (int rep = 0; rep < 2; rep++) begin
      for (int offset = 0; offset < STREAM_LENGTH; offset++) begin
        ing_tag[0] = make_tag(STREAM_SLICE, STREAM_ROW, offset, rep);
        ing_llr[0] = {8{8'sd3}};
        ing_valid[0] = 1'b1;
        while (ing_ready[0] !== 1'b1)
          @(negedge clk_core);
        stream_words.push_back('{0, STREAM_SLICE, STREAM_BASE + offset, cycle + 1});
        @(negedge clk_core);
      end
    end
    ing_valid[0] = 1'b0;
    repeat (40) @(negedge clk_core);
    watching = 1'b0;

    // REPORT
    measure(single_words, single_ingress, single_best, single_read, single_deferred, single_missing);
    measure(stream_words, stream_ingress, stream_best, stream_read, stream_deferred, stream_missing);
    failed = (single_missing != 0) || (stream_missing != 0) || (single_ingress > ingress_limit)
          || (single_read > read_limit) || (stream_read > read_limit) || (stream_deferred < 1);
    $display("latency words written %0d of %0d single and %0d of %0d in the conflict stream, limit all  %s",
             single_words.size() - single_missing, single_words.size(),
             stream_words.size() - stream_missing, stream_words.size(),
             verdict((single_missing == 0) && (stream_missing == 0)));
    $display("latency ingress to accumulator write, worst over 4 ports x 8 slices %0d cycles (best %0d), limit %0d  %s",
             single_ingress, single_best, ingress_limit, verdict(single_ingress <= ingress_limit));
    $display("latency read to write-back, worst over single words %0d cycles, limit %0d  %s",
             single_read, read_limit, verdict(single_read <= read_limit));
    $display("latency read to write-back, worst with a bank conflict %0d cycles, limit %0d  %s",
             stream_read, read_limit, verdict(stream_read <= read_limit));
    $display("latency deferred writes in the conflict stream %0d, limit at least 1  %s",
             stream_deferred, verdict(stream_deferred >= 1));
    $display("latency ingress to accumulator write in the conflict stream %0d to %0d cycles, not held to the limit",
             stream_best, stream_ingress);
    if (failed) begin
      $display("CHECK FAIL");
      $error("latency targets missed");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule

// Shifts a known sequence through every scan chain and compares scan_out with the input delayed by the chain length.
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 10
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 1600;
  localparam int CYCLES = 2 * MAX_LENGTH + 200;

  // SHIFT CLOCK
  real shift_period = 10.0;

  initial begin
    clk = 1'b0;
    scan_in = '0;
  end

  always #(shift_period / 2.0) clk = ~clk;

  // CHAIN LENGTHS
  // A chain list has one line per chain that starts with the chain and its
  // own flops. At the top the last field names the slice chain behind the
  // lockup latch, whose flops come from the slice list.
  int listed [CHAINS];

  function automatic void stop(string message);
    $display("CHECK FAIL");
    $fatal(1, "%s", message);
  endfunction

  task automatic read_list(string path, int count, output int lengths [], output int behind []);
    int    file;
    int    chain;
    int    flops;
    int    found;
    string line;
    string third;
    string fourth;
    lengths = new [count];
    behind = new [count];
    file = $fopen(path, "r");
    if (file == 0)
      stop($sformatf("cannot read the chain list %s", path));
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ((line.len() < 2) || (line[0] == "#"))
        continue;
      if (($sscanf(line, "%d %d %s %s", chain, flops, third, fourth) != 4) || (chain < 0) || (chain >= count)
          || (flops < 1) || (flops > MAX_LENGTH))
        stop($sformatf("unreadable line in %s: %s", path, line));
      lengths[chain] = flops;
      behind[chain] = (fourth == "-") ? -1 : fourth.atoi();
      found++;
    end
    $fclose(file);
    if (found != count)
      stop($sformatf("%s lists %0d chains, expected %0d", path, found, count));
  endtask

  task automatic read_chains();
    string path;
    string slice_path;
    int    own [];
    int    behind [];
    int    slice_lengths [];
    int    slice_behind [];
    if (!$value$plusargs("chains=%s", path))
      stop("no +chains=FILE given");
    read_list(path, CHAINS, own, behind);
    for (int chain = 0; chain < CHAINS; chain++)
      listed[chain] = own[chain];
    if ($value$plusargs("slice_chains=%s", slice_path)) begin
      read_list(slice_path, 10, slice_lengths, slice_behind);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((behind[chain] >= 10) || (behind[chain] < -1))
          stop($sformatf("chain %0d names slice chain %0d", chain, behind[chain]));
        if (behind[chain] >= 0)
          listed[chain] += slice_lengths[behind[chain]];
      end
    end
  endtask

  // PATTERN
  // A 16-bit maximal-length sequence per chain with its own seed, so that no
  // shift other than the chain length lines the output up with the input.
  bit          sent [CHAINS][CYCLES];
  logic        received [CHAINS][CYCLES];
  logic [15:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // The scan flops have QN only and are stitched from QN to SI, so a bit is
  // inverted once per flop. The lockup latches do not invert.
  function automatic int mismatches(int chain, int length);
    int count;
    bit expected;
    count = 0;
    for (int step = length; step < CYCLES; step++) begin
      expected = sent[chain][step - length] ^ length[0];
      if (received[chain][step] !== expected)
        count++;
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    bit failed;
    int errors;
    int measured;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);

    // SHIFT
    // Inputs change on the falling edge and outputs are sampled there too, so
    // each step sees the state after exactly one rising edge.
    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][step] = scan_out[chain];
        sent[chain][step] = next_bit(chain);
        scan_in[chain] = sent[chain][step];
      end
    end

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, listed[chain]);
      measured = listed[chain];
      if (errors != 0) begin
        failed = 1'b1;
        measured = 0;
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          if (mismatches(chain, length) == 0) begin
            measured = length;
            break;
          end
        end
      end
      $display("scan chain %0d listed %0d flops, measured %s, mismatches %0d of %0d bits, limit 0  %s",
               chain, listed[chain], (measured == 0) ? "none" : $sformatf("%0d", measured), errors,
               CYCLES - listed[chain], (errors == 0) ? "PASS" : "FAIL");
    end

    if (failed) begin
      $display("CHECK FAIL");
      $error("scan shift failed");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule

// Transaction-level reference of the combining buffer for the top-level testbench.
`timescale 1ns/1ps

package scb_tb_pkg;

  // SIZES
  localparam int SLICES = 8;
  localparam int ROWS = 128;
  localparam int WORDS = 2048;
  localparam int LANES = 8;
  localparam int SLOTS = 1024;
  localparam int PORTS = 4;
  localparam int DECODERS = 2;
  localparam int METRIC_MAX = (1 << 24) - 1;
  localparam logic [31:0] ID_VALUE = 32'h5CB0_0100;

  // The reset synchronizers let a port run for a few edges after the reset input falls.
  localparam int RESET_GRACE = 8;
  localparam int CLEAR_CYCLES = 256;

  // ROW STATES
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int COMPLETE = 2;
  localparam int DRAINING = 3;

  // ROW WRITE REFUSALS (SLICE_ERROR bits)
  localparam int ROW_BUSY = 1;
  localparam int ROW_FIELD = 2;
  localparam int ROW_LATE = 4;

  // TOP REGISTERS
  localparam int REG_ID = 16'h0000;
  localparam int REG_STATUS_CORE = 16'h0001;
  localparam int REG_SLOT = 16'h0002;
  localparam int REG_ERROR = 16'h0003;
  localparam int REG_REFUSED = 16'h0004;
  localparam int REG_BIST_CONTROL = 16'h0010;
  localparam int REG_BIST_FAIL0 = 16'h0011;
  localparam int REG_BIST_FAIL1 = 16'h0012;
  localparam int REG_BIST_FAIL2 = 16'h0013;
  localparam int REG_STATUS_REG = 16'hF000;

  // SLICE REGISTERS
  localparam int SLICE_STATUS = 10'h100;
  localparam int SLICE_ERROR = 10'h101;
  localparam int DROP_CLOSED = 10'h102;
  localparam int DROP_OFFSET = 10'h103;
  localparam int DROP_HOP = 10'h104;
  localparam int DONE_COUNT = 10'h105;
  localparam int TIMEOUT_COUNT = 10'h106;

  typedef logic [71:0] beat_t;

  typedef struct packed {
    logic [39:0] tag;
    logic [63:0] llr;
  } word_t;

  typedef word_t word_list_t[$];

  typedef struct {
    int base;
    int length;
    int reps_expected;
    int hop_mask;
    int deadline;
    int state;
    int reps_received;
    int received;
    bit timeout;
    int energy;
    int noise;
  } row_t;

  // RUN STATE
  int errors = 0;
  longint cycle = 0;                      // clk_core edges since time 0
  bit model_enable = 0;                   // accepted words go to the model
  bit checks_enable = 0;                  // port checks armed (after the first reset)
  bit ingress_flush [PORTS] = '{0, 0, 0, 0};  // driver drops the word it offers (core reset)
  bit ingress_busy [PORTS] = '{0, 0, 0, 0};   // words queued or offered
  longint ingress_last_cycle [PORTS] = '{0, 0, 0, 0};
  longint core_reset_cycle = -1000;            // cycle of the last rst_core_n assertion
  bit decoder_flush = 0;                  // monitors drop partial packets
  word_t ingress_queue[PORTS][$];
  int ingress_gap[PORTS] = '{0, 0, 0, 0}; // percent of cycles left idle
  longint ingress_accepted[PORTS] = '{0, 0, 0, 0};
  longint ingress_first_cycle[PORTS] = '{-1, -1, -1, -1};
  int decoder_mode[DECODERS] = '{0, 0};   // 0 ready, 1 random, 2 long stalls, 3 held low
  longint packets_seen = 0;
  bit keep_packets = 0;
  beat_t kept_beats[$];                   // every matched packet, in arrival order
  int header_order[$];                    // occasion of every header beat 0, in arrival order

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  // ARITHMETIC
  function automatic int sat8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int weigh(logic [7:0] llr, int weight);
    int product;
    product = int'($signed(llr)) * weight;
    return sat8((product + 32) >>> 6);
  endfunction

  function automatic int cap24(longint value);
    if (value > METRIC_MAX) return METRIC_MAX;
    return int'(value);
  endfunction

  function automatic logic [39:0] make_tag(int slice, int row, int offset, int hop, int rep,
                                           bit last, int weight, int noise);
    logic [39:0] tag;
    tag[6:0] = row[6:0];
    tag[9:7] = slice[2:0];
    tag[17:10] = offset[7:0];
    tag[18] = hop[0];
    tag[21:19] = rep[2:0];
    tag[22] = last;
    tag[29:23] = weight[6:0];
    tag[39:30] = noise[9:0];
    return tag;
  endfunction

  function automatic int slice_address(int slice, int address);
    return 16'h1000 + slice * 16'h400 + address;
  endfunction

  function automatic logic [31:0] row_word0(int base, int length, int reps, int hop_mask);
    logic [31:0] word;
    word = '0;
    word[10:0] = base[10:0];
    word[24:16] = length[8:0];
    word[27:26] = hop_mask[1:0];
    word[31:28] = reps[3:0];
    return word;
  endfunction

  function automatic bit reached(int slot, int deadline);
    return ((slot - deadline - 1) & (SLOTS - 1)) < 512;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("%018h (first %0d last %0d header %0d slice %0d)",
                     beat, beat[64], beat[65], beat[66], beat[69:67]);
  endfunction

  // EXPECTED PACKETS
  class scb_packet;
    beat_t beats[$];
    int slice;
    int done_delta;         // counter corrections when this packet is the one seen
    int timeout_delta;
    int closed_delta;

    function new(int slice_number);
      slice = slice_number;
      done_delta = 0;
      timeout_delta = 0;
      closed_delta = 0;
    endfunction

    function int occasion();
      return int'(beats[0][9:0]);
    endfunction
  endclass

  class scb_expect;
    scb_packet choices[$];
    int occasion;
  endclass

  // REFERENCE MODEL
  class scb_model;
    row_t rows[SLICES][ROWS];
    logic [63:0] memory[SLICES][WORDS];
    logic [31:0] staged[SLICES];
    int slot;
    int drop_closed[SLICES];
    int drop_offset[SLICES];
    int drop_hop[SLICES];
    int done_count[SLICES];
    int timeout_count[SLICES];
    scb_expect pending[$];
    longint matched;

    function new();
      reset();
    endfunction

    function void clear_rows();
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < ROWS; r++) begin
          rows[s][r] = '{0, 0, 0, 0, 0, IDLE, 0, 0, 1'b0, 0, 0};
        end
        for (int a = 0; a < WORDS; a++) memory[s][a] = '0;
      end
    endfunction

    function void reset();
      clear_rows();
      for (int s = 0; s < SLICES; s++) begin
        staged[s] = '0;
        drop_closed[s] = 0;
        drop_offset[s] = 0;
        drop_hop[s] = 0;
        done_count[s] = 0;
        timeout_count[s] = 0;
      end
      slot = 0;
      pending.delete();
      matched = 0;
    endfunction

    // Refusal bits, 0 when the row opens.
    function int write_row(int slice, int row, logic [9:0] deadline);
      logic [31:0] word0;
      int length;
      int reps;
      int mask;
      word0 = staged[slice];
      length = int'(word0[24:16]);
      reps = int'(word0[31:28]);
      mask = int'(word0[27:26]);
      if (rows[slice][row].state != IDLE) return ROW_BUSY;
      if (length == 0 || length > 256 || reps == 0 || reps > 8 || mask == 0) return ROW_FIELD;
      if (reached(slot, int'(deadline))) return ROW_LATE;
      rows[slice][row] = '{int'(word0[10:0]), length, reps, mask, int'(deadline), OPEN, 0, 0, 1'b0, 0, 0};
      return 0;
    endfunction

    // Register writes that change the model (row words).
    function int register_write(int address, logic [31:0] data);
      int slice;
      int local_address;
      if (address < 16'h1000 || address >= 16'h3000) return 0;
      slice = (address - 16'h1000) / 16'h400;
      local_address = (address - 16'h1000) % 16'h400;
      if (local_address >= 16'h100) return 0;
      if (local_address % 2 == 0) begin
        staged[slice] = data;
        return 0;
      end
      return write_row(slice, local_address / 2, data[9:0]);
    endfunction

    function void word(logic [39:0] tag, logic [63:0] llr);
      int slice;
      int row;
      int offset;
      int address;
      int weight;
      int energy;
      logic [63:0] old_word;
      logic [63:0] new_word;
      slice = int'(tag[9:7]);
      row = int'(tag[6:0]);
      offset = int'(tag[17:10]);
      weight = int'(tag[29:23]);
      if (rows[slice][row].state != OPEN) begin
        drop_closed[slice]++;
        return;
      end
      if (offset >= rows[slice][row].length) begin
        drop_offset[slice]++;
        return;
      end
      if (!rows[slice][row].hop_mask[tag[18]]) begin
        drop_hop[slice]++;
        return;
      end
      address = (rows[slice][row].base + offset) % WORDS;
      old_word = memory[slice][address];
      energy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int weighted;
        weighted = weigh(llr[8*lane +: 8], weight);
        energy += weighted * weighted;
        new_word[8*lane +: 8] = 8'(sat8(int'($signed(old_word[8*lane +: 8])) + weighted));
      end
      memory[slice][address] = new_word;
      rows[slice][row].energy = cap24(longint'(rows[slice][row].energy) + (energy >> 6));
      rows[slice][row].noise = cap24(longint'(rows[slice][row].noise) + ((int'(tag[39:30]) * weight) >> 6));
      if (tag[22]) repetition_event(slice, row, int'(tag[21:19]), int'(tag[18]));
    endfunction

    function void repetition_event(int slice, int row, int rep, int hop);
      int mask;
      int bits_before;
      int bits_after;
      mask = rows[slice][row].hop_mask;
      bits_before = (rows[slice][row].received >> (2 * rep)) & 3;
      rows[slice][row].received |= 1 << (2 * rep + hop);
      bits_after = (rows[slice][row].received >> (2 * rep)) & 3;
      if ((bits_before & mask) != mask && (bits_after & mask) == mask) rows[slice][row].reps_received++;
      if (rows[slice][row].state == OPEN && rows[slice][row].reps_received == rows[slice][row].reps_expected)
        complete(slice, row, 1'b0);
    endfunction

    function scb_packet build_packet(int slice, int row, row_t state, bit timeout);
      scb_packet packet;
      beat_t beat;
      packet = new(slice);
      beat = '0;
      beat[6:0] = row[6:0];
      beat[9:7] = slice[2:0];
      beat[18:10] = state.length[8:0];
      beat[22:19] = state.reps_received[3:0];
      beat[38:23] = state.received[15:0];
      beat[39] = timeout;
      beat[64] = 1'b1;
      beat[66] = 1'b1;
      beat[69:67] = slice[2:0];
      packet.beats.push_back(beat);
      beat = '0;
      beat[23:0] = state.energy[23:0];
      beat[47:24] = state.noise[23:0];
      beat[66] = 1'b1;
      beat[69:67] = slice[2:0];
      packet.beats.push_back(beat);
      for (int offset = 0; offset < state.length; offset++) begin
        beat = '0;
        beat[63:0] = memory[slice][(state.base + offset) % WORDS];
        beat[65] = (offset == state.length - 1);
        beat[69:67] = slice[2:0];
        packet.beats.push_back(beat);
      end
      return packet;
    endfunction

    function void complete(int slice, int row, bit timeout);
      scb_expect entry;
      entry = new();
      entry.occasion = slice * ROWS + row;
      entry.choices.push_back(build_packet(slice, row, rows[slice][row], timeout));
      pending.push_back(entry);
      for (int offset = 0; offset < rows[slice][row].length; offset++)
        memory[slice][(rows[slice][row].base + offset) % WORDS] = '0;
      rows[slice][row].timeout = timeout;
      rows[slice][row].state = IDLE;
      if (timeout) timeout_count[slice]++;
      else done_count[slice]++;
    endfunction

    function void strobe();
      slot = (slot + 1) % SLOTS;
      for (int s = 0; s < SLICES; s++)
        for (int r = 0; r < ROWS; r++)
          if (rows[s][r].state == OPEN && reached(slot, rows[s][r].deadline)) complete(s, r, 1'b1);
    endfunction

    // March C- leaves every row idle and every memory zero.
    function void bist();
      clear_rows();
    endfunction

    function bit compare(scb_packet expected, beat_t beats[$], output string why);
      if (expected.beats.size() != beats.size()) begin
        why = $sformatf("%0d beats, expected %0d", beats.size(), expected.beats.size());
        return 0;
      end
      foreach (beats[i]) begin
        if (beats[i] !== expected.beats[i]) begin
          why = $sformatf("beat %0d is %s, expected %s", i, beat_text(beats[i]), beat_text(expected.beats[i]));
          return 0;
        end
      end
      why = "";
      return 1;
    endfunction

    function void match(beat_t beats[$], int port);
      int occasion;
      string why;
      string first_why;
      occasion = int'(beats[0][9:0]);
      foreach (pending[i]) begin
        if (pending[i].occasion == occasion) begin
          foreach (pending[i].choices[k]) begin
            if (compare(pending[i].choices[k], beats, why)) begin
              done_count[occasion / ROWS] += pending[i].choices[k].done_delta;
              timeout_count[occasion / ROWS] += pending[i].choices[k].timeout_delta;
              drop_closed[occasion / ROWS] += pending[i].choices[k].closed_delta;
              pending.delete(i);
              matched++;
              return;
            end
            if (k == 0) first_why = why;
          end
          fail($sformatf("dec%0d packet of slice %0d row %0d: %s", port, occasion / ROWS, occasion % ROWS, first_why));
          pending.delete(i);
          return;
        end
      end
      fail($sformatf("dec%0d unexpected packet of slice %0d row %0d: %s", port, occasion / ROWS, occasion % ROWS,
                     beat_text(beats[0])));
    endfunction

    function int find_pending(int slice, int row);
      foreach (pending[i]) if (pending[i].occasion == slice * ROWS + row) return i;
      return -1;
    endfunction
  endclass

  scb_model model;

endpackage

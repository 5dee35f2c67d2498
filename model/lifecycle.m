-- Occasion lifecycle and register handshake of one slice, at message level.

-- Scale: 2 rows, repetitions 0 and 1, 2 hops (hop mask 3), deadlines in the
-- current or the next slot on a slot counter modulo 4, a 2-entry event FIFO,
-- and budgets of 2 register accesses, 2 words, 2 strobes and one reset of
-- each domain. Every word is the last word of its repetition and hop, the
-- worst case for the event FIFO, and a row expects one repetition, so that
-- two words can complete it. Left out: bank data and metric values (a word
-- count per row stands for them), register reads, drop counters, the drain
-- beats and the top's output arbitration. Larger budgets ran past five
-- minutes.

const
  ROWS: 2;
  REPS: 2;
  HOPS: 2;
  SLOTS: 4;
  HALF: 2;             -- reached when (slot - deadline - 1) mod SLOTS < HALF
  EVENT_DEPTH: 2;
  WORDS: 2;
  ACCESSES: 2;
  STROBES: 2;
  IDS: 4;
  EXPECTED: 1;         -- repetitions expected per row

type
  row_t: 0..ROWS-1;
  rep_t: 0..REPS-1;
  hop_t: 0..HOPS-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  bits_t: array [rep_t] of array [hop_t] of boolean;

  row_state_t: enum { IDLE, OPEN, COMPLETE, DRAINING };

  row_rec: record
    state: row_state_t;
    map_open: boolean;
    expire: boolean;
    deadline: slot_t;
    reps_expected: 1..REPS;
    reps_received: 0..REPS;
    received: bits_t;
    timeout: boolean;
    words: 0..WORDS;     -- metric updates applied
  end;

  event_rec: record
    row: row_t;
    rep: rep_t;
    hop: hop_t;
  end;

  access_kind_t: enum { ROW_WRITE, BIST_START };
  access_rec: record
    kind: access_kind_t;
    row: row_t;
    reps: 1..REPS;
    deadline: slot_t;
    id: id_t;
  end;

  host_t: enum { HOST_IDLE, HOST_REQ, HOST_DROP };
  front_t: enum { FRONT_IDLE, FRONT_WAIT_CORE, FRONT_RESET_CHECK, FRONT_ACK };
  core_t: enum { CORE_IDLE, CORE_BUSY, CORE_DONE };

var
  -- TIMELINE
  rows: array [row_t] of row_rec;
  slot: slot_t;
  scan_row: 0..ROWS;           -- ROWS when no scan runs
  bist_running: boolean;
  draining: boolean;

  -- WORD PATH: WORDS PAST THE MAP, THEN THE EVENT FIFO
  pipe: array [0..EVENT_DEPTH-1] of event_rec;
  pipe_count: 0..EVENT_DEPTH;
  events: array [0..EVENT_DEPTH-1] of event_rec;
  event_count: 0..EVENT_DEPTH;

  -- REGISTER PORT, CLK_REG SIDE
  host: host_t;
  host_access: access_rec;
  rp_ack: boolean;
  front: front_t;
  front_access: access_rec;
  request_level: boolean;
  done_seen: boolean;          -- synchronized done
  done_known: boolean;         -- synchronizer sampled since the register reset
  taken_seen: boolean;         -- synchronized taken
  taken_known: boolean;        -- synchronizer sampled since the register reset
  core_down_seen: boolean;     -- front end has seen the core in reset
  aborted: boolean;
  register_reset: boolean;

  -- REGISTER PORT, CORE SIDE
  core: core_t;
  core_access: access_rec;
  request_seen: boolean;       -- synchronized request
  request_known: boolean;      -- synchronizer sampled since the core reset
  armed: boolean;              -- a low request seen since the last take or reset
  done_level: boolean;
  done_id: id_t;               -- ghost: access of the last done
  taken_level: boolean;        -- no core reset; falls with the request
  core_reset: boolean;

  -- BUDGETS AND GHOSTS
  words_left: 0..WORDS;
  accesses_left: 0..ACCESSES;
  strobes_left: 0..STROBES;
  core_resets_left: 0..1;
  register_resets_left: 0..1;
  next_id: id_t;
  last_taken: id_t;
  accepted: array [row_t] of bits_t;        -- last words past the map
  accepted_words: array [row_t] of 0..WORDS;
  packets: array [row_t] of 0..1;           -- packets of the current occasion


-- FUNCTIONS

function late(s: slot_t; d: slot_t): boolean;
begin
  return (s + 2 * SLOTS - d - 1) % SLOTS < HALF;
end;

function full_reps(b: bits_t): 0..REPS;
var n: 0..REPS;
begin
  n := 0;
  for r: rep_t do
    if b[r][0] & b[r][1] then n := n + 1; end;
  end;
  return n;
end;

function row_in_pipe(r: row_t): boolean;
begin
  for i := 0 to EVENT_DEPTH-1 do
    if i < pipe_count & pipe[i].row = r then return true; end;
  end;
  for i := 0 to EVENT_DEPTH-1 do
    if i < event_count & events[i].row = r then return true; end;
  end;
  return false;
end;

function slice_idle(): boolean;
begin
  for r: row_t do
    if rows[r].state != IDLE then return false; end;
  end;
  return pipe_count = 0 & event_count = 0 & !draining;
end;

procedure clear_row(r: row_t);
begin
  undefine rows[r];
  rows[r].state := IDLE;
  rows[r].map_open := false;
  rows[r].expire := false;
  undefine accepted[r];
  accepted_words[r] := 0;
  packets[r] := 0;
end;

procedure clear_bits(var b: bits_t);
begin
  for r: rep_t do
    for h: hop_t do b[r][h] := false; end;
  end;
end;

procedure complete(r: row_t; by_timeout: boolean);
begin
  assert rows[r].state = OPEN "completion of a row that is not open";
  rows[r].state := COMPLETE;
  rows[r].map_open := false;
  rows[r].expire := false;
  rows[r].timeout := by_timeout;
end;

procedure reset_core();
begin
  for r: row_t do clear_row(r); end;
  slot := 0;
  scan_row := ROWS;
  bist_running := false;
  draining := false;
  undefine pipe;
  pipe_count := 0;
  undefine events;
  event_count := 0;
  core := CORE_IDLE;
  undefine core_access;
  request_seen := false;
  request_known := false;
  armed := false;
  done_level := false;
end;

-- The core performs an access when it holds the context table.
procedure perform(a: access_rec);
begin
  if a.kind = BIST_START then
    if slice_idle() & !bist_running then bist_running := true; end;
  elsif !bist_running & rows[a.row].state = IDLE & !late(slot, a.deadline) then
    rows[a.row].state := OPEN;
    rows[a.row].map_open := true;
    rows[a.row].expire := a.deadline = slot;
    rows[a.row].deadline := a.deadline;
    rows[a.row].reps_expected := a.reps;
    rows[a.row].reps_received := 0;
    clear_bits(rows[a.row].received);
    rows[a.row].timeout := false;
    rows[a.row].words := 0;
    clear_bits(accepted[a.row]);
    accepted_words[a.row] := 0;
    packets[a.row] := 0;
  end;
end;

function quiescent(): boolean;
begin
  for r: row_t do
    if rows[r].state = COMPLETE | rows[r].state = DRAINING then return false; end;
  end;
  return host = HOST_IDLE & front = FRONT_IDLE & !rp_ack & core = CORE_IDLE & !done_level
       & pipe_count = 0 & event_count = 0 & scan_row = ROWS & !bist_running
       & !core_reset & !register_reset;
end;


-- START

startstate
begin
  reset_core();
  core_reset := false;
  host := HOST_IDLE;
  undefine host_access;
  rp_ack := false;
  front := FRONT_IDLE;
  undefine front_access;
  request_level := false;
  done_seen := false;
  done_known := true;
  taken_level := false;
  taken_seen := false;
  taken_known := true;
  core_down_seen := false;
  aborted := false;
  register_reset := false;
  request_known := true;
  armed := true;
  words_left := WORDS;
  accesses_left := ACCESSES;
  strobes_left := STROBES;
  core_resets_left := 1;
  register_resets_left := 1;
  undefine done_id;
  next_id := 0;
  last_taken := IDS - 1;
end;


-- HOST

ruleset r: row_t; ahead: 0..2 do
rule "host writes a row"
  host = HOST_IDLE & !rp_ack & accesses_left > 0 & !register_reset
==>
begin
  host_access.kind := ROW_WRITE;
  host_access.row := r;
  host_access.reps := EXPECTED;
  host_access.deadline := (slot + ahead + SLOTS - 1) % SLOTS;   -- ahead 0 is already late
  host_access.id := next_id;
  next_id := (next_id + 1) % IDS;
  host := HOST_REQ;
  accesses_left := accesses_left - 1;
end;
endruleset;

rule "host starts BIST"
  host = HOST_IDLE & !rp_ack & accesses_left > 0 & !register_reset
==>
begin
  undefine host_access;
  host_access.kind := BIST_START;
  host_access.id := next_id;
  next_id := (next_id + 1) % IDS;
  host := HOST_REQ;
  accesses_left := accesses_left - 1;
end;

rule "host sees the acknowledge"
  host = HOST_REQ & rp_ack
==>
begin
  host := HOST_DROP;
end;

rule "host sees the acknowledge low"
  host = HOST_DROP & !rp_ack
==>
begin
  host := HOST_IDLE;
  undefine host_access;
end;


-- FRONT END

-- The front end starts a core access only when the done and taken levels of
-- any earlier access have fallen and the core is out of reset and clearing.
-- An access keeps the identity that the host gave it, also when it is
-- withdrawn and started again.
function core_free(): boolean;
begin
  return done_known & !done_seen & taken_known & !taken_seen & !core_down_seen;
end;

rule "front end starts a core access"
  front = FRONT_IDLE & host = HOST_REQ & !rp_ack & !register_reset & core_free()
==>
begin
  front_access := host_access;
  request_level := true;
  front := FRONT_WAIT_CORE;
end;

rule "front end sees done"
  front = FRONT_WAIT_CORE & !core_down_seen & done_known & done_seen & !register_reset
==>
begin
  assert done_id = front_access.id "done paired with another access";
  request_level := false;
  rp_ack := true;
  front := FRONT_ACK;
end;

rule "front end sees the host drop its request"
  front = FRONT_ACK & host = HOST_DROP
==>
begin
  rp_ack := false;
  undefine front_access;
  front := FRONT_IDLE;
end;

rule "front end sees the core in reset"
  core_reset & !core_down_seen & !register_reset
==>
begin
  core_down_seen := true;
end;

rule "front end sees a core reset during an access"
  front = FRONT_WAIT_CORE & core_down_seen & !register_reset
==>
begin
  front := FRONT_RESET_CHECK;
end;

-- The taken level never rises later than the core's reset level, and the
-- front end reads it one clk_reg cycle after it has seen that reset, which
-- covers the one edge by which its synchronizer may lag. Here the read waits
-- until the synchronizer carries the current level, which stays constant
-- while the core is in reset and the request is high.
rule "front end reads taken"
  front = FRONT_RESET_CHECK & taken_known & taken_seen = taken_level & !register_reset
==>
begin
  request_level := false;
  if taken_seen then
    assert last_taken = front_access.id "untaken access aborted";
    rp_ack := true;
    aborted := true;
    front := FRONT_ACK;
  else
    assert last_taken != front_access.id "taken access withdrawn";
    front := FRONT_IDLE;
  end;
end;

rule "front end sees the core out of reset"
  !core_reset & core_down_seen & !register_reset
==>
begin
  core_down_seen := false;
end;

-- The core raises taken two core cycles before done, and every crossing to
-- clk_reg arrives within one core period, so a clk_reg edge that samples done
-- high also samples taken at its level of that time.
rule "done crosses to clk_reg"
  !register_reset & (!done_known | done_seen != done_level)
==>
begin
  done_seen := done_level;
  done_known := true;
  if done_level then
    taken_seen := taken_level;
    taken_known := true;
  end;
end;

rule "taken crosses to clk_reg"
  !register_reset & (!taken_known | taken_seen != taken_level)
==>
begin
  taken_seen := taken_level;
  taken_known := true;
end;


-- CORE REGISTER SLAVE

rule "request crosses to clk_core"
  !request_known | request_seen != request_level
==>
begin
  request_seen := request_level;
  request_known := true;
  if !request_level then
    armed := true;
    taken_level := false;
  end;
end;

rule "core takes a request"
  core = CORE_IDLE & armed & request_known & request_seen & !core_reset
==>
begin
  assert front_access.id != last_taken "request replayed";
  last_taken := front_access.id;
  core_access := front_access;
  armed := false;
  taken_level := true;
  core := CORE_BUSY;
end;

-- A request level that fell while the access ran means the register side
-- was reset. The core finishes the access without raising done.
rule "core performs the access"
  core = CORE_BUSY & !core_reset
==>
begin
  perform(core_access);
  if armed then
    core := CORE_IDLE;
  else
    done_level := true;
    done_id := core_access.id;
    core := CORE_DONE;
  end;
  undefine core_access;
end;

rule "core sees the request low"
  core = CORE_DONE & request_known & !request_seen & !core_reset
==>
begin
  done_level := false;
  core := CORE_IDLE;
end;


-- WORDS

ruleset r: row_t; rep: rep_t; hop: hop_t do
rule "word reaches the map"
  words_left > 0 & !core_reset & !bist_running
  & (!rows[r].map_open | event_count + pipe_count < EVENT_DEPTH)
==>
begin
  words_left := words_left - 1;
  if rows[r].map_open then
    assert !late(slot, rows[r].deadline) "word accepted after its deadline slot";
    pipe[pipe_count].row := r;
    pipe[pipe_count].rep := rep;
    pipe[pipe_count].hop := hop;
    pipe_count := pipe_count + 1;
    accepted[r][rep][hop] := true;
    accepted_words[r] := accepted_words[r] + 1;
  end;
end;
endruleset;

rule "word reaches write-back"
  pipe_count > 0 & !core_reset
==>
begin
  rows[pipe[0].row].words := rows[pipe[0].row].words + 1;
  events[event_count] := pipe[0];
  event_count := event_count + 1;
  for i := 0 to EVENT_DEPTH-2 do
    if i + 1 < pipe_count then pipe[i] := pipe[i+1]; end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

rule "timeline applies an event"
  event_count > 0 & !core_reset
==>
var e: event_rec; before: 0..REPS;
begin
  e := events[0];
  for i := 0 to EVENT_DEPTH-2 do
    if i + 1 < event_count then events[i] := events[i+1]; end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];

  assert rows[e.row].state != IDLE "event for an idle row";
  before := full_reps(rows[e.row].received);
  rows[e.row].received[e.rep][e.hop] := true;
  if full_reps(rows[e.row].received) > before then
    rows[e.row].reps_received := rows[e.row].reps_received + 1;
  end;
  if rows[e.row].state = OPEN & rows[e.row].reps_received = rows[e.row].reps_expected then
    complete(e.row, false);
  end;
end;


-- SLOT STROBE AND SCAN

rule "slot strobe"
  strobes_left > 0 & scan_row = ROWS & !core_reset
==>
begin
  strobes_left := strobes_left - 1;
  slot := (slot + 1) % SLOTS;
  for r: row_t do
    if rows[r].expire then rows[r].map_open := false; end;
    rows[r].expire := false;
  end;
  scan_row := 0;
end;

rule "scan visits a row"
  scan_row < ROWS & !core_reset
==>
begin
  if rows[scan_row].state = OPEN then
    if late(slot, rows[scan_row].deadline) then
      complete(scan_row, true);
    elsif rows[scan_row].deadline = slot then
      rows[scan_row].expire := true;
    end;
  end;
  scan_row := scan_row + 1;
end;


-- DRAIN

ruleset r: row_t do
rule "drain starts"
  rows[r].state = COMPLETE & !draining & !row_in_pipe(r) & !core_reset
==>
begin
  assert !rows[r].map_open "drain of an open row";
  assert rows[r].words = accepted_words[r] "drain before the metrics of its row";
  assert rows[r].received = accepted[r] "drain before the events of its row";
  rows[r].state := DRAINING;
  draining := true;
end;

rule "last beat leaves"
  rows[r].state = DRAINING & !core_reset
==>
begin
  assert packets[r] = 0 "second packet for one occasion";
  assert rows[r].reps_received = full_reps(rows[r].received) "header count differs from the events";
  assert rows[r].timeout | rows[r].reps_received >= rows[r].reps_expected "early packet";
  assert !rows[r].timeout | late(slot, rows[r].deadline) "timeout before the deadline";
  packets[r] := 1;
  rows[r].state := IDLE;
  draining := false;
end;
endruleset;


-- BIST

rule "BIST finishes"
  bist_running & !core_reset
==>
begin
  bist_running := false;
end;


-- RESETS

rule "core reset"
  core_resets_left > 0 & !core_reset
==>
begin
  core_resets_left := 0;
  reset_core();
  core_reset := true;
end;

-- The core stays in reset and clearing far longer than the front end takes
-- to see it, read taken and lower its request, and its request synchronizer
-- runs while the memories clear, so it leaves only after it has sampled that
-- low level.
rule "core leaves reset"
  core_reset & core_down_seen & !request_level & request_known & !request_seen
==>
begin
  core_reset := false;
end;

-- The address and data registers of the front end keep their values, because
-- the core may still take the abandoned request from them after this reset.
rule "register reset"
  register_resets_left > 0 & !register_reset
==>
begin
  register_resets_left := 0;
  register_reset := true;
  host := HOST_IDLE;
  undefine host_access;
  rp_ack := false;
  front := FRONT_IDLE;
  request_level := false;
  done_known := false;
  undefine done_seen;
  taken_known := false;
  undefine taken_seen;
  core_down_seen := false;
  aborted := false;
end;

-- A register reset lasts longer than the core needs to see the request low.
rule "register reset ends"
  register_reset & (core_reset | (request_known & !request_seen))
==>
begin
  register_reset := false;
end;


-- PROPERTIES

invariant "no row open during BIST"
  bist_running -> forall r: row_t do rows[r].state = IDLE end;

invariant "acknowledge only for a request"
  rp_ack -> host = HOST_REQ | host = HOST_DROP;

-- Every run ends, because each budget is finite. This rule marks the end
-- states that are allowed, so that any other state without a move is
-- reported as stuck.
rule "quiescent"
  quiescent()
==>
begin
end;

-- Combine pipeline of one slice, one rule per core clock edge.

-- Scale: 2 banks, 4 addresses, 2 occasions of 2 words, values 0..3
-- saturating at 3, a 2-entry event FIFO and 3 words in all. Occasion 0 holds
-- addresses 0 and 1 (banks 0 and 1), occasion 1 holds addresses 2 and 3
-- (both bank 0), so every bank conflict, forwarding distance and drain
-- overlap of the full slice can occur.
-- Left out: weights and lanes (every word adds 1), the metric arithmetic
-- (a count per occasion), drops other than closed rows, BIST, reopening a
-- drained row, and the slot number (a strobe expires one occasion, and the
-- scan completes it at a later edge when no event takes the table).

const
  ADDRESSES: 4;
  BANKS: 2;
  OCCASIONS: 2;
  LENGTH: 2;           -- words per occasion
  TOP: 3;              -- saturation value
  WORDS: 3;            -- words the source may offer
  EVENT_DEPTH: 2;
  HISTORY: 3;          -- distances 3..5

type
  occasion_t: 0..OCCASIONS-1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..TOP;
  count_t: 0..WORDS;
  offset_t: 0..LENGTH-1;

  word_t: record
    valid: boolean;
    occasion: occasion_t;
    address: address_t;
    last: boolean;
    reads: boolean;    -- no older word of this address in flight at the map
    expect: value_t;   -- ghost: the old value this word must add to
    have: boolean;     -- select found an old value
    data: value_t;     -- read data, old value, or the sum
  end;

  entry_t: record
    valid: boolean;
    address: address_t;
    data: value_t;
  end;

  drain_t: enum { DRAIN_IDLE, DRAIN_READ, DRAIN_CLEAR };

var
  -- PIPELINE REGISTERS
  head: word_t;        -- slice FIFO head (E4)
  map: word_t;         -- E5
  read: word_t;        -- E6, bank samples the read
  capture: word_t;     -- E7
  choose: word_t;      -- E8, select
  writeback: word_t;   -- E9
  deferred: word_t;
  history: array [0..HISTORY-1] of entry_t;

  -- BANKS
  memory: array [address_t] of value_t;

  -- OCCASION MAP AND TIMELINE
  open: array [occasion_t] of boolean;        -- map entry
  row_open: array [occasion_t] of boolean;    -- context row state open
  timed: array [occasion_t] of boolean;       -- expired, waits for the scan
  pending: array [occasion_t] of boolean;
  events: array [occasion_t] of 0..3;
  metric: array [occasion_t] of count_t;
  event_fifo: array [0..EVENT_DEPTH-1] of occasion_t;
  event_count: 0..EVENT_DEPTH;
  reserved: 0..EVENT_DEPTH;
  query_busy: array [occasion_t] of boolean;   -- registered

  -- DRAIN ENGINE
  drain: drain_t;
  drain_occasion: occasion_t;
  drain_offset: offset_t;

  -- SOURCE AND GHOSTS
  offered: count_t;
  issued: array [address_t] of count_t;   -- accepted words per address
  accepted: array [occasion_t] of count_t;


-- FUNCTIONS

-- Bank 0 holds three addresses. With only two, a read that would meet the
-- deferred write always shares its address with a word in flight and skips
-- the bank, so the stall ahead of the deferred write could never be needed.
function bank(a: address_t): 0..BANKS-1;
begin
  if a = 1 then return 1; end;
  return 0;
end;

function saturate(v: 0..8): value_t;
begin
  if v > TOP then return TOP; end;
  return v;
end;

function base(o: occasion_t): address_t;
begin
  if o = 0 then return 0; end;
  return 2;
end;

function needed(o: occasion_t): 1..2;
begin
  if o = 0 then return 2; end;
  return 1;
end;

function hits(w: word_t; a: address_t): boolean;
begin
  return w.valid & w.address = a;
end;

function owns(w: word_t; o: occasion_t): boolean;
begin
  return w.valid & w.occasion = o;
end;

function in_flight(o: occasion_t): boolean;
begin
  return owns(map, o) | owns(read, o) | owns(capture, o) | owns(choose, o) | owns(writeback, o);
end;

function queued(o: occasion_t): boolean;
begin
  for i := 0 to EVENT_DEPTH-1 do
    if i < event_count & event_fifo[i] = o then return true; end;
  end;
  return false;
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function quiescent(): boolean;
begin
  return !head.valid & !map.valid & !read.valid & !capture.valid & !choose.valid
       & !writeback.valid & !deferred.valid & event_count = 0 & drain = DRAIN_IDLE
       & !pending[0] & !pending[1];
end;


-- START

startstate
begin
  clear_word(head);
  clear_word(map);
  clear_word(read);
  clear_word(capture);
  clear_word(choose);
  clear_word(writeback);
  clear_word(deferred);
  for i := 0 to HISTORY-1 do clear_entry(history[i]); end;
  for a: address_t do memory[a] := 0; issued[a] := 0; end;
  for o: occasion_t do
    open[o] := true;
    row_open[o] := true;
    timed[o] := false;
    pending[o] := false;
    events[o] := 0;
    metric[o] := 0;
    accepted[o] := 0;
    query_busy[o] := false;
  end;
  undefine event_fifo;
  event_count := 0;
  reserved := 0;
  drain := DRAIN_IDLE;
  undefine drain_occasion;
  undefine drain_offset;
  offered := 0;
end;


-- CLOCK EDGE

ruleset source_occasion: occasion_t; source_offset: offset_t; source_last: boolean;
        source_valid: boolean; pop: boolean; strobe: 0..OCCASIONS do
rule "edge"
  (!source_valid | offered < WORDS)
  & (source_valid | (source_occasion = 0 & source_offset = 0 & !source_last))
  & (strobe = OCCASIONS | (open[strobe] & !timed[strobe]))
==>
var
  uses: array [0..BANKS-1] of 0..4;
  next_map, next_read, next_capture, next_choose, next_writeback, next_deferred: word_t;
  next_history: array [0..HISTORY-1] of entry_t;
  next_busy: array [occasion_t] of boolean;
  will_defer: boolean;
  old: value_t;
  found: boolean;
  a: address_t;
  o: occasion_t;
begin
  for b := 0 to BANKS-1 do uses[b] := 0; end;
  clear_word(next_map);
  clear_word(next_read);
  clear_word(next_deferred);

  for p: occasion_t do
    next_busy[p] := in_flight(p) | queued(p);
  end;

  -- BANK READ FOR THE MAP WORD
  next_read := map;
  if map.valid & map.reads then
    uses[bank(map.address)] := uses[bank(map.address)] + 1;
    next_read.data := memory[map.address];
  end;

  -- DEFERRED WRITE FIRST
  if deferred.valid then
    uses[bank(deferred.address)] := uses[bank(deferred.address)] + 1;
    memory[deferred.address] := deferred.data;
  end;

  -- WRITE-BACK, DEFERRED ON A CONFLICT
  if writeback.valid then
    if uses[bank(writeback.address)] > 0 then
      next_deferred := writeback;
    else
      uses[bank(writeback.address)] := uses[bank(writeback.address)] + 1;
      memory[writeback.address] := writeback.data;
    end;
    metric[writeback.occasion] := metric[writeback.occasion] + 1;
  end;

  -- DRAIN READ AND CLEAR, LOWEST PRIORITY
  if drain = DRAIN_IDLE then
    for p: occasion_t do
      if drain = DRAIN_IDLE & pending[p] & !query_busy[p] then
        assert !open[p] & !row_open[p] "drain of an open row";
        assert metric[p] = accepted[p] "drain before the metrics of its row are applied";
        drain := DRAIN_READ;
        drain_occasion := p;
        drain_offset := 0;
      end;
    end;
  elsif drain = DRAIN_READ | drain = DRAIN_CLEAR then
    a := base(drain_occasion) + drain_offset;
    if uses[bank(a)] = 0 then
      uses[bank(a)] := uses[bank(a)] + 1;
      assert !in_flight(drain_occasion) & !owns(deferred, drain_occasion) "drain meets a word of its row";
      if drain = DRAIN_READ then
        assert memory[a] = saturate(issued[a]) "drained value differs from the accepted words";
        drain := DRAIN_CLEAR;
      else
        memory[a] := 0;
        issued[a] := 0;
        if drain_offset + 1 < LENGTH then
          drain_offset := drain_offset + 1;
          drain := DRAIN_READ;
        else
          pending[drain_occasion] := false;
          drain := DRAIN_IDLE;
          undefine drain_occasion;
          undefine drain_offset;
        end;
      end;
    end;
  end;

  for b := 0 to BANKS-1 do
    assert uses[b] <= 1 "two operations on one bank in one edge";
  end;

  -- CAPTURE
  next_capture := read;

  -- SELECT: HISTORY AND DEFERRED WRITE, YOUNGEST FIRST
  next_choose := capture;
  if capture.valid then
    if capture.reads then
      next_choose.have := true;
    else
      found := false;
      if hits(writeback, capture.address) then
        found := true;
        old := writeback.data;
      end;
      for i := 0 to HISTORY-1 do
        if !found & history[i].valid & history[i].address = capture.address then
          found := true;
          old := history[i].data;
        end;
      end;
      if !found & hits(deferred, capture.address) then
        found := true;
        old := deferred.data;
      end;
      next_choose.have := found;
      if found then next_choose.data := old; else undefine next_choose.data; end;
    end;
  end;

  -- COMBINE, DISTANCE ONE FROM THE WRITE-BACK REGISTER
  next_writeback := choose;
  if choose.valid then
    if hits(writeback, choose.address) then
      old := writeback.data;
    else
      assert choose.have "no source for the old value";
      old := choose.data;
    end;
    assert old = choose.expect "old value misses a write of the same address";
    next_writeback.data := saturate(old + 1);
    if choose.last then
      assert event_count < EVENT_DEPTH & reserved > 0 "event without a reserved entry";
      event_fifo[event_count] := choose.occasion;
      event_count := event_count + 1;
      reserved := reserved - 1;
    end;
  end;

  -- HISTORY
  next_history[0].valid := writeback.valid;
  if writeback.valid then
    next_history[0].address := writeback.address;
    next_history[0].data := writeback.data;
  else
    clear_entry(next_history[0]);
  end;
  for i := 1 to HISTORY-1 do
    next_history[i] := history[i-1];
  end;

  -- MAP STAGE
  will_defer := writeback.valid
    & ((map.valid & map.reads & bank(map.address) = bank(writeback.address))
       | (deferred.valid & bank(deferred.address) = bank(writeback.address)));
  if head.valid then
    o := head.occasion;
    a := head.address;
    if !open[o] then
      clear_word(head);
    else
      next_map := head;
      next_map.reads := !(hits(map, a) | hits(read, a) | hits(capture, a) | hits(choose, a)
                          | hits(writeback, a));
      if (head.last & event_count + reserved >= EVENT_DEPTH)
         | (next_map.reads & will_defer & bank(a) = bank(writeback.address)) then
        clear_word(next_map);
      else
        next_map.expect := saturate(issued[a]);
        issued[a] := issued[a] + 1;
        accepted[o] := accepted[o] + 1;
        if head.last then reserved := reserved + 1; end;
        clear_word(head);
      end;
    end;
  end;

  -- TIMELINE: EVENTS AHEAD OF THE SCAN
  if pop & event_count > 0 then
    o := event_fifo[0];
    for i := 0 to EVENT_DEPTH-2 do
      if i + 1 < event_count then event_fifo[i] := event_fifo[i+1]; end;
    end;
    event_count := event_count - 1;
    undefine event_fifo[event_count];
    if events[o] < 3 then events[o] := events[o] + 1; end;
    if row_open[o] & events[o] = needed(o) then
      open[o] := false;
      row_open[o] := false;
      pending[o] := true;
    end;
  else
    for p: occasion_t do
      if timed[p] & row_open[p] then
        row_open[p] := false;
        pending[p] := true;
      end;
    end;
  end;

  -- SLOT STROBE: EXPIRE ONE MAP ENTRY, THE SCAN COMPLETES IT LATER
  if strobe < OCCASIONS then
    open[strobe] := false;
    timed[strobe] := true;
  end;

  -- SOURCE
  if !head.valid & source_valid then
    head.valid := true;
    head.occasion := source_occasion;
    head.address := base(source_occasion) + source_offset;
    head.last := source_last;
    offered := offered + 1;
  end;

  map := next_map;
  read := next_read;
  capture := next_capture;
  choose := next_choose;
  writeback := next_writeback;
  deferred := next_deferred;
  history := next_history;
  query_busy := next_busy;
end;
endruleset;


-- PROPERTIES

invariant "every accepted word is in its bank once the pipeline is empty"
  quiescent() -> forall a: address_t do memory[a] = saturate(issued[a]) end;

liveness "the pipeline always empties" quiescent();

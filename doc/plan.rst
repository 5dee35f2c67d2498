=================
Junagadh-SCB plan
=================

Junagadh-SCB is the PUCCH soft-combining buffer of the uplink baseband. The
demappers send soft bits (LLRs) of overlapping slots, repetitions and both hop
halves. The block weights them, adds them per occasion into SRAM, keeps an
energy and a noise metric per occasion, and sends each occasion to the UCI
decoders as one packet when all its repetitions are in or its deadline slot
has passed.

We build it in ASAP7 for 1.4 GHz (``clk_core``, period 714 ps) as eight
hardened slices (``scb_slice``, instances ``u_slice0`` to ``u_slice7``) around
a spine of top logic (``scb_top``). Each slice owns 128 occasions, eight bank
macros and one context macro, so the block holds 72 SRAM macros. Memory BIST
covers the macros and full scan covers the logic.

The ports, registers, packet format and bit-exact arithmetic are given in
*Junagadh-SCB interface*. This document gives the structure behind them and
derives the sizes and margins that the floorplan and constraints use.

Data flow
=========

Top ingress
-----------

Four valid/ready ports (``ing0_`` to ``ing3_``) each carry one word per cycle,
eight signed 8-bit LLRs and a 40-bit tag. Bits 9:7 of the tag select the slice
and bits 6:0 the occasion row within it. Each port has a two-entry skid
buffer, so ``ingN_ready`` is a register output.

The ingress switch at the west end of the spine keeps one credit counter per
slice. Every cycle a round-robin arbiter per slice picks at most one port
whose head word targets that slice while the slice has a credit. At most one
word per slice and one per port leave the switch each cycle. The four port
buses run east along the spine as a broadcast. Columns 0 and 1 take them
straight from the switch and columns 2 and 3 from a register stage midway
along the spine, and every slice has a port register on the spine side.
Credits return over their own pipelined path.

Sustained throughput
--------------------

A slice takes one word per cycle, so two ports that feed one slice share that
word. The block sustains four words per cycle when the four ports carry
occasions of four different slices at a time. Software chooses the slice of
every occasion (bits 9:7 of its number) and is expected to spread the
occasions it receives at one time over the slices in this way.

The rate also assumes repetition-hops of at least four words, because a
slice applies at most one repetition event per four cycles (see "Timeline").
Shorter hops slow their own slice and lose nothing.

Only the head of each skid buffer competes, so traffic whose slice is random
per word blocks behind the head. The workload run measures both cases over at
least 2,000 cycles, with the four ports offering a word every cycle and lengths
that include 12 and 20 words. Only the figure for occasions spread over four
slices at a time is held to four words per cycle, and the random figure is
reported.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Traffic
     - Words per cycle
     - Held to
   * - four ports, occasions of four different slices at a time
     - 4.000
     - 4
   * - random slice per word over eight slices
     - 3.246
     - reported

Slice word path
---------------

Edges count from the ingress handshake (E0). The top spends E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Register
     - Work in the cycle before
   * - E0
     - skid buffer entry
     - ingress handshake
   * - E1
     - skid head
     - head selection at the port
   * - E2
     - switch output
     - per-slice round robin, credit check
   * - E3
     - slice port register on the spine
     - spine wire
   * - E4
     - slice input FIFO head
     - pin to register, flow-through when the FIFO is empty
   * - E5
     - map
     - occasion map lookup, drop checks, bank address, hazard compare, event reservation
   * - E6
     - bank samples the read
     - bank arbitration, collar multiplexer
   * - E7
     - capture register beside each bank
     - macro read (about 218 ps with 10% derate, an estimate from the typical-only SRAM model)
   * - E8
     - select
     - bank select, forwarding from the history and deferred write
   * - E9
     - write-back
     - saturating add of the weighted LLR to the old value
   * - E10
     - bank samples the write
     - collar multiplexer to the bank

Without contention, ingress to accumulator write is 10 cycles for columns 2
and 3, whose words pass the midway register, and 9 for columns 0 and 1, which
the top feeds one edge earlier (limit 12). Under contention outside BIST a
word reaches the map at most 90 cycles after E0, a bound set by the two-entry
skid buffer, the round robin at the switch, the 12 credits and the full event
FIFO's one word per four cycles. Read to write-back is 4 cycles, or 5 for a
deferred write (limit 5). The weight multiply (eight lanes of 8 by 7 bits,
rounded and saturated back to 8 bits) runs from E5 to E8 beside the read, so
the loop holds only select, add and saturate.

At the bank read each word compares its address with the words one to four
positions ahead of it. On a match the bank data is not used, the old value
comes from forwarding, and the youngest match wins:

* Distance 1 is forwarded from the write-back register straight into the
  adder input. Both sums are formed and the forwarded one is picked after the
  adders, so the loop is add, saturate and a 2:1 multiplexer.
* Distance 2 is taken at select from the write-back register, distance 3 from
  the deferred-write register, which takes every write-back value one edge
  later, and distance 4 from a one-entry history behind it.
* Distance 5 needs no compare. Its write lands before the read, and when that
  write is deferred into the reader's bank the map stalls the reader for one
  edge, which makes the distance 6.

Every word therefore counts, in its order of arrival at the slice, whatever
its distance from an earlier word to the same address.

Words are dropped at the map and counted when their row is not open, when
their offset is at or beyond the occasion length, or when their hop is
outside the hop mask. A dropped word changes no bank, metric or event.

Banks and arbitration
---------------------

Eight single-port ``fakeram_256x64`` banks per slice hold 2,048 words. The
bank address is base plus offset modulo 2,048, bits 2:0 select the bank and
bits 10:3 the row, so consecutive offsets rotate over the banks. A bank does
one operation per edge, in this priority:

#. A write-back that has already waited once (the deferred write).
#. A combine read. The map stalls a read whose bank takes a deferred write
   on the next edge.
#. A write-back that has not waited. It loses to a combine read or to a
   deferred write in its bank, and moves into the deferred-write register
   for one edge. No write waits twice, so read to write-back stays at 5.
#. Drain reads and drain clears.

Within one pass a sequential stream never meets its own write-back, because
four is not a multiple of eight. At the start of the next pass it does
whenever the length is 4 modulo 8 (12 or 20 words, for example). The deferred
write keeps such streams at one word per cycle.

Arithmetic and metrics
----------------------

The arithmetic is exact, and the reference model, the testbench and the RTL
agree bit for bit. For lane i with LLR ``l`` and hop weight ``h`` (unsigned
Q1.6, 0 to 127):

* weighted LLR ``w = sat8((l * h + 32) >>> 6)``, rounded half up, where
  ``sat8`` clamps to -128 to 127
* accumulator ``acc = sat8(acc + w)`` per lane and per add
* word energy ``e = (sum of w * w over the eight lanes) >> 6``, 0 to 2,048
* word noise ``n = (noise * h) >> 6``, 0 to 2,030, with ``noise`` from tag
  bits 39:30
* occasion energy ``min(energy + e, 2^24 - 1)`` and occasion noise
  ``min(noise_sum + n, 2^24 - 1)``

Both metrics are 24 bits and are kept per occasion in a 128 by 48 flip-flop
register file in the combine unit, updated once per accepted word after the
write-back stage. The largest occasion has 256 words, 8 repetitions and both
hops, that is 4,096 words, so the sums reach at most 4,096 x 2,048 = 2^23 and
4,096 x 2,030, and neither saturates in ordinary use. Because the metric
increments are never negative, the saturated sums do not depend on word
order. The accumulators do, as the interface notes.

Timeline
--------

The ``fakeram7_128x64`` context table holds one row per occasion: base (11
bits), length (9), repetitions expected (4), hop mask (2), deadline slot (10),
repetitions received (4) and the 16 received bits. The row state and the
timeout flag are kept beside it in three 128-bit flop vectors (open, pending
and timeout), so the strobe scan and the drain search read them without a
table cycle. Only the timeline, the drain header and the register bus use the
table. The word path reads the occasion map, a flip-flop copy of base,
length, hop mask, open bit and expire bit that is written with the row.

The last word of each repetition and hop (tag bit 22) posts an event at
write-back into a 12-entry event FIFO. It reserves its entry at the map stage,
and the map stalls while no entry is free, so an event is never lost. The
timeline applies one event at a time, as a read, a decision and a write in
separate table cycles:

* It sets received bit ``rep * 2 + hop``.
* When the received bits of that repetition, masked by the hop mask, first
  equal the hop mask, repetitions received goes up by one.
* When the row is open and repetitions received equals repetitions expected,
  the occasion completes without the timeout flag.

One received bit per repetition and hop keeps the count right when
repetitions overlap, for example when the first hop of repetition 1 ends
before the second hop of repetition 0. An event for a row that is not open
still updates its received bits and count, but never completes it again.

Table cycles rotate over four phases. Events have priority in phases 2 and
3, the strobe scan in phase 0 and the register bus in phase 1, and each phase
falls to the others when its owner has nothing to do. Neither the scan nor the
register bus waits more than four cycles for the table. A slice therefore
applies at most one event per four cycles. When last words come faster, the
event FIFO fills, the map stalls, and the words wait in the slice input FIFO
and behind the credits, so nothing is lost.

Deadline
--------

The deadline slot is the last slot whose words are accepted. At the slot
strobe that starts slot ``s``, an open occasion with deadline ``d`` times out
when ``(s - d - 1) mod 1024 < 512``. A row write whose deadline is already
reached by the same rule, taken with the current slot, is refused.

Words of the slot after the deadline must not be accepted, and the scan takes
up to 1,024 cycles to reach the last row. Each map entry therefore has an
expire bit, meaning that the occasion closes at the next strobe. A row write
whose deadline equals the current slot sets it, and so does the strobe scan
for every open row whose deadline equals the new slot. At each strobe the
slice first clears, in one cycle, the open bit of every map entry whose expire
bit is set, and clears all expire bits. Words that reach the map after that
cycle are dropped as closed. The scan then visits the 128 rows and completes,
with the timeout flag, every open row that the rule above selects.

Slot strobes are at least 1,024 core cycles apart. The scan copies the open
bits three cycles after the strobe, skips closed rows at one per cycle and
reads each open row in one table cycle, for which it waits at most four
cycles. A timeout changes only the flop vectors, so the scan ends within
about 515 cycles and every expire bit is in place before the next strobe. A
slot is at least 62.5 us long, so the rule holds with a wide margin.

Drain
-----

Completion clears the map open bit, sets the row state to complete and sets
the row's bit in a 128-bit pending vector. Pending rows are served round
robin, starting with the row after the last one drained. The drain of row
``r`` starts only when no word of ``r`` is between the map stage and the
metric update and no event of ``r`` is queued or being applied, so the header
always holds the last word's metrics and counts.

The drain engine sends two header beats and then ``length`` data beats in
offset order. Each data word is cleared to zero after it is read, so the
next occasion on those addresses starts from zero. The row is draining while
the packet goes out and returns to idle after the last clear.

A data word costs a read and then a clear on its bank port, and drain
operations take only bank cycles that the combine path leaves free. A slice
therefore drains at most one beat every two cycles. Two outputs serve eight
slices, so in normal use the outputs, not the slices, bound the drain rate.

Top output
----------

Each slice's drain stream (72-bit beats, credits back) runs east along the
spine into a 12-beat buffer per slice at the east end. A beat holds one of its
slice's 12 credits from its read until it leaves the buffer, so at most 12
beats of a slice lie between its drain and the buffer's head, spine registers
included. Each output adds a two-beat stage, so at most 14 beats of a slice
lie between its drain and the pins, or 16 while the last two beats of its
previous packet still wait at the other output. Two packet arbiters
there serve ``dec0_`` and ``dec1_``, round robin over slices and one whole
packet at a time, each packet going to the first free output. The top writes
the slice number into every beat and into the occasion field of header beat 0
as the beat leaves its buffer.

Register port
-------------

``rp_`` is a four-phase handshake on ``clk_reg`` (200 MHz, asynchronous to
``clk_core``). The front end passes a level request through a two-flop
synchronizer to ``clk_core`` and a level done back, with address and data held
stable across the crossing. The core side serves the top registers and a
pipelined register bus to the slices, with one access in flight. A small page
of ``clk_reg`` registers answers at once, also while the core domain is in
reset.

Accesses to core registers wait with ``rp_ack`` low until the core domain is
out of reset and every slice has cleared its memories. The port keeps these
rules across a reset of either side:

* The core raises a taken level, which has no core reset, when it accepts a
  request, and drops it with the request. When the front end sees the core
  enter reset with an access outstanding, it reads taken one cycle later. A
  taken access is ended by the front end itself, with ``rp_ack`` high and
  ``rp_rdata`` zero, and sets the sticky ABORTED bit of the ``clk_reg`` page,
  so an aborted write may or may not have taken effect. An access that the
  core never took is withdrawn and started again once the core is ready.
* After either reset the front end raises no request until it sees the core's
  done and taken levels low and the core out of reset and clearing, and the
  core takes a request only on a rising level seen after its own reset.
* When the request level falls before done, as it does after a reset of the
  register side, the core finishes that access without raising done, and only
  then serves a request level that has risen since.

So no access that the core has taken is served again, and no access is
paired with the done or data of another.

Slot strobe
-----------

``slot_strobe`` is a one-cycle pulse on ``clk_core``. The top keeps the 10-bit
slot number (reset 0, plus one modulo 1,024 per strobe) and sends the strobe
and the new number to all slices with equal latency.

Protocol models
===============

The occasion lifecycle with the register handshake, and the combine
pipeline, are model-checked (``make model``, outside CI). Both models were
written before the RTL, and the register front end of the lifecycle model is
that of release 1.3. Their sizes, and what each leaves out, are given in
*Models*. Both pass on four threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Model
     - States
     - Time
   * - lifecycle and register handshake
     - 36 million
     - 88 s
   * - combine pipeline
     - 1.5 million
     - 158 s

Modelling settled these rules, and the RTL follows each of them:

* 16 received bits, one per repetition and hop, instead of a hop pair per
  occasion
* an expire bit per map entry, set also by a row write whose deadline is the
  current slot, so that words of the slot after the deadline are dropped from
  the first cycle after the strobe
* an event completes a row only while the row is open, and otherwise only
  updates its received bits and count
* a drain that starts only after the metrics and events of every word of its
  row, with the registered busy query covering the event FIFO
* a write-back that meets the deferred write in its bank is deferred as well,
  and the map stalls a word whose bank takes a deferred write on the next edge
* a core reset that aborts an outstanding register access that the core
  has taken, and withdraws one that it never took and starts it again once
  the core is ready, told apart by a taken level that has no core reset
* an access abandoned by a register-side reset that is finished without done
* the front end keeps its address and data registers through a register reset,
  because the core may still take the abandoned request
* a level crossing a synchronizer counts only after the synchronizer has
  sampled it since its own reset, and the core takes only a rise of the
  request level seen after its own reset
* slot strobes at least 1,024 core cycles apart

The forwarding takes another form in the RTL than in the pipeline model. The
model compares distances 1 to 5 at the map and forwards from the write-back
register and a three-entry history. The RTL compares distances 1 to 4 and
forwards from the write-back register, the deferred-write register and a
one-entry history, as "Slice word path" describes. The model does not check
this form, and the unit testbench of the word path and the random bench runs
cover it instead.

Memories and BIST
=================

Each slice has eight ``fakeram_256x64`` banks and one ``fakeram7_128x64``
context table, each behind a wrapper with a BIST collar and the capture
register. The collar switches address, write data, chip enable and write
enable between function and BIST, and compares read data from the functional
capture register one cycle later, so BIST adds no cycle to the combine loop.
In ``scan_mode`` the capture register loads the collar's write data folded by
XOR with address and controls, so scan tests the logic on both sides of every
macro while BIST tests the macros.

Each slice has a March C- engine that drives its nine macros in parallel, one
operation per cycle, with solid backgrounds. The context table follows the
same sequence and ignores operations above its 128 rows. The same engine
writes zeros to every macro after reset. The top starts all eight engines
with one register write and counts cycles to the last done. BIST starts only
when the block is idle, holds ingress ready low while it runs, and leaves
every memory zero, every row idle and every map entry closed. Pass or fail
per macro, done and busy are readable on the register port.

Clocks, resets, test and modes
==============================

Clocks
------

``clk_core`` enters at the southwest corner of the die. A trunk runs to the
centre of the spine, and a balanced tree feeds the four column taps and the
eight slice clock pins. Every slice port is registered on both sides, and the
top balances its spine registers to the slices' registers so that skew across
levels stays within 120 ps. ``clk_reg`` enters on the south edge and feeds the
register front end only. Crossings between the two clocks are the request and
done levels through ``scb_sync2`` wrappers, with held address and data.

The RTL writes every register under a plain enable. Synthesis turns each
enable that covers 20 bits or more into an integrated clock gate (808 in the
slice, mostly on the rows of the metric file, the occasion map and the input
FIFO). Instantiated row gates were dropped because they made simulation about
ten times slower.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted low and may assert
asynchronously. Each is synchronized at the top by a ``scb_reset_sync``
wrapper, and every flop has a synchronous reset, because the ASAP7 scan flops
have none. The synchronized reset arrives a few cycles after the reset
asserts, so each ingress skid buffer and each decoder output stage also
samples the raw ``rst_core_n`` in a four-flop guard, which closes the port
one edge after the first sample and holds it until the stretched reset takes
over. The slot counter leaves reset with the synchronized reset rather than
the stretched one, and its input flop has no reset, so strobes count from the
third edge after the release. The core
reset is stretched at the top by at least 16 cycles, the depth of the spine
in both directions, so that words and credits in flight are flushed, and is
then pipelined to the slices as ``rst_n``.

After ``rst_n`` each slice clears its banks, context table and register files
(256 cycles) and then raises a registered ready level. Until the top sees
ready from a slice, it holds that slice's credit counter at zero and ignores
its drain input. No port accepts a new transfer while the logic behind it is
in reset or clearing. ``ingN_ready`` stays low until every slice is ready,
and ``rp_ack`` stays low until the synchronized ``rst_reg_n`` ends. A reset
of ``clk_reg`` alone does not disturb traffic. A reset of ``clk_core`` alone
loses every occasion and every word in flight.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Collars
     - Clocks
   * - ``func``
     - 0
     - 0
     - function
     - ``clk_core`` 1.4 GHz, ``clk_reg`` 200 MHz
   * - ``mbist``
     - 0
     - 0
     - BIST
     - ``clk_core`` 1.4 GHz, ``clk_reg`` 200 MHz
   * - ``shift``
     - 1
     - free
     - function, capture register folded
     - both 100 MHz

The shift-mode constraints hold ``scan_mode`` at 1 and leave ``scan_en``
free. Both the shift paths and the capture paths are then timed at 100 MHz,
including the capture registers' fold around every macro, which no other mode
times.

Scan
----

Full scan uses mux-D flops, stitched by location after the first global
placement and stitched again along the clock tree once it stands (see
*Chain order*). Each slice has 10 chains, stitched inside the slice. Each of the
80 top chains is a short prefix of top ``clk_core`` flops, a lockup latch on
the top side of the slice boundary and one slice chain. The ``clk_reg`` flops
form chain 80, so every chain stays within one clock domain. The scan swap
joins the test enable of every clock gate to ``scan_en``, so the gates are
open during shift.

Floorplan
=========

Two rows of four slices flank a horizontal spine of top logic. The south row
holds slices 0 to 3 from west to east in R0. The north row holds slices 4 to
7, mirrored (MX) so that their pins also face the spine. Column ``c`` holds
slices ``c`` and ``c + 4``. Ingress pins sit on the west edge at the spine,
decoder pins on the east edge at the spine, and the register port, slot
strobe, scan and ``clk_reg`` on the south edge, reaching the spine on M7 over
the south slices. ``clk_core`` enters on the south edge at the west corner.
Every top port has its buffer next to its pin, and a band of eight rows
between the core edge and the south slices holds those of the south pins.

Inside a slice the pins sit on the long edge that faces the spine (north in
R0). The eight banks stand in one row along the far edge as four facing
pairs. The left bank of each pair is mirrored (MY) so that both banks' pins
open into one channel between them. The channel holds a placement blockage,
because such short rows get no tap cells. Each bank's capture register and hold buffers sit
at the channel mouth. The context table sits at one end of the pin edge with
its pins towards the logic. The combine pipeline and register files fill the
band between the banks and the pins.

Slices route on M1 to M6. Their grid is M1 and M2 rails with M5 and M6 straps,
M5 crossing the macros' M4 supply pins, and the slice supply pins are on M6.
The top routes signals up to M7 and carries power on M7, M8 and M9.

Power and IR drop
-----------------

An M8 and M9 mesh covers the die and is fed at an assumed bump array on M9.
M7 straps join it to the slices' M6 supply pins and to the spine's grid. The
drops of the two levels add, so the 3% static IR limit per rail is split into
1% inside a slice and 2% at the top. At the SS corner (0.63 V) that is 6.3 mV
and 12.6 mV. For IR analysis each 256x64 macro draws 3 mW and each 128x64
macro 2 mW. These figures rest on the typical-only SRAM models and are
estimates. The standard cells will take the activity of the workload run.
No IR analysis has been run yet.

Sizes and margins
=================

The sizes below are those of the routed design. Each is derived once, from
the parameters of the floorplan scripts and the synthesized netlists, and
each figure names the run or the script output that it comes from. The slice
floorplan writes its figures to ``floorplan.txt`` in the slice's build
folder, and the top floorplan to the same file in the top's. The floorplan
derives the outline by the same steps from every synthesized netlist, so the
outline follows the design as it changes.

Cells
-----

The specification estimates 32,000 cells a slice and 25,000 at the top,
about 281,000 for the block. The cell setting of the sign-off configuration
(64,000 for the slice and 50,000 for the top) is a ceiling at twice the
estimate, not a planned size. We plan the block at the counts of the design
as built. Cells are counted without taps, fill and macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Estimate
     - Synthesized
     - Routed
     - Source
   * - slice
     - 32,000
     - 38,558
     - 43,162
     - ``slice-route-3``
   * - top
     - 25,000
     - 24,678
     - 34,612
     - ``top-route-13``
   * - block, eight slices and the top
     - 281,000
     - 333,142
     - 379,908
     -

These are the layouts of release 1.1. The placement stage of the same builds
reports 41,415 cells in the slice and 32,425 at the top, 363,745 for the
block as placed. Release 1.0.1 routed 49,236 cells in the slice and 44,021
at the top, 437,909 for the block, from 327,811 synthesized (*Back-end
cells*). The synthesized block is 19% over the estimate, and all of the
excess lies in the slices. The top is within its estimate. The slice
synthesizes to 660 cells more than in release 1.0.1 from the same RTL,
because the flow's constraints no longer time the test pins at speed.

The slice at release 1.0.1 was 5,898 cells (18%) over its estimate, and halving the lanes
would not remove the excess, because at four lanes it still has 33,649
cells (below). A
synthesis with the hierarchy kept and the logic optimized across it counts
each unit (*Slice synthesis at four lanes*, section "Cells by unit"):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Flops
   * - metric register file (128 x 48 and its update pipeline)
     - 13,945
     - 6,583
   * - occasion map
     - 5,167
     - 3,328
   * - timeline, with the row state vectors
     - 3,171
     - 795
   * - bank wrappers: capture registers and collars, eight
     - 3,381
     - 560
   * - combine pipeline
     - 2,492
     - 508
   * - weight multiply
     - 2,484
     - 464
   * - input FIFO (12 x 101 and pointers)
     - 2,025
     - 1,226
   * - word path control and bank arbitration
     - 1,576
     - 74
   * - register slave
     - 1,073
     - 291
   * - drain
     - 1,043
     - 225
   * - event FIFO, context table wrapper, March C- and the rest
     - 1,601
     - 272
   * - total
     - 37,958
     - 14,326

That build has 60 cells more than the flat synthesis, and the same flops.
Half the slice lies in two units that keep per-occasion state in flops and
hold no lane. The metric file and the occasion map have 19,112 cells. The
metric file is 6,144 bits of flops with a 128-way read of 48 bits, and the
map is a flip-flop copy of base, length, hop mask, open and expire bits for
128 occasions. The first estimate of 12,300 flops in the slice was
2,026 flops short.

Routing adds 4,604 cells to the slice. By their instance names the routed
DEF holds 196 hold cells, 3,352 repair buffers, 939 clock buffers and 297
port buffers. The top grows from 24,678 to 34,612: 7,363 repair buffers, 780
slew buffers, 998 hold cells and 744 port buffers. In release 1.0.1 the slice
gained 11,338 cells and the top 19,394.

Lanes per slice is the sizing parameter, accepted from 4 to 8. We keep 8.
The block sustains four words per cycle when each of four slices takes one
word per cycle. At four lanes a slice takes half a word (four LLRs) per
cycle, so four slices give two words per cycle, and four words per cycle
would need occasions spread over all eight slices at once. Run ``slice-lanes-4``
synthesized the slice at four lanes with ``fakeram7_256x32`` banks. It has
33,649 cells and 6,356.8 um2 of cells, 4,249 cells (11%) and 666 um2 fewer
than at eight lanes. The saving lies in the weight multipliers, the adders,
the capture registers and the LLR bits of the input FIFO. The metric file
and the occasion map stay, so the slice stays above the estimate even at
four lanes, and half the throughput is too high a price for 11% of its
cells.

Back-end cells
--------------

Release 1.0.1 carried a large share of cells that synthesis did not make:
5,628 hold cells and 6,023 other added cells in each slice, and 5,808 hold
cells and 13,640 other added cells at the top. We sorted every added cell by
its cause with ``runs/cell_classes.tcl`` (``make cell-classes``) before
changing anything (*Cells added by the back end*, release 1.0.1, and
*Back-end recovery*). The decisions below follow from those tables.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Class
     - Cause
     - Decision
   * - slice hold cells on scan hops (5,223)
     - chains stitched by location before the tree, so 11,400 of 14,316
       hops ran between two clock nets, with up to 30 ps of skew against
       them
     - stitch again along the clock tree once it stands
   * - top hold cells on scan hops (3,610) and skid-to-switch paths (631)
     - the same order, and hold repair that padded ends already above its
       margin (2,836 of 4,193 chains)
     - the same order, and hold repair of missed ends only
   * - top noise cures (6,945 left in the layout)
     - the router's own guard against neighbours' crosstalk on long spine
       nets; no Liberty or SDC limit asks for it
     - off; slew, capacitance and fanout stay repaired to their limits
   * - slice scan-enable tree (2,057)
     - the flow timed ``scan_en`` at speed into all 15,000 scan flops,
       which no mode does
     - setup false path from the test pins in the flow only, as at the top
   * - top input-port hold cells (1,493)
     - the port budget's minimum input delay of 0 counts from the mean
       register's early arrival, the skid registers take the late arrival,
       and 5% derates on 300 ps of unshared clock path leave about 40 ps
     - kept, since both ends are fixed by the specification; slower port
       buffers and repair of missed ends leave fewer
   * - long port nets at the top (up to 160 um before the first cell)
     - the port buffers stood wherever placement put them
     - one buffer at each pin, held there

Chain order
~~~~~~~~~~~

Chains are still stitched by location after the first global placement, so
that placement and setup repair see them. Once the tree stands, the clock
stage stitches each chain again (``flow/scan_order.tcl``). A chain keeps its
flops, its first net and its end, so its length and ports stay. The new
order is a walk down the clock tree from the root. At each clock cell its
branches follow one another with the latest first, in bands of 2.5 ps of
arrival at FF and nearest first within a band, so flops on one clock net
shift among themselves with their whole clock path in common, and a hop
between branches mostly runs from a later clock to an earlier one. Each
chain ends on the flop nearest its end pin. At the top that pin is the
lockup latch, whose path from the last flop has half a period. A chain never
ends on a synchronizer's first stage.

Ordering by arrival alone, in bands of 5 ps, still left 1,818 of the hops
between clock nets with the derate of their unshared clock path against
them, and 1,086 hold cells in the slice at global route. The walk down the
tree left 586 in the same run (*Back-end recovery*).

Port buffers
~~~~~~~~~~~~

Every top input drives one buffer and every top output is driven by one.
The clock stage places each next to its pin, legalizes it on the nearest
row and holds it there, so a port net is a few microns long and the
hand-off view's lumped pin load is true of it. A buffer whose pin faces a
placement region joins that region's group, since detailed placement keeps
every other cell out of a region: the 148 decoder port buffers at the
egress region had stood 24 to 26 um from their pins. The port nets are then
held as drawn (dont_touch), so that a later repair pads or buffers a port's
path behind its port buffer, never on the port net. The south pins stand below
the south slices, so the top floorplan keeps a band of eight rows (2.16 um)
between the core edge and the south slices for their buffers. ``clk_reg``
enters through a buffer at its pin as well, which roots its tree. The port
buffers are regular-threshold ``BUFx2`` at both levels. They face the
constraints' ``BUFx4`` driving cell outside, and a faster one only takes more
hold delay behind it.

Repair limits
~~~~~~~~~~~~~

Repair keeps to the Liberty and SDC limits of slew, capacitance and fanout,
and to setup and hold with the flow's margins (setup 5 ps in the slice and
10 ps at the top, 20 ps in the top's timing ECO, hold 10 ps in the slice and
5 ps at the top). The hold
margins stay, since the slice repairs hold on placement and global-route
estimates, and the routed slice reads a few picoseconds worse. Hold repair
still sees every mode at SS and FF together, and pads only the ends that
miss its margin. The top's timing ECO repairs the ingress and chain inputs
and ``scan_en`` with their minimum delay 20 ps earlier than the budget's 0,
because sign-off read the ingress inputs 17.6 ps worse at FF than the ECO
does (*Back-end recovery*). Its setup repair aims at 20 ps: at 10 ps it
stopped short on a drain-buffer-to-arbiter path of 13 cells, which then read
7.5 ps in flat timing once its nets were routed again, and at 25 ps its
buffers broke the cut of a third in the top's slew and repair buffers.

Repeaters on long spine nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine buses run east with a register stage at every column, about
200 um apart, and midway. For a repeater of drive resistance ``R``, input
capacitance ``C``, intrinsic delay ``d`` and a wire of ``r`` and ``c`` per
micron, the spacing that gives the least delay per micron is
``L = sqrt(2 (d + R C) / (r c))``. The SS Liberty gives the regular-threshold
``BUFx4`` R = 1.63 kOhm (slope of its delay table at 20 ps input slew),
C = 0.51 fF and d = 34 ps. The platform's RC values give:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Layer
     - r (Ohm/um)
     - c (fF/um)
     - L (um)
     - delay (ps/um)
   * - M2
     - 46.2
     - 0.185
     - 90
     - 1.10
   * - M4
     - 20.3
     - 0.189
     - 135
     - 0.84
   * - M6
     - 11.9
     - 0.176
     - 183
     - 0.68
   * - M7
     - 12.5
     - 0.147
     - 194
     - 0.60

A bus bit between two register stages therefore needs about one repeater on
M6 or M7 and two on M2 or M4, and 1,100 spine wires need about 1,100 to
2,200 repeaters for the whole spine. At 183 um a ``BUFx4`` drives about
33 fF, which gives an edge of about 120 ps at SS, within the Liberty limit.
Without the noise cures the top has 785 slew buffers (``load_slew``) in
place of 7,767, and its setup repair places the rest as timing asks.

Slice outline
-------------

The outline is sized from the area after repair, not from synthesis, because
scan flops, the clock tree, repair and hold delay cells add a large share.
The growth figures are those measured on the trials of release 1.1 (*Back-end
recovery*); release 1.0.1 planned 9% repair growth and 4,700 hold cells.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Basis
     - Area (um2)
   * - banks
     - 8 x 16.72 x 42.0
     - 5,617.9
   * - context table
     - 16.72 x 21.6
     - 361.2
   * - cells as synthesized
     - 38,558 cells, 14,326 flops
     - 7,073.2
   * - scan flops
     - 14,326 x 0.0729 (SDFHx1 over DFFHQNx1)
     - 1,044.4
   * - clock tree, resizing and repair
     - 6.8% of the two rows above
     - 552.0
   * - hold delay cells
     - 600 x 0.0583 (HB1xp67)
     - 35.0
   * - cells after repair
     -
     - 8,704.5
   * - cells and macros
     -
     - 14,683.6

At 63% utilization the core needs 14,683.6 / 0.63 = 23,307 um2. A 3:2
rectangle of that area is 186.98 x 124.65 um, long edge horizontal. Snapped
to 3,463 sites of 0.054 um and an even number of rows, 462 of 0.27 um, it is
187.00 x 124.74 um (23,327 um2, 62.9%). A core margin of 1.08 um (four rows)
on each side makes the slice outline 189.16 x 126.90 um, 24,004.7 um2,
598 um2 less than release 1.0.1's 191.43 x 128.52 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Derived
     - Routed
     - Source of the routed figure
   * - core
     - 187.00 x 124.74 um
     - 187.00 x 124.74 um
     - ``make check-layout``
   * - outline
     - 189.16 x 126.90 um
     - 189.16 x 126.90 um (24,004.7 um2)
     - DEF of ``slice-route-3``
   * - cells after repair
     - 8,704.5 um2
     - 8,683.7 um2
     - ``slice-route-3``
   * - utilization
     - 62.9%
     - 63.1%
     - ``slice-route-3``

The specification's outline limit for the slice, a sign-off goal fixed at
the RTL freeze, is 25,000 um2 (``die_area_um2``), which leaves 995 um2.

The first estimate was a core of 178.5 x 119.1 um.

Bank row channels
-----------------

The core is 187.00 um wide and the eight banks take 8 x 16.72 = 133.76 um, so
each of the four channels gets (187.00 - 133.76) / 4 = 13.31 um, rounded
down to the two-site grid, 13.28 um (``floorplan.txt``, and the bank
positions of the routed DEF). Each channel carries the 278 signal nets of
its two banks (per bank 8 address, 64 write data, 64 read data, chip enable,
write enable and clock). Across 13.28 um there are 368 vertical M3 tracks
and 276 M5 tracks, so the nets use about two fifths of them before the M5
straps, and the channel mouths have room for the hold delay cells.

Spine height
------------

The spine height is set by the wires that run east and west along it. Near
the east end the ingress buses still run to column 3 while the drain buses of
the other columns run to the output arbiters. We count every group at full
width, which bounds every section of the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Wires
   * - ingress buses, 4 x (64 LLR + 37 tag + 3 slice + valid)
     - 420
   * - drain buses, 8 x (67 beat bits + valid)
     - 544
   * - credits, 8 ingress and 8 drain
     - 16
   * - register bus, request 47 and one return of 34
     - 81
   * - strobe and slot number, slice ready, BIST start, status and fail
     - 120
   * - total
     - 1,181

A drain bus carries 67 of the 72 beat bits, because the top inserts the slice
number. The horizontal routing layers give 27.8 tracks per um on M2 (pitch
36 nm), 20.8 on M4 (48 nm) and 15.6 on M6 (64 nm). M2 also carries the rails
and the spine cells' own wiring, and M6 carries straps, so we count 25% of M2,
60% of M4 and 60% of M6 for through wires, which gives 28.8 tracks per um.
The wires then need 1,181 / 28.8 = 41 um. We plan 45 um, which the floorplan
rounds up to 167 rows (45.09 um) and which leaves about 9% of the through
tracks free. The spine cells (24,678 cells as synthesized,
6,611 um2 as routed in ``top-route-13``) fill a sixth of the band of
805.63 x 45.09 um, so the wires, not the cells, set the height.

Die
---

The top floorplan reads the slice outline from the slice abstract. Every
slice must stand on the site grid (0.054 um) and on the M5 tracks of its pins
(0.048 um), so the column pitch and the trunk strip are whole multiples of
0.432 um, the least common multiple of the two. With the slice outline
``W`` x ``H`` = 189.162 x 126.90 um:

* column pitch: W plus the 10 um minimum channel, rounded up to the grid,
  462 x 0.432 = 199.584 um, which leaves a channel of 10.422 um (limit
  12 um)
* trunk strip: the 4.32 um die margin and 17.28 um of rows, rounded up to
  the grid, less the margin. The ceiling is taken in floating point, which
  makes the exact 50 steps into 51, so the strip is 17.712 um.
* pin band: eight rows (2.16 um) between the core edge and the south slices
  for the buffers of the south pins
* width: 4.32 + 17.712 + 4 W + 3 x 10.422 + 4.32 = 814.266 um
* height: 4.32 + 2.16 + 2 H + 45.09 + 4.32 = 309.69 um

The die is 814.266 x 309.69 um, 252,170 um2, as the top floorplan writes it
(``floorplan.txt``) and as the DEF of ``top-route-13`` gives it, and
``make check-layout`` measures channels of 10.42 um. Release 1.0.1 had
823.014 x 310.77 um, 255,768 um2. The specification's outline limit for the
top, a sign-off goal fixed at the RTL freeze, is 261,000 um2, which leaves
8,830 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left x (um)
     - Lower left y (um)
     - Orientation
   * - slice ``c`` (south row, ``c`` 0 to 3)
     - 22.032 + 199.584 c
     - 6.48
     - R0
   * - slice ``c + 4`` (north row)
     - 22.032 + 199.584 c
     - 178.47
     - MX
   * - spine
     - 0
     - 133.38 (to 178.47)
     -

The ingress and decoder pins are held to the spine less a 1 um halo, y 134.38
to 177.47 um. In the routed DEF the ingress pins lie at y 141.5 to 170.3 um
and the decoder pins at y 149.9 to 165.7 um.

Clock insertion delay
---------------------

The limit of 650 ps holds the flat arrival of ``clk_core`` at any flop or
macro, late at SS with the 5% derate. We split it at the slice clock pin:

* top share, from the corner pin to each slice clock pin: at most 400 ps
* slice share, from the slice clock pin to its latest flop or macro: at most
  250 ps

The shares add to 650 ps. Both are late arrivals with the derate included,
so no further derate is added to their sum. The spine registers are balanced
to the slice registers beside them, so the top's own flops land among the
slice registers (487.7 to 529.7 ps in the final stage report of
``top-route-13``) and need no share of their own.

The first estimate put the farthest slice clock pin about 800 um of trunk
from the southwest corner, about 380 ps with RVT buffers and 330 ps with LVT
on M6 and M7 under a non-default rule. A trial trunk on the first top
floorplan ran 897 um from the corner pin to the clock pin of ``u_slice3``
and reached it at 531 ps, 131 ps over the top's share. The first 158 um, from
the pin north to the spine, had no rows to hold a buffer and alone cost
108 ps (*Trial clock trunk on the first top floorplan*).

The top now keeps the trunk strip of rows west of the first column. The
trunk runs from a buffer at the pin north through the strip to the spine,
east to the middle of the die, and splits there into an H over the four
column taps, so every tap sits behind the same eight SLVT buffers and the
same wire. It is routed on M6 and M7 under a rule of 0.16 um width and
0.072 um spacing, because a double-width rule is not legal on those layers.
Each 136 um hop costs about 38 ps, 29 ps of it in the buffer (*Routed clock
trunk at the top*).

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Figure, late at SS
     - Measured
     - Budget
     - Source
   * - top share, eight slice clock pins
     - 324.4 to 330.5 ps
     - 400 ps
     - ``top-route-13``
   * - slice share, slice alone
     - 199.3 ps
     - 250 ps
     - ``slice-route-3``
   * - sum of the shares
     - 529.8 ps
     - 650 ps
     -
   * - flat, latest slice flop
     - 516.6 ps
     - 650 ps
     - ``make check-clock``
   * - flat, latest flop (an ingress skid register of the spine)
     - 529.7 ps
     - 650 ps
     - ``make check-clock``

The slice alone is timed with the driving cell of its constraints
(``BUFx4``) on its clock pin. Behind a column tap the same tree takes less,
so the flat figures stay below the sum of the shares. The slice tree is six
buffer stages and a clock gate deep, and the 200 ps share of the first plan
was too tight for it by 1.8 ps in release 1.0. The flat total leaves 123 ps
to the limit, so the slice share is set to 250 ps.

Slice port budgets
------------------

Every slice port is registered on both sides. Of the 714 ps period, 357 ps
belong to the path outside the slice and 357 ps to the path inside, both
counted from the mean clock arrival at the slice's registers. The slice
constraints give every input an input delay and every output an output delay
of 357 ps against that arrival, and the top is held to the mirror image.

Timing view tolerance
---------------------

The hand-off views are checked against the routed levels (``make
check-views``), and a view may be optimistic by at most 1 ps on any port
arc. Both sides take their delays from the same extracted parasitics and
the same cell tables, so they can differ only where the view's tables are
read between or beyond their index points, and by rounding. The tables hold
0.01 ps, and an arc adds at most two of them. Between index points the timer
interpolates linearly, and at the port transitions of this design (20 to
90 ps) and the port loads (3 fF at the slice, 5 fF at the top) a table bends
by a few tenths of a picosecond over one span. That is what the release
layout shows: 0.21 ps from the pins and 0.63 ps with the driving cells of
the constraints, on every arc that no exception and no long port net
reaches. We allow 1 ps, an eighth of the 8 ps hold uncertainty, and treat a
larger difference as a fault of the view or of the constraints handed over
with it. A difference that has a known cause and cannot be removed in the
view stands in ``checks/view_limits.txt`` with its own bound.

Scan chains
-----------

The slice has 14,326 flops, which stitching by location splits into 10 chains
of 1,432 and 1,433, within one flop of each other. The limit of 1,450 leaves
17 flops per chain, so about 170 more flops in the slice (1.2%) need an
eleventh chain, for which the top has no scan pins.

A top chain is a prefix of top ``clk_core`` flops, a lockup latch and one
slice chain, and may hold at most 1,600 flops. The prefixes hold 146 or 147
top flops, so the top chains are 1,578 to 1,580 long, 20 below the limit.
Chain 80 holds the 94 ``clk_reg`` flops. The margin at both levels is small,
and the slice limit is reached first. At 100 MHz the longest chain loads in
15.8 us.

Credit depth
------------

For a slice in the farthest column a credit is out for eight edges: switch,
midway register, port register, FIFO, map and credit register, port register,
midway register and counter. With ``C`` credits a slice receives ``min(1, C /
8)`` words per cycle. Eight credits would give exactly one word per cycle, and
one further register on the path would cut that to 8/9. The input FIFO and the
credit count are 12, which keeps one word per cycle with up to four more
registers on the round trip. In the workload run port 3 keeps the slices of
column 3 at one word per cycle, so the round trip of the RTL fits.

March C- cycle count
--------------------

March C- runs six elements, up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0) and up(r0), that is 10 operations per word. On 256 words that is
2,560 operations at one per cycle, and the start and done handshakes bring it
to 2,579 cycles in the BIST run, against a limit of 4,000. The context table's
1,280 operations run in the same cycles.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Budget
     - Plan
     - Limit
   * - clock insertion delay
     - top 400 ps to the slice clock pins, slice 250 ps from its clock pin, late at SS with the 5% derate
     - 650 ps
   * - skew
     - spread of late arrivals at SS, over the flops and macros of a slice, and over the registers on both sides of its ports
     - 60 ps, 120 ps
   * - slice ports
     - 357 ps outside, 357 ps inside, from the mean clock arrival
     - 714 ps
   * - macro paths
     - every functional macro input and output path with the collars in place, in all eight placements, reported per macro
     - 714 ps
   * - latency
     - ingress to accumulator write 10 cycles, read to write-back 4 or 5
     - 12, 5
   * - static IR drop per rail
     - slice 1%, top 2%
     - 3%
   * - outline
     - slice 191.43 x 128.52 um (24,602.6 um2), die 823.014 x 310.77 um (255,768 um2)
     - 25,000 um2, 261,000 um2
   * - channels between slices
     - 10.314 um
     - 12 um
   * - bank row channels
     - 13.824 um
     - at least 10 um
   * - SLVT share of cells
     - at each level
     - 28%
   * - cells
     - slice 37,898 and top 24,627 as synthesized, 49,236 and 44,021 as routed
     - estimate 32,000, 25,000
   * - scan chains
     - slice chains 1,450 at most, top chains 1,600 at most, within 10% in a slice
     - 1,600
   * - March C-
     - all 72 macros in parallel, 2,579 cycles
     - 4,000
   * - hand-off timing views
     - every port arc within 1 ps of the routed level, or within its listed
       bound (see "Timing view tolerance")
     - none

At detailed placement with ideal clocks at SS the slice misses 714 ps by
27.9 ps and the top meets it with 32.1 ps to spare. Both figures rest on the
typical-only SRAM models and are estimates.

Lanes per slice is the sizing parameter, accepted from 4 to 8. We keep 8
(see "Cells"). At 4 the banks would become ``fakeram7_256x32`` and slice
throughput would halve.

ECO 1
=====

Release 1.2 is release 1.1 with one functional ECO. Firmware that measures
drop and completion rates over an interval must clear the counters without a
core reset, which would drop the occasions in flight, and must tell the
revised block from release 1.1. The behaviour is in *Junagadh-SCB
interface*, section "Counter clear".

Release 1.1 is frozen: its RTL, bench and scripts stay as they are, and
``make`` still rebuilds its routed databases. The RTL change and the new
tests are patches in ``eco/``, which ``make`` applies to a copy under
``build/eco1``. The copy is synthesized by the base flow's script, and that
netlist is the reference of the equivalence proofs. The ECO itself is a
script on each level's release 1.1 routed database. It finds the registers
and decode nets by name, adds gates next to them in free sites, and routes
only the nets that it touched. No register is added, so the chains, the BIST
map and the clock trees stay as they are.

Logic
-----

Every register here has only an inverted output, so the decodes start from
the QN nets.

* Slice. A write decode of the request register (access, write and address
  0x100 to 0x107) and one select for each of 0x102 to 0x106 give five
  active-low clears. The request register holds the access for exactly one
  cycle, and only in the slice that the core addressed, so a refused access
  never reaches it. Each clear is buffered at the centre of its 34
  registers. Bits 1 to 31 of a counter and both of its flags (low half full,
  count full) take an AND2 on their D input. Bit 0 takes an AO21 whose third
  input, a NOR3, loads the event of the clear's own cycle outside reset. The
  event is the counter's increment as the RTL has it, the output of its
  source register in the word path (``drop_closed``, ``drop_offset``,
  ``drop_hop``) or the timeline (``done_pulse``, ``timeout_pulse``), taken
  from that register's QN.
* Top. The decode state of the core's access sequence, outside reset, at
  address 0x0000 or 0x0004 gives, with the write bit, a read of ID and a
  write of REFUSED_COUNT. The read-data register loads at the edge that ends
  the decode state and holds through a multiplexer on its D input, so an OR2
  there sets bit 0 of the ID. The write's buffered clear takes an AND2 on
  the 16 count registers and the pending carry.

Every register that the ECO gates is a plain scan flop whose D input is its
functional input, stores its true value and is clocked without a clock gate.
The script stops if one of them is not. The equivalence proofs against the
patched RTL cover the rest: polarity, reset priority, the hold of the
read-data register and the increment enables.

Estimate
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Cells added
     - Nets routed again
   * - slice
     - 197: 165 AND2 and 5 AO21 on D inputs, 5 NOR3 for the events of bit 0,
       22 in the decode, selects and clear buffers
     - about 390: the 170 split D nets, their 170 new halves, 27 new decode
       and event nets, and about 20 fan-in nets that gain a pin (request
       register, events, reset)
   * - top
     - 29: 17 AND2 and one OR2 on D inputs, 11 in the decode and the clear
       buffer
     - about 68: 18 split D nets, their 18 new halves, 11 new decode nets
       and 21 fan-in nets that gain a pin (state, address, write, reset)

No cell is moved or resized, and fill is removed and placed again around the
new gates. The sign-off goals allow twice these figures.

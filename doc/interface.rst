======================
Junagadh-SCB interface
======================

The block takes words of soft bits on four ingress ports, adds them per
occasion, and sends every completed occasion as one packet on one of two
decoder ports. Software configures occasions and reads status over a register
port on its own clock, and a slot strobe advances the deadlines. Everything
here is visible at the pins of ``scb_top``. Structure and sizes are in
*Junagadh-SCB plan*.

Revisions
=========

Three revisions of the block exist, and software tells them apart by ID.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - ID
     - Difference
   * - 1.1
     - 0x5CB0_0100
     - the first revision
   * - 1.2
     - 0x5CB0_0101
     - ECO 1 of release 1.1: a write to REFUSED_COUNT or to one of the five
       slice counters clears that counter (see "Counter clear")
   * - 1.3
     - 0x5CB0_0102
     - release 1.2 with earlier stops at a core reset, register accesses at a
       core reset served once unless the core has taken them, strobes counted
       soon after the reset, row accesses that do not wait for events, and a
       drained row that goes from draining straight to idle

Ports and packets are the same in all three. Where this document does not
name a revision, the text holds for release 1.3.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.4 GHz (100 MHz in shift)
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk_core`` (100 MHz in shift)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core domain reset, asserted low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register domain reset, asserted low
   * - ``ingN_valid``
     - in
     - 1
     - ``clk_core``
     - ingress word valid, N 0 to 3
   * - ``ingN_ready``
     - out
     - 1
     - ``clk_core``
     - the port takes a word
   * - ``ingN_llr``
     - in
     - 64
     - ``clk_core``
     - eight signed LLRs, lane i in bits 8i+7:8i
   * - ``ingN_tag``
     - in
     - 40
     - ``clk_core``
     - tag of the word
   * - ``decN_valid``
     - out
     - 1
     - ``clk_core``
     - beat valid, N 0 or 1
   * - ``decN_ready``
     - in
     - 1
     - ``clk_core``
     - the decoder takes the beat
   * - ``decN_data``
     - out
     - 72
     - ``clk_core``
     - beat
   * - ``rp_req``
     - in
     - 1
     - ``clk_reg``
     - request level
   * - ``rp_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 16
     - ``clk_reg``
     - word address
   * - ``rp_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``rp_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge level
   * - ``rp_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``rp_ack`` is high after a read
   * - ``slot_strobe``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse at the start of every slot
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - test
     - scan mode, 0 in function
   * - ``scan_in``
     - in
     - 81
     - chain clock
     - chain inputs (chains 0 to 79 on ``clk_core``, chain 80 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 81
     - chain clock
     - chain outputs

Handshakes
==========

Ingress and decoder streams
---------------------------

A word or beat is transferred at a rising edge of ``clk_core`` where valid
and ready are both high. Once the sender raises valid it must hold valid and
the data stable until the transfer. The block follows the same rule on
``decN_``: while ``decN_ready`` is low, ``decN_valid`` stays high and the beat
is held unchanged. The block's ``ingN_ready`` and ``decN_valid`` are register
outputs and do not depend on the other side within a cycle.

``ingN_ready`` is low while the core domain is in reset, until every slice has
cleared its memories after reset, while BIST runs, and while the port's
two-entry skid buffer is full.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

#. The host raises ``rp_req`` with ``rp_write``, ``rp_addr`` and
   ``rp_wdata`` stable, and holds them until it sees ``rp_ack`` high.
#. The block raises ``rp_ack`` with ``rp_rdata`` valid.
#. The host drops ``rp_req``.
#. The block drops ``rp_ack``. The host may raise ``rp_req`` again one cycle
   after it sees ``rp_ack`` low.

No access has a fixed latency. ``rp_rdata`` has no meaning after a write.
Accesses to the ``clk_reg`` page are answered without waiting for the core
domain. An access to a core register waits, with ``rp_ack`` low, until the core
domain is out of reset and every slice has cleared. Outside reset and BIST the
time from ``rp_req`` high to ``rp_ack`` high is at most:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - ``clk_reg`` cycles
   * - ``clk_reg`` page
     - 1
   * - top register
     - 4
   * - slice register other than a row word
     - 5
   * - row word, read or commit
     - 7

A row access waits for no event of its row. It takes 6 cycles, and the
seventh allows for a slot strobe that stalls the slice's context table
during the access.

Slot strobe
-----------

``slot_strobe`` is high for exactly one ``clk_core`` cycle, and strobes are at
least 1,024 ``clk_core`` cycles apart. Each strobe advances the slot number
by one modulo 1,024 (reset 0). The deadline rule that the strobe applies is
given in *Junagadh-SCB plan*, section "Deadline".

Tag
===

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 9:0
     - occasion, with the slice in bits 9:7 and the row (context entry) in bits 6:0
   * - 17:10
     - word offset within the occasion, 0 to length - 1
   * - 18
     - hop (0 first half, 1 second half)
   * - 21:19
     - repetition index, 0 to 7
   * - 22
     - last word of this repetition and hop
   * - 29:23
     - hop weight, unsigned Q1.6 (0 to 127 stands for 0 to 1.984)
   * - 39:30
     - noise estimate of the word, unsigned

Beats and packets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:0
     - payload
   * - 64
     - first, set on header beat 0 only
   * - 65
     - last, set on the last data beat only
   * - 66
     - header, set on both header beats
   * - 69:67
     - slice number
   * - 71:70
     - 0

A packet is header beat 0, header beat 1 and then ``length`` data beats, so
``length + 2`` beats in all. The beats of one packet leave on one output
without other beats between them.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Beat
     - Bits
     - Payload field
   * - header 0
     - 9:0
     - occasion (slice in 9:7, row in 6:0)
   * -
     - 18:10
     - length
   * -
     - 22:19
     - repetitions received
   * -
     - 38:23
     - received bits, bit ``rep * 2 + hop``
   * -
     - 39
     - timeout flag
   * -
     - 63:40
     - 0
   * - header 1
     - 23:0
     - energy
   * -
     - 47:24
     - noise
   * -
     - 63:48
     - 0
   * - data
     - 8i+7:8i
     - accumulator of lane i, signed, one beat per offset in offset order

Arithmetic
==========

All values are exact. For a word with LLR ``l`` in lane i and hop weight
``h``:

* ``p = l * h``, signed 8 bits by unsigned 7 bits, a signed 15-bit product
* ``w = sat8((p + 32) >>> 6)``, an arithmetic shift, so halves round up, where
  ``sat8`` clamps to -128 to 127
* ``acc = sat8(acc + w)``, per lane, saturating at every add
* ``e = (w0 * w0 + ... + w7 * w7) >> 6``, 0 to 2,048
* ``n = (noise * h) >> 6``, 0 to 2,030, with ``noise`` from tag bits 39:30
* ``energy = min(energy + e, 2^24 - 1)`` and ``noise_sum = min(noise_sum + n,
  2^24 - 1)`` per occasion

For example ``l = -30`` and ``h = 96`` give ``p = -2,880`` and ``w = -45``.
The bank address of a word is ``(base + offset) mod 2,048``, bits 2:0 giving
the bank and bits 10:3 the bank row. Every accumulator is zero after reset
and after BIST, and each word is zero again once its drain has read it.

Word acceptance
===============

The slice checks each word at its map stage, in this order, and counts a
dropped word in the first counter that applies:

#. The row is not open in the occasion map (``DROP_CLOSED``).
#. The offset is at or beyond the length (``DROP_OFFSET``).
#. Bit ``hop`` of the hop mask is 0 (``DROP_HOP``).

A dropped word changes no accumulator, metric, received bit or count. An
accepted word is added to its accumulators and metrics, and if its last bit
is set it posts an event for its repetition and hop. A row is open from its
accepted row write until its completion, or until the strobe that ends its
deadline slot, whichever comes first. The map entry is open before the row
write is acknowledged, so a word sent after ``rp_ack`` has risen for that
write is not dropped as closed.

Completion, timeout and drain
=============================

An event sets received bit ``rep * 2 + hop`` of its row. When the received
bits of that repetition, masked by the hop mask, first equal the hop mask,
repetitions received goes up by one (it saturates at 15). A repeated event
changes nothing more. When the row is open and repetitions received equals
repetitions expected, the occasion completes by count, with the timeout flag
0, and ``DONE_COUNT`` goes up by one.

At a strobe, an open row whose deadline is reached completes by timeout, with
the timeout flag 1, and ``TIMEOUT_COUNT`` goes up by one. A word for that row
taken at ingress after the ``clk_core`` edge that samples the strobe is
dropped as closed. A word taken on that edge or earlier is judged when it
reaches the slice's map stage. The rule is given once, in *Junagadh-SCB plan*,
section "Deadline". An event for a row that has completed still updates its
received bits and count, which the header then carries, but never completes
it again.

A completed row drains once the metrics and events of all its accepted words
are applied. In each slice, completed rows drain one at a time, round robin
starting with the row after the last one drained. Every data word is cleared
to zero after it is read. The row reads as complete (state 2) until its
drain starts, draining (state 3) while the packet goes out, and idle (state 0)
after the last clear. An address range is free for a new occasion once the
row of the occasion that used it reads idle. A drained row reads idle from
the rising ``clk_core`` edge that transfers the last beat of its packet on
``decN_``, or earlier, so a row read or commit raised after that beat finds
it idle. The exception is a last clear held off by combine words to the same
bank, since the drain has the lowest bank priority. Packets of one slice
leave in drain order. The order of packets from different slices, and which
output carries a packet, is free, so a checker matches packets by occasion.

Registers
=========

All registers are 32 bits at word addresses on ``rp_addr``. Access types are
RO (writes ignored), RW, RW1C (writing 1 clears the bit), W (the write
starts an action, reads return status) and WC (reads return the value, and a
write with any data clears it). Writes to RO registers are ignored
without an error, and bits that no field names read 0. A register with two
access types has the first in release 1.1 and the second from release 1.2 on.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - see fields
     - identity, 0x5CB0_0100 in release 1.1, 0x5CB0_0101 in release 1.2 and
       0x5CB0_0102 in release 1.3
   * - 0x0001
     - STATUS
     - RO
     - live
     - [0] all slices ready, [1] BIST busy, [2] BIST done, [3] BIST pass (done and no fail), [4] idle, so BIST may start: every slice ready and idle, no word or beat held in the top and every credit returned, [15:8] ready per slice
   * - 0x0002
     - SLOT
     - RO
     - 0
     - [9:0] current slot number
   * - 0x0003
     - ERROR
     - RW1C
     - 0
     - sticky: [0] a slice refused a row write (see its SLICE_ERROR), [1] a slice access was refused during BIST, [2] a BIST start was refused, [3] undefined address
   * - 0x0004
     - REFUSED_COUNT
     - RO, WC
     - 0
     - [15:0] saturating count of row writes refused by a slice, slice accesses refused during BIST, and refused BIST starts
   * - 0x0010
     - BIST_CONTROL
     - W
     - 0
     - write [0] = 1 starts BIST in all slices. Read [0] busy, [1] done, [2] pass, [31:16] cycles of the last run from start to done, saturating
   * - 0x0011
     - BIST_FAIL0
     - RO
     - 0
     - bit m is the fail of macro m, 0 to 31
   * - 0x0012
     - BIST_FAIL1
     - RO
     - 0
     - bit m - 32, macros 32 to 63
   * - 0x0013
     - BIST_FAIL2
     - RO
     - 0
     - [7:0] bit m - 64, macros 64 to 71
   * - 0x1000 + 0x400 s + a
     - slice s, register a
     - slice
     - slice
     - forwarded to slice s (s 0 to 7, a below 0x400)
   * - 0xF000
     - REG_STATUS
     - see fields
     - live, [2] 0
     - ``clk_reg`` page: [0] core domain in reset (RO), [1] core clearing, in reset or not every slice ready (RO), [2] ABORTED, sticky, RW1C

Macro m is bank k of slice s when ``m = s * 9 + k`` for k 0 to 7, and the
context table of slice s for k = 8.

Every other address in 0x0000 to 0xEFFF and 0xF100 to 0xFFFF is undefined.
It reads 0, ignores writes, and any access to it sets ERROR[3], which is not
counted in REFUSED_COUNT. Other addresses of the ``clk_reg`` page (0xF001 to
0xF0FF) read 0 and ignore writes without an error. All core registers return
to their reset values when the core domain is reset, and REG_STATUS when the
register domain is reset.

While BIST is busy every access to a slice window is refused. A refused read
returns 0, a refused write has no effect, and both set ERROR[1] and count.

Slice registers
---------------

Register ``a`` of slice ``s`` is at top address ``0x1000 + 0x400 s + a``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 8 50

   * - a
     - Name
     - Access
     - Reset
     - Fields
   * - 2r
     - row r, word 0
     - RW
     - 0
     - see below
   * - 2r + 1
     - row r, word 1
     - RW
     - 0
     - see below
   * - 0x100
     - SLICE_STATUS
     - RO
     - live
     - [0] ready, [1] BIST busy, [2] BIST done, [3] idle
   * - 0x101
     - SLICE_ERROR
     - RW1C
     - 0
     - sticky: [0] ROW_BUSY, [1] ROW_FIELD, [2] ROW_LATE
   * - 0x102
     - DROP_CLOSED
     - RO, WC
     - 0
     - words dropped as closed
   * - 0x103
     - DROP_OFFSET
     - RO, WC
     - 0
     - words dropped for their offset
   * - 0x104
     - DROP_HOP
     - RO, WC
     - 0
     - words dropped for their hop
   * - 0x105
     - DONE_COUNT
     - RO, WC
     - 0
     - occasions completed by count
   * - 0x106
     - TIMEOUT_COUNT
     - RO, WC
     - 0
     - occasions completed by timeout

The five counters are 32-bit and saturate. Every other ``a`` below 0x400
reads 0 and ignores writes without an error.

Counter clear
-------------

From release 1.2 on a write to REFUSED_COUNT or to one of the five slice
counters clears that counter, whatever its data. No other register, and no other
slice's counter, changes. Outside BIST the write completes on ``rp_`` as usual
and sets no error bit.

The clear takes effect at one rising edge of ``clk_core``, the clear edge,
which lies after ``rp_req`` rises and before ``rp_ack`` rises for the write.
For a slice counter it is the edge that ends the slice's decode cycle of the
write, and for REFUSED_COUNT the edge that ends the core's decode cycle. Seen
at the pins:

* an event whose count was complete before ``rp_req`` rose is erased
* an event caused after ``rp_ack`` rose, by a word taken at ingress, a strobe
  or the end of BIST, is counted after the clear
* an event caused between the two may fall on either side, and which side it
  falls on is free

A word taken at ingress reaches its drop counter within the slice pipeline's
latency (see *Junagadh-SCB plan*, section "Slice word path"), later if it
waits in the slice's input FIFO. A strobe's timeouts are counted over the
rows as its scan passes them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome from release 1.2 on
   * - an event of the counter in the cycle that ends at the clear edge
     - the event is counted after the clear, so the counter holds 1 after
       the clear edge (and 0 with no such event). No event is lost or
       counted twice.
   * - an event of the counter one cycle earlier
     - it was counted before the clear and is erased
   * - an event of the counter one cycle later
     - it is counted after the clear, on top of the 0 or 1 above
   * - a refusal and a clear of REFUSED_COUNT
     - they never fall in one cycle, since a refusal is counted in the cycle
       after the decode of its own access and accesses are served one at a
       time. Every refusal of an earlier access is counted before the clear,
       also one whose carry into the count's high byte lands a cycle later.
   * - a clear of a saturated counter
     - the counter reads 0 (or 1, see above) and counts on from there
   * - a clear of a slice counter while BIST is busy
     - refused like every slice access: the counter keeps its value, and
       ERROR[1] is set and REFUSED_COUNT counts the refusal
   * - a clear of a slice counter while BIST ends
     - BIST busy is sampled at the core's decode of the access. The clear is
       either refused as above or served, and ERROR[1] with REFUSED_COUNT
       tells which. Words that waited in the FIFOs during BIST are dropped as
       closed after it ends, on either side of a clear that is served.
   * - a clear of REFUSED_COUNT while BIST is busy
     - cleared, since top registers answer as usual during BIST
   * - a clear in the first cycle after ``rst_core_n`` ends
     - it waits with ``rp_ack`` low until every slice is ready, as every
       core-register access does, and is then served once. The counter is 0
       after the reset, and events between ``ingN_ready`` rising and
       ``rp_ack`` rising may fall on either side of the clear.
   * - a clear in the first cycle after ``rst_reg_n`` ends
     - served once as a new access, so the counter is cleared once. The
       counters keep their values over a register reset until then.
   * - a clear in progress when ``rst_reg_n`` asserts
     - the core finishes an access that it has already taken, so the counter
       may be cleared without an answer. A request that is still high, or
       raised again, when the reset ends is a new access and clears the
       counter again.
   * - a clear in progress when ``rst_core_n`` asserts
     - aborted with REG_STATUS[2] set, or served once after the reset, as
       "Resets" describes. The counter is 0 after the reset in either case.
   * - a clear first sampled on the second ``clk_reg`` edge after
       ``rst_core_n`` asserts, or later, while the reset lasts
     - it waits, and is then served once, as in the first row after the reset
   * - a read of a counter just after its clear
     - returns the events counted since the clear

In release 1.1 the same writes are ignored without an error outside BIST, and
refused as every slice access during BIST. Its counters return to zero only
in a core reset. A slice is idle when every row
is idle and its input FIFO and pipeline are empty.

Context rows
------------

Row r of a slice (r 0 to 127) is seen as two words.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Field
   * - 0
     - 10:0
     - base address
   * -
     - 24:16
     - length in words, 1 to 256
   * -
     - 27:26
     - hop mask, bit i for hop i, not 0
   * -
     - 31:28
     - repetitions expected, 1 to 8
   * - 1, written
     - 9:0
     - deadline slot
   * -
     - 31:10
     - ignored
   * - 1, read
     - 9:0
     - deadline slot
   * -
     - 11:10
     - state (0 idle, 1 open, 2 complete, 3 draining)
   * -
     - 15:12
     - repetitions received
   * -
     - 31:16
     - received bits, bit ``rep * 2 + hop``

A write of word 0 goes to the slice's staging register, one per slice (reset
0), and leaves every row unchanged. A read of word 0 returns the stored
fields of row r, not the staging register. A write of word 1 commits row r
with the staging register's fields, whichever row's word 0 wrote them last,
and the deadline from its own data. Unused bits read 0. After its drain, word 1
of an idle row keeps the deadline, repetitions received and received bits of
its last occasion until the next accepted commit. The timeout flag is
not readable here and travels in header beat 0.

The commit is refused, leaving the row unchanged, when any of these holds.
Every condition that holds sets its own bit:

#. The row is not idle (ROW_BUSY).
#. The length is 0 or above 256, repetitions expected is 0 or above 8, or the
   hop mask is 0 (ROW_FIELD).
#. The deadline is already reached with the current slot, by the rule of
   *Junagadh-SCB plan*, section "Deadline" (ROW_LATE).

A refused commit sets its bits in SLICE_ERROR and ERROR[0], adds one to
REFUSED_COUNT, and completes on ``rp_`` as usual. An accepted commit opens the
row with repetitions received, received bits, timeout flag and both metrics at
0, and opens its map entry. A row whose deadline is the current slot is open
until the next strobe.

BIST
====

A write of 1 to BIST_CONTROL[0] starts March C- on all 72 macros when
STATUS[4] is 1 and BIST is not busy. Otherwise the start is refused, sets
ERROR[2] and counts. While BIST runs:

* ``ingN_ready`` is low, and words already inside the block wait in the
  slice input FIFOs.
* Every slice access is refused (ERROR[1]).
* The top registers and the ``clk_reg`` page answer as usual.

When it ends, BIST_CONTROL reads busy 0 and done 1, pass is 1 when no macro
failed, BIST_FAIL0 to BIST_FAIL2 hold the failing macros, and bits 31:16 hold
the cycle count, which must stay below 4,000. Every memory is zero,
every row idle and every map entry closed, so words that waited in a FIFO are
dropped as closed. Done, pass and the fail bits stay until the next start or
core reset. Counters, the slices' staging registers and the slot number are
not changed by BIST.

Resets
======

Each reset may assert asynchronously and is synchronized inside. A reset held
low over at least two rising edges of its own clock is always seen.

Core domain
-----------

While ``rst_core_n`` is asserted, and for the stretch and the clearing that
follow (about 280 ``clk_core`` cycles after its release), the core domain
takes nothing:

* ``ingN_ready`` and ``decN_valid`` fall at the second rising ``clk_core``
  edge after ``rst_core_n`` asserts, or at the third when the assertion falls
  within a flop's setup time of the first. A word or beat transferred up to
  that edge is lost with the rest, and a packet that was going out is cut
  without its last beat and never sent again. After a reset held low over at
  least two rising edges, no word or beat is transferred until ``ingN_ready``
  rises again when every slice is ready.
* Every occasion, accumulator, metric and counter, the slot number, ERROR,
  REFUSED_COUNT and the BIST results return to zero.
* A strobe on the third rising ``clk_core`` edge after ``rst_core_n`` ends, or
  later, counts, and so does one on the second edge when the first edge
  samples the release cleanly. An earlier strobe may be lost. In a slice that
  is still clearing a strobe changes nothing else.
* A core-register access that the block first samples on the second rising
  ``clk_reg`` edge after ``rst_core_n`` asserts, or later, waits with
  ``rp_ack`` low until the core is out of reset and every slice has cleared,
  and is then served once.
* An access in progress at the assertion, or first sampled on the first
  ``clk_reg`` edge after it, is served once in the same way if the core had
  not yet taken it, and is aborted otherwise. An aborted access ends with
  ``rp_ack`` high, ``rp_rdata`` 0 and REG_STATUS[2] (ABORTED) set, and an
  aborted write may or may not have taken effect. An access whose done the
  front end has already seen is not aborted. The core's read-data register
  has no reset, so such a read still returns its data.
* The ``clk_reg`` page answers throughout. A read of REG_STATUS that the block
  samples on the fourth rising ``clk_reg`` edge after ``rst_core_n`` asserts,
  or later, returns 1 in bits 0 and 1 (on the third edge either value).
  Bit 0 stays 1 until the stretch ends, and bit 1 until every slice is ready.
  A read sampled on the third rising ``clk_reg`` edge after ``ingN_ready``
  rises, or later, returns 0 in bit 1. Bit 0 never reads 1 without bit 1.

A testbench waits for ``ingN_ready`` or REG_STATUS[1] low rather than count
cycles.

Register domain
---------------

``rp_ack`` falls two to three ``clk_reg`` cycles after ``rst_reg_n``
asserts, when the synchronized reset arrives, and stays low until it ends.
During the reset ``rp_req`` is not seen and no new access is accepted.
Traffic on the ingress, decoder and strobe ports goes on undisturbed, and the
core registers keep their values. An access in progress when the reset
asserts is finished by the core without an answer, and a write in progress may
or may not have taken effect. An access that the core has not yet taken, such
as one that waits for the slices after a core reset, is dropped without
effect, because the reset lowers the request level that the core sees. The host is expected to drop ``rp_req`` during
the reset. A request that is high when the reset ends is served as a new
access, once, and never receives the done or data of the access before the
reset.

First cycle after a reset
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - After ``rst_core_n`` ends
     - After ``rst_reg_n`` ends
   * - ``ingN_``
     - ready low until every slice is ready, no transfer
     - not affected
   * - ``decN_``
     - valid low until a new packet
     - not affected
   * - ``rp_``, core register
     - waits with ``rp_ack`` low, then served once
     - waits until the core's done level is low, then served once
   * - ``rp_``, ``clk_reg`` page
     - answered
     - answered once the synchronized reset ends
   * - ``slot_strobe``
     - counted from the third rising edge after the release, or from the
       second when the first samples the release cleanly
     - not affected

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two or more ports with words for one slice in one cycle
     - the slice's round-robin arbiter takes one word, starting after the
       port it last served, and the others wait at their port heads (one word
       per slice per cycle)
   * - words to one address at any distance in the combine pipeline
     - every word counts, in its order of arrival at the slice, saturating at
       each add
   * - saturating adds from two ports to one word
     - the order of arrival at the slice FIFO decides, and a saturated result
       can depend on it (weighted values 100, 100 and -100 in that order give
       27, while 100, -100 and 100 give 100), but energy and noise never
       depend on order
   * - a drain and new words in the same banks
     - words to the completed occasion are dropped as closed, words of other
       occasions proceed, and the bank priority is deferred write, combine,
       drain
   * - two occasions of one slice whose address ranges overlap
     - forbidden while either row is open, complete or draining. The values
       that either packet carries on the common words are undefined.
   * - row write to a row that is not idle
     - refused, ROW_BUSY
   * - any slice access during BIST
     - refused, ERROR[1], so from release 1.2 on a counter clear is refused too
   * - counter clear and an event of that counter in one cycle (release 1.2 on)
     - the event counts after the clear, see "Counter clear"
   * - BIST start during traffic or while busy
     - refused unless STATUS[4] is 1 and BIST is not busy, ERROR[2]
   * - register read of a row while an event updates it
     - the read returns the row before or after the update, and the order is
       free
   * - strobe and event on one row
     - the event is applied first, so a row completed by count before the
       scan reaches it is not timed out, and a row timed out by the strobe
       still takes the event's counts but does not complete again
   * - register access during a reset, or in the first cycle after it
     - see "Resets"
   * - two packets ready and two outputs free
     - both go out at once, one on each output, and which goes where is free
   * - ``decN_ready`` low during a packet
     - the beat is held with valid high, no beat of another packet enters
       that output, and the other output goes on

The throughput that the block sustains, and the traffic it holds for, are
given in *Junagadh-SCB plan*, section "Sustained throughput".

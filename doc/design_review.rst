==========================
Junagadh-SCB design review
==========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in writing it and who worked concrete cases through
it step by step. Findings DR-1 to DR-12 come from that review. Findings R2-1
to R2-6 come from a second review, in which the occasion protocol, the
register handshake and the combine pipeline were modelled before their RTL.
Every fix below is in *Junagadh-SCB plan* and *Junagadh-SCB interface*.

Bench runs are named by their plusargs. The twelve standard runs of the
top-level testbench pass, also under the sign-off command, and so do the unit
testbenches of the word path and the slice and both protocol models. A status
of passes means that the named runs pass and drive the failing case. Open
means that a run shows the fault is not yet fixed or that the check cannot run
yet, and planned means that the check exists but has not been run.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 26 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Word B to the same address passes the map one cycle after word A. B
       loads its old value before A's sum is written, so B overwrites A's
       contribution.
     - high
     - Forward distance 1 from the write-back register into the adder input,
       distances 2 to 4 at select from the write-back register, the
       deferred-write register and a one-entry history, youngest first.
     - ``+test=random`` (one port at distances 1 to 6, two ports on the same
       offsets), tb/unit/wordpath_tb.sv (distances 1 to 6 and behind a
       deferred write), pipeline model (in its own form of forwarding)
     - passes
   * - DR-2
     - With the slice random per word, head-of-line blocking limits the switch
       to about 2.6 words per cycle over four slices, while a bench tying port
       i to slice i reports 4.
     - high
     - The plan states the sustained throughput for occasions spread over
       the slices, and the random case is measured and reported, not
       claimed.
     - ``+test=workload``: 4.000 words per cycle in the stated case, 3.246
       with a random slice per word
     - passes
   * - DR-3
     - The event FIFO fills while up to four last words are between the map
       and write-back, their events are lost, and the occasion drains as a
       false timeout.
     - high
     - A last word reserves its event entry at the map, the FIFO has 12
       entries, and the map stalls while no entry is free.
     - tb/unit/wordpath_tb.sv (twelve last words fill the FIFO, the next
       waits at the map, every event arrives), ``+test=events`` (one-word and
       four-word hops across strobes, counts and timeout flag against the
       reference). The unit testbench asserts that no push finds the FIFO
       full and that its claims never pass its depth; the assertion fired on
       a copy with the reservation removed.
     - passes
   * - DR-4
     - A 15-cycle core reset during a row write. The write is acknowledged but
       lost, the still-high request runs it again after the reset, and the
       next access takes the stale done.
     - high
     - Core accesses wait until the core is out of reset and cleared, a
       ``clk_reg`` page answers at once, and requests are paired by level
       after either reset (refined by R2-2 and R2-5).
     - ``+test=reset_core``, ``+test=reset_reg`` (reads outstanding at the
       reset, an access in the first cycle after it), lifecycle model (also
       writes)
     - passes
   * - DR-5
     - The deadline was stated twice, once as passing and once as equal to the
       new slot, and equality held a row written just after its deadline slot
       began for 1,023 slots.
     - medium
     - One rule, modulo 1,024, with late row writes refused.
     - ``+test=timeout`` (last repetition in the deadline slot, a word in the
       first cycle after the strobe, rows written one and 300 slots late),
       ``+test=regport`` (deadlines 511 and 512 slots ahead),
       ``+test=slot_wrap`` (the wrap from 1,023 to 0, a long run outside the
       standard set)
     - passes
   * - DR-6
     - A two-cycle core reset under traffic restarts the switch counters while
       credits are in flight, a counter reaches 11 for an 8-entry FIFO, and
       drain beats arrive as packets without headers.
     - medium
     - Stretched core reset, a ready level per slice, credits held at zero
       and drain input ignored until ready.
     - ``+test=reset_core`` (resets of 1 to 8 cycles in mid-traffic, 3 and 60
       cycles during drains, header-first check on both outputs, later
       packets against the reference). The top's credit counters have no
       assertion: one in the RTL fired on the random start of gate-level
       simulation, before any reset, and was removed.
     - passes
   * - DR-7
     - A row write during March C- is accepted and corrupts the test or is
       lost.
     - medium
     - Every slice access is refused and flagged while BIST runs.
     - ``+test=bist`` (row write, commit and read during BIST refused, BIST
       passes, the row is idle afterwards)
     - passes
   * - DR-8
     - Clock insertion delay, 380 ps RVT trunk plus a 250 ps slice tree with
       5% derate, reaches 662 ps against 650 ps.
     - medium
     - Top 400 ps, slice 250 ps (200 ps until the routed top was timed
       flat), SLVT trunk on M6 and M7 with a non-default rule, trial trunk
       on the first top floorplan.
     - trial trunk ``top-trunk-1`` missed (531 ps to the far slice pin);
       the routed trunk of ``top-route-5`` reaches every slice pin at 313.1
       to 316.5 ps, the slice tree of ``slice-route-2`` takes 201.8 ps, and
       ``make check-clock`` on flat timing measures 519 ps to the latest
       flop or macro at SS
     - passes
   * - DR-9
     - A credit for the farthest column is out for 8 edges, so an 8-entry FIFO
       gives one word per cycle only with no further register, and 8/9 with
       one more.
     - medium
     - FIFO and credit count of 12, checked against the stage count of the
       RTL.
     - ``+test=workload`` (port 3 keeps the slices of column 3 at one word per
       cycle). The assertion that no credit count is zero while its slice
       FIFO is empty is not in the bench.
     - passes
   * - DR-10
     - The slice was sized from synthesis, so after scan, tree, repair and
       hold buffers it would sit near 67% with 9 um bank channels.
     - medium
     - The floorplan script sizes the outline from the area after repair of
       each synthesis (189.27 x 126.36 um core and 13.82 um bank channels
       as built), and the die follows the slice.
     - floorplan check in CI; the routed slice of ``slice-route-2`` sits at
       63.0% with no global-route overflow and no router violation, after the
       estimate was calibrated on ``slice-route-1`` (61.1%)
     - passes
   * - DR-11
     - Length 12 at one word per cycle: offset 0 of the next repetition reads
       the bank that offset 8 writes back, and the map stalls once per
       repetition.
     - medium
     - A write-back that loses to a read waits one edge in a forwarded
       deferred-write register and then has priority.
     - ``+test=workload`` (lengths 12 and 20, eight repetitions),
       tb/unit/wordpath_tb.sv (repetitions of lengths 12 and 20 at one word
       per cycle), pipeline model
     - passes
   * - DR-12
     - A full-scale word adds 131,072 to the energy, so a 20-bit sum
       saturated after 8 words and a 16-bit noise sum after 32.
     - medium
     - Energy scaled by 2^-6 per word, 24-bit energy and noise in two header
       beats.
     - ``+test=vectors`` (two occasions of 256 words, 8 repetitions and both
       hops at LLR -128 and -64, against the reference model),
       tb/unit/wordpath_tb.sv (both sums saturated)
     - passes
   * - R2-1
     - Repetitions overlap: the first hop of repetition 1 ends before the
       second hop of repetition 0. A hop pair per occasion loses one of the
       events, and the occasion never completes by count.
     - high
     - 16 received bits, one per repetition and hop, and a repetition counts
       when its masked bits first equal the hop mask.
     - ``+test=events`` (hops in the order r0h0, r1h0, r0h1, r1h1), lifecycle
       model
     - passes
   * - R2-2
     - A core reset while a register access is inside the core. Done never
       comes, and ``rp_ack`` stays low for good.
     - high
     - The core raises a taken level, which has no core reset, when it
       accepts the request. An access that it took is aborted: the front end
       acknowledges with data 0 and sets ABORTED. One that it never took is
       withdrawn and served once after the reset.
     - ``+test=reset_core`` (three resets with a read outstanding, at least
       one aborted; ID reads, ERROR writes and row commits first sampled 2 to
       30 ``clk_reg`` edges after the assertion, each answered only after
       the slices are ready and a commit counted once in REFUSED_COUNT; six
       reads sampled on edge 1, aborted or served),
       lifecycle model (an aborted access is one that the core took, a
       withdrawn one is not, and none is taken twice)
     - passes
   * - R2-3
     - Words of the slot after the deadline are accepted until the strobe scan
       reaches their row, up to 1,024 cycles later.
     - medium
     - Expire bits in the map, cleared with the open bits in one cycle at the
       strobe, and strobes at least 1,024 cycles apart.
     - ``+test=timeout`` (a word for each expiring row in the first cycle
       after the strobe, rows 0 and 127), lifecycle model
     - passes
   * - R2-4
     - A timeout drain starts while the last word's metrics and event are
       still in the pipeline, so the header misses them.
     - high
     - A drain starts only when no word of its row is between the map and the
       metric update and no event of it is queued or being applied.
     - ``+test=events`` (last words 1, 2, 3 and 6 cycles before the timeout
       strobe), tb/unit/wordpath_tb.sv (busy query with events queued,
       metrics final when it falls), both models
     - passes
   * - R2-5
     - After a register-domain reset, a new access takes the done and data of
       the access that was in progress.
     - high
     - The core finishes an abandoned access without done and serves only a
       request level risen since, and the front end waits for done low.
     - ``+test=reset_reg`` (resets of 1 to 40 cycles at different phases of a
       read, the next two reads return their own rows), lifecycle model
     - passes
   * - R2-6
     - Shift mode fixes ``scan_en`` at 1 and function fixes ``scan_mode`` at
       0, so the capture paths through the fold around each macro are timed
       in no mode.
     - medium
     - Shift-mode constraints hold ``scan_mode`` at 1 and leave ``scan_en``
       free, so shift and capture are both timed at 100 MHz.
     - the slice's whole sign-off run times the shift mode at SS and FF with
       ``scan_mode`` at 1 and ``scan_en`` free: setup slack 4.67 ns, hold
       slack 8.4 ps at FF (run ``slice-signoff-1``)
     - passes

ECO 1 review
============

Before release 1.2, one reviewer who had no part in ECO 1 and who was given
only the requirements, the interface and the ECO plan worked the meeting
cases through the change: a clear against an event in the same cycle and one
cycle either side, saturation, REFUSED_COUNT against a refusal and its late
carry, BIST, both resets, any data, and the gate-level logic of the plan.
The review came after the first draft of the ECO scripts and before the
tests. It found no wrong behaviour in the logic and thirteen faults in the
documents, listed as ECO-1 to ECO-13. Each fix is in *Junagadh-SCB interface*,
section "Counter clear", or *Junagadh-SCB plan*, section "ECO 1". The bench
runs named below are those of the patched bench, where the counter tests run
ahead of ``+test=regport``; the equivalence proofs are ``make equiv-eco1``
and the sign-off command's ``equiv`` and ``rtl`` checks on the ECO
configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 26 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - The clear was tied to the slice's decode cycle, which the pins do not
       show, so a check of a counter cleared in traffic could not be written
       from the text.
     - high
     - The clear edge lies between ``rp_req`` rising and ``rp_ack`` rising.
       Events complete before ``rp_req`` rose are erased, events caused after
       ``rp_ack`` rose are kept, and the rest may fall either way. Rows for an
       event one cycle before and one cycle after were added.
     - ``+test=regport``: each counter cleared in traffic, its read-back held
       between those bounds; the slice unit bench: the clear one cycle
       before, in and after an event of each of the five counters
     - passes
   * - ECO-2
     - A register reset while a clear is under way could clear the counter
       twice, which "cleared once" did not allow.
     - high
     - A row states that the core finishes an access it took, and that a
       request still high after the reset clears again.
     - ``+test=regport``: a clear of DROP_CLOSED held high through a register
       reset of twelve ``clk_reg`` cycles while the counter takes one
       dropped word a cycle; the read-back holds no event counted before the
       reset ended. A copy of the RTL whose register front end keeps its
       state through the reset hung the run until the bench's watchdog
     - passes
   * - ECO-3
     - "A clear during a core reset is aborted" read two ways: an access
       already taken, or one raised during the reset.
     - medium
     - Two rows: aborted with REG_STATUS[2] if taken, and served once after
       the reset if raised during it.
     - ``+test=regport``: a clear as the first access after a core reset
     - passes
   * - ECO-4
     - After a core reset, words taken before the clear's answer could fall on
       either side of it, which the text did not say.
     - medium
     - The row names that window as free.
     - ``+test=regport``: after the core reset the clear is answered first
       and the words follow it
     - passes
   * - ECO-5
     - A clear that meets the end of BIST had no stated outcome.
     - medium
     - BIST busy is sampled at the core's decode, and ERROR[1] with
       REFUSED_COUNT tells whether the clear was refused.
     - ``+test=regport``: clears of DROP_OFFSET and DROP_HOP in turn from late
       in a second BIST until one is served (four refused before it in the
       RTL run); each counter agrees with the outcome that REFUSED_COUNT and
       ERROR[1] give. A copy of the RTL that counts the refusal but passes
       the access on to the slice failed there
     - passes
   * - ECO-6
     - "Ignored without an error" in release 1.1, and "sets no error bit",
       contradicted the refusal during BIST.
     - medium
     - Both sentences are limited to outside BIST.
     - ``+test=regport``: a clear during BIST sets ERROR[1], counts in
       REFUSED_COUNT and leaves the counter
     - passes
   * - ECO-7
     - An access waiting in the core for the slices when a register reset
       came was not described.
     - medium
     - "Register domain" states that such an access is dropped without
       effect.
     - ``+test=regport``: a commit of row 5 raised in the first cycle after a
       core reset and dropped by a register reset while the slices clear
       leaves the row idle, counts no refusal and sets no error. A copy of
       the RTL whose front end takes the access while the slices clear and
       keeps its request over the reset failed there
     - passes
   * - ECO-8
     - The plan's top decode named no read or write term, so a read of
       REFUSED_COUNT would have cleared it.
     - medium
     - The plan names the write bit. The script had it from the start.
     - ``+test=regport``: REFUSED_COUNT read twice; equivalence proofs
     - passes
   * - ECO-9
     - The OR2 on the ID bit is right only if the read-data register loads at
       the end of the decode state and holds through its D input.
     - medium
     - The plan states both.
     - ID read in every run; equivalence proofs
     - passes
   * - ECO-10
     - An AND2 on D clears a register only in a cycle in which it is clocked,
       and a clock gate would keep it.
     - medium
     - The script stops if a gated register is a clock gate's sink or not a
       plain scan flop. It was seen to stop on a flop behind a clock gate.
     - the script's check; equivalence proofs
     - passes
   * - ECO-11
     - The event on bit 0 must be the counter's own increment.
     - medium
     - The plan names the five source registers.
     - the slice unit bench; equivalence proofs
     - passes
   * - ECO-12
     - The estimate's labels did not match the logic: 170 split D nets, not
       175, and the NOR3 feed no D input.
     - low
     - Labels corrected; the totals stand.
     - the frozen check's figures (197 cells, 393 nets)
     - passes
   * - ECO-13
     - Wording: the revisions table read as if one write cleared every
       counter, and the carry sentence was unclear.
     - low
     - Reworded.
     - none needed
     - passes

Mutant survivors
================

The sign-off mutant check left three faults alive in the slice run and seven in
an earlier draw of the top run, and counted slice 27 as hung, neither caught
nor survived. We read each against the RTL. Where an output of the top can
differ, the bench now drives that case, and each new check was seen to fail on
a copy of the RTL with the fault applied by hand and to pass on the unchanged
RTL. The others cannot reach an output and are listed with the
reason. ``make equiv-mutants`` applies each of them as a patch from
tests/mutants/ to a copy of the RTL and proves the copy equal to the RTL from
a reset of 16 cycles, with every input free after it, resets included. The
proof runs on the smallest module that holds everything the fault can reach
before an output, because the checker gave no answer on a whole slice within
600 s. The reset length is the one the top's reset stretcher gives every
slice, and a proof that passes covers any later reset too.

The draw on the release 1.3 RTL left the same four faults alive. Slice 104
and top 3 kept their numbers, and the faults that were top 96 and top 106 in
release 1.2 are now top 97 and top 107. The table gives each survivor its
release 1.3 number and each caught fault the number of the draw that found it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Run, number
     - Fault
     - Outcome
     - Check or reason
   * - slice 2
     - ``u_metric_rf.g_row[40].row_energy[18]`` inverted on its hold path, so
       the bit toggles on every edge without an update
     - caught
     - ``+test=sweep``, after the sweep: every row of slice 0 takes two occasions of four
       one-word repetitions, the second with one gap a cycle longer. The
       toggling bit is then read at odd distance in exactly one of them, so
       one header shows it whatever the drain latency.
   * - slice 14
     - ``u_context.macro_addr[5]`` inverted for both the function and the
       collar
     - caught
     - ``+test=bist``: one-cycle ``scan_mode`` pulses on the writes of
       context row 127 in up(r0,w1) and in down(r0,w1). There the context
       fold equals the expected read and passes, while every bank fails. With
       bit 5 inverted the fold carries row 95 and the context tables fail.
       The register port shows neither the March element nor the
       address, and a poll is placed only to within a ``clk_reg`` period, so
       the pulses are timed from the fall of ``ing0_ready`` at the start, with
       a launch delay of 11 cycles found on the RTL. A change in that delay
       moves one pulse onto a lower row, where the context table fails, or
       both off every compare, where no bank fails, so the run fails. On a
       copy of the bench with the delay moved in steps of seven cycles, from
       259 earlier to 894 later, every moved run failed. A move of one whole
       element (512 cycles) passes, with both pulses on row 127 again. Spot
       moves of 260 and 300 cycles earlier and of 895, 896, 1,024 and 1,500
       cycles later also passed, because both pulses then miss every compare.
       A change of the start sequence by such an amount would leave this
       fault uncaught, and this is a known weakness of the check.
   * - slice 27
     - ``u_march.address_last`` stuck at 1, so every element of March C-
       ends after its first address
     - caught
     - ``+test=bist`` reported the short run and then hung. The block no
       longer showed idle, so a later start was refused, and the wait for
       ``ing0_ready`` to fall had no bound. Only the 200 us watchdog could end
       the run, which took 25 s in the command's mutant build against its
       limit of 14 s for this run. Every wait of the run is now bounded (BIST
       done within 4,200 cycles of its start), and a run that shows no
       progress at any port for 8,000 core cycles ends as failed. With the
       fault applied by hand the run ends at 10 us of simulation, in 0.5 s.
   * - slice 104
     - the READY match of the ``single_op`` logic turned into CLEAR
     - equivalent
     - ``single_op`` is 1 in CLEAR and READY at all times, from its reset
       value and from the last element, which is single. The assignment at
       the start therefore never changes it.
   * - top 3
     - ``def_bank`` of slice 2 loses its reset
     - equivalent
     - During reset ``wb_bank`` clears on the first edge, so ``def_bank``
       loads zero on the second. The slice reset is held for at least 16
       cycles. On the first edge of a later reset ``def_bank`` can load a
       stale bank while ``wb_defer`` is high, but the same edge sets
       ``col_mode``, so the collars drive the macro pins, and clears the drain
       request, so no grant reads it. The equivalence checker found no
       differing output on the combine unit joined with the arbiter, the bank
       collars and the March engine, but no relation between the registers
       either, and gave no answer within 1,800 s. The mutant is proven
       equivalent by a miter in SymbiYosys on the same boundary (``make
       prove-top-3``, k-induction of depth 4 in about 12 s, and ``abc pdr`` on
       the same miter in 616 s and 796 s). The assumptions are that both
       copies power up in the same arbitrary state, that ``rst_n`` is low in
       the first cycle and every later low sample is held for 16 cycles by the
       boundary's reset hold, and that both copies of each macro return the
       same free read data. Every output and every macro pin is asserted equal
       in every cycle, as are all registers but ``def_bank``, which is
       asserted equal unless ``col_mode`` is set with ``wb_bank`` and the
       drain request clear. The job was seen to fail (a counterexample at step
       1) with the reset of ``def_valid`` removed instead.
   * - top 15
     - every bank enable of slice 4 stuck at 1
     - caught
     - ``+test=backpressure``, after the backpressure cases: words spaced nine cycles apart pass the banks with
       ``scan_mode`` raised, so each capture register takes the fold of the
       idle cycle after its read. After a drain that ends at address 0 that
       fold is zero, which equals the cleared memory, and a bank enabled
       while idle adds its enable bit to the sums.
   * - top 97
     - ``bist_busy`` of slice 1 stuck at 0
     - equivalent
     - The top starts BIST only with the skid buffers, the spine and every
       slice FIFO empty and holds ingress ready low until done, so the map
       has nothing to hold. Slice registers are refused while BIST runs,
       ``col_mode`` already covers the idle flag, and all slices start and
       finish on the same edges.
   * - top 98
     - ``rp_rdata`` loaded from the core on every cycle of the wait for done
     - caught
     - protocol check in every run: ``rp_rdata`` may change only on the edge
       that raises ``rp_ack``, because the core's read data is not
       synchronized before done is seen. ``+test=regport`` fails first.
   * - top 104
     - the macro enable of slice 2 bank 6 stuck at 1
     - caught
     - ``+test=backpressure``, after the backpressure cases, as for top 15.
   * - top 107
     - ``row_refuse`` of slice 0 loaded on every cycle instead of on decide
     - equivalent
     - The register slave reads ``row_refuse`` only with ``row_ack``, and both
       are loaded on the same edge of a decided operation.
   * - slice ECO 1, 1
     - in the patched RTL, the increment condition of DROP_CLOSED stuck at 0
       where it enables the carry into the count's high half, so the count
       wraps at 65,536
     - caught
     - The draw of the slice's ECO 1 runs (``slice-signoff-eco1-1`` and the
       release run of commit 6d9b9ed) left it alive, since no run reached
       65,536 events of one counter. ``+test=regport`` now ends its counter
       tests with three slices counting one dropped word a cycle on ports
       of their own, closed, past the row's length and off its hop mask,
       65,560 times each, reads DROP_CLOSED, DROP_OFFSET and DROP_HOP back
       exactly, and clears them. On a copy of the patched RTL with that
       carry disabled for DROP_CLOSED the run failed on the read-back
       (0x18 for 0x10018). DONE_COUNT and TIMEOUT_COUNT still have no test
       past 65,536, which takes as many occasions or timeouts.

==========================
Junagadh-SCB release notes
==========================

Releases are named by their commit, because a clone of the repository
carries no tags.

Release 1.3
===========

Release 1.3 mends the behaviour at a core reset, on the register port and in
the row state where release 1.2 broke rules of *Junagadh-SCB interface*.
Both levels are laid out again from the RTL, so the ECO of release 1.2 is
folded into the RTL and the layout is a new one.

What the SoC sees differently
-----------------------------

* ID reads 0x5CB0_0102.
* ``ingN_ready`` and ``decN_valid`` fall on the second ``clk_core`` edge
  after ``rst_core_n`` asserts, and no word or beat is transferred after a
  short core reset ends until the block is ready again.
* A slot strobe counts from the third ``clk_core`` edge after a core reset
  ends.
* REG_STATUS[1] is high whenever REG_STATUS[0] is. A register access that
  the core had not taken when its reset arrived waits and is served once,
  and only an access that the core took is aborted.
* A register read or commit of a row is answered in a few cycles while that
  row's events keep arriving, and a drained row reads draining until it reads
  idle.
* The figures are in *Junagadh-SCB interface*, sections "Resets" and
  "Register port". Pins and the LEF outline of the slice are unchanged; the
  layouts, Liberty views and scan chains are new.

What changed in the repository
------------------------------

* ``rtl/`` holds the release 1.3 RTL. ``eco/`` keeps the scripts and RTL
  patch of ECO 1, which run only at commit c249321; ``make`` no longer
  includes them.
* The project's testbench is the locked bench with the patches of
  ``tests/patches`` applied to a copy under ``build/bench``: the counter
  tests of release 1.2, the ID, the reset-port and register-port tests
  (run inside ``+test=reset_core``, since the sign-off design check allows
  12 bench runs) and the row-state tests of the slice unit bench.
* The routing stages stop the flow on router DRC markers that
  ``signoff/pending`` does not list, and on a missing DRC report.

Sign-off
--------

Release 1.3 is commit f2f2386 and is signed off at both levels. Its release
run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that
commit with an empty build folder, ended in SIGNOFF PASS on the slice
(``slice-signoff-8``) and on the top (``top-signoff-7``), and every own
check passed (``runs/release-1-3.rst``). A first release run, on commit
4c84865, had failed the slice's record check alone, since
``runs/signoff.csv`` still held release 1.1's figures; the new layout's
figures were recorded before the second run.

Release 1.2
===========

Release 1.2 is ECO 1 of release 1.1, made on release 1.1's routed databases
as a chip team would change a block whose database has been taped out.
Firmware can now clear the drop and completion counters without a core
reset, and tells the revision by its ID. The ECO's make include and
scripts run at commit c249321.

What the SoC sees differently
-----------------------------

* ID reads 0x5CB0_0101.
* A write with any data to REFUSED_COUNT or to one of the five slice counters
  clears that counter, outside BIST. The outcomes where a clear meets an
  event, BIST or a reset are in *Junagadh-SCB interface*, section "Counter
  clear".
* Pins, pin order, outlines, LEFs, clocks, scan chains and the BIST macro
  map are unchanged. The Liberty views moved by at most 5.5 ps in the slice
  and 0.42 ps at the top (*Junagadh-SCB integration notes*, section
  "Release 1.2").

What changed in the repository
------------------------------

* ``eco/`` holds the RTL patch, the test patch, the ECO scripts of both
  levels and their make include. ``make`` applies the patches to a copy
  under ``build/eco1``, and the project's ``rtl/``, ``tb/``, ``tests/cases/``
  and ``sdc/`` are those of release 1.1.
* The ECO adds 197 cells to the slice and 28 to the top in free sites next
  to the registers that they drive, and routes 393 and 68 nets again. No
  cell moved, no register was added, and the clock trees are untouched.
* ``signoff/scb_slice_eco1.toml`` and ``signoff/scb_top_eco1.toml`` hold
  the same locked limits, the patched copy as design and bench, the
  resynthesized patched RTL as the equivalence reference, a ``[frozen]``
  table against release 1.1 and goals on the ECO's size.
* The counter tests run ahead of ``+test=regport`` in the patched bench, and
  the slice unit bench checks a clear one cycle before, in and after an
  event of each counter. The bench also holds a clear through a register
  reset, clears as BIST ends, an access dropped by a register reset while
  the slices clear, and three drop counters driven past 65,536.
* ``make handoff`` builds the views of release 1.2 and ``make handoff-base``
  those of release 1.1.

Sign-off
--------

Release 1.2 is commit c249321. From a fresh clone of that commit and an
empty build folder, with nothing else running, ``make signoff
SIGNOFF_FLAGS=--release`` built release 1.1's databases, applied ECO 1, ran
the sign-off command whole with its release bars on ``scb_slice_eco1`` and
then on ``scb_top_eco1``, and ran every own check on the ECO'd databases:
SIGNOFF PASS at both levels, with the frozen checks against release 1.1
passing, and every own check passed (``runs/release-1-2.rst``). The ECO's
figures and the failures on the way are in ``runs/eco-1.rst``.

Release 1.1
===========

Release 1.1 is commit 7de4cd7, signed off at both levels (see "Sign-off"
below). It recovers most of the cells that the back end added to both
levels, at their cause, and buffers every port of the top at its pin. The
RTL is the one frozen at commit cec4781, and every target of the
specification is the same. The cells were classified before anything was
changed (``make cell-classes``, *Cells added by the back end* in ``runs/``
for both releases), and each fix was judged at global route or on the top's
timing ECO before a full run (*Back-end recovery*).

What changed in the layouts
---------------------------

* The scan chains are stitched again once the clock tree stands, in the
  order of a walk down the tree, so that a shift hop runs within one clock
  net or from a later clock to an earlier one. Each chain keeps its flops,
  its length and its ports, and ends on the flop nearest its end pin. The
  lockup latches stay at the slice boundary.
* Hold repair pads only the ends that miss the flow's margin.
* The router's own crosstalk cures, which no Liberty or SDC limit asks
  for, are off. Slew, capacitance and fanout are repaired to their limits.
* The slice flow times ``scan_en`` and ``scan_mode`` for hold alone, as the
  top's does, since only the shift mode moves them. The sign-off modes and
  the views keep their setup checks.
* Every top input drives one buffer and every top output is driven by one,
  next to its pin. The south pins' buffers stand in a band of eight rows
  between the core edge and the south slices, and ``clk_reg`` enters the
  root buffer of its tree at its pin. The port buffers are
  regular-threshold ``BUFx2`` at both levels. A port buffer whose pin faces
  a placement region joins it, so the decoder port buffers stand at their
  pins inside the decoder FIFOs' region, and the port nets are held as
  drawn, so that no repair pads a port net ahead of its buffer.
* The top's timing ECO repairs ``scan_en`` for hold with its minimum delay
  20 ps early, like the ingress and chain inputs, and aims its setup repair
  at 20 ps.
* GDS files carry no write times, so the same DEF always gives the same
  bytes.
* The slice outline is derived again from the recovered area at 63%
  utilization, and the top's floorplan follows the smaller slices.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.0.1
     - Limit
   * - cells of the slice, synthesized and routed
     - 38,558 and 43,162
     - 37,898 and 49,236
     -
   * - cells of the top, synthesized and routed
     - 24,678 and 34,612
     - 24,627 and 44,021
     -
   * - hold cells, slice and top
     - 196 and 998
     - 5,587 and 5,808
     - at least halved
   * - slew and repair buffers at the top
     - 8,143 (-33.9%)
     - 12,325
     - a third fewer
   * - slice outline
     - 189.162 x 126.90 um, 24,004.7 um2
     - 191.43 x 128.52 um, 24,602.6 um2
     - 25,000 um2
   * - die
     - 814.266 x 309.69 um, 252,170 um2
     - 823.014 x 310.77 um, 255,768 um2
     - 261,000 um2
   * - slice utilization after repair
     - 63.1%
     - 63.0%
     - 62 to 64%
   * - slice setup and hold, every mode
     - +34.8 ps at SS, +2.4 ps at FF
     - +22.9 ps at SS, +8.4 ps at FF
     - 0
   * - top setup and hold, every mode
     - +24.6 ps at SS, +2.0 ps at FF
     - +29.0 ps at SS, +7.0 ps at FF
     - 0
   * - flat setup and hold across both levels
     - +24.1 ps at SS, +5.2 ps at FF
     - +18.3 ps at SS, +8.5 ps at FF
     - 0
   * - clock insertion, flat; skew within a slice and across levels
     - 529.7 ps; 24.9 ps and 23.5 ps
     - 513.8 ps; 32.8 ps and 30.9 ps
     - 650 ps; 60 and 120 ps
   * - macro paths, 72 macros (estimates)
     - setup +79.8 ps, hold +5.2 ps
     - setup +59.5 ps, hold +15.5 ps
     - 0
   * - timing views against the layout, worst optimism
     - top 0.14 ps and slice 0.54 ps with driving cells, 0.01 ps from the pins, no bound
     - 9.47 ps within listed bounds
     - 1 ps
   * - workload power at SS: slice, the top's own, block
     - 49.2 mW, 17.9 mW, 411.2 mW
     - 48.2 mW, 18.5 mW, 404.4 mW
     - falls or stays

What the SoC sees differently
-----------------------------

* The die is 814.266 x 309.69 um (252,170 um2) in place of 823.014 x
  310.77 um. The slices are 189.162 x 126.90 um and stand 199.584 um apart;
  the south row moves up 2.16 um for the pin band.
* Pins keep their edges, layers and order. Their positions follow the new
  outline (*Junagadh-SCB integration notes*, section "Pins").
* Every port net is a few microns long (median 4.9 um, longest 7.2 um), so
  the hand-off views agree with
  the layout at the pins with or without a driving cell. The SoC keeps no
  hold margin of its own on the port nets that release 1.0.1 listed.
* ``clk_reg`` now drives one buffer: its pin capacitance is that of the
  buffer, not of 48 clock pins and their wire. Its insertion to the register
  front end grows by the buffer and its tree.
* The chains keep their lengths and ports, and the top chains their slice
  behind each lockup latch. The flops within each chain come in a new order,
  which the chain map of the hand-off gives.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
7de4cd7 with an empty build folder and nothing else running on the machine.
It built both levels from their sources to GDS, ran the sign-off command
whole with its release bars on the slice and then on the top, and ran the
project's own checks. Both levels ended in SIGNOFF PASS (``slice-signoff-6``
and ``top-signoff-4``), every own check passed, ``check-views`` among them,
and ``signoff/pending`` is empty (*Release 1.1 run* in ``runs/``). The
top's static IR drop is 1.96% on VDD and 1.34% on VSS (estimates), and DRC and LVS are clean at
both levels. The slice's gate-level sweep test took 1,099 to 1,144 s of the
command's 1,200 s on a quiet machine in the release run, and up to 1,186 s
on a shared one, so its configuration doubles the time-outs
(``patience = 2``).

Known limits
------------

* The top's static IR drop is 1.96% on VDD (an estimate), worst at the
  supply pins of ``u_slice3``, within its 2% share by 0.04 points; release
  1.0.1 read 1.72%. The grid keeps the pitches of release 1.0.1, and the
  rise was not analysed further.
* The ingress ports keep about 900 hold cells at the top. Their minimum
  input delay of 0 counts from the mean register's early arrival, while the
  skid registers take the late arrival with the 5% derates on some 300 ps of
  unshared clock path. Both ends are fixed by the specification's port
  budget and the port-skew rule. Sign-off reads them 17.6 ps worse at FF
  than the flow's timing ECO, which repairs them with their minimum delay
  20 ps earlier.
* The long spine nets keep about 4,600 buffers, most of them from the
  timing-driven placement's own repair, where the plan derives one repeater
  per 183 um on M6 (*Junagadh-SCB plan*, section "Repeaters on long spine
  nets"). The nets were not given layers of their own.
* Hold slack is thinner than in release 1.0.1, since repair now pads only
  the ends that miss its margin: +2.4 ps at FF in the slice (``scan_in[5]``
  into the first flop of its chain, which the tree walk makes the flop with
  the latest clock), +2.0 ps at the top, and +5.2 ps in flat timing.
* The top's slew and repair buffers fell by 33.9%, just over the third that
  was asked, because the timing ECO's setup repair aims at 20 ps and adds
  331 buffers. At its earlier 10 ps a drain-buffer-to-arbiter path read
  7.5 ps in flat timing, under half of release 1.0's +18.3 ps.
* Workload power at SS rose in the slice from 48.2 to 49.2 mW (estimates).
  The chains ordered along the clock tree add 37.5 mm of scan wire, which
  hangs on the flops' outputs, and the slice's clock tree takes 0.5 mW
  more. The top's own power fell from 18.5 to 17.9 mW, and the block rose
  from 404.4 to 411.2 mW. This target is open: no change in this release
  aimed at it.
* Survivor 96 of the top's mutant draw is argued equivalent but not proven,
  and the context-table check of the BIST run has a few blind start
  sequences, as in release 1.0.1.
* The SRAM macros have typical-only timing models and no layout in the kit.
  Macro path figures, IR drop, power and the TT views are estimates, and the
  macros are empty cells in the GDS.

Release 1.0.1
=============

Release 1.0.1 is commit ae6c844. The commit after it names the release in
the README and in these notes, and changes nothing else. The release gives
the SoC timing views that it can time against, and shows that they agree
with the routed layouts. The RTL, the constraints, the
layout scripts and the sign-off configurations are those of release 1.0, and
so are both layouts.

Changes in the views
--------------------

* Every arc of the hand-off Liberty views of both levels carries the 5% OCV
  derate of the block's constraints. In release 1.0 the setup and hold arcs
  held it and the clock-to-output and clock tree arcs did not.
* Each level hands over integration constraints for every mode and corner
  (``integration/`` in the hand-off folder), which the SoC reads for each
  instance: the cell's derate at 1.0, a bound at each reset pin in place of
  its check arcs, a bound on the other clock's launch of ``scan_en`` and
  ``scan_mode`` in shift, and the scan outputs held low where ``scan_mode``
  is low. In release 1.0 these exceptions were missing from the views, so
  the reset arcs read up to 4,375 ps optimistic in setup and showed hold
  checks that the block does not make.
* The top's views keep the setup arcs of ``scan_en`` and ``scan_mode``,
  which release 1.0 had dropped with the flow's setup relaxation of those
  pins.
* The slice gets a pin order file like the top.
* ``make check-views`` times every port arc of both levels on the routed
  layout and on the view, in every mode at SS, FF and TT, and compares the
  pins of the LEF, Liberty, netlist, constraints and pin order files. It
  runs in ``make handoff``, in ``make signoff`` and in CI (*View correlation
  on the release layout* in ``runs/``).

What the SoC does differently
-----------------------------

* It does not apply its OCV derate to the instances of ``scb_top``, whose
  arcs already carry the block's. The integration SDC sets the derate of
  each instance to 1.0.
* It reads the integration SDC of the mode and corner after its own
  constraints, with ``scb_instances`` and ``scb_clocks`` set (*Junagadh-SCB
  integration notes*, section "Timing views").
* It keeps the hold margin of the integration notes on the port nets that
  run far inside the top (section "Correlation with the layout").

Sign-off
--------

No file that a layout stage or a sign-off check reads has changed since
release 1.0, so the sign-off of release 1.0 stands for 1.0.1. The release
record (*Release 1.0.1 run* in ``runs/``) lists the files that changed and
the clean-checkout build, hand-off and view check of this release. A
further ``make signoff`` on the release commit passed every check but the
gate-level sweep test of the slice, which had no verdict within the
command's 20 minutes while the machine was shared. The slice therefore
ended in SIGNOFF FAIL and the top, whose level check reads the slice's
verdict, as well. The record gives the figures, which equal release 1.0's.

Known limits
------------

* Survivor 96 of the top's mutant draw (``bist_busy`` of slice 1 stuck at
  0) is argued equivalent but not proven. The other three survivors are
  proven equivalent on bounded modules, by the equivalence checker (slice
  104, top 106) and by a miter in SymbiYosys (top 3).
* The context-table check of the BIST run times its ``scan_mode`` pulses
  from a port event with a launch delay found on the RTL. A few moves of the
  BIST start sequence would leave it blind (*Junagadh-SCB design review*,
  section "Mutant survivors").
* The SRAM macros have typical-only timing models and no layout in the kit.
  Macro path figures, IR drop, power and the TT views are estimates, and the
  macros are empty cells in the GDS.
* The top's hold slack at FF is 7.0 ps, on an ingress input whose skid
  register is clocked 20 ps ahead of the west column by design.
* With a driving cell at the pin, the views read some hold arcs of the top
  optimistic by up to 9.5 ps (``scan_in``, ``scan_en``, ``slot_strobe``,
  the register port, some ``ing*_tag`` bits), because the view gives their
  long port nets as lumped loads. From the pins they read at most 0.21 ps
  optimistic.
  Buffering these ports at the pin is a layout change for a later release.
* ASAP7 has one set of extraction rules, so the SPEF of every corner holds
  the same wires.

Release 1.0
===========

Release 1.0 is commit 5e6c098, the first hand-over of ``scb_top`` to chip
integration. The
RTL is the one frozen at commit cec4781, and both levels are built from it
by the committed scripts, from an empty build folder, at full size.

Delivered
---------

* RTL of the slice and the top in ``rtl/``, with behavioural models of the
  two SRAM macros in ``macros/``.
* The self-checking top-level testbench (``tb/``), its reference model and
  vectors, the unit testbenches, and the two protocol models (``model/``).
* Constraints by mode (``func``, ``mbist``, ``shift``) and for the flow, in
  ``sdc/``.
* Synthesis, scan, floorplan, power grid, placement, clock tree, routing,
  timing ECO and finishing scripts for both levels (``flow/``, with the tool
  settings in ``tools/``).
* The sign-off configurations and the specification's limits in
  ``signoff/``.
* Hand-off views built by ``make handoff`` into ``build/handoff``: GDS of
  the top with its slices and of the slice, LEF abstracts, Liberty at SS, TT
  and FF, netlists, SPEF per corner, self-contained constraints per mode and
  corner, the top's pin order, and the scan chain and BIST map. They are
  described in *Junagadh-SCB integration notes*, section "Hand-off views".
  None of them is kept in the repository.

Sign-off
--------

``make signoff`` ran on a fresh clone of commit bac3555 with an empty build
folder. It built both levels from their sources to GDS, ran the sign-off
command whole on the slice and then on the top, and ran the project's own
checks. Both levels ended in SIGNOFF PASS (runs ``slice-signoff-4`` and
``top-signoff-3``), the own checks all passed, and ``signoff/pending`` is
empty. The command's release bars (``signoff run ... --release``) then passed on
the same build at both levels, with the figures recorded in
``runs/signoff.csv``, and ``make handoff`` built every view (*Release 1.0
run* in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Result
     - Limit
   * - slice setup and hold, every mode
     - +22.9 ps at SS, +8.4 ps at FF
     - 0
   * - top setup and hold, every mode
     - +29.0 ps at SS, +7.0 ps at FF
     - 0
   * - flat setup and hold across both levels
     - +18.3 ps at SS, +8.5 ps at FF
     - 0
   * - clock insertion, flat
     - 513.8 ps
     - 650 ps
   * - skew within a slice, across levels
     - 32.8 ps, 30.9 ps
     - 60 ps, 120 ps
   * - macro paths, 72 macros (estimates)
     - setup +59.5 ps, hold +15.5 ps
     - 0
   * - outline of the slice, die of the top
     - 24,602.6 um2, 255,768 um2
     - 25,000 um2, 261,000 um2
   * - static IR drop, slice and top (estimates)
     - 0.54%, 1.72%
     - 1%, 2%
   * - March C- on all 72 macros
     - 2,579 cycles, all pass
     - 4,000 cycles
   * - sustained ingress
     - 4.000 words per cycle
     - 4

The records of these runs are in ``runs/``, with the worst paths of every
mode, and the per-macro table in ``runs/macro-paths.rst``.

Known limits
------------

The known limits of release 1.0 are those of release 1.0.1 above, together
with the two faults of the timing views that release 1.0.1 fixes: the
clock-to-output arcs carried no derate, and the exceptions given with
``-through`` or ``-to`` were left out.

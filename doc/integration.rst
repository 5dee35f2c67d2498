==============================
Junagadh-SCB integration notes
==============================

``scb_top`` is a hardened block in ASAP7 with one supply pair (VDD, VSS), two
clocks and 72 SRAM macros inside. The SoC places two of them. The die is
814.266 x 309.69 um (252,170 um2, run ``top-route-13``) and holds eight
slices of 189.162 x 126.90 um (24,004.7 um2, run ``slice-route-3``). The
block's behaviour at its pins is given in
*Junagadh-SCB interface*, and the derivation of the figures below in
*Junagadh-SCB plan*, section "Sizes and margins".

Release 1.2
===========

Release 1.2 is ECO 1 of release 1.1, made on the routed databases of both
levels. At the SoC it differs only in the following.

* ID (0x0000) reads 0x5CB0_0101, against 0x5CB0_0100 in release 1.1.
* A write with any data to REFUSED_COUNT (0x0004) or to a slice's
  DROP_CLOSED, DROP_OFFSET, DROP_HOP, DONE_COUNT or TIMEOUT_COUNT (slice
  registers 0x102 to 0x106) clears that counter, outside BIST. In release 1.1
  such writes are ignored. The rules where a clear meets an event, BIST or a
  reset are in *Junagadh-SCB interface*, section "Counter clear".
* Ports, pins, pin order, outlines, the LEF of both levels, the clocks, the
  scan chains and the BIST macro map are those of release 1.1. The pin order
  files and LEFs of ``make handoff`` equal release 1.1's (``make
  handoff-base``) apart from the comment that names the source database.
* The slice's Liberty arcs moved a little, and the top's by less. With each table read at 20 ps of slew and
  2.88 fF (``eco/lib_compare.py``), the largest moves of the slice view are
  at ``cfg_wdata[6]``: setup +5.5 ps and hold -4.7 ps at SS, +2.2 and -1.9 ps
  at FF, +3.5 and -2.8 ps at TT. 224 of 1,510 slice arcs at SS moved by 0.1 ps
  or more, every one of them below 5.5 ps. Of the top's 4,147 arcs, 58 moved
  by 0.1 ps or more at SS, the largest by +0.42 ps (setup of ``scan_en``).
* No ECO cell is a spare. The layout holds no spare cells, and fill is not
  usable as logic, so a later metal-only change has no gates to use. Any
  further change needs new cells in the base layers, as ECO 1 did, or a
  spare-cell plan made before that ECO.

Hand-off views
==============

``make handoff`` builds every view from the routed databases of the top and
the slices into ``build/handoff``, with a README that lists the files. None of
them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Per
   * - GDS
     - the top merged with the eight slices, and the slice alone; the SRAM
       macros are empty cells
     - level
   * - LEF
     - abstract of ``scb_top``: pins, routing obstructions up to M7 and over
       the M8 straps, supply pins on M9; the slice's abstract as the top reads it
     - level
   * - Liberty
     - timing view with the clock insertion to the port registers, every
       arc with the 5% derate
     - level and corner: SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT, whose
       times through the SRAMs are estimates
   * - Verilog netlist
     - ``scb_top``, with the slice netlist alongside
     - level
   * - SPEF
     - parasitics of the top and of the slice
     - level and corner
   * - SDC
     - constraints with every port budget as a number against its clock
     - level, mode (``func``, ``mbist``, ``shift``) and corner
   * - integration SDC
     - what the SoC applies to each instance beside the Liberty view
       (``integration/``, below)
     - level, mode and corner
   * - pin order
     - edge, layer, position and order of every pin
     - level
   * - scan and BIST map
     - stitched order of every chain, traced in the netlists, and the macro
       numbering below
     - one

The project's constraints count each port budget from the mean clock arrival
at the registers of the level, through a reference pin inside the layout. The
hand-off SDC adds that mean, taken at the file's corner from the routed level
with extracted wires, to every input delay and takes it off every output
delay. The delays then count from the clock edge at the clock port, which is
why there is one file a corner. In the release layout (``top-route-13``,
``slice-route-3``) the mean arrival of ``clk_core`` over the top's
registers is 474.0 ps at SS and 303.1 ps at FF, that of ``clk_reg`` 197.5
and 131.6 ps, and that of ``clk_core`` over the slice's registers 172.8 ps
at SS.

Pins
====

Functional pins sit where the data flow meets the die edge. Ingress enters on
the west edge and the decoder ports leave on the east edge, both within the
spine less a 1 um halo (y 134.38 to 177.47 um), on the horizontal layers M4
and M6. The remaining pins sit on the south edge on M7, which runs over the
south row of slices to the spine. Every pin has its buffer next to it inside
the die, so each port net is a few microns long: on the west and east edges
in the rows of the spine, and on the south edge in a band of eight rows
below the south slices. ``clk_core`` enters the first buffer of the trunk
and ``clk_reg`` the root buffer of its tree, both at their pins. Within each
group the pin placer orders the pins to shorten the wires, so bits of one
bus are interleaved with those of its neighbours. The pin order file of the
hand-off (``scb_top_pins.txt``) gives every pin's edge, layer, position and
order, and the table below summarizes it for the release layout
(``top-route-13``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Pins
     - Layers
     - Place
   * - west
     - ``ing0_`` to ``ing3_``: ``valid``, ``ready``, ``tag[39:0]``,
       ``llr[63:0]`` (424 pins)
     - M4, M6
     - y 141.5 to 170.3 um
   * - east
     - ``dec0_``, ``dec1_``: ``valid``, ``ready``, ``data[71:0]`` (148 pins)
     - M4, M6
     - y 149.9 to 165.7 um
   * - south
     - ``clk_core``
     - M7
     - x 13.2 um, below the trunk strip
   * - south
     - ``rp_``, ``clk_reg``, ``rst_reg_n``, ``rst_core_n``, ``slot_strobe``
     - M7
     - x 391.6 to 424.0 um
   * - south
     - ``scan_en``, ``scan_mode``
     - M7
     - x 434.7 to 434.8 um
   * - south
     - ``scan_in[79:0]``, ``scan_out[79:0]``, each chain's pins under the
       column of its slice
     - M7
     - x 134.0 to 737.7 um
   * - south
     - ``scan_in[80]``, ``scan_out[80]`` (the ``clk_reg`` chain)
     - M7
     - x 42.1 um and 437.0 um

Port budgets
============

The external delays below belong to the SoC, and the rest of each period,
less the 20 ps setup uncertainty, belongs to the block. They count from the
mean clock arrival at the block's registers, and the hand-off constraints
give them as numbers from the clock port (see "Hand-off views"). The minimum
external delay is 0 for every port, with a hold uncertainty of 8 ps.
``mbist`` has the same constraints as ``func``, because BIST is started over
the register port and no pin selects it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 22

   * - Ports
     - Clock
     - Period
     - External delay
     - Modes
   * - ``ingN_valid``, ``ingN_llr``, ``ingN_tag``, ``ingN_ready``
     - ``clk_core``
     - 714 ps
     - 290 ps
     - ``func``, ``mbist``
   * - ``decN_valid``, ``decN_data``, ``decN_ready``
     - ``clk_core``
     - 714 ps
     - 360 ps
     - ``func``, ``mbist``
   * - ``slot_strobe``
     - ``clk_core``
     - 714 ps
     - 390 ps
     - ``func``, ``mbist``
   * - ``rp_``
     - ``clk_reg``
     - 5 ns
     - 2.25 ns
     - ``func``, ``mbist``
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - both
     - 714 ps, 5 ns
     - a fifth of the period
     - ``func``, ``mbist``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - both
     - 10 ns
     - 4 ns
     - ``shift``
   * - every functional port
     - both
     - 10 ns
     - as in ``func``
     - ``shift``

In ``func`` and ``mbist`` the scan outputs are held low by ``scan_mode`` and
carry no budget. The chain inputs and the test pins get a fifth of the period
there, because they stand still in those modes and only their trees need
building for the core clock.

Timing views
------------

Each Liberty view is written from the routed level in a session of its own
corner. Every arc carries the block's 5% derate: the setup and hold arcs
hold the derated data and clock paths, and the clock-to-output and clock
tree arcs are derated after the writer, early times by 0.95 and late times
by 1.05. The SoC therefore does not derate the cell again. Its own OCV
applies to its own cells and wires, and the integration SDC sets the derate
of each instance of the block to 1.0. The slice views that the top's own
flow and sign-off read are the writer's output, in which the top's
constraints derate the slice cells like any other cell. Only the hand-off
copies carry the derate in their delay arcs.

The integration SDC of a mode and corner is read at the SoC's level after
the SoC's own constraints. It loops over the Tcl list ``scb_instances``,
which holds the hierarchical names of the instances, and names clocks
through the dict ``scb_clocks``, from each clock pin of the block
(``clk_core``, ``clk_reg``) to the SoC's clock at that pin. For example::

    set scb_instances {u_soc/u_scb0 u_soc/u_scb1}
    set scb_clocks {clk_core soc_core_clk clk_reg soc_cfg_clk}
    read_sdc scb_top/integration/scb_top_func_SS.sdc

Exceptions at the ports
-----------------------

Every exception of the block's constraints that reaches a port arc is
listed below, with what the view alone gives and what is handed over. The
figures are slacks at SS in ``func`` (``shift`` for the test pins), on the
layout and on the views of release 1.0, which had no integration SDC. The
crossing bounds of the register port end on registers inside the block and
start on the other clock. ``rp_addr`` and ``rp_req`` reach the read data
registers, which one of those bounds names, but from ``clk_reg`` while the
bound is on the launch by ``clk_core``, so no port path falls under a
crossing bound. The flow's setup relaxation of ``scan_en`` and
``scan_mode`` belongs to no sign-off mode and is left out of the views.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Pins
     - Modes
     - Block constraints
     - View alone
     - Integration SDC
   * - ``rst_core_n``, ``rst_reg_n``
     - all
     - 714 ps from the pin's own edge to the first stage of its
       synchronizer, clock latency ignored, no hold check
     - setup and hold arcs against the pin's clock, which hold the clock
       insertion: setup +1,006.9 and +4,983.7 ps against +605.3 and
       +608.9 ps on the layout, and hold -425.0 and -68.8 ps where the
       layout checks none
     - check arcs disabled, and a bound at the pin of 714 ps less the path
       inside: 629.66 and 632.17 ps at SS, 666.57 and 667.68 ps at FF
   * - ``scan_en``, ``scan_mode``
     - shift
     - each clock's launch timed into its own registers; the other clock's
       launch bounded at 10 ns without clock latency, no hold check
     - no setup arcs (3,871.4 ps of slack on the layout), as the flow's
       relaxation removed them; with them, the other clock's launch reads
       up to 56.1 ps optimistic
     - the other clock's launch bounded at the pins by 10 ns less the
       capturing clock's latest arrival behind them (9,486.21 ps into
       ``clk_core`` and 9,865.62 ps into ``clk_reg`` at SS), no hold check
   * - ``scan_out[*]``
     - func, mbist
     - held low by the AND with ``scan_mode``
     - arcs from the clock, which the slice's output delays time (ten
       setup arcs with 129.0 to 162.6 ps of slack and ten hold arcs with
       112.9 to 140.9 ps), where the layout has none
     - held low by case analysis

Correlation with the layout
---------------------------

``make check-views`` times every port arc of both levels on the routed
level and on its Liberty view with the integration SDC, under the same
hand-off constraints, in every mode at SS, FF and TT (an estimate), once
from the pins and once with the driving cells of the constraints. On the
layouts of release 1.1 no arc of either level reads more than 0.01 ps
optimistic on the view from the pins, and with the driving cells no arc of
the top reads more than 0.14 ps and none of the slice more than 0.54 ps,
all within the 1 ps tolerance (*Junagadh-SCB plan*, section "Timing view
tolerance"). The check keeps no bound for any port. The bounds of the
integration SDC make the view pessimistic on the resets and on the other
clock's launch of ``scan_en``.

In release 1.0.1 some port nets of the top ran up to 160 um inside before
their first cell, and with a driving cell the view read hold arcs of
``scan_in``, ``scan_en``, ``slot_strobe``, the register port and some
ingress tag bits up to 9.5 ps optimistic. Release 1.1 buffers every port at
its pin, so the SoC keeps no margin of its own on them. The record of the
check is *View correlation on the release layout* in ``runs/``, and the
run of release 1.1 is in *Release 1.1 run*.

Clocks
======

``clk_core`` enters at the southwest corner on M7 and reaches every flop and
macro within 650 ps. Of that the top spends at most 400 ps on a trunk to the
spine centre and a balanced tree to the column taps, and a slice at most
250 ps. ``clk_reg`` enters on the south edge and feeds only the register
front end. The two clocks are asynchronous, and every crossing between them
is inside the block. In ``shift`` mode the SoC drives both clock pins at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (``top-route-13``, its hand-off constraints, ``make check-clock`` and ``make check-views``)
     - SS
     - FF
     - Limit
   * - mean ``clk_core`` arrival over the top's registers, from which
       the port budgets count
     - 474.0 ps
     - 303.1 ps
     -
   * - port registers, farthest from the mean of the port registers
       (sign-off clock check, ``top-signoff-4``; release 1.0.1 in
       brackets)
     - 27.2 ps (17.1 ps)
     - 26.2 ps (12.4 ps)
     - 35.7 ps
   * - ``clk_core`` from the clock pin to the registers behind the data
       ports, earliest to latest (mean), ``make check-views``
     - 422.7 to 518.9 ps (473.9 ps)
     - 274.1 to 336.4 ps (304.1 ps)
     -
   * - the same in the view's clock tree arcs
     - 319.9 to 534.7 ps
     - 221.5 to 354.0 ps
     -
   * - ``clk_reg`` from the clock pin to the registers behind the data
       ports (mean), ``make check-views``
     - 167.2 to 212.8 ps (187.0 ps)
     - 115.2 to 147.8 ps (126.7 ps)
     -
   * - the same in the view's clock tree arcs
     - 167.2 to 232.0 ps
     - 115.2 to 159.1 ps
     -
   * - trunk to the eight slice pins
     - 324.4 to 330.5 ps
     -
     - 400 ps
   * - latest flop or macro, flat
     - 529.7 ps
     -
     - 650 ps
   * - skew within a slice, flat
     - 24.9 ps
     -
     - 60 ps
   * - skew across levels, flat, worst slice
     - 23.5 ps
     -
     - 120 ps

``clk_reg`` enters a buffer at its pin in release 1.1, and its tree puts
167 to 213 ps at SS between the pin and the register front end, where
release 1.0.1 had 77 to 98 ps with no tree behind the port net.

Skew here is the spread of the late arrivals of the rising edge at SS, with
the 5% derate, over the flops and macros of a slice, or over the top and
slice registers on both sides of a slice's ports.

The sign-off figures count from the driving cell that the constraints put
on each clock port, over the registers that sign-off takes as port
registers. The figures of ``make check-views`` count from the clock pin, as
the Liberty view does, over every register that a data port reaches. The
view's clock tree arcs span the earliest early and the latest late arrival
over all registers of the level, and the check holds them to cover the
port registers at every corner.

The Liberty views give every port arc from the clock pin, so they carry the
insertion delay to the port registers. The port budgets count from the mean
arrival over the top's registers, so the SoC clocks its own registers that
face the block at the block's clock pin arrival plus that mean (474.0 ps at
SS), or checks its paths against the Liberty view, which needs no such
assumption. The two instances are identical and have no path
between them, so their clock pins only need the SoC's usual balance: with
equal arrival at both clock pins, both see the same budgets.

Resets
======

Both resets are asserted low, may assert and release asynchronously, and are
synchronized inside the block. Each is seen for certain when it is held low
over two rising edges of its own running clock.

* At power-on the SoC asserts both resets with both clocks running, and
  releases them in any order.
* After ``rst_core_n`` is released the block stretches the reset, clears all
  memories and then raises ``ingN_ready``, about 280 ``clk_core`` cycles
  later. The SoC may poll REG_STATUS[1], which reads 0 once the core is ready,
  and core registers answer only from then on.
* A reset of the core domain alone loses every occasion and every word in
  flight and cuts a packet that is going out. A register access in progress
  is aborted (REG_STATUS[2]) if the core had already taken it, and otherwise
  waits and is served once the core is ready. The decoders should discard a
  packet cut in this way.
* A reset of the register domain alone leaves traffic undisturbed.

BIST
====

March C- runs on all 72 macros at once and at speed, in 2,579 ``clk_core``
cycles against the limit of 4,000, and all 72 pass (``make check-bist`` in
the release run, and *Junagadh-SCB plan*, section "March C- cycle count"). The procedure on the register port:

#. Stop ingress traffic, let every occasion drain or time out, and wait for
   STATUS[4] (idle) to read 1.
#. Write 0x1 to BIST_CONTROL (0x0010). A refused start sets ERROR[2], so
   check that it stayed 0.
#. Poll BIST_CONTROL until bit 0 (busy) is 0 and bit 1 (done) is 1.
#. Read bit 2 (pass) and the cycle count in bits 31:16. On a fail read
   BIST_FAIL0 to BIST_FAIL2 (0x0011 to 0x0013), where bit m stands for macro m.
#. Configure occasions again, because BIST leaves every memory zero and
   every row idle.

Macro m is bank k of slice s when ``m = s * 9 + k``, and k = 8 is the slice's
context table.

.. list-table::
   :header-rows: 1

   * - Slice
     - Banks 0 to 7
     - Context table
   * - 0
     - 0 to 7
     - 8
   * - 1
     - 9 to 16
     - 17
   * - 2
     - 18 to 25
     - 26
   * - 3
     - 27 to 34
     - 35
   * - 4
     - 36 to 43
     - 44
   * - 5
     - 45 to 52
     - 53
   * - 6
     - 54 to 61
     - 62
   * - 7
     - 63 to 70
     - 71

Banks are ``fakeram_256x64`` and context tables ``fakeram7_128x64``.

Scan
====

The block has 81 full-scan chains of mux-D flops (lengths from ``make
check-scan`` in the release run, which shifts a pattern through every chain
of the routed netlists). Every chain stays within one
clock domain.

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - Chain
     - Clock
     - Content
     - Length
   * - 10s + c (s 0 to 7, c 0 to 9)
     - ``clk_core``
     - 146 or 147 top flops, a lockup latch, then chain c of slice s
     - 1,578 to 1,580
   * - 80
     - ``clk_reg``
     - register front end
     - 94

The lockup latch sits on the top side of each slice boundary and is
transparent while ``clk_core`` is low. It holds the last top flop's value for
half a cycle, so skew between the top's and the slice's clock cannot cause a
hold race during shift. Within a slice the chains differ
by at most 10%. The flops of each chain are stitched in the order of a walk
down the clock tree once it is built, so the order within a chain follows
no bus or register file. The chain map of the hand-off gives each chain's
first and last flop, traced in the routed netlists.

* Function: the SoC ties ``scan_en`` and ``scan_mode`` to 0.
* Shift: ``scan_mode`` = 1, ``scan_en`` = 1, both clocks at 100 MHz. The
  test enable of every clock gate follows ``scan_en``, so the gates are open,
  and the longest chain loads in 1,580 cycles (15.8 us).
* Capture: ``scan_mode`` = 1, ``scan_en`` = 0, one clock pulse at 100 MHz.
  The capture register beside every macro then loads a fold of the macro's
  address, write data and controls, so the logic on both sides of every macro
  is observed. Capture at speed is not constrained.

The macros themselves are covered by BIST, not by scan.

Power
=====

VDD and VSS reach the block on an M8 and M9 mesh over the whole die, joined
through M7 to the slices' M6 supply pins and to the spine's grid.

For IR analysis we assume that the SoC feeds every M9 strap of the block
along its length, through power and ground bumps on a pitch no coarser than
the straps (21.6 um), VDD and VSS alternating. The static IR limit of 3% per
rail (18.9 mV at 0.63 V) is split into 1% inside a slice and 2% at the top,
because the drops of the two levels add. An SoC grid with fewer feed points
than assumed takes margin from the top's share.

The sign-off analysis takes the cell power from the activity of the
workload run at SS, and each macro's power from its Liberty view (about
3.9 mW each, above the specification's 3 mW per ``fakeram_256x64`` and 2 mW
per ``fakeram7_128x64``). At the top each slice draws its own run's power
at its supply pins. In release 1.3 a slice draws 49.25 mW
(``slice-signoff-8``) and drops 0.55% inside, and the top's own cells draw
18.1 mW, so the block draws 412.1 mW (``top-signoff-7``; release 1.1:
49.2 mW, 0.59%, 17.9 mW and 411.2 mW). With the M8 straps at 10.8 um and
the M7 straps over the slices at 5.4 um the top drops 1.96% on VDD, worst at
the supply pins of ``u_slice3``, and 1.34% on VSS (1.72% in release 1.0.1),
close to its 2% share.
These figures rest on the typical-only SRAM models and are estimates.

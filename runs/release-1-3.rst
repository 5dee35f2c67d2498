Release 1.3 run
===============

Release 1.3 is the first layout of the mended RTL (commit c4ac359 and the
bench, flow and document commits after it). It took two release runs, each
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone in a folder of its
own with an empty build folder, and one whole run of the sign-off command on
the top between them to record the new layout's figures. Release 1.3 is
commit f2f2386, the commit of the second release run.

Second release run (commit f2f2386)
-----------------------------------

Nothing else ran on the machine. Both levels were built from their sources;
the routed DEFs and netlists of both levels equal those of the working build
and of the first release run byte for byte, so the layouts are
``slice-route-4`` and ``top-route-14``.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Step
     - Result
     - Time
   * - both levels from their sources to GDS, the slice's views and the
       bench copy
     - routed DEFs and netlists equal to the working build's; router DRC
       markers 0 at the slice's route and at the top's timing ECO
     - about 11 minutes
   * - ``signoff run signoff/scb_slice.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 28 checks passed
       (``slice-signoff-8``): setup +21.5 ps at SS, hold +7.3 ps at FF, IR
       0.55% on VDD, power 49.25 mW (estimates), DRC (50 of 247 windows) and
       LVS clean, lines 99.58% and branches 99.02%, mutants 100% of the draw
       and 95% in control logic, 17 record figures within 2%
     - 77 minutes
   * - ``signoff run signoff/scb_top.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 29 checks passed
       (``top-signoff-7``): setup +26.4 ps at SS, hold +2.9 ps at FF, port
       skew at most 16.2 ps on ``clk_core`` (limit 35.7 ps), IR 1.96% on
       VDD and 1.34% on VSS, power 412.09 mW (estimates), DRC (509 of 2,542
       windows) and LVS clean, the level check on the slice's run, 18 record
       figures within 2% (power 412.09 mW against the recorded 411.21 mW)
     - 87 minutes
   * - ``make --no-print-directory -k checks layout-checks check-views``
     - every check passed (644 lines of the log end in PASS, none in
       FAIL): reset X-states, latencies, BIST and scan shift, flat timing
       (+3.2 ps setup at SS, +5.2 ps hold at FF), clock, macro and layout
       checks, and ``check-views`` (worst optimism 0.71 ps), all as in the
       first release run
     - 9 minutes

The whole command took about 3 hours 3 minutes (17:28 to 20:31 UTC) and
ended with exit 0.

Excerpt of the command's output in the release run:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4400 s
   PASS  mutants      2 of 2 items passed, 4541 s
           note: survivor 104 (control): rtl/scb_march.sv:77: bit 0 of a constant inverted in 'READY: begin', in the logic of u_march.single_op
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS  drc          3 of 3 items passed, 5219 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is N/A in a clone outside the project's folder;
``signoff run signoff/scb_slice.toml --only lock`` and the same for the top
passed in the working checkout.

Recording the top's figures (``top-signoff-6``)
-----------------------------------------------

``signoff run signoff/scb_top.toml -j 8 --record`` on the working build of
commit a51171b (the same routed databases) passed 28 checks, DRC (509 of the
die's 2,542 windows), LVS, IR, gatesim and mutants among them, and failed
only the level check: the slice's own whole run of this layout had been
made in the first release run's folder, not in this build. It wrote the
top's 16 record figures to ``runs/signoff.csv``. Its power figure,
18.09 mW, is the top's own logic alone, because without the slice's run in
the same build the command counts the slices from their Liberty views; the
recorded block figure of release 1.1 (411.208 mW, with the slices from their
own run) was kept in its place, and the second release run compares with it.

First release run (commit 4c84865)
----------------------------------

The continuous-integration run of the same commit (``ci-1-3``) ran beside
it on the same machine, so its times are longer than on a quiet machine.

The slice ended in SIGNOFF FAIL with every check passed but ``record``
(``slice-signoff-7``). The record check compares the run's main figures with
``runs/signoff.csv``, which held the figures of release 1.1's slice layout.
The new layout's wire length is 461,640 um against the recorded 440,189 um
(4.9% more, limit 2%), and every other figure was within 2%:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4427 s
   PASS  mutants      2 of 2 items passed, 4612 s
           note: survivor 104 (control): rtl/scb_march.sv:77: bit 0 of a constant inverted in 'READY: begin', in the logic of u_march.single_op
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 4.6164e+05, recorded as 4.4019e+05 (within 8.8e+03)
   SIGNOFF FAIL scb_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's release 1.3 figures were then written to
``runs/signoff.csv``. The record check cannot be run alone (``--only
record`` ends with "the checks that ran gave no figure"), so the release
needed one more whole run of the command on each level.

The top's run (``top-signoff-5``) had passed all 24 of its checks that had
ended when the session's time ran out (design, size, structure, equiv,
bench, coverage, rtl, gatesim, power, grid, parasitics, electrical, slack,
corners, macros, crossings, lvs, mutants, ir, placement, exceptions,
constrained, clocks, sdc), with DRC, record and the level check still
running. The run ended with the session, so its verdict is not known.

Figures of the slice
--------------------

Power, IR drop and the macro paths rest on the typical-only SRAM models and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``slice-signoff-8``, equal to ``slice-signoff-7``)
     - Release 1.2 (``slice-signoff-eco1-3``)
   * - setup at SS, hold at FF, every mode
     - +21.5 ps, +7.3 ps
     - +34.8 ps, +2.3 ps
   * - cells placed, synthesized
     - 43,535, 38,827
     - 43,359, 38,558 (release 1.1)
   * - wire length
     - 461,640 um
     - 440,189 um (release 1.1)
   * - outline
     - 189.216 x 126.90 um, 24,011.5 um2
     - 189.162 x 126.90 um, 24,004.7 um2
   * - IR drop, power at SS (estimates)
     - 0.55%, 49.25 mW
     - 0.59%, 49.17 mW
   * - lines and branches covered
     - 99.58%, 99.02%
     - 99.79%, 99.26%
   * - mutants, all and control logic
     - 100%, 95% (survivor 104, proved equivalent)
     - 100%, 95%
   * - DRC and LVS
     - clean
     - clean

Figures of the top
------------------

From ``top-signoff-7``. Power and IR drop rest on the typical-only SRAM
models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``top-signoff-7``)
     - Release 1.2 (``top-signoff-eco1-3``)
   * - setup at SS, hold at FF, every mode
     - +26.4 ps, +2.9 ps
     - +24.4 ps, +2.0 ps
   * - worst setup path, worst hold path
     - ``g_drain[4].u_buffer.read_select[7]`` to ``lockup_54``;
       ``g_skid[0].u_skid.entry_tag[76]`` to ``u_switch.bus_llr[29]`` (SI)
     -
   * - decoder output port setup at SS
     - +47.3 ps (``dec1_data[34]``)
     -
   * - die
     - 814.374 x 309.69 um, 252,203 um2
     - 814.266 x 309.69 um, 252,170 um2
   * - wire length
     - 754,253 um
     - 756,989 um (release 1.1)
   * - IR drop on VDD and VSS, power at SS (estimates)
     - 1.96%, 1.34%, 412.09 mW
     - 1.96%, 1.34%, 411.24 mW
   * - DRC and LVS
     - clean
     - clean

The flow's own setup figure of the routed slice fell from +26.0 ps
(``slice-route-3``) to +13.8 ps. The worst path in both is in the weight
unit of the word path (``u_weight.rounded`` to ``u_weight.square_pairs``),
which the mends do not touch. The new timeline logic has more than 200 ps of
slack at placement, and the move of the word path was not traced further.

Layout and own checks
---------------------

Both levels were built from their sources with the flow's settings
unchanged. The routed DEFs of the clone equal those of the working build of
the same sources byte for byte. The top's first detailed route left one
marker (Rect Only on a clock branch on M7), which the timing ECO's route
cleared, and the slice's route had none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (own checks)
     - Release 1.3
     - Release 1.2
   * - flat setup at SS, hold at FF
     - +3.2 ps, +5.2 ps
     - +24.7 ps, +5.2 ps
   * - clock insertion, skew in a slice, skew across levels
     - 532.9 ps, 33.3 ps, 41.7 ps
     - 529.7 ps, 24.9 ps, 23.5 ps
   * - macro paths, setup and hold (estimates)
     - +85.0 ps, +9.1 ps
     - +79.8 ps, +5.2 ps
   * - top cells after the timing ECO (added by it)
     - 34,068 (919)
     - 34,640
   * - SLVT share, slice and top
     - 9.5%, 11.0%
     - 9.9%, 11.3%
   * - timing views, worst optimism with driving cells
     - 0.71 ps (slice), 0.14 ps (top)
     - within 1 ps

Flat setup is the thinnest of the checks at +3.2 ps (+24.1 ps in release
1.1's layout). Its path, read in the flat session's report at SS in func
mode, is the output port ``dec1_data[34]`` under its port budget of 360 ps:
from ``u_drain_arbiter.u_out1.entry[34]`` through seven buffers and
inverters, an AO22 and the port buffer. The launch register is clocked at
528.9 ps, behind a clock gate of the output stage, and the budget counts
from the arrival at the register that stands for the mean over both levels'
registers in flat timing (443.3 ps, a slice port register), with 20 ps of
uncertainty and 21.7 ps of common-path credit. The top's sign-off run reads
the same port at +47.3 ps at SS (``output_setup``), where the mean is taken
over the top's own registers; the constraints note that the mean over both
levels lies 13 ps earlier at SS. The rest of the difference between the
two figures was not broken down.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit eb78560 (the second release run's
sources and the records of this page) with an empty HOME and nothing else
running: 25 of 25 steps passed in about 31 minutes (``ci-1-3b``). On a fresh
clone of commit 4c84865, beside the first release run: 25 of 25 steps in
2,452 s (41 minutes). The lock check
was N/A in the clone; ``signoff run signoff/scb_slice.toml --only lock`` and
the same for the top passed in the working checkout.

What was not run
----------------

* The DRC deck ran on the windows that the command draws (50 of the slice's
  247 and 509 of the top's 2,542); other draws (``--seed``) were not run.
* The hand-off views were built and checked by ``make check-views``, not
  compared with release 1.2's views.
* The surviving mutants keep their standing: slice 104 and top 107 are
  proved equivalent, top 3 by its miter proof, and top 97 is argued but
  gives no answer within 600 s.

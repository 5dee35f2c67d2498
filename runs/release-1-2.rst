Release 1.2 run
===============

Release 1.2 is commit c249321, ECO 1 of release 1.1. Its release run was
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of that commit in
a folder of its own, with an empty build folder and nothing else running on
the machine: the repository's own files and the installed tools, with
nothing copied from another checkout. It built release 1.1's databases of
both levels from their sources to GDS, applied ECO 1 to them, ran the
sign-off command whole with its release bars on ``scb_slice_eco1`` and then
on ``scb_top_eco1``, and ran the project's own checks on the ECO'd
databases (``ECO_MODE=eco1``).

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Step
     - Result
     - Time
   * - release 1.1's levels to GDS with the slice's views, then ECO 1 on the
       routed slice, its views, ECO 1 on the routed top, and the synthesis
       of the patched RTL
     - both levels of release 1.1 to GDS, ECO 1 on each, and the patched RTL
       synthesized; the base and ECO'd routed DEFs and ECO'd netlists equal
       those of the first release-bar run below byte for byte
     - about 400 s
   * - ``signoff run signoff/scb_slice_eco1.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 29 checks passed
       (``slice-signoff-eco1-3``): frozen check and 4 goals passed, setup
       +34.8 ps at SS, hold +2.3 ps at FF, IR 0.59%, power 49.17 mW
       (estimates), DRC and LVS clean, lines 99.79% and branches 99.26%,
       mutants 100% of the draw and 95% in control logic, 17 record figures
       within 2%
     - 38 minutes
   * - ``signoff run signoff/scb_top_eco1.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 30 checks passed
       (``top-signoff-eco1-3``): frozen check and 5 goals passed, setup
       +24.4 ps at SS, hold +2.0 ps at FF, port skew 27.2 ps, IR 1.96% on VDD,
       power 411.24 mW (estimates), DRC (509 of 2,542 windows) and LVS clean,
       the level check on the slice's run, 18 record figures within 2%
     - 54 minutes
   * - ``make ECO_MODE=eco1 ... -k checks layout-checks check-views``
     - every check passed (641 figure lines, none failed): scan shift
       through every chain on the ECO'd netlists, flat timing with the
       ECO'd slice in all eight places (+24.7 ps setup at SS, +5.2 ps hold
       at FF), clock, macro and layout checks, and ``check-views`` on the
       ECO revision's views
     - 7 minutes

The whole command took 6,297 s (1 hour 45 minutes) and ended with exit 0.

Excerpt of the command's output in the release run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 2257 s
           note: survivor 104 (control): build/eco1/src/rtl/scb_march.sv:77: bit 0 of a constant inverted in 'READY: begin', in the logic of u_march.single_op
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 267 s
   PASS  slack        54 of 54 items passed, 1056 s
   PASS  ir           2 of 2 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 3223 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scb_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-views PASS

The clone stood in a folder with no copy of the locked files beside it, so
the lock check of that run had nothing to compare (N/A). ``signoff run
signoff/scb_slice_eco1.toml --only lock`` and the same for the top, run in
the working checkout of the release commit, whose bench, cases and limits
are those of the clone, passed at both levels.

Frozen checks and goals
-----------------------

The frozen check of each level compared the ECO'd DEF with release 1.1's
routed DEF as the same run rebuilt it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - cells added (goal)
     - removed
     - resized
     - moved (goal)
     - nets routed again (goal)
     - pins, pin order, outline, placement, clock tree
   * - slice
     - 197 (at most 394)
     - 0
     - 0
     - 0 (0)
     - 393 (at most 780)
     - kept
   * - top
     - 28 (at most 58)
     - 0
     - 0
     - 0 (0)
     - 68 (at most 136)
     - kept

Figures
-------

Power, IR drop and the macro paths rest on the typical-only SRAM models and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``slice-signoff-6``, ``top-signoff-4``)
     - Release 1.2 (``slice-signoff-eco1-3``, ``top-signoff-eco1-3``)
   * - slice setup and hold, every mode, SS and FF
     - +34.8 ps, +2.4 ps
     - +34.8 ps, +2.3 ps
   * - top setup and hold, every mode, SS and FF
     - +24.6 ps, +2.0 ps
     - +24.4 ps, +2.0 ps
   * - flat setup at SS and hold at FF
     - +24.1 ps, +5.2 ps
     - +24.7 ps, +5.2 ps
   * - clock insertion in flat timing, skew within a slice
     - 529.7 ps, 24.9 ps
     - 529.7 ps, 24.9 ps
   * - workload power at SS: block, slice (estimates)
     - 411.2 mW, 49.17 mW
     - 411.24 mW, 49.17 mW
   * - static IR drop: slice, top VDD (estimates)
     - 0.59%, 1.96%
     - 0.59%, 1.96%
   * - cells and cell area: slice, top
     - 43,162 and 8,683.7 um2, 34,612 and 6,610.5 um2
     - 43,359 and 8,701.7 um2, 34,640 and 6,613.2 um2
   * - DRC and LVS
     - clean at both levels
     - clean at both levels
   * - line and branch coverage: slice, top
     - not kept in the runs table
     - 99.79% and 99.26%, 99.44% and 98.48%
   * - mutants caught, of the draw and in control logic: slice, top
     - not kept in the runs table
     - 100% and 95%, 96.7% and 90%

The top's surviving mutants are 3, 96 and 106 of its draw, those of release
1.1, listed with their reasons in *Junagadh-SCB design review*, section
"Mutant survivors"; the slice's survivor 104 is proved equivalent there.

First release-bar run
---------------------

Before the release commit, the same command ran on a fresh clone of commit
6d9b9ed on this machine, with nothing else running
(``slice-signoff-eco1-2``, ``top-signoff-eco1-2``). It passed in 5,956 s
(99 minutes): SIGNOFF PASS at both levels (29 and 30 checks), and 641 figure
lines of the own checks, none failed, with the figures of the layout the
same as above. Its slice run left one mutant of the draw alive that the
earlier whole run on the working build (``slice-signoff-eco1-1``) had
left too, unnoticed: the carry into DROP_CLOSED's high half, which no run
reached. Commit c249321 added a test that drives three drop counters past
65,536 and tests for the three review findings that had none (ECO-2, ECO-5,
ECO-7); each was seen to fail on a hand-edited copy of the RTL
(*Junagadh-SCB design review*, sections "ECO 1 review" and "Mutant
survivors"). The release run above is the run of that commit.

Hand-off views
--------------

``check-views`` in the release run built the ECO revision's views of both
levels in ``build/eco1/handoff`` and passed on them. In the release run's
build, the pin order files written from the ECO'd DEFs equal those written
by the same script from release 1.1's DEFs apart from the comment line that
names the source DEF, at both levels, and the slice LEF of the ECO equals
release 1.1's byte for byte. The top's LEF of release 1.1 was not built in
this run; its comparison is the one in *Junagadh-SCB integration notes*,
section "Release 1.2".

Gate-level time
---------------

The machine of these runs simulates gate-level netlists about six times
faster than the one of release 1.1's run. The slice's gate-level sweep test
took 158 to 175 s of walltime on the routed netlist, and ``+test=regport``,
now 63 us of simulated time with the counter tests, 242 to 268 s, against
the command's time-out of 1,200 s, doubled by ``patience = 2``. At the top
the same runs took 46 to 47 s and 65 to 66 s.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 9711523, which records this run,
with an empty HOME and nothing else running, passed all 30 of its steps in
1,436 s (24 minutes), within the 30-minute aim; the ECO steps ran at both
levels, with their equivalence proofs and ``--only lock,design,bench`` on
both ECO configurations. A first attempt, started in the folder of an
aborted earlier start, failed the two function groups: a sign-off process
of that start had written into the new clone's output folder, and the
command refused the folder. It is not counted as a CI result.

Not run
-------

* ``make equiv-mutants`` and ``make model``, whose inputs did not change.
* ``make handoff`` and ``make handoff-base`` as targets of their own: the
  release run built the ECO views as inputs of ``check-views``.

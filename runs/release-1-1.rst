Release 1.1 run
===============

Release 1.1 is commit 7de4cd7. Its release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of that commit in a folder of its
own, with an empty build folder and nothing else running on the machine: the
repository's own files and the installed tools, with nothing copied from
another checkout. It built both levels from their sources to GDS, ran the
sign-off command whole with its release bars on the slice and then on the
top, and ran the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Step
     - Result
     - Time
   * - both levels to GDS and the slice's views
     - both levels to GDS; the routed DEFs equal those of the working build byte for byte
     - 594 s
   * - ``signoff run signoff/scb_slice.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 28 checks passed (``slice-signoff-6``): setup +34.8 ps at SS, hold +2.4 ps at FF, IR 0.59%, power 49.2 mW (estimates), DRC and LVS clean, 17 record figures within 2%
     - 89 minutes
   * - ``signoff run signoff/scb_top.toml -j 8 --release``
     - SIGNOFF PASS with the release bars, 29 checks passed (``top-signoff-4``): setup +24.6 ps at SS, hold +2.0 ps at FF, port skew 27.2 ps at SS against 35.7 ps, IR 1.96% on VDD, power 411.2 mW (estimates), DRC (509 of 2,542 windows) and LVS clean, the level check on the slice's run, 18 record figures within 2%
     - 96 minutes
   * - ``make -k checks layout-checks check-views``
     - every check passed (641 figure lines, none failed): the simulation checks, scan shift through every chain on the routed netlists, flat timing (+24.1 ps setup at SS, +5.2 ps hold at FF), clock, macro and layout checks, and ``check-views`` with no bound
     - 11 minutes

The whole command took 12,241 s (3 hours 24 minutes) and ended with exit 0.

Excerpt of the command's output in the release run (the slice's verdict,
then some of the top's checks and its verdict; both reports record the
release bars as applied):

.. code-block:: text

   SIGNOFF PASS scb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  lvs          7 of 7 items passed, 1524 s
   PASS  slack        54 of 54 items passed, 1806 s
   PASS  ir           2 of 2 items passed, 3376 s
   PASS  clocks       24 of 24 items passed, 3599 s
   PASS  drc          3 of 3 items passed, 5618 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood in a folder with no copy of the locked files beside it, so
the lock check of that run had nothing to compare (N/A). ``signoff run
signoff/scb_slice.toml --only lock`` and the same for the top, run in the
working checkout of the release commit, whose bench, cases and limits are
those of the clone, passed at both levels.

Record figures
--------------

The release bars compare each level's main figures with
``runs/signoff.csv``. The slice's were written on its layout of this
release before the candidate run (``signoff run ... --only
placement,size,slack,exceptions,routing,power --record`` on the working
build). The top's were written on ``top-route-13`` by the same kind of run
(``top-record-13``), with each slice counted at the 49.17 mW of the slice's
whole run of the candidate (``slice-signoff-5``), whose DEF equals this
release's slice (the release writes its GDS without write times, so the
bytes of the GDS differ). Before it the top's record held the figures of a
record run on ``top-route-8``, whose slack check had failed and whose power
counted the slices from their Liberty views.

Gate-level time
---------------

In the release run, on a quiet machine, the slice's gate-level sweep test
took 1,099 to 1,144 s of walltime on the routed netlist, from three random
starts and from all ones (177 to 226 s on the synthesized netlist), with the
command's other gate-level tests side by side. That is 95% of the command's
time-out of 1,200 s. In the candidate run on a shared machine it took 1,170
to 1,186 s, and in the run of release 1.0.1 the run from all ones passed the
limit. The bench is locked and stays whole, so ``signoff/scb_slice.toml``
keeps ``patience = 2``, which doubles the time-outs; the release run passed
with it.

Candidate run
-------------

Before the release commit, a fresh clone of commit 45b5b33 built both
levels in 576 s with routed DEFs and netlists equal to the working build,
and the sign-off command's whole run on the slice ended in SIGNOFF PASS
(``slice-signoff-5``, 28 checks, 101 minutes). The top's record run on
``top-route-8`` had failed hold at FF on the ingress inputs, which
``top-route-9`` and ``top-route-10`` mended, and the top was then judged by
the command's slack check on ``top-route-10`` (``top-check-10``: +25.7 ps of
setup at SS and +1.4 ps of hold at FF). Release 1.1 then moved the decoder
port buffers to their pins (``top-route-11`` to ``top-route-13``, *Back-end
recovery*), which the release run's top layout is.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of a021615 passed 24 of its 25 steps in
34 minutes while a sign-off record run shared the machine. The one failure
was the function groups, whose folder an aborted earlier start in the same
clone had left with files of its own; ``make signoff-function`` on another
fresh clone then passed at both levels in 10 minutes 49 seconds, the two
levels side by side (25 minutes one after the other at d3dd402). CI now
starts those groups beside the flow. The stop of the candidate's last
commit ran CI on a clean checkout and passed in 1,972 s (33 minutes).

Before and after
----------------

.. list-table:: Slice
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (``slice-signoff-4``)
     - Release 1.1 (``slice-signoff-6``)
   * - cells: synthesized, placed, routed
     - 37,898, 41,293, 49,236
     - 38,558, 41,415, 43,162
   * - hold cells
     - 5,587
     - 196
   * - repair buffers (setup and slew)
     - 4,890
     - 3,357
   * - clock buffers
     - 863
     - 939
   * - cell area
     - 9,050.1 um2
     - 8,683.7 um2
   * - outline
     - 191.43 x 128.52 um, 24,602.6 um2
     - 189.162 x 126.90 um, 24,004.7 um2
   * - utilization after repair
     - 63.0%
     - 63.1%
   * - setup and hold, every mode (sign-off)
     - +22.9 ps at SS, +8.4 ps at FF
     - +34.8 ps at SS, +2.4 ps at FF
   * - insertion in flat timing, skew within the slice
     - 504.9 ps, 32.8 ps
     - 516.6 ps, 24.9 ps
   * - static IR drop (estimate)
     - 0.54%
     - 0.59%
   * - workload power at SS (estimate): total, clock, registers, macros, logic
     - 48.24, 5.55, 5.88, 35.11, 1.71 mW
     - 49.17, 6.01, 6.62, 35.11, 1.43 mW
   * - scan chains
     - 10 of 1,432 to 1,433 flops
     - 10 of 1,432 to 1,433 flops
   * - port nets, median and longest (routed)
     - 2.3 um, 20.0 um
     - 2.1 um, 5.3 um
   * - wire
     - 402.7 mm
     - 440.2 mm

.. list-table:: Top
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (``top-signoff-3``)
     - Release 1.1 (``top-route-13``, ``top-signoff-4``)
   * - cells: synthesized, placed, routed
     - 24,627, 31,026, 44,021
     - 24,678, 32,425, 34,612
   * - hold cells
     - 5,808
     - 998
   * - repair and slew buffers (``rebuffer``, ``load_slew``)
     - 4,558 and 7,767
     - 7,363 and 780
   * - cell area
     - 7,303.0 um2
     - 6,610.5 um2
   * - die
     - 823.014 x 310.77 um, 255,768 um2
     - 814.266 x 309.69 um, 252,170 um2
   * - setup and hold, every mode (sign-off)
     - +29.0 ps at SS, +7.0 ps at FF
     - +24.6 ps at SS, +2.0 ps at FF
   * - flat setup and hold across both levels
     - +18.3 ps at SS, +8.5 ps at FF
     - +24.1 ps at SS, +5.2 ps at FF
   * - insertion in flat timing, skew across levels
     - 513.8 ps, 30.9 ps
     - 529.7 ps, 23.5 ps
   * - static IR drop (estimate)
     - 1.72%
     - 1.96% on VDD, 1.34% on VSS
   * - workload power at SS (estimate): with the slices, the top's own
     - 404.4 mW, 18.5 mW
     - 411.2 mW, 17.9 mW
   * - the top's own power by group: clock, registers, logic
     - 5.55, 7.61, 5.32 mW
     - 5.66, 7.75, 4.46 mW
   * - scan chains
     - 94 to 1,580 flops
     - 94 to 1,580 flops
   * - port nets, median and longest (routed)
     - 24.4 um, 145.0 um (``scan_in[11]``)
     - 4.9 um, 7.2 um (``rp_addr[9]``)
   * - wire
     - 791.4 mm
     - 757.0 mm


Not run
-------

* ``make equiv-mutants`` and ``make model``, whose inputs did not change.
* ``make handoff`` on the release run's build.

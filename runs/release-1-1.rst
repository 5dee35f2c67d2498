Release 1.1 candidate run
=========================

The release run of 1.1 was started on a fresh clone of commit 45b5b33 in a
folder of its own, with an empty build folder and nothing else running on
the machine for its first 70 minutes: the repository's own files and the
installed tools, with nothing copied from another checkout. It built both
levels and ran the sign-off command whole on the slice. The slice's record
figures had been renewed before on the working build of the same layout
(``signoff run ... --only placement,size,slack,exceptions,routing,power
--record``), since release 1.1 moved them by more than 2%.

The top's record run on ``top-route-8`` failed hold at FF on the ingress
inputs, which ``top-route-9`` and ``top-route-10`` mended in the timing ECO
(*Back-end recovery*). The top's whole run and the project's own checks of
the release run were therefore left out of the clone, and the top was
judged on the working build with the sign-off command's slack check. The
session ended before a whole run of the top on ``top-route-10``.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Step
     - Result
     - Time
   * - ``make final-slice views-slice final-top`` in the clone
     - both levels to GDS; the routed DEFs and netlists equal those of the
       working build byte for byte
     - 576 s
   * - ``signoff run signoff/scb_slice.toml -j 8`` in the clone
     - SIGNOFF PASS, 28 checks passed (``slice-signoff-5``): setup +34.8 ps
       at SS, hold +2.4 ps at FF, IR 0.59% (estimate), power 49.2 mW
       (estimate), DRC and LVS clean, record within 2%
     - 101 minutes
   * - ``signoff run signoff/scb_top.toml --only slack`` on the working
       build of ``top-route-10`` (``top-check-10``)
     - slack passes in every mode and corner: setup +25.7 ps at SS, hold
       +1.4 ps at FF (``func``, ``mbist`` and ``shift``)
     - 19 minutes
   * - the project's own checks on the working build of ``slice-route-3``
       and ``top-route-10``
     - all pass: ``make check-flat`` (setup +18.5 ps at SS, hold +5.1 ps
       at FF in every mode), ``check-clock``, ``check-macros``,
       ``check-layout``, ``check-scan``, ``equiv-top`` and ``check-views``
       (no arc more than 0.54 ps optimistic, 0.26 ps at the top, no bound);
       ``check-xstate``, ``check-latency``, ``check-bist`` and
       ``equiv-slice`` passed in a clean clone's CI run of a021615 on the
       same RTL and slice layout
     - 12 minutes


Continuous integration
----------------------

``.ci/run`` on a fresh clone of a021615 passed 24 of its 25 steps in
34 minutes while a sign-off record run shared the machine. The one failure
was the function groups, whose folder an aborted earlier start in the same
clone had left with files of its own; ``make signoff-function`` on another
fresh clone then passed at both levels in 10 minutes 49 seconds, the two
levels side by side (25 minutes one after the other at d3dd402). CI now
starts those groups beside the flow. CI was not timed alone.

Gate-level time
---------------

The slice's gate-level sweep test ran on the synthesized and the routed
netlist, from three random starts and from all ones. On the routed netlist
each of its four runs took 1,170 to 1,186 s of walltime against the
command's time-out of 1,200 s, with eight tests side by side and, for their
last 17 minutes, the top's slack check beside them. In the run of release
1.0.1 on a shared machine the run from all ones had passed that limit. The
bench is locked and stays whole, so ``signoff/scb_slice.toml`` now sets
``patience = 2``, which doubles the time-outs; ``slice-signoff-5`` ran
before that setting.

Before and after
----------------

.. list-table:: Slice
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (``slice-signoff-4``)
     - Release 1.1 (``slice-signoff-5``)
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
     - 514.6 ps, 24.9 ps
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
     - Release 1.1 (``top-route-10``)
   * - cells: synthesized, placed, routed
     - 24,627, 31,026, 44,021
     - 24,678, 32,425, 34,344
   * - hold cells
     - 5,808
     - 969
   * - repair and slew buffers (``rebuffer``, ``load_slew``)
     - 4,558 and 7,767
     - 7,107 and 785
   * - cell area
     - 7,303.0 um2
     - 6,569.9 um2
   * - die
     - 823.014 x 310.77 um, 255,768 um2
     - 814.266 x 309.69 um, 252,170 um2
   * - setup and hold, every mode (sign-off)
     - +29.0 ps at SS, +7.0 ps at FF
     - +25.7 ps at SS, +1.4 ps at FF (``top-check-10``, slack only)
   * - flat setup and hold across both levels
     - +18.3 ps at SS, +8.5 ps at FF
     - +18.5 ps at SS, +5.1 ps at FF
   * - insertion in flat timing, skew across levels
     - 513.8 ps, 30.9 ps
     - 526.7 ps, 21.4 ps
   * - static IR drop (estimate)
     - 1.72%
     - not run
   * - workload power at SS (estimate): with the slices, the top's own
     - 404.4 mW, 18.5 mW
     - 411.1 mW from the two levels' runs, 17.8 mW (``top-route-8``)
   * - the top's own power by group: clock, registers, logic
     - 5.55, 7.61, 5.32 mW
     - 5.65, 7.75, 4.36 mW (``top-route-8``)
   * - scan chains
     - 94 to 1,580 flops
     - 94 to 1,580 flops
   * - port nets, median and longest (routed)
     - 24.4 um, 145.0 um (``scan_in[11]``)
     - 5.3 um, 26.1 um (``dec0_valid``)
   * - wire
     - 791.4 mm
     - 754.5 mm (``top-route-8``)


Not run
-------

* The top's whole sign-off run on ``top-route-10``, and so its IR drop,
  DRC, LVS, gate-level tests, level check and record figures. The top's
  record figures in ``runs/signoff.csv`` are those of its record run on
  ``top-route-8``, whose slack check failed; that run counted the slices'
  power from their Liberty views, not from the slice's whole run.
* ``make signoff`` as one command, and the command's release bars
  (``--release``) at both levels.
* ``make equiv-mutants`` and ``make model``, whose inputs did not change.

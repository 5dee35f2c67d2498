Release 1.3 run
===============

Release 1.3 is the first layout of the mended RTL (commit c4ac359 and the
bench, flow and document commits after it). Its release run was ``make
signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 4c84865 in a
folder of its own, with an empty build folder. The continuous-integration
run of the same commit (``ci-1-3``) ran beside it on the same machine, so
the times below are longer than on a quiet machine.

Result
------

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

The slice's release 1.3 figures are now written to
``runs/signoff.csv``. The record check cannot be run alone (``--only
record`` ends with "the checks that ran gave no figure"), so the release
needs one more whole run of the command on each level. Release 1.3 is not
signed off.

The top's run (``top-signoff-5``) had passed all 24 of its checks that had
ended when the session's time ran out (design, size, structure, equiv,
bench, coverage, rtl, gatesim, power, grid, parasitics, electrical, slack,
corners, macros, crossings, lvs, mutants, ir, placement, exceptions,
constrained, clocks, sdc), with DRC, record and the level check still
running. The run ended with the session, so its verdict is not known, and its
figures are not written to ``runs/signoff.csv``. Its record check would have
compared with release 1.1's recorded top figures as well.

Figures of the slice
--------------------

Power, IR drop and the macro paths rest on the typical-only SRAM models and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (``slice-signoff-7``)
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

Flat setup is the thinnest of the checks at +3.2 ps. It was +24.1 ps in
release 1.1's layout; the path was not traced in this run.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 4c84865 with an empty HOME, beside the
release run: 25 of 25 steps passed in 2,452 s (41 minutes). The lock check
was N/A in the clone; ``signoff run signoff/scb_slice.toml --only lock`` and
the same for the top passed in the working checkout.

What was not run
----------------

* No whole sign-off run of release 1.3 has passed the record check, so no
  level of release 1.3 is signed off.
* The hand-off views were built and checked by ``make check-views`` in the
  working build, not compared with release 1.2's views.

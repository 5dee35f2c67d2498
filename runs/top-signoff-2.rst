Whole sign-off of the top
=========================

Run ``top-signoff-2`` ran every check of the sign-off command on the top of
``top-route-5`` (commit 3f4ff68), after ``slice-signoff-3`` had judged the
slice's GDS. It took 43 minutes on eight cores and ended in SIGNOFF PASS.
The figures were written to ``runs/signoff.csv``.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS scb_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +15.5 ps         0 (func, mbist, SS)
Hold slack               +9.6 ps          0 (every mode, FF)
Clock latency            503 ps           650 ps (flat limit)
Port skew                18.3 ps          35.7 ps
Clock slew               44.0 ps          60 ps at TT
IR drop                  1.72%            2%
Power                    405.5 mW         (slices at their own runs')
Line coverage            99.3%            at least 90%
Branch coverage          98.3%            at least 90%
======================== ================ =================================

IR drop and power rest on typical-only SRAM models and are estimates.

Runs before it
--------------

Two earlier whole runs on the way to this one each failed for one cause
that it fixed:

- on ``top-route-4``, static IR (2.9% and 3.5%) once the slices counted with
  their own power, which led to the denser M8 and M7 straps of
  ``top-route-5``;
- on ``top-route-5``, the gate-level run of ``+test=reset_core``, whose scan
  shift scrambled the register port in the netlist before the new
  ``rp_rdata`` check looked at it, and the level check, because the slice's
  GDS had been written again. That run also read 0.60% of IR drop with no
  power for the slices, which is why this run came after the slice's own.

Open points
-----------

Survivors 3, 96 and 106 of the draw cannot reach an output (see the review
table). Setup keeps 15.5 ps and flat timing 2.0 ps, on a decoder output path.

Third whole sign-off of the slice
=================================

Run ``slice-signoff-3`` ran every check of the sign-off command on the slice
of ``slice-route-2``, with the bench that catches the mutant survivors of
``slice-signoff-2`` and the finish stage that now also serves the top's ECO.
The finish stage wrote the same layout, but a new GDS file, which the top's
level check wants judged by a run of the slice's own. It took 27 minutes on
eight cores, beside a CI run, and ended in SIGNOFF PASS.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS scb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +22.9 ps         0 (func, mbist, SS)
Hold slack               +8.4 ps          0 (every mode, FF)
Line coverage            99.6%            at least 90%
Branch coverage          99.0%            at least 90%
Mutants, all logic       29 caught of 31  at least 85% (one equivalent)
Mutants, control         19 caught of 20  at least 85%
IR drop                  0.54%            1%
======================== ================ =================================

The record was written with this run and holds the same figures as before.
IR drop rests on typical-only SRAM models and is an estimate.

Open points
-----------

- Survivor 104 of the control draw, a constant of the March controller's
  idle state, cannot reach an output (see the review table).
- Mutant 27, ``address_last`` of the March controller stuck at 1, hung the
  BIST run; the command counts a hang as neither caught nor survived.
- Four lines and four branches stay uncovered: the default arm of the drain
  state machine, the saturation of the energy and noise sums, and the
  carry into the upper half of a 32-bit event counter.

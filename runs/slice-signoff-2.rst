Second whole sign-off of the slice
==================================

Run ``slice-signoff-2`` ran every check of the sign-off command on the same
routed slice as ``slice-signoff-1`` (``slice-route-2``), with the bench and
the structure allowance of the fixes that the first run called for. It took
25 minutes on eight cores and ended in SIGNOFF PASS.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  structure    7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS scb_slice: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

The run before it, on the same layout, wrote the figures into
``runs/signoff.csv`` and failed only the two pending rows that nothing
failed under any more (gate-level simulation and the record); both rows
were removed.

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +22.9 ps         0 (func, mbist, SS)
Hold slack               +8.4 ps          0 (every mode, FF)
Clock latency            172 ps           (top budget 200 ps)
Clock skew               27.8 ps          60 ps
Clock slew               39.1 ps          60 ps at TT
Port skew                15.2 ps          35.7 ps
IR drop                  0.54%            1%
Power                    48.2 mW          (macros from their views)
Mutants, all logic       28 caught of 31  at least 85% (one equivalent)
Mutants, control         19 caught of 20  at least 85%
======================== ================ =================================

IR drop and power rest on typical-only SRAM models and are estimates.

Open points
-----------

Three mutants of the draw survived and get better tests (survivor numbers
as the command prints them):

- 2: bit 18 of the energy of metric row 40 inverted where a read meets the
  write of the same row in the cycle before;
- 14: bit 5 of the context table address inverted after the BIST multiplexer;
- 104: a constant of the March controller's idle state inverted.

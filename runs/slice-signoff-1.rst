First whole sign-off of the slice
=================================

Run ``slice-signoff-1`` ran every check of the sign-off command on the slice
routed in ``slice-route-2`` (commit 5e68c08). It took 42 minutes on eight
cores.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: 6 unread inputs not listed under [[allow]] ...
  FAIL  gatesim      0 of 22 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 70 % (at least 85), 21 of 30 caught
  ERROR record       runs/signoff.csv has no row for scb_slice
  SIGNOFF FAIL scb_slice (not signed off): 24 passed

======================== ============== =====================
Figure                   Result         Limit
======================== ============== =====================
Setup slack              +22.9 ps       0 (func, mbist, SS)
Hold slack               +8.4 ps        0 (every mode, FF)
Shift setup slack        +4.67 ns       0
Clock latency            172 ps         (top budget 200 ps)
Clock skew               27.8 ps        60 ps
Clock slew               39.1 ps        60 ps at TT
IR drop                  0.54%          1%
Power                    48.2 mW        (35.1 mW of it macros)
DRC and router markers   0              0
======================== ============== =====================

The macros' power comes from their Liberty views (about 3.9 mW each), which
is above the specification's estimate of 3 mW per bank and 2 mW per context
table, so the IR figure leans to the safe side. Both rest on typical-only
SRAM models and are estimates.

Causes and fixes
----------------

- ``structure``: six reserved bits of context row word 0 reach no register.
  They are listed under ``[[allow]]`` with that reason, and the check passes
  on a run of its own.
- ``gatesim``: two faults, both in the verification and not in the netlist.
  Assertions in the RTL fired at time zero on the random start state, before
  any reset had acted; they moved into the word path's unit testbench. The
  bench's decoder monitors collected power-up junk on the outputs during the
  first cycles of reset; they now drop it. The same failure was reproduced
  with the RTL and a random start, so the netlists are not suspected.
- ``mutants``: the survivors are per-row faults (rows 37, 40, 63, 90, 96,
  100 and 118) and faults that only BIST on a failing memory shows; the
  bench is being extended with a sweep of every row.
- ``record``: written once the whole run passes.

ECO 1
=====

ECO 1 makes release 1.2 from release 1.1: a write clears REFUSED_COUNT and
each of the five slice counters, and ID reads 0x5CB0_0101. ``make eco1``
rebuilds the release 1.1 databases with the base flow, applies
``eco/eco1_rtl.patch`` and ``eco/eco1_tests.patch`` to a copy under
``build/eco1/src``, synthesizes that copy for the equivalence references,
and runs ``eco/slice_eco1.tcl`` on the routed slice, then
``eco/top_eco1.tcl`` on the routed top with the ECO'd slice's views. The base
routed DEFs rebuilt byte for byte after the one hook that the ECO needs
(``FLOW_SLICE_BUILD`` in ``flow/scb_top.tcl`` and
``flow/scb_top_backend.tcl``). ``git diff 7de4cd7 -- rtl tb tests/cases sdc``
is empty.

Estimate and result
-------------------

The estimate was written into *Junagadh-SCB plan*, section "ECO 1", from the
logic alone, before the first run. The result is the sign-off command's
frozen check, which compares each ECO'd DEF with release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - cells added (estimate)
     - cells added
     - removed
     - resized
     - moved
     - nets routed again (estimate, result)
   * - slice
     - 197
     - 197
     - 0
     - 0
     - 0
     - about 390, 393
   * - top
     - 29
     - 28
     - 0
     - 0
     - 0
     - about 68, 68

The top needed one gate fewer than estimated, because its decode state and
address zeros go into one AND4. The router touched five nets of the slice
beyond the 388 that the script opened. The slice view's largest arc change,
setup of ``cfg_wdata[6]`` by +5.5 ps at SS, is not on a net that the ECO
rerouted (the port net and the net behind its input buffer are unchanged in
the DEF); it was not traced further, and coupling to the new wires is the
likely cause. Fill was removed and placed again; the frozen check counts no
fill cell as moved or removed. No clock tree cell, pin, pin order or outline
changed.

The ECO script took 13 s on the slice and about a minute on the top,
including the top's detailed route of 12 s. A full rebuild of both levels
takes about 10 minutes (594 s in the release 1.1 run).

Before and after
----------------

Release 1.1 figures are those of its release run; release 1.2 figures come
from the whole sign-off runs ``slice-signoff-eco1-1`` and
``top-signoff-eco1-1`` on the working build and the own checks in ECO mode
(``make ECO_MODE=eco1 ... checks layout-checks check-views``). Power, IR and
the macro paths rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice setup and hold, every mode, SS and FF
     - +34.8 ps, +2.4 ps
     - +34.8 ps, +2.3 ps
   * - top setup and hold, every mode, SS and FF
     - +24.6 ps, +2.0 ps
     - +24.4 ps, +2.0 ps
   * - flat setup at SS and hold at FF
     - +24.1 ps, +5.2 ps
     - +24.7 ps, +5.2 ps
   * - clock insertion, flat
     - 529.7 ps
     - 529.7 ps
   * - skew within a slice, across levels
     - 24.9 ps, 23.5 ps
     - 24.9 ps, 23.5 ps
   * - macro paths, setup and hold
     - +79.8 ps, +5.2 ps
     - +79.8 ps, +5.2 ps
   * - workload power: block, slice
     - 411.2 mW, 49.17 mW
     - 411.24 mW, 49.17 mW
   * - static IR drop: slice, top VDD
     - 0.59%, 1.96%
     - 0.59%, 1.96%
   * - cell area: slice, top
     - 8,683.7 um2, 6,610.5 um2
     - 8,701.7 um2, 6,613.2 um2
   * - DRC and LVS
     - clean at both levels
     - clean at both levels
   * - scan shift through every chain
     - pass
     - pass, the same chains
   * - check-views
     - 0.14 ps top, 0.54 ps slice
     - pass, no bound

Excerpt of the slice's whole run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  slack        54 of 54 items passed, 978 s
   PASS  drc          3 of 3 items passed, 3491 s
   PASS  ir           2 of 2 items passed, 3909 s
   PASS  gatesim      24 of 24 items passed, 5085 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS scb_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the top's whole run, which read the slice's run for its level
check and the slices' power:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 951 s
   PASS  lvs          7 of 7 items passed, 1519 s
   PASS  slack        54 of 54 items passed, 1870 s
   PASS  ir           2 of 2 items passed, 3303 s
   PASS  drc          3 of 3 items passed, 5624 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS scb_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs were made with ``--record``, so they wrote the ECO
configurations' rows of ``runs/signoff.csv`` and compared none; the slice
took 85 minutes and the top 94. IR drop on the top is 1.96% on VDD and
1.34% on VSS, as in release 1.1.

What failed on the way
----------------------

* The first frozen check could not read its start: the sign-off command's
  reader takes an older database format than the router writes. The start is
  now the release 1.1 DEF.
* The first netlist of the ECO gave a new gate and its output net the same
  name, which the netlist reader refused. Output nets now end in ``_out``.
* The first sign-off run on the ECO configurations failed the design check:
  the new tests had been added as two bench runs, and a bench holds at most
  twelve. The tests run ahead of ``+test=regport`` instead. Run after it,
  they failed, because ``test_regport`` leaves a row open and the BIST start
  of the new tests was then refused.
* The whole runs above used the first test patch, which changed only the
  expected ID. The counter tests were added after them; with them,
  ``--only design,bench`` passed on the top configuration (16 items) and the
  slice unit bench passed, but coverage, mutants and gate-level runs of the
  new tests were not run on the working build. The release runs ran them
  (*Release 1.2 run*).
* The first release-bar run, of commit 6d9b9ed, passed at both levels, but
  its slice mutant check, like that of ``slice-signoff-eco1-1``, left the
  carry into DROP_CLOSED's high half alive, since no run reached 65,536
  events of one counter. Commit c249321 drives three drop counters past
  65,536 and adds tests for ECO-2, ECO-5 and ECO-7; in its release run the
  slice mutant check left only survivor 104, which is proved equivalent.
* Hand-made mutants of the new logic, tried on the counter tests as a run of
  their own: a clear decoding the wrong address, REFUSED_COUNT not cleared
  and the old ID failed top-level runs; a clear that drops the event of its
  own cycle, and clears that leave either flag set, passed every top-level
  run and failed only the slice unit bench. The rest of the list stands on
  the equivalence proofs for the netlists.

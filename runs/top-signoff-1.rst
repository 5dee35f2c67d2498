First whole sign-off of the top, stopped before DRC
===================================================

Run ``top-signoff-1`` ran the sign-off command on the top routed in
``top-route-1``. It was stopped after 50 minutes, before the DRC deck, once
its findings called for a new layout. Its figures for the checks it finished:

::

  PASS  slack        54 of 54 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  crossings    12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  structure    3 of 6 items passed
        fail latch: 80 latches not listed under [[allow]] what = "latch": lockup_0 ...
        fail loop: 2 combinational loops not listed ...
        fail drivers: 2 nets with drivers that can fight ...: scan_out[8], scan_out[9]
  FAIL  equiv        5 of 7 items passed
        fail macros: 80 of 1384 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...
  FAIL  sdc          input_delay/shift, output_delay/shift ...
  FAIL  constrained  crossings/shift: clk_core to clk_reg: no bound on the paths to clockgate$_1/SE ...

Causes and fixes
----------------

- The scan-out gates had left an inner net named like its port. The
  written netlist then held a net with two drivers and two loops through
  the buffers on it, and the project's flat check found 20 parasitics
  entries that matched no net. The port now keeps a net of its own name
  and the old net is renamed; on ``top-route-2`` every parasitics entry
  matches.
- The 80 lockup latches are listed under ``[[allow]]`` with their reason.
- The slices' scan inputs are driven by the lockup latches in the layout and
  by the top's scan ports in the RTL. They matter only while shifting, so the
  equivalence proof holds them.
- In shift, the test-pin crossings between the clocks had false paths,
  which remove the bound that a crossing must keep; they now keep a 10 ns
  bound with the hold check off. The functional ports had no budget rule in
  shift; the configuration now gives them their functional budgets there.

Not run: DRC, clocks (an earlier ``--only`` run failed port skew in func and
mbist), sdc and constrained on the new layout, levels, record. The whole run
is to be repeated on ``top-route-2``.

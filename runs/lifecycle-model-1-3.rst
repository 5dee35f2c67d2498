Lifecycle model with the release 1.3 register front end
=======================================================

Until this run, the lifecycle model held the register front end of the
releases before 1.3: a core reset aborted every outstanding access, and the
core had no taken level. *Junagadh-SCB design review* (row R2-2) and
*Junagadh-SCB plan* ("Protocol models") named the model for the release 1.3
rule, which it did not hold. The model was brought to the front end of
``rtl/scb_reg_frontend.sv`` and the taken level of ``rtl/scb_core_regs.sv``
and run with ``make model`` on 4 threads (commit 3c3a093). The RTL, the
bench and the layouts were not changed or run.

What the model gained
---------------------

* The core raises ``taken_level`` at a take and lowers it when it sees the
  request low. ``reset_core`` leaves it alone.
* The front end has the RTL's states: idle, waiting for the core, the reset
  check, and acknowledge. It starts an access only when done and taken are
  low and the core is out of reset, reads taken after it sees a core reset
  during an access, and aborts or withdraws. A withdrawn access keeps the
  identity the host gave it, so a second take of it trips "request replayed".
* Two new assertions: "untaken access aborted" and "taken access withdrawn".
  The old "done without a request" went with the front end's separate wait
  for done low, which the RTL folds into its idle state.

Runs that decided the guards
----------------------------

1. With the core's exit from reset guarded as before, the model reported
   "request replayed" in 1 s. The core left reset on a request level that it
   had sampled low before the front end raised it, while the front end was
   still in its reset check with the request high. In the RTL the front end
   lowers the request one ``clk_reg`` cycle after it sees the reset, and the
   core stays in reset and clearing for about 280 core cycles, so the guard
   now also asks for the request level low.
2. With that guard the model passed (41,357,018 states, 101 s) before the
   two new assertions were added. With them it reported "untaken access
   aborted" in 8 s. The core took a BIST start and raised done; the front
   end saw done before taken had crossed, finished the access, and started a
   row write after a core reset had lowered done, while taken was still high
   from the BIST start and the front end's copy still low. In the RTL taken
   rises two core cycles before done and every crossing to ``clk_reg``
   arrives within one core period (the crossing bound of the constraints), so
   an edge that samples done high samples taken high too. The done crossing
   now carries taken's level when it brings done high.

Final run
---------

``make -f model/model.mk model`` on the committed models, 4 threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``lifecycle.m``
     - 36,027,534
     - 188,751,923
     - 88 s
   * - ``pipeline.m``
     - 1,470,702
     - 6,416,010
     - 158 s

Rules made wrong
----------------

Each edit below was applied to a copy of ``lifecycle.m`` and run on 3
threads (the last on 4). The first five were found, the sixth was not, as
before.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - wrong rule
     - edit
     - report
   * - taken read before its synchronizer carries it
     - reset-check guard without ``taken_seen = taken_level``
     - taken access withdrawn
   * - taken level cleared by the core reset
     - ``taken_level := false`` in ``reset_core``
     - taken access withdrawn
   * - access started without waiting for taken low
     - ``core_free`` without ``taken_known & !taken_seen``
     - untaken access aborted
   * - core raises done for an abandoned access
     - ``if false then`` for ``if armed then`` after ``perform``
     - done paired with another access
   * - every outstanding access aborted at a core reset
     - ``if true then`` for ``if taken_seen then`` in the reset check
     - untaken access aborted
   * - core armed at reset
     - ``armed := true`` in ``reset_core``
     - none (36,020,184 states, 104 s)

The traces are in *Models*, section "Counterexamples".

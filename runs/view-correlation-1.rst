View correlation on the release layout
======================================

``make check-views`` timed every port arc of the slice and the top twice:
on the routed level with the extracted parasitics of the corner, and on the
level's hand-off Liberty view alone in a one-instance wrapper whose ports
tie straight to the cell's pins. Both sides read the same hand-off
constraints of the mode and corner. Each case ran once with the driving
cells of those constraints (driven) and once without them, with the
stimulus at the pins (pins). The layouts are those of release 1.0, rebuilt
from an empty build folder, with 49,236 cells in the slice and 44,021 in the
top as in ``slice-signoff-4`` and ``top-signoff-3``.

The views of release 1.0 (commit 5e6c098) were checked first, on copies
made with that commit's hand-off scripts, and then the views of release
1.0.1. Differences are view slack less layout slack, so a positive figure
is optimism of the view. The tolerance is 1 ps (*Junagadh-SCB plan*,
section "Timing view tolerance").

Before the fix
--------------

The release 1.0 integration notes let the SoC apply its own 5% derate to
the clock-to-output arcs. With that derate on the cell, the slice's views
read at most 0.61 ps optimistic, and the top's at most 0.21 ps from the
pins, on every arc that no exception reaches. Four faults stood:

* The clock-to-output and clock tree arcs carried no derate while the setup
  and hold arcs did. An SoC that takes the view as signed off and derates
  nothing on it reads the outputs optimistic by up to 18.1 ps at the slice
  (``bist_fail[5]`` hold, SS) and 35.9 ps at the top (``ing3_ready``
  setup, SS). An SoC that derates the whole cell also scales the check
  arcs, which already hold the derate.
* ``rst_core_n`` and ``rst_reg_n`` kept plain setup and hold arcs. The
  block bounds each reset to its synchronizer at 714 ps without clock
  latency and checks no hold, so the view read the setup of ``rst_reg_n``
  4,374.7 ps optimistic at SS, and showed hold arcs of -425.0 and -68.8 ps
  slack that the layout does not have.
* The top's views were written from the flow constraints, which time
  ``scan_en`` and ``scan_mode`` for hold alone. Their setup arcs were
  missing, while shift mode times them on the layout (3,871.4 ps of slack
  at SS).
* In ``func`` and ``mbist`` the slice's ``scan_out`` pins are held low by
  their gates, while the view timed 20 arcs to them.

The clock tree arcs of the slice view (133.4 to 178.8 ps at SS) did not
reach down to the earliest port register (130.3 ps), because they too were
underated.

Fix
---

* Every delay arc of both views now carries the derate: ``flow/view_derate.py``
  scales the early groups by 0.95 and the late groups by 1.05 after the
  writer, with the factors read from the corner's constraints. The SoC sets
  the cell's derate to 1.0.
* Each level hands over, for every mode and corner, integration
  constraints (``integration/`` in the hand-off folder). The reset arcs are
  disabled and replaced by a bound at the pin, the block's 714 ps less the
  path inside (629.66 ps for ``rst_core_n`` at SS, 666.57 ps at FF). In
  shift, the other clock's launch of the test pins is bounded at the pins by
  the block's 10 ns less the latest arrival of the capturing clock behind
  them (9,486.21 ps into ``clk_core`` and 9,865.62 ps into ``clk_reg`` at
  SS). In ``func`` and ``mbist`` the scan outputs are held low.
* The top's views are written without the flow's setup relaxation of the
  test pins.

After the fix
-------------

Every case passes. The figures are the worst difference over the arcs that
the limits file does not bound, and the worst pessimism, with their ports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 32 32

   * - Level
     - Mode
     - Corner
     - Worst optimism, driven / pins (ps)
     - Worst pessimism, driven / pins (ps)
   * - slice
     - func, mbist
     - SS
     - +0.61 ``out_data[2]`` hold / +0.01 ``bist_start`` setup
     - 1.19 ``bist_done`` setup / 0.53 ``bist_done`` setup
   * - slice
     - func, mbist
     - FF
     - +0.60 ``slice_ready`` hold / +0.01 ``bist_start`` setup
     - 1.00 ``bist_done`` setup / 0.35 ``out_data[23]`` setup
   * - slice
     - shift
     - SS
     - +0.61 ``out_data[2]`` hold / +0.01 ``cfg_addr[4]`` setup
     - 1.19 ``bist_done`` setup / 0.53 ``bist_done`` setup
   * - slice
     - shift
     - FF
     - +0.60 ``bist_start`` setup / +0.01 ``cfg_addr[0]`` setup
     - 1.01 ``scan_out[2]`` setup / 0.36 ``scan_out[2]`` setup
   * - top
     - func, mbist
     - SS
     - +0.94 ``ing0_tag[8]`` hold / +0.01 ``ing0_llr[0]`` hold
     - 8.72 ``scan_in[23]`` setup / 17.62 ``rst_core_n`` setup
   * - top
     - func, mbist
     - FF
     - +0.90 ``rp_wdata[2]`` hold / +0.21 ``rp_rdata[10]`` setup
     - 7.62 ``scan_in[42]`` setup / 5.48 ``rst_core_n`` setup
   * - top
     - shift
     - SS
     - +0.94 ``ing0_tag[8]`` hold / +0.02 ``rp_addr[5]`` setup
     - 97.52 / 96.25 ``scan_en`` setup
   * - top
     - shift
     - FF
     - +0.90 ``rp_wdata[2]`` hold / +0.21 ``rp_rdata[10]`` setup
     - 59.24 / 55.92 ``scan_en`` setup

At TT, whose views rest on the typical-only SRAM models and are estimates,
the slice agrees within 0.63 ps and the top within 0.18 ps from the pins.

The pessimism on ``scan_en`` comes from the bound at the pins, which takes
the latest arrival behind the pin, while the worst path ends on an earlier
register. The pessimism on the resets from the pins comes from the budget,
which is taken with the driving cell's slower transition at the pin.

Differences that stand
----------------------

With the driving cells, 125 to 150 arcs of the top are optimistic by more
than 1 ps, all of them hold but for three ``scan_in`` setup arcs. Without
the driving cells the same arcs read at most 0.21 ps optimistic. The view gives each
port net as one lumped load on the pin, and these nets run far inside the
top before their first cell, so the driving cell is slower into the lumped
load than into the wires with their resistance, and the data or the clock
reaches the view's pin later. Each group stands in ``checks/view_limits.txt``
with its bound, which the check enforces:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Worst (ps)
     - Bound (ps)
     - Net
   * - ``scan_in[*]`` hold
     - 9.47
     - 10.0
     - chain inputs, up to 160 um to the first flop in the spine
   * - ``scan_in[*]`` setup
     - 2.81
     - 3.0
     - as above
   * - ``scan_en`` hold
     - 5.41
     - 6.0
     - test enable before its buffer tree
   * - ``slot_strobe`` hold
     - 5.13
     - 5.5
     - south edge to the spine
   * - ``ing*_tag[*]`` hold
     - 3.27
     - 3.5
     - long tag wires from the west edge
   * - ``rp_*`` hold
     - 4.28
     - 4.5
     - the ``clk_reg`` port net (17 fF) delays the clock at the view's pin
   * - ``scan_out[*]`` hold
     - 3.60
     - 4.0
     - chain 80 on ``clk_reg``, as above

The slice has no such difference. Buffering these ports at the pin would
remove it, which is a layout change and not part of this release.

Clock insertion
---------------

From the pins, the port registers of the top see ``clk_core`` from 416.4 to
503.1 ps at SS (mean 458.7 ps) and 264.9 to 321.2 ps at FF (mean 292.7 ps),
and ``clk_reg`` from 76.6 to 97.7 ps at SS and 54.1 to 67.1 ps at FF. The
view's clock tree arcs span 292.7 to 518.4 ps and 76.6 to 100.8 ps at SS,
and 205.3 to 341.5 ps and 54.1 to 68.9 ps at FF, and cover both. At the
slice the port registers see 130.3 to 173.2 ps at SS and 86.5 to 115.0 ps
at FF, within the view's 126.7 to 187.7 ps and 82.6 to 128.2 ps. Port
registers here are those that a data port reaches, scan ports left out.

Pin sets
--------

The LEF, the three Liberty views, the netlist, the nine constraint files
and the pin order file of each level hold the same ports with the same
directions and widths: 28 ports (304 pins) in the slice and 37 ports (824
pins) in the top.

Faulty copies
-------------

The check was run on two copies of the hand-off folder with
``VIEWS_HANDOFF`` and ``VIEWS_DIR`` set to folders of their own. In the
first, the setup arc of ``in_valid`` in the slice's SS view was lowered by
20 ps. The check failed:

::

   FAIL in_valid setup: view optimistic by 20.56 ps (layout 47.69, view 68.25)
   check-views FAIL

In the second, the pin ``bist_idle`` was removed from the slice's SS view.
The pin set and every correlation case of the slice failed:

::

   FAIL Liberty .../scb_slice/scb_slice_SS.lib: port bist_idle of the LEF is missing
   FAIL bist_idle: in the layout only
   check-views FAIL

Not compared
------------

* The TT views were compared, but their times through the SRAM macros rest
  on the typical-only models and are estimates, as are the SS and FF times
  through them.
* The check times port arcs. It does not compare the views' transitions,
  pin capacitances or limits, and it does not time the two instances of the
  top together with SoC logic.
* The slice's views that the top's own flow reads keep the release 1.0
  convention, in which the top's constraints derate the slice cells as any
  cell. Only the hand-off copies are derated in their delay arcs. The flow's
  views correlate under that reading as the release 1.0 figures above show.

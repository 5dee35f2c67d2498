Slice back end: pin access and outline
======================================

The first pass of the slice through clock tree, routing and fill (run
``slice-route-1``) decided two changes to the floorplan. Run
``slice-route-2`` is the clean rebuild from synthesis with both in place, at
commit 5e68c08.

Pin access
----------

On the committed floorplan the detailed router stopped at once with
DRT-0073 on all 1,250 pins of the nine macros: no access point. The macros
stood at the core's lower edge, which put their M4 pins half a track off the
M4 grid (48 nm pitch, 12 nm offset). The floorplan now lifts each macro to
the next y that puts its first signal pin's centre on a track. With that the
router found access to every pin and finished with no violation.

Outline
-------

The outline is sized from the expected area after repair. The first
estimate took 15% growth for the tree and repair and 3,300 hold buffers of
BUFx2 size, and came to 9,518 um2 of cells. The routed slice held 8,991 um2,
with 4,757 HB delay cells on shift and port paths, so utilization landed at
61.1% against 62 to 64%. The estimate now uses 9% growth and 4,700 HB1 cells,
the figures measured on that run.

============================ ================ ================
Figure                       slice-route-1    slice-route-2
============================ ================ ================
Core (um)                    192.1 x 128.0    189.3 x 126.4
Cell area after routing      8,991 um2        9,050 um2
Utilization                  61.1%            63.0%
Setup WNS, SS                +10.2 ps         +18.3 ps
Hold WNS, FF                 +8.0 ps          +8.5 ps
Global-route overflow        0                0
Router violations            0                0
Insertion delay, SS          206.2 ps         201.8 ps
Clock latency spread, SS     56.8 ps          58.8 ps
Run time, synthesis to GDS   not measured     2 min 15 s
============================ ================ ================

Clock figures
-------------

The clock figures come from the stage report of the routed slice alone,
timed on its extracted wires at SS in the flow's constraints. The clock pin
is driven by the constraints' driving cell (``BUFx4``) with no source
latency. The sinks are the clock pins of every flop and of the nine macros.

- Insertion delay is the latest late arrival, with the late derate of 5%
  (10% on the macros).
- The latency spread is that latest late arrival less the earliest early
  arrival, which carries the early derate of 5%. No common path is credited,
  so the spread also holds the gap between the two derates. On the latest
  flop alone that gap is 33.8 ps (168.0 ps early, 201.8 ps late).

The spread is therefore not a skew between sinks. Taken late at both ends,
the arrivals of ``slice-route-2`` run from 169.0 to 201.8 ps, a skew of
32.8 ps. ``make check-clock`` reads the same 32.8 ps in every slice of the
flat design, and that is the figure held to the 60 ps limit.

::

  rise -> rise
      min     max
   143.01         network latency u_timeline.event_write_row[3]$_DFFE_PP_/CLK
           201.81 network latency u_wordpath.u_metric_rf.g_row[49].row_energy[4]$_DFFE_PP_/CLK
   143.01  201.81 latency
            58.80 skew

Open
----

- Insertion delay is 1.8 ps over the slice's share of 200 ps in the first
  plan. Every path runs through six buffer stages and a clock gate, and the
  ungated flops are padded to match. The share matters only against the
  650 ps total. With the routed top at 519 ps flat, the plan now gives the
  slice 250 ps and the top 400 ps (*Junagadh-SCB plan*, section "Clock
  insertion delay").
- Placement before the tree showed -103.7 ps at SS with ideal clocks, on the
  energy squares of the weight unit (``rounded`` to ``square_pairs``: an 8 by
  8 square and a pair sum in one cycle). Repair after the tree closes it, but
  the path has little margin and is the first candidate for another stage.

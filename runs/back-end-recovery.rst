Back-end recovery
=================

Release 1.0.1 held 11,651 added cells in each slice and 19,448 at the top
beside the cells of synthesis. We sorted them by cause first (*Cells added by
the back end*, release 1.0.1, written by ``runs/cell_classes.py``) and then
judged each fix at global route or on the timing ECO of the top before a
full run. The trials below started from the release placements and the
release slice views; the last rows of each table are full runs from
synthesis.

Causes
------

* Slice hold. 5,223 of the 5,628 hold cells sat on scan shift hops. The
  chains were stitched by location before the tree existed, and 11,422 of
  the 14,316 hops ran between two clock nets. Of those chains 326 missed
  hold without their cells, 3,667 met it only inside the flow's 10 ps
  margin, and the median hop had 19.3 ps of skew against it, 6.8 ps of which
  the common clock path gave back. No hop between flops on one clock net
  had a hold cell.
* Top hold. 3,610 cells on scan hops and 631 on skid-to-switch paths, and
  2,836 of the 4,193 chains met the 5 ps margin without their cells: the
  timing ECO's hold repair pads ends that already meet its margin. 1,493
  cells stood behind the ingress ports.
* Top slew buffers. The router's noise cures put 7,949 buffers on spine nets
  at global route, for crosstalk that no Liberty or SDC limit
  asks for. 6,945 were left in the layout, 16.6% of the top's own workload
  power.
* Slice scan enable. The flow timed ``scan_en`` at speed with half a period
  into all 14,326 scan flops, and setup repair built 1,874 buffers for it.
  No sign-off mode does that: ``func`` and ``mbist`` hold it at 0, and
  ``shift`` runs at 10 ns.
* Top port nets. The port buffers stood where placement put them, up to
  160 um from their pins, which is why the hand-off view read hold arcs up
  to 9.47 ps optimistic with a driving cell.

Chain order in the slice
------------------------

Each trial stitched the chains again after the clock tree of the release
placement, kept each chain's flops and ends, and ran through global route.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Order
     - Hops between clock nets
     - Hold cells at global route
     - Scan inputs behind them
     - Wire at global route (um)
   * - release 1.0.1, by location
     - 11,422
     - 5,587 (routed)
     - 4,811
     - 512,053
   * - bands of 5 ps of arrival, by location in a band
     - not counted
     - 4,417
     - 3,853
     - not read
   * - clock nets in bands of 5 ps, latest first
     - 1,818
     - 1,086
     - 660
     - not read
   * - same, bands of 2.5 ps
     - 1,818
     - 1,070
     - 653
     - not read
   * - walk down the clock tree, latest branch first
     - 1,818
     - 586
     - 195
     - 549,142

Ordering by arrival alone made it worse than the release at first. The bands
put neighbours on different clock nets, and every such hop carried the 5%
derate of its unshared clock path, so 2,760 hops fell inside the 10 ps
margin before repair. Keeping the flops of one clock net together removed
most of that. The walk down the tree also keeps neighbouring nets on one
parent buffer, which left a third of the hold cells of the banded order. The
scan wires grow by about 7% of the slice's wire.

Slice runs
----------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells
     - Cells
     - Utilization
     - Note
   * - ``slice-route-2`` (release)
     - 18.3
     - 8.5
     - 5,587
     - 49,236
     - 63.0%
     - flow report
   * - tree walk, outline for 600 hold cells
     - 14.2
     - 8.8
     - 574
     - 44,270
     - 63.2%
     - flow report
   * - and regular-threshold port buffers
     - 10.5
     - 9.5
     - 548
     - 44,566
     - 63.4%
     - flow report
   * - ``slice-route-3``: and the test pins for hold alone, and hold repair
       of missed ends only
     - 26.0
     - 5.2
     - 196
     - 43,162
     - 63.1%
     - flow report; sign-off slack +34.8 and +2.4 ps

The regular-threshold port buffers took 4 ps from ``in_valid``, which drives
the input FIFO's count logic. The false path of the test pins in the flow
removed the scan-enable tree of setup repair and gave the setup repair room
elsewhere. With repair of missed ends only, the routed slice keeps less
hold slack at FF: 5.2 ps in the flow and 2.4 ps in sign-off, on the
``scan_in[5]`` input into the first flop of its chain, which the tree walk
makes the flop with the latest clock.

Top trials and runs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Setup SS (ps)
     - Hold cells
     - Slew and repair buffers
     - Cells
     - Worst setup path
   * - ``top-route-6`` (release)
     - 29.7
     - 5,808
     - 12,325
     - 44,021
     - slice-internal in flat timing
   * - noise cures off, tree walk, port buffers at the pins (SLVT BUFx3)
     - 13.8
     - 3,791
     - 7,353
     - 36,505
     - lockup latch to slice scan input
   * - lockup latch at the slice pin, BUFx2 port buffers
     - 4.2
     - 3,350
     - 7,392
     - 36,087
     - last prefix flop to its lockup latch
   * - and each chain ending near its end pin
     - 2.2
     - 3,485
     - 7,375
     - 36,234
     - last prefix flop to its lockup latch
   * - ``top-route-7``: latch back at the prefix end, the new slice, hold
       repair of missed ends only
     - 17.3
     - 892
     - 7,933
     - 34,289
     - ``clk_reg`` sinks left on the port net
   * - ``top-route-8``: ``clk_reg`` tree from its pin buffer
     - 18.0
     - 735
     - 7,892
     - 34,110
     - ingress input hold at FF in sign-off
   * - ``top-route-9``: ingress inputs repaired with their minimum delay
       20 ps earlier
     - 18.0
     - 950
     - 7,892
     - 34,325
     - chain input hold at FF in sign-off
   * - ``top-route-10``: the chain inputs of ``clk_core`` as well
     - 18.0
     - 969
     - 7,892
     - 34,344
     - decoder port buffers 24 to 26 um from their pins
   * - ``top-route-11``: decoder port buffers in the egress region's group
     - 7.5
     - not counted
     - not counted
     - 34,408
     - drain buffer to arbiter; ``scan_en`` hold at FF in sign-off
   * - ``top-route-12``: port nets held as drawn, ``scan_en`` repaired for
       hold 20 ps early
     - 7.5
     - 998
     - 7,934
     - 34,403
     - drain buffer to arbiter, 7.5 ps in flat timing
   * - ``top-route-13``: the ECO's setup repair aims at 20 ps
     - 20.4
     - 998
     - 8,143
     - 34,612
     -

All setup figures here are the flow's own report after the timing ECO. The
lockup latch passes data on the low phase, and it is clocked from a tree of
its own about 160 ps ahead of the spine flops, so both of its paths have
about half a period. At the slice pin its input path from the last prefix
flop ran through the buffers of that flop's functional net. At the prefix
end, with the last flop chosen nearest the latch, both paths stay short.

Hold repair of missed ends only took the top from 3,485 to 892 hold cells.
What remains is mostly the ingress ports, whose minimum input delay of 0
counts from the mean register's early arrival while the skid registers take
the late one.

The sign-off command's slack check on ``top-route-8`` (``--only
placement,size,slack,routing,power``) then failed hold at FF by 10.8 ps, on
``ing1_tag[7]`` into its skid register, with 180 endpoints missing by
0.237 ns in all. The ECO had read the same path at +6.8 ps. Sign-off's clock
arrivals at FF are longer (337.5 ps at the reference register and 409.6 ps
at the skid register, against 279.4 and 334.6 ps in the ECO), and it takes
another register as the reference of the port budgets, so the ingress
inputs read 17.6 ps worse there. The repair of missed ends only had left
no slack in hand on them. Padding every end to a 20 ps margin inserted
7,659 hold cells, so ``top-route-9`` repairs the ingress inputs alone with
their minimum delay taken 20 ps earlier than the budget's 0, in the ECO's
hold repair only. That took 215 more hold cells. Sign-off's slack check on
``top-route-9`` then read hold -3.4 ps at FF in ``func`` on ``scan_in[11]``
into the first flop of its prefix chain, which the chain order clocks
latest, so ``top-route-10`` treats the 80 ``clk_core`` chain inputs the
same way (19 more cells). ``slot_strobe`` and the decoder ready inputs,
treated so in one try, lost setup to 7.3 ps at SS and are left out. The release run of ``top-route-7`` left the
``clk_reg`` sinks on the port net, because the new pin buffer took none of
its loads; the view check found it as a 64 fF clock pin.

In ``top-route-10`` the 148 decoder port buffers stood 24 to 26 um from
their pins. Their pins face the region that holds the decoder FIFOs at the
east end of the spine, and detailed placement keeps every cell that is not
in a region's group out of it, so the buffers were legalized at its west
edge. ``top-route-11`` adds each port buffer whose pin lies in a region to
that region's group. The decoder port nets then measured at most 6.5 um, but
a hold cell of the ECO now sat on ``rp_wdata[8]``'s port net, 15 um from the
pin, ahead of its port buffer. The placement after the tree moved, and the
repairs that follow drew a new path from a drain buffer's ``read_select``
to the arbiter's ``owner_select`` (13 cells, two of fanout 23 and 40), which
the ECO's setup repair left at 9.6 ps against its 10 ps margin and which
read 7.5 ps once its nets were routed again; ``top-route-10`` had the same
endpoint at 28.0 ps. Sign-off's slack check read +16.1 ps of setup at SS and
failed hold at FF in ``shift`` by 2.9 ps on ``scan_en`` into the reset
synchronizer's scan enable: its reference register for the port budget is on
an early leaf, as for the ingress and chain inputs.

``top-route-12`` marks every port net dont_touch once its buffer is placed,
so that a repair pads a port's path behind the port buffer, and takes
``scan_en``'s minimum delay 20 ps early in the ECO against both clocks, as
for the ingress and chain inputs. Every port net is then at most 7.2 um
(median 4.9 um). Sign-off's slack check passed (+16.1 ps setup at SS, +1.7 ps
hold at FF), but flat timing read the same arbiter path at +7.5 ps, under
half of release 1.0's flat +18.3 ps.

The ECO's setup repair was then tried on ``top-route-12``'s routed database
at margins of 18, 20 and 25 ps, and with the area-for-period setting of the
router's repair at 20 (its report said that further steps cost more area
than they gained; the margin stayed at 10 ps, and the setting gave 8.0 ps).
At 18 ps it inserted 306 buffers and left 13.2 ps, at 20 ps 331 buffers and
20.4 ps, and at 25 ps 420 buffers and 29.7 ps, which took the slew and repair
buffers to 8,232, over the cut of a third (at most 8,216). ``top-route-13``
keeps 20 ps, in the ECO alone: 8,143 slew and repair buffers (7,363
``rebuffer`` and 780 ``load_slew``), flat setup +24.1 ps at SS and hold
+5.2 ps at FF, and every port net at most 7.2 um.

Not done
--------

* The long spine nets keep 4,612 buffers, 3,001 of them from the timing-driven
  placement's own repair. The plan derives one repeater per 183 um on M6
  (*Repeaters on long spine nets*), about 1,100 to 2,200 for the spine; the
  nets were not given layers of their own in this release.
* The ingress hold cells stay. Both ends of those paths are fixed by the
  specification's port budget and the port-skew rule.

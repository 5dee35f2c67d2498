Trial clock trunk on the first top floorplan
=============================================

Run ``top-trunk-1`` timed a trial ``clk_core`` trunk on the first top
floorplan (die 820.96 x 316.17 um, commit f26f3d8), as the clock plan asks
before the slice's share of the insertion budget is fixed. The trunk ran from
the pin at the southwest corner north to the spine, east along the spine and
down to the clock pin of ``u_slice3``, 897 um in all, with buffers in the spine
rows and a root buffer standing in for the slice's tree.

Result
------

=========================== ============== ================ ==============
Buffers                     Spacing (um)   Spine centre     Far slice pin
=========================== ============== ================ ==============
11 x BUFx12f, SLVT          70             310 ps           531 ps
6 x BUFx16f, SLVT           140            281 ps           577 ps
4 x BUFx16f, SLVT           200            380 ps           605 ps
4 x BUFx24, SLVT            200            395 ps           637 ps
3 x BUFx24, SLVT            280            334 ps           712 ps
=========================== ============== ================ ==============

The budget is 400 ps for the top, so with 200 ps inside a slice the trunk
alone breaks the 650 ps insertion limit.

Diagnosis
---------

The arrival at each buffer shows where the time goes:

::

  trunk_buffer_0 A 108.6 Y 147.3 slewA 244.4
  trunk_buffer_1 A 195.9 Y 231.4 slewA 149.5
  ...
  trunk_slice_root A 577.0 Y 596.7

- The first 158 um, from the corner pin north to the spine, is one
  unbuffered wire driven by the port's driving cell: 108 ps and a 244 ps slew
  before the first buffer. No rows lie under the slices, so no buffer can
  stand on that stretch.
- Each later hop costs about 50 ps of wire for 140 um. The estimate prices
  the trunk on the layers it expects to use, at about 33 ohm/um, not on M6
  or M7 under a double-width rule (about 6 ohm/um), so it is pessimistic for
  a trunk that is routed by rule.
- Wider spacing only adds wire delay, so the buffer count is not the cause.

Next
----

- Give the trunk a path of its own from the corner: a strip of rows along
  the west edge of the die, so the vertical stretch is buffered every 70 um.
- Route the trunk on M6 and M7 with a double-width, double-spacing rule, and
  estimate it with those layers.
- Time it again on the next top floorplan before the slice's 200 ps share is
  fixed. Until then DR-8 stays open.

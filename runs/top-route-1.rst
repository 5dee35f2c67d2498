Routed clock trunk at the top
=============================

Run ``top-route-1`` took the top through clock tree, routing, fill and GDS
with a real ``clk_core`` trunk, on the routed slice views (slice outline
191.43 x 128.52 um, die 823.01 x 310.77 um). It closes the question that the
trial trunk left open: the insertion delay now meets 650 ps with 154 ps to
spare.

Trunk
-----

The pin sits on the south edge below a strip of rows, 17.7 um wide, that
the floorplan now keeps west of the first column. The trunk runs north
through the strip to the spine, east along the spine centre to the middle
of the die, and splits there into an H over the four column taps. Every tap
is behind the same eight BUFx12f (SLVT) buffers and the same wire. Each tap
drives the two slice pins of its column. The spine registers of a column
hang on their own tree, rooted one buffer earlier on the branch, and the 80
lockup latches on one early tree from the west end of the spine. The trunk
is routed on M6 and M7 under a rule of 0.16 um width and 0.072 um spacing.

Diagnosis
---------

- The unbuffered 158 um from the pin to the spine cost the trial 108 ps.
  With a buffer at the pin and one at the spine corner this stretch now
  takes 38 ps to the corner buffer.
- A double-width rule is not legal on M6 and M7 (their width table allows
  0.032, 0.16, 0.288 um and more), so the router tapered every segment of
  the first routed trunk to the minimum width. The 0.16 um rule was kept on
  171 of 194 segments.
- Each hop of about 136 um now costs about 38 ps, of which 29 ps is the
  buffer.
  On the wide wire a longer hop would save buffers, but the trunk already
  meets its share with 96 ps to spare.
- The slice pins first had no access point. Columns stood 201.42 um apart,
  which is not a whole number of M5 tracks (0.048 um), so the pins of three
  columns lay off the track grid. The column pitch is now a multiple of both
  the site and the M5 pitch, and the channel grew from 9.99 to 10.31 um.
- The tree builder left the nets behind the clock gates unbuffered, and
  gated skid registers saw up to 140 ps of clock slew at SS. The gates are
  now ICGx5, and the 12 gates whose registers lie more than 30 um apart get
  a tree of their own.
- The slice views give 93 to 138 ps from the slice pin to its registers.
  Flat timing gives about 157 to 194 ps. The spine was balanced to the
  views, so flat timing reads 110 ps of skew between the levels where the
  views read 79 ps.

Results
-------

Routed and extracted at SS (late derate), flow constraints as of the shift
and chain-input change to the constraints.

============================== ================ ================
Figure                         Trial trunk      ``top-route-1``
============================== ================ ================
Pin to spine                   108 ps           38 ps
Top share, far slice pin       531 ps           304 ps
Spread over the 8 slice pins   not built        2 ps
Flat insertion, worst          737 ps (sum)     496 ps
Skew across levels, flat       not built        110 ps
Setup WNS / TNS at SS          not built        7.3 / 0 ps
Hold WNS at FF                 not built        9.5 ps
Global route overflow          not routed       0
Router violations              not routed       0
============================== ================ ================

Lines from the final trunk report::

  clock_trunk_0        in    6.3  out  30.7
  clock_trunk_east_3   in  150.3  out 186.2
  clock_tap_3_1        in  274.9  out 301.0
  u_slice3/clk_core          302.5

Other runs
----------

- Spine roots on the taps, one buffer later: flat skew 86 ps, but adjacent
  column trees at the east end differed by 115 ps and setup at SS fell to
  -183 ps. Not kept.
- Delay buffers that brought every column tree to the latest one: flat skew
  64 ps, but the ingress registers then lay late against the mean arrival
  that the port budgets count from, and the input paths into the spine
  missed setup by up to 38 ps behind hold buffers. Not kept.
- A setup margin of 15 ps in repair gave -27.9 ps instead of -13.2 ps. Not
  kept.

Open
----

- Sign-off's slack and clock checks ran on the layout before the change to
  the shift and chain-input constraints (setup at SS then -13.2 ps in the
  flow). Slack passed 49 of 54 items. Setup in func and mbist missed by
  41 ps on one scan input path, and hold in shift by 251 ps on scan_en into
  clk_core registers launched against clk_reg. The changed constraints time
  each clock's launch of the test pins into its own domain in shift and
  give the chain inputs a new budget. Neither check was run again on this
  layout.
- The clock check passed 22 of 24 items and failed port skew in func and
  mbist: 290 of 1214 port registers lay more than 35.7 ps from the mean
  arrival of 451 ps, the worst a drain arbiter register at 406 ps. The east
  column tree is still about 50 ps shallower than the west one (column
  means 432, 390, 401 and 359 ps). Delay buffers that evened the columns
  (above) would bring these registers in, but the inputs then need hold
  padding against the mean, which repair took from slow delay cells. Both
  have to be solved together.
- Flat timing was run for the clock arrivals only, at SS. Flat setup and
  hold and the FF corner were not run here.

Decoder outputs in flat timing
==============================

Run ``top-route-6`` rebuilt the top from synthesis with the decoder port
FIFOs held at the east end of the spine and with tighter output budgets in
the flow's constraints (commit e193253). It was judged against
``top-route-5`` in flat timing at every mode and corner and by the sign-off
command's slack, clock and electrical checks.

Cause
-----

Flat timing of ``top-route-5`` kept 2.0 ps of setup at SS, on a decoder
output, where the top alone kept 15.5 ps. The path starts at the read pointer
of the decoder 0 FIFO and passes one read mux and four buffers to the pin:

::

   Startpoint: u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_
   Endpoint: dec0_data[19] (output port clocked by clk_core)
     launch clock, 16 clock stages:
                   36.3    3.3  481.5 ^ u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 9 stages:
        2    1.5   32.0   69.7  551.2 v u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   14.8   30.3  635.4 v _25824_/Y (AO22x1_ASAP7_75t_SL)
        1    8.0   36.5   32.5  667.9 v load_slew15646/Y (BUFx2_ASAP7_75t_SL)
        1    3.8   21.5   34.1  702.0 v rebuffer4791/Y (BUFx2_ASAP7_75t_SL)
        1    9.3   41.9   37.6  739.6 v load_slew16601/Y (BUFx2_ASAP7_75t_SL)
        1    5.7   27.9   39.4  779.0 v output9288/Y (BUFx2_ASAP7_75t_SL)
     capture clock (flat mean arrival):
                   11.5    0.4 1140.1 ^ u_slice5/u_wordpath.u_occasion_map.g_entry[47].entry_length[4]$_DFFE_PP_/CLK
                   -360.0  781.8   output external delay
     slack 2.0 ps

Two things add up on it.

* Placement. The FIFO registers of both decoder ports lay at x 620 to 702 um
  and the read mux at 704 um, while the pins stand at 823 um. The last
  120 um took four buffers and 144 ps. The spine east of 750 um was almost
  empty, so nothing kept the FIFOs there but the pull of the drain arbiter.
* Reference. Output budgets count from the mean clock arrival at the
  registers. Flat timing takes the mean over every register, the slices'
  included, which was 458.3 ps at SS, and the top alone over its own,
  471.2 ps. Every core output keeps 13 ps less in flat timing than the top's
  repair saw, and the repair, with its 10 ps margin, left these paths alone.

The launch register's clock (481.5 ps) was not the cause. The FIFO registers
already lay 18.3 ps ahead of the mean of the port registers in the sign-off
run, against the port-skew limit of 35.7 ps, so a lead on their tree would
have broken that limit before it gained much.

Fix
---

* A placement region 20 um wide at the east end of the spine holds the
  registers of ``u_drain_arbiter.u_out*`` (296 registers).
* The flow's constraints give the core outputs (``decN_valid``,
  ``decN_data``, ``ingN_ready``) 15 ps more external delay than the sign-off
  modes, the 13 ps of the reference and 2 ps to spare. The sign-off modes and
  the hand-off constraints keep the specification's budgets.

Each change was tried alone on a trial build of commit 1ff563e before both
were taken together.

============================ ============ ============ ============ ============
Flat figure, ps              top-route-5  region only  budget only  both
============================ ============ ============ ============ ============
setup, func SS               2.0          6.6          14.5         18.3
hold, func FF                7.5          8.5          8.5          8.5
worst decoder output, SS     2.0          6.6          not read     48.6
worst path into the FIFOs    39.4         16.0         not read     48.5
============================ ============ ============ ============ ============

With the region alone the FIFO input paths lost 23 ps and the worst output
moved to ``dec1_valid``, whose net also runs back to the arbiter. With both
changes the repair rebuffered those paths.

Results
-------

=============================== ============= =============
Figure                          top-route-5   top-route-6
=============================== ============= =============
flat setup, every mode, SS      +2.0 ps       +18.3 ps
flat hold, every mode, FF       +7.5 ps       +8.5 ps
top setup (sign-off), SS        +15.5 ps      +29.0 ps
top hold (sign-off), FF         +9.6 ps       +7.0 ps
port skew, clk_core, SS         18.3 ps       17.1 ps
flat insertion                  519.0 ps      513.8 ps
skew across levels, worst       33.4 ps       30.9 ps
top cells                       45,411        44,021
SLVT share of the top           18.2%         14.5%
=============================== ============= =============

Flat setup is now held by a path inside slice 1 (the weight multiplier,
22.9 ps in the slice alone). The top's worst hold path is an ingress tag
input at FF, whose skid register is clocked 20 ps ahead of the west column
by design, and the hold repair's margin of 5 ps left it at 7.0 ps. The
figures of the second column come from the trial build of both changes,
whose DEF and netlist equal those of the clean rebuild in ``slice-signoff-4``
and ``top-signoff-3``. DRC, LVS and IR of this layout were read in those
whole runs, not here.

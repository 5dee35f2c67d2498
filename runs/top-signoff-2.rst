Whole sign-off of the top
=========================

Run ``top-signoff-2`` ran every check of the sign-off command on the top of
``top-route-5`` (commit 3f4ff68), after ``slice-signoff-3`` had judged the
slice's GDS. It took 43 minutes on eight cores and ended in SIGNOFF PASS.
The figures were written to ``runs/signoff.csv``.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS scb_top: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +15.5 ps         0 (func, mbist, SS)
Hold slack               +9.6 ps          0 (every mode, FF)
Clock latency            503 ps           650 ps (flat limit)
Port skew                18.3 ps          35.7 ps
Clock slew               44.0 ps          60 ps at TT
IR drop                  1.72%            2%
Power                    405.5 mW         (slices at their own runs')
Line coverage            99.3%            at least 90%
Branch coverage          98.3%            at least 90%
======================== ================ =================================

IR drop and power rest on typical-only SRAM models and are estimates.

Runs before it
--------------

Two earlier whole runs on the way to this one each failed for one cause
that it fixed:

- on ``top-route-4``, static IR (2.9% and 3.5%) once the slices counted with
  their own power, which led to the denser M8 and M7 straps of
  ``top-route-5``;
- on ``top-route-5``, the gate-level run of ``+test=reset_core``, whose scan
  shift scrambled the register port in the netlist before the new
  ``rp_rdata`` check looked at it, and the level check, because the slice's
  GDS had been written again. That run also read 0.60% of IR drop with no
  power for the slices, which is why this run came after the slice's own.

Open points
-----------

Survivors 3, 96 and 106 of the draw cannot reach an output (see the review
table). Setup keeps 15.5 ps and flat timing 2.0 ps, on a decoder output path.

Worst paths
-----------

Excerpts of the sign-off command's timing reports (``timing/MODE/CORNER``),
cut by ``runs/path_excerpt.py``: start, end, the clock arrivals, the three
slowest data stages and the slack. Times are in ns, slack in ps.

Mode func, setup at SS:

::

   Startpoint: slot_strobe (input port clocked by clk_core)
   Endpoint: u_slot.strobe_in$_DFF_P_
   Path Group: clk_core
   Path Type: max
     launch clock, 17 clock stages:
        1   16.4684    0.0633    0.0387    0.9670 v slot_strobe (in)
     data, 5 stages; the 3 slowest and the endpoint:
        1    2.5592    0.0207    0.0440    1.0110 v rebuffer8509/Y (BUFx2_ASAP7_75t_L)
     ...
        1    0.4199    0.0187    0.0521    1.0930 v hold18837/Y (HB2xp67_ASAP7_75t_R)
        1    0.6340    0.0168    0.0342    1.1272 v hold21881/Y (HB1xp67_ASAP7_75t_R)
                       0.0168    0.0001    1.1272 v u_slot.strobe_in$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.1272   data arrival time
     capture clock, 17 clock stages:
                       0.0345    0.0032    1.1777 ^ u_slot.strobe_in$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.3900    0.9283 v input external delay
                                -0.0200    1.1577   clock uncertainty
                                 0.0000    1.1577   clock reconvergence pessimism
                                -0.0150    1.1427   library setup time
                                           1.1427   data required time
     slack 15.5 ps

Mode func, hold at FF:

::

   Startpoint: u_midway.east_beat_data[87]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_midway.east_beat_data[84]$_DFF_P_
   Path Group: clk_core
   Path Type: min
     launch clock, 16 clock stages:
                       0.0226    0.0009    0.3308 ^ u_midway.east_beat_data[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     data, 2 stages; the 3 slowest and the endpoint:
        2    1.5214    0.0154    0.0315    0.3623 v u_midway.east_beat_data[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0154    0.0001    0.3624 v u_midway.east_beat_data[84]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.3624   data arrival time
     capture clock, 17 clock stages:
                       0.0264    0.0032    0.3792 ^ u_midway.east_beat_data[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3872   clock uncertainty
                                -0.0416    0.3457   clock reconvergence pessimism
                                 0.0072    0.3529   library hold time
                                           0.3529   data required time
     slack 9.6 ps

Mode mbist has the same worst setup path at SS (15.5 ps) and the same worst
hold path at FF (9.6 ps). Its constraints repeat those of func, where
the March engines' paths through the collars are timed as well.

Mode shift, setup at SS:

::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_core_reset_sync.first_stage$_DFF_P_
   Path Group: path delay
   Path Type: max
     launch clock, 0 clock stages:
                                 0.0000    0.0000 ^ input external delay
     data, 5 stages; the 3 slowest and the endpoint:
        1    2.9225    0.0289    0.0520    0.0876 ^ max_length7422/Y (BUFx2_ASAP7_75t_R)
        1    0.5613    0.0110    0.0319    0.1195 ^ max_length7423/Y (BUFx2_ASAP7_75t_R)
        1    1.2589    0.0154    0.0273    0.1468 ^ rebuffer6255/Y (BUFx2_ASAP7_75t_R)
     ...
                       0.0113    0.0001    0.1736 ^ u_core_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.1736   data arrival time
                                 0.0000    0.0000 ^ input external delay
                                 0.7140    0.7140   max_delay
                                -0.0221    0.6919   library setup time
                                           0.6919   data required time
     slack 518.3 ps

Mode shift, hold at FF:

::

   Startpoint: u_midway.east_beat_data[87]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_midway.east_beat_data[84]$_DFF_P_
   Path Group: clk_core
   Path Type: min
     launch clock, 16 clock stages:
                       0.0226    0.0009    0.3308 ^ u_midway.east_beat_data[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     data, 2 stages; the 3 slowest and the endpoint:
        2    1.5214    0.0154    0.0315    0.3623 v u_midway.east_beat_data[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0154    0.0001    0.3624 v u_midway.east_beat_data[84]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.3624   data arrival time
     capture clock, 17 clock stages:
                       0.0264    0.0032    0.3792 ^ u_midway.east_beat_data[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3872   clock uncertainty
                                -0.0416    0.3457   clock reconvergence pessimism
                                 0.0072    0.3529   library hold time
                                           0.3529   data required time
     slack 9.6 ps


Flat timing of the same layout (``make check-flat`` on ``top-route-5``, times in ps), worst setup at SS and worst hold at FF in func, which are also the worst of every mode:

::

   Startpoint: u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: dec0_data[19] (output port clocked by clk_core)
   Path Group: clk_core
   Path Type: max
     launch clock, 16 clock stages:
                   36.3    3.3  481.5 ^ u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 9 stages; the 3 slowest and the endpoint:
        2    1.5   32.0   69.7  551.2 v u_drain_arbiter.u_out0.read_pointer$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
        1    9.3   41.9   37.6  739.6 v load_slew16601/Y (BUFx2_ASAP7_75t_SL)
        1    5.7   27.9   39.4  779.0 v output9288/Y (BUFx2_ASAP7_75t_SL)
                   28.0    0.8  779.8 v dec0_data[19] (out)
     779.8   data arrival time
     capture clock, 16 clock stages:
                   11.5    0.4 1140.1 ^ u_slice5/u_wordpath.u_occasion_map.g_entry[47].entry_length[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -20.0 1120.1   clock uncertainty
                          21.7 1141.8   clock reconvergence pessimism
                        -360.0  781.8   output external delay
                                781.8   data required time
     slack 2.0 ps

::

   Startpoint: scan_in[22] (input port clocked by clk_core)
   Endpoint: g_port[2].u_port.s_cfg_wdata[8]$_DFF_P_
   Path Group: clk_core
   Path Type: min
     launch clock, 15 clock stages:
        1   17.4   32.0    7.5  279.2 v scan_in[22] (in)
     data, 3 stages; the 3 slowest and the endpoint:
        1    3.7   14.3   38.8  318.0 v load_slew7441/Y (BUFx2_ASAP7_75t_R)
        1    5.2   18.1   20.2  338.2 v load_slew9744/Y (BUFx2_ASAP7_75t_R)
                   20.1    3.0  341.2 v g_port[2].u_port.s_cfg_wdata[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     341.2   data arrival time
     capture clock, 17 clock stages:
                   18.8    0.7  319.2 ^ g_port[2].u_port.s_cfg_wdata[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0  271.8 v input external delay
                           8.0  327.2   clock uncertainty
                           0.0  327.2   clock reconvergence pessimism
                           6.4  333.7   library hold time
                                333.7   data required time
     slack 7.5 ps

Whole sign-off of the top from a clean checkout
===============================================

Run ``top-signoff-3`` is the top's part of ``make signoff`` on a fresh clone
of commit bac3555 with an empty build folder, after ``slice-signoff-4``. The
top was built from its sources to GDS with the layout of ``top-route-6``
(the same DEF and netlist), and the sign-off command ran every check on it,
the level check on the slice's GDS included, in 43 minutes on eight cores
and ended in SIGNOFF PASS. The project's own checks followed in the same
``make signoff`` and all passed, which ended with exit 0 after 78 minutes in
all.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS scb_top: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +29.0 ps         0 (func, mbist, SS)
Hold slack               +7.0 ps          0 (every mode, FF)
Port skew, clk_core      17.1 ps          35.7 ps (SS)
Die area                 255,768 um2      at most 261,000 um2
Line coverage            99.3%            at least 90%
Branch coverage          98.3%            at least 90%
Mutants, all logic       29 caught of 30  at least 85%
Mutants, control         18 caught of 20  at least 70%
IR drop                  1.72%            2%
Power on the workload    404.4 mW         none
Cells as placed          44,021           none
======================== ================ =================================

The record check found every figure within 2% of ``runs/signoff.csv``,
which still held the figures of ``top-signoff-2``. A second whole run of the
command on the same build, with ``--record``, ended in SIGNOFF PASS with the
same figures and wrote them to ``runs/signoff.csv`` (setup +29.0 ps, hold
+7.0 ps, 7,303.0 um2 of cells, 24,627 synthesized cells, 404.4 mW). IR drop and power rest on typical-only SRAM models and are estimates.

The project's own checks in the same run:

================================ ============================ ==============
Check                            Result                       Limit
================================ ============================ ==============
flat setup, every mode, SS       +18.3 ps                     0
flat hold, every mode, FF        +8.5 ps                      0
flat insertion                   513.8 ps                     650 ps
skew within a slice              32.8 ps                      60 ps
skew across levels, worst        30.9 ps                      120 ps
macro paths, setup at SS         +59.5 ps (estimate)          0
macro paths, hold at FF          +15.5 ps (estimate)          0
channels                         10.31 um                     12 um
SLVT share                       slice 11.9%, top 14.5%       28%
BIST, March C-                   2,579 cycles, all 72 pass    4,000 cycles
latencies                        10 and 4 or 5 cycles         12 and 5 cycles
unknowns after reset             none                         none
scan shift, every chain          pass                         pass
================================ ============================ ==============

Open points
-----------

- Survivors 3 (``def_bank`` of slice 2 without its reset) and 106
  (``row_refuse`` of slice 0 loaded on every cycle) are proven equivalent by
  ``make prove-top-3`` and ``make equiv-mutants``, which the command does not
  read. Survivor 96 (``bist_busy`` of slice 1 stuck at 0) is argued in the
  review table and not proven.
- Ten lines and ten branches stay uncovered, in the core registers' error
  paths and the BIST controller's refused start.

Worst paths
-----------

Excerpts of the sign-off command's timing reports (``timing/MODE/CORNER``),
cut by ``runs/path_excerpt.py``: start, end, the clock arrivals, the three
slowest data stages and the slack. Times are in ns, slack in ps.

Mode func, setup at SS:

::

   Startpoint: ing1_llr[47] (input port clocked by clk_core)
   Endpoint: g_skid[1].u_skid.entry_llr[111]$_DFFE_PP_
   Path Group: clk_core
   Path Type: max
     launch clock, 16 clock stages:
        1    1.2863    0.0165    0.0029    0.8220 v ing1_llr[47] (in)
     data, 7 stages; the 3 slowest and the endpoint:
        1    0.5057    0.0253    0.0765    0.8985 v hold18507/Y (HB3xp67_ASAP7_75t_R)
        1    0.3380    0.0175    0.0540    0.9524 v hold18508/Y (HB2xp67_ASAP7_75t_R)
     ...
        1    0.6743    0.0190    0.0551    1.1199 v hold22605/Y (HB1xp67_ASAP7_75t_R)
                       0.0190    0.0000    1.1199 v g_skid[1].u_skid.entry_llr[111]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     1.1199   data arrival time
     capture clock, 17 clock stages:
                       0.0279    0.0014    1.1860 ^ g_skid[1].u_skid.entry_llr[111]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.2900    0.8191 v input external delay
                                -0.0200    1.1660   clock uncertainty
                                 0.0000    1.1660   clock reconvergence pessimism
                                -0.0170    1.1489   library setup time
                                           1.1489   data required time
     slack 29.0 ps

Mode func, hold at FF:

::

   Startpoint: ing3_tag[7] (input port clocked by clk_core)
   Endpoint: g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_
   Path Group: clk_core
   Path Type: min
     launch clock, 17 clock stages:
        1    7.5846    0.0167    0.0080    0.3363 v ing3_tag[7] (in)
     data, 4 stages; the 3 slowest and the endpoint:
        1    8.5834    0.0235    0.0175    0.3538 v load_slew10174/Y (BUFx2_ASAP7_75t_SL)
        1    8.6586    0.0193    0.0211    0.3748 v rebuffer6375/Y (BUFx3_ASAP7_75t_L)
        2    7.6780    0.0226    0.0218    0.3967 v load_slew10205/Y (BUFx2_ASAP7_75t_SL)
                       0.0296    0.0062    0.4029 v g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.4029   data arrival time
     capture clock, 18 clock stages:
                       0.0068    0.0002    0.3856 ^ g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3283 v input external delay
                                 0.0080    0.3936   clock uncertainty
                                 0.0000    0.3936   clock reconvergence pessimism
                                 0.0022    0.3958   library hold time
                                           0.3958   data required time
     slack 7.0 ps

Mode mbist has the same worst setup path at SS (29.0 ps) and the same worst
hold path at FF (7.0 ps). Its constraints repeat those of func, where
the March engines' paths through the collars are timed as well.

Mode shift, setup at SS:

::

   Startpoint: u_core_regs.rdata[1]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_reg_frontend.rp_rdata[1]$_DFFE_PP_
   Path Group: path delay
   Path Type: max
     launch clock, 0 clock stages:
                       0.0559    0.0000    0.0000 ^ u_core_regs.rdata[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 4 stages; the 3 slowest and the endpoint:
        3    4.4848    0.0677    0.0933    0.0933 ^ u_core_regs.rdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6446    0.0222    0.0230    0.1163 v _27631_/Y (INVx1_ASAP7_75t_R)
        1    0.5753    0.0198    0.0618    0.1781 v _27632_/Y (AO332x1_ASAP7_75t_R)
                       0.0198    0.0000    0.1781 v u_reg_frontend.rp_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.1781   data arrival time
                                 0.7140    0.7140   max_delay
                                -0.0185    0.6955   library setup time
                                           0.6955   data required time
     slack 517.4 ps

Mode shift, hold at FF:

::

   Startpoint: ing3_tag[7] (input port clocked by clk_core)
   Endpoint: g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_
   Path Group: clk_core
   Path Type: min
     launch clock, 17 clock stages:
        1    7.5846    0.0167    0.0080    0.3363 v ing3_tag[7] (in)
     data, 4 stages; the 3 slowest and the endpoint:
        1    8.5834    0.0235    0.0175    0.3538 v load_slew10174/Y (BUFx2_ASAP7_75t_SL)
        1    8.6586    0.0193    0.0211    0.3748 v rebuffer6375/Y (BUFx3_ASAP7_75t_L)
        2    7.6780    0.0226    0.0218    0.3967 v load_slew10205/Y (BUFx2_ASAP7_75t_SL)
                       0.0296    0.0062    0.4029 v g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.4029   data arrival time
     capture clock, 18 clock stages:
                       0.0068    0.0002    0.3856 ^ g_skid[3].u_skid.entry_tag[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3283 v input external delay
                                 0.0080    0.3936   clock uncertainty
                                 0.0000    0.3936   clock reconvergence pessimism
                                 0.0022    0.3958   library hold time
                                           0.3958   data required time
     slack 7.0 ps

Flat timing of the same layout (``make check-flat`` in the same run, times in ps), worst setup at SS and worst hold at FF in func, which are also the worst of every mode:

::

   Startpoint: u_slice1/u_wordpath.u_weight.rounded[7][1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_slice1/u_wordpath.u_weight.square_pairs[61]$_DFF_P_
   Path Group: clk_core
   Path Type: max
     launch clock, 14 clock stages:
                   48.5    2.1  483.6 ^ u_slice1/u_wordpath.u_weight.rounded[7][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     data, 19 stages; the 3 slowest and the endpoint:
        1    0.6   23.1   64.5  548.1 v u_slice1/u_wordpath.u_weight.rounded[7][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
        2    2.3   33.0   55.5  688.7 v u_slice1/_50635_/Y (AO332x1_ASAP7_75t_L)
     ...
        1    1.5   58.5   65.8  835.2 v u_slice1/_50652_/SN (FAx1_ASAP7_75t_L)
     ...
                   25.1    0.0 1133.2 v u_slice1/u_wordpath.u_weight.square_pairs[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1133.2   data arrival time
     capture clock, 15 clock stages:
                   40.6    0.8 1134.0 ^ u_slice1/u_wordpath.u_weight.square_pairs[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -20.0 1114.0   clock uncertainty
                          52.0 1166.0   clock reconvergence pessimism
                         -14.5 1151.5   library setup time
                               1151.5   data required time
     slack 18.3 ps

::

   Startpoint: u_slice2/u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_slice2/u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_
   Path Group: clk_core
   Path Type: min
     launch clock, 14 clock stages:
                   17.1    3.7  274.3 ^ u_slice2/u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 2 stages; the 3 slowest and the endpoint:
        5    2.9   22.0   35.0  309.3 v u_slice2/u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                   22.0    0.1  309.4 v u_slice2/u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     309.4   data arrival time
     capture clock, 16 clock stages:
                   17.1    3.3  315.1 ^ u_slice2/u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  323.1   clock uncertainty
                         -28.3  294.8   clock reconvergence pessimism
                           6.1  300.9   library hold time
                                300.9   data required time
     slack 8.5 ps

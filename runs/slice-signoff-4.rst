Whole sign-off of the slice from a clean checkout
=================================================

Run ``slice-signoff-4`` is the slice's part of ``make signoff`` on a fresh
clone of commit bac3555 with an empty build folder. The slice was built from
its sources to GDS (the same DEF and netlist as ``slice-route-2``), and the
sign-off command ran every check on it in 31 minutes on eight cores, beside
a CI run, and ended in SIGNOFF PASS. The lock check was not applicable in the
clone, which has no locked limits beside it; ``signoff run --only lock``
passes at both levels in the working checkout.

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS scb_slice: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

======================== ================ =================================
Figure                   Result           Limit
======================== ================ =================================
Setup slack              +22.9 ps         0 (func, mbist, SS)
Hold slack               +8.4 ps          0 (every mode, FF)
Die area                 24,602.6 um2     at most 25,000 um2
Line coverage            99.6%            at least 90%
Branch coverage          99.0%            at least 90%
Mutants, all logic       30 caught of 30  at least 85% (one equivalent)
Mutants, control         19 caught of 20  at least 70%
IR drop                  0.54%            1%
Power on the workload    48.2 mW          none
Cells as placed          49,236           none
======================== ================ =================================

The bench now bounds every wait, so mutant 27 of the draw (``address_last``
of the March controller stuck at 1), which hung ``slice-signoff-3``, is
caught by ``+test=bist``. The record check found every figure within 2% of
``runs/signoff.csv``. IR drop and power rest on typical-only SRAM models and
are estimates.

Open points
-----------

- Survivor 104 of the control draw changes a constant of the March
  controller's idle state. It is proven equivalent by ``make
  equiv-mutants``, which the command does not read, so it still counts as a
  survivor there.
- Four lines and four branches stay uncovered: the default arm of the drain
  state machine, the saturation of the energy and noise sums, and the
  carry into the upper half of a 32-bit event counter.

Worst paths
-----------

Excerpts of the sign-off command's timing reports (``timing/MODE/CORNER``),
cut by ``runs/path_excerpt.py``: start, end, the clock arrivals, the three
slowest data stages and the slack. Times are in ns, slack in ps.

Mode func, setup at SS:

::

   Startpoint: u_wordpath.u_weight.rounded[7][1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_wordpath.u_weight.square_pairs[61]$_DFF_P_
   Path Group: clk_core
   Path Type: max
     launch clock, 6 clock stages:
                       0.0466    0.0020    0.1842 ^ u_wordpath.u_weight.rounded[7][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     data, 19 stages; the 3 slowest and the endpoint:
        1    0.6281    0.0230    0.0642    0.2484 v u_wordpath.u_weight.rounded[7][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
        2    2.2889    0.0327    0.0553    0.3875 v _50635_/Y (AO332x1_ASAP7_75t_L)
     ...
        1    1.4771    0.0583    0.0657    0.5334 v _50652_/SN (FAx1_ASAP7_75t_L)
     ...
                       0.0247    0.0000    0.8294 v u_wordpath.u_weight.square_pairs[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.8294   data arrival time
     capture clock, 7 clock stages:
                       0.0396    0.0008    0.8677 ^ u_wordpath.u_weight.square_pairs[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0200    0.8477   clock uncertainty
                                 0.0193    0.8670   clock reconvergence pessimism
                                -0.0147    0.8523   library setup time
                                           0.8523   data required time
     slack 22.9 ps

Mode func, hold at FF:

::

   Startpoint: u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_
   Path Group: clk_core
   Path Type: min
     launch clock, 6 clock stages:
                       0.0172    0.0038    0.0983 ^ u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 2 stages; the 3 slowest and the endpoint:
        5    2.8125    0.0217    0.0348    0.1331 v u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0217    0.0001    0.1332 v u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     0.1332   data arrival time
     capture clock, 8 clock stages:
                       0.0171    0.0034    0.1177 ^ u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1257   clock uncertainty
                                -0.0069    0.1188   clock reconvergence pessimism
                                 0.0061    0.1248   library hold time
                                           0.1248   data required time
     slack 8.4 ps

Mode mbist has the same worst setup path at SS (22.9 ps) and the same worst
hold path at FF (8.4 ps). Its constraints repeat those of func, where
the March engines' paths through the collars are timed as well.

Mode shift, setup at SS:

::

   Startpoint: in_llr[56] (input port clocked by clk_core)
   Endpoint: u_wordpath.u_input_fifo.head_data[56]$_DFFE_PP_
   Path Group: clk_core
   Path Type: max
     launch clock, 8 clock stages:
        1    0.7390    0.0152    0.0016    5.1887 v in_llr[56] (in)
     data, 8 stages; the 3 slowest and the endpoint:
     ...
       12   13.1867    0.0525    0.0602    5.3184 v input7365/Y (BUFx4_ASAP7_75t_R)
     ...
        1    0.6521    0.0225    0.0499    5.3955 ^ _58957_/Y (OA332x1_ASAP7_75t_R)
        1    1.0462    0.0272    0.0486    5.4441 ^ _58961_/Y (AND4x1_ASAP7_75t_R)
     ...
                       0.0139    0.0001    5.4559 v u_wordpath.u_input_fifo.head_data[56]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     5.4559   data arrival time
     capture clock, 8 clock stages:
                       0.0154    0.0016   10.1612 ^ u_wordpath.u_input_fifo.head_data[56]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 5.0000    5.1872 v input external delay
                                -0.0200   10.1412   clock uncertainty
                                 0.0000   10.1412   clock reconvergence pessimism
                                -0.0191   10.1222   library setup time
                                          10.1222   data required time
     slack 4666.3 ps

Mode shift, hold at FF:

::

   Startpoint: u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_
   Path Group: clk_core
   Path Type: min
     launch clock, 6 clock stages:
                       0.0172    0.0038    0.0983 ^ u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     data, 2 stages; the 3 slowest and the endpoint:
        5    2.8125    0.0217    0.0348    0.1331 v u_wordpath.u_metric_rf.g_row[90].row_energy[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0217    0.0001    0.1332 v u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     0.1332   data arrival time
     capture clock, 8 clock stages:
                       0.0171    0.0034    0.1177 ^ u_wordpath.u_metric_rf.g_row[75].row_energy[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1257   clock uncertainty
                                -0.0069    0.1188   clock reconvergence pessimism
                                 0.0061    0.1248   library hold time
                                           0.1248   data required time
     slack 8.4 ps


run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,scb_slice,f26f3d8,detailed placement,5.8,0,-9.1,,,,41111,first full-size placement; ideal clocks at SS; utilization 58.5%
top-place-1,scb_top,f26f3d8,detailed placement,32.1,0,39.9,,,,32105,slice views from the placed slice before its clock tree
top-trunk-1,scb_top,f26f3d8,trial clock trunk,,,,,,,,531 ps from the corner pin to the far slice pin against a 400 ps budget; superseded by top-route-1
slice-place-2,scb_slice,ad37e9a,detailed placement,-27.9,-259.7,-7.2,,,,37907,clock gates inferred by synthesis; utilization 58.5%
slice-route-1,scb_slice,c562d65,detailed route,10.2,0,8.0,0,0,8991,47815,macros moved onto the M4 pin tracks in a patched floorplan; utilization 61.1%; insertion 206 ps
slice-route-2,scb_slice,5e68c08,detailed route,18.3,0,8.5,0,0,9050,49236,clean rebuild from synthesis; utilization 63.0%; insertion 201.8 ps; clock latency spread 58.8 ps (earliest early to latest late arrival; 32.8 ps late to late)
slice-signoff-1,scb_slice,5e68c08,sign-off (whole),22.9,0,8.4,0,0,9050,37898,24 checks passed; failed mutants gatesim structure record
top-route-1,scb_top,537cead,detailed route,7.3,0,9.5,0,0,7410,46788,trunk from the southwest corner; top share 304 ps; flat insertion 496 ps; cross-level skew 110 ps flat
top-route-2,scb_top,2fa5fb2,detailed route,14.5,0,9.3,0,0,7373,45959,rebuilt with the constraint changes and the scan-out net names; flat insertion 507 ps; cross-level skew 79 ps by the views
top-signoff-1,scb_top,537cead,sign-off (stopped before DRC),,,,0,,7410,46788,slack gatesim ir lvs routing mutants pass; structure equiv sdc constrained fixed since
slice-signoff-2,scb_slice,88faae9,sign-off (whole),22.9,0,8.4,0,0,9050,37898,SIGNOFF PASS; 28 checks passed; figures recorded in runs/signoff.csv
top-route-3,scb_top,88faae9,detailed route,11.2,0,9.3,0,1,7532,47461,spine columns balanced to their slices by delay buffers at the roots; port registers 476 to 496 ps at SS; flat setup +2.7 ps SS; one rectangle-only marker at the clock pin
top-route-4,scb_top,af0cf58,detailed route,27.8,0,3.1,0,0,7462,46692,slice views with extracted wires; hold repaired on the global routes only; flat setup +10.7 ps SS and hold +2.1 ps FF; skew across levels 25.9 to 47.2 ps
top-route-5,scb_top,a6067fa,timing ECO on the routed top,20.6,0,10.1,0,0,7417,45411,halved M8 and slice M7 strap pitches; skid registers on their own tree; setup and hold settled on extracted wires; flat setup +2.0 ps SS and hold +7.5 ps FF
slice-signoff-3,scb_slice,78e1a52,sign-off (whole),22.9,0,8.4,0,0,9050,37898,SIGNOFF PASS; 27 checks passed; bench with the survivor checks; coverage 99.6% lines and 99.0% branches
top-signoff-2,scb_top,3f4ff68,sign-off (whole),15.5,0,9.6,0,0,7417,45411,SIGNOFF PASS; 29 checks passed; IR 1.72%; port skew 18.3 ps
slice-lanes-4,scb_slice,1ff563e,synthesis (four-lane copy of the RTL),,,,,,6356.8,33649,fakeram7_256x32 banks; 13294 flops; 4249 cells and 666 um2 fewer than 37898 and 7023.1 at eight lanes; not placed
top-route-6,scb_top,e193253,timing ECO on the routed top,29.7,0,10.1,0,0,7303.0,44021,decoder FIFOs in a region at the east end of the spine; flow output budgets 15 ps tighter; flat setup +18.3 ps SS and hold +8.5 ps FF; SLVT 14.5%
slice-signoff-4,scb_slice,bac3555,sign-off (whole; make signoff from a clean checkout),22.9,0,8.4,0,0,9050.1,49236,SIGNOFF PASS; 28 checks passed; die 24602.6 um2 against 25000; mutant 27 caught
top-signoff-3,scb_top,bac3555,sign-off (whole; make signoff from a clean checkout),29.0,0,7.0,0,0,7303.0,44021,SIGNOFF PASS; 29 checks passed; die 255768 um2 against 261000; IR 1.72%; port skew 17.1 ps; every own check passed
release-slice-1,scb_slice,bac3555,sign-off with the release bars,22.9,0,8.4,0,0,9050.1,49236,SIGNOFF PASS with --release on the build of make signoff; record unchanged
release-top-1,scb_top,bac3555,sign-off with the release bars,29.0,0,7.0,0,0,7303.0,44021,SIGNOFF PASS with --release after a --record run on the same build; make handoff built every view
view-correlation-1,scb_slice,e804156,hand-off views against the routed slice,,,,,,,49236,check-views PASS; view optimistic by at most 0.61 ps with driving cells and 0.01 ps from the pins; release 1.0 views timed 20 arcs to held scan outputs and read 18.1 ps optimistic without the SoC's derate
view-correlation-1,scb_top,e804156,hand-off views against the routed top,,,,,,,44021,check-views PASS; at most 0.94 ps with driving cells outside the listed lumped port loads (up to 9.47 ps) and 0.21 ps from the pins; release 1.0 views read reset setup 4374.7 ps optimistic and lacked the scan_en setup arcs
release-1.0.1,scb_top,e804156,make handoff from a clean checkout,,,,,,,44021,both levels to GDS and every view in 579 s on four jobs; check-views PASS; layouts equal to release 1.0
slice-order-1,scb_slice,61f66cc,global route (chains stitched again by arrival bands on the release placement),13.5,0,10.0,0,,,48090,trial ahead of the commit; 4417 hold cells; 3853 scan inputs behind hold cells; superseded by slice-order-3
slice-order-2,scb_slice,61f66cc,global route (chains stitched again by clock net in arrival bands),15.1,0,10.1,0,,,44500,trial ahead of the commit; 1086 hold cells at 5 ps bands and 1070 at 2.5 ps; 1818 hops between clock nets
slice-order-3,scb_slice,61f66cc,global route (chains stitched again along the clock tree),16.1,0,10.0,0,,,44595,trial ahead of the commit; 586 hold cells; 195 scan inputs behind them; wire 549142 um against 512053
slice-route-3,scb_slice,0817147,detailed route,26.0,0,5.2,0,0,8683.7,43162,release 1.1 layout; 196 hold cells (5587); outline 189.162 x 126.90 um; utilization 63.1%; sign-off slack +34.8 ps setup and +2.4 ps hold
top-trial-1,scb_top,61f66cc,timing ECO on the routed top (release slice views),13.8,0,9.1,0,0,6715.9,36505,trial ahead of the commit; noise cures off; tree-walk chains; port buffers at the pins; 3791 hold cells; worst path lockup latch to slice scan input
top-trial-2,scb_top,61f66cc,timing ECO on the routed top (release slice views),2.2,0,10.3,0,0,,36234,trial ahead of the commit; lockup latch at the slice pin and chains ending near their end pin; 3485 hold cells; worst path last prefix flop to its lockup latch
top-route-7,scb_top,61f66cc,timing ECO on the routed top,17.3,0,5.1,0,0,6604.4,34289,hold repair of missed ends only; 892 hold cells; clk_reg sinks left on the port net; flat setup +17.3 ps and hold +4.6 ps
top-route-8,scb_top,0817147,timing ECO on the routed top,18.0,0,5.1,0,0,6547.7,34110,release 1.1 layout; 735 hold cells (5808); 7892 slew and repair buffers (12325); die 814.266 x 309.69 um; flat setup +26.0 ps and hold +5.1 ps; check-views with no bounds
top-route-9,scb_top,45b5b33,timing ECO on the routed top,18.0,0,5.1,0,0,6568.7,34325,ingress inputs repaired for hold with their minimum delay 20 ps earlier; 950 hold cells; the sign-off run of top-route-8 read hold -10.8 ps at FF on ing1_tag[7]
top-route-10,scb_top,39c7a03,timing ECO on the routed top,18.0,0,5.1,0,0,6569.9,34344,chain inputs of clk_core repaired for hold like the ingress inputs; 969 hold cells; sign-off slack of top-route-9 read hold -3.4 ps at FF on scan_in[11]
slice-signoff-5,scb_slice,45b5b33,sign-off (whole; fresh clone and empty build folder),34.8,0,2.4,0,0,8683.7,43162,SIGNOFF PASS; 28 checks passed; IR 0.59%; power 49.168 mW; gate-level sweep test 1170 to 1186 s of 1200
top-check-10,scb_top,39c7a03,sign-off slack check (--only slack) on the working build,25.7,0,1.4,0,0,6569.9,34344,slack PASS in every mode and corner; the top's whole run on top-route-10 not run
top-route-11,scb_top,b18d073,timing ECO on the routed top,7.5,0,5.3,0,0,6593.2,34408,decoder port buffers in the egress region's group (within 6.5 um of their pins); a drain-buffer-to-arbiter path left at 7.5 ps; sign-off slack check +16.1 ps setup and hold -2.9 ps at FF in shift on scan_en
top-route-12,scb_top,b18d073,timing ECO on the routed top,7.5,0,5.3,0,0,6593.0,34403,trial ahead of the commit; port nets dont_touch (every one within 7.2 um) and scan_en repaired for hold 20 ps early; sign-off slack PASS +16.1 ps and +1.7 ps; flat setup +7.5 ps at SS
top-route-13,scb_top,2f64d52,timing ECO on the routed top,20.4,0,5.3,0,0,6610.5,34612,"release 1.1 layout; ECO setup margin 20 ps (18 and 25 ps tried on top-route-12: 13.2 ps, and 8232 slew and repair buffers); 998 hold cells; 8143 slew and repair buffers; flat setup +24.1 ps and hold +5.2 ps; check-views 0.14 ps"
top-record-13,scb_top,b7e4577,sign-off record run (--only placement size slack exceptions routing power --record) on the working build,24.6,0,2.0,0,0,6610.5,34612,6 checks passed; power 411.2 mW with each slice at 49.17 mW from slice-signoff-5 (same DEF and GDS); the top's own 17.9 mW
slice-signoff-6,scb_slice,7de4cd7,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout),34.8,0,2.4,0,0,8683.7,43162,SIGNOFF PASS; 28 checks passed; IR 0.59%; power 49.168 mW; gate-level sweep test 1099 to 1144 s of 1200 on a quiet machine; lock N/A in the clone and PASS in the working checkout
top-signoff-4,scb_top,7de4cd7,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout),24.6,0,2.0,0,0,6610.5,34612,SIGNOFF PASS; 29 checks passed; IR 1.96% VDD and 1.34% VSS; port skew 27.2 ps SS; power 411.2 mW; DRC on 509 of 2542 windows
slice-eco1-1,scb_slice,fd5f097,ECO 1 on the release 1.1 routed slice (eco/slice_eco1.tcl),26.0,0,5.2,0,0,8701.7,43359,197 cells added and 388 nets opened in 13 s; no cell moved; router clean; flow figures as release 1.1
top-eco1-1,scb_top,fd5f097,ECO 1 on the release 1.1 routed top with the ECO'd slice views (eco/top_eco1.tcl),20.4,0,5.3,0,0,6613.2,34640,28 cells added and 67 nets opened in about a minute; no cell moved; router clean; flat +24.7 ps SS and +5.2 ps FF in ECO mode
slice-signoff-eco1-1,scb_slice,0e8a89c,sign-off whole with --record on the working build (scb_slice_eco1),34.8,0,2.3,0,0,8701.7,43359,SIGNOFF PASS; 29 checks passed; frozen: 197 added and 393 nets rerouted; IR 0.59%; power 49.17 mW; first test patch (ID only)
top-signoff-eco1-1,scb_top,0e8a89c,sign-off whole with --record on the working build (scb_top_eco1; with the slice report key committed in ea97a3c),24.4,0,2.0,0,0,6613.2,34640,SIGNOFF PASS; 30 checks passed; frozen: 28 added and 68 nets rerouted; IR 1.96% VDD; power 411.24 mW; level check on slice-signoff-eco1-1; first test patch (ID only)
slice-signoff-eco1-2,scb_slice,6d9b9ed,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; first release-bar run),34.8,0,2.3,0,0,8701.7,43359,SIGNOFF PASS; 29 checks passed; frozen 197 added and 393 nets rerouted; mutants 96.7% and 95%; survivor 1 (carry into DROP_CLOSED's high half) answered by a test in c249321
top-signoff-eco1-2,scb_top,6d9b9ed,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; first release-bar run),24.4,0,2.0,0,0,6613.2,34640,SIGNOFF PASS; 30 checks passed; frozen 28 added and 68 nets rerouted; whole command 5956 s with every own check passed
slice-signoff-eco1-3,scb_slice,c249321,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.2),34.8,0,2.3,0,0,8701.7,43359,SIGNOFF PASS; 29 checks passed; frozen 197 added and 393 nets rerouted; IR 0.59%; power 49.17 mW; mutants 100% and 95%; lines 99.79%; lock N/A in the clone and PASS in the working checkout
top-signoff-eco1-3,scb_top,c249321,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.2),24.4,0,2.0,0,0,6613.2,34640,SIGNOFF PASS; 30 checks passed; frozen 28 added and 68 nets rerouted; IR 1.96% VDD; power 411.24 mW; DRC on 509 of 2542 windows; whole command 6297 s with every own check passed (641 lines)
ci-1-2,both,9711523,continuous integration (.ci/run on a fresh clone with an empty HOME),,,,,,,,30 of 30 steps passed in 1436 s; ECO steps at both levels with equivalence proofs and lock design bench on the ECO configurations
slice-route-4,scb_slice,4c84865,detailed route,13.8,0,8.9,0,0,8749.9,43535,release 1.3 layout of the mended RTL; worst path in the weight unit (untouched); utilization 63.3%; routed DEF equal in the working build and the clean clone
top-route-14,scb_top,4c84865,timing ECO on the routed top,26.9,0,5.2,0,0,6628.8,34068,release 1.3 layout; first detailed route left 1 marker (Rect Only on a clock branch on M7) cleared by the ECO route; 919 cells added by the ECO; flat setup +3.2 ps and hold +5.2 ps
slice-signoff-7,scb_slice,4c84865,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.3),21.5,0,7.3,0,0,8749.9,43535,SIGNOFF FAIL on record alone (wire length 461640 um against release 1.1's recorded 440189 um); 27 checks passed; IR 0.55%; power 49.25 mW; mutants 100% and 95%; lines 99.58%
ci-1-3,both,4c84865,continuous integration (.ci/run on a fresh clone with an empty HOME),,,,,,,,25 of 25 steps passed in 2452 s beside the release run
top-signoff-5,scb_top,4c84865,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.3),,,,,,,,"unfinished: 24 checks passed (equiv, gatesim, mutants, slack, ir, lvs among them) and none failed when the session ended, with drc, record and levels still running"
top-signoff-6,scb_top,a51171b,sign-off (whole; signoff run --record on the working build of top-route-14; release 1.3),26.4,0,2.9,0,0,6628.8,34068,"SIGNOFF FAIL on levels alone (the slice's whole run of this layout was in another build folder); 28 checks passed incl. drc (509 of 2542 windows), lvs, ir (0.61% VDD, 0.60% VSS), gatesim, mutants; figures written to runs/signoff.csv except power_mw, which kept release 1.1's 411.208 mW since this run counted the slices from Liberty only (18.09 mW, the top's own logic)"
slice-signoff-8,scb_slice,f2f2386,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.3),21.5,0,7.3,0,0,8749.9,43535,SIGNOFF PASS; 28 checks passed; 17 record figures within 2%; IR 0.55%; power 49.25 mW; mutants 100% and 95%; 77 minutes on a quiet machine
top-signoff-7,scb_top,f2f2386,sign-off with the release bars (whole; make signoff SIGNOFF_FLAGS=--release from a clean checkout; release 1.3),26.4,0,2.9,0,0,6628.8,34068,SIGNOFF PASS; 29 checks passed incl. levels on slice-signoff-8 and 18 record figures within 2%; IR 1.96% VDD and 1.34% VSS; power 412.09 mW; DRC 509 of 2542 windows clean; 87 minutes; own checks then passed in 9 minutes
ci-1-3b,both,eb78560,continuous integration (.ci/run on a fresh clone with an empty HOME),,,,,,,,25 of 25 steps passed in about 1830 s on a quiet machine after the second release run
lifecycle-model-1-3,model,3c3a093,model check (make -f model/model.mk model; 4 threads),,,,,,,,"lifecycle model with the release 1.3 register front end: pass, 36,027,534 states in 88 s; pipeline model pass, 1,470,702 states in 158 s; 5 of 6 wrong rules found (arming at reset not found); RTL, bench and layouts not run"
ci-30,both,9fbf334,continuous integration (.ci/run on a fresh clone with an empty HOME),,,,,,,,25 of 25 steps passed in about 2380 s after the lifecycle model run

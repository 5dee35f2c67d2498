name,figure,value
scb_slice,bench_bist_cycles,2579
scb_slice,bench_ingress_words_per_cycle,4
scb_slice,bench_ingress_words_per_cycle_random,3.246
scb_slice,cell_area_um2,9050.1
scb_slice,core_area_um2,15739.7
scb_slice,die_area_um2,24602.6
scb_slice,excepted_endpoints,0
scb_slice,exceptions,3
scb_slice,hold_slack_ns,0.008351
scb_slice,period_ns,0.714
scb_slice,power_mw,48.241
scb_slice,setup_slack_ns,0.022918
scb_slice,synth_cells,37898
scb_slice,timed_endpoints,105831
scb_slice,wire_length_um,402655

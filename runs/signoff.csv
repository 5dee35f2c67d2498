name,figure,value
scb_slice,bench_bist_cycles,2579
scb_slice,bench_ingress_words_per_cycle,4
scb_slice,bench_ingress_words_per_cycle_random,3.246
scb_slice,cell_area_um2,8749.88
scb_slice,core_area_um2,15252.5
scb_slice,die_area_um2,24011.5
scb_slice,excepted_endpoints,0
scb_slice,exceptions,3
scb_slice,hold_slack_ns,0.007272
scb_slice,period_ns,0.714
scb_slice,power_mw,49.2495
scb_slice,setup_slack_ns,0.021484
scb_slice,synth_cells,38827
scb_slice,timed_endpoints,105741
scb_slice,wire_length_um,461640
scb_slice_eco1,bench_bist_cycles,2579
scb_slice_eco1,bench_ingress_words_per_cycle,4
scb_slice_eco1,bench_ingress_words_per_cycle_random,3.246
scb_slice_eco1,cell_area_um2,8701.68
scb_slice_eco1,core_area_um2,15248.1
scb_slice_eco1,die_area_um2,24004.7
scb_slice_eco1,excepted_endpoints,0
scb_slice_eco1,exceptions,3
scb_slice_eco1,hold_slack_ns,0.002274
scb_slice_eco1,period_ns,0.714
scb_slice_eco1,power_mw,49.1715
scb_slice_eco1,setup_slack_ns,0.034775
scb_slice_eco1,synth_cells,38761
scb_slice_eco1,timed_endpoints,105723
scb_slice_eco1,wire_length_um,440717
scb_top,bench_bist_cycles,2579
scb_top,bench_ingress_words_per_cycle,4
scb_top,bench_ingress_words_per_cycle_random,3.246
scb_top,cell_area_um2,6628.75
scb_top,core_area_um2,242566
scb_top,die_area_um2,252203
scb_top,excepted_endpoints,25150
scb_top,exceptions,23
scb_top,hold_slack_ns,0.002926
scb_top,max_delays_ns,10.714
scb_top,period_ns,0.714
scb_top,power_mw,411.208
scb_top,setup_slack_ns,0.026363
scb_top,synth_cells,24688
scb_top,timed_endpoints,89447
scb_top,wire_length_um,754253
scb_top_eco1,bench_bist_cycles,2579
scb_top_eco1,bench_ingress_words_per_cycle,4
scb_top_eco1,bench_ingress_words_per_cycle_random,3.246
scb_top_eco1,cell_area_um2,6613.18
scb_top_eco1,core_area_um2,242534
scb_top_eco1,die_area_um2,252170
scb_top_eco1,excepted_endpoints,25054
scb_top_eco1,exceptions,21
scb_top_eco1,hold_slack_ns,0.002023
scb_top_eco1,max_delays_ns,10.714
scb_top_eco1,period_ns,0.714
scb_top_eco1,power_mw,411.236
scb_top_eco1,setup_slack_ns,0.024398
scb_top_eco1,synth_cells,24570
scb_top_eco1,timed_endpoints,89258
scb_top_eco1,wire_length_um,757133

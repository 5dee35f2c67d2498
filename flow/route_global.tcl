source flow/setup_backend.tcl
load_stage 4_cts
read_constraints_after_tree
file mkdir $build/reports

# GLOBAL ROUTE
set congestion_report $build/reports/route_global_congestion.rpt
file delete -force $congestion_report
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $congestion_report -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $delay_cells
detailed_placement
check_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/route_global_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/route_global_hold_path.rpt
write_stage_report route_global [list overflow [route_overflow $congestion_report]]
save_stage 5_1_route_global

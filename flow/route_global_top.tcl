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
# Hold waits for the extracted wires of the routed top (flow/route_eco.tcl).
# On the global routes
# the west column's skid registers read about 70 ps later at FF, against the
# reference register of the port budgets on another branch, than once
# routed, and hold repair padded the ingress paths with delay cells that
# then cost them their setup at SS.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/route_global_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/route_global_hold_path.rpt
write_stage_report route_global [list overflow [route_overflow $congestion_report]]
save_stage 5_1_route_global

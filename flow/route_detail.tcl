source flow/setup_backend.tcl
load_stage 5_1_route_global
read_constraints_after_tree
file mkdir $build/reports

# GUIDES
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route

# DETAILED ROUTE
# A report left by an earlier run is removed, so that a router that writes
# none stops the stage instead of passing on the old count.
set drc_report $build/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $drc_report
set violations [count_markers $drc_report]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 5_2_route

# TIMING ON EXTRACTED WIRES
time_extracted 5_2_route
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/route_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/route_hold_path.rpt
write_stage_report route [list router_violations $violations]

source flow/setup_backend.tcl

# The top finishes from its timing ECO, the slice from its detailed route.
set routed_stage 5_2_route
if {[info exists ::env(FLOW_ROUTED_STAGE)]} {
  set routed_stage $::env(FLOW_ROUTED_STAGE)
}
load_stage $routed_stage
read_constraints_after_tree
file mkdir $build/reports

# FILL
filler_placement $filler_cells
global_connect
check_placement

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $build/final.v

# TIMING ON EXTRACTED WIRES
time_extracted final
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/final_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/final_hold_path.rpt
write_stage_report final

source flow/setup.tcl
load_stage $::env(FLOW_ABSTRACT_STAGE)

# Each corner is written in a session of its own: with several corners
# loaded the fast view takes the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

source flow/setup.tcl
set stage $::env(FLOW_ABSTRACT_STAGE)
set routed [expr {$stage eq "final" || [string match 5_* $stage]}]
set clocked [expr {$routed || [string match 4_* $stage]}]

# Behind the tree the port budgets count from the mean clock arrival.
if {$clocked} {
  set ::clock_tree_built 1
}
load_stage $stage
# The timer sees extracted wires only through a SPEF file: without the
# round trip, the first views carried no wire delay, and a slice output
# path read 150 ps shorter at the top than in flat timing.
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$clocked} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Each corner is written in a session of its own: with several corners
# loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# CLOCK SLEW
# The limit on clock pin slew is set at TT, so it is measured in that session.
if {$clocked && $corner eq "TT"} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  file mkdir $build/reports
  set report [open $build/reports/clock_slew_TT.rpt w]
  puts $report [format "clock_pin_slew_max_TT_ps %.1f" $worst]
  puts $report "clock_pin_slew_max_TT_pin $worst_pin"
  close $report
  puts [format "clock pin slew at TT: %.1f ps at %s" $worst $worst_pin]
}

set record [open $build/views.stage w]
puts $record $stage
close $record

source flow/setup_backend.tcl
load_stage 3_3_place_dp
file mkdir $build/reports

# PORT BUFFERS
# Every switching port gets a buffer of its own, which sign-off asks for.
# Placement repair buffered most of them already, but left some ports wired
# straight into logic.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
read_constraints_after_tree
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_order.tcl
set block [ord::get_db_block]
set start_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend start_nets [[$block findBTerm [format "%s\[%d\]" $scan_in_port $chain]] getNet]
}
set chains [order_chains_by_clock $start_nets $scan_chain_end FF $scan_order_band $scan_not_last]
set record [open $build/scan_chains.txt w]
puts $record "# written by flow/cts.tcl"
puts $record "# chain flops first last"
set chain 0
foreach entry $chains {
  puts $record "$chain [join [lrange $entry 1 end]]"
  incr chain
}
close $record
estimate_parasitics -placement

# MACRO CLOCK PINS
# The memories must arrive within the spread of the register tree. A tree of
# their own would clock them well ahead of the flops around them.
set register_figures [clock_figures SS]
set register_late [dict get $register_figures clock_latency_max_SS_ps]
set register_early [dict get $register_figures clock_latency_min_SS_ps]
set macro_early [dict get $register_figures macro_clock_min_SS_ps]
set macro_late [dict get $register_figures macro_clock_max_SS_ps]
puts [format "macro clock %.1f to %.1f ps, registers %.1f to %.1f ps" \
  $macro_early $macro_late $register_early $register_late]
if {$macro_early < $register_early || $macro_late > $register_late} {
  puts "macro clock pins lie outside the register tree's arrivals"
}

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $delay_cells

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew -scenes SS
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/cts_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/cts_hold_path.rpt
write_stage_report cts
save_stage 4_cts

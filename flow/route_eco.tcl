source flow/setup_backend.tcl
load_stage 5_2_route
read_spef $build/5_2_route.spef
read_constraints_after_tree
file mkdir $build/reports
set block [ord::get_db_block]

# ROUTED CELLS
# Cells of the routed block are locked, so that legalization moves only the
# new buffers, and their master, place and status are kept to find what
# changed.
set before [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR ON EXTRACTED WIRES
# The global routes misjudge the trunk's west branch by tens of ps, so setup
# and hold of the ingress paths are settled here, on the routed wires.
# Sign-off read the ingress inputs 17.6 ps worse at FF than this stage does
# (top-route-8), and the chain inputs 3.4 ps short of hold (top-route-9): its
# clock arrivals at FF are longer, and its reference register for the port
# budgets lies on another branch. The minimum delay of these inputs is
# therefore taken 20 ps earlier here than the budget's 0, for this repair
# alone. Padding every end to 20 ps instead took 7,659 hold cells, and
# slot_strobe and the decoder ready inputs, padded so, kept 7 ps of setup.
set input_hold_margin 20

# The ECO's setup repair aims at 20 ps, above the earlier stages' margin. At
# 10 ps it stopped at 9.6 ps on a drain-buffer-to-arbiter path of 13 cells,
# and the wires routed again left 7.5 ps in flat timing (top-route-11 and
# -12), under half of release 1.0's flat +18.3 ps. At 20 ps it inserted 331
# buffers for 122 and left 20.4 ps; at 25 ps its 420 buffers broke the cut of
# a third in the slew and repair buffers.
set eco_setup_margin 20
set core_chain_inputs {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend core_chain_inputs [format "%s\[%d\]" $scan_in_port $chain]
}
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$input_hold_margin}] \
  [get_ports [concat {ing*_valid ing*_llr* ing*_tag*} $core_chain_inputs]]
# scan_en is timed against both clocks (the last chain runs on clk_reg).
# Sign-off read its path to the reset synchronizer's scan enable 2.9 ps
# short of hold at FF in shift (top-route-11), where the flow had met it.
foreach clock {clk_core clk_reg} {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] -add_delay [get_ports scan_en]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
unset_dont_use $delay_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $delay_cells
detailed_placement
check_placement

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again, since a split net keeps wires to pins that it no longer has.
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: $added cells added, [dict size $changed] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set drc_report $build/reports/eco_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
  -output_drc $drc_report
set violations [count_markers $drc_report]
save_stage 5_3_eco

# TIMING ON EXTRACTED WIRES
time_extracted 5_3_eco
report_checks -path_delay max -scenes SS -format full_clock_expanded > $build/reports/eco_setup_path.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded > $build/reports/eco_hold_path.rpt
write_stage_report eco [list router_violations $violations added_cells $added]

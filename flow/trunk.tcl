source flow/setup.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu_of {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# ROUTE
# The trial trunk runs from the clk_core pin north over slice 0 to the spine,
# east along the spine to its centre, and on to the clock pin of the far
# slice of the east column. It is built in this session only.
set clock_port [$block findBTerm $corner_pin]
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
set start_x [um [$clock_box xMin]]
set south_slice [[$block findInst u_slice0] getBBox]
set north_slice [[$block findInst u_slice4] getBBox]
set spine_y [expr {([um [$south_slice yMax]] + [um [$north_slice yMin]]) / 2}]
set die [$block getDieArea]
set centre_x [expr {[um [$die xMax]] / 2}]

set far_slice [$block findInst u_slice3]
set far_pin [[$far_slice findITerm clk_core] getBBox]
set far_x [um [expr {([$far_pin xMin] + [$far_pin xMax]) / 2}]]
set far_y [um [expr {([$far_pin yMin] + [$far_pin yMax]) / 2}]]

# Buffers stand in the spine every trunk_spacing, the first where the trunk
# enters it, since no rows lie under the slices.
set stops [list [list [expr {$start_x + 2.0}] $spine_y]]
for {set x [expr {$start_x + $trunk_spacing}]} {$x < $far_x} {set x [expr {$x + $trunk_spacing}]} {
  lappend stops [list $x $spine_y]
}
lappend stops [list $far_x [expr {$far_y + 2.0}]]

set buffer_master [$db findMaster $trunk_buffer]
set old_clock [$block findNet $corner_pin]

# Every other sink leaves the clock net, so that the trunk is timed with its
# own wire and the far slice pin as its only load.
foreach pin [$old_clock getITerms] {
  $pin disconnect
}
set net $old_clock
set index 0
set centre_buffer ""
foreach stop [lrange $stops 0 end-1] {
  set name trunk_buffer_$index
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [dbu_of [lindex $stop 0]] [dbu_of [lindex $stop 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block trunk_net_[incr index]]
  [$inst findITerm Y] connect $net
  if {$centre_buffer eq "" && [lindex $stop 0] >= $centre_x - $trunk_spacing} {
    set centre_buffer $name
  }
}

# The slice view still carries the whole untreed clock net on clk_core, so a
# root buffer at the far slice pin stands in for the slice's tree.
set root [odb::dbInst_create $block $buffer_master trunk_slice_root]
$root setLocation [dbu_of $far_x] [dbu_of [lindex $stops end 1]]
$root setPlacementStatus PLACED
[$root findITerm A] connect $net

# TIMING
# M7 under a double-width rule is taken for the trunk.
set_wire_rc -clock -layer M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $build/reports/trunk.rpt w]
puts $report "# written by flow/trunk.tcl"
set length [expr {($spine_y - [um [$clock_box yMax]]) + ($far_x - $start_x) + abs($far_y - $spine_y)}]
puts $report [format "trunk_length_um %.0f" $length]
puts $report "buffers [expr {[llength $stops] - 1}] x $trunk_buffer every $trunk_spacing um"
foreach {label pin} [list spine_centre $centre_buffer/A far_slice_pin trunk_slice_root/A] {
  set delay [get_property [get_pins $pin] arrival_max_rise]
  puts $report [format "%s_ps %.1f" $label $delay]
}
close $report

source flow/setup_backend.tcl
load_stage 3_3_place_dp
file mkdir $build/reports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer under a placement blockage is put on a site of the row there and
# fixed, so that legalization keeps it in the trunk strip.
proc place_in_blockage {inst x y} {
  global block
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x > [$row_box xMax]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
      set left [expr {[$row_box xMin] + max(0, ($left - [$row_box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      return 1
    }
  }
  return 0
}

# A buffer placed at x y in um, driven by net, and the new net that it drives.
proc add_buffer {name master x y net} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  if {![place_in_blockage $inst $x $y]} {
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
  }
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers every hop or less along a straight leg, the last one at its end.
proc add_leg {prefix master from to hop net} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(round($length / $hop)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [add_buffer ${prefix}_$i $master $x $y $net]
  }
  return $net
}

# PORT BUFFERS
# Every input drives one buffer and every output is driven by one, each at
# its pin, so that the port net is a few microns long and the timing view's
# lumped pin load is true of it. They are legalized on the nearest rows and
# held there.
buffer_ports -buffer_cell $port_buffer
set core [$block getCoreArea]
set port_cells {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] != 1} {
    puts "port [$port getName] has [llength [$net getITerms]] cells on its net"
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend port_cells $cell
  # Detailed placement keeps every cell outside a region that is not in its
  # group: the 148 decoder port buffers, whose pins face the egress region,
  # were pushed out of it, 24 to 26 um from their pins.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $cell
      }
    }
  }
}
detailed_placement
foreach cell $port_cells {
  $cell setPlacementStatus FIRM
}
# The port nets stay as drawn here: a repair that pads or buffers a port's
# path does it behind the port buffer. The hold repair of top-route-11 put
# a hold cell on rp_wdata[8]'s port net, 15 um from the pin, ahead of its
# port buffer.
set_dont_touch [get_nets [lmap cell $port_cells {
  set pin_net ""
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      set pin_net [$net getName]
    }
  }
  set pin_net
}]]
puts "[llength $port_cells] port buffers at their pins"

# GEOMETRY
set port_net [[$block findBTerm $corner_pin] getNet]
lassign [centre_of [[lindex [[$block findBTerm $corner_pin] getBPins] 0] getBBox]] pin_x pin_y
set core [$block getCoreArea]
set south_top [um [[[$block findInst u_slice0] getBBox] yMax]]
set north_bottom [um [[[$block findInst u_slice4] getBBox] yMin]]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set columns {}
for {set c 0} {$c < 4} {incr c} {
  lappend columns [lindex [centre_of [[$block findInst u_slice$c] getBBox]] 0]
}
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set pair_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                 [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]

# SINKS BY COLUMN
# Every register of the spine joins the tree of the nearest column tap. The
# slice clock pins are kept apart and hung on the tap itself. The lockup
# latches pass the last top bit of a chain to its slice on the falling edge,
# across up to 400 um of spine, so they are clocked early from a tree of
# their own at the west end of the spine. The ingress skid registers get a
# tree of their own as well (see INGRESS BALANCE).
proc feeds_ingress {inst} {
  global ingress_pattern
  if {[string match $ingress_pattern [$inst getName]]} {
    return 1
  }
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$gated getNet] getITerms] {
    if {[string match $ingress_pattern [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set sinks [dict create]
set lockups {}
set ingress {}
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  $pin disconnect
  if {[[$inst getMaster] getName] eq $slice_master} {
    continue
  }
  set x [lindex [centre_of [$inst getBBox]] 0]
  set column 0
  while {$column < 3 && $x > ([lindex $columns $column] + [lindex $columns [expr {$column + 1}]]) / 2} {
    incr column
  }
  if {[string match $lockup_pattern [$inst getName]]} {
    lappend lockups $pin
  } elseif {[feeds_ingress $inst]} {
    lappend ingress $pin
  } else {
    dict lappend sinks $column $pin
  }
}

# TRUNK
# North from the pin through the strip, then east along the spine centre.
set trunk_start [list $pin_x [expr {[um [$core yMin]] + 0.5}]]
set net [add_buffer clock_trunk_0 $trunk_buffer {*}$trunk_start $port_net]
set net [add_leg clock_trunk_north $trunk_buffer $trunk_start [list $pin_x $spine_y] $trunk_hop $net]
set lockup_net [add_buffer clock_lockup $lockup_root_buffer [expr {$pin_x + 3.0}] $spine_y $net]
foreach pin $lockups {
  $pin connect $lockup_net
}
set tree_nets [list [$lockup_net getName]]
set net [add_leg clock_trunk_east $trunk_buffer [list $pin_x $spine_y] [list $centre_x $spine_y] $trunk_hop $net]
set trunk_nets [list $port_net]
foreach candidate [$block getNets] {
  if {[string match clock_trunk_* [$candidate getName]]} {
    lappend trunk_nets $candidate
  }
}

# H OVER THE COLUMN TAPS
set tap_nets {}
set branch_nets {}
foreach side {0 1} {
  set branch [add_leg clock_branch_$side $trunk_buffer [list $centre_x $spine_y] \
                [list [lindex $pair_x $side] $spine_y] $trunk_hop $net]
  foreach c [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend branch_nets $branch
    lappend tap_nets [add_leg clock_tap_$c $trunk_buffer [list [lindex $pair_x $side] $spine_y] \
                        [list [lindex $columns $c] $spine_y] $trunk_hop $branch]
  }
}
foreach candidate [$block getNets] {
  if {[regexp {^clock_(branch|tap)_} [$candidate getName]]} {
    lappend trunk_nets $candidate
  }
}

# COLUMN TAPS
# Each tap drives the two slice pins of its column. The root of the spine
# tree stands beside it but hangs on the branch ahead of it, one buffer
# earlier. Hung on the tap, the spine registers came 20 ps nearer the slice
# registers, but adjacent spine trees then differed by up to 115 ps at the
# east end, and repair on the global routes lost 180 ps there.
for {set c 0} {$c < 4} {incr c} {
  set tap [lindex $tap_nets $c]
  foreach s [list $c [expr {$c + 4}]] {
    [[$block findInst u_slice$s] findITerm clk_core] connect $tap
  }
  set net [add_buffer clock_spine_$c $spine_root_buffer [expr {[lindex $columns $c] - 3.0}] $spine_y \
             [lindex $branch_nets $c]]
  foreach pin [dict get $sinks $c] {
    $pin connect $net
  }
  lappend tree_nets [$net getName]
}
set net [add_buffer clock_ingress $spine_root_buffer [expr {[lindex $columns 0] - 9.0}] $spine_y \
           [lindex $branch_nets 0]]
foreach pin $ingress {
  $pin connect $net
}
lappend tree_nets [$net getName]

# ROUTING RULE
set rule_layers [string map {- :} $trunk_layers]
create_ndr -name $trunk_rule -width [list $rule_layers $trunk_width] -spacing [list $rule_layers $trunk_spacing]
# The port net runs a few microns from the pin to the first buffer and keeps
# the default width: under the wide rule its wire joined the narrower M7 pin
# in an L, which broke the rectangle-only rule at the pin in one build.
foreach net $trunk_nets {
  if {$net ne $port_net} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}

# CLOCK GATES
# The tree builder leaves the net behind a gate on a named net as it is, so
# each gate drives its registers alone. A stronger gate keeps their clock
# edges sharp, and the builder still balances the gated registers against
# the rest of the tree. Registers behind a gate that lie far apart get a
# tree of their own.
set gate_master [$db findMaster $clock_gate_master]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set box [$gated getTermBBox]
  if {[um [expr {[$box dx] + [$box dy]}]] > $gated_net_span} {
    lappend gated_nets [$gated getName]
  }
}
puts "[llength $gated_nets] gated nets span over $gated_net_span um"

# LEGALIZATION
# The trunk is kept out of the tree builder and of repair.
detailed_placement
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|tap|spine|lockup|ingress)(_|$)} [$inst getName]]} {
    lappend fixed_cells [$inst getName]
  }
}
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# REGISTER CLOCK
# The clk_reg tree starts from a buffer at its pin, which takes over every
# load of the port net.
lassign [centre_of [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]] reg_x reg_y
set reg_port_net [[$block findBTerm clk_reg] getNet]
set reg_sinks [$reg_port_net getITerms]
foreach pin $reg_sinks {
  $pin disconnect
}
set reg_net [add_buffer clock_reg_pin $clock_root_buffer $reg_x [expr {max($reg_y, [um [$core yMin]] + 0.5)}] $reg_port_net]
foreach pin $reg_sinks {
  $pin connect $reg_net
}
detailed_placement
[$block findInst clock_reg_pin] setPlacementStatus FIRM
set_dont_touch [get_cells clock_reg_pin]

# SPINE TREES
lappend tree_nets [$reg_net getName]
set_wire_rc -clock -layer $clock_wire_layer

# The trees behind far-spread gates are built first, so that the spine trees
# are balanced with the delay behind those gates in view.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
}

# Without -no_tree_balance the builder holds the lockup tree back to the
# latest spine tree, which takes away the early clock the latches need.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_tree_balance
read_constraints_after_tree
estimate_parasitics -placement

# SLICE BALANCE
# Mean spine register arrival of each column against the mean arrival of the
# slice registers beside it: the slice pin arrival plus the latency that the
# routed slice measured from its own port. The tree builder leaves the
# columns apart by the size of their trees: in the first routed top the
# east column's spine came 84 ps before its slices' registers, its
# slice-to-spine paths missed setup in flat timing, and its decoder port
# registers lay 50 ps before the mean arrival of the port registers at the
# west end. Each column therefore gets a chain of delay buffers ahead of its
# spine root until its spine registers are within half a buffer of the
# slice registers. The chain ends on the spine root, so the slice pins and
# the other columns keep their arrivals.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [lindex [arrival_at $pin SS] 1]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pins_of {iterms} {
  return [lmap pin $iterms {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
}

# Buffers ahead of a root until the mean arrival of its registers is within
# half a buffer of the target. The root and the trunk net are held against
# repair: they are freed for each edit and held again after it.
proc delay_root {name pins target} {
  global block db column_delay_buffer column_delay_step column_delay_max delay_cells_added
  set master [$db findMaster $column_delay_buffer]
  set root [$block findInst $name]
  lassign [$root getLocation] root_x root_y
  set mean [mean_arrival $pins]
  set stages 0
  set step $column_delay_step
  while {$stages < $column_delay_max && $mean < $target - $step / 2} {
    set input [[$root findITerm A] getNet]
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [$input getName]]
    set inst [odb::dbInst_create $block $master ${name}_delay_$stages]
    $inst setLocation [expr {$root_x - ($stages + 1) * [$master getWidth]}] $root_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_delay_${stages}_y]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    [$root findITerm A] disconnect
    [$root findITerm A] connect $output
    lappend delay_cells_added [$inst getName]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [$input getName]]
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $pins]
    set step [expr {$mean - $previous}]
    incr stages
  }
  return [list $stages $mean]
}

set view_latency [expr {([slice_view_latency min_clock_tree_path] + [slice_view_latency max_clock_tree_path]) / 2}]
set own_latency [expr {([slice_own_latency min] + [slice_own_latency max]) / 2}]
set record [open $build/reports/clock_balance.rpt w]
puts $record [format "slice_view_latency_mean_SS_ps %.1f" $view_latency]
puts $record [format "slice_own_latency_mean_SS_ps %.1f" $own_latency]
set delay_cells_added {}
for {set c 0} {$c < 4} {incr c} {
  set pins [pins_of [dict get $sinks $c]]
  set slice_pin [lindex [arrival_at [get_pins u_slice$c/clk_core] SS] 1]
  puts $record [format "column_%d_spine_mean_before_SS_ps %.1f" $c [mean_arrival $pins]]
  lassign [delay_root clock_spine_$c $pins [expr {$slice_pin + $own_latency}]] stages spine
  puts $record [format "column_%d_delay_stages %d" $c $stages]
  puts $record [format "column_%d_spine_mean_SS_ps %.1f" $c $spine]
  puts $record [format "column_%d_spine_minus_slice_view_ps %.1f" $c [expr {$spine - $slice_pin - $view_latency}]]
  puts $record [format "column_%d_spine_minus_slice_own_ps %.1f" $c [expr {$spine - $slice_pin - $own_latency}]]
  if {$c == 0} {
    set west_spine $spine
  }
}

# INGRESS BALANCE
# The ingress ports count from the mean register, which lies on another
# branch of the trunk, with no minimum delay. Clocked at that mean, the
# skid registers needed 50 to 100 ps of hold delay at SS behind their input
# ports, and the ingress valid paths then missed setup. Their tree is held
# ahead of the west column by ingress_lead, which the port-skew rule allows.
set pins [pins_of $ingress]
puts $record [format "ingress_mean_before_SS_ps %.1f" [mean_arrival $pins]]
lassign [delay_root clock_ingress $pins [expr {$west_spine - $ingress_lead}]] stages mean
puts $record [format "ingress_delay_stages %d" $stages]
puts $record [format "ingress_mean_SS_ps %.1f" $mean]
puts $record [format "ingress_minus_west_column_ps %.1f" [expr {$mean - $west_spine}]]
close $record
puts [exec cat $build/reports/clock_balance.rpt]
if {[llength $delay_cells_added]} {
  set_dont_touch [get_cells $delay_cells_added]
  set_dont_touch [get_nets [lmap name $delay_cells_added {string cat $name _y}]]
}

# The port budgets count from the mean register arrival, which the delay
# chains have moved: read the constraints again before repair, or hold
# repair pads the ingress paths against the earlier mean.
read_constraints_after_tree
estimate_parasitics -placement

# SCAN ORDER
# The top prefixes end on their lockup latch and the clk_reg chain on its
# output gate.
source flow/scan_order.tcl
set start_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend start_nets [[$block findBTerm [format "%s\[%d\]" $scan_in_port $chain]] getNet]
}
order_chains_by_clock $start_nets $scan_chain_end FF $scan_order_band $scan_not_last
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold waits for the global routes. Repaired here on placement estimates,
# the ingress paths took delay cells that the routed top did not need
# (hold slack of 72 ps at FF on some), and their setup missed by 1 ps.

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

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER REPAIR
# The outline is sized for the design as it will be after scan, tree, repair
# and hold buffers, not for the netlist as synthesized.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set repaired_area [expr {($cell_area + $flops * $scan_flop_growth) * (1 + $repair_growth) + $hold_buffers * $hold_area}]
set core_area [expr {($repaired_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]

set bank_lef [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_lef getWidth]) / $dbu}]
set bank_height [expr {double([$bank_lef getHeight]) / $dbu}]
set row_width [expr {8 * $bank_width + 4 * $min_channel}]
if {$core_width < $row_width} {
  puts "core widened from [format %.1f $core_width] um to fit the bank row"
  set core_width $row_width
}
set core_height [expr {$core_width / $aspect_ratio}]

# OUTLINE
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {2 * int(round($core_height / $row_height / 2))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set record [open $build/floorplan.txt w]
puts $record "# written by flow/floorplan.tcl"
foreach {name value} [list \
    synthesized_cell_area_um2 $cell_area flops $flops macro_area_um2 $macro_area \
    repaired_cell_area_um2 $repaired_area target_utilization $target_utilization \
    core_width_um $core_width core_height_um $core_height \
    planned_utilization [expr {($repaired_area + $macro_area) / ($core_width * $core_height)}]] {
  puts [format "%-28s %.3f" $name $value]
  puts $record [format "%s %.4f" $name $value]
}


# PIN TRACKS
# The macros' pins must sit on the M4 tracks, or the router finds no access
# to them, so each macro is lifted to the next y that puts its first signal
# pin's centre on a track (48 nm pitch, 12 nm offset).
proc snap_pins_y {master y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set centre [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    break
  }
  set phase [expr {fmod($y + $centre - 0.012, 0.048)}]
  if {$phase > 0.0005 && $phase < 0.0475} {
    set y [expr {$y + 0.048 - $phase}]
  }
  return [expr {round($y * 1000) / 1000.0}]
}

# BANK ROW
# Four facing pairs along the south edge: the left bank of a pair is mirrored
# so that both sets of pins open into the channel between them.
set banks [masters_of $bank_master]
set pitch_grid [expr {2 * $site_width}]
set channel [expr {($core_width - 8 * $bank_width) / 4}]
set channel [expr {floor($channel / $pitch_grid) * $pitch_grid}]
puts $record [format "bank_channel_um %.4f" $channel]
puts [format "bank channel %.2f um" $channel]
set pair_width [expr {2 * $bank_width + $channel}]
set spare [expr {$core_width - 4 * $pair_width}]
set row_start [expr {$core_lx + floor($spare / 2 / $site_width) * $site_width}]
foreach bank $banks position {0 1 2 3 4 5 6 7} {
  set pair [expr {$position / 2}]
  set x [expr {$row_start + $pair * $pair_width}]
  if {$position % 2 == 0} {
    set orient MY
  } else {
    set orient R0
    set x [expr {$x + $bank_width + $channel}]
  }
  place_macro -macro_name [$bank getName] -location [list $x [snap_pins_y $bank_lef $core_ly]] -orientation $orient -exact
  if {$position % 2 == 0} {
    set channel_lx [expr {$x + $bank_width}]
    set channel_ux [expr {$channel_lx + $channel}]
    create_blockage -region [list $channel_lx $core_ly $channel_ux [expr {$core_ly + $bank_height + $row_halo}]]
    puts $record [format "channel %.3f %.3f %.3f %.3f" $channel_lx $core_ly $channel_ux [expr {$core_ly + $bank_height}]]
  }
}

# Rows of under 14 um at the ends of the bank row would get no taps.
set bank_top [expr {$core_ly + $bank_height + $row_halo}]
set row_end [expr {$row_start + 4 * $pair_width}]
if {$row_start - $core_lx > $site_width} {
  create_blockage -region [list $core_lx $core_ly $row_start $bank_top]
}
if {$core_ux - $row_end > $site_width} {
  create_blockage -region [list $row_end $core_ly $core_ux $bank_top]
}

# CONTEXT TABLE
# North-west corner, beside the cfg_ pins, with its pins facing east.
set table [lindex [masters_of $table_master] 0]
set table_lef [$table getMaster]
set table_height [expr {double([$table_lef getHeight]) / $dbu}]
set table_y [expr {$core_ly + floor(($core_height - $table_height) / $row_height) * $row_height}]
place_macro -macro_name [$table getName] -location [list $core_lx [snap_pins_y $table_lef $table_y]] -orientation MY -exact
close $record

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_tapped_row

# Row pieces under a blockage hold nothing but taps: remove both.
proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}
set dropped 0
foreach blockage [$block getBlockages] {
  set region [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [inside [$inst getBBox] $region]} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $region]} {
      odb::dbRow_destroy $row
    }
  }
}
puts "removed $dropped taps under blockages"

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_width / 2}]
set edge_margin 4.0
set centre_gap 3.0

set west_groups {}
set east_groups {}
foreach {group patterns} $pin_groups {
  if {$group in {in_ cfg_ slot_}} {
    lappend west_groups $group $patterns
  } else {
    lappend east_groups $group $patterns
  }
}

proc spread_groups {groups start end} {
  set total 0
  foreach {group patterns} $groups {
    incr total [llength [get_ports $patterns]]
  }
  set x $start
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set span [expr {($end - $start) * [llength $ports] / $total}]
    set region [format "top:%.2f-%.2f" $x [expr {$x + $span}]]
    set_io_pin_constraint -pin_names $ports -region $region
    set_io_pin_constraint -pin_names $ports -group -order
    puts "pins $group: [llength $ports] in $region"
    set x [expr {$x + $span}]
  }
}
spread_groups $west_groups $edge_margin [expr {$centre - $centre_gap}]
spread_groups $east_groups [expr {$centre + $centre_gap}] [expr {$die_width - $edge_margin}]

set offset -1.0
foreach pin $centre_pins {
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [expr {$centre + $offset}] $die_top] \
    -force_to_die_boundary
  set offset [expr {$offset + 1.0}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 2_1_floorplan

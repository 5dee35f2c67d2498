source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Four columns of slices with a channel between columns, two rows with the
# spine between them. A strip of rows west of the first column carries the
# clock trunk from the corner pin up to the spine.
set slice_lef [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice_lef getWidth]) / $dbu}]
set slice_height [expr {double([$slice_lef getHeight]) / $dbu}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set spine_rows [expr {int(ceil($spine_height / $row_height))}]
set spine [expr {$spine_rows * $row_height}]

# Every slice must stand on the sites and on the tracks of its pin layer, or
# the router finds no way into its pins. Column pitch and strip are whole
# multiples of both grids, and the channel takes what is left.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set pin_pitch [[[[ord::get_db] getTech] findLayer $slice_pin_layer] getPitch]
set grid_dbu [expr {[$site getWidth] * $pin_pitch / [gcd [$site getWidth] $pin_pitch]}]
set grid [expr {double($grid_dbu) / $dbu}]
set column_pitch [expr {ceil(($slice_width + $slice_channel) / $grid) * $grid}]
set channel [expr {$column_pitch - $slice_width}]
set strip [expr {ceil(($edge_space + $trunk_strip) / $grid) * $grid - $edge_space}]
set core_width [expr {$strip + 4 * $slice_width + 3 * $channel}]
set core_height [expr {$pin_band + 2 * $slice_height + $spine}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $edge_space
source $platform/openRoad/make_tracks.tcl
align_tracks

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

set record [open $build/floorplan.txt w]
puts $record "# written by flow/floorplan_top.tcl"
foreach {name value} [list slice_width_um $slice_width slice_height_um $slice_height \
    channel_um $channel trunk_strip_um $strip spine_um $spine pin_band_um $pin_band die_width_um $die_width die_height_um $die_height] {
  puts [format "%-20s %.3f" $name $value]
  puts $record [format "%s %.4f" $name $value]
}
close $record

# SLICES
# Column c holds u_slice<c> in the south row and u_slice<c+4> mirrored in the
# north row, so that every slice's pin edge faces the spine. Below the south
# row a band of rows holds the buffers of the south pins.
set south_y [expr {$core_ly + $pin_band}]
set north_y [expr {$south_y + $slice_height + $spine}]
for {set s 0} {$s < 8} {incr s} {
  set column [expr {$s % 4}]
  set x [expr {$core_lx + $strip + $column * ($slice_width + $channel)}]
  if {$s < 4} {
    place_macro -macro_name u_slice$s -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_slice$s -location [list $x $north_y] -orientation MX -exact
  }
}

# CHANNELS
# Channels between columns are too narrow for tapped rows and carry only wires.
for {set column 0} {$column < 3} {incr column} {
  set channel_lx [expr {$core_lx + $strip + ($column + 1) * $slice_width + $column * $channel}]
  set channel_ux [expr {$channel_lx + $channel}]
  create_blockage -region [list $channel_lx $south_y $channel_ux [expr {$south_y + $slice_height + $row_halo}]]
  create_blockage -region [list $channel_lx [expr {$north_y - $row_halo}] $channel_ux [expr {$north_y + $slice_height}]]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_tapped_row

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}
foreach blockage [$block getBlockages] {
  set region [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [inside [$inst getBBox] $region]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $region]} {
      odb::dbRow_destroy $row
    }
  }
}

# TRUNK STRIP
# The strip beside the slices holds only the trunk buffers, which are placed
# on its rows by the clock stage. Its rows and taps stay, under a soft
# blockage that keeps the placer's cells in the spine.
set strip_ux [expr {$core_lx + $strip}]
create_blockage -soft -region [list $core_lx $south_y $strip_ux [expr {$south_y + $slice_height + $row_halo}]]
create_blockage -soft -region [list $core_lx [expr {$north_y - $row_halo}] $strip_ux [expr {$north_y + $slice_height}]]

# EGRESS
# The decoder port FIFOs drive their ports through one read mux. Left to the
# placer they sat 120 um west of the east pins, behind four buffers, and the
# decoder outputs kept 2 ps in flat timing. A region at the east end of the
# spine holds their registers near the pins.
set core_ux [expr {double([$core xMax]) / $dbu}]
set egress_lx [expr {$core_ux - $egress_width}]
set egress_region [odb::dbRegion_create $block egress]
odb::dbBox_create $egress_region [expr {int($egress_lx * $dbu)}] [expr {int(($south_y + $slice_height + $row_halo) * $dbu)}] \
  [$core xMax] [expr {int(($north_y - $row_halo) * $dbu)}]
set egress_group [odb::dbGroup_create $egress_region egress]
set egress_count 0
foreach inst [$block getInsts] {
  if {[string match $egress_pattern [$inst getName]]} {
    $egress_group addInst $inst
    incr egress_count
  }
}
puts "egress region [format %.2f $egress_lx] to [format %.2f $core_ux] um, $egress_count registers"

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
# Ingress and decoder pins sit at the spine on the west and east edges. The
# register port, strobe, scan and clk_reg reach the spine on M7 over the
# south slices. clk_core enters at the south-west corner, below the middle
# of the trunk strip.
set spine_low [expr {$south_y + $slice_height + $row_halo}]
set spine_high [expr {$north_y - $row_halo}]
set spine_region [format "%.2f-%.2f" $spine_low $spine_high]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$spine_region
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$spine_region
set_io_pin_constraint -pin_names [get_ports $south_pins] \
  -region [format "bottom:%.2f-%.2f" [expr {$core_lx + $strip + 20}] [expr {$die_width - 20}]]
place_pin -pin_name $corner_pin -layer $pin_layer_vertical -location [list [expr {$core_lx + $strip / 2}] 0] \
  -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical

save_stage 2_1_floorplan

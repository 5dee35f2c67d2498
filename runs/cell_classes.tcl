set level $::env(CLASSES_LEVEL)
set dir $::env(CLASSES_DIR)
set out $::env(CLASSES_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set started [clock seconds]

foreach file [list $dir/final.odb $dir/final.spef $dir/1_synth.v sdc/$level.sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $out

# LIBRARIES
# Hold is repaired at SS and FF together, so both corners are loaded. The top
# reads the slice views of the given folder, not those of the build folder.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
  }
}
if {$level eq "scb_top"} {
  set slice_dir $::env(CLASSES_SLICE_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $slice_dir/scb_slice.lef
  foreach corner $corners {
    read_liberty -corner $corner $slice_dir/scb_slice_$corner.lib
  }
} else {
  foreach master {fakeram_256x64 fakeram7_128x64} {
    foreach corner $corners {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# ROUTED DESIGN
# The constraints are read after the parasitics, because the port budgets
# take their reference register from the extracted clock arrivals.
read_db $dir/final.odb
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc sdc/$level.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc prefix_of {name} {
  if {[regexp {^([A-Za-z_.]*?)_?[0-9]} $name all prefix] && $prefix ne ""} {
    return $prefix
  }
  return $name
}

# SYNTHESIZED CELLS
set stream [open $dir/1_synth.v]
foreach {all name} [regexp -all -inline -line {^\s*[A-Za-z]\w*\s+\\?([^\s(]+)\s*\(} [read $stream]] {
  set synthesized($name) 1
}
close $stream

# NETLIST QUERIES
# The database escapes brackets in names, synthesis and the timer do not.
proc plain {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  return NULL
}

proc inst_of {term} {
  if {$term eq "NULL" || [$term getTypeName] ne "dbITerm"} {
    return ""
  }
  return [[$term getInst] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc term_xy {term} {
  if {[$term getTypeName] eq "dbITerm"} {
    lassign [$term getAvgXY] found x y
    return [list $x $y]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# Routed length of a net by layer, vias left out.
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  return $lengths
}

proc is_reset_name {name} {
  return [regexp {(^|[._])(rst|reset)} $name]
}

# CELL GROUPS
# A cell is added when synthesis did not write it. Delay cells count as hold
# cells whatever their name, because only hold repair may use them, and it
# also turns port buffers into them.
set cells [open $out/cells.tsv w]
puts $cells [join {cell master area_um2 group prefix} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isFiller] || [string match TAPCELL* $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain_name [plain $name]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set group block
  } elseif {[info exists synthesized($plain_name)]} {
    set group synthesized
  } else {
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set group clock
    } elseif {[string match hold* $name] || [string match HB* $master_name]} {
      set group hold
      set hold($name) 1
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set group repair
      set repair($name) 1
    } else {
      set group other
    }
  }
  set added($name) [expr {$group ni {synthesized block}}]
  puts $cells [join [list $plain_name $master_name [format %.4f $area] $group [prefix_of $plain_name]] \t]
}
close $cells

# HOLD CHAINS
# Hold cells in series form a tree from the first one behind the original
# driver. Its ends are the cells that drive a load or a port, and the tree is
# timed through the outputs of its ends.
proc hold_loads {inst} {
  global hold
  set net [output_net $inst]
  set cells {}
  set loads {}
  if {$net eq "NULL"} {
    return [list $cells $loads]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {[info exists hold([[$term getInst] getName])]} {
      lappend cells [$term getInst]
    } else {
      lappend loads $term
    }
  }
  foreach term [$net getBTerms] {
    lappend loads $term
  }
  return [list $cells $loads]
}

set heads {}
foreach name [array names hold] {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  if {![info exists hold([inst_of [driver_of $input]])]} {
    lappend heads $inst
  }
}

proc clock_pin_of {inst_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Early arrival of the launching edge at a clock pin, less the edge time.
# Latches launch on the edge that opens them, which is the falling one for
# the lockup latches.
proc launch_arrival {pin corner clock edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):"
    set edge_time [sta::time_sta_ui [lindex $waveform 0]]
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\[-0-9.\]+):"
    set edge_time [sta::time_sta_ui [lindex $waveform 1]]
  }
  if {![regexp $pattern $text all early]} {
    return ""
  }
  return [expr {$early - $edge_time}]
}

proc instance_part {name} {
  set at [string last / $name]
  if {$at < 0} {
    return ""
  }
  return [string range $name 0 [expr {$at - 1}]]
}

proc pin_part {name} {
  return [string range $name [expr {[string last / $name] + 1}] end]
}

# Unit: the first two levels of the instance name, or the level itself for
# cells outside every module.
proc unit_of {name} {
  global level
  if {$name eq ""} {
    return -
  }
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return $level
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc fmt {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

# Worst hold path through the chain ends at one corner, with the share of
# the hold cells taken out.
proc time_chain {ends corner} {
  global hold
  set pins [lmap inst $ends {get_pins [$inst getName]/Y}]
  set worst ""
  foreach end [find_timing_paths -path_delay min -through $pins -scenes $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set points [get_property $worst points]
  set start [get_property [lindex $points 0] pin]
  set finish [get_property $worst endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $finish]

  # hold cells and nets on the path
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  set nets [dict create]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
      set term [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    }
    set inst [inst_of $term]
    if {$previous ne "" && $inst ne "" && [info exists hold($inst)] && [lindex $previous 0] eq $inst} {
      set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
      incr hold_count
    }
    set previous [list $inst $arrival]
    set is_driver [expr {[$term getTypeName] eq "dbITerm" ? [$term isOutputSignal] : [$term getIoType] eq "INPUT"}]
    if {$is_driver && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] [list [$term getNet] [expr {$inst ne "" && [info exists hold($inst)]}]]
    }
  }
  set routed 0
  set hold_routed 0
  dict for {name entry} $nets {
    lassign $entry net is_hold
    if {$is_hold} {
      incr hold_routed [routed_length $net]
    } else {
      incr routed [routed_length $net]
    }
  }

  # clocks
  set clock [get_name [get_property $worst startpoint_clock]]
  set start_inst [instance_part $start_name]
  set launch ""
  set launch_net -
  if {$start_inst eq ""} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set clock_pin [clock_pin_of $start_inst]
    if {$clock_pin ne ""} {
      set edge rise
      if {[string match DLL* [get_property [get_cells $start_inst] ref_name]]} {
        set edge fall
      }
      set launch [launch_arrival $clock_pin $corner $clock $edge]
      set launch_net [get_full_name [get_nets -of_objects $clock_pin]]
    }
  }
  set capture [expr {[ps [$worst target_clk_arrival]] - [ps [$worst target_clk_time]]}]
  set capture_net -
  set capture_path [$worst target_clk_path]
  if {$capture_path ne "NULL" && ![get_property [$capture_path pin] is_port]} {
    set capture_net [get_full_name [get_nets -of_objects [$capture_path pin]]]
  }
  set arrival [get_property $worst arrival]
  set data ""
  set skew ""
  if {$launch ne ""} {
    set data [expr {$arrival - $launch}]
    set skew [expr {$capture - $launch}]
  }
  set start_term [sta::sta_to_db_pin $start]
  if {$start_term eq "NULL" || $start_term eq ""} {
    set start_term [sta::sta_to_db_port [get_ports $start_name]]
  }
  set end_term [sta::sta_to_db_pin $finish]
  if {$end_term eq "NULL" || $end_term eq ""} {
    set end_term [sta::sta_to_db_port [get_ports $end_name]]
  }
  lassign [term_xy $start_term] x0 y0
  lassign [term_xy $end_term] x1 y1
  return [dict create slack [get_property $worst slack] start $start_name end $end_name \
    hold_delay $hold_delay hold_count $hold_count launch $launch capture $capture skew $skew \
    data $data margin [ps [$worst margin]] crpr [ps [$worst check_crpr]] \
    launch_net $launch_net capture_net $capture_net \
    distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] routed [um $routed] hold_routed [um $hold_routed]]
}

# PATH TYPE AND MODE
proc end_kind {name} {
  global level
  set inst_name [instance_part $name]
  if {$inst_name eq ""} {
    return port
  }
  set master [[sta::sta_to_db_inst [get_cells $inst_name]] getMaster]
  if {[$master isBlock]} {
    return [expr {$level eq "scb_top" ? "slice" : "macro"}]
  }
  if {[string match DLL* [$master getName]]} {
    return lockup
  }
  if {[is_reset_name $inst_name]} {
    return reset
  }
  return register
}

# A scan hop stays a scan hop when it ends on a reset register.
proc path_type {start end} {
  set start_kind [end_kind $start]
  set end_kind [end_kind $end]
  set kinds [list $start_kind $end_kind]
  if {"lockup" in $kinds} {
    return lockup_hop
  }
  if {[pin_part $end] eq "SI"} {
    return [expr {$start_kind eq "port" ? "input_port" : "scan_hop"}]
  }
  if {"reset" in $kinds || ($start_kind eq "port" && [is_reset_name $start])} {
    return reset
  }
  if {"slice" in $kinds} {
    return slice_port_to_spine
  }
  if {"macro" in $kinds} {
    return macro_pin
  }
  if {$start_kind eq "port"} {
    return input_port
  }
  if {$end_kind eq "port"} {
    return output_port
  }
  if {[unit_of [instance_part $start]] eq [unit_of [instance_part $end]]} {
    return inside_unit
  }
  return between_units
}

proc path_mode {type start end} {
  if {$type eq "reset"} {
    return reset
  }
  if {$type eq "lockup_hop" || [pin_part $end] in {SI SE} || $start in {scan_en scan_mode}} {
    return shift
  }
  return func
}

set chains [open $out/hold_chains.tsv w]
set columns {chain cells area_um2 ends load load_count corner mode type start end start_unit end_unit same_leaf
  distance_um routed_um hold_routed_um}
foreach corner $corners {
  foreach field {slack pre_slack hold_delay hold_count launch capture skew data pre_data margin crpr} {
    lappend columns ${field}_$corner
  }
}
puts $chains [join $columns \t]
set members [open $out/hold_members.tsv w]
puts $members [join {cell chain} \t]

foreach head $heads {
  set queue [list $head]
  set size 0
  set area 0.0
  set ends {}
  set loads {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    incr size
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    puts $members "[plain [$inst getName]]\t[$head getName]"
    lassign [hold_loads $inst] next end_loads
    lappend queue {*}$next
    if {[llength $end_loads]} {
      lappend ends $inst
      lappend loads {*}$end_loads
    }
  }
  set first [lindex $loads 0]
  set load -
  if {$first ne ""} {
    if {[$first getTypeName] eq "dbITerm"} {
      regsub {_ASAP7_75t_\w+$} [[[$first getInst] getMaster] getName] {} load_master
      set load $load_master/[[$first getMTerm] getName]
    } else {
      set load port
    }
  }
  set row [list [$head getName] $size [format %.4f $area] [llength $ends] $load [llength $loads]]
  if {![llength $ends]} {
    puts $chains [join [concat $row [lrepeat [expr {[llength $columns] - [llength $row]}] -]] \t]
    continue
  }

  # The corner that needed the chain is the one with less slack once the
  # hold cells are taken out.
  set timed [dict create]
  set needed ""
  foreach corner $corners {
    set result [time_chain $ends $corner]
    if {![dict size $result]} {
      continue
    }
    dict set result pre_slack [expr {[dict get $result slack] - [dict get $result hold_delay]}]
    set pre_data ""
    if {[dict get $result data] ne ""} {
      set pre_data [expr {[dict get $result data] - [dict get $result hold_delay]}]
    }
    dict set result pre_data $pre_data
    dict set timed $corner $result
    if {$needed eq "" || [dict get $result pre_slack] < [dict get $timed $needed pre_slack]} {
      set needed $corner
    }
  }
  if {$needed eq ""} {
    puts $chains [join [concat $row unconstrained [lrepeat [expr {[llength $columns] - [llength $row] - 1}] -]] \t]
    continue
  }
  set path [dict get $timed $needed]
  set start [dict get $path start]
  set end [dict get $path end]
  set type [path_type $start $end]
  set same_leaf -
  if {[dict get $path launch_net] ne "-" && [dict get $path capture_net] ne "-"} {
    set same_leaf [expr {[dict get $path launch_net] eq [dict get $path capture_net] ? "yes" : "no"}]
  }
  lappend row $needed [path_mode $type $start $end] $type $start $end \
    [unit_of [instance_part $start]] [unit_of [instance_part $end]] $same_leaf \
    [fmt [dict get $path distance]] [fmt [dict get $path routed]] [fmt [dict get $path hold_routed]]
  foreach corner $corners {
    foreach field {slack pre_slack hold_delay hold_count launch capture skew data pre_data margin crpr} {
      if {[dict exists $timed $corner]} {
        set value [dict get $timed $corner $field]
        lappend row [expr {$field eq "hold_count" ? $value : [fmt $value]}]
      } else {
        lappend row -
      }
    }
  }
  puts $chains [join $row \t]
}
close $chains
close $members
puts "hold: [array size hold] cells in [llength $heads] chains"

# REPAIR BUFFERS
# Each added buffer is traced back through added buffers to the driver that
# synthesis wrote, and that driver's net is followed forward through added
# buffers to its real sinks: that is the original, unbuffered net.
proc original_driver {inst} {
  global added
  while 1 {
    set input [[$inst findITerm A] getNet]
    set driver [driver_of $input]
    set name [inst_of $driver]
    if {$name eq "" || !$added($name) || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# Sinks, nets and box of the net behind a driver, cached by driver.
proc original_net {driver} {
  global added original
  set key [$driver getName]
  if {[info exists original($key)]} {
    return $original($key)
  }
  set queue [list [$driver getNet]]
  set nets {}
  set sinks {}
  lassign [term_xy $driver] x_min y_min
  set x_max $x_min
  set y_max $y_min
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    set loads [$net getBTerms]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {$added([$inst getName]) && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      lappend loads $term
    }
    foreach term $loads {
      if {$term eq $driver} {
        continue
      }
      lappend sinks $term
      lassign [term_xy $term] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
  }
  set original($key) [list $nets $sinks [um [expr {$x_max - $x_min + $y_max - $y_min}]]]
  return $original($key)
}

# Whether a net, or one behind added buffers on it, reaches a clock gate's
# enable.
proc reaches_gate_enable {net} {
  global added gate_enable
  set key [$net getName]
  if {[info exists gate_enable($key)]} {
    return $gate_enable($key)
  }
  set found 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$term getMTerm] getName] eq "ENA"} {
      set found 1
      break
    }
    if {$added([$inst getName]) && [regexp {^(BUF|INV|HB)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL" && [reaches_gate_enable $next]} {
        set found 1
        break
      }
    }
  }
  set gate_enable($key) $found
  return $found
}

# Hardened blocks that a route may cross, top only.
set block_boxes {}
if {$level eq "scb_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc crosses_block {nets} {
  global block_boxes
  if {![llength $block_boxes]} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      foreach box $block_boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set high_fanout 32
set long_net_um 100.0
set buffers [open $out/repair_buffers.tsv w]
puts $buffers [join {cell master prefix class driver sinks box_um routed_um layer original_routed_um
  port scan_enable reset gate_enable reaches_block crosses_block} \t]
foreach name [lsort [array names repair]] {
  set inst [$block findInst $name]
  set driver [original_driver $inst]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [original_net $driver] nets sinks box
  set driver_name [plain [$driver getName]]

  set port [expr {[regexp {^(input|output)} $name] ||
    [llength [[[$inst findITerm A] getNet] getBTerms]] || [llength [[output_net $inst] getBTerms]]}]
  set scan_enable [expr {$driver_name eq "scan_en"}]
  set reset [is_reset_name $driver_name]
  set enable_reached [reaches_gate_enable [output_net $inst]]
  set reaches_block 0
  foreach term $sinks {
    if {[$term getTypeName] eq "dbITerm" && [[[$term getInst] getMaster] isBlock]} {
      set reaches_block 1
      break
    }
  }
  set crosses [expr {$level eq "scb_top" ? [crosses_block $nets] : 0}]

  if {$port} {
    set class port
  } elseif {$scan_enable} {
    set class scan_enable
  } elseif {$reset} {
    set class reset
  } elseif {$enable_reached} {
    set class gate_enable
  } elseif {[llength $sinks] > $high_fanout} {
    set class high_fanout
  } elseif {$box > $long_net_um} {
    set class long_net
  } elseif {$level eq "scb_top" && ($reaches_block || $crosses)} {
    set class block
  } else {
    set class other
  }

  set own_net [output_net $inst]
  set layer -
  set most 0
  dict for {name_of_layer length} [layer_lengths $own_net] {
    if {$length > $most} {
      set most $length
      set layer $name_of_layer
    }
  }
  set original_routed 0
  foreach net $nets {
    incr original_routed [routed_length $net]
  }
  puts $buffers [join [list [plain $name] [[$inst getMaster] getName] [prefix_of $name] $class $driver_name \
    [llength $sinks] [fmt $box] [fmt [um [routed_length $own_net]]] $layer [fmt [um $original_routed]] \
    $port $scan_enable $reset $enable_reached $reaches_block $crosses] \t]
}
close $buffers
puts "repair: [array size repair] buffers"

set record [open $out/run.tsv w]
puts $record "level\t$level"
puts $record "layout\t[file normalize $dir]"
puts $record "seconds\t[expr {[clock seconds] - $started}]"
close $record

# Procedures shared by the ECO scripts of both levels. The ECO's gates are
# LVT, like the registers that they feed.
set eco_vt L
set eco_block [ord::get_db_block]
set eco_before [dict create]
set eco_added {}

proc eco_start {start} {
  global build platform eco_block eco_before filler_cells signal_layers clock_layers
  read_db $start
  set eco_block [ord::get_db_block]
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
  }
  read_constraints_after_tree
  file mkdir $build/reports

  # Fill goes, so that its sites are free, and the rows are filled again at
  # the end. Every other cell is locked, so that legalization moves only the
  # new gates, and its master, place and status are kept to find what changed.
  remove_fillers
  foreach inst [$eco_block getInsts] {
    set status [$inst getPlacementStatus]
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # The incremental global route starts from the guides of the routed nets.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  global_route -start_incremental
}

proc find_inst {name} {
  global eco_block
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc qn_net {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no QN net"
  }
  return $net
}

proc inst_at {name} {
  set box [[find_inst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [inst_at $name] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $names]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A new gate at the point given, inputs in the master's pin order, and its
# output net named after it. The netlist must not give a cell and a wire
# the same name.
proc add_gate {name cell inputs at} {
  global eco_block eco_vt eco_added
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$eco_vt]
  if {$master eq "NULL"} {
    error "ECO: no master ${cell}_ASAP7_75t_$eco_vt"
  }
  set inst [odb::dbInst_create $eco_block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $name"
  }
  set pins {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "ECO: $cell has [llength $pins] inputs, $name is given [llength $inputs]"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $eco_block ${name}_out]
  [$inst findITerm $output] connect $net
  lassign $at x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # Legalization keeps a cell out of a region whose group it is not in.
  foreach region [$eco_block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  lappend eco_added $inst
  return $net
}

# A gate on D changes a register only if it is a plain scan flop, whose D is
# its functional input, clocked with no clock gate on the way from the port.
proc check_register {inst} {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    error "ECO: [$inst getName] is a $master, not a plain scan flop"
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      error "ECO: the clock of [$inst getName] passes $cell [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Puts a gate between a register's D pin and its net. The old net comes first.
proc gate_d_input {register cell others} {
  set inst [find_inst $register]
  check_register $inst
  set pin [$inst findITerm D]
  set old [$pin getNet]
  if {$old eq "NULL"} {
    error "ECO: $register has no D net"
  }
  regsub -all {[^A-Za-z0-9]+} [lindex [split $register \$] 0] _ label
  set label [string trimright $label _]
  $pin disconnect
  set net [add_gate eco1_${label}_d $cell [concat [list $old] $others] [inst_at $register]]
  $pin connect $net
}

# The copy of a signal nearest to a point, through the buffers and inverters
# of its tree. Polarity 1 asks for the source's own sense.
proc nearest_copy {source polarity at} {
  lassign $at x y
  set best $source
  set best_distance -1
  set queue [list [list $source 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net sense
    if {$sense == $polarity} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [inst_at [[$iterm getInst] getName]] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        set next $sense
      } elseif {[string match INV* $cell]} {
        set next [expr {1 - $sense}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next]
        }
      }
    }
  }
  return $best
}

proc eco_finish {stage} {
  global build eco_block eco_before eco_added filler_cells tap_master bottom_route_layer top_route_layer

  # PLACEMENT
  global_connect
  detailed_placement
  check_placement
  set moved 0
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_before $name]} {
      continue
    }
    lassign [dict get $eco_before $name] master location status
    $inst setPlacementStatus $status
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
      incr moved
    }
  }

  # ROUTING
  # Every net on a new gate loses its wires and is routed again: the D nets
  # that were split, the fan-in nets that gained a pin and the new nets.
  set changed [dict create]
  foreach inst $eco_added {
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
  puts "ECO: [llength $eco_added] cells added, $moved cells moved, [dict size $changed] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer \
    -output_drc $build/reports/${stage}_drc.rpt
  set violations [count_markers $build/reports/${stage}_drc.rpt]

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
  report_checks -path_delay max -scenes SS -through [get_pins eco1_*/Y] -format full_clock_expanded \
    > $build/reports/${stage}_setup_path.rpt
  report_checks -path_delay min -scenes FF -through [get_pins eco1_*/Y] -format full_clock_expanded \
    > $build/reports/${stage}_hold_path.rpt
  write_stage_report final [list router_violations $violations added_cells [llength $eco_added] \
    moved_cells $moved rerouted_nets [dict size $changed]]
}

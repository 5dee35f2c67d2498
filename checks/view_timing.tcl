source flow/setup.tcl
set side $::env(VIEW_SIDE)
set out $::env(VIEW_OUT)
set mode $::env(VIEW_MODE)

# DESIGN
# The layout side is the routed level with the extracted wires of the
# corner. The view side is the level's Liberty view alone, in a wrapper whose
# ports tie straight to the cell's pins.
set ::clock_tree_built 1
if {$side eq "layout"} {
  read_db $build/final.odb
  read_spef $::env(VIEW_SPEF)
} elseif {$side eq "view"} {
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design ${level}_wrapper
} else {
  error "view_timing: unknown side $side"
}

# CONSTRAINTS
# The hand-off constraints are read on both sides. The wrapper has no
# current_design of the level's name and none of the level's inner pins, so
# commands that name them are left out there and counted in the report. With
# VIEW_DRIVERS=0 both sides leave out the driving cells, which times the view
# from its pins alone.
set drivers [expr {![info exists ::env(VIEW_DRIVERS)] || $::env(VIEW_DRIVERS)}]
set stream [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach command [split $text \n] {
  if {!$drivers && [string match "set_driving_cell *" $command]} {
    continue
  }
  if {$side eq "view" && ([string match "current_design *" $command] || [regexp {\[get_(pins|cells|nets) } $command])} {
    incr dropped
    continue
  }
  lappend kept $command
}
set sdc $out.sdc
set stream [open $sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $sdc
if {[info exists ::env(VIEW_INTEGRATION)] && $::env(VIEW_INTEGRATION) ne ""} {
  set ::scb_instances u_block
  set ::scb_clocks {}
  foreach clock [all_clocks] {
    dict set ::scb_clocks [get_name $clock] [get_name $clock]
  }
  read_sdc $::env(VIEW_INTEGRATION)
}

# PORT SLACK
# Worst setup and hold slack over every path that starts or ends at a port,
# rise and fall together. Clock ports carry no data path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc slack_text {value} {
  if {$value eq "" || [string match -nocase "*inf*" $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set report [open $out w]
puts $report "# level $level side $side mode $mode corner $corner drivers $drivers"
puts $report "# left out $dropped commands that name objects inside the level"
set count 0
set ports {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  lappend ports [list $port input]
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  lappend ports [list $port output]
}
foreach entry $ports {
  lassign $entry name direction
  if {$name in $clock_ports} {
    puts $report [format "%s %s clock clock" $name $direction]
    incr count
    continue
  }
  set port [get_ports $name]
  set setup [slack_text [get_property $port slack_max]]
  set hold [slack_text [get_property $port slack_min]]
  puts $report [format "%s %s %s %s" $name $direction $setup $hold]
  incr count
}

# CLOCK INSERTION
# On the layout, the arrival of each clock at the registers behind the data
# ports: the earliest early, the mean of the midway arrivals and the latest
# late. On the view, the transition at the cell's clock pin, where its clock
# tree arcs are read.
if {$side eq "layout"} {
  set register_pins {}
  foreach entry $ports {
    lassign $entry name direction
    if {$name in $clock_ports || [string match scan_* $name]} {
      continue
    }
    if {$direction eq "input"} {
      set found [get_fanout -from [get_ports $name] -endpoints_only -flat -trace_arcs enabled]
    } else {
      set found [get_fanin -to [get_ports $name] -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $found {
      if {[get_property $pin is_port]} {
        continue
      }
      # Macros and slices keep their own tree behind their clock pin.
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        dict set register_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set head "($clock_name ^) r "
    set early {}
    set late {}
    set middle {}
    dict for {name pin} $register_pins {
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      set at [string first $head $text]
      if {$at < 0} {
        continue
      }
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} {
        error "view_timing: cannot read the arrival at $name"
      }
      lappend early $first
      lappend late $last
      lappend middle [expr {($first + $last) / 2.0}]
    }
    if {[llength $middle]} {
      puts $report [format "# insertion %s layout %.2f %.2f %.2f %d" $clock_name [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$late] [llength $middle]]
    }
  }
} else {
  foreach name $clock_ports {
    set pin [get_pins u_block/$name]
    set slew [get_property $pin slew_max]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set head "($name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} {
      error "view_timing: cannot read the arrival at [get_full_name $pin]"
    }
    puts $report [format "# insertion %s view %.2f %.2f %.2f" $name $slew $first $last]
  }
}

puts $report "# end $count"
close $report
puts "view_timing: $count ports of $level ($side, $mode, $corner) written to $out"

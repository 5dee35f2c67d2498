# SLICE CLOCK LATENCY
# Clock tree path of the slice view at SS, interpolated at the given slew at
# its clk_core pin.
proc slice_view_latency {type {slew 20.0}} {
  set stream [open $::slice_build/scb_slice_SS.lib]
  set library [read $stream]
  close $stream
  set text [string range $library [string first {pin("clk_core")} $library] end]
  set pattern "timing_type : $type;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text all template values]} {
    error "no $type in the slice view"
  }
  set table [string range $library [string first "lu_table_template($template)" $library] end]
  regexp {index_1\("([^"]+)"\)} $table all axis
  set axis [split $axis ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $axis]} {incr i} {
    set low [lindex $axis [expr {$i - 1}]]
    set high [lindex $axis $i]
    if {$slew <= $high || $i == [llength $axis] - 1} {
      set share [expr {($slew - $low) / double($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

# Own latency of the slice at SS, min or max, as its routed run measured it
# from its clock port.
proc slice_own_latency {which} {
  set stream [open $::slice_build/reports/final.rpt]
  set text [read $stream]
  close $stream
  if {![regexp -line "^clock_latency_${which}_SS_ps (\\S+)" $text all latency]} {
    error "no clock latency in the slice report"
  }
  return $latency
}

proc arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text all early late]} {
    error "no arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# TRUNK REPORT
# Place, input and output arrival and input slew of every trunk buffer.
proc write_trunk_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|branch|tap|spine|lockup)(_|$)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set report [open $file w]
  puts $report [format "%-22s %8s %8s %8s %8s %8s" buffer x_um y_um in_ps out_ps slew_ps]
  foreach name [lsort -dictionary $names] {
    lassign [[$block findInst $name] getLocation] x y
    puts $report [format "%-22s %8.2f %8.2f %8.1f %8.1f %8.1f" $name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [lindex [arrival_at [get_pins $name/A] SS] 1] \
      [lindex [arrival_at [get_pins $name/Y] SS] 1] [get_property [get_pins $name/A] slew_max]]
  }
  foreach pin [get_pins u_slice*/clk_core] {
    puts $report [format "%-22s %8s %8s %8.1f" [get_full_name $pin] - - [lindex [arrival_at $pin SS] 1]]
  }
  close $report
}

proc widen {range value} {
  return [list [expr {min([lindex $range 0], $value)}] [expr {max([lindex $range 1], $value)}]]
}

# CLOCK FIGURES
# Late arrivals at SS: the top share to the slice clock pins, the latency of
# the spine flops and of the lockup latches, and the skew between the spine
# flops and the slice registers, once with the latency of the slice views
# and once with that of the routed slice. The lockup latches pass data on
# the falling edge and are left out of the skew.
proc level_clock_figures {stage} {
  global build
  write_trunk_report $build/reports/${stage}_trunk.rpt
  foreach group {slice spine lockup} {
    set range($group) {1e9 0.0}
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_slice* $name] || [get_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    set group spine
    if {[string match lockup_* $name]} {
      set group lockup
    }
    set range($group) [widen $range($group) [lindex [arrival_at $pin SS] 1]]
  }
  foreach pin [get_pins u_slice*/clk_core] {
    set range(slice) [widen $range(slice) [lindex [arrival_at $pin SS] 1]]
  }
  lassign $range(slice) slice_early slice_late
  lassign $range(spine) spine_early spine_late
  lassign $range(lockup) lockup_early lockup_late
  set view_early [expr {$slice_early + [slice_view_latency min_clock_tree_path]}]
  set view_late [expr {$slice_late + [slice_view_latency max_clock_tree_path]}]
  set skew [expr {max($spine_late, $view_late) - min($spine_early, $view_early)}]
  set own_early [expr {$slice_early + [slice_own_latency min]}]
  set own_late [expr {$slice_late + [slice_own_latency max]}]
  set own_skew [expr {max($spine_late, $own_late) - min($spine_early, $own_early)}]
  return [list \
    top_share_min_SS_ps $slice_early top_share_max_SS_ps $slice_late \
    spine_latency_min_SS_ps $spine_early spine_latency_max_SS_ps $spine_late \
    lockup_latency_min_SS_ps $lockup_early lockup_latency_max_SS_ps $lockup_late \
    slice_register_min_SS_ps $view_early slice_register_max_SS_ps $view_late \
    cross_level_skew_SS_ps $skew cross_level_skew_own_SS_ps $own_skew \
    flat_insertion_max_SS_ps [expr {max($spine_late, $slice_late + [slice_own_latency max])}]]
}

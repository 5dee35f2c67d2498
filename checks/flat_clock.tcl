source checks/flat_load.tcl
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set slice_skew_limit $::env(CHECK_SLICE_SKEW_LIMIT)
set level_skew_limit $::env(CHECK_LEVEL_SKEW_LIMIT)
set test_pins {clk_core scan_en scan_mode scan_in* scan_out*}

# CLOCK SINKS
# Late arrival of the rising clk_core edge at the clock pin of every flop and
# macro, with the derates of the SDC.
set arrival [dict create]
set untimed {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  regsub {/[^/]+$} [get_full_name $pin] {} inst
  dict set arrival $inst [list $time [get_full_name $pin]]
}
set missing ""
if {[llength $untimed]} {
  set missing " ([lrange $untimed 0 2])"
}
figure "clock sinks of clk_core [dict size $arrival] with an arrival and [llength $untimed] without$missing,\
  limit 0 without" [expr {[dict size $arrival] > 0 && [llength $untimed] == 0}]

proc spread {names} {
  global arrival
  set low 1e9
  set high -1e9
  set worst ""
  foreach name $names {
    lassign [dict get $arrival $name] time pin
    set low [expr {min($low, $time)}]
    if {$time > $high} {
      set high $time
      set worst $pin
    }
  }
  return [list $low $high $worst]
}

# Instance names of the registers among the given pins, on one side of the
# slice boundary.
proc registers_of {pins prefix inside} {
  global arrival
  set found {}
  foreach pin $pins {
    regsub {/[^/]+$} [get_full_name $pin] {} inst
    if {[dict exists $arrival $inst] && [string match $prefix* $inst] == $inside} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# TOP REGISTERS
set top_sinks {}
foreach inst [dict keys $arrival] {
  if {![string match u_slice* $inst]} {
    lappend top_sinks $inst
  }
}
lassign [spread $top_sinks] low high worst
figure "clock top insertion [ps $high] ps at $worst, over [llength $top_sinks] flops, limit $insertion_limit ps" \
  [expr {[llength $top_sinks] > 0 && $high <= $insertion_limit}]

# SLICES
for {set s 0} {$s < $slice_count} {incr s} {
  set prefix u_slice$s/
  set sinks [lsearch -all -inline -glob [dict keys $arrival] $prefix*]
  set macro_count [llength [lsearch -all -inline -glob [lmap inst $sinks {get_property [get_cells $inst] ref_name}] fakeram*]]
  lassign [spread $sinks] low high worst
  figure "clock u_slice$s insertion [ps $high] ps at $worst, limit $insertion_limit ps" \
    [expr {[llength $sinks] > 0 && $high <= $insertion_limit}]
  figure "clock u_slice$s skew [ps [expr {$high - $low}]] ps over [expr {[llength $sinks] - $macro_count}] flops and\
    $macro_count macros ([ps $low] to [ps $high]), limit $slice_skew_limit ps" \
    [expr {$macro_count == 9 && $high - $low <= $slice_skew_limit}]

  # Registers on both sides of the functional slice pins. The test pins are
  # static or run through lockup latches, so they are left out.
  set inputs {}
  set outputs {}
  foreach pin [get_pins u_slice$s/*] {
    set name [get_name $pin]
    set test 0
    foreach pattern $test_pins {
      if {[string match $pattern $name]} {
        set test 1
      }
    }
    if {$test} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set slice_side [lsort -unique [concat \
    [registers_of [get_fanout -from $inputs -endpoints_only -flat] $prefix 1] \
    [registers_of [get_fanin -to $outputs -startpoints_only -flat] $prefix 1]]]
  set top_side [lsort -unique [concat \
    [registers_of [get_fanin -to $inputs -startpoints_only -flat] $prefix 0] \
    [registers_of [get_fanout -from $outputs -endpoints_only -flat] $prefix 0]]]
  lassign [spread [concat $slice_side $top_side]] low high worst
  lassign [spread $top_side] top_low top_high
  lassign [spread $slice_side] slice_low slice_high
  figure "clock u_slice$s skew across levels [ps [expr {$high - $low}]] ps over [llength $top_side] top registers\
    ([ps $top_low] to [ps $top_high]) and [llength $slice_side] slice port registers ([ps $slice_low] to\
    [ps $slice_high]), [llength $inputs] inputs and [llength $outputs] outputs, limit $level_skew_limit ps" \
    [expr {[llength $top_side] > 0 && [llength $slice_side] > 0 && $high - $low <= $level_skew_limit}]
}

report_clock_skew -digits 1
finish

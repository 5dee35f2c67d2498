source checks/flat_load.tcl
set delay $::env(CHECK_DELAY)
set table_file $::env(CHECK_TABLE)
if {$delay eq "max"} {
  set check setup
} elseif {$delay eq "min"} {
  set check hold
} else {
  puts "unknown path delay '$delay', expected max or min"
  puts "CHECK FAIL"
  exit 1
}

# Worst slack with its start and end point over the paths that the arguments
# select, or nothing where none is timed.
proc worst_path {delay args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# A pin without slack is a fault unless only constants drive it. A floating
# pin is its own only start point, so it counts as a fault too.
proc untimed_pins {pins delay} {
  set open {}
  set tied 0
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      continue
    }
    set sources [get_fanin -to $pin -startpoints_only -flat]
    set fault [expr {[llength $sources] == 0}]
    foreach source $sources {
      if {[get_property $source is_port] || [get_property $source is_register_clock] ||
          [get_full_name $source] eq [get_full_name $pin]} {
        set fault 1
      }
    }
    if {$fault} {
      lappend open [get_name $pin]
    } else {
      incr tied
    }
  }
  return [list $open $tied]
}

set period [get_property [get_clocks clk_core] period]
figure "macro paths $mode $corner $check at a clk_core period of [ps $period] ps, limit 714 ps" \
  [expr {abs($period - 714) < 0.5}]

# MACROS
set rows {}
foreach cell $macros {
  set name [get_full_name $cell]
  if {[regexp {^u_slice(\d+)/u_wordpath\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name all s k]} {
    set role bank$k
  } elseif {[regexp {^u_slice(\d+)/u_context\.u_ram$} $name all s]} {
    set k 8
    set role context
  } else {
    figure "macro $name, unknown place in the slice" 0
    continue
  }
  lappend rows [list [expr {$s * 9 + $k}] $s $role $cell]
}

# PIN GROUPS
# Every input but the clock falls in one group, so a write mask or any other
# control pin lands among the controls. Read data is timed from the clock to
# rd_out, the only arc out of the macro.
set group_names {address write_data controls read_data}
set lines {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row number s role cell
  set name [get_full_name $cell]
  set pins [dict create address {} write_data {} controls {} read_data {}]
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      dict lappend pins read_data $pin
    } elseif {$pin_name eq "clk"} {
      continue
    } elseif {[string match addr_in* $pin_name]} {
      dict lappend pins address $pin
    } elseif {[string match wd_in* $pin_name]} {
      dict lappend pins write_data $pin
    } else {
      dict lappend pins controls $pin
    }
  }

  set summary {}
  set faults {}
  foreach group $group_names {
    set group_pins [dict get $pins $group]
    if {[llength $group_pins] == 0} {
      lappend faults "no $group pins"
      lappend lines [list $number $s $role $name $group missing 0 0 0 - -]
      lappend summary "$group none"
      continue
    }
    lassign [untimed_pins $group_pins $delay] open tied
    set timed [expr {[llength $group_pins] - [llength $open] - $tied}]
    if {[llength $open]} {
      lappend faults "untimed $group pins [lrange $open 0 3]"
    }
    if {$timed == 0 && [llength $open] == 0} {
      # every pin of the group held by a constant, so no path can exist
      lappend lines [list $number $s $role $name $group tied [llength $group_pins] 0 0 - -]
      lappend summary "$group tied"
      continue
    }
    if {$group eq "read_data"} {
      set worst [worst_path $delay -through $group_pins]
    } else {
      set worst [worst_path $delay -to $group_pins]
    }
    if {$worst eq ""} {
      lappend faults "no $group path"
      lappend lines [list $number $s $role $name $group none [llength $group_pins] $timed [llength $open] - -]
      lappend summary "$group none"
      continue
    }
    lassign $worst slack start end
    lappend lines [list $number $s $role $name $group [format %.1f $slack] [llength $group_pins] $timed \
                     [llength $open] $start $end]
    lappend summary "$group [ps $slack] ps"
  }
  set detail ""
  if {[llength $faults]} {
    set detail ", [join $faults {, }]"
  }
  figure "macro $number (slice $s $role) $mode $corner $check [join $summary {, }]$detail,\
    limit every group timed" [expr {[llength $faults] == 0}]
}
figure "macro count [llength $rows], limit 72" [expr {[llength $rows] == 72}]

# SESSION TABLE
# Written whole at the end, so a session that stops early leaves no table.
file mkdir [file dirname $table_file]
set table [open $table_file.part w]
puts $table "# mode $mode corner $corner delay $delay period [ps $period]"
puts $table [join {number slice macro instance group slack pins timed untimed startpoint endpoint} \t]
foreach line $lines {
  puts $table [join $line \t]
}
close $table
file rename -force $table_file.part $table_file
finish

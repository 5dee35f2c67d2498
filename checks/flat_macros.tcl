source checks/flat_load.tcl
set slack_limit $::env(CHECK_SLACK_LIMIT)
set table_file $::env(CHECK_TABLE)

# Worst setup slack and its endpoint over the paths that the arguments
# select, or nothing where none is timed.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# A pin without slack is a fault unless only constants drive it.
proc untimed_pins {pins} {
  set open {}
  set tied 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      continue
    }
    set sources [get_fanin -to $pin -startpoints_only -flat]
    set driven 0
    foreach source $sources {
      if {[get_property $source is_port] || [get_property $source is_register_clock]} {
        set driven 1
      }
    }
    if {$driven} {
      lappend open [get_name $pin]
    } else {
      incr tied
    }
  }
  return [list $open $tied]
}

set period [get_property [get_clocks clk_core] period]
figure "macro paths at a clk_core period of [ps $period] ps, limit 714 ps" [expr {abs($period - 714) < 0.5}]

# MACROS
set rows {}
foreach cell $macros {
  set name [get_full_name $cell]
  if {[regexp {^u_slice(\d+)/u_wordpath\.g_bank\[(\d+)\]\.u_bank\.u_ram$} $name all s k]} {
    set role "bank $k"
  } elseif {[regexp {^u_slice(\d+)/u_context\.u_ram$} $name all s]} {
    set k 8
    set role "context table"
  } else {
    figure "macro $name, unknown place in the slice" 0
    continue
  }
  lappend rows [list [expr {$s * 9 + $k}] $s $role $cell]
}

set table [open $table_file w]
puts $table [format "%-5s %-5s %-13s %-44s %9s %-14s %9s %-64s %s" macro slice role instance \
  input_ps worst_input rd_out_ps worst_rd_out_endpoint unconstrained]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row number s role cell
  set name [get_full_name $cell]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]

  set into [worst_path -to $inputs]
  set out_of [worst_path -through $outputs]
  lassign [untimed_pins $inputs] open_inputs tied_inputs
  lassign [untimed_pins $outputs] open_outputs tied_outputs
  set open [concat $open_inputs $open_outputs]

  if {$into eq "" || $out_of eq ""} {
    figure "macro $number (slice $s $role) has no timed input or output path, limit 0 ps" 0
    puts $table [format "%-5d %-5d %-13s %-44s %9s %-14s %9s %-64s %s" $number $s $role $name - - - - "no path"]
    continue
  }
  lassign $into in_slack in_pin
  lassign $out_of out_slack out_end
  regsub {^.*/} $in_pin {} in_pin
  set ok [expr {min($in_slack, $out_slack) >= $slack_limit && [llength $open] == 0}]
  set timed_inputs [expr {[llength $inputs] - [llength $open_inputs] - $tied_inputs}]
  set timed_outputs [expr {[llength $outputs] - [llength $open_outputs] - $tied_outputs}]
  set detail ""
  if {[llength $open]} {
    set detail ", unconstrained [lrange $open 0 3]"
  }
  figure "macro $number (slice $s $role) inputs [ps $in_slack] ps at $in_pin, rd_out [ps $out_slack] ps,\
    timed $timed_inputs of [llength $inputs] inputs and $timed_outputs of [llength $outputs] outputs$detail,\
    limit $slack_limit ps" $ok
  puts $table [format "%-5d %-5d %-13s %-44s %9.1f %-14s %9.1f %-64s %s" $number $s $role $name \
    $in_slack $in_pin $out_slack $out_end [llength $open]]
}
close $table
figure "macro count [llength $rows], limit 72" [expr {[llength $rows] == 72}]
finish

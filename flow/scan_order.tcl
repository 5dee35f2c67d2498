# SCAN ORDER BY CLOCK ARRIVAL
# The chains are stitched by location before the clock tree exists, so a
# shift hop between two leaves of the tree sees their skew, and where the
# capture clock comes later than the launch the hop needs hold cells. Once
# the tree stands, each chain keeps its flops, its first net and its end,
# and is stitched again: flops sorted into bands of clock arrival at FF,
# latest first, and ordered by location within a band. A hop inside a band
# then sees at most the band's width of skew against it, and a hop from one
# band to the next goes from a later clock to an earlier one.

proc scan_arrival {inst corner} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text all early late]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $late
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Loads of a net, through the buffers and inverter pairs that repair put
# between a flop and the scan input behind it. Returns the scan input pins,
# the other pins that match one of end_patterns, and the cells passed.
proc scan_loads {net end_patterns} {
  set inputs {}
  set ends {}
  set passed {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set pin_name [$inst getName]/[[$pin getMTerm] getName]
      if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan input $pin_name lies behind an odd number of inverters"
        }
        lappend inputs $pin
      } elseif {[matches_any $end_patterns $pin_name]} {
        if {$inverted} {
          error "chain end $pin_name lies behind an odd number of inverters"
        }
        lappend ends $pin
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend passed $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
        }
      }
    }
  }
  return [list $inputs $ends $passed]
}

proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Flops of the chain whose first scan input hangs on net, the net that the
# first one takes, and the pin that ends the chain.
proc trace_chain {net end_patterns} {
  set flops {}
  set first_net ""
  set passed {}
  while {1} {
    lassign [scan_loads $net $end_patterns] inputs ends cells
    set passed [concat $passed $cells]
    if {[llength $inputs] == 1 && [llength $ends] == 0} {
      set pin [lindex $inputs 0]
      if {$first_net eq ""} {
        set first_net [$pin getNet]
      }
      lappend flops [$pin getInst]
      set net [scan_output_net [$pin getInst]]
    } elseif {[llength $inputs] == 0 && [llength $ends] == 1} {
      return [list $flops $first_net [lindex $ends 0] $passed]
    } else {
      error "chain from [$net getName] has [llength $inputs] scan inputs and [llength $ends] ends"
    }
  }
}

# Clock cells above a flop, from the root down to the cell that drives its
# clock pin.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    set path [linsert $path 0 [$driver getName]]
  }
  return $path
}

# Items in bands of arrival, latest first, each band nearest first from x y.
# An item is {key x y arrival}.
proc nearest_in_bands {items width x y} {
  set latest 0.0
  foreach item $items {
    set latest [expr {max($latest, [lindex $item 3])}]
  }
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int(($latest - [lindex $item 3]) / $width)}] $item
  }
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set rest [dict get $bands $band]
    while {[llength $rest]} {
      set best 0
      set best_distance ""
      set index 0
      foreach item $rest {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $item
      lassign [lrange $item 1 2] x y
    }
  }
  return [list $order $x $y]
}

# The flops of a chain in the order of a walk down the clock tree: at each
# clock cell its branches follow one another latest first, so that a hop
# between branches goes from a later clock to an earlier one, and flops on
# one clock net shift among themselves with their whole clock path in common.
proc tree_order {node tree x y width} {
  set items {}
  foreach child [dict get $tree $node children] {
    lappend items [list $child {*}[dict get $tree $child place]]
  }
  lassign [nearest_in_bands $items $width $x $y] items x y
  set order {}
  foreach item $items {
    set child [lindex $item 0]
    if {[dict exists $tree $child flop]} {
      lappend order [dict get $tree $child flop]
    } else {
      lassign [tree_order $child $tree $x $y $width] part x y
      set order [concat $order $part]
    }
  }
  return [list $order $x $y]
}

proc arrival_order {flops arrivals width not_last end_pin} {
  # Tree of the chain's flops: every node knows its children, and the
  # centre and latest arrival of the flops beneath it.
  set tree [dict create root [dict create children {}]]
  foreach inst $flops {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set arrival [dict get $arrivals $name]
    set parent root
    foreach node [concat [clock_path $inst] [list "flop:$name"]] {
      if {![dict exists $tree $node]} {
        dict set tree $node [dict create children {} sum_x 0 sum_y 0 count 0 arrival 0.0]
        dict set tree $parent children [concat [dict get $tree $parent children] [list $node]]
      }
      dict set tree $node sum_x [expr {[dict get $tree $node sum_x] + $x}]
      dict set tree $node sum_y [expr {[dict get $tree $node sum_y] + $y}]
      dict set tree $node count [expr {[dict get $tree $node count] + 1}]
      dict set tree $node arrival [expr {max([dict get $tree $node arrival], $arrival)}]
      set parent $node
    }
    dict set tree "flop:$name" flop $inst
  }
  foreach node [dict keys $tree] {
    if {$node eq "root"} {
      continue
    }
    set count [dict get $tree $node count]
    dict set tree $node place [list [expr {[dict get $tree $node sum_x] / $count}] \
      [expr {[dict get $tree $node sum_y] / $count}] [dict get $tree $node arrival]]
  }
  set order [lindex [tree_order root $tree 0 0 $width] 0]

  # The chain ends on the flop nearest its end pin: at the top that pin is a
  # lockup latch, whose path from the last flop has half a period.
  set end_box [$end_pin getBBox]
  set nearest 0
  set nearest_distance ""
  set index 0
  foreach inst $order {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$end_box xMin]) + abs([$box yMin] - [$end_box yMin])}]
    if {![string match $not_last [$inst getName]] && ($nearest_distance eq "" || $distance < $nearest_distance)} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]

  # A chain may not end on a synchronizer's first stage.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $not_last [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  return $order
}

# Buffers and inverters left without a load after the chains moved.
proc remove_idle_buffers {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}

# Stitches every chain that starts on one of start_nets again, in order of
# clock arrival at corner, and returns each chain's length, first and last
# flop. end_patterns match the pins that end the chains. Every arrival is
# read before the first edit, since each edit would time the design again.
proc order_chains_by_clock {start_nets end_patterns corner width not_last} {
  set chains {}
  set passed {}
  set arrivals [dict create]
  foreach net $start_nets {
    lassign [trace_chain $net $end_patterns] flops first_net end_pin cells
    lappend chains [list $net $flops $first_net $end_pin]
    set passed [concat $passed $cells]
    foreach inst $flops {
      dict set arrivals [$inst getName] [scan_arrival $inst $corner]
    }
  }

  set summary {}
  set hops 0
  set crossings 0
  set adverse 0
  foreach chain $chains {
    lassign $chain net flops first_net end_pin
    if {[llength $flops] == 0} {
      lappend summary [list [$net getName] 0 - -]
      continue
    }
    set order [arrival_order $flops $arrivals $width $not_last $end_pin]
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set previous $first_net
    set previous_arrival ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
      set arrival [dict get $arrivals [$inst getName]]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_arrival ne ""} {
        incr hops
        if {$leaf ne $previous_leaf} {
          incr crossings
        }
        if {$arrival > $previous_arrival + $width} {
          incr adverse
        }
      }
      set previous_arrival $arrival
      set previous_leaf $leaf
    }
    $end_pin disconnect
    $end_pin connect $previous
    lappend summary [list [$net getName] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  puts "scan order: $hops hops, $crossings between clock nets, $adverse with a capture clock over $width ps later than the launch"
  puts "scan order: [remove_idle_buffers [lsort -unique $passed]] buffers without a load removed"
  return $summary
}

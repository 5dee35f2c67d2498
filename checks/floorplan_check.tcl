set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $block_masters {
  read_lef [dict get $block_views $master lef]
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checked 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc read_record {file} {
  set values [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) (.+)$} $line all key value] && $key ne "channel"} {
      dict set values $key $value
    }
  }
  close $channel
  return $values
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name all number]} {
    error "unknown layer $name"
  }
  return $number
}

proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

# Rows are cut around macros, so the core is taken from the die and its margin.
set die [$block getDieArea]
set margin [expr {int(round($core_space * $dbu))}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
           [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# PIN SIDES
proc pin_side {port} {
  global die_lx die_ly die_ux die_uy
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == $die_uy} { return north }
  if {[$box yMin] == $die_ly} { return south }
  if {[$box xMin] == $die_lx} { return west }
  if {[$box xMax] == $die_ux} { return east }
  return inside
}

proc pin_x {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_layer {port} {
  set box [[lindex [$port getBPins] 0] getBoxes]
  return [[[lindex $box 0] getTechLayer] getName]
}

proc ports_matching {patterns} {
  global block
  set found {}
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

proc check_side {name patterns side} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach port $ports {
    if {[pin_side $port] ne $side} {
      lappend wrong "[$port getName]:[pin_side $port]"
    }
  }
  verdict "pins $name" [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
    "[llength $ports] on the $side edge, wrong: [lrange $wrong 0 4]"
}

# ROUTING LAYERS
set top_layer [layer_number [lindex [split $signal_layers -] 1]]
set high_pins {}
foreach port [ports_matching *] {
  if {[llength [$port getBPins]] && [layer_number [pin_layer $port]] > $top_layer} {
    lappend high_pins [$port getName]
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > $top_layer} {
        incr high_wires
      }
    }
  }
}
verdict "routing layers" [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "signals up to M$top_layer: [llength $high_pins] pins and $high_wires wires above"

# UTILIZATION
set cell_area 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {$cell_area / $core_area}]

if {$level eq "scb_slice"} {
  set record [read_record $build/floorplan.txt]
  set planned [dict get $record planned_utilization]
  verdict "planned utilization" [expr {$planned >= 0.62 && $planned <= 0.64}] \
    [format "%.1f%% after repair, target 62 to 64%%" [expr {100 * $planned}]]
  verdict "placed utilization" [expr {$placed_utilization <= 0.64}] \
    [format "%.1f%% of %.0f um2 before the tree, at most 64%%" [expr {100 * $placed_utilization}] $core_area]

  set ratio [expr {double([$core dx]) / [$core dy]}]
  verdict "outline" [expr {abs($ratio - 1.5) < 0.015}] \
    [format "core %.2f x %.2f um, %.3f to 1" [um [$core dx]] [um [$core dy]] $ratio]

  # MACROS
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks [list $inst [[$inst getBBox] xMin]]
    }
  }
  set banks [lsort -integer -index 1 $banks]
  set row_ok [expr {[llength $banks] == 8}]
  set detail {}
  foreach item $banks position {0 1 2 3 4 5 6 7} {
    set inst [lindex $item 0]
    set expected [expr {$position % 2 ? "R0" : "MY"}]
    set orient [$inst getOrient]
    # A bank may stand up to one M4 track pitch (48 nm) above the core edge,
    # where the floorplan lifts it to put its pins on the tracks.
    set lift [expr {[[$inst getBBox] yMin] - [$core yMin]}]
    if {$orient ne $expected || $lift < 0 || $lift >= 48 * $dbu / 1000} {
      set row_ok 0
    }
    lappend detail $orient
  }
  verdict "bank row" $row_ok "south edge, west to east: $detail"

  set table [lindex [lsearch -all -inline -index 0 [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] $table_master] 0 1]
  set table_ok 0
  if {$table ne ""} {
    set box [$table getBBox]
    set table_ok [expr {[$table getOrient] eq "MY" && [$box xMin] == [$core xMin] &&
                        [um [expr {[$core yMax] - [$box yMax]}]] < 1.0}]
    set detail "[$table getOrient] at [um [$box xMin]] [um [$box yMin]]"
  } else {
    set detail "missing"
  }
  verdict "context table" $table_ok "$detail, north-west corner, pins east"

  # KEEP-OUTS
  set channels_ok [expr {[llength $banks] == 8}]
  set widths {}
  for {set pair 0} {$pair < 4 && $channels_ok} {incr pair} {
    set left [[lindex $banks [expr {2 * $pair}] 0] getBBox]
    set right [[lindex $banks [expr {2 * $pair + 1}] 0] getBBox]
    set width [um [expr {[$right xMin] - [$left xMax]}]]
    lappend widths [format %.2f $width]
    set covered 0
    foreach blockage [$block getBlockages] {
      set region [$blockage getBBox]
      if {[$region xMin] <= [$left xMax] && [$region xMax] >= [$right xMin] &&
          [$region yMin] <= [$left yMin] && [$region yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    if {$width < $min_channel || !$covered} {
      set channels_ok 0
    }
  }
  verdict "bank channels" $channels_ok "widths $widths um, at least $min_channel, each under a blockage"

  # PINS
  check_side signals * north
  set centre [expr {($die_lx + $die_ux) / 2}]
  set clock [$block findBTerm clk_core]
  verdict "clock pin" [expr {$clock ne "NULL" && abs([um [expr {[pin_x $clock] - $centre}]]) < 5.0}] \
    "clk_core within 5 um of the edge centre"
  set previous -1
  set order_ok 1
  set order {}
  foreach {group patterns} $pin_groups {
    set xs [lmap port [ports_matching $patterns] {pin_x $port}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low < $previous} {
      set order_ok 0
    }
    set previous $high
    lappend order $group
  }
  verdict "pin order" $order_ok "west to east: $order"
} else {
  # TOP ARRANGEMENT
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scb_slice"} {
      dict set slices [$inst getName] $inst
    }
  }
  set arrangement_ok [expr {[dict size $slices] == 8}]
  set detail {}
  for {set s 0} {$s < 8 && $arrangement_ok} {incr s} {
    set inst [dict get $slices u_slice$s]
    set expected [expr {$s < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      set arrangement_ok 0
    }
    lappend detail "u_slice$s [$inst getOrient]"
  }
  verdict "slice arrangement" $arrangement_ok $detail

  set gaps {}
  set gaps_ok $arrangement_ok
  for {set s 0} {$s < 8 && $gaps_ok} {incr s} {
    if {$s % 4 == 3} {
      continue
    }
    set left [[dict get $slices u_slice$s] getBBox]
    set right [[dict get $slices u_slice[expr {$s + 1}]] getBBox]
    set gap [um [expr {[$right xMin] - [$left xMax]}]]
    lappend gaps [format %.2f $gap]
    if {$gap > $max_channel || $gap < 0} {
      set gaps_ok 0
    }
  }
  verdict "slice channels" $gaps_ok "widths $gaps um, at most $max_channel"

  set spine_ok $arrangement_ok
  set spine_detail ""
  if {$arrangement_ok} {
    set north_box [[dict get $slices u_slice4] getBBox]
    set south_box [[dict get $slices u_slice0] getBBox]
    set spine [um [expr {[$north_box yMin] - [$south_box yMax]}]]
    set spine_ok [expr {abs($spine - $spine_height) < 0.5}]
    set spine_detail [format "spine %.2f um, die %.2f x %.2f um" $spine [um [$die dx]] [um [$die dy]]]
  }
  verdict "spine" $spine_ok $spine_detail
  verdict "placed utilization" [expr {$placed_utilization <= 0.95}] \
    [format "%.1f%% of the core" [expr {100 * $placed_utilization}]]

  check_side ingress {ing*} west
  check_side decoder {dec*} east
  check_side south {rp_* slot_strobe scan_* clk_reg rst_*} south
  set clock [$block findBTerm clk_core]
  verdict "clock pin" [expr {$clock ne "NULL" && [pin_side $clock] eq "south" &&
                             [um [expr {[pin_x $clock] - $die_lx}]] < 20.0}] "clk_core at the south-west corner"
}

# SCAN CHAINS
# Each chain is traced from its scan input through the SI and QN pins.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Repair may put buffer and inverter trees between two flops of a chain, so
# the search follows them breadth first.
proc tree_nets {net} {
  set queue [list $net]
  set seen [dict create $net 1]
  set index 0
  while {$index < [llength $queue] && $index < 5000} {
    set current [lindex $queue $index]
    incr index
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $queue
}

proc next_scan_flop {net} {
  foreach current [tree_nets $net] {
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# A chain reaches its scan output only through an AND whose other input is
# scan_mode, so that the port is held low outside test.
set scan_mode_nets [tree_nets [[$block findBTerm scan_mode] getNet]]

proc reaches_port {net port} {
  global scan_mode_nets
  foreach current [tree_nets $net] {
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match AND2* [[$inst getMaster] getName]]} {
        continue
      }
      set other [$inst findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]]
      if {[lsearch -exact $scan_mode_nets [$other getNet]] < 0} {
        continue
      }
      set gated [[$inst findITerm Y] getNet]
      if {$gated ne "NULL" && [lsearch -exact [tree_nets $gated] [$port getNet]] >= 0} {
        return 1
      }
    }
  }
  return 0
}

# Slice chain lengths, as the slice stitching recorded them, stand in for the
# part of a top chain that runs inside a slice.
set slice_lengths [dict create]
if {$level eq "scb_top"} {
  set channel [open $slice_chain_record]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\d+) } $line all chain length]} {
      dict set slice_lengths $chain $length
    }
  }
  close $channel
}

proc slice_entry {net} {
  foreach current [tree_nets $net] {
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] eq "scb_slice" && [regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] all chain]} {
        return [list $inst $chain]
      }
    }
  }
  return ""
}

proc lockup_output {net} {
  foreach current [tree_nets $net] {
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[string match DLL* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "D"} {
        return [[$inst findITerm Q] getNet]
      }
    }
  }
  return "NULL"
}

set lengths [dict create]
set traced 0
set chain_problems {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set port [$block findBTerm [format "%s\[%d\]" $scan_in_port $c]]
  set length 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set last ""
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop ne ""} {
      set last [$flop getName]
      incr length
      incr traced
      set net [[$flop findITerm QN] getNet]
      if {$length > $scan_flops} {
        lappend chain_problems "chain $c loops"
        break
      }
      continue
    }
    if {$level ne "scb_top"} {
      break
    }
    set latched [lockup_output $net]
    set entry [expr {$latched eq "NULL" ? "" : [slice_entry $latched]}]
    if {$entry eq ""} {
      break
    }
    lassign $entry slice slice_chain
    if {![dict exists $slice_lengths $slice_chain]} {
      lappend chain_problems "no record of slice chain $slice_chain"
      break
    }
    incr length [dict get $slice_lengths $slice_chain]
    set last ""
    set net [[$slice findITerm [format "%s\[%d\]" $scan_out_port $slice_chain]] getNet]
    break
  }
  set out_port [$block findBTerm [format "%s\[%d\]" $scan_out_port $c]]
  if {$out_port eq "NULL" || $net eq "NULL" || ![reaches_port $net $out_port]} {
    lappend chain_problems "chain $c does not reach $scan_out_port through its gate"
  }
  if {$last ne "" && [string match $scan_not_last $last]} {
    lappend chain_problems "chain $c ends on $last"
  }
  dict set lengths $c $length
}

# Chains are held within the balance limit in groups: the slice's own ten, or
# at the top the ten that run through each slice.
set group_size [expr {$level eq "scb_top" ? ($scan_chains - 1) / 8 : $scan_chains}]
set unbalanced {}
set all_lengths [dict values $lengths]
set longest [tcl::mathfunc::max {*}$all_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
for {set first 0} {$first + $group_size <= $scan_chains} {incr first $group_size} {
  set group {}
  for {set c $first} {$c < $first + $group_size} {incr c} {
    lappend group [dict get $lengths $c]
  }
  set low [tcl::mathfunc::min {*}$group]
  set high [tcl::mathfunc::max {*}$group]
  if {$low == 0 || $high > (1 + $scan_balance) * $low} {
    lappend unbalanced "$first..[expr {$first + $group_size - 1}]: $low to $high"
  }
}
verdict "scan chains" [expr {[llength $chain_problems] == 0 && [llength $unbalanced] == 0 &&
                             $traced == $scan_flops && $longest <= $scan_chain_limit}] \
  "$traced of $scan_flops flops, lengths $shortest to $longest, limit $scan_chain_limit; [lrange $chain_problems 0 2] [lrange $unbalanced 0 2]"

puts "$checked checks, $failures failed"
if {$failures > 0 || $checked == 0} {
  exit 1
}

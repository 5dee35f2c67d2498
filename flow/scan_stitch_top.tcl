source flow/setup.tcl
load_stage 3_1_place_gp

set block [ord::get_db_block]
set db [ord::get_db]

proc bit_name {port index} {
  return [format "%s\[%d\]" $port $index]
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$root eq "clk_core"} {
    lappend core_flops $item
  } elseif {$root eq "clk_reg"} {
    lappend register_flops $item
  } else {
    error "[$inst getName] has no clock port behind it"
  }
}
puts "scan: [llength $core_flops] clk_core and [llength $register_flops] clk_reg flops"

# PREFIXES BY LOCATION
# Each column of the spine feeds the chains of its two slices: the south half
# of its flops the south slice and the north half the north slice.
set core_clock [$block findNet clk_core]
set slice_chains [expr {($scan_chains - 1) / 8}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
set prefixes [dict create]
for {set column 0} {$column < 4} {incr column} {
  set group [lrange $by_x [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  set group [lsort -integer -index 2 $group]
  set half [expr {[llength $group] / 2}]
  foreach s [list $column [expr {$column + 4}]] part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
    set part [lsort -integer -index 1 $part]
    for {set c 0} {$c < $slice_chains} {incr c} {
      set first [expr {$c * [llength $part] / $slice_chains}]
      set last [expr {($c + 1) * [llength $part] / $slice_chains - 1}]
      dict set prefixes [expr {$s * $slice_chains + $c}] [list $s $c [lrange $part $first $last]]
    }
  }
}

set record [open $build/scan_chains.txt w]
puts $record "# written by flow/scan_stitch_top.tcl"
puts $record "# chain top_flops slice slice_chain"

# SLICE CHAINS
# Top flops, then a lockup latch on the top side of the slice boundary, which
# holds the last top bit through the high phase while the slice clock arrives
# later.
dict for {chain entry} $prefixes {
  lassign $entry s c flops
  set slice [$block findInst u_slice$s]
  set slice_pin [$slice findITerm [bit_name $scan_in_port $c]]
  set previous [$slice_pin getNet]
  $slice_pin disconnect
  foreach item $flops {
    set inst [lindex $item 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $block $inst]
  }
  set latch [odb::dbInst_create $block $latch_master lockup_$chain]
  set anchor [lindex $flops end 0]
  set location [$anchor getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $core_clock
  set latch_net [odb::dbNet_create $block lockup_${chain}_q]
  [$latch findITerm Q] connect $latch_net
  $slice_pin connect $latch_net
  puts $record "$chain [llength $flops] u_slice$s $c"
}

# CLK_REG CHAIN
# Its last flop may not be a synchronizer's first stage, where the scan
# output would sample an asynchronous value.
set chain [expr {$scan_chains - 1}]
set previous [[$block findBTerm [bit_name $scan_in_port $chain]] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block [bit_name $scan_in_port $chain]]
  [$block findBTerm [bit_name $scan_in_port $chain]] connect $previous
}
set order [lsort -integer -index 1 $register_flops]
set last [expr {[llength $order] - 1}]
for {set i $last} {$i > 0} {incr i -1} {
  if {![string match $scan_not_last [[lindex $order $i 0] getName]]} {
    break
  }
}
if {$i < $last} {
  set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}
foreach item $order {
  set inst [lindex $item 0]
  set scan_pin [$inst findITerm SI]
  $scan_pin disconnect
  $scan_pin connect $previous
  set previous [output_net $block $inst]
}
puts $record "$chain [llength $register_flops] - -"
close $record

# CHAIN ENDS
# Every scan output leaves through an AND with scan_mode, so that outside test
# it is constant low and no functional path reaches the port. The slice chains
# are gated between the slice's scan_out pin and the top port, next to the
# pin, and the clk_reg chain next to its last flop.
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

proc gate_scan_out {block chain chain_end x y} {
  global scan_out_port scan_out_gate_master scan_mode_net
  set port_name [bit_name $scan_out_port $chain]
  set out_port [$block findBTerm $port_name]
  set old_net [$out_port getNet]
  $out_port disconnect

  # The port keeps a net of its own name, and the net that carried it before
  # is renamed. The netlist writer renames an inner net that shares a port's
  # name, and the parasitics would then no longer match the netlist.
  if {$old_net ne "NULL"} {
    $old_net rename scan_chain_end_$chain
  }
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block $port_name]
  if {$gated eq "NULL"} {
    error "a net named $port_name is still in the design"
  }
  [$gate findITerm Y] connect $gated
  $out_port connect $gated
}

set gate_height [$scan_out_gate_master getHeight]
dict for {chain entry} $prefixes {
  lassign $entry s c
  set slice [$block findInst u_slice$s]
  set slice_pin [$slice findITerm [bit_name $scan_out_port $c]]
  set outline [$slice getBBox]
  set pin_box [$slice_pin getBBox]
  if {[$pin_box yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
    set y [$outline yMax]
  } else {
    set y [expr {[$outline yMin] - $gate_height}]
  }
  gate_scan_out $block $chain [$slice_pin getNet] [$pin_box xMin] $y
}
set location [[lindex $order end 0] getLocation]
gate_scan_out $block [expr {$scan_chains - 1}] $previous [lindex $location 0] [lindex $location 1]

# TIE-OFF CLEANUP
puts "removed [remove_dead_ties] tie-off cells"

save_stage 3_2_scan_stitch

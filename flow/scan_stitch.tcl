source flow/setup.tcl
load_stage 3_1_place_gp

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bit_name {port index} {
  return [format "%s\[%d\]" $port $index]
}

proc port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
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

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
puts "scan: $flop_count flops in $scan_chains chains of up to $chain_length"
if {$chain_length > $scan_chain_limit} {
  error "chains of $chain_length flops exceed $scan_chain_limit"
}

# Columns of equal count, west to east, in the order of the scan ports.
set by_x [lsort -integer -index 1 $flops]
set columns {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set first [expr {$c * $flop_count / $scan_chains}]
  set last [expr {($c + 1) * $flop_count / $scan_chains - 1}]
  lappend columns [lrange $by_x $first $last]
}

set ports_by_x {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set pin [lindex [[$block findBTerm [bit_name $scan_in_port $c]] getBPins] 0]
  lappend ports_by_x [list $c [[$pin getBBox] xMin]]
}
set ports_by_x [lsort -integer -index 1 $ports_by_x]

# ORDER WITHIN A COLUMN
# Down the west half and back up the east half, in bands of one row pair, so
# that both ends of a chain lie near the pin edge.
set band [expr {int(2 * 0.27 * $dbu)}]
proc snake {cells band descending} {
  set keyed {}
  foreach cell $cells {
    set row [expr {[lindex $cell 2] / $band}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set x [lindex $cell 1]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $cell]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [port_net $block scan_mode]

set record [open $build/scan_chains.txt w]
puts $record "# written by flow/scan_stitch.tcl"
puts $record "# chain flops first last"
foreach column $columns port $ports_by_x {
  set chain [lindex $port 0]
  set column [lsort -integer -index 1 $column]
  set half [expr {[llength $column] / 2}]
  set order [concat [snake [lrange $column 0 [expr {$half - 1}]] $band 1] \
                    [snake [lrange $column $half end] $band 0]]

  # A chain may not end on a synchronizer's first stage, where the scan
  # output would sample an asynchronous value.
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $scan_not_last [[lindex $order $i 0] getName]]} {
      break
    }
  }
  if {$i < $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  # STITCH
  set previous [port_net $block [bit_name $scan_in_port $chain]]
  foreach item $order {
    set inst [lindex $item 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $block $inst]
  }

  # CHAIN END
  # The chain leaves through an AND with scan_mode, so that outside test the
  # scan output is constant low and no functional path reaches the port. The
  # RTL tie-off that drove the port is removed below.
  set out_port [$block findBTerm [bit_name $scan_out_port $chain]]
  $out_port disconnect
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
  set location [[lindex $order end 0] getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_y]
  [$gate findITerm Y] connect $gated
  $out_port connect $gated

  puts $record "$chain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
  puts "chain $chain: [llength $order] flops"
}
close $record

# TIE-OFF CLEANUP
puts "removed [remove_dead_ties] tie-off cells"

save_stage 3_2_scan_stitch

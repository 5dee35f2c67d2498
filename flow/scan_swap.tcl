source flow/setup.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port in $level"
}

# SWAP
# DFFHQNxN and SDFHxN both drive QN only, so the stored value keeps its
# polarity and no output logic changes.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name all drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set inst_name [$inst getName]
  set parent [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$parent ne "NULL"} {
    $parent addInst $scan_inst
  }
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept without a scan twin"
if {$kept > 0} {
  error "$kept flops have no scan twin"
}

# CLOCK GATES
# Synthesis ties each gate's test enable low; scan_en holds every gate open
# while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}
puts "clock gates: $gates joined to $scan_enable_port"

global_connect
save_stage 2_3_scan_swap

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set slice_netlist $::env(CHECK_SLICE_NETLIST)
set slice_spef $::env(CHECK_SLICE_SPEF)
set top_netlist $::env(CHECK_TOP_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set slice_count 8
set macro_masters {fakeram_256x64 fakeram7_128x64}

set failures 0
set figures 0

proc figure {text ok} {
  global failures figures
  incr figures
  if {$ok} {
    puts "$text  PASS"
  } else {
    puts "$text  FAIL"
    incr failures
  }
}

proc finish {} {
  global failures figures
  if {$failures == 0 && $figures > 0} {
    puts "CHECK PASS"
    exit 0
  }
  puts "CHECK FAIL"
  exit 1
}

proc ps {value} {
  return [format %.1f $value]
}

foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef] {
  if {![file readable $file]} {
    puts "cannot read $file"
    puts "CHECK FAIL"
    exit 1
  }
}

# LIBRARIES
# The cell libraries come first, so that times are in ps. The SRAM views are
# typical only and serve both corners, with the derate that the SDC puts on
# them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier scb_top

set slice_cells {}
for {set s 0} {$s < $slice_count} {incr s} {
  lappend slice_cells [llength [get_cells -quiet u_slice$s/*]]
}
set macros [get_cells -hier -quiet -filter "ref_name =~ fakeram*"]
set linked [expr {[lindex $slice_cells 0] > 0 && [llength [lsort -unique $slice_cells]] == 1 &&
                  [llength $macros] == $slice_count * 9}]
figure "flat $mode $corner linked [llength $slice_cells] slices of [lindex $slice_cells 0] cells and\
  [llength $macros] macros, limit 8 equal slices and 72 macros" $linked

# PARASITICS
# Every SPEF entry must land on the netlist. The reader only warns about a net
# or pin that it cannot find, so its messages are counted here.
with_output_to_variable spef_messages {
  read_spef $top_spef
  for {set s 0} {$s < $slice_count} {incr s} {
    read_spef -path u_slice$s $slice_spef
  }
}
set unmatched [regexp -all -nocase -line {^.*warning.*$} $spef_messages]
puts [string trim $spef_messages]

# A driver whose net has no load has no SPEF entry, so only loaded nets count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listed [split $annotation \n]
if {[llength $listed] > 1000} {
  set unannotated [llength $listed]
  set listed {}
}
foreach line $listed {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "unparsed annotation line: $line"
    incr unannotated
    continue
  }
  if {[catch {get_nets -quiet -of_objects $pin} net] ||
      [catch {get_pins -quiet -of_objects $net -filter "direction == input"} loads]} {
    puts "cannot follow the net of $name"
    incr unannotated
    continue
  }
  if {[llength $loads] > 0} {
    if {$unannotated < 10} {
      puts "no parasitics on the loaded net of $name"
    }
    incr unannotated
  }
}
figure "flat $mode $corner parasitics: SPEF entries not matched $unmatched, loaded nets without parasitics\
  $unannotated, limit 0" [expr {$unmatched == 0 && $unannotated == 0}]

# CONSTRAINTS
# The port budgets of the SDC count from the mean arrival of the clock tree,
# which it measures only once it knows that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC_DIR)/scb_top_$mode.sdc
set_propagated_clock [all_clocks]

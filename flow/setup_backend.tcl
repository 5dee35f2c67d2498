set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# From the clock tree on, setup and hold are repaired at SS and FF together.
# The corners must be named before the first library is read.
set corners {SS FF}
define_corners {*}$corners

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
  }
}
set_dont_use {*DFFHQx4_ASAP7* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# BLOCKS
# The macros have a typical view only, which serves both corners. A hardened
# block has a view for each corner.
foreach master $block_masters {
  read_lef [dict get $block_views $master lef]
  foreach corner $corners {
    set view [dict get $block_views $master lib]
    if {[dict exists $block_views $master lib_$corner]} {
      set view [dict get $block_views $master lib_$corner]
    }
    read_liberty -corner $corner $view
  }
}

# Further options of hold repair, which the tool's settings may give.
set hold_repair_args {}

proc load_stage {name} {
  global build platform
  read_db $build/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl

  # settings of the place-and-route tool from the make include
  if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "saved $build/$name.odb"
}

# Constraints again once the tree stands, so that the port budgets count
# from the mean arrival at the registers.
proc read_constraints_after_tree {} {
  global platform clock_wire_layer
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Extraction reaches the timer only through a SPEF file.
proc time_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
  read_constraints_after_tree
}

# STAGE REPORT
# One figure a line, in ps and um, for the run table.
proc worst_slack_at {corner min_max} {
  set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Markers in a report of the router or of the congestion map. Each marker
# starts with its violation type. A report that is not there stops the stage,
# since a router that wrote none has not shown a clean result.
proc count_markers {file} {
  if {![file readable $file]} {
    error "marker report $file is missing or unreadable"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Global route writes its congestion report only when congestion remains, so
# a route without a report has none. The report is removed before each route,
# so that one left by an earlier run is never read as this run's.
proc route_overflow {file} {
  if {[file exists $file]} {
    return [count_markers $file]
  }
  return 0
}

proc write_stage_report {stage {extra {}}} {
  global build corners tap_master
  file mkdir $build/reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $build/reports/$stage.rpt w]

  foreach corner $corners {
    puts $report [format "setup_wns_%s_ps %.1f" $corner [worst_slack_at $corner max]]
    puts $report [format "hold_wns_%s_ps %.1f" $corner [worst_slack_at $corner min]]
  }
  puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

  # Cells leave out taps, fill and macros.
  array set threshold {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || $name eq $tap_master} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name all vt]} {
      incr threshold($vt)
    }
  }
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  puts $report [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $threshold(SL) / $cells}]]

  if {[llength [get_clocks -quiet *]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
    foreach {name value} [clock_figures SS] {
      puts $report [format "%s %.1f" $name $value]
    }
  }
  if {[llength [info procs level_clock_figures]]} {
    foreach {name value} [level_clock_figures $stage] {
      puts $report [format "%s %.1f" $name $value]
    }
  }
  foreach {name value} $extra {
    puts $report "$name $value"
  }
  close $report
  puts [exec cat $build/reports/$stage.rpt]
}

# Latency of the rising clock at the register and macro clock pins, with
# derates, as report_clock_latency gives it.
proc clock_figures {corner} {
  with_output_to_variable text {report_clock_latency -scenes $corner}
  regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} $text all earliest latest
  set figures [list clock_latency_min_${corner}_ps $earliest clock_latency_max_${corner}_ps $latest \
                 clock_spread_${corner}_ps [expr {$latest - $earliest}]]
  set macro_times {}
  foreach inst [get_cells -hier -filter "ref_name =~ fakeram*"] {
    set pin [get_pins [get_full_name $inst]/clk]
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $arrival all early late]} {
      lappend macro_times $early $late
    }
  }
  if {[llength $macro_times]} {
    set macro_times [lsort -real $macro_times]
    lappend figures macro_clock_min_${corner}_ps [lindex $macro_times 0] \
      macro_clock_max_${corner}_ps [lindex $macro_times end]
  }
  return $figures
}

# Procedures of the level's own back end.
if {[file exists flow/${level}_backend.tcl]} {
  source flow/${level}_backend.tcl
}

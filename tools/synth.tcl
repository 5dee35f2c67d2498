set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT leads, so it gives the clock cells. Macro views come last because the
# first file sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DONT USE
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
# Flops of the other thresholds are barred so that every register is LVT.
set_dont_use {*DFFHQx4_ASAP7* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# SOURCES
set sources {}
foreach list_name $::env(SYNTH_FILES) {
  set list_file [open $list_name]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {$line ni $sources} {
      lappend sources $line
    }
  }
  close $list_file
}

set read_options [list -top $top -include rtl]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# REGISTERS AND HIERARCHY
# Registers stay as written so that the sign-off's RTL check can pair them,
# and each keeps its own polarity for the equivalence proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

# CLOCK GATES
# Enables of 20 bits and more (map rows, metric rows, FIFO entries, wide
# pipeline words) become clock gates; narrower ones keep their multiplexer so
# that the clock tree has fewer gated branches to balance. The test enable is
# tied low here and joined to scan_en when the scan flops come in.
set_clock_gating -cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L} -min_bits 20

# The metric register file is 6,144 bits of flops by design.
set_memory_limit 8192

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium
write_netlist -noattr $out

# REPORTS
report_results
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 -format end > $reports/timing_ends.rpt
report_checks > $reports/timing_worst.rpt

set netlist [open $out]
set text [read $netlist]
close $netlist
array set count {L 0 R 0 SL 0 flop 0 macro 0}
foreach {all cell vt} [regexp -all -inline -line {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s} $text] {
  incr count($vt)
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    incr count(flop)
  }
}
set count(macro) [regexp -all -line {^\s*(fakeram\S*|scb_slice)\s} $text]
set total [expr {$count(L) + $count(R) + $count(SL)}]
set report [open $reports/counts.rpt w]
puts $report "# written by tools/synth.tcl"
puts $report "cells $total"
puts $report "flops $count(flop)"
puts $report "macros $count(macro)"
foreach vt {L R SL} {
  puts $report [format "share_%s %.1f" $vt [expr {$total ? 100.0 * $count($vt) / $total : 0}]]
}
close $report
puts "cells $total flops $count(flop) macros $count(macro)"
puts [format "threshold shares LVT %.1f%% RVT %.1f%% SLVT %.1f%%" \
  [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(SL) / $total}]]

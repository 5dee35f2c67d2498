source flow/setup.tcl
load_stage 3_2_scan_stitch
file mkdir $build/reports

# REPAIR
# repair_design also builds the scan_en tree, which fans out to every flop.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/place.rpt w]
puts $report "# written by flow/place_detail.tcl"
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
puts $report "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
array set threshold {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] all vt] &&
      ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr threshold($vt)
  }
}
set cells [expr {$threshold(L) + $threshold(R) + $threshold(SL)}]
puts $report "cells $cells"
puts $report "slvt_pct [format %.1f [expr {100.0 * $threshold(SL) / $cells}]]"
close $report
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -format full_clock_expanded > $build/reports/place_worst_path.rpt

set scan_enable [[ord::get_db_block] findNet $scan_enable_port]
puts "scan_en drives [llength [$scan_enable getITerms]] pins after buffering"

save_stage 3_3_place_dp

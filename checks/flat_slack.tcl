source checks/flat_load.tcl
set setup_limit $::env(CHECK_SETUP_LIMIT)
set hold_limit $::env(CHECK_HOLD_LIMIT)

# Each figure is read back from the report, so a report that changes its
# wording fails the check instead of passing it.
proc reported {command pattern} {
  with_output_to_variable text {eval $command}
  if {![regexp $pattern $text all value]} {
    puts "unparsed report of '$command': $text"
    puts "CHECK FAIL"
    exit 1
  }
  return $value
}

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)}
foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
  set worst [reported "report_worst_slack -$side -digits 1" "worst slack $side $number"]
  set total [reported "report_tns -$side -digits 1" "tns $side $number"]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    figure "flat $mode $corner $check WNS $worst, nothing timed, limit $limit ps" 0
    continue
  }
  figure "flat $mode $corner $check WNS [ps $worst] ps, TNS [ps $total] ps, limit $limit ps" \
    [expr {$worst >= $limit}]
}

foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
finish

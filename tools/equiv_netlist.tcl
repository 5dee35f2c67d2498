read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# CHECKED COPY
# The copy goes without the scan outputs, which the reference lacks.
set block [ord::get_db_block]
# The layout holds the port nets dont_touch. This copy is edited and never
# saved, so the marks go first.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach port [$block getBTerms] {
  if {[regexp "^$::env(EQUIV_REMOVE)(\\\[\\d+\\\])?\$" [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

# A hardened slice is a black box, so its scan_in pins are compared too. In
# the copy they are wired back to the top's scan_in ports, as in the RTL,
# because the stitched prefix and lockup latch in front of them only matter
# in shift, which the box hides.
if {[info exists ::env(EQUIV_CHAINS)] && $::env(EQUIV_CHAINS) ne ""} {
  set record [open $::env(EQUIV_CHAINS)]
  foreach line [split [read $record] \n] {
    if {![regexp {^(\d+) \d+ (\S+) (\d+)$} $line all chain slice slice_chain]} {
      continue
    }
    set pin [[$block findInst $slice] findITerm "scan_in\[$slice_chain\]"]
    $pin disconnect
    $pin connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  close $record
}
write_verilog $::env(EQUIV_COPY)

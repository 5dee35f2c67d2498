source flow/setup.tcl

# ABSTRACT
# The writer blocks every layer in use over the whole die, M8 and M9 too, which
# buries the supply pins on M9 under an obstruction. The blanket on M8 and M9
# is replaced by the M8 straps alone, so that the SoC grid can land on the M9
# pins and route over the rest.
read_db $build/final.odb
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}
if {![llength $straps]} {
  error "handoff_abstract: no M8 straps found in $build/final.odb"
}

set stream [open $lef.raw]
set lines [split [read $stream] \n]
close $stream
file delete $lef.raw

set result [list "# Obstructions on M8 and M9 rewritten by flow/handoff_abstract.tcl from $build/final.odb."]
set section ""
set skipping 0
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
    lappend result "    LAYER M8 ;" {*}$straps
    set section ""
    set skipping 0
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer in {M8 M9}}]
  }
  if {!$skipping} {
    lappend result $line
  }
}

set stream [open $lef w]
puts -nonewline $stream [join $result \n]
close $stream
puts "handoff_abstract: [llength $straps] M8 straps kept as obstructions in $lef"

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram*_*.lef] [glob -nocomplain build/slice/scb_slice.lef]] {
  read_lef $lef
}
read_def $build/$::env(FLOW_STAGE).def

# The supply straps would hide the cells, and the batch viewer has no layer
# controls, so they are removed from this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 2000.0}] $build/place.png

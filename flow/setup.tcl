set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
}

# Repair keeps to the cells that synthesis may use and leaves the clock
# gates at the drive that the RTL gives them.
set_dont_use {*DFFHQx4_ASAP7* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# BLOCKS
foreach master $block_masters {
  read_lef [dict get $block_views $master lef]
  read_liberty [dict get $block_views $master lib]
}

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

proc masters_of {name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach inst_name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $inst_name]
  }
  return $sorted
}

# Tie cells and port buffers whose output no longer drives anything.
proc remove_dead_ties {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
          set changed 1
        }
        break
      }
    }
  }
  return $removed
}

source flow/setup.tcl
load_stage 2_1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the V6 and V8 spacing rules, so the
# cut pitch is given.
if {$level eq "scb_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $strap_pitch_m7 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch_m8 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch_m9 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRID
set grid_index 0
foreach {pattern layers} $macro_grids {
  set name macro_[incr grid_index]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $pattern -halo $row_halo
  foreach {layer width pitch} [dict get $macro_straps $pattern] {
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 2}]
  }
  foreach pair $layers {
    if {$pair eq {M6 M7}} {
      add_pdn_connect -grid $name -layers $pair -cut_pitch 0.078
    } else {
      add_pdn_connect -grid $name -layers $pair
    }
  }
}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn

# MACROS
set bank_master fakeram_256x64
set table_master fakeram7_128x64
set block_masters [list $bank_master $table_master]
set block_views [dict create]
foreach master $block_masters {
  dict set block_views $master lef $::env(PLATFORM_DIR)/lef/$master.lef
  dict set block_views $master lib $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}

# FLOORPLAN
set target_utilization 0.63
set aspect_ratio 1.5                ;# width over height
set core_space 1.08                 ;# four rows
set min_channel 10.0
set row_halo 1.0

# Area still to come after synthesis, per flop and in total.
set scan_flop_growth 0.0729         ;# SDFHx1 over DFFHQNx1
set repair_growth 0.068             ;# clock tree, resizing and repair, as routed in slice-route-3
set hold_buffers 600                ;# delay cells on port and shift paths, as routed in slice-route-3
set hold_buffer_master HB1xp67_ASAP7_75t_R

# PINS
# West to east along the north edge, which faces the spine.
set pin_groups {
  in_    {in_valid in_llr* in_tag* in_credit}
  cfg_   {cfg_*}
  slot_  {slot_strobe slot_number*}
  bist_  {bist_*}
  scan_  {scan_*}
  out_   {out_valid out_data* out_credit}
}
set centre_pins {rst_n clk_core slice_ready}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# CLOCK TREE
# SLVT buffers keep the insertion short. Clock wires are estimated on M5,
# where the trunks are routed, since the platform's average wire has almost
# three times its resistance.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 60
set clock_wire_layer M5

# REPAIR
# Hold is repaired with the HB delay cells, which the general dont_use list
# bars with every other xp cell.
set hold_margin 10
set setup_margin 5
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set bottom_route_layer M2
set top_route_layer M6

# PORTS
# Port buffers are regular-threshold: they face the constraints' driving
# cell outside, and a faster one only takes more hold delay behind it.
set port_buffer BUFx2_ASAP7_75t_R

# FILL
# Fill goes in after routing, so it has no metal of its own. The decap cells
# carry M1 obstructions that could break spacing to the routed wires. Every
# threshold is listed because a gap takes fill of its neighbours' implant.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# POWER
# Supply pins stay on M6, where the top's M7 straps land on them.
set supply_pin_layers M6
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
# M5 straps cross the banks' M4 supply pins.
set macro_grids {fakeram.* {{M4 M5} {M5 M6}}}
set macro_straps {fakeram.* {M5 0.12 2.16}}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_tapped_row 14.0

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 10
set scan_chain_limit 1450
set scan_balance 0.10
set scan_not_last {*first_stage*}   ;# first stage of a synchronizer
set scan_chain_end {scan_out_gate_*/A}
set scan_order_band 2.5             ;# ps of clock arrival at FF

# PLACEMENT
set place_density 0.70

# PARTITIONS
set slice_master scb_slice
set slice_corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set slice_corner $::env(FLOW_CORNER)
}
set block_masters [list $slice_master]
set block_views [dict create $slice_master [dict create \
  lef build/slice/scb_slice.lef lib build/slice/scb_slice_$slice_corner.lib]]

# FLOORPLAN
# About 1,100 east-west wires cross the spine at its east end on M2, M4 and
# M6, some 62 tracks per um together. At 40 % usable that is 44 um.
set spine_height 45.0
set max_channel 12.0
set slice_channel 10.0              ;# between columns
set edge_space 4.32                 ;# die edge to the slices, 16 rows
set row_halo 1.0
set core_space $edge_space

# PINS
set west_pins {ing*}
set east_pins {dec*}
set south_pins {rp_* slot_strobe scan_* clk_reg rst_core_n rst_reg_n}
set corner_pin clk_core
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M7

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER
# M8 and M9 carry power over the whole die, M7 joins them to the slices' M6
# pins and to the spine grid.
set supply_pin_layers M9
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set strap_pitch_m8 21.6
set strap_pitch_m9 21.6
set macro_grids {scb_slice {{M6 M7} {M7 M8}}}
set macro_straps {scb_slice {M7 0.544 10.8}}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_tapped_row 14.0

# CLOCK TRUNK
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_spacing 70.0

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 81
set scan_chain_limit 1600
set scan_balance 0.10
set scan_not_last {*first_stage*}
set slice_chain_record build/slice/scan_chains.txt

# PLACEMENT
set place_density 0.60

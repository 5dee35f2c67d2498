# PARTITIONS
# The slice's views come from its own build, or from FLOW_SLICE_BUILD for a
# revision of the slice made by ECO.
set slice_master scb_slice
set slice_build build/slice
if {[info exists ::env(FLOW_SLICE_BUILD)]} {
  set slice_build $::env(FLOW_SLICE_BUILD)
}
set slice_corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set slice_corner $::env(FLOW_CORNER)
}
set block_masters [list $slice_master]
set block_views [dict create $slice_master [dict create \
  lef $slice_build/scb_slice.lef lib $slice_build/scb_slice_$slice_corner.lib \
  lib_SS $slice_build/scb_slice_SS.lib lib_FF $slice_build/scb_slice_FF.lib]]

# FLOORPLAN
# About 1,100 east-west wires cross the spine at its east end on M2, M4 and
# M6, some 62 tracks per um together. At 40 % usable that is 44 um.
set spine_height 45.0
set max_channel 12.0
set slice_channel 10.0              ;# between columns, at least
set slice_pin_layer M5
set edge_space 4.32                 ;# die edge to the slices, 16 rows
set row_halo 1.0
set core_space $edge_space
set trunk_strip 17.28               ;# rows west of column 0, wide enough for taps
set pin_band 2.16                   ;# rows below the south slices for the south pins' buffers
set egress_pattern {u_drain_arbiter.u_out*}
set egress_width 20.0              ;# um, decoder FIFOs at the east end of the spine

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
set bottom_route_layer M2
set top_route_layer M7

# POWER
# M8 and M9 carry power over the whole die, M7 joins them to the slices' M6
# pins and to the spine grid. With the slices' own power on their pins, M8
# at 21.6 um and M7 at 10.8 um over the slices dropped 2.9% on VDD and 3.5%
# on VSS at the slice pins; at half those pitches a trial read 1.7%.
set supply_pin_layers M9
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set strap_pitch_m8 10.8
set strap_pitch_m9 21.6
set macro_grids {scb_slice {{M6 M7} {M7 M8}}}
set macro_straps {scb_slice {M7 0.544 5.4}}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_tapped_row 14.0

# CLOCK TRUNK
# The trunk runs north in the strip, east along the spine centre to the
# middle of the die, and splits there into an H over the four column taps, so
# every tap sits behind the same buffers and the same length of wire. It is
# routed on M6 and M7 at 0.16 um, the next width that these layers allow
# above the minimum (a double width is refused and tapered by the router),
# with the 0.072 um spacing of wide metal.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_hop 120.0
set trunk_layers M6-M7
set trunk_rule clock_trunk
set trunk_width 0.16
set trunk_spacing 0.072
set spine_root_buffer BUFx16f_ASAP7_75t_SL
set lockup_root_buffer BUFx12f_ASAP7_75t_SL
set column_delay_buffer BUFx8_ASAP7_75t_SL  ;# ahead of a spine root, to meet its slices
set column_delay_step 20.0           ;# ps a stage, until one is measured
set column_delay_max 12
set lockup_pattern lockup_*
set ingress_pattern g_skid*
set ingress_lead 20.0              ;# ps, skid registers ahead of the west spine

# CLOCK TREE
# Under each tap the spine registers get a tree of their own, about as deep
# as the path from a slice pin to the slice registers. The lockup latches
# share one tree from the west end of the spine.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx5_ASAP7_75t_L
set gated_net_span 30.0             ;# um, half perimeter of a gate's registers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 60
set clock_wire_layer M5

# REPAIR
# Setup is repaired after the tree, on the global routes and once more on
# the extracted wires of the routed top, hold only there (flow/route_eco.tcl),
# where it reads within 1 ps of the sign-off. The global routes misjudge the
# trunk's west branch by tens of ps at FF. The setup margin of 10 ps covers
# the slice-to-spine paths, which flat timing reads against a mean arrival
# that includes the slices' registers.
set setup_margin 10
set hold_margin 5
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# PORTS
# Port buffers are regular-threshold: they face the constraints' driving
# cell outside, and a faster one only takes more hold delay behind it.
set port_buffer BUFx2_ASAP7_75t_R

# FILL
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 81
set scan_chain_limit 1600
set scan_balance 0.10
set scan_not_last {*first_stage*}
set scan_chain_end {lockup_*/D scan_out_gate_*/A}
set scan_order_band 2.5             ;# ps of clock arrival at FF
set slice_chain_record $slice_build/scan_chains.txt

# PLACEMENT
set place_density 0.60

source flow/setup_backend.tcl
source eco/eco_lib.tcl

# START
# The release 1.1 routed top, with its fill, read with the ECO'd slice's views.
eco_start $::env(ECO_START)

# FAN-IN
# The core's access state, held access and synchronized register reset.
# Every register here has only an inverted output.
for {set bit 0} {$bit < 3} {incr bit} {
  set state_n($bit) [qn_net "u_core_regs.state\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [qn_net "u_core_regs.access_addr\[$bit\]\$_DFFE_PP_"]
}
set write_n [qn_net u_core_regs.access_write\$_DFFE_PP_]
set reset_active [qn_net u_core_reset.rst_regs_n\$_DFF_P_]

# DECODE
# The decode state (1) outside reset, at address 0x0000 or 0x0004.
set decode_at [centroid [list "u_core_regs.state\[0\]\$_DFFE_PP_" "u_core_regs.access_addr\[2\]\$_DFFE_PP_" \
  "u_core_regs.access_addr\[15\]\$_DFFE_PP_" u_core_regs.access_write\$_DFFE_PP_]]
set reset_here [nearest_copy $reset_active 1 $decode_at]
set running [add_gate eco1_decode_running NOR2x1 [list $state_n(0) $reset_here] $decode_at]
set decode [add_gate eco1_decode_state AND3x1 [list $running $state_n(1) $state_n(2)] $decode_at]
set zeros_high [add_gate eco1_zeros_high AND5x1 [list $address_n(15) $address_n(14) $address_n(13) \
  $address_n(12) $address_n(11)] $decode_at]
set zeros_middle [add_gate eco1_zeros_middle AND5x1 [list $address_n(10) $address_n(9) $address_n(8) \
  $address_n(7) $address_n(6)] $decode_at]
set zeros_low [add_gate eco1_zeros_low AND5x1 [list $address_n(5) $address_n(4) $address_n(3) \
  $address_n(1) $address_n(0)] $decode_at]
set page [add_gate eco1_decode_page AND4x1 [list $decode $zeros_high $zeros_middle $zeros_low] $decode_at]

# ID
# Bit 0 of the identity becomes 1 on a read of 0x0000.
set id_register "u_core_regs.rdata\[0\]\$_DFFE_PP_"
set id_read [add_gate eco1_id_read AND3x1 [list $page $address_n(2) $write_n] [inst_at $id_register]]
gate_d_input $id_register OR2x2 [list $id_read]

# REFUSED_COUNT
# A write to 0x0004 clears the count and its pending carry.
set registers [list u_core_regs.refused_carry\$_DFF_P_]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend registers "u_core_regs.refused_count\[$bit\]\$_DFFE_PP_"
}
set write_four [add_gate eco1_refused_write NOR2x1 [list $address_n(2) $write_n] $decode_at]
set clear_request [add_gate eco1_refused_clear_n NAND2x2 [list $page $write_four] $decode_at]
set clear_n [add_gate eco1_refused_clear_buffer BUFx4f [list $clear_request] [centroid $registers]]
foreach register $registers {
  gate_d_input $register AND2x2 [list $clear_n]
}

# PLACE, ROUTE AND FILL
eco_finish top_eco1

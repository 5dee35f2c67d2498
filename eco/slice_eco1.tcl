source flow/setup_backend.tcl
source eco/eco_lib.tcl

# START
# The release 1.1 routed slice, with its fill.
eco_start $::env(ECO_START)

# FAN-IN
# The request register of the slice's register bus, and the five event
# pulses, which are register outputs of the word path and the timeline.
# Every register here has only an inverted output.
set access_n [qn_net u_regs.access\$_SDFF_PP0_]
set write_n [qn_net u_regs.access_write\$_DFF_P_]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [qn_net "u_regs.access_addr\[$bit\]\$_DFF_P_"]
}
set counters {drop_closed drop_offset drop_hop done_count timeout_count}
set pulse_flops {
  u_wordpath.u_combine.drop_closed$_SDFF_PP0_
  u_wordpath.u_combine.drop_offset$_SDFF_PP0_
  u_wordpath.u_combine.drop_hop$_SDFF_PP0_
  u_timeline.done_pulse$_SDFF_PP0_
  u_timeline.timeout_pulse$_SDFF_PP0_
}
set reset_active [qn_net reset_n\$_DFF_P_]

# WRITE DECODE
# A write to 0x100 to 0x107 of the slice, then one select a counter for
# 0x102 to 0x106.
set decode_at [centroid [list u_regs.access\$_SDFF_PP0_ u_regs.access_write\$_DFF_P_ \
  "u_regs.access_addr\[8\]\$_DFF_P_" "u_regs.access_addr\[2\]\$_DFF_P_"]]
set high [add_gate eco1_write_high NOR3x1 [list $access_n $write_n $address_n(8)] $decode_at]
set zeros_a [add_gate eco1_zeros_a AND3x1 [list $address_n(9) $address_n(7) $address_n(6)] $decode_at]
set zeros_b [add_gate eco1_zeros_b AND3x1 [list $address_n(5) $address_n(4) $address_n(3)] $decode_at]
set window [add_gate eco1_write_window AND3x1 [list $high $zeros_a $zeros_b] $decode_at]
for {set bit 0} {$bit < 3} {incr bit} {
  set address($bit) [add_gate eco1_address_$bit INVx1 [list $address_n($bit)] $decode_at]
}

# Counter k is at 0x102 + k.
set low_bits {}
foreach value {2 3 4 5 6} {
  set inputs {}
  for {set bit 0} {$bit < 3} {incr bit} {
    if {($value >> $bit) & 1} {
      lappend inputs $address($bit)
    } else {
      lappend inputs $address_n($bit)
    }
  }
  lappend low_bits $inputs
}

# CLEARS
# Each clear, active low, drives the 34 registers of its counter from a
# buffer at their centre.
for {set index 0} {$index < 5} {incr index} {
  set name [lindex $counters $index]
  set registers [list "u_regs.low_full\[$index\]\$_SDFFE_PP0P_" "u_regs.count_full\[$index\]\$_SDFFE_PP0P_"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend registers "u_regs.count\[$index\]\[$bit\]\$_SDFFE_PP0P_"
  }
  set middle [centroid $registers]
  set select [add_gate eco1_${name}_select AND3x1 [lindex $low_bits $index] $decode_at]
  set clear_request [add_gate eco1_${name}_clear_n NAND2x2 [list $window $select] $decode_at]
  set clear_n [add_gate eco1_${name}_clear_buffer BUFx4f [list $clear_request] $middle]

  # Bits 1 to 31 and both flags go to 0.
  set bit0 "u_regs.count\[$index\]\[0\]\$_SDFFE_PP0P_"
  foreach register $registers {
    if {$register ne $bit0} {
      gate_d_input $register AND2x2 [list $clear_n]
    }
  }

  # Bit 0 takes the event of the clear's cycle, outside reset.
  set bit0_at [inst_at $bit0]
  set pulse_n [qn_net [lindex $pulse_flops $index]]
  set reset_here [nearest_copy $reset_active 1 $bit0_at]
  set counted [add_gate eco1_${name}_first NOR3x1 [list $clear_n $pulse_n $reset_here] $bit0_at]
  gate_d_input $bit0 AO21x1 [list $clear_n $counted]
}

# PLACE, ROUTE AND FILL
eco_finish slice_eco1

# CLOCKS
# No clock groups: a path between the two clocks that is not bounded under
# CROSSINGS is timed as if they were related, and fails, which shows an
# unlisted crossing.
if {$scb_mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 714
  set reg_period 5000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank and context macros inside the slices have a typical view only. The
# top's own steps may read the slices without the memory libraries, so the
# derate is set where those are loaded (flat timing and sign-off).
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# MODE
# func and mbist run every flop in its functional path. shift keeps the macro
# capture registers on their scan fold and leaves scan_en free, so that shift
# and capture are both timed. The flow leaves both pins free.
if {$scb_mode ni {func mbist shift flow}} {
  error "unknown mode $scb_mode"
}
if {$scb_mode in {func mbist}} {
  # no shift outside test
  set_case_analysis 0 [get_ports scan_en]
  # functional data into every flop and macro capture register
  set_case_analysis 0 [get_ports scan_mode]
}
if {$scb_mode eq "shift"} {
  # the tester holds scan_mode high for shift and capture
  set_case_analysis 1 [get_ports scan_mode]
}

# PORT LOADS
# Every port faces a BUFx4 or a register of the SoC: about 0.5 fF of pin and
# 25 um of wire at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

set ingress_inputs [get_ports {ing*_valid ing*_llr* ing*_tag*}]
set_input_delay {*}$core_clock -max 290 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
# The flow holds the core outputs to budgets 15 ps tighter than these. Flat
# timing counts them from the mean arrival over the slices' registers as
# well, which lies 13 ps before the top's own mean at SS.
set output_margin 0
if {$scb_mode eq "flow"} {
  set output_margin 15
}
set_output_delay {*}$core_clock -max [expr {290 + $output_margin}] [get_ports ing*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ing*_ready]

set_input_delay {*}$core_clock -max 360 [get_ports dec*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports dec*_ready]
set decoder_outputs [get_ports {dec*_valid dec*_data*}]
set_output_delay {*}$core_clock -max [expr {360 + $output_margin}] $decoder_outputs
set_output_delay {*}$core_clock -min 0 $decoder_outputs

set_input_delay {*}$core_clock -max 390 [get_ports slot_strobe]
set_input_delay {*}$core_clock -min 0 [get_ports slot_strobe]

set register_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay {*}$reg_clock -max 2250 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set register_outputs [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$reg_clock -max 2250 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 79 run on clk_core and chain 80 on clk_reg. scan_en and
# scan_mode reach both domains, so they are timed against both clocks.
# In shift the tester budget is 4 ns. Outside shift the chain inputs take a
# fifth of the period of their clock from the mean arrival, since they stand
# still there and the prefix flops sit in the spine, up to 160 um from the
# south edge. The scan outputs are gated by scan_mode, which holds them low
# in func and mbist, so they are budgeted in shift and in the flow only.
#
# scan_en and scan_mode get a fifth of the period outside the top, so that
# the flow builds their trees for the core clock. Behind their slice pins
# the slices keep half the period for their own trees, which leaves about
# 190 ps for the top's tree across the die.
set core_chains {}
set core_chain_ends {}
for {set chain 0} {$chain < 80} {incr chain} {
  lappend core_chains scan_in\[$chain\]
  lappend core_chain_ends scan_out\[$chain\]
}
set core_scan_inputs [get_ports $core_chains]
set core_scan_outputs [get_ports $core_chain_ends]
set test_pins [get_ports {scan_en scan_mode}]
if {$scb_mode eq "shift"} {
  set core_scan_budget 4000
  set reg_scan_budget 4000
  set core_test_budget 4000
  set reg_test_budget 4000
} else {
  set core_scan_budget [expr {$core_period / 5.0}]
  set reg_scan_budget [expr {$reg_period / 5.0}]
  set core_test_budget [expr {$core_period / 5.0}]
  set reg_test_budget [expr {$reg_period / 5.0}]
}

set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_in[80]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[80]}]
set_input_delay {*}$core_clock -max $core_test_budget $test_pins
set_input_delay {*}$core_clock -min 0 $test_pins
set_input_delay {*}$reg_clock -max $reg_test_budget -add_delay $test_pins
set_input_delay {*}$reg_clock -min 0 -add_delay $test_pins

if {$scb_mode in {shift flow}} {
  set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_output_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_out[80]}]
  set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[80]}]
}

# Each chain leaves through an AND with scan_mode. In the flow these gates
# are held open, so that every chain end is timed to its port as in shift,
# and the port-to-port path from scan_mode, which moves only between modes,
# is not timed at speed. They exist from scan stitching on.
if {$scb_mode eq "flow"} {
  set scan_out_gates [get_pins -quiet scan_out_gate_*/B]
  if {[llength $scan_out_gates]} {
    set_case_analysis 1 $scan_out_gates
  }
}

# The test pins carry an input delay for each clock. Each clock's launch of
# them is timed into its own domain only: the tester drives them in step with
# the clock of the flops they reach, and outside shift the two clocks are
# asynchronous. Without this, shift times clk_core flops against the early
# clk_reg reference and shows a false hold miss of some 250 ps.
# The other clock's launch keeps a bound of one shift period, so that the
# crossing stays constrained.
if {$scb_mode in {shift flow}} {
  # clk_reg flops take the test pins as launched by clk_reg
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through $test_pins -to [get_clocks clk_reg]
  # no hold check for the other clock's launch of the test pins
  set_false_path -hold -from [get_clocks clk_core] -through $test_pins -to [get_clocks clk_reg]
  # clk_core flops take the test pins as launched by clk_core
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -through $test_pins -to [get_clocks clk_core]
  # no hold check for the other clock's launch of the test pins
  set_false_path -hold -from [get_clocks clk_reg] -through $test_pins -to [get_clocks clk_core]
}

if {$scb_mode eq "flow"} {
  # scan_en and scan_mode hold still in function and change only while the
  # clocks run at the 10 ns shift period, where the shift mode of sign-off
  # times the same paths for setup. From the south edge to every slice they
  # cannot settle in 714 ps, so the flow times them for hold alone.
  set_false_path -setup -from $test_pins
}

# RESETS
# Both resets may assert at any time and enter only their two-flop reset
# synchronizers. Their input delays start the path at the pin's own edge,
# without a reference pin, so that the bound below covers the wire alone.
# It keeps each raw reset within one core period of its first stage.
set reset_bound 714
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

set core_reset_first [get_pins u_core_reset_sync.first_stage*/D]
# asynchronous rst_core_n into its synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_first
# the synchronizer resolves the timing of either edge
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_first

# The port guards sample the raw core reset so that ready and valid fall
# before the synchronized reset arrives. A late or metastable sample moves the
# stop by one cycle, which the stretched reset covers, so the same bound holds.
set core_reset_guards [get_pins {*u_reset_guard.seen_n?0?*/D}]
# asynchronous rst_core_n into the port guards
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_guards
# sampled asynchronously, no hold relation
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_guards

set reg_reset_first [get_pins u_reg_reset_sync.first_stage*/D]
# asynchronous rst_reg_n into its synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_first
# the synchronizer resolves the timing of either edge
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_first

# CROSSINGS
# The register port hands a request level to clk_core and a done level back,
# each through a two-flop synchronizer. Address, write data and read data are
# held while their level is high and are taken only a synchronizer delay
# later, so they need no hold check. Every crossing path is bounded by one
# core period, which keeps the held words settled before their qualifying
# level can be seen, with at least a core period to spare.
set crossing_bound 714

set request_first [get_pins u_core_regs.u_sync_req.first_stage*/D]
# request level from the register port
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $request_first
# synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to $request_first

set held_request [get_pins {u_core_regs.access_write*/D u_core_regs.access_addr*/D u_core_regs.access_wdata*/D}]
# write, address and data held by the front end, taken after the request level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $held_request
# held stable across the capture, no hold relation
set_false_path -hold -from [get_clocks clk_reg] -to $held_request

set done_first [get_pins u_reg_frontend.u_sync_done.first_stage*/D]
# done level from the core registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $done_first
# synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $done_first

set held_read [get_pins u_reg_frontend.rp_rdata*/D]
# read data held by the core registers, taken after the done level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $held_read
# held stable across the capture, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $held_read

set status_first [get_pins {u_reg_frontend.u_sync_in_reset.first_stage*/D u_reg_frontend.u_sync_clearing.first_stage*/D u_reg_frontend.u_sync_taken.first_stage*/D}]
# core reset, clearing and taken levels for the front end and the status page
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $status_first
# synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $status_first

# CLOCKS
if {$scb_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 714
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank and context macros have a typical view only, so they get twice the
# derate of the cells at every corner.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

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
# Every port faces a top register or a BUFx4 in the channel: about 0.5 fF of
# pin and 15 um of wire at 0.17 fF/um.
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
if {![info exists scb_drivers] || $scb_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
unset -nocomplain scb_drivers
set_load 3 $data_outputs

# PORT BUDGETS
# Every slice port is registered on both sides, and the top and the slice
# share the period equally, counted from the mean clock arrival at the
# slice registers. rst_n is synchronous and takes the same budget. The scan
# pins take it too, and outside test the scan outputs are held low by their
# gates.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {$core_period / 2.0}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# TEST PINS IN THE FLOW
# scan_en and scan_mode hold still in function and change only while the
# clock runs at the 10 ns shift period, where the shift mode of sign-off
# times the same paths for setup. Timed at speed, scan_en took a buffer
# tree of some 1,900 cells to all 15,000 scan flops in 357 ps, which no
# mode asks for, so the flow times them for hold alone. The views keep
# their setup arcs for the top.
if {$scb_mode eq "flow" && ![info exists scb_views]} {
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}
unset -nocomplain scb_views

# SCAN OUTPUT GATES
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

source flow/setup.tcl
load_stage 2_3_scan_swap

# GLOBAL PLACEMENT
# Scan inputs are still open, so the placer sees the functional netlist only.
global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp

include = "signoff/scb_slice.limits.toml"

# The gate-level sweep test of the routed slice took 1,170 to 1,186 s of the
# command's 1,200 s in slice-signoff-5, eight tests side by side, and ran
# past it in a run on a shared machine. The bench is locked and stays whole,
# so the time-outs are doubled.
patience = 2
design = "build/eco1/src/designs/scb_slice.json"

[files]
synth = "build/eco1/slice/1_synth.v"
def = "build/eco1/slice/final.def"
gds = "build/eco1/slice/final.gds"

# ECO 1 ON RELEASE 1.1
# The ECO adds gates on the counters' D inputs and a write decode, in free
# sites, and routes only their nets again. Fill gives up the sites that the
# gates take and is placed again.
[frozen]
start = "build/slice/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is a change of the release 1.1 slice, which keeps its pins, outline, placed cells and clock tree"

# The estimate in the plan is 197 cells and about 390 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 394

[[goal]]
figure = "nets_rerouted"
max = 780

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/scb_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/scb_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/scb_slice_shift.sdc"]

# PORT BUDGETS
# Every slice port is registered on both sides, so half the period is
# spent outside the slice and half inside, from the mean clock arrival.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]"]
reason = "reserved bits of context row word 0, which no slice register holds"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

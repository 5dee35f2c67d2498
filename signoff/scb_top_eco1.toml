include = "signoff/scb_top.limits.toml"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/top/1_synth.v"
def = "build/eco1/top/final.def"
gds = "build/eco1/top/final.gds"

# ECO 1 ON RELEASE 1.1
# The ECO adds gates for the ID and the REFUSED_COUNT clear in free sites,
# and routes only their nets again, with the ECO'd slice in all eight places.
[frozen]
start = "build/top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is a change of the release 1.1 top, which keeps its pins, outline, placed cells and clock tree"

# The estimate in the plan is 29 cells and about 68 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 58

[[goal]]
figure = "nets_rerouted"
max = 136

# MACROS
[[macro]]
name = "scb_slice"
lef = "build/eco1/slice/scb_slice.lef"
gds = "build/eco1/slice/final.gds"
lib = { slow = "build/eco1/slice/scb_slice_SS.lib", typical = "build/eco1/slice/scb_slice_TT.lib", fast = "build/eco1/slice/scb_slice_FF.lib" }
report = "build/signoff/scb_slice_eco1/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/scb_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/scb_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/scb_top_shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S
# Chain inputs outside shift take a fifth of the period from the mean clock
# arrival, since they stand still there. In shift the functional ports keep
# their functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_pct = [0, 50]

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "dec*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "slot_strobe"
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously by the SoC; each enters only its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are on scan chains, so the raw reset also meets a scan mux; the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.core_req*"]
reason = "request level of the register port, two flops in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.done*", "u_core_regs.clearing*", "u_core_reset.core_in_reset*"]
reason = "done, clearing and core-in-reset levels of the core, two flops each in clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.core_write*", "u_reg_frontend.core_addr*", "u_reg_frontend.core_wdata*"]
reason = "held by the front end while the request level is high; the core loads them only on a rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata*"]
reason = "held by the core while done is high; the front end loads rp_rdata only once the synchronized done is seen"

# STRUCTURE
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches on the top side of each slice boundary, one per chain, open while clk_core is low so that the slice's first flop takes the top prefix's last bit half a cycle late"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, lockup latches join the top prefixes to the slice chains; the RTL ties scan_out low"

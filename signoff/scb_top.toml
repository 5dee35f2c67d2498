include = "signoff/scb_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MACROS
[[macro]]
name = "scb_slice"
lef = "build/slice/scb_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/scb_slice_SS.lib", typical = "build/slice/scb_slice_TT.lib", fast = "build/slice/scb_slice_FF.lib" }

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
scheme = "other"
from = ["rst_core_n"]
to = ["*u_reset_guard.seen_n*"]
modes = ["func", "mbist"]
reason = "the port guards sample the raw core reset so that ingN_ready and decN_valid fall a cycle after it asserts; a metastable sample moves the stop by one cycle, and at the release the stretched reset holds both ports, so no value of the sample can let a port take a word while the logic behind it is in reset"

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
from = ["u_core_regs.done*", "u_core_regs.clearing*", "u_core_regs.taken*", "u_core_reset.core_in_reset*"]
reason = "done, clearing, taken and core-in-reset levels of the core, two flops each in clk_reg"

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

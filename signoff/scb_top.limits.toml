kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "ing*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "dec*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "slot_strobe"
modes = ["func", "mbist"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "rp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 4.0

# Outline of eight slices, 12 um channels at most and the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 261000

[power]
corner = "SS"

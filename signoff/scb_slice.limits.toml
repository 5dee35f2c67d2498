kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[power]
corner = "SS"

# Outline of a 3:2 slice at 62 to 63% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 25000

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[goal]]
figure = "bench_lane_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline for release 1.6's netlist with its spare cells: 53% starting utilization, within half a point,
# of the macros and cells that enter global placement (scan twins and spare groups included), 1.5:1
[[goal]]
figure = "die_area_um2"
min = 1500000
max = 1532000

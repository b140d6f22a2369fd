kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "pix*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "param_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "out_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_bist_cycles"
max = 20000

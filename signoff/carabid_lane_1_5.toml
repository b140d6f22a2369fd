# Release 1.5's lane, release 1.4's routed lane carried to release 1.5's RTL
# by an ECO (make release-1-5).
include = ["signoff/carabid_lane.limits.toml", "signoff/carabid_lane_1_5_frozen.toml"]
design = "designs/carabid_lane.json"

[vars]
power_run = "test=bist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"
build = "build/carabid_lane_1_5"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/carabid_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carabid_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/carabid_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/carabid_lane.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Top SRAMs, for the bench that tests the lane in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# PORT BUDGETS

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 4.1]

[[timing.port]]
name = "rec_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "drain_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bist_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "stat_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rst_n"
input_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

[[timing.port]]
name = "scan_en"
input_pct = [0, 40]

[[timing.port]]
name = "scan_in"
input_pct = [0, 60]

[[timing.port]]
name = "scan_out"
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1, RESET_B tied high) join scan cells on different clock-gate branches"

# POWER

# BIST on all 14 SRAMs at once is the heaviest of the three workloads (the IR analysis of
# doc/analysis.rst), and the bench's run bist gives its window.
# The IR analysis takes the rendering workload's power from a run of the power check
# with -D power_run=test=workload -D power_from=workload_start_ns -D power_to=workload_end_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# SRAM OUTPUT PINS

[[timing.macro_pin]]
name = ["*u_bank0.u_macro/A_DOUT*", "*u_bank1.u_macro/A_DOUT*", "*u_rowbuf.u_macro/A_DOUT*", "*u_rowbuf.u_macro/B_DOUT*"]
reason = "the SRAM Liberty gives its data outputs a maximum capacitance of 0.064 fF, below the input of any cell; each output drives a short net to its read register and collar beside the macro"

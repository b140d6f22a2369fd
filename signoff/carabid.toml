include = ["signoff/carabid.limits.toml", "signoff/$lane_macro.toml"]
design = "designs/carabid.json"

[vars]
power_run = "test=bist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"
build = "build/carabid"
lane = "build/carabid_lane"
lane_macro = "lane_views"  # lane_rtl where the lane has no views yet
lane_report = "build/signoff-runs/lane-full/report.json"  # the lane's whole run

[files]
synth = "$build/synth/netlist.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/carabid.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carabid.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/carabid.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/carabid.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released by the two-stage synchronizer on the core clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the core reset synchronizer, and the tester changes rst_n only while test_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_tap_registers.bist_run", "u_test.u_tap_registers.bist_err_clear"]
reason = "BIST run and error-clear levels from the TAP into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_top_bist.status_done", "u_test.u_top_bist.status_busy"]
reason = "BIST done and busy levels into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.stat_err", "u_out_stream.top_stat_err"]
reason = "sticky error bits into tck, each bit on its own"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.bist_fail", "u_param_ring.u_parambuf_collar.fail", "u_out_buffer.u_outbuf_collar.fail"]
to = ["u_test.u_tap_registers.dr_shift"]
reason = "the BIST fail bits are static while done is high, and the synchronized done gates them into the capture"

# TAP RESET

# trst_n resets the TAP flops directly and its release is timed against tck, with recovery
# and removal at those flops, so it is a TAP input and no crossing.
[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

# SCAN PORTS IN FUNCTIONAL MODES

[[timing.port]]
name = "scan_in"
modes = ["func", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out"
modes = ["func", "bist"]
output_pct = [0, 40]

# SCAN

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL ties scan_out low; the lanes' scan inputs are rewired to the top's chain pieces, which the RTL chains lane to lane, and with scan_en at 0 no lane flop reads them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1, RESET_B tied high) join chain pieces on different clock branches"

# CONSTANT OUTPUTS

[[allow]]
what = "constant_output"
names = ["out_tdata[12]", "out_tdata[13]", "out_tdata[14]", "out_tdata[15]",
         "out_tdata[28]", "out_tdata[29]", "out_tdata[30]", "out_tdata[31]"]
reason = "each 16-bit pixel field of the output stream carries a 12-bit pixel, and its top four bits are 0"

# POWER

# BIST on all 14 SRAMs at once is the heaviest of the three workloads (the IR analysis of
# doc/analysis.rst), and the bench's run bist gives its window.
# The IR analysis takes the rendering workload's power from a run of the power check
# with -D power_run=test=workload -D power_from=workload_start_ns -D power_to=workload_end_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Five taps a rail on the outermost TopMetal2 straps, at 0.1, 0.5 and 0.9 of the width and at
# 0.3 and 0.7: VDD three north and two south, VSS the reverse
[power.sources]
VDD = [["TopMetal2", 403.8, 1677.56], ["TopMetal2", 2019.1, 1677.56], ["TopMetal2", 3634.4, 1677.56],
       ["TopMetal2", 1211.5, 37.56], ["TopMetal2", 2826.8, 37.56]]
VSS = [["TopMetal2", 1211.5, 1697.56], ["TopMetal2", 2826.8, 1697.56],
       ["TopMetal2", 403.8, 17.56], ["TopMetal2", 2019.1, 17.56], ["TopMetal2", 3634.4, 17.56]]

# SRAM OUTPUT PINS

[[timing.macro_pin]]
name = ["*u_parambuf.u_macro/A_DOUT*", "*u_outbuf.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives its data outputs a maximum capacitance of 0.064 fF, below the input of any cell; each output drives a short net to its read register and collar beside the macro"

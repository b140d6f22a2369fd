# MODE

# Sign-off names its mode in SIGNOFF_MODE, which sets the case values of
# test_mode and scan_en. The flow names none and leaves scan_en free, so
# shift paths are repaired for hold. The flow then times the root mux's clk
# input alone, because clk is the tighter clock and both share the tree
# behind the mux.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
    ""      { set core clk;      set period 8.695; set held {0 {}} }
    func    { set core clk;      set period 8.695; set held {0 0} }
    bist    { set core clk;      set period 8.695; set held {0 0} }
    shift   { set core test_clk; set period 20.0;  set held {1 {}} }
    capture { set core test_clk; set period 20.0;  set held {1 {}} }
    default { error "carabid.sdc: unknown mode $mode" }
}
set tck_period 40.0

# CORE CLOCK

create_clock -name $core -period $period [get_ports $core]
# Setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $core]
set_clock_uncertainty -hold 0.05 [get_clocks $core]

# TAP CLOCK

create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {ceil(30.0 * $tck_period) / 1000.0}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE PINS

# test_mode is static in every sign-off mode: it selects test_clk at the root mux and bypasses the reset synchronizer.
# The flow holds it at 0 too, because its path into the reset tree is never timed in a mode.
set_case_analysis [lindex $held 0] [get_ports test_mode]
if {[lindex $held 1] ne ""} {
    # scan_en is held low in func and bist, where the integrator ties it. In
    # shift and capture it is timed from its port like any test input.
    set_case_analysis [lindex $held 1] [get_ports scan_en]
}

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS ON THE CORE CLOCK

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core]

# Pixel streams
set pixel_inputs [get_ports {pix0_* pix1_* pix2_* pix3_*}]
set_input_delay {*}$outside -max 3.5 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# Parameter stream
set parameter_inputs [get_ports {param_tdata param_tvalid param_tlast}]
set_input_delay {*}$outside -max 4.7 $parameter_inputs
set_input_delay {*}$outside -min 0.0 $parameter_inputs
set_output_delay {*}$outside -max 4.3 [get_ports param_tready]
set_output_delay {*}$outside -min 0.0 [get_ports param_tready]

# Output stream
set output_outputs [get_ports {out_tdata out_tvalid out_tlast out_tuser}]
set_output_delay {*}$outside -max 4.3 $output_outputs
set_output_delay {*}$outside -min 0.0 $output_outputs
set_input_delay {*}$outside -max 4.7 [get_ports out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports out_tready]

# Scan and test
set test_inputs [get_ports {test_mode scan_in}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# scan_en switches only between shift and capture, on test_clk. The flow
# times the core clock alone, so there scan_en's delay is 0, which leaves
# its paths 8.434 ns where shift and capture leave them 11.4 ns. A delay
# below 0 would take the minimum delay with it and make hold repair pad the
# tree.
set scan_en_delay [expr {$mode eq "" ? 0.0 : 0.4 * $period}]
set_input_delay {*}$outside -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# PORT BUDGETS ON TCK

set tap_outside [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]

set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck, so it has the low phase less this budget
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# ASYNCHRONOUS RESETS

# rst_n is asserted asynchronously and released through the two-stage synchronizer on clk, or directly by the tester in test_mode. Its assertion must reach every flop within one core period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The reset release is synchronized, so rst_n has no hold requirement of its own
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP flops directly. Its release is a TAP input like tms, held to the
# same budget by the recovery and removal checks at those flops, including the tdo flop
# on the falling edge.
set_input_delay {*}$tap_outside -max $tap_budget [get_ports trst_n]
set_input_delay {*}$tap_outside -min 0.0 [get_ports trst_n]

# CROSSINGS BETWEEN TCK AND THE CORE CLOCK

# tck is asynchronous to both core clocks. Every path from tck ends on a two-stage synchronizer in the core domain, and the bound keeps its skew within one core period.
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core]
# Synchronized crossing from tck, so there is no hold relation to check
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core]

# Status reaches tck through two-stage synchronizers, and the BIST fail bits are read only after the synchronized done, so they are static when sampled. The bound keeps the skew between the bits within one core period.
set_max_delay $period -ignore_clock_latency -from [get_clocks $core] -to [get_clocks tck]
# Synchronized or qualified crossing into tck, so there is no hold relation to check
set_false_path -hold -from [get_clocks $core] -to [get_clocks tck]

# MODE

# Sign-off names its mode in SIGNOFF_MODE, which sets the case values of
# test_mode and scan_en. The flow names none and leaves scan_en free, so
# shift paths are repaired for hold at the functional period.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
    ""      { set period 8.695; set held {0 {}} }
    func    { set period 8.695; set held {0 0} }
    bist    { set period 8.695; set held {0 0} }
    shift   { set period 20.0;  set held {1 {}} }
    capture { set period 20.0;  set held {1 {}} }
    default { error "carabid_lane.sdc: unknown mode $mode" }
}

# CLOCK

# The one clock port carries clk in func and bist, and test_clk in shift and capture
create_clock -name clk -period $period [get_ports clk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE PINS

# test_mode is static in every sign-off mode: 0 in func and bist, 1 in shift and capture.
# The flow holds it at 0 too, because its path into the reset tree is never timed in a mode.
set_case_analysis [lindex $held 0] [get_ports test_mode]
if {[lindex $held 1] ne ""} {
    # scan_en is held low in func and bist, where the integrator ties it. In
    # shift and capture it is timed from its port like any test input.
    set_case_analysis [lindex $held 1] [get_ports scan_en]
}

# PORT DRIVERS AND LOADS

# Timing views are written with PORT_DRIVERS = 0, because a driving cell
# on clk would be counted into every arc of the view.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

# Pixel stream
set pixel_inputs [get_ports {pix_data pix_valid pix_sol pix_sof}]
set_input_delay {*}$outside -max 4.1 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# Record bus
set record_inputs [get_ports {rec_valid rec_index rec_dx rec_dy rec_step rec_focus}]
set_input_delay {*}$outside -max $half $record_inputs
set_input_delay {*}$outside -min 0.0 $record_inputs
set_output_delay {*}$outside -max $half [get_ports rec_req]
set_output_delay {*}$outside -min 0.0 [get_ports rec_req]

# Drain
set drain_inputs [get_ports {drain_req drain_row}]
set drain_outputs [get_ports {drain_valid drain_data drain_last drain_err}]
set_input_delay {*}$outside -max $half $drain_inputs
set_input_delay {*}$outside -min 0.0 $drain_inputs
set_output_delay {*}$outside -max $half $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs

# BIST and status
set control_inputs [get_ports {bist_start stat_clear}]
set status_outputs [get_ports {bist_busy bist_done bist_fail stat_err}]
set_input_delay {*}$outside -max $half $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $half $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Core reset, released on clk by the top
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan and test
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]

# scan_en comes through the top's own tree, which keeps 20% of the period.
# It switches only between shift and capture, on test_clk, so in the flow,
# which times the core clock alone, its delay leaves its paths the time that
# shift and capture leave them.
set test_period 20.0
set scan_en_delay [expr {0.6 * $period}]
if {$mode eq ""} {
    set test_time [expr {0.4 * $test_period - ceil(30.0 * $test_period) / 1000.0}]
    set scan_en_delay [expr {$period - ceil(30.0 * $period) / 1000.0 - $test_time}]
}
set_input_delay {*}$outside -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $half [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

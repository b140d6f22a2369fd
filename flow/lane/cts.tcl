source flow/common/load.tcl
source flow/common/clock.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf buffer
# drives more than eight pins.
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
build_clock_tree $::env(CTS_MAX_SKEW)

# SPARE FLOPS
# The spare flops are sinks of the tree and are held from here on, like the
# other spare cells. Held before, their clock pins could not be moved.
if {[info exists ::env(SPARE_PREFIX)]} {
  hold_spare_flops $::env(SPARE_PREFIX)
}

# ROUTES FOR THE MEASURES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)
global_route -allow_congestion
set ::clock_routes 1

# MACRO CLOCK PINS
# The tree taps the SRAMs' clock pins about 0.3 ns before the flops. Each
# pin gets buffers in front until it meets the flops' mean, because an
# early macro clock adds to the skew between the levels. With
# MACRO_LATE_TOLERANCE, a pin that the tree taps late moves up the tree
# first.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      lappend macro_pins $pin
    }
  }
}
set registers [lmap pin [clock_sinks] {expr {$pin in $macro_pins ? [continue] : $pin}}]
if {[info exists ::env(MACRO_LATE_TOLERANCE)]} {
  puts "late macro clock pins moved up [raise_late_macro_pins $macro_pins $registers $::env(MACRO_LATE_TOLERANCE) $::env(CTS_CLUSTER_SIZE)]"
}
balance_macro_pins $::env(CLOCK_DELAY_CELL) $macro_pins $registers

# ROOT DELAY
# Buffers between the clock pin and the root of the tree bring the mean
# insertion up to its target, which the top's tree matches at the lane pin.
set root_buffers [delay_clock clock_root $::env(CLOCK_ROOT_CELL) $::env(CLOCK_INSERTION) [clock_sinks] \
  [get_nets -of_objects [get_ports clk]]]

# TRIM
# The chain's cells were placed on their driver and legalization spreads
# them, so the chain is trimmed again on the global routes of the legal
# placement, before the repairs see it.
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  puts "clock trim $chain [trim_chain $chain $target $pattern $measure 0]"
}
set ::clock_routes 0

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built and its wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_design -cap_margin $::env(DESIGN_MARGIN) -slew_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# REPORTS
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/cts.rpt w]
puts $report "root buffers   [llength $root_buffers]"
report_insertion $report registers $registers
report_insertion $report macros $macro_pins
report_insertion $report all [clock_sinks]
close $report
set timing $::env(REPORT_DIR)/cts_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/cts_electrical.rpt
report_design_area > $::env(REPORT_DIR)/cts_area.rpt

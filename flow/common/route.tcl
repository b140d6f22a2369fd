set ::clock_tree_built 1
source flow/common/load.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# CLOCK TRIM
# The delay chains are trimmed on the routed wires ahead of the repair, so
# that hold is repaired against the clock that sign-off times. Trimmed after
# the repair, the top's chain lost 0.2 ns and hold into its ports with it.
source flow/common/clock.tcl
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  set changes [trim_chain $chain $target $pattern $measure]
  puts "clock trim $chain $changes"
  if {[llength $changes] > 0} {
    detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
  }
}

# TIMING REPAIR
source flow/common/routed_repair.tcl
repair_on_routes $::env(REPORT_DIR)/route_drc.rpt

check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# CHECKS
set report [open $::env(REPORT_DIR)/route.rpt w]
puts $report "router violations [route_markers $::env(REPORT_DIR)/route_drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/route_antenna.rpt]"
close $report

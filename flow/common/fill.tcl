set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRIM
# The tree's delay chains were set on global routes, which extraction reads
# up to 0.1 ns off, and the repair rounds route clock nets again. So each
# chain is trimmed last, on the routed design as read from its database:
# extraction right after detailed_route in one session read the gated
# branches of the top 0.13 ns early. A trim is chain:target:pattern of the
# sinks that set it:measure.
set trims {}
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  lappend trims "$chain [trim_chain $chain $target $pattern $measure]"
  detailed_route -output_drc $::env(REPORT_DIR)/fill_drc.rpt -verbose 1
}

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# CHECKS
set report [open $::env(REPORT_DIR)/fill.rpt w]
puts $report "clock trims [join $trims {, }]"
puts $report "router violations [route_markers $::env(REPORT_DIR)/fill_drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/fill_antenna.rpt]"
close $report

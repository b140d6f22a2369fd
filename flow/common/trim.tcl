set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/clock.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRIM
# The repair rounds route clock nets again, so each delay chain is trimmed
# last on the routed design, measured on extracted wires, and routed again.
# A trim is chain:target:pattern of the sinks that set it:measure.
set trims {}
set trimmed 0
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  set changes [trim_chain $chain $target $pattern $measure]
  lappend trims "$chain [expr {[llength $changes] > 0 ? [join $changes {, }] : {none}}]"
  if {[llength $changes] > 0} {
    detailed_route -output_drc $::env(REPORT_DIR)/trim_drc.rpt -verbose 1
    set trimmed 1
  }
}

# HOLD AFTER THE TRIM
# A trim moves a branch of the tree by up to 0.1 ns, which the top's hold
# between its gated and plain sinks lost, so the routed repair runs again.
if {$trimmed} {
  source flow/common/routed_repair.tcl
  repair_on_routes $::env(REPORT_DIR)/trim_drc.rpt
}
set markers [route_markers $::env(REPORT_DIR)/trim_drc.rpt]

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# CHECKS
set report [open $::env(REPORT_DIR)/trim.rpt w]
puts $report "clock trims [join $trims {; }]"
puts $report "router violations $markers"
close $report

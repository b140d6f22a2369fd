set ::clock_tree_built 1
source flow/common/load.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
# Plain fill cells only, because the decap cells break rule M1.b.
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# CHECKS
set report [open $::env(REPORT_DIR)/fill.rpt w]
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/fill_antenna.rpt]"
close $report

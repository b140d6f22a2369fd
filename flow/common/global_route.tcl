set ::clock_tree_built 1
source flow/common/load.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]

# ROUTING LAYERS
# Metal2 and Metal3 are held back so that the detailed router finds room
# for pin access there, which halves its time at this size.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt
estimate_parasitics -global_routing
set timing [open $::env(REPORT_DIR)/global_route.rpt w]
puts $timing "before repair: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# TIMING REPAIR
# Repairs on the routes' parasitics change a few cells, whose nets are
# routed again at the end of the session. The port budgets' reference is
# taken again on these parasitics.
read_constraints
global_route -start_incremental
repair_design -cap_margin $::env(DESIGN_MARGIN) -slew_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt
estimate_parasitics -global_routing
puts $timing "after repair:  setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# ANTENNAS
# Diodes go on the nets whose global routes break the ratios by the margin,
# and the detailed router mends the rest with bridges.
global_route -start_incremental
set diodes [repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)]
detailed_placement
global_route -end_incremental
puts $timing "antenna diodes [llength $diodes]"
puts $timing "antenna violations [check_antennas]"
close $timing

check_placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# REPORTS
estimate_parasitics -global_routing
set timing $::env(REPORT_DIR)/global_route_timing.rpt
report_tns -max > $timing
report_tns -min >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/global_route_electrical.rpt
report_design_area > $::env(REPORT_DIR)/global_route_area.rpt

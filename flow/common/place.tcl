source flow/common/load.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN REPAIR
# Timing-driven global placement has already buffered the scan enable and
# the other wide nets; this mends the slews and loads left over.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v

# TIMING
# Slow corner, ideal clocks, 5% derates early and late.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set timing $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 >> $timing

# The test ports are constant in every sign-off mode but free in the flow's,
# so functional paths are also reported apart from them.
set functional [concat [all_registers] [lmap port [all_inputs] {
  expr {[get_name $port] in [split $::env(TEST_PORTS) ,] ? [continue] : $port}
}]]
set worst [lindex [find_timing_paths -from $functional -path_delay max -sort_by_slack] 0]
set timing [open $::env(REPORT_DIR)/place_functional.rpt w]
puts $timing "worst functional slack max [format %.2f [get_property $worst slack]]"
close $timing
report_checks -path_delay max -from $functional -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 >> $::env(REPORT_DIR)/place_functional.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/place_electrical.rpt
report_design_area > $::env(REPORT_DIR)/place_area.rpt

# CONGESTION
# A global route on this session alone gives the congestion of the placement;
# the database is already written without it.
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt

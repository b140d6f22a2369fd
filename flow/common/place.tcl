source flow/common/load.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# PLANNED NETS
# Each constant takes tie cells shared by neighbouring loads, and the scan
# enable and the reset each a tree behind their driver. Repair leaves the
# tie nets as they are.
source flow/common/planned_nets.tcl
set ties [concat [plan_ties sg13g2_tiehi L_HI tie_high] [plan_ties sg13g2_tielo L_LO tie_low]]
foreach tie $ties {
  [[$tie getFirstOutput] getNet] setDoNotTouch 1
}
set tree_buffers 0
foreach tree [split $::env(PLANNED_TREES) ,] {
  set name [lindex [split $tree :] 0]
  set prefix [string map {/ _} $name]_tree
  incr tree_buffers [llength [plan_tree [planned_tree_net $name] $::env(TREE_CELL) $prefix]]
}

# GLOBAL PLACEMENT'S TREES
# Timing-driven global placement buffers nets for the placement it plans,
# and keeps its buffers. Trees on nets of at most MAX_FANOUT sinks serve no
# fanout limit, so in the lane, with GPL_BUFFER_PREFIX, they go, and the
# repairs below and at the clock tree put back what a limit or a path needs.
# At the top the repair put back more buffers than it took out, for the
# slew of single loads across the strip.
set removed {}
if {[info exists ::env(GPL_BUFFER_PREFIX)]} {
  set removed [gpl_buffers_within $::env(GPL_BUFFER_PREFIX) $::env(MAX_FANOUT)]
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}

# SRAM OUTPUTS
# Some SRAM views give their data outputs a capacitance limit below any
# cell's input, so a buffer there meets nothing and only adds delay. The
# nets of the masters in SRAM_HELD_OUTPUTS are left out of repair.
set sram_outputs 0
set held_masters [expr {[info exists ::env(SRAM_HELD_OUTPUTS)] ? [split $::env(SRAM_HELD_OUTPUTS) ,] : {}}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $held_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [string match *DOUT* [[$iterm getMTerm] getName]]} {
      $net setDoNotTouch 1
      incr sram_outputs
    }
  }
}
set report [open $::env(REPORT_DIR)/planned_nets.rpt w]
puts $report "tie cells      [llength $ties]"
puts $report "tree buffers   $tree_buffers"
puts $report "sram outputs   $sram_outputs"
puts $report "gpl buffers    [llength $removed] removed"
close $report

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

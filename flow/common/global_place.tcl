source flow/common/load.tcl
source flow/common/chains.tcl
source flow/common/planned_nets.tcl

# PLACEMENT
# Weighting the clock nets behind the clock gates keeps each gated branch
# together, so that a scan chain can stay on one branch for long.
set gated [gated_clock_nets $::env(CLOCK_GATE_CELL)]
foreach net $gated {
  $net setWeight $::env(GATED_CLOCK_WEIGHT)
}
# With PLANNED_NETS, the constant nets and the scan enable are held out of
# the placer's repair, and get planned trees once their loads are placed.
# The enable is held at 0 meanwhile, as in func, since its unbuffered net
# would else make every scan input the worst path that placement weights
# its nets by.
set planned [expr {[info exists ::env(PLANNED_NETS)] && $::env(PLANNED_NETS)}]
if {$planned} {
  hold_planned_nets 1
  foreach port [split $::env(PLANNED_TREES) ,] {
    set_case_analysis 0 [get_ports $port]
  }
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
if {$planned} {
  foreach port [split $::env(PLANNED_TREES) ,] {
    unset_case_analysis [get_ports $port]
  }
  hold_planned_nets 0
}
foreach net $gated {
  $net setWeight 1
}

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORT_DIR)/global_place.rpt
report_tns >> $::env(REPORT_DIR)/global_place.rpt

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

source flow/common/load.tcl
source flow/common/chains.tcl

# PLACEMENT
# Weighting the clock nets behind the clock gates keeps each gated branch
# together, so that a scan chain can stay on one branch for long.
set gated [gated_clock_nets $::env(CLOCK_GATE_CELL)]
foreach net $gated {
  $net setWeight $::env(GATED_CLOCK_WEIGHT)
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach net $gated {
  $net setWeight 1
}

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORT_DIR)/global_place.rpt
report_tns >> $::env(REPORT_DIR)/global_place.rpt

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

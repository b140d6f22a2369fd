source flow/common/load.tcl

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORT_DIR)/global_place.rpt
report_tns >> $::env(REPORT_DIR)/global_place.rpt

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

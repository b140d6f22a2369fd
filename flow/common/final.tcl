set ::clock_tree_built 1
source flow/common/load.tcl

# RESULTS
# The netlist for simulation has no supply pins and no fill.
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells [split $::env(FILL_CELLS) ,] $::env(OUTPUT).v

# PARASITICS
extract_parasitics {*}$::extraction
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef

# TIMING BY MODE
# Each sign-off mode's constraints are read in turn. They set the same
# clocks, case values and port delays, each replacing the last.
set timing [open $::env(REPORT_DIR)/final.rpt w]
foreach mode [split $::env(MODES) ,] {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  foreach corner [split $::env(CORNERS) ,] {
    puts $timing [format "%-8s %-5s setup %7.3f  tns %8.3f  hold %7.3f  tns %8.3f" $mode $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORT_DIR)/final_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORT_DIR)/final_${mode}_hold.rpt
}
close $timing
unset ::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_electrical.rpt
report_design_area > $::env(REPORT_DIR)/final_area.rpt

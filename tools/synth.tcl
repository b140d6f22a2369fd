foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# KEEP REGISTERS
# Constant and equal registers stay, so that every register of the RTL has a
# flop of its own name for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(DESIGN) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
set_thread_count $::env(SYNTH_THREADS)
synthesize -effort high -stages $::env(SYNTH_OUT)/stages

# RESULTS
report_results > $::env(SYNTH_OUT)/results.rpt
report_cell_usage -flat > $::env(SYNTH_OUT)/cells.rpt
report_estimate -path_count 4 > $::env(SYNTH_OUT)/estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.rpt
write_netlist $::env(SYNTH_OUT)/netlist.v

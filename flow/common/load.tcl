# LIBRARIES
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(PNR_HOOK_TCL)]} {
  source $::env(PNR_HOOK_TCL)
}

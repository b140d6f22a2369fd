# LIBRARIES
# From the clock tree on, each stage times the corners of CORNERS together,
# every one with its own cell and macro libraries.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}[split $::env(CORNERS) ,]
  foreach corner [split $::env(CORNERS) ,] {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_liberty $::env(SLOW_LIB_FILES)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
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
read_constraints

# PARASITICS
# Extraction takes wire and via resistance from the technology LEF, as
# sign-off does. With the rules' own values it read an SRAM read path at
# the top 0.09 ns faster than sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res]

if {[info exists ::env(PNR_HOOK_TCL)]} {
  source $::env(PNR_HOOK_TCL)
}

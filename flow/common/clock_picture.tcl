# The clock tree viewer's picture of one clock on the routed design: every
# sink and buffer by its arrival at the slow corner, on the flow's parasitics.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

gui::show {
  save_clocktree_image -width $::env(IMAGE_WIDTH) -height $::env(IMAGE_HEIGHT) -clock $::env(CLOCK) $::env(OUTPUT)
} false

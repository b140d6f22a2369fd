set ::clock_tree_built 1
source flow/common/load.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# CLOCK TRIM
# The delay chains are trimmed on the routed wires ahead of the repair, so
# that hold is repaired against the clock that sign-off times. Trimmed after
# the repair, the top's chain lost 0.2 ns and hold into its ports with it.
source flow/common/clock.tcl
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  set changes [trim_chain $chain $target $pattern $measure]
  puts "clock trim $chain $changes"
  if {[llength $changes] > 0} {
    detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
  }
}

# TIMING REPAIR
# Setup, hold and the limits are repaired once more on extracted wires, and
# each round is routed again. Sign-off extracts the slow corner with 12 %
# more capacitance, which the margin on the limits covers. The port budgets'
# reference is taken on the extracted wires, as sign-off takes it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints

# Sign-off's own extraction reads the SRAMs' clock pins up to 0.06 ns later
# than the router's, so hold into the SRAMs is repaired with more
# uncertainty.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    lappend sram_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(DESIGN_MARGIN)

# LIMITS
# A round of that repair which only mends a limit can be taken back for the
# slack it costs, so the limits are mended once more and routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_design -cap_margin $::env(DESIGN_MARGIN) -slew_margin $::env(DESIGN_MARGIN)
detailed_placement
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# ANTENNAS
# Nets that the repairs routed again can break the ratios, mostly long runs
# on TopMetal1 from a port. Diodes go on them and their nets are routed
# again, for up to three rounds.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
}

check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# CHECKS
set report [open $::env(REPORT_DIR)/route.rpt w]
puts $report "router violations [route_markers $::env(REPORT_DIR)/route_drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/route_antenna.rpt]"
close $report

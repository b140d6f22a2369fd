# Setup, hold and the limits are repaired on extracted wires, and each round
# is routed again. Sign-off extracts the slow corner with 12 % more
# capacitance, which the margin on the limits covers. The port budgets'
# reference is taken on the extracted wires, as sign-off takes it. Sign-off
# reads the SRAMs' clock pins up to 0.06 ns later than the router, so hold
# into the SRAMs is repaired with more uncertainty, and so is hold behind
# the ports of PORT_HOLD_PORTS, which flat timing reads from an earlier mean
# arrival. A round of the repair
# that only mends a limit can be taken back for the slack it costs, so the
# limits are mended once more, and nets that the repairs routed again get
# diodes where they break the antenna ratios, for up to three rounds.
proc repair_on_routes {drc_report} {
  extract_parasitics {*}$::extraction
  read_constraints
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
      lappend sram_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
  }
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
  if {[info exists ::env(PORT_HOLD_PORTS)]} {
    set ports [get_ports [split $::env(PORT_HOLD_PORTS) ,]]
    set registers [get_fanout -from $ports -endpoints_only -only_cells]
    set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) [get_pins -quiet -of_objects $registers -filter "is_clock"]
  }
  repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(DESIGN_MARGIN)

  extract_parasitics {*}$::extraction
  repair_design -cap_margin $::env(DESIGN_MARGIN) -slew_margin $::env(DESIGN_MARGIN)
  detailed_placement
  detailed_route -output_drc $drc_report -verbose 1

  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    detailed_route -output_drc $drc_report -verbose 1
  }
}

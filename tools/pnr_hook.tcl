# Parasitic estimates follow the kit's extraction rules rather than the
# per-layer values alone.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED REPAIR
# The router repairs setup, hold and the limits on extracted wires in
# rounds, routes each round again and takes back a round that loses. Its
# hold repair by default also pads ends that already meet the margin, which
# sign-off does not need, so only the ends that miss it are repaired. A
# round whose routing left antenna violations on a port's net was put back,
# hold repair there with it, so the stage's own antenna rounds mend them
# after the repair.
proc repair_routed {setup_margin hold_margin design_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $::extraction \
    -hold_args [list -hold_missed_only] -skip_antennas \
    -design_args [list -cap_margin $design_margin -slew_margin $design_margin]
}

# HOLD REPAIR
# Only the ends that miss the margin get hold cells.
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# TRIALS
# A change that is only priced is taken back with its wiring.
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}

proc trial_keep {} {
  end_trial -keep
}

# ROUTER MARKERS
# The router's checker counts the markers on the routed design without
# routing anything.
proc route_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

# CLOCK TREE
# The router's tree builder spends skew on the data paths unless -max_skew
# bounds it. With CLOCK_SINK_SLEW its leaves aim at that slew at the
# registers, in place of the one it takes from the libraries.
proc build_clock_tree {max_skew args} {
  if {[info exists ::env(CLOCK_SINK_SLEW)]} {
    lappend args -max_slew $::env(CLOCK_SINK_SLEW)
  }
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# EDITS
# The router places the cells that an edit changed and routes the nets that
# it changed, with or without detailed routing and extraction, and returns
# overflow, setup and hold. The first call opens the incremental session.
proc route_edit {{level global}} {
  if {$level eq "detailed"} {
    return [follow_edits -detailed]
  }
  return [follow_edits]
}

# PRICE OF SPEED
# The router's repair stops where a step costs more area than the period it
# gains is worth; the ratio sets that price.
proc setup_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# EFFORT
proc repair_effort {level} {
  set_effort $level
}

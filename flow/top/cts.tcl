source flow/common/load.tcl
source flow/common/clock.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
set lane_pins {}
foreach lane $lanes {
  lappend lane_pins [$lane findITerm clk]
}
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]

# CLOCK AREA
# The keep-out of the clock area goes; the delay chains are placed there
# once they are built.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set die_centre [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
set core_x0 [microns [$core xMin]]
set core_y1 [microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set area_x0 [expr {$core_x0 + round(($die_centre - $::env(CLOCK_AREA_WIDTH) / 2.0 - $core_x0) / $site_width) * $site_width}]
set area_x1 [expr {$area_x0 + round($::env(CLOCK_AREA_WIDTH) / $site_width) * $site_width}]
set area_y0 [expr {$core_y1 - $::env(CLOCK_AREA_ROWS) * $row_height}]
set area_found 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == round($area_x0 * $dbu) && [$box yMin] == round($area_y0 * $dbu) &&
      [$box xMax] == round($area_x1 * $dbu) && [$box yMax] == round($core_y1 * $dbu)} {
    odb::dbBlockage_destroy $blockage
    set area_found 1
  }
}
if {!$area_found} {
  error "clock area: no keep-out at $area_x0 $area_y0 $area_x1 $core_y1"
}

# ROOT MUX
# The mux between clk and test_clk stands under the clock pins, so the
# root's wire is short and the same for every branch.
set mux [$block findInst $::env(CLOCK_MUX)]
set root [[$mux findITerm X] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
place_at $mux $centre [expr {$core_top - 10}]

# H-TREE
# The trunk runs east and west along the strip just above the lanes' pin
# keep-outs, splits between lanes 0 and 1 and between lanes 2 and 3, and
# ends over the middle of each lane's north edge, where the leaf drives the
# lane's clock pin. Each branch has the same count of repeaters at the same
# spacing, so the four lanes see the same delay.
set cell [$db findMaster $::env(TRUNK_CELL)]
set trunk_y [expr {$lane_top + $::env(MACRO_PIN_HALO) + 4}]
set buffers {}
proc repeater {name input x y} {
  global block cell buffers
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $output
  place_at $inst $x $y
  lappend buffers $inst
  return $output
}

# Branch from x0 to x1 along the trunk with the given count of repeaters,
# the last at x1.
proc branch {name input x0 x1 count} {
  global trunk_y
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set net [repeater "${name}_$k" $net $x $trunk_y]
  }
  return $net
}

set lane_x [lmap pin $lane_pins {
  set box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
  expr {[microns [[[$pin getInst] getBBox] xMin]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
}]
foreach pin $lane_pins {
  $pin disconnect
}
set trunk [repeater clock_trunk $root $centre $trunk_y]
set halves [list [branch clock_trunk_west $trunk $centre \
                    [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2}] $::env(TRUNK_REPEATERS)] \
                 [branch clock_trunk_east $trunk $centre \
                    [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}] $::env(TRUNK_REPEATERS)]]
foreach index {0 1 2 3} {
  set half [lindex $halves [expr {$index / 2}]]
  set split [expr {([lindex $lane_x [expr {$index / 2 * 2}]] + [lindex $lane_x [expr {$index / 2 * 2 + 1}]]) / 2}]
  set leaf [branch "clock_lane$index" $half $split [lindex $lane_x $index] $::env(LANE_REPEATERS)]
  [lindex $lane_pins $index] connect $leaf
}

# TOP SINKS
# The other loads of the root move behind two buffers of their own: one
# for the clock gates and one for every other sink. A gate and the tree
# behind it take about 0.7 ns, so each branch gets its own delay below.
# Trees are built on these nets, behind the gates and on tck, and the trunk
# is left as it is.
proc branch_buffer {name x y} {
  global block cell root
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $root
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  place_at $inst $x $y
  return $inst
}
set top_buffer [branch_buffer clock_top $centre [expr {$core_top - 20}]]
set gate_buffer [branch_buffer clock_gates $centre [expr {$core_top - 30}]]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in [list $top_buffer $gate_buffer [lindex $buffers 0]]} {
    continue
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    $iterm connect [[$gate_buffer findITerm X] getNet]
  } else {
    $iterm connect [[$top_buffer findITerm X] getNet]
  }
}
detailed_placement
foreach inst $buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

set tree_nets [list clock_top_net clock_gates_net [[[$block findBTerm tck] getNet] getName]]
set gated {}
foreach iterm [[[$gate_buffer findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set net [[[$iterm getInst] findITerm GCLK] getNet]
    lappend tree_nets [$net getName]
    lappend gated [$net getName]
  }
}
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
build_clock_tree $::env(CTS_MAX_SKEW) -clk_nets $tree_nets

# SPARE FLOPS
# The spare flops are sinks of the tree and are held from here on, like the
# other spare cells. Held before, their clock pins could not be moved.
if {[info exists ::env(SPARE_PREFIX)]} {
  hold_spare_flops $::env(SPARE_PREFIX)
}

# ROUTES FOR THE MEASURES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)
global_route -allow_congestion
set ::clock_routes 1

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      lappend macro_pins $pin
    }
  }
}
set top_sinks {}
foreach pin [clock_sinks] {
  if {![string match u_lane* [get_full_name $pin]] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend top_sinks $pin
  }
}
set registers [lmap pin $top_sinks {expr {$pin in $macro_pins ? [continue] : $pin}}]
balance_macro_pins $::env(CLOCK_DELAY_CELL) $macro_pins $registers

# INSERTION
# The root is delayed until the lanes' clock pins see their target. Then
# the sinks behind the gates and the others each get the rest of theirs,
# by the middle of their window, since each sink must lie within it.
set gated_sinks [sinks_below [get_nets $gated]]
set plain_sinks [lmap pin $top_sinks {expr {$pin in $gated_sinks ? [continue] : $pin}}]
set lane_sinks [lmap pin $lane_pins {get_pins [[$pin getInst] getName]/clk}]
set root_buffers [delay_clock clock_root $::env(CLOCK_ROOT_CELL) $::env(LANE_PIN_INSERTION) $lane_sinks \
  [get_nets [$root getName]]]
set top_buffers [delay_clock clock_top_delay $::env(CLOCK_ROOT_CELL) $::env(CLOCK_INSERTION) $plain_sinks \
  [get_nets clock_top_net] {} middle_arrival]

# The trees behind the gates differ by up to 0.2 ns. The chain of the gates
# brings the latest of them to the target, and each earlier gate then gets
# buffers in front of its clock pin until its own sinks meet it too.
set groups [lmap name $gated {sinks_below [get_nets $name]}]
set gate_buffers [delay_clock clock_gates_delay $::env(CLOCK_ROOT_CELL) $::env(CLOCK_INSERTION) $groups \
  [get_nets clock_gates_net] {} latest_mean]
set index 0
foreach name $gated group $groups {
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction==output"]]
  set clock_pin [lmap pin [get_pins -of_objects $gate -filter "direction==input"] {
    expr {[get_property $pin is_clock] ? $pin : [continue]}
  }]
  set gate_buffers [concat $gate_buffers [delay_clock "gate_clock$index" $::env(CLOCK_DELAY_CELL) \
    $::env(CLOCK_INSERTION) $group "" $clock_pin]]
  incr index
}

# CHAINS IN PLACE
# The root mux with the root's chain, and each branch buffer with its
# chain, stand in the clock area in the order of the signal, each chain
# from a row of its own, every stage beside the one before, and held there.
set area_groups [list [concat [list $mux] [chain_order $root clock_root]] \
  [concat [list $top_buffer] [chain_order [[$top_buffer getFirstOutput] getNet] clock_top_delay]] \
  [concat [list $gate_buffer] [chain_order [[$gate_buffer getFirstOutput] getNet] clock_gates_delay]]]
set area_rows [place_in_area $area_groups $area_x0 $area_y0 $area_x1 $core_y1]
puts "clock area: [join [lmap group $area_groups {llength $group}] { + }] cells in $area_rows rows"

# TRIM
# Each chain is trimmed again on the global routes of the legal placement,
# before the repairs see it.
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach trim [split $::env(CLOCK_TRIMS) ,] {
  lassign [split $trim :] chain target pattern measure
  puts "clock trim $chain [trim_chain $chain $target $pattern $measure 0]"
}
set ::clock_routes 0

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built and its wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_design -cap_margin $::env(DESIGN_MARGIN) -slew_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement

# LANE PIN DIODES
# The lane's view has no antenna figures, so the check can't see the top's
# wires on gates inside a lane or the lane's outputs on long wires here. A
# diode goes beside each lane input and beside each gate that a lane drives.
set diode_master [$db findMaster $::env(DIODE_CELL)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "lane_diode$diodes"]
  [$diode findITerm A] connect $net
  place_at $diode $x $y
  incr diodes
}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net [microns $x] [microns $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          set box [[$load getInst] getBBox]
          add_diode $net [microns [$box xMax]] [microns [$box yMin]]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# REPORTS
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/cts.rpt w]
puts $report "trunk buffers  [llength $buffers]"
puts $report "root buffers   [llength $root_buffers]"
puts $report "top buffers    [llength $top_buffers]"
puts $report "gate buffers   [llength $gate_buffers]"
puts $report "lane diodes    $diodes"
puts $report "clock area     [join [lmap group $area_groups {llength $group}] { + }] cells in $area_rows rows"
report_insertion $report lanes $lane_sinks
report_insertion $report gated $gated_sinks
report_insertion $report ungated $plain_sinks
report_insertion $report top $top_sinks
close $report
set timing $::env(REPORT_DIR)/cts_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_tns -min >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/cts_electrical.rpt
report_design_area > $::env(REPORT_DIR)/cts_area.rpt

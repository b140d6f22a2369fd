source flow/common/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# AREA
set cell_area 0.0
set sram_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::env(LANE_MASTER)} {
    lappend lanes [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lanes [lmap item [lsort -dictionary -index 0 $lanes] {lindex $item 1}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_w [microns [$lane_master getWidth]]
set lane_h [microns [$lane_master getHeight]]

# DIE
# The lanes stand side by side along the south edge with channels between
# them, over a band of rows that holds the buffers of the pixel ports right
# under the lanes' pixel pins. The strip above holds the top's own logic
# and SRAMs at the utilization set for it, and never less than the SRAMs
# and the pin band need.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set channel $::env(LANE_CHANNEL)
set core_w [expr {[llength $lanes] * $lane_w + ([llength $lanes] - 1) * $channel}]
set strip_h [expr {($cell_area + $sram_area) * 100.0 / ($::env(STRIP_UTILIZATION) * $core_w)}]
set strip_h [expr {max($strip_h, $::env(STRIP_MIN_HEIGHT))}]
set width [expr {ceil(($core_w + 2 * $margin_x) / 0.48) * 0.48}]
set band [expr {$::env(PORT_BUFFER_ROWS) * 3.78}]
set height [expr {ceil(($band + $lane_h + $strip_h + 2 * $margin_y) / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS
# Lanes from west to east in index order, as their columns of the sensor
# come. The parameter buffer sits at the west end of the strip beside the
# parameter port and the output buffer at the east end beside the output
# port, both against the north edge with their pins facing the logic.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set index 0
foreach lane $lanes {
  set x [expr {$core_x0 + $index * ($lane_w + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $x [expr {$core_y0 + $band}]] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  incr index
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(LANE_MASTER)} {
    continue
  }
  set h [microns [$master getHeight]]
  # Placement aligns the pins to tracks, which can shift a macro by up to a
  # micron, so the east one starts a micron inside the core.
  if {[string match *u_parambuf* [$inst getName]]} {
    set x $core_x0
  } else {
    set x [expr {$core_x1 - [microns [$master getWidth]] - 1.0}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y1 - $h}]] -orientation R0
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The channels between lanes carry no cells, a band above each lane keeps
# its north pins reachable, and a band below each SRAM keeps its pin edge
# free, as in the lane.
set pin_halo $::env(MACRO_PIN_HALO)
set side_halo $::env(MACRO_SIDE_HALO)
# Rows are cut across the whole width of the channels, since rails there
# could reach no strap.
cut_rows -halo_width_x [expr {max($side_halo, $channel / 2.0 + 0.48)}] -halo_width_y $side_halo

# cut_rows also takes out the band under the lanes, so its rows are made
# again under each lane, on the site grid and clear of the lane's halo.
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
foreach lane $lanes {
  set box [$lane getBBox]
  set x0 [expr {$core_x0 + ceil(([microns [$box xMin]] - $core_x0) / $site_width) * $site_width}]
  set sites [expr {int(([microns [$box xMax]] - $x0) / $site_width)}]
  for {set k 0} {($k + 1) * $row_height <= $band - $side_halo} {incr k} {
    odb::dbRow_create $block "PORT_ROW_[$lane getName]_$k" $site [expr {round($x0 * $dbu)}] \
      [expr {round(($core_y0 + $k * $row_height) * $dbu)}] [expr {$k % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
  }
}
# The clock area, CLOCK_AREA_WIDTH wide and CLOCK_AREA_ROWS rows high, on
# the site grid around the given centre and against the core's north edge
proc clock_area_box {core_x0 core_y1 centre site_width row_height} {
  set x0 [expr {$core_x0 + round(($centre - $::env(CLOCK_AREA_WIDTH) / 2.0 - $core_x0) / $site_width) * $site_width}]
  set x1 [expr {$x0 + round($::env(CLOCK_AREA_WIDTH) / $site_width) * $site_width}]
  return [list $x0 [expr {$core_y1 - $::env(CLOCK_AREA_ROWS) * $row_height}] $x1 $core_y1]
}
proc block_area {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set lane_top [expr {$core_y0 + $band + $lane_h}]
# The last lane ends a site short of the core's east edge. That site would
# hold a lone fill cell, whose implant is under the pSD.k area, so the
# keep-out above it runs to the core's edge.
foreach lane $lanes {
  set box [$lane getBBox]
  set x1 [microns [$box xMax]]
  if {$x1 >= $core_x1 - 1} {
    set x1 $core_x1
  }
  block_area [microns [$box xMin]] $lane_top $x1 [expr {$lane_top + $pin_halo}]
  if {[microns [$box xMax]] < $core_x1 - 1} {
    block_area [microns [$box xMax]] $core_y0 [expr {[microns [$box xMax]] + $channel}] [expr {$lane_top + $pin_halo}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(LANE_MASTER)} {
    set box [$inst getBBox]
    set y [microns [$box yMin]]
    block_area [expr {[microns [$box xMin]] - $side_halo}] [expr {$y - $pin_halo}] \
      [expr {[microns [$box xMax]] + $side_halo}] $y
  }
}

# CLOCK AREA
# The clock's delay chains stand in an area of their own under the clock
# pins, kept free of logic until the clock tree places them there in order.
# Legalization spread chains that were placed on their drivers over some
# 40 um, in no order, and their hops then added 0.25 ns that the trims had
# to find again after every change.
set clock_area [clock_area_box $core_x0 $core_y1 [expr {$width / 2.0}] $site_width $row_height]
block_area {*}$clock_area

# PINS
# The parameter, TAP and scan inputs enter on the west edge, the output
# stream and scan outputs leave on the east edge, both in the strip with the
# scan ports lowest, next to the lanes' scan pins. Clocks and reset enter at
# the middle of the north edge, and each pixel port sits straight under the
# pin of its lane.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
proc place_column {names layer x y0 y1} {
  set pitch [expr {($y1 - $y0) / max([llength $names], 1)}]
  set index 0
  foreach name $names {
    set y [expr {round(($y0 + ($index + 0.5) * $pitch) / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set side_layer $::env(SIDE_PIN_LAYER)
set strip_y0 [expr {$lane_top + $pin_halo}]
set west [concat [ports scan_in*] [ports {scan_en test_mode}] [ports {tck tms tdi tdo trst_n}] \
  [ports {param_tvalid param_tready param_tlast param_tdata*}]]
place_column $west $side_layer 0 $strip_y0 $core_y1
set east [concat [ports scan_out*] [ports {out_tvalid out_tready out_tlast out_tuser* out_tdata*}]]
place_column $east $side_layer $width $strip_y0 $core_y1

set edge_layer $::env(PIN_LAYER)
set centre [expr {$width / 2.0}]
set offset -6.72
foreach name {test_clk clk rst_n} {
  set x [expr {round(($centre + $offset) / 0.48) * 0.48}]
  place_pin -pin_name $name -layer $edge_layer -location [list $x $height] -force_to_die_boundary
  set offset [expr {$offset + 6.72}]
}

set index 0
foreach lane $lanes {
  set origin [[$lane getBBox] xMin]
  foreach mterm [$lane_master getMTerms] {
    set name [$mterm getName]
    if {![string match pix_* $name]} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [microns [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]]
    set port "pix${index}_[string range $name 4 end]"
    place_pin -pin_name $port -layer $edge_layer -location [list $x 0] -force_to_die_boundary
  }
  incr index
}

# RESULTS
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "die            %.2f x %.2f um" $width $height]
puts $report [format "core           %.2f %.2f %.2f %.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "strip          %.2f um above the lanes" $strip_h]
puts $report [format "cell area      %.0f um2" $cell_area]
puts $report [format "sram area      %.0f um2" $sram_area]
puts $report [format "strip use      %.1f %%" [expr {100.0 * ($cell_area + $sram_area) / ($core_w * $strip_h)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-24s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

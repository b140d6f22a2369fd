source flow/common/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# The outline is sized for the netlist that enters global placement, so each
# flop counts at the area of the scan flop that replaces it after the
# floorplan.
source flow/common/scan_twins.tcl
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) - $area}]
  }
}
set cell_area [expr {$cell_area + $scan_area}]

# The spares stage adds SPARE_SHARE percent of this area ahead of global
# placement, so the outline counts it too.
if {[info exists ::env(SPARE_SHARE)]} {
  set cell_area [expr {$cell_area * (1.0 + $::env(SPARE_SHARE) / 100.0)}]
}

# DIE
# The outline is sized from the netlist so that cells and macros fill the
# core to the starting utilization, with the die exactly ASPECT_RATIO times
# as tall as wide. The width is a multiple of two sites, so that the height
# stays on the manufacturing grid.
set ratio $::env(ASPECT_RATIO)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set b [expr {-2.0 * ($margin_y + $ratio * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set width [expr {round($width / 0.96) * 0.96}]

set height [expr {$width * $ratio}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set pitch [expr {[[[ord::get_db_tech] findLayer TopMetal1] getPitch] / double($dbu)}]
make_tracks TopMetal1 -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS
# Row buffer in the south-west corner with its pins facing north, then the
# two banks stacked back to back on the west edge: bank 0 faces the sampler
# region below it and bank 1 the north band. The column east of the banks is
# the only route between the south region and the north edge.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pin_halo $::env(MACRO_PIN_HALO)
set side_halo $::env(MACRO_SIDE_HALO)

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $name]} {
    set rowbuf $inst
  } elseif {[string match *u_bank0* [$inst getName]]} {
    set bank0 $inst
  } elseif {[string match *u_bank1* [$inst getName]]} {
    set bank1 $inst
  }
}
proc master_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $rowbuf] rowbuf_w rowbuf_h
lassign [master_size $bank0] bank_w bank_h

# The free height is split between the region south of the banks and the
# north band in the ratio of the area of the cells named after the units
# that go to each, which are mostly their registers.
# The pixel path, history, patch generator, samplers and bank 0's pipeline
# go south; records, bank 1's pipeline, drain, slots, BIST and control go
# north. Logic without a unit's name follows the same ratio.
set south_area 0.0
set named_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] .] 0]
  if {[$master isBlock] || ![string match u_* $unit]} {
    continue
  }
  if {$unit eq "u_accum"} {
    set unit [join [lrange [split [$inst getName] .] 0 1] .]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set named_area [expr {$named_area + $area}]
  if {$unit in [split $::env(SOUTH_UNITS) ,]} {
    set south_area [expr {$south_area + $area}]
  }
}
set share [expr {$south_area / $named_area}]

set bank_gap $::env(BANK_GAP)
set free_h [expr {$core_y1 - $core_y0 - $rowbuf_h - 2 * $bank_h - $bank_gap - 4 * $pin_halo}]
set core_w [expr {$core_x1 - $core_x0}]
set beside_rowbuf [expr {($core_w - $rowbuf_w - $side_halo) * ($rowbuf_h + $pin_halo)}]
set south_h [expr {($share * ($core_w * $free_h + $beside_rowbuf) - $beside_rowbuf) / $core_w}]
set bank0_y [expr {$core_y0 + $rowbuf_h + 2 * $pin_halo + $south_h}]
set bank0_y [expr {round($bank0_y / 3.78) * 3.78}]
set bank1_y [expr {$bank0_y + $bank_h + $bank_gap}]

place_macro -macro_name [$rowbuf getName] -location [list $core_x0 $core_y0] -orientation MX
place_macro -macro_name [$bank0 getName] -location [list $core_x0 $bank0_y] -orientation R0
place_macro -macro_name [$bank1 getName] -location [list $core_x0 $bank1_y] -orientation MX
foreach inst [list $rowbuf $bank0 $bank1] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut around every macro, and a deeper hard blockage in front of
# the pin edge keeps the pin escapes on Metal2 and Metal3 free of cells.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
proc block_area {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach inst [list $rowbuf $bank0 $bank1] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $side_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $side_halo}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] / double($dbu)}]
    block_area $x0 $y $x1 [expr {$y + $pin_halo}]
  } else {
    set y [expr {[$box yMin] / double($dbu)}]
    block_area $x0 [expr {$y - $pin_halo}] $x1 $y
  }
}

# The column east of the banks carries the north-south wiring of the lane,
# so cells there are held to a lower density to leave its tracks free. The
# global placer keeps such a region clear altogether, which leaves the room
# to the buffers that repair puts on the long wires across it.
set column [odb::dbBlockage_create $block \
  [expr {round(([[$bank0 getBBox] xMax] / double($dbu) + $side_halo) * $dbu)}] [[$bank0 getBBox] yMin] \
  [$core xMax] [[$bank1 getBBox] yMax]]
$column setMaxDensity $::env(COLUMN_DENSITY)

# PINS
# Pixels enter on the south edge under the pixel registers east of the row
# buffer. Every other port is on the north edge: scan inputs at the west end,
# scan outputs at the east end, the clock in the middle, records towards the
# west and drain, BIST and status towards the east above the column.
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
proc place_group {names layer y x0 x1} {
  set count [llength $names]
  set pitch [expr {($x1 - $x0) / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $pitch}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set pin_layer $::env(PIN_LAYER)
set scan_span [expr {32 * $::env(SCAN_PIN_PITCH)}]
set centre [expr {$width / 2.0}]
set west [ports {test_mode scan_en rst_n stat_clear bist_start rec_valid rec_index* rec_dx* rec_dy* rec_step* rec_focus*}]
set east [ports {rec_req bist_busy bist_done bist_fail* stat_err* drain_req drain_row* drain_valid drain_last drain_err drain_data*}]

place_group [ports scan_in*] $pin_layer $height $core_x0 [expr {$core_x0 + $scan_span}]
place_group $west $pin_layer $height [expr {$core_x0 + $scan_span + 10}] [expr {$centre - 5}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {round($centre / 0.48) * 0.48}] $height] -force_to_die_boundary
place_group $east $pin_layer $height [expr {$centre + 5}] [expr {$core_x1 - $scan_span - 10}]
place_group [ports scan_out*] $pin_layer $height [expr {$core_x1 - $scan_span}] $core_x1

set pixel_x0 [expr {$core_x0 + $rowbuf_w + $side_halo + 10}]
place_group [ports {pix_valid pix_sol pix_sof pix_data*}] $pin_layer 0 $pixel_x0 [expr {$core_x1 - 10}]

# RESULTS
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "die            %.2f x %.2f um (height/width %.3f)" $width $height [expr {$height / $width}]]
puts $report [format "core           %.2f %.2f %.2f %.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell area      %.0f um2, of which the scan swap adds %.0f um2" $cell_area $scan_area]
puts $report [format "macro area     %.0f um2" $macro_area]
puts $report [format "utilization    %.1f %% at the start of global placement" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "south share    %.2f of the register area, %.0f um below the banks" $share $south_h]
foreach inst [list $rowbuf $bank0 $bank1] {
  set box [$inst getBBox]
  puts $report [format "%-30s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

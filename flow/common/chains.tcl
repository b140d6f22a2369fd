proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Location of a port or of a pin of a placed instance
proc terminal_centre {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    return [box_centre [[lindex [$terminal getBPins] 0] getBBox]]
  }
  return [box_centre [$terminal getBBox]]
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {[$inst findITerm SCD] eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    lappend cells [list $inst $x $y [[$inst findITerm CLK] getNet]]
  }
  return $cells
}

# ROUTING DEPTH
# A breadth-first walk over bins of the core, around the macros, gives each
# place its wiring distance from the seed points.
proc routing_depth {seeds bin} {
  global depth grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set columns [expr {int(ceil(([microns [$core xMax]] - $x0) / $bin))}]
  set rows [expr {int(ceil(([microns [$core yMax]] - $y0) / $bin))}]
  set grid [list $x0 $y0 $bin $columns $rows]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  array unset depth
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + ($i + 0.5) * $bin}]
      set y [expr {$y0 + ($j + 0.5) * $bin}]
      set free 1
      foreach box $macros {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        set depth($i,$j) ""
      }
    }
  }

  set queue {}
  foreach seed $seeds {
    lassign [eval bin_of $seed] i j
    if {$depth($i,$j) eq ""} {
      set depth($i,$j) 0
      lappend queue [list $i $j]
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists depth($key)] && $depth($key) eq ""} {
        set depth($key) [expr {$depth($i,$j) + 1}]
        lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
      }
    }
  }
}

# A place beside a macro can fall in a blocked bin: it takes the nearest
# free one.
proc bin_of {x y} {
  global depth grid
  lassign $grid x0 y0 bin columns rows
  set i [expr {min($columns - 1, max(0, int(($x - $x0) / $bin)))}]
  set j [expr {min($rows - 1, max(0, int(($y - $y0) / $bin)))}]
  if {[info exists depth($i,$j)]} {
    return [list $i $j]
  }
  set best ""
  set best_distance 1e9
  foreach key [array names depth] {
    lassign [split $key ,] fi fj
    set distance [expr {abs($fi - $i) + abs($fj - $j)}]
    if {$distance < $best_distance} {
      set best [list $fi $fj]
      set best_distance $distance
    }
  }
  return $best
}

proc depth_at {i j fallback} {
  global depth
  if {[info exists depth($i,$j)] && $depth($i,$j) ne ""} {
    return $depth($i,$j)
  }
  return $fallback
}

# Depth of a cell in microns, with the slope of the depth around it
proc cell_depth {x y} {
  global grid
  lassign $grid x0 y0 bin
  lassign [bin_of $x $y] i j
  set here [depth_at $i $j 0]
  set gx [expr {[depth_at [expr {$i + 1}] $j $here] - [depth_at [expr {$i - 1}] $j $here]}]
  set gy [expr {[depth_at $i [expr {$j + 1}] $here] - [depth_at $i [expr {$j - 1}] $here]}]
  set centre_x [expr {$x0 + ($i + 0.5) * $bin}]
  set centre_y [expr {$y0 + ($j + 0.5) * $bin}]
  set d [expr {$here * $bin + ($gx * ($x - $centre_x) + $gy * ($y - $centre_y)) / 2.0}]
  return [list $d $gx $gy]
}

# ORDER
# A band is walked along the lines of equal depth, eastward where they
# allow. Each step goes to the cell that is cheapest to reach: its distance,
# plus a price for stepping back along the lines and a price for changing
# clock net, which costs a lockup latch.
proc order_band {band} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $band {
    lassign $cell inst x y clock
    lassign [cell_depth $x $y] d gx gy
    set sum_x [expr {$sum_x + $gx}]
    set sum_y [expr {$sum_y + $gy}]
  }
  set along_x [expr {-$sum_y}]
  set along_y $sum_x
  if {$along_x < 0 || ($along_x == 0 && $along_y < 0)} {
    set along_x [expr {-$along_x}]
    set along_y [expr {-$along_y}]
  }
  set norm [expr {max(1e-9, hypot($along_x, $along_y))}]

  set left {}
  foreach cell $band {
    lassign $cell inst x y clock
    lappend left [list [expr {($x * $along_x + $y * $along_y) / $norm}] $cell]
  }
  set left [lsort -real -index 0 $left]
  set back_price $::env(STITCH_BACK_PRICE)
  set clock_price $::env(STITCH_CLOCK_PRICE)
  set ordered {}
  lassign [lindex $left 0] u cell
  set left [lrange $left 1 end]
  while 1 {
    lappend ordered $cell
    if {[llength $left] == 0} {
      break
    }
    lassign $cell inst x y clock
    set best 0
    set best_cost 1e18
    set index 0
    foreach item $left {
      lassign $item next_u next
      lassign $next next_inst next_x next_y next_clock
      set cost [expr {abs($next_x - $x) + abs($next_y - $y) + $back_price * max(0.0, $u - $next_u)}]
      if {$next_clock ne $clock} {
        set cost [expr {$cost + $clock_price}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $left $best] u cell
    set left [lreplace $left $best $best]
  }

  # A chain must not end on the first stage of a synchronizer.
  if {[llength $ordered] > 1 \
    && [string match "*.$::env(SCAN_SYNC_FIRST_STAGE)*" [[lindex $ordered end 0] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  return $ordered
}

# Cells are sorted by the mean depth of their clock net, then by their own
# depth, and cut into consecutive bands of the given sizes. A clock net's
# cells then fill bands of their own as far as the sizes allow, which saves
# lockup latches, and a clock net's cells lie close together anyway.
proc depth_bands {cells sizes} {
  set sums [dict create]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y clock
    set d [lindex [cell_depth $x $y] 0]
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $d : $d}]
    lappend keyed [list $d $cell]
  }
  set keyed [lmap item $keyed {
    set clock [lindex $item 1 3]
    list [expr {[dict get $sums $clock] / [dict get $counts $clock]}] {*}$item
  }]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lmap item [lsort -real -index 0 $keyed] {lrange $item 1 end}]
  set bands {}
  set start 0
  foreach size $sizes {
    lappend bands [lmap item [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $item 1}]
    incr start $size
  }
  return $bands
}

# WIRING
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes buffers and tie cells that drive nothing once a port or pin has
# been taken off their net.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isBlock]} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A lockup latch is open while the launching clock is low, so the next
# branch captures on its rising edge what the last one launched.
proc lockup_latch {name data clock x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_HIGH_CELL)] "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm $::env(TIE_HIGH_PIN)] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  set q [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $q
  return $q
}

# Wires one chain from an input through the cells to an output port or pin.
# A lockup latch goes between neighbours on different clock nets, after an
# input that a block launches on its own clock branch, and before an output
# into such a block, but never in front of an output port.
proc connect_chain {name input input_clock cells output output_lockup} {
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$input getName]]
    $input connect $net
  }
  set clock $input_clock
  set branch [expr {$input_clock ne ""}]
  lassign [terminal_centre $input] x y
  set lockups 0
  foreach cell $cells {
    lassign $cell inst cell_x cell_y cell_clock
    if {$branch || ($clock ne "" && $clock ne $cell_clock)} {
      set net [lockup_latch "${name}_lockup$lockups" $net $clock $x $y]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set clock $cell_clock
    set branch 0
    set x $cell_x
    set y $cell_y
  }
  if {$branch || ($output_lockup && $clock ne "")} {
    set net [lockup_latch "${name}_lockup$lockups" $net $clock $x $y]
    incr lockups
  }
  set old [$output getNet]
  if {$old ne "NULL" && $old ne $net} {
    $output disconnect
    # A net that stays on a block's pin gives up the port's name, or the
    # netlist merges it with the port again.
    if {[$old getName] eq [$output getName]} {
      $old rename "${name}_source"
    }
    remove_dead_drivers $old
  }
  $output connect $net
  return $lockups
}

# Manhattan length of a chain's wires, from its input to its output
proc chain_wire {input cells output} {
  lassign [terminal_centre $input] px py
  set wire 0.0
  foreach cell $cells {
    lassign $cell inst x y
    set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }
  lassign [terminal_centre $output] x y
  return [expr {$wire + abs($x - $px) + abs($y - $py)}]
}

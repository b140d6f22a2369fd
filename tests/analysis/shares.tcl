# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# HOLD CELLS
# A port buffer that the repair swapped for a delay cell keeps its name, so
# every delay cell counts as a hold cell, whatever its name.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [matches [$master getName] $::env(SPARE_CELLS)]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  if {[matches [$instance getName] $::env(HOLD_NAMES)] || [matches [$master getName] $::env(HOLD_CELLS)]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# SCAN LOADS
proc scan_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match $::env(BLOCK_SCAN_INPUTS) $pin]
  }
  if {[string match $::env(LOCKUP_CELL) [$master getName]]} {
    return [expr {$pin eq "D"}]
  }
  return [expr {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"}]
}

# A buffer or delay cell in a chain counts as a scan load
proc scan_input {iterm} {
  if {[scan_load $iterm]} {
    return 1
  }
  set instance [$iterm getInst]
  if {![matches [[$instance getMaster] getName] $::env(REPEATER_CELLS)]} {
    return 0
  }
  foreach output [$instance getITerms] {
    if {[$output getIoType] eq "OUTPUT" && ([$output getNet] eq "NULL" || ![scan_only [$output getNet]])} {
      return 0
    }
  }
  return 1
}

proc scan_port {bterm} {
  string match $::env(SCAN_OUTPUTS) [$bterm getName]
}

proc scan_only {net} {
  global verdicts
  set name [$net getName]
  if {[dict exists $verdicts $name]} {
    return [dict get $verdicts $name]
  }
  dict set verdicts $name 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
      if {![scan_input $iterm]} {
        return 0
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      if {![scan_port $bterm]} {
        return 0
      }
    }
  }
  dict set verdicts $name [expr {$loads > 0}]
  return [expr {$loads > 0}]
}

# ROUTED TREES
# Segments are split where another point of the net lies on them, because
# a route may branch from the middle of a segment.
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points [dict create]
  set previous ""
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in $starts} {
      set previous ""
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }

  set graph [dict create]
  foreach segment $segments {
    lassign $segment first last
    lassign $first x1 y1
    lassign $last x2 y2
    set inner {}
    dict for {point _} $points {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend inner [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
      }
    }
    set chain [concat [list $first] [lmap item [lsort -integer -index 0 $inner] {lindex $item 1}] [list $last]]
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set from [lindex $chain [expr {$i - 1}]]
      set to [lindex $chain $i]
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      dict lappend graph $from [list $to $length]
      dict lappend graph $to [list $from $length]
    }
  }
  return $graph
}

# Point of the tree on a pin, or the nearest one
proc attach {graph box} {
  set best ""
  set distance ""
  dict for {point _} $graph {
    lassign $point x y
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance eq "" || $dx + $dy < $distance} {
      set best $point
      set distance [expr {$dx + $dy}]
    }
  }
  return [list $best $distance]
}

# Wire from the driver that reaches scan loads and no other load
proc scan_branches {net} {
  global loose
  set graph [wire_graph [$net getWire]]
  if {[dict size $graph] == 0} {
    return 0
  }

  # Pins on the tree
  set pins {}
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm getIoType] eq "OUTPUT" ? "driver" : [scan_input $iterm] ? "scan" : "logic"}]
    lappend pins [list $role [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : [scan_port $bterm] ? "scan" : "logic"}]
    lappend pins [list $role [$bterm getBBox]]
  }
  set driver ""
  set loads {}
  foreach pin $pins {
    lassign $pin role box
    lassign [attach $graph $box] point distance
    if {$distance > 0} {
      incr loose
    }
    if {$role eq "driver"} {
      set driver $point
    } else {
      lappend loads [list $role $point]
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] has no driver"
  }

  # Paths back to the driver
  set parent [dict create $driver [list "" 0]]
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue point]
    foreach edge [dict get $graph $point] {
      lassign $edge next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $point $length]
        lappend queue $next
      }
    }
  }
  set roles [dict create]
  foreach load $loads {
    lassign $load role point
    if {![dict exists $parent $point]} {
      error "net [$net getName] has a load that its wire does not reach"
    }
    while {$point ne $driver} {
      set up [lindex [dict get $parent $point] 0]
      dict lappend roles $point $role
      set point $up
    }
  }

  set length 0
  dict for {point kinds} $roles {
    if {"logic" ni $kinds} {
      incr length [lindex [dict get $parent $point] 1]
    }
  }
  return $length
}

# SCAN WIRING
# A net counts whole when all its loads are scan loads. On a net that also
# feeds logic only its scan branches count, since the rest would be routed
# without the chains.
set verdicts [dict create]
set loose 0
set signal_wire 0.0
set scan_wire 0.0
set branch_wire 0.0
set scan_nets 0
set mixed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set length [[$net getWire] getLength]
  set signal_wire [expr {$signal_wire + $length}]
  if {[scan_only $net]} {
    set scan_wire [expr {$scan_wire + $length}]
    incr scan_nets
  } elseif {1 in [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" && [scan_input $iterm]}}] ||
            1 in [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" && [scan_port $bterm]}}]} {
    set branch_wire [expr {$branch_wire + [scan_branches $net]}]
    incr mixed_nets
  }
}

# FIGURES
set result [open $::env(OUTPUT) w]
puts $result "level $::env(LEVEL)"
puts $result "source $::env(INPUT)"
puts $result [format "cell_area_um2 %.1f" $cell_area]
puts $result [format "hold_area_um2 %.1f" $hold_area]
puts $result "hold_cells $hold_cells"
puts $result [format "signal_wire_um %.1f" [expr {$signal_wire / $micron}]]
puts $result [format "scan_net_wire_um %.1f" [expr {$scan_wire / $micron}]]
puts $result [format "scan_branch_wire_um %.1f" [expr {$branch_wire / $micron}]]
puts $result "scan_nets $scan_nets"
puts $result "mixed_nets $mixed_nets"
puts $result "loose_pins $loose"
close $result

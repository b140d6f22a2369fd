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

# PLAN
# The plan itself is worked out by chain_plan.py from the cells' places, the
# scan pins and the macros, and comes back as lines of cell names.
proc write_plan_input {path cells pins} {
  set block [ord::get_db_block]
  set file [open $path w]
  set core [$block getCoreArea]
  puts $file "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
  foreach cell $cells {
    lassign $cell inst x y clock
    puts $file "cell [$inst getName] $x $y [$clock getName]"
  }
  foreach {name terminal clock} $pins {
    lassign [terminal_centre $terminal] x y
    puts $file "pin $name $x $y $clock"
  }
  return $file
}

proc run_plan {level input output options} {
  exec $::env(PLAN_PYTHON) flow/common/chain_plan.py $level $input $output {*}$options >@ stdout
  set file [open $output]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# A chain must not end on the first stage of a synchronizer, so the last
# such cell changes places with the nearest other cell before it.
proc end_off_synchronizer {cells} {
  set pattern "*.$::env(SCAN_SYNC_FIRST_STAGE)*"
  if {[llength $cells] < 2 || ![string match $pattern [[lindex $cells end 0] getName]]} {
    return $cells
  }
  for {set i [expr {[llength $cells] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $cells $i 0] getName]]} {
      set last [lindex $cells end]
      lset cells end [lindex $cells $i]
      lset cells $i $last
      return $cells
    }
  }
  error "every cell of a chain piece is the first stage of a synchronizer"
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
  if {[info exists ::lockup_floor]} {
    set y [expr {max($y, $::lockup_floor)}]
  }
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

# UNSTITCHING
# Takes the chains off again before a new plan: the lockup latches and their
# ties go, every data input is opened and the scan outputs are freed.
proc unstitch_chains {chains} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match scan_chain*_lockup* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  foreach cell [scan_cells] {
    [[lindex $cell 0] findITerm SCD] disconnect
  }
  for {set k 0} {$k < $chains} {incr k} {
    [$block findBTerm "scan_out\[$k\]"] disconnect
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The nets that carry the chains from one cell to the next
proc scan_nets {} {
  set nets [dict create]
  foreach cell [scan_cells] {
    set net [[[lindex $cell 0] findITerm SCD] getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# The clock nets behind the clock gates
proc gated_clock_nets {cell} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

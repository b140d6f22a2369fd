proc clock_sinks {} {
  return [get_pins -of_objects [all_registers -cells] -filter "is_clock"]
}

# Sinks reached from the nets through buffers, inverters and gates
proc sinks_below {nets} {
  set sinks [dict create]
  foreach pin [clock_sinks] {
    dict set sinks [get_full_name $pin] $pin
  }
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
          lappend found $pin
          continue
        }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Middle of the window of arrivals, for sinks that must each lie within a
# window around their target
proc middle_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Latest of the means of several groups of pins
proc latest_mean {groups} {
  return [tcl::mathfunc::max {*}[lmap group $groups {mean_arrival $group}]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Parasitics for the measures: the placement's estimate, or the global
# routes once the script has routed the tree. Long clock wires go to the
# upper layers, which only the routes show.
set ::clock_routes 0
proc clock_estimate {} {
  if {$::clock_routes} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc add_clock_buffer {name cell net pins} {
  if {$::clock_routes} {
    global_route -start_incremental
  }
  if {[llength $pins] > 0} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name $name -net_name $name]
  }
  if {$::clock_routes} {
    global_route -end_incremental
  }
  clock_estimate
  return $buffer
}

# A pair of equal inverters passes both edges with the same delay, where a
# buffer passes the rising edge about 33 ps later than the falling one at
# the slow corner. Over a chain of twenty stages that gap put the falling
# edge, which opens the lockup latches, 0.5 ns ahead of the flops' rising
# edge. The router's buffer insertion takes no inverters, so the pair is
# built in the database.
proc add_inverter_pair {name cell net pins} {
  if {$::clock_routes} {
    global_route -start_incremental
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {[llength $pins] > 0} {
    set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set input [[lindex $loads 0] getNet]
  } else {
    set input [$block findNet [get_full_name $net]]
    set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set driver [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  lassign [[lindex $driver 0] getLocation] x y
  set middle [odb::dbNet_create $block ${name}_inverted]
  set output [odb::dbNet_create $block $name]
  foreach load $loads {
    set inst [$load getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $output
    $inst setDoNotTouch $held
  }
  set first [odb::dbInst_create $block $master ${name}_a]
  set second [odb::dbInst_create $block $master ${name}_b]
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach inst [list $first $second] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$::clock_routes} {
    global_route -end_incremental
  }
  clock_estimate
  return [list $first $second]
}

proc add_clock_stage {name cell net pins} {
  if {[string match *_inv_* $cell]} {
    return [add_inverter_pair $name $cell $net $pins]
  }
  return [add_clock_buffer $name $cell $net $pins]
}

# Removes the last stages of a chain, an even count of inverters among
# them: their output's loads move to the input of the first removed.
proc remove_stages {cells} {
  set block [ord::get_db_block]
  set first [$block findInst [get_full_name [lindex $cells end]]]
  set last [$block findInst [get_full_name [lindex $cells 0]]]
  set input [[$first findITerm A] getNet]
  set output [[$last getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $inst setDoNotTouch $held
    }
  }
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Buffers go one at a time in front of the pins, or behind the driver of
# the net when no pins are given, while the arrival at the measured pins,
# by their mean or another measure, is more than half a step below the
# target. A last buffer of the fine cells is then tried, and the one that
# brings the measure nearest is kept. Returns the buffers.
proc delay_clock {name cell target measured {net ""} {pins {}} {measure mean_arrival}} {
  set added {}
  set step 0.0
  clock_estimate
  set now [$measure $measured]

  # A first stage that would overshoot by more than the sinks lag is not
  # built, so that sinks a little early stay early rather than late.
  if {$target > $now} {
    trial_begin
    set first [add_clock_stage "${name}_0" $cell $net $pins]
    set later [$measure $measured]
    if {abs($target - $later) < $target - $now} {
      trial_keep
      lappend added {*}$first
      set step [expr {$later - $now}]
      set now $later
    } else {
      trial_undo
      clock_estimate
    }
  }
  while {[llength $added] > 0 && $target - $now > $step / 2 && $step > 0 && [llength $added] < 80} {
    lappend added {*}[add_clock_stage "${name}_[llength $added]" $cell $net $pins]
    set before $now
    set now [$measure $measured]
    set step [expr {$now - $before}]
  }

  set best ""
  set best_error [expr {abs($target - $now)}]
  foreach fine [split $::env(CLOCK_FINE_CELLS) ,] {
    trial_begin
    add_clock_buffer "${name}_[llength $added]" $fine $net $pins
    set error [expr {abs($target - [$measure $measured])}]
    trial_undo
    if {$error < $best_error} {
      set best $fine
      set best_error $error
    }
  }
  if {$best ne ""} {
    lappend added [add_clock_buffer "${name}_[llength $added]" $best $net $pins]
  }
  return $added
}

# A macro clock pin that the tree taps later than the registers' mean by
# more than the tolerance moves up the tree, to the nearest net above whose
# edge is the same and which has room under the fanout limit, while it stays
# late. Returns the count of moves.
proc raise_late_macro_pins {macro_pins registers tolerance max_fanout} {
  set moves 0
  clock_estimate
  set mean [mean_arrival $registers]
  foreach pin $macro_pins {
    while {[get_property $pin arrival_max_rise] > $mean + $tolerance} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set inverted 0
      set target ""
      while {$target eq ""} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver getFirstInput] eq "NULL"} {
          break
        }
        if {[string match *_inv_* [[$driver getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set net [[$driver getFirstInput] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
          break
        }
        set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
        if {!$inverted && $loads < $max_fanout} {
          set target $net
        }
      }
      if {$target eq ""} {
        break
      }
      if {$::clock_routes} {
        global_route -start_incremental
      }
      $iterm disconnect
      $iterm connect $target
      if {$::clock_routes} {
        global_route -end_incremental
      }
      clock_estimate
      incr moves
    }
  }
  return $moves
}

# Each macro clock pin that the tree taps before the registers' mean gets
# buffers in front until it meets that mean. Returns the buffers.
proc balance_macro_pins {cell macro_pins registers} {
  clock_estimate
  set mean [mean_arrival $registers]
  set added {}
  set index 0
  foreach pin $macro_pins {
    set added [concat $added [delay_clock "macro_clock$index" $cell $mean [list $pin] "" [list $pin]]]
    incr index
  }
  return $added
}

# Insertion of the sinks of one kind, at the late arrival of the session
proc report_insertion {file label pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $values] == 0} {
    return
  }
  puts $file [format "%-24s %5d  mean %.3f  min %.3f  max %.3f  spread %.3f" $label [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Last buffer of a delay chain: the one that drives none of the others
proc chain_end {chain} {
  set cells [get_cells -quiet ${chain}_*]
  set names [lmap cell $cells {get_full_name $cell}]
  foreach cell $cells {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {
      get_full_name [get_cells -of_objects $pin]
    }]
    if {[llength [lmap load $loads {expr {$load in $names ? $load : [continue]}}]] == 0} {
      return $cell
    }
  }
  return ""
}

# The last buffers of a chain, up to the count given, from its end back
proc chain_tail {chain end count} {
  set tail [list $end]
  while {[llength $tail] < $count} {
    set input [get_pins -of_objects [lindex $tail end] -filter "direction==input"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
    if {![string match ${chain}_* [get_full_name $driver]]} {
      break
    }
    lappend tail $driver
  }
  return $tail
}

# A delay chain is trimmed in rounds. Each round prices on the global routes
# the removal of up to four stages (pairs, where the chain is of inverters)
# from its end, another size for its last buffer, and one more buffer of each
# fine cell, and keeps the change that brings the measure of the sinks that
# match the pattern nearest the target. A resized or added buffer ends the
# trim. On a routed design the measure starts from extracted wires, and each
# change is priced by its step on the global routes, which are off by a few
# percent in total but not in the step. The caller routes the changes.
# Returns the changes made.
proc trim_chain {chain target pattern measure {extracted 1}} {
  set end [chain_end $chain]
  set net [get_nets -of_objects [get_pins -of_objects $end -filter "direction==output"]]
  set measured [lmap pin [sinks_below $net] {expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]}}]
  set offset 0.0
  if {$extracted} {
    extract_parasitics -for_timing {*}$::extraction
    set offset [$measure $measured]
  }
  estimate_parasitics -global_routing
  if {$extracted} {
    set offset [expr {$offset - [$measure $measured]}]
  }

  set made {}
  for {set round 0} {$round < 8} {incr round} {
    set end [chain_end $chain]
    set net [get_nets -of_objects [get_pins -of_objects $end -filter "direction==output"]]
    set best ""
    set best_error [expr {abs($target - [$measure $measured] - $offset)}]
    set inverted [string match *_inv_* [get_property [get_lib_cells -of_objects $end] name]]
    set changes {}
    foreach count [expr {$inverted ? {2 4 6 8} : {1 2 3 4}}] {
      if {[llength [chain_tail $chain $end [expr {$count + 1}]]] > $count} {
        lappend changes [list remove $count]
      }
    }
    # A trim buffer at the end of a chain of inverter pairs goes alone or
    # with pairs behind it.
    set behind [lindex [chain_tail $chain $end 2] 1]
    if {!$inverted && $behind ne "" && [string match *_inv_* [get_property [get_lib_cells -of_objects $behind] name]]} {
      set changes {}
      foreach count {1 3 5 7} {
        if {[llength [chain_tail $chain $end [expr {$count + 1}]]] > $count} {
          lappend changes [list strip $count]
        }
      }
    }
    foreach fine [split $::env(CLOCK_FINE_CELLS) ,] {
      if {!$inverted} {
        lappend changes [list size $fine]
      }
      lappend changes [list add $fine]
    }
    foreach change $changes {
      trial_begin
      trim_change $chain $end $net {*}$change
      estimate_parasitics -global_routing
      set error [expr {abs($target - [$measure $measured] - $offset)}]
      trial_undo
      if {$error < $best_error} {
        set best $change
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    trim_change $chain $end $net {*}$best
    estimate_parasitics -global_routing
    lappend made $best
    if {[lindex $best 0] ni {remove strip}} {
      break
    }
  }
  if {[llength $made] > 0} {
    detailed_placement
  }
  return $made
}

proc trim_change {chain end net kind cell} {
  global_route -start_incremental
  if {$kind eq "strip" || ($kind eq "remove" && [string match *_inv_* [get_property [get_lib_cells -of_objects $end] name]])} {
    remove_stages [chain_tail $chain $end $cell]
  } elseif {$kind eq "remove"} {
    remove_buffers [lmap buffer [chain_tail $chain $end $cell] {get_full_name $buffer}]
  } elseif {$kind eq "size"} {
    replace_cell $end $cell
  } else {
    insert_buffer -buffer_cell $cell -net $net -buffer_name ${chain}_trim -net_name ${chain}_trim
  }
  global_route -end_incremental
}

# The cells of a delay chain in order from the net that drives it, by the
# prefix of their names
proc chain_order {net prefix} {
  set cells {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    set net [[$next getFirstOutput] getNet]
  }
  return $cells
}

# Places groups of cells in the rows of an area, from its top row down,
# each group from a new row and in order, snaking so that each cell abuts
# the one before, and holds them FIRM. Returns the count of rows used.
proc place_in_area {groups x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    set box [$row getBBox]
    if {$y >= $y0 - 1e-3 && $y < $y1 - 1e-3 && [$box xMin] <= round($x0 * $dbu) && [$box xMax] >= round($x1 * $dbu)} {
      lappend rows [list $y $row]
    }
  }
  set rows [lmap item [lsort -real -decreasing -index 0 $rows] {lindex $item 1}]
  set index -1
  foreach group $groups {
    incr index
    set cursor [expr {$index % 2 ? $x1 : $x0}]
    foreach inst $group {
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {($index % 2 == 0 && $cursor + $width > $x1 + 1e-3) || ($index % 2 == 1 && $cursor - $width < $x0 - 1e-3)} {
        incr index
        set cursor [expr {$index % 2 ? $x1 : $x0}]
      }
      if {$index >= [llength $rows]} {
        error "clock area: [llength $rows] rows hold no more of the chains"
      }
      set row [lindex $rows $index]
      set x [expr {$index % 2 ? $cursor - $width : $cursor}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($x * $dbu)}] [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set cursor [expr {$index % 2 ? $cursor - $width : $cursor + $width}]
    }
  }
  return [expr {$index + 1}]
}

# SPARE FLOPS
proc hold_spare_flops {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

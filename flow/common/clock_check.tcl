set ::clock_tree_built 1
source flow/common/load.tcl

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set report [open $::env(OUTPUT) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}

# The tree has inverting levels, so a pin's arrival is its earlier edge,
# which the rising edge at the port starts. The falling one comes half a
# period later.
proc arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

# LEVELS
# The tree is walked from the clock port through buffers and clock gates.
# A pin that clocks a register or a macro ends a branch.
set sink_names [dict create]
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  dict set sink_names [get_full_name $pin] 1
}
say "clock $::env(CLOCK_PORT), late arrival with derates, corner [join [split $::env(CORNERS) ,]]"
say [format "%-6s %6s %6s %8s %8s %8s %8s" level cells sinks mean min max spread]
set nets [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]
set sinks {}
set level 0
while {[llength $nets] > 0} {
  set next {}
  set outputs {}
  set level_sinks {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[dict exists $sink_names [get_full_name $pin]]} {
        lappend level_sinks $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        lappend outputs $output
        set driven [get_nets -quiet -of_objects $output]
        if {$driven ne ""} {
          lappend next $driven
        }
      }
    }
  }
  set times [lmap pin [concat $outputs $level_sinks] {arrival $pin}]
  if {[llength $times] > 0} {
    lassign [summary $times] count mean low high spread
    say [format "%-6d %6d %6d %8.3f %8.3f %8.3f %8.3f" $level [llength $outputs] [llength $level_sinks] \
      $mean $low $high $spread]
  }
  set sinks [concat $sinks $level_sinks]
  set nets $next
  incr level
}

# GROUPS
# Each group is name:pattern:target:mean tolerance:spread limit, with an
# optional window that holds every sink to the target. The pattern matches
# the sink's instance; !pattern takes the others, and @macros the pins of
# blocks.
proc members {pattern pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$pattern eq "@macros"} {
      set match [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    } elseif {[string index $pattern 0] eq "!"} {
      set match [expr {![string match [string range $pattern 1 end] $name]}]
    } else {
      set match [string match $pattern $name]
    }
    if {$match} {
      lappend found $pin
    }
  }
  return $found
}

say ""
say [format "%-10s %6s %8s %8s %8s %8s   %s" group sinks mean min max spread target]
set failed 0
foreach group [split $::env(CLOCK_GROUPS)] {
  lassign [split $group :] name pattern target tolerance limit window
  set pins [members $pattern $sinks]
  if {[llength $pins] == 0} {
    say "FAIL $name: no sink matches $pattern"
    incr failed
    continue
  }
  lassign [summary [lmap pin $pins {arrival $pin}]] count mean low high spread
  say [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f   %.2f +- %.2f, spread %.2f" $name $count $mean $low $high \
    $spread $target $tolerance $limit]
  if {abs($mean - $target) > $tolerance} {
    say [format "FAIL %s: mean insertion %.3f ns, wanted %.2f +- %.2f" $name $mean $target $tolerance]
    incr failed
  }
  if {$spread > $limit} {
    set first [lindex [lsort -real -index 1 [lmap pin $pins {list [get_full_name $pin] [arrival $pin]}]] 0]
    say [format "FAIL %s: spread %.3f ns over %.2f, earliest %s at %.3f" $name $spread $limit {*}$first]
    incr failed
  }
  if {$window ne "" && max($high - $target, $target - $low) > $window} {
    say [format "FAIL %s: sinks from %.3f to %.3f ns, wanted %.2f +- %.2f each" $name $low $high $target $window]
    incr failed
  }
}
say ""
if {$failed} {
  say "CLOCK-CHECK FAIL, $failed of the targets missed"
} else {
  say "CLOCK-CHECK PASS, [llength $sinks] sinks within their targets"
}
close $report
exit [expr {$failed > 0}]

read_db $::env(INPUT)

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# PLACED SPARES
# The spare cells as the spares stage placed them, read from its DEF
set file [open $::env(START_DEF)]
set text [read $file]
close $file
set section [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
set placed [dict create]
foreach {match name master x y orient} [regexp -all -inline -line \
    {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $section] {
  if {[string match ${prefix}* $name]} {
    dict set placed $name [list $master $x $y $orient]
  }
}
if {[dict size $placed] == 0} {
  fault "no spare cell in $::env(START_DEF)"
}

# FINAL DATABASE
# Every placed spare must still stand where it was, fixed and held, with
# every input on a held tie net of its own group or, for a clock pin, on a
# clock net, and its outputs open but for the tie cells'.
set found [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set found $name 1
  dict incr counts $master
  if {![dict exists $placed $name]} {
    fault "$name ($master) was not placed by the spares stage"
    continue
  }
  lassign [dict get $placed $name] start_master x y orient
  lassign [$inst getLocation] final_x final_y
  if {$master ne $start_master} {
    fault "$name is $master, placed as $start_master"
  }
  if {$final_x != $x || $final_y != $y} {
    fault "$name moved from ($x $y) to ($final_x $final_y)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    fault "$name is not held"
  }
  set group [lindex [split [string range $name [string length $prefix] end] _] 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match sg13g2_tie* $master]} {
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
          fault "$name/$pin drives no held tie net"
        }
      } elseif {$net ne "NULL"} {
        fault "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fault "$name/$pin is open"
    } elseif {$pin eq $::env(SPARE_CLOCK_PIN)} {
      if {[$net getSigType] ne "CLOCK"} {
        fault "$name/$pin is on [$net getName], not a clock net"
      }
    } elseif {![string match ${prefix}${group}_tie* [$net getName]] || ![$net isDoNotTouch]} {
      fault "$name/$pin is on [$net getName], not a held tie net of its group"
    } elseif {[llength [$net getITerms]] > $::env(MAX_FANOUT) + 1} {
      fault "tie net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
    }
  }
}
foreach name [dict keys $placed] {
  if {![dict exists $found $name]} {
    fault "$name ([lindex [dict get $placed $name] 0]) is missing from the final database"
  }
}

# RESULTS
set report [open $::env(OUTPUT) w]
dict for {master count} $counts {
  puts $report [format "%-20s %d" $master $count]
}
puts $report "faults [llength $faults]"
foreach text $faults {
  puts $report "  $text"
}
close $report
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {[llength $faults] == 0} {
  puts "SPARE-CHECK PASS, $total spare and tie cells in place, fixed, held and tied as placed"
} else {
  puts "SPARE-CHECK FAIL, [llength $faults] faults in $total spare and tie cells"
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  exit 1
}

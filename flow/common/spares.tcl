source flow/common/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# GROUP
set group_cells {}
foreach item [split $::env(SPARE_GROUP) ,] {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells $master
  }
}
set tie_master(1) [$db findMaster $::env(TIE_HIGH_CELL)]
set tie_master(0) [$db findMaster $::env(TIE_LOW_CELL)]
set tie_pin(1) $::env(TIE_HIGH_PIN)
set tie_pin(0) $::env(TIE_LOW_PIN)

# TIE NETS
# Every input but the clock is tied: the pins of SPARE_HIGH_PINS high, so
# that a spare flop is out of reset, and the rest low. A tie net takes whole
# cells up to MAX_FANOUT pins, so each cell hangs on the fewest tie cells.
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
set high_pins [split $::env(SPARE_HIGH_PINS) ,]
set tie_nets {}
foreach value {0 1} {
  set pins {}
  foreach master $group_cells index [lsearch -all $group_cells *] {
    set own {}
    foreach pin [input_pins $master] {
      if {$pin ne $::env(SPARE_CLOCK_PIN) && ($pin in $high_pins) == $value} {
        lappend own [list $index $pin]
      }
    }
    if {[llength $own] == 0} {
      continue
    }
    if {[llength $pins] + [llength $own] > $::env(MAX_FANOUT)} {
      lappend tie_nets [list $value $pins]
      set pins {}
    }
    lappend pins {*}$own
  }
  if {[llength $pins] > 0} {
    lappend tie_nets [list $value $pins]
  }
}

# ROW ORDER
# Each tie cell stands in the middle of the cells that it is the first to
# serve, which keeps every tie net within a few sites.
set order {}
set placed {}
foreach net $tie_nets tie [lsearch -all $tie_nets *] {
  set cells {}
  foreach load [lindex $net 1] {
    set index [lindex $load 0]
    if {$index ni $placed && $index ni $cells} {
      lappend cells $index
    }
  }
  set half [expr {[llength $cells] / 2}]
  lappend order {*}[lmap index [lrange $cells 0 $half-1] {list cell $index}] [list tie $tie] \
    {*}[lmap index [lrange $cells $half end] {list cell $index}]
  lappend placed {*}$cells
}
foreach index [lsearch -all $group_cells *] {
  if {$index ni $placed} {
    lappend order [list cell $index]
  }
}
set group_width 0
set group_area 0.0
foreach item $order {
  lassign $item kind index
  set master [expr {$kind eq "cell" ? [lindex $group_cells $index] : $tie_master([lindex $tie_nets $index 0])}]
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [area_of $master]}]
}

# COUNT
# The groups take SPARE_SHARE percent of the standard-cell area that enters
# global placement, in whole groups.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set groups [expr {int($::env(SPARE_SHARE) / 100.0 * $cell_area / $group_area)}]

# KEEP-OUTS
# Blockages, macros with their halos, a band of SPARE_PIN_CLEARANCE in
# front of each SRAM's pin edge, and at the top the lanes and the channels
# between them with their own clearances.
set keepouts {}
proc keep_out {x0 y0 x1 y1} {
  global keepouts
  lappend keepouts [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    keep_out [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]
  } else {
    keep_out $x0 $y0 $x1 $y1
  }
  if {[info exists ::env(LANE_MASTER)] && [$master getName] eq $::env(LANE_MASTER)} {
    lappend lanes [list $x0 $y0 $x1 $y1]
    continue
  }

  # The pin edge is the side of the macro nearest its signal pins.
  set pins_x0 $x1
  set pins_y0 $y1
  set pins_x1 $x0
  set pins_y1 $y0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
    set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
    set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
    set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
  }
  set edges [list [list south [expr {$pins_y0 - $y0}]] [list north [expr {$y1 - $pins_y1}]] \
    [list west [expr {$pins_x0 - $x0}]] [list east [expr {$x1 - $pins_x1}]]]
  set edge [lindex [lsort -integer -index 1 $edges] 0 0]
  set c $pin_clearance
  switch $edge {
    south {keep_out [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] $y0}
    north {keep_out [expr {$x0 - $c}] $y1 [expr {$x1 + $c}] [expr {$y1 + $c}]}
    west {keep_out [expr {$x0 - $c}] [expr {$y0 - $c}] $x0 [expr {$y1 + $c}]}
    east {keep_out $x1 [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]}
  }
  puts "spare cells: [$inst getName] has its pins on the $edge edge"
}

if {[llength $lanes] > 0} {
  set lanes [lsort -integer -index 0 $lanes]
  set c [expr {round($::env(SPARE_LANE_CLEARANCE) * $dbu)}]
  foreach lane $lanes {
    lassign $lane x0 y0 x1 y1
    keep_out [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]
  }
  set c [expr {round($::env(SPARE_CHANNEL_CLEARANCE) * $dbu)}]
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    set top [expr {max([lindex $west 3], [lindex $east 3])}]
    keep_out [expr {[lindex $west 2] - $c}] [[$block getCoreArea] yMin] [expr {[lindex $east 0] + $c}] [expr {$top + $c}]
  }
}

# FREE SLOTS
# Each row is cut into slots of one group's width from its first site, so
# that no two slots overlap. A slot must clear every keep-out.
proc clear {x0 y0 x1 y1} {
  global keepouts
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}
set slots {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set width [expr {int(ceil(double($group_width) / $site_width)) * $site_width}]
  for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $width} {
    if {[clear $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
      lappend slots [list $x [$box yMin] $row]
    }
  }
}
if {[llength $slots] < $groups} {
  error "spare cells: [llength $slots] free slots for $groups groups"
}

# SPREAD
# The free slots are cut in two across the longer side of their box, with
# the groups shared in proportion, until each part holds one group. The
# group takes the slot nearest the middle of its part, so the groups lie
# evenly over the free area.
proc spread {slots count} {
  if {$count == 0} {
    return {}
  }
  set xs [lmap slot $slots {lindex $slot 0}]
  set ys [lmap slot $slots {lindex $slot 1}]
  if {$count == 1} {
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set best [lindex $slots 0]
    set best_distance Inf
    foreach slot $slots {
      set distance [expr {abs([lindex $slot 0] - $mean_x) + abs([lindex $slot 1] - $mean_y)}]
      if {$distance < $best_distance} {
        set best $slot
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slots [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $slots]
  set first [expr {$count / 2}]
  set cut [expr {[llength $slots] * $first / $count}]
  return [concat [spread [lrange $slots 0 $cut-1] $first] [spread [lrange $slots $cut end] [expr {$count - $first}]]]
}
set chosen [spread $slots $groups]

# CLOCK
# The spare flops join the level's core clock net now, so that the tree
# balances them with the other sinks.
if {[string first / $::env(SPARE_CLOCK)] < 0} {
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
} else {
  set clock_net [[$block findITerm $::env(SPARE_CLOCK)] getNet]
}

# GROUPS
# Gates and tie cells are held against every repair, with their tie nets.
# The flops are held only once the clock tree is built, because the tree
# builder must move their clock pins.
set lines {}
set counts [dict create]
set spare_area 0.0
set spare_cells 0
set tie_cells 0
foreach slot $chosen group [lsearch -all $chosen *] {
  lassign $slot x y row
  set cells {}
  foreach master $group_cells index [lsearch -all $group_cells *] {
    set name "${prefix}${group}_[string map {sg13g2_ {}} [$master getName]]_$index"
    lappend cells [odb::dbInst_create $block $master $name]
    dict incr counts [$master getName]
    incr spare_cells
  }
  set ties {}
  foreach net $tie_nets tie [lsearch -all $tie_nets *] {
    set value [lindex $net 0]
    set inst [odb::dbInst_create $block $tie_master($value) "${prefix}${group}_[string map {sg13g2_ {}} [$tie_master($value) getName]]_$tie"]
    set wire [odb::dbNet_create $block "${prefix}${group}_tie$tie"]
    [$inst findITerm $tie_pin($value)] connect $wire
    foreach load [lindex $net 1] {
      lassign $load index pin
      [[lindex $cells $index] findITerm $pin] connect $wire
    }
    $wire setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend ties $inst
    dict incr counts [$tie_master($value) getName]
    incr tie_cells
  }
  foreach cell $cells {
    set clock [$cell findITerm $::env(SPARE_CLOCK_PIN)]
    if {$clock ne "NULL"} {
      $clock connect $clock_net
    } else {
      $cell setDoNotTouch 1
    }
  }

  set orient [$row getOrient]
  foreach item $order {
    lassign $item kind index
    set inst [expr {$kind eq "cell" ? [lindex $cells $index] : [lindex $ties $index]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
  lappend lines [format "group %-4d %10.2f %10.2f %s" $group [microns [lindex $slot 0]] [microns $y] $orient]
}

set report [open $::env(REPORT_DIR)/spares.rpt w]

puts $report [format "groups         %d of %d cells and %d tie cells, %.2f um wide" \
  $groups [llength $group_cells] [llength $tie_nets] [microns $group_width]]
puts $report [format "spare cells    %d and %d tie cells" $spare_cells $tie_cells]
puts $report [format "spare area     %.0f um2, %.2f %% of %.0f um2 of cells" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report "free slots     [llength $slots]"
dict for {master count} $counts {
  puts $report [format "  %-20s %d" $master $count]
}
puts $report [join $lines \n]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

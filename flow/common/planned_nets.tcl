# Nets that timing never sees in a sign-off mode, the constants and the scan
# enable, and the reset, whose loads span the level, are built here as
# planned trees of at most MAX_FANOUT loads a driver, after global placement
# has placed their loads. Left to repair, they became chains of buffers one
# after another.

proc planned_net_names {} {
  set names {}
  foreach net [constant_nets] {
    lappend names [$net getName]
  }
  foreach tree [split $::env(PLANNED_TREES) ,] {
    lappend names [[planned_tree_net [lindex [split $tree :] 0]] getName]
  }
  return $names
}

# A tree is named by its port or by a load pin, instance/pin, and after the
# port's buffer it starts at the buffer's output.
proc planned_tree_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[$block findITerm $name] getNet]
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Each planned tree's net is held at its inactive value, given after a
# colon, while global placement times the design without the tree.
proc hold_planned_values {held} {
  foreach tree [split $::env(PLANNED_TREES) ,] {
    lassign [split $tree :] name value
    set net [planned_tree_net $name]
    if {[llength [$net getBTerms]] > 0} {
      set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    if {$held} {
      set_case_analysis $value $pin
    } else {
      unset_case_analysis $pin
    }
  }
}

# Nets driven by a tie cell. Held tie cells, those of the spare cells,
# keep their nets as they are.
proc constant_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc hold_planned_nets {held} {
  set block [ord::get_db_block]
  foreach name [planned_net_names] {
    [$block findNet $name] setDoNotTouch $held
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Splits located items, {x y item}, into groups of at most size loads by
# cutting the longer side of their box, so that every group but one is full.
# A group whose box is wider or taller than span, in database units, is cut
# again.
proc split_groups {items size {span 0}} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && max($width, $height) > $span}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && !$wide)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $index $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {$groups > 1 ? ($groups + 1) / 2 * $size : [llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 $cut-1] $size $span] \
                 [split_groups [lrange $items $cut end] $size $span]]
}

proc centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# TIES
# Every load of the constant nets of one value takes a tie cell shared with
# its nearest loads, at most MAX_FANOUT of them. With TIE_SPAN, the pins of
# macros, whose inputs take sharp edges, share one only within that many
# um. Returns the tie cells.
proc plan_ties {master pin prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach net [constant_nets] {
    set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {[[$driver getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [concat [pin_location $iterm] [list $iterm]]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set ties {}
  set span [expr {[info exists ::env(TIE_SPAN)] ? round($::env(TIE_SPAN) * [$block getDbUnitsPerMicron]) : 0}]
  if {$span > 0} {
    set macro_loads [lmap item $loads {expr {[[[lindex $item 2] getInst] isBlock] ? $item : [continue]}}]
    set cell_loads [lmap item $loads {expr {[[[lindex $item 2] getInst] isBlock] ? [continue] : $item}}]
    set groups [concat [split_groups $macro_loads $::env(MAX_FANOUT) $span] [split_groups $cell_loads $::env(MAX_FANOUT)]]
  } else {
    set groups [split_groups $loads $::env(MAX_FANOUT)]
  }
  foreach group $groups {
    set name "${prefix}[llength $ties]"
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    place_new $tie {*}[centre $group]
    lappend ties $tie
  }
  return $ties
}

# TREES
# The loads of a net are grouped, a buffer placed at the middle of each
# group drives it, and the buffers are grouped in turn until the net's
# driver has at most MAX_FANOUT loads. Returns the buffers.
proc plan_tree {net cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [pin_location $iterm] [list $iterm]]
    }
  }
  set buffers {}
  while {[llength $items] > $::env(MAX_FANOUT)} {
    set next {}
    foreach group [split_groups $items $::env(MAX_FANOUT)] {
      set name "${prefix}[llength $buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      lassign [centre $group] x y
      place_new $buffer $x $y
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set items $next
  }
  return $buffers
}

# GLOBAL PLACEMENT'S TREES
# The buffers, named with prefix, of each tree of buffers alone that global
# placement built on a net whose sinks outside the tree number at most size.
# Trees behind a port or a macro's output stay: the port's buffer is among
# them, and they keep the macro pin's wire short.
proc gpl_buffers_within {prefix size} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  set found {}
  set done {}
  dict for {name inst} $buffers {
    if {[dict exists $done $name]} {
      continue
    }
    # Walk up to the tree's root, then down to its sinks
    set root $inst
    while {1} {
      set driver ""
      foreach iterm [[[$root getFirstInput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![dict exists $buffers [$driver getName]]} {
        break
      }
      set root $driver
    }
    set source ""
    foreach iterm [[[$root getFirstInput] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    set tree {}
    set sinks 0
    set open [list $root]
    while {[llength $open] > 0} {
      set cell [lindex $open 0]
      set open [lrange $open 1 end]
      lappend tree [$cell getName]
      foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $buffers [[$iterm getInst] getName]]} {
          lappend open [$iterm getInst]
        } else {
          incr sinks
        }
      }
      incr sinks [llength [[[$cell getFirstOutput] getNet] getBTerms]]
    }
    set inverting 0
    foreach member $tree {
      dict set done $member 1
      if {![string match *_buf_* [[[$block findInst $member] getMaster] getName]]} {
        set inverting 1
      }
    }
    if {$sinks <= $size && !$inverting && $source ne "" && ![[$source getMaster] isBlock]} {
      lappend found {*}$tree
    }
  }
  return $found
}

set ::clock_tree_built 1
source flow/common/load.tcl

set_dont_use [split $::env(LAYOUT_DONT_USE) ,]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# The database escapes the brackets of hierarchical names, the netlists do not.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  foreach candidate [list $name [db_name $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [db_name $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc supply_free {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc census {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# The clock branch of a flop is the net of the tree's source that its leaf
# was built for, as the chain plan counted it.
proc branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  regsub {^clknet_(leaf_)?(eco_)?[0-9_]+_} $name {} name
  return $name
}

# A reset or enable net is known by the first net above its buffers.
proc source_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
      incr count
    }
  }
  return $count
}

# Scan loads of a flop's output: the next flop's scan input, a lockup latch
# or a scan output, or the input of a buffer or inverter chain that leads to
# one. Such a chain may also drive logic of a removed register, which is dead.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($master eq $::env(LOCKUP_CELL) && $pin eq "D")} {
      lappend loads $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [scan_path $inst]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc scan_path {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net ne "NULL" && [llength [scan_loads $net]] > 0}]
    }
  }
  return 0
}

# PATCH
# The patch lists the registers that go, the cells of the new cones, the new
# flops and the registers whose data input changes, with each net named by
# the layout's net, a new flop's output or a net of the cone.
set removed {}
set cells {}
set flops {}
set data_changes {}
array set chain_of {}
array set chain_length {}
proc eco_remove {name} { lappend ::removed $name }
proc eco_cell {name master pins} { lappend ::cells [list $name $master $pins] }
proc eco_flop {name master data q sibling} { lappend ::flops [list $name $master $data $sibling] }
proc eco_data {name data} { lappend ::data_changes [list $name $data] }
proc eco_member {name chain} { set ::chain_of($name) $chain }
proc eco_length {chain length} { set ::chain_length($chain) $length }
source $::env(PATCH)

set before [census]
route_edit

proc patch_net {spec} {
  lassign $spec kind name
  switch $kind {
    net {
      return [find_net $name]
    }
    new - cone {
      set net [[ord::get_db_block] findNet [db_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
      }
      return $net
    }
  }
  error "unknown net kind $kind"
}

# REMOVED REGISTERS
# Each leaves its chain: the scan loads of its output move to the net of its
# scan input. Its data cone is swept below.
set sweep {}
set removed_places {}
foreach name $removed {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set q [[$inst findITerm Q] getNet]
  foreach load [scan_loads $q] {
    if {[string match *dbBTerm* $load]} {
      error "$name drives a scan output"
    }
    set next [$load getInst]
    if {[string match sg13g2_sdf* [[$next getMaster] getName]] && [branch $next] ne [branch $inst]} {
      error "$name and the next flop [$next getName] are on different clock branches"
    }
    $load disconnect
    $load connect $scan_in
  }
  lappend removed_places [centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [supply_free $iterm] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend sweep [$net getName]
    }
  }
  lappend sweep [$q getName]
  odb::dbInst_destroy $inst
}

# CHANGED DATA INPUTS
foreach change $data_changes {
  lassign $change name spec
  set iterm [[find_inst $name] findITerm D]
  lappend sweep [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $spec]
}

# NEW CELLS
set new_insts {}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin spec} $pins {
    [$inst findITerm $pin] connect [patch_net $spec]
  }
  lappend new_insts $inst
}

set new_flops {}
foreach flop $flops {
  lassign $flop name master data sibling
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm Q] connect [patch_net [list new [lindex [split $name \$] 0]]]
  lappend new_insts $inst
  lappend new_flops [list $inst [find_inst $sibling]]
}

# DEAD LOGIC
# Gates whose outputs no longer reach a load go, with the antenna diodes on
# their nets, from the nets that the patch left.
set swept 0
while {[llength $sweep] > 0} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr swept
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [string match sg13g2_sdf* $master] || [string match sg13g2_dl* $master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sweep [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  odb::dbNet_destroy $net
}
puts "eco: swept $swept dead cells"

# FIRST PLACES
# A new cell starts at the mean of the cells on its nets, with four more
# pulls towards the removed registers, so that the cones stay compact and
# only their long inputs need buffers. The mean is taken again so that cells
# joined only to new cells follow them.
set origin [list 0 0]
foreach spot $removed_places {
  set origin [list [expr {[lindex $origin 0] + [lindex $spot 0]}] [expr {[lindex $origin 1] + [lindex $spot 1]}]]
}
set origin [list [expr {[lindex $origin 0] / [llength $removed_places]}] [expr {[lindex $origin 1] / [llength $removed_places]}]]
set anchor 4
array set place {}
foreach inst $new_insts {
  set place($inst) $origin
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x [expr {$anchor * [lindex $origin 0]}]
    set sum_y [expr {$anchor * [lindex $origin 1]}]
    set count $anchor
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![supply_free $iterm]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists place($peer)]} {
          lassign $place($peer) x y
        } else {
          lassign [centre $peer] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
foreach inst $new_insts {
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN ENABLE OF NEW FLOPS
# Each new flop takes the nearest net of its sibling's clock branch, reset
# and scan enable that still has room under the fanout limit.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] ne "NULL"} {
    lappend scan_flops $inst
  }
}
proc nearest_net {inst pin candidates match} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::env(MAX_FANOUT) || ![{*}$match $other]} {
      continue
    }
    set gap [distance $::place($inst) [centre $other]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no $pin net with room near [$inst getName]"
  }
  set ::nearest_distance [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return $best
}
# Where no leaf of the branch within reach has room, the new flop gets a
# leaf of its own: a copy of the nearest leaf's driver, on the same net
# above it, so that the new leaf keeps the branch's polarity and nearly its
# delay. A far leaf would break the clock's slew limit. Later new flops may
# share the new leaf.
proc new_clock_leaf {inst candidates} {
  set block [ord::get_db_block]
  set leaves {}
  set seen [dict create]
  foreach other $candidates {
    if {[branch $other] ne $::sibling_branch} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if {![dict exists $seen $leaf]} {
      dict set seen $leaf 1
      lappend leaves [list [distance $::place($inst) [centre $other]] $leaf]
    }
  }
  # The nearest leaf whose driver's own net still has room is copied.
  set driver ""
  foreach pair [lsort -integer -index 0 $leaves] {
    set leaf [lindex $pair 1]
    set output [$leaf getFirstOutput]
    set input [[[$output getInst] findITerm A] getNet]
    if {[load_count $input] < $::env(MAX_FANOUT)} {
      set driver [$output getInst]
      break
    }
  }
  if {$driver eq ""} {
    error "no CLK net with room near [$inst getName], nor above any leaf of its branch"
  }
  set index [llength $::clock_leaves]
  set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf$index"]
  set net [odb::dbNet_create $block "clknet_leaf_eco_${index}_$::sibling_branch"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm [[$output getMTerm] getName]] connect $net
  $buffer setLocation {*}$::place($inst)
  $buffer setPlacementStatus PLACED
  lappend ::clock_leaves $buffer
  puts "eco: new clock leaf [$net getName] from [$input getName] for [$inst getName]"
  return $net
}

set clock_leaves {}
set clock_sinks $scan_flops
foreach pair $new_flops {
  lassign $pair inst sibling
  set ::sibling_branch [branch $sibling]
  set ::sibling_reset [source_net [[$sibling findITerm RESET_B] getNet]]
  if {[catch {nearest_net $inst CLK $clock_sinks {apply {{other} {expr {[branch $other] eq $::sibling_branch}}}}} clock]
      || $::nearest_distance > $::env(CLOCK_TAP_REACH)} {
    set clock [new_clock_leaf $inst $clock_sinks]
  }
  [$inst findITerm CLK] connect $clock
  lappend clock_sinks $inst
  [$inst findITerm RESET_B] connect [nearest_net $inst RESET_B $scan_flops \
    {apply {{other} {expr {[source_net [[$other findITerm RESET_B] getNet]] eq $::sibling_reset}}}}]
  [$inst findITerm SCE] connect [nearest_net $inst SCE $scan_flops {apply {{other} {expr 1}}}]
}
set new_insts [concat $new_insts $clock_leaves]

# STITCHING
# Each new flop goes between two neighbours of one chain on its own clock
# branch, where it adds the least wire, on a chain that stays within the
# balance of the chains. No flop goes after the last one of a chain.
foreach name $removed {
  set key [db_name $name]
  if {[info exists chain_of($key)]} {
    incr chain_length($chain_of($key)) -1
  }
}
# The chain that gave up the removed flops is left out of the lower bound,
# since the new flops near them fill it again.
set lengths [lsort -integer [lmap {chain length} [array get chain_length] {set length}]]
set limit [expr {int(floor([lindex $lengths 1] / (1.0 - $::env(CHAIN_BALANCE))))}]
puts "eco: chains hold [lindex $lengths 0] to [lindex $lengths end] flops before the new ones, at most $limit each"
set inserted {}
foreach pair $new_flops {
  set inst [lindex $pair 0]
  set best ""
  set best_cost 0
  foreach other $scan_flops {
    set name [$other getName]
    if {![info exists chain_of($name)] || [branch $other] ne [branch $inst]} {
      continue
    }
    set chain $chain_of($name)
    if {$chain_length($chain) >= $limit} {
      continue
    }
    foreach load [scan_loads [[$other findITerm Q] getNet]] {
      if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "SCD"} {
        continue
      }
      set next [$load getInst]
      if {[branch $next] ne [branch $inst] || ![info exists chain_of([$next getName])]} {
        continue
      }
      set cost [expr {[distance [centre $other] $place($inst)] + [distance $place($inst) [centre $next]] \
        - [distance [centre $other] [centre $next]]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $other $load $chain]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no place in a chain for [$inst getName]"
  }
  lassign $best previous load chain
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  $load disconnect
  $load connect [[$inst findITerm Q] getNet]
  set chain_of([$inst getName]) $chain
  incr chain_length($chain)
  lappend inserted [list [$previous getName] [$inst getName]]
  puts "eco: [$inst getName] joins chain $chain after [$previous getName] ([format %.1f [expr {$best_cost / double($dbu)}]] um)"
}

set lengths [lsort -integer [lmap {chain length} [array get chain_length] {set length}]]
if {[lindex $lengths 0] < (1.0 - $::env(CHAIN_BALANCE)) * [lindex $lengths end]} {
  error "chains hold [lindex $lengths 0] to [lindex $lengths end] flops after the edit"
}
puts "eco: chains hold [lindex $lengths 0] to [lindex $lengths end] flops"

# PLACE, REPAIR AND ROUTE THE EDIT
# Only the new cells and the nets that reach them may change, so every other
# cell and net is held while the limits, setup and hold are repaired.
proc hold_old {state} {
  set block [ord::get_db_block]
  foreach name $::held_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $state
    }
  }
  foreach name $::held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $state
    }
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]
      && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [string match eco_net_* [$net getName]]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    lappend held_nets [$net getName]
  }
}

# The cells that the edit left stay where they are while the new ones are
# legalized around them.
proc lock_old {status} {
  set block [ord::get_db_block]
  foreach name $::held_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

# The edit's cones are few, so their repair may buy speed with more area
# and effort than the router's defaults allow.
setup_price $::env(AREA_PER_PERIOD)
repair_effort high
lock_old LOCKED
set result [route_edit]
puts "eco: placed $result"
estimate_parasitics -global_routing
hold_old 1
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_old 0
set result [route_edit detailed]
puts "eco: first route $result"

# Each route reads the new wires, so setup is repaired again on them while
# it is short of the margin, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
  hold_old 1
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  hold_old 0
  set result [route_edit detailed]
  puts "eco: repair round $round $result"
  if {![regexp {setup (\S+)} $result - setup] || $setup >= $::env(SETUP_MARGIN)} {
    break
  }
}

for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set result [route_edit detailed]
  puts "eco: antenna round $round $result"
}
global_route -end_incremental
lock_old PLACED

# FILL
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

# RECORD
# The chain report takes the removed flops out and the new ones in after
# their neighbours.
set input [open $::env(CHAINS)]
set output [open $::env(REPORT_DIR)/eco_chains.txt w]
set gone [lmap name $removed {db_name $name}]
while {[gets $input line] >= 0} {
  if {![regexp {^(chain [0-9]+ part [0-9]+) ?(.*)$} $line -> head members]} {
    puts $output $line
    continue
  }
  set kept {}
  foreach member $members {
    if {$member ni $gone} {
      lappend kept $member
    }
  }
  foreach pair $inserted {
    set index [lsearch -exact $kept [lindex $pair 0]]
    if {$index >= 0} {
      set kept [linsert $kept [expr {$index + 1}] [lindex $pair 1]]
    }
  }
  puts $output "$head [join [lmap member $kept {list $member}] { }]"
}
close $input
close $output

set after [census]
set report [open $::env(REPORT_DIR)/eco.rpt w]
set added 0
set gone_count 0
set resized 0
set changes [open $::env(REPORT_DIR)/eco_changes.txt w]
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    puts $changes "removed $name [lindex $cell 0]"
    incr gone_count
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $cell 0]} {
    puts $changes "resized $name [lindex $cell 0] [lindex [dict get $after $name] 0]"
    incr resized
  } elseif {[lrange [dict get $after $name] 1 2] ne [lrange $cell 1 2]} {
    puts $changes "moved $name"
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    puts $changes "added $name [lindex $cell 0]"
    incr added
  }
}
close $changes
puts $report "cells added $added removed $gone_count resized $resized, dead cells swept $swept"
puts $report "router violations [route_markers $::env(REPORT_DIR)/eco_drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]"
puts $report "last route $result"
close $report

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

# The clock branch of a flop is the net above the buffers of its tree: the
# clock port's or a clock gate's output. The lane's gated nets are numbered
# (_1234_), so the tree's net names do not give it.
proc branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [[source_net $net] getName]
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
# flops, the register, clock gate and macro inputs and the outputs whose
# logic changes, with each net named by the layout's net, a new flop's
# output or a net of the cone. A flop's chain is its lane segment, and each
# segment counts in the top chains that take it.
set removed {}
set cells {}
set flops {}
set data_changes {}
set pin_changes {}
set output_changes {}
array set chain_of {}
array set chain_length {}
array set segment_chains {}
proc eco_remove {name} { lappend ::removed $name }
proc eco_cell {name master pins} { lappend ::cells [list $name $master $pins] }
proc eco_flop {name master data q sibling} { lappend ::flops [list $name $master $data $sibling] }
proc eco_data {name data} { lappend ::pin_changes [list $name D $data] }
proc eco_pin {name pin data} { lappend ::pin_changes [list $name $pin $data] }
proc eco_output {port data} { lappend ::output_changes [list $port $data] }
proc eco_member {name segment} { set ::chain_of($name) $segment }
proc eco_segment {segment chains} { set ::segment_chains($segment) $chains }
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [supply_free $iterm] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend sweep [$net getName]
    }
  }
  lappend sweep [$q getName]
  odb::dbInst_destroy $inst
}

# CHANGED INPUTS
foreach change $pin_changes {
  lassign $change name pin spec
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  lappend sweep [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $spec]
}

# CHANGED OUTPUTS
# Each output has a port buffer of its own, whose input moves to the new
# cone.
foreach change $output_changes {
  lassign $change port spec
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]
      || [load_count [$bterm getNet]] != 1} {
    error "output $port has no port buffer of its own"
  }
  set iterm [[$driver getInst] findITerm A]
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
# A new cell starts at the median of the placed pins it connects to, so
# seeding runs in waves from the old registers, blocks and ports at both
# ends of the cones. On a net of more than PULL_FANOUT pins a load sees only
# its driver, because the old loads of a register's output are spread over
# the lane and would pull the cone towards the middle. Later rounds take the
# median again over every connected pin, new cells included.
proc pin_spot {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::place($inst)]} {
    return $::place($inst)
  }
  if {[info exists ::new_set($inst)]} {
    return ""
  }
  return [centre $inst]
}

proc bterm_spot {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc pull_spots {inst} {
  set spots {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![supply_free $iterm] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set others {}
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[[$other getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
        continue
      }
      lappend others $other
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set ports [$net getBTerms]
    if {[$iterm isInputSignal] && [llength $others] + [llength $ports] > $::env(PULL_FANOUT)} {
      set others [expr {$driver eq "" ? {} : [list $driver]}]
      if {$driver ne ""} {
        set ports {}
      }
    }
    foreach other $others {
      set spot [pin_spot $other]
      if {$spot ne ""} {
        lappend spots $spot
      }
    }
    foreach bterm $ports {
      lappend spots [bterm_spot $bterm]
    }
  }
  return $spots
}

array set new_set {}
foreach inst $new_insts {
  set new_set($inst) 1
}
array set place {}
set waiting $new_insts
set wave 0
while {[llength $waiting] > 0} {
  set seeded {}
  set still {}
  foreach inst $waiting {
    set spots [pull_spots $inst]
    if {[llength $spots] == 0} {
      lappend still $inst
      continue
    }
    lappend seeded [list $inst [list [median [lmap spot $spots {lindex $spot 0}]] [median [lmap spot $spots {lindex $spot 1}]]]]
  }
  if {[llength $seeded] == 0} {
    error "[llength $still] new cells reach no placed pin, first [[lindex $still 0] getName]"
  }
  foreach pair $seeded {
    set place([lindex $pair 0]) [lindex $pair 1]
  }
  set waiting $still
  incr wave
}
puts "eco: seeded [llength $new_insts] new cells in $wave waves"

for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set spots [pull_spots $inst]
    set place($inst) [list [median [lmap spot $spots {lindex $spot 0}]] [median [lmap spot $spots {lindex $spot 1}]]]
  }
}
foreach inst $new_insts {
  lassign $place($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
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
# leaf of its own: a copy of a leaf's driver, on the same net above it, so
# that the new leaf keeps the branch's polarity and nearly its delay. A far
# leaf would break the clock's slew limit. Later new flops may share the new
# leaf. The copied leaf is the one whose upper driver is nearest, and the
# copy stays within CLOCK_TAP_REACH of that driver, because a long wire
# added to the upper net delays every old leaf under it. A copy placed
# 350 um from a buf_2 cost 80 ps of hold on old scan paths, and two copies
# 200 um out made the SRAM clock pins of their branch 150 ps late.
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
      set upper [[[[[$leaf getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
      lappend leaves [list [distance $::place($inst) [centre [$upper getInst]]] $leaf]
    }
  }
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

  # Near the upper driver
  lassign [centre [[$input getFirstOutput] getInst]] upper_x upper_y
  lassign $::place($inst) flop_x flop_y
  set reach [expr {$::env(CLOCK_TAP_REACH) * [$block getDbUnitsPerMicron]}]
  set gap [distance [list $upper_x $upper_y] $::place($inst)]
  set share [expr {$gap > $reach ? double($reach) / $gap : 1.0}]
  $buffer setLocation [expr {int($upper_x + $share * ($flop_x - $upper_x))}] [expr {int($upper_y + $share * ($flop_y - $upper_y))}]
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
# Each new flop goes between two neighbours of one lane segment on its own
# clock branch. A segment counts once in each top chain that takes it, so
# the flop lengthens all of those. The flops fill the segments whose longest
# top chain is shortest, within three flops of the lowest, where they add
# the least wire, so that the shortest chains grow along. Filling by wire
# alone kept the shortest chain and reached the balance of the top's chains
# after 33 of the 56 flops of release 1.5. No flop goes after the last one
# of a segment.
foreach name $removed {
  set key [db_name $name]
  if {[info exists chain_of($key)]} {
    foreach chain $segment_chains($chain_of($key)) {
      incr chain_length($chain) -1
    }
  }
}
proc chain_limit {} {
  set lengths [lsort -integer [lmap {chain length} [array get ::chain_length] {set length}]]
  return [expr {int(floor([lindex $lengths 0] / (1.0 - $::env(CHAIN_BALANCE))))}]
}
proc segment_height {segment} {
  set height 0
  foreach chain $::segment_chains($segment) {
    set length [expr {$::chain_length($chain) + [llength [lsearch -all -exact $::segment_chains($segment) $chain]]}]
    set height [expr {max($height, $length)}]
  }
  return $height
}
set lengths [lsort -integer [lmap {chain length} [array get chain_length] {set length}]]
puts "eco: top chains hold [lindex $lengths 0] to [lindex $lengths end] flops before the new ones, at most [chain_limit] each"

array set flop_branch {}
foreach other $scan_flops {
  set flop_branch([$other getName]) [branch $other]
}
set band 3
set inserted {}

# Flops of the branches that the fewest segments carry go first, so that
# the common branches do not fill those segments before them.
array set branch_segments {}
foreach other $scan_flops {
  set name [$other getName]
  if {[info exists chain_of($name)]} {
    dict set branch_segments($flop_branch($name)) $chain_of($name) 1
  }
}
set order {}
foreach pair $new_flops {
  set own_branch [branch [lindex $pair 0]]
  set count [expr {[info exists branch_segments($own_branch)] ? [dict size $branch_segments($own_branch)] : 0}]
  lappend order [list $count $pair]
}
set new_flops [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]

foreach pair $new_flops {
  set inst [lindex $pair 0]
  set own_branch [branch $inst]

  # Cheapest place in each segment
  array unset offer
  foreach other $scan_flops {
    set name [$other getName]
    if {![info exists chain_of($name)] || $flop_branch($name) ne $own_branch} {
      continue
    }
    set segment $chain_of($name)
    foreach load [scan_loads [[$other findITerm Q] getNet]] {
      if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "SCD"} {
        continue
      }
      set next_name [[$load getInst] getName]
      if {![info exists chain_of($next_name)] || ![info exists flop_branch($next_name)]
          || $flop_branch($next_name) ne $own_branch} {
        continue
      }
      set next [$load getInst]
      set cost [expr {[distance [centre $other] $place($inst)] + [distance $place($inst) [centre $next]] \
        - [distance [centre $other] [centre $next]]}]
      if {![info exists offer($segment)] || $cost < [lindex $offer($segment) 0]} {
        set offer($segment) [list $cost $other $load]
      }
    }
  }

  # Lowest segments first
  set limit [chain_limit]
  set lowest [tcl::mathfunc::min {*}[lmap segment [array names segment_chains] {segment_height $segment}]]
  set best ""

  # A segment of the shortest top chain comes first, since the bound rises
  # only with that chain.
  set shortest [tcl::mathfunc::min {*}[lmap {chain length} [array get chain_length] {set length}]]
  foreach segment [array names offer] {
    if {[segment_height $segment] > $limit} {
      continue
    }
    set lifts 0
    foreach chain $segment_chains($segment) {
      if {$chain_length($chain) == $shortest} {
        set lifts 1
      }
    }
    if {$lifts && ($best eq "" || [lindex $offer($segment) 0] < [lindex $best 0])} {
      set best [list {*}$offer($segment) $segment]
    }
  }

  for {set reach [expr {$lowest + $band}]} {$best eq "" && $reach <= $limit + $band} {incr reach} {
    foreach segment [array names offer] {
      set height [segment_height $segment]
      if {$height > $reach || $height > $limit} {
        continue
      }
      if {$best eq "" || [lindex $offer($segment) 0] < [lindex $best 0]} {
        set best [list {*}$offer($segment) $segment]
      }
    }
  }
  # Where every segment of the branch is at the bound, the lowest one takes
  # the flop. The balance of the top's chains is checked after the last one.
  if {$best eq ""} {
    set best_height 0
    foreach segment [array names offer] {
      set height [segment_height $segment]
      if {$best eq "" || $height < $best_height
          || ($height == $best_height && [lindex $offer($segment) 0] < [lindex $best 0])} {
        set best [list {*}$offer($segment) $segment]
        set best_height $height
      }
    }
    if {$best eq ""} {
      error "no place in a segment for [$inst getName] on clock branch $own_branch"
    }
    puts "eco: [$inst getName] goes over the bound of the top's chains ([segment_height [lindex $best 3]] flops)"
  }
  lassign $best best_cost previous load segment
  [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  $load disconnect
  $load connect [[$inst findITerm Q] getNet]
  set chain_of([$inst getName]) $segment
  set flop_branch([$inst getName]) $own_branch
  foreach chain $segment_chains($segment) {
    incr chain_length($chain)
  }
  lappend inserted [list [$previous getName] [$inst getName]]
  puts "eco: [$inst getName] joins segment $segment after [$previous getName] ([format %.1f [expr {$best_cost / double($dbu)}]] um)"
}

set lengths [lsort -integer [lmap {chain length} [array get chain_length] {set length}]]
if {[lindex $lengths 0] < (1.0 - $::env(CHAIN_BALANCE)) * [lindex $lengths end]} {
  error "top chains hold [lindex $lengths 0] to [lindex $lengths end] flops after the edit"
}
puts "eco: top chains hold [lindex $lengths 0] to [lindex $lengths end] flops"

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

# The edit's nets are repaired to a tighter slew than the libraries ask.
# Sign-off read a new a221oi_1 on 69 fF at 1.39 ns of slew 0.5 ns slower
# than the router did, and such stages made most of the difference between
# the two readings.
set_max_transition $::env(EDIT_MAX_SLEW) [current_design]
lock_old LOCKED
set result [route_edit]
puts "eco: placed $result"
estimate_parasitics -global_routing
write_def $::env(OUTPUT)_placed.def
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/eco_placed_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORT_DIR)/eco_placed_setup.rpt
hold_old 1
repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_old 0
set result [route_edit detailed]
puts "eco: first route $result"

# Each route reads the new wires, so the limits and setup are repaired
# again on them while setup is short of the margin and still gaining, five
# rounds at most. Without the limits' repair here, a new gate that the route
# left on a long wire kept a slew of 1.2 ns.
set last_setup -1e9
for {set round 0} {$round < 5} {incr round} {
  hold_old 1
  repair_design -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  hold_old 0
  set result [route_edit detailed]
  puts "eco: repair round $round $result"
  if {![regexp {setup (\S+)} $result - setup] || $setup >= $::env(SETUP_MARGIN) || $setup < $last_setup + 0.01} {
    break
  }
  set last_setup $setup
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
  if {![regexp {^(chain [0-9]+) ?(.*)$} $line -> head members]} {
    error "chain report line not understood: [string range $line 0 60]"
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
  puts $output "$head [join [lmap member $kept {format "{%s}" $member}] { }]"
}
close $input
close $output

set after [census]
set report [open $::env(REPORT_DIR)/eco.rpt w]
set added 0
set gone_count 0
set resized 0
set moved 0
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
    incr moved
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    puts $changes "added $name [lindex $cell 0]"
    incr added
  }
}
close $changes
puts $report "cells added $added removed $gone_count resized $resized moved $moved, dead cells swept $swept"
puts $report "router violations [route_markers $::env(REPORT_DIR)/eco_drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]"
puts $report "last route $result"
close $report

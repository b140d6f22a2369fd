# TARGETS
set targets {
  carabid_lane {
    aspect_ratio 1.5
    utilization 53
    max_layer Metal5
    macros {
      RM_IHPSG13_2P_256x32_c2_bm_bist MX
      *u_bank0* R0
      *u_bank1* MX
    }
    sides {
      south {pix_*}
      north {*}
    }
    west_end scan_in*
    east_end scan_out*
    chains 32
    long_segments 8
  }
  carabid {
    max_layer TopMetal1
    macros {
      carabid_lane R0
      RM_IHPSG13_1P_256x32_c2_bm_bist R0
      RM_IHPSG13_1P_256x48_c2_bm_bist R0
    }
    sides {
      south {pix*}
      north {clk test_clk rst_n}
      west {param_* tck tms tdi tdo trst_n scan_in* scan_en test_mode}
      east {out_* scan_out*}
    }
    lane_channel 30
    chains 32
    chain_spread_percent 2
  }
}
set design $::env(DESIGN)
set target [dict get $targets $design]

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(INPUT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target aspect_ratio]} {
  set ratio [expr {$die_h / $die_w}]
  check [expr {abs($ratio - [dict get $target aspect_ratio]) < 0.005}] \
    [format "outline %.1f x %.1f um, height %.3f times the width" $die_w $die_h $ratio]
}
# The netlist that enters global placement, scan cells in, is read from the
# components of the database written before it.
proc start_utilization {path core_area} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set file [open $path]
  set text [read $file]
  close $file
  set section [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
  set used 0.0
  foreach {match name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $section] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "$path: no view of $master"
    }
    set used [expr {$used + [$cell getWidth] * double([$cell getHeight]) / ($dbu * $dbu)}]
  }
  return [expr {100.0 * $used / $core_area}]
}
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  check [expr {$::env(CORE_UTILIZATION) == $wanted}] "starting utilization set to $::env(CORE_UTILIZATION)%"
  set start [start_utilization $::env(START_DEF) $core_area]
  check [expr {abs($start - $wanted) <= 0.5}] \
    [format "utilization %.2f%% at the start of global placement, wanted %d%% within half a point" $start $wanted]
  check [expr {$utilization >= $wanted && $utilization <= $wanted + 15}] \
    [format "placed utilization %.1f%%, from %d%% to %d%%" $utilization $wanted [expr {$wanted + 15}]]
} else {
  puts [format "info  placed utilization %.1f%%" $utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set orient ""
  foreach {pattern wanted} [dict get $target macros] {
    if {[string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]]} {
      set orient $wanted
      break
    }
  }
  check [expr {$inside && [$inst isFixed] && [$inst getOrient] eq $orient}] \
    "macro [$inst getName] [$inst getOrient], fixed inside the core, wanted $orient"
}

# KEEP-OUTS
# No cell may sit in a macro's placement blockage, and each macro needs
# blockage in front of its pin edge.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend blockages [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set guarded 0
  foreach guard $blockages {
    if {[$guard xMin] < [$box xMax] && [$guard xMax] > [$box xMin] \
      && ([$guard yMin] == [$box yMax] || [$guard yMax] == [$box yMin])} {
      set guarded 1
    }
  }
  check $guarded "keep-out in front of the pins of [$inst getName]"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach guard $blockages {
    if {[$box xMin] < [$guard xMax] && [$box xMax] > [$guard xMin] \
      && [$box yMin] < [$guard yMax] && [$box yMax] > [$guard yMin]} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "cells in keep-outs: $intruders"

# PINS
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}
proc edge_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set wanted ""
  foreach {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set shapes [[lindex [$bterm getBPins] 0] getBoxes]
  set level [[[lindex $shapes 0] getTechLayer] getRoutingLevel]
  if {[edge_of $box] ne $wanted || $level > $max_level} {
    lappend misplaced "$name on [edge_of $box], wanted $wanted"
  }
}
check [expr {[llength $misplaced] == 0}] "port sides and layers [join [lrange $misplaced 0 4] {; }]"

if {[dict exists $target west_end]} {
  set west_max -1
  set east_min [$die xMax]
  set other_min [$die xMax]
  set other_max -1
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq "" || [edge_of $box] ne "north" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match [dict get $target west_end] [$bterm getName]]} {
      set west_max [expr {max($west_max, [$box xMax])}]
    } elseif {[string match [dict get $target east_end] [$bterm getName]]} {
      set east_min [expr {min($east_min, [$box xMin])}]
    } else {
      set other_min [expr {min($other_min, [$box xMin])}]
      set other_max [expr {max($other_max, [$box xMax])}]
    }
  }
  check [expr {$west_max < $other_min}] "scan inputs at the west end of the north edge"
  check [expr {$east_min > $other_max}] "scan outputs at the east end of the north edge"
}

# LANES
if {[dict exists $target lane_channel]} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "carabid_lane"} {
      lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set previous ""
  set index 0
  foreach item $lanes {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    set ok [expr {[$inst getName] eq "u_lane$index" && [$box yMin] - [$die yMin] <= 30 * $dbu}]
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [$previous xMax]) / $dbu}]
      set ok [expr {$ok && $channel <= [dict get $target lane_channel]}]
    }
    check $ok "[$inst getName] on the south edge, west to east, channel at most [dict get $target lane_channel] um"
    set previous $box
    incr index
  }
  check [expr {[llength $lanes] == 4}] "four lanes"
}

# ROUTING LAYERS
check [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target max_layer]}] \
  "signals routed up to $::env(MAX_ROUTING_LAYER), wanted [dict get $target max_layer]"
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH && [[$decoder getLayer] getRoutingLevel] > $max_level} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] "signal nets with wires above [dict get $target max_layer]: $high_wires"

# SCAN CHAINS
# A chain is followed from its input port through buffers to the next scan
# data pin, a lockup latch, a lane's scan input or the output port.
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {$master eq $::env(LOCKUP_CELL) && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {$master eq "carabid_lane" && [string match scan_in* $pin]} {
        lappend stops [list lane $iterm]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $stops
}

set lane_lengths {}
if {[info exists ::env(LANE_CHAINS)]} {
  set file [open $::env(LANE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] > 2} {
      dict set lane_lengths [lindex $line 1] [expr {[llength $line] - 2}]
    }
  }
  close $file
}

# Flops south of the banks lie below the lowest edge of the widest macros
# stacked on the west edge.
set south_edge [$die yMax]
foreach inst $macros {
  if {[string match *u_bank* [$inst getName]]} {
    set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
  }
}
set southern_segments 0
set lengths {}
set broken {}
for {set k 0} {$k < [dict get $target chains]} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$k: no input"
    continue
  }
  set net [$port getNet]
  set flops 0
  set southern 0
  set last ""
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend broken "$k: [llength $stops] successors after $flops flops"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        lappend broken "$k: ends on $item"
      } elseif {$last ni {flop lane}} {
        # A lane's segment ends on one of its own flops, which its check holds.
        lappend broken "$k: last cell is a $last"
      } elseif {$last eq "flop" && [string match "*.$::env(SCAN_SYNC_FIRST_STAGE)*" [$last_item getName]]} {
        lappend broken "$k: ends on synchronizer stage [$last_item getName]"
      }
      lappend lengths $flops
      incr southern_segments $southern
      break
    }
    set last $kind
    set last_item $item
    if {$kind eq "flop"} {
      incr flops
      if {[[$item getBBox] yMax] <= $south_edge} {
        set southern 1
      }
      set net [[$item findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      set reset [[$item findITerm RESET_B] getNet]
      set tied 0
      foreach iterm [$reset getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(TIE_HIGH_CELL)} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend broken "$k: lockup [$item getName] not held out of reset"
      }
      set net [[$item findITerm Q] getNet]
    } else {
      set segment [string range [[$item getMTerm] getName] [string length "scan_in\["] end-1]
      incr flops [dict get $lane_lengths $segment]
      set lane [$item getInst]
      set net [[$lane findITerm "scan_out\[$segment\]"] getNet]
    }
  }
}
check [expr {[llength $broken] == 0 && [llength $lengths] == [dict get $target chains]}] \
  "[llength $lengths] complete chains of [dict get $target chains] [join [lrange $broken 0 4] {; }]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[dict exists $target long_segments]} {
    check [expr {$southern_segments == [dict get $target long_segments]}] \
      "$southern_segments segments reach the flops south of the banks, wanted [dict get $target long_segments]; segments of $shortest to $longest flops"
  } else {
    check [expr {100.0 * ($longest - $shortest) <= [dict get $target chain_spread_percent] * $longest}] \
      "chain lengths $shortest to $longest flops"
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]

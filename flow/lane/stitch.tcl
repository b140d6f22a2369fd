source flow/common/load.tcl
source flow/common/chains.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PLAN
# The plan is worked out on the cells' present places, and from the second
# round on it starts from the plan before.
proc plan_chains {start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend pins "scan_in\[$k\]" [$block findBTerm "scan_in\[$k\]"] ""
    lappend pins "scan_out\[$k\]" [$block findBTerm "scan_out\[$k\]"] ""
  }
  set input $::env(REPORT_DIR)/chain_plan.in
  set file [write_plan_input $input [scan_cells] $pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $file [format "obstacle %.2f %.2f %.2f %.2f" \
        [expr {[$box xMin] / double($dbu) - $::env(MACRO_SIDE_HALO)}] [expr {[$box yMin] / double($dbu) - $::env(MACRO_PIN_HALO)}] \
        [expr {[$box xMax] / double($dbu) + $::env(MACRO_SIDE_HALO)}] [expr {[$box yMax] / double($dbu) + $::env(MACRO_PIN_HALO)}]]
    }
  }
  close $file
  set options $::env(PLAN_OPTIONS)
  if {$start ne ""} {
    lappend options --start $start
  }
  return [run_plan lane $input $::env(REPORT_DIR)/chain_plan.out $options]
}

# CHAINS
# Wires the planned chains and returns their planned wire and lockup latches.
proc stitch_chains {plan} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach cell [scan_cells] {
    dict set by_name [[lindex $cell 0] getName] $cell
  }
  set ::stitch_rows {}
  set ::chain_order {}
  set total_wire 0.0
  set total_lockups 0
  foreach line $plan {
    set fields [regexp -all -inline {\S+} $line]
    set k [lindex $fields 1]
    set ordered [lmap name [lrange $fields 4 end] {dict get $by_name $name}]
    set ordered [end_off_synchronizer $ordered]
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    set wire [lindex $fields 2]
    set lockups [connect_chain "scan_chain$k" $input "" $ordered $output 0]
    lappend ::stitch_rows [format "%5d %6d %7d %8.0f" $k [llength $ordered] $lockups $wire]
    lappend ::chain_order $k [lmap cell $ordered {lindex $cell 0}]
    set total_wire [expr {$total_wire + $wire}]
    incr total_lockups $lockups
  }
  return [list $total_wire $total_lockups]
}

# Manhattan wire of the stitched order on the cells' present places
proc order_wire {} {
  set block [ord::get_db_block]
  set total 0.0
  foreach {k insts} $::chain_order {
    set cells [lmap inst $insts {list $inst {*}[box_centre [$inst getBBox]]}]
    set total [expr {$total + [chain_wire [$block findBTerm "scan_in\[$k\]"] $cells [$block findBTerm "scan_out\[$k\]"]]}]
  }
  return $total
}

# PULL NETS
# A chain's hop shares its net with the logic that the flop drives, so for
# placement each hop becomes a two-pin net of its own. The scan enable pins
# drive the hops while the enable is disconnected, and the enable's buffers
# stand still meanwhile.
proc pull_chains {weight} {
  set block [ord::get_db_block]
  unstitch_chains $::env(SCAN_CHAINS)
  set enables {}
  set enable_nets [dict create]
  foreach cell [scan_cells] {
    set iterm [[lindex $cell 0] findITerm SCE]
    lappend enables $iterm [$iterm getNet]
    dict set enable_nets [$iterm getNet] 1
    $iterm disconnect
  }
  set held {}
  foreach net [dict keys $enable_nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[$driver getPlacementStatus] eq "PLACED"} {
        $driver setPlacementStatus FIRM
        lappend held $driver
      }
    }
  }
  set pulls {}
  foreach {k insts} $::chain_order {
    [[lindex $insts 0] findITerm SCD] connect [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
      set net [odb::dbNet_create $block "scan_pull_[$from getName]"]
      [$from findITerm SCE] connect $net
      [$to findITerm SCD] connect $net
      lappend pulls $net
    }
    set net [odb::dbNet_create $block "scan_pull_[[lindex $insts end] getName]"]
    [[lindex $insts end] findITerm SCE] connect $net
    [$block findBTerm "scan_out\[$k\]"] connect $net
    lappend pulls $net
  }
  foreach net $pulls {
    $net setWeight $weight
  }
  return [list $enables $held $pulls]
}

# Destroying a net destroys its ports, so the scan outputs leave first.
proc release_chains {state} {
  lassign $state enables held pulls
  foreach net $pulls {
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
  }
  foreach {iterm net} $enables {
    $iterm connect $net
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach cell [scan_cells] {
    [[lindex $cell 0] findITerm SCD] disconnect
  }
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"
        && ![string match scan_chain*_lockup* [$inst getName]]} {
      lappend places $inst {*}[$inst getLocation]
    }
  }
  return $places
}

# FIRST PLAN
set rounds [open $::env(REPORT_DIR)/stitch_rounds.rpt w]
puts $rounds "round  plan_mm lockups  order_mm_before order_mm_after"
set plan [plan_chains ""]
lassign [stitch_chains $plan] best_wire best_lockups
puts $rounds [format "%5d %8.2f %7d" 0 [expr {$best_wire / 1000}] $best_lockups]
set best_plan $plan
set best_places [cell_places]
set best_round 0

# PLACEMENT ROUNDS
# The chains' hops are weighted in an incremental global placement, which
# draws each chain's cells together, and the chains are planned again on
# the new places. Rounds go on while the planned wire falls by more than the
# gain, and the round with the least wire stands.
set previous $::env(REPORT_DIR)/chain_plan.previous
set current 0
for {set round 1} {$round <= $::env(SCAN_ROUNDS)} {incr round} {
  set before [order_wire]
  set state [pull_chains $::env(SCAN_NET_WEIGHT)]
  set gated [gated_clock_nets $::env(CLOCK_GATE_CELL)]
  foreach net $gated {
    $net setWeight $::env(GATED_CLOCK_WEIGHT)
  }
  global_placement {*}$::env(SCAN_ROUND_PLACE) -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
  foreach net $gated {
    $net setWeight 1
  }
  release_chains $state
  set after [order_wire]
  file copy -force $::env(REPORT_DIR)/chain_plan.out $previous
  set plan [plan_chains $previous]
  lassign [stitch_chains $plan] wire lockups
  set current $round
  puts $rounds [format "%5d %8.2f %7d %16.2f %15.2f" $round [expr {$wire / 1000}] $lockups \
    [expr {$before / 1000}] [expr {$after / 1000}]]
  if {$wire >= $best_wire} {
    break
  }
  set gain [expr {1 - $wire / $best_wire}]
  set best_wire $wire
  set best_lockups $lockups
  set best_plan $plan
  set best_places [cell_places]
  set best_round $round
  if {$gain < $::env(SCAN_ROUND_GAIN)} {
    break
  }
}
if {$current != $best_round} {
  unstitch_chains $chains
  foreach {inst x y} $best_places {
    $inst setLocation $x $y
  }
  stitch_chains $best_plan
  set file [open $::env(REPORT_DIR)/chain_plan.out w]
  puts $file [join $best_plan "\n"]
  close $file
}
puts $rounds "kept round $best_round: [format %.2f [expr {$best_wire / 1000}]] mm planned, $best_lockups lockup latches"
close $rounds

# REPORTS
set chain_list [open $::env(REPORT_DIR)/chains.txt w]
foreach {k insts} $::chain_order {
  puts $chain_list "chain $k [lmap inst $insts {$inst getName}]"
}
close $chain_list

set report [open $::env(REPORT_DIR)/stitch.rpt w]
puts $report "scan cells [llength [scan_cells]] in $chains chains"
puts $report "chain  cells lockups  wire_um"
puts $report [join $::stitch_rows "\n"]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

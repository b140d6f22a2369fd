source flow/common/load.tcl
source flow/common/chains.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
set lane_lengths {}
set file [open $::env(LANE_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] > 2} {
    dict set lane_lengths [lindex $line 1] [expr {[llength $line] - 2}]
  }
}
close $file

# GROUPS
# Each chain crosses the die once from west to east: top flops west of
# lane 0, lane 0, top flops above the channel to lane 1, and so on, ending
# on the top flops east of lane 3. The strip is cut into these five groups
# at the middle of each lane.
set cuts {}
foreach lane $lanes {
  lappend cuts [lindex [box_centre [$lane getBBox]] 0]
}
set groups [lrepeat [expr {[llength $lanes] + 1}] {}]
foreach cell [scan_cells] {
  set x [lindex $cell 1]
  set g 0
  while {$g < [llength $cuts] && $x > [lindex $cuts $g]} {
    incr g
  }
  lset groups $g [concat [lindex $groups $g] [list $cell]]
}

# Groups share their flops out evenly, the odd ones to the chains that are
# shortest so far, and the last group makes up the difference, so that the
# whole chains, lane segments included, differ by one flop at most.
set totals {}
set grand 0
for {set k 0} {$k < $chains} {incr k} {
  lappend totals [expr {[llength $lanes] * [dict get $lane_lengths $k]}]
}
set grand [expr {[tcl::mathop::+ {*}$totals] + [llength [concat {*}$groups]]}]
set shares {}
foreach group [lrange $groups 0 end-1] {
  set base [expr {[llength $group] / $chains}]
  set extra [expr {[llength $group] % $chains}]
  set sizes [lrepeat $chains $base]
  set ranked [lsort -integer -index 1 [lmap k [lsearch -all $totals *] {list $k [lindex $totals $k]}]]
  foreach item [lrange $ranked 0 [expr {$extra - 1}]] {
    lset sizes [lindex $item 0] [expr {$base + 1}]
  }
  for {set k 0} {$k < $chains} {incr k} {
    lset totals $k [expr {[lindex $totals $k] + [lindex $sizes $k]}]
  }
  lappend shares $sizes
}
set sizes {}
for {set k 0} {$k < $chains} {incr k} {
  set target [expr {$grand / $chains + ($k < $grand % $chains ? 1 : 0)}]
  lappend sizes [expr {max(0, $target - [lindex $totals $k])}]
  lset totals $k [expr {[lindex $totals $k] + [lindex $sizes $k]}]
}
if {[tcl::mathop::+ {*}$sizes] != [llength [lindex $groups end]]} {
  error "the east group holds too few flops to even out the chains"
}
lappend shares $sizes

# CHAINS
# Within a group, depth counts from the pins where its pieces start and end:
# lane 0's scan inputs, the channel between two lanes, or lane 3's scan
# outputs. A lockup latch follows every lane segment and goes in front of
# every lane, as the lanes' flops hang on clock branches of their own.
proc lane_pin {lane name} {
  return [$lane findITerm $name]
}
set rows {}
set chain_list [open $::env(REPORT_DIR)/chains.txt w]
set lane_count [llength $lanes]
for {set g 0} {$g <= $lane_count} {incr g} {
  if {$g == 0} {
    set seed [terminal_centre [lane_pin [lindex $lanes 0] "scan_in\[0\]"]]
  } elseif {$g == $lane_count} {
    set seed [terminal_centre [lane_pin [lindex $lanes end] "scan_out\[[expr {$chains - 1}]\]"]]
  } else {
    lassign [terminal_centre [lane_pin [lindex $lanes [expr {$g - 1}]] "scan_out\[0\]"]] x0 y0
    lassign [terminal_centre [lane_pin [lindex $lanes $g] "scan_in\[0\]"]] x1 y1
    set seed [list [expr {($x0 + $x1) / 2.0}] [expr {max($y0, $y1) + $::env(STITCH_BIN)}]]
  }
  routing_depth [list $seed] $::env(STITCH_BIN)
  set bands [depth_bands [lindex $groups $g] [lindex $shares $g]]

  for {set k 0} {$k < $chains} {incr k} {
    set ordered [order_band [lindex $bands $k]]
    if {$g == 0} {
      set input [$block findBTerm "scan_in\[$k\]"]
      set input_clock ""
    } else {
      set upstream [lindex $lanes [expr {$g - 1}]]
      set input [lane_pin $upstream "scan_out\[$k\]"]
      set input_clock [[$upstream findITerm clk] getNet]
    }
    if {$g == $lane_count} {
      set output [$block findBTerm "scan_out\[$k\]"]
      set output_lockup 0
    } else {
      set output [lane_pin [lindex $lanes $g] "scan_in\[$k\]"]
      set output_lockup 1
    }
    set wire [chain_wire $input $ordered $output]
    set lockups [connect_chain "scan_chain${k}_part$g" $input $input_clock $ordered $output $output_lockup]
    lappend rows [format "%5d %5d %6d %7d %8.0f" $k $g [llength $ordered] $lockups $wire]
    puts $chain_list "chain $k part $g [lmap cell $ordered {[lindex $cell 0] getName}]"
  }
}
close $chain_list

set report [open $::env(REPORT_DIR)/stitch.rpt w]
puts $report "top scan cells [llength [scan_cells]] in $chains chains"
puts $report "chain lengths with lane segments: [lsort -integer -unique $totals]"
puts $report "chain  part  cells lockups  wire_um"
puts $report [join $rows "\n"]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

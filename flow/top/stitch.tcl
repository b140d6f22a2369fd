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
set lane_lengths [dict create]
set file [open $::env(LANE_CHAINS)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] > 2} {
    dict set lane_lengths [lindex $fields 1] [expr {[llength $fields] - 2}]
  }
}
close $file

# PLAN
set cells [scan_cells]
set pins {}
for {set k 0} {$k < $chains} {incr k} {
  lappend pins "scan_in\[$k\]" [$block findBTerm "scan_in\[$k\]"] ""
  lappend pins "scan_out\[$k\]" [$block findBTerm "scan_out\[$k\]"] ""
}
foreach lane $lanes {
  set clock [[[$lane findITerm clk] getNet] getName]
  for {set k 0} {$k < $chains} {incr k} {
    lappend pins "[$lane getName]/scan_in\[$k\]" [$lane findITerm "scan_in\[$k\]"] $clock
    lappend pins "[$lane getName]/scan_out\[$k\]" [$lane findITerm "scan_out\[$k\]"] $clock
  }
}
set input $::env(REPORT_DIR)/chain_plan.in
set file [write_plan_input $input $cells $pins]
foreach lane $lanes {
  set box [$lane getBBox]
  puts $file "lane [$lane getName] [microns [$box xMin]] [microns [$box xMax]]"
}
dict for {segment length} $lane_lengths {
  puts $file "segment $segment $length"
}
close $file
set plan [run_plan top $input $::env(REPORT_DIR)/chain_plan.out $::env(PLAN_OPTIONS)]

# LOCKUP ROW
# Latches that join a lane pin go in the first row above the lanes' pin
# keep-out, and no lower.
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
set ::lockup_floor [expr {$lane_top + $::env(MACRO_PIN_HALO) + 1.89}]

# CHAINS
# Each chain enters at its scan input, passes the four lanes on the segments
# that the plan gives, and leaves at its scan output. Its top cells lie
# between the pins of one lane boundary. A lockup latch follows every lane
# segment and goes in front of every lane, as the lanes' flops hang on clock
# branches of their own, but never in front of a scan output.
set by_name [dict create]
foreach cell $cells {
  dict set by_name [[lindex $cell 0] getName] $cell
}
set lane_count [llength $lanes]
set rows {}
set totals {}
set chain_list [open $::env(REPORT_DIR)/chains.txt w]
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  set k [lindex $fields 1]
  set segments [lrange $fields 3 [expr {2 + $lane_count}]]
  set boundary [lindex $fields [expr {4 + $lane_count}]]
  set wire [lindex $fields [expr {6 + $lane_count}]]
  set names [lrange $fields [expr {10 + $lane_count}] end]
  set total [llength $names]
  foreach segment $segments {
    incr total [dict get $lane_lengths $segment]
  }
  lappend totals $total
  for {set b 0} {$b <= $lane_count} {incr b} {
    set ordered {}
    if {$b == $boundary} {
      set ordered [lmap name $names {dict get $by_name $name}]
    }
    if {$b == $lane_count} {
      set ordered [end_off_synchronizer $ordered]
    }
    if {$b == 0} {
      set input [$block findBTerm "scan_in\[$k\]"]
      set input_clock ""
    } else {
      set upstream [lindex $lanes [expr {$b - 1}]]
      set input [$upstream findITerm "scan_out\[[lindex $segments [expr {$b - 1}]]\]"]
      set input_clock [[$upstream findITerm clk] getNet]
    }
    if {$b == $lane_count} {
      set output [$block findBTerm "scan_out\[$k\]"]
      set output_lockup 0
    } else {
      set output [[lindex $lanes $b] findITerm "scan_in\[[lindex $segments $b]\]"]
      set output_lockup 1
    }
    # The last lane's own last flop launches onto the scan output.
    if {$b == $lane_count && [llength $ordered] == 0} {
      set input_clock ""
    }
    set piece_wire [chain_wire $input $ordered $output]
    set lockups [connect_chain "scan_chain${k}_part$b" $input $input_clock $ordered $output $output_lockup]
    lappend rows [format "%5d %5d %6d %7d %8.0f" $k $b [llength $ordered] $lockups $piece_wire]
    puts $chain_list "chain $k part $b [lmap cell $ordered {[lindex $cell 0] getName}]"
  }
  puts $chain_list "chain $k segments $segments"
}
close $chain_list

set report [open $::env(REPORT_DIR)/stitch.rpt w]
puts $report "top scan cells [llength $cells] in $chains chains"
puts $report "chain lengths with lane segments: [tcl::mathfunc::min {*}$totals] to [tcl::mathfunc::max {*}$totals]"
puts $report "chain  part  cells lockups  wire_um"
puts $report [join $rows "\n"]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

source flow/common/load.tcl
source flow/common/chains.tcl

set block [ord::get_db_block]

# ROUTING DEPTH
# Every segment starts and ends on the north edge, and the macros block the
# way south but through the column east of the banks, so depth counts from
# the north edge of the core around the macros.
set bin $::env(STITCH_BIN)
set core [$block getCoreArea]
set top [expr {[microns [$core yMax]] - $bin / 2.0}]
set seeds {}
for {set x [expr {[microns [$core xMin]] + $bin / 2.0}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $bin}]} {
  lappend seeds [list $x $top]
}
routing_depth $seeds $bin

# BANDS
# Cells sorted by depth are cut into one band a chain, with lengths that
# differ by one cell at most.
set cells [scan_cells]
set chains $::env(SCAN_CHAINS)
set total [llength $cells]
set sizes {}
for {set k 0} {$k < $chains} {incr k} {
  lappend sizes [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
}
set bands [depth_bands $cells $sizes]

# CHAINS
set rows {}
set chain_list [open $::env(REPORT_DIR)/chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set ordered [order_band [lindex $bands $k]]
  set input [$block findBTerm "scan_in\[$k\]"]
  set output [$block findBTerm "scan_out\[$k\]"]
  set wire [chain_wire $input $ordered $output]
  set lockups [connect_chain "scan_chain$k" $input "" $ordered $output 0]
  lappend rows [format "%5d %6d %7d %8.0f" $k [llength $ordered] $lockups $wire]
  puts $chain_list "chain $k [lmap cell $ordered {[lindex $cell 0] getName}]"
}
close $chain_list

set report [open $::env(REPORT_DIR)/stitch.rpt w]
puts $report "scan cells $total in $chains chains"
puts $report "chain  cells lockups  wire_um"
puts $report [join $rows "\n"]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

source flow/common/load.tcl
source flow/common/chains.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# PLAN
set cells [scan_cells]
set pins {}
for {set k 0} {$k < $chains} {incr k} {
  lappend pins "scan_in\[$k\]" [$block findBTerm "scan_in\[$k\]"] ""
  lappend pins "scan_out\[$k\]" [$block findBTerm "scan_out\[$k\]"] ""
}
set input $::env(REPORT_DIR)/chain_plan.in
set file [write_plan_input $input $cells $pins]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "obstacle %.2f %.2f %.2f %.2f" \
      [expr {[$box xMin] / double($dbu) - $::env(MACRO_SIDE_HALO)}] [expr {[$box yMin] / double($dbu) - $::env(MACRO_PIN_HALO)}] \
      [expr {[$box xMax] / double($dbu) + $::env(MACRO_SIDE_HALO)}] [expr {[$box yMax] / double($dbu) + $::env(MACRO_PIN_HALO)}]]
  }
}
close $file
set plan [run_plan lane $input $::env(REPORT_DIR)/chain_plan.out $::env(PLAN_OPTIONS)]

# CHAINS
set by_name [dict create]
foreach cell $cells {
  dict set by_name [[lindex $cell 0] getName] $cell
}
set rows {}
set chain_list [open $::env(REPORT_DIR)/chains.txt w]
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  set k [lindex $fields 1]
  set ordered [lmap name [lrange $fields 4 end] {dict get $by_name $name}]

  set ordered [end_off_synchronizer $ordered]
  set input [$block findBTerm "scan_in\[$k\]"]
  set output [$block findBTerm "scan_out\[$k\]"]
  set wire [lindex $fields 2]
  set lockups [connect_chain "scan_chain$k" $input "" $ordered $output 0]
  lappend rows [format "%5d %6d %7d %8.0f" $k [llength $ordered] $lockups $wire]
  puts $chain_list "chain $k [lmap cell $ordered {[lindex $cell 0] getName}]"
}
close $chain_list

set report [open $::env(REPORT_DIR)/stitch.rpt w]
puts $report "scan cells [llength $cells] in $chains chains"
puts $report "chain  cells lockups  wire_um"
puts $report [join $rows "\n"]
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

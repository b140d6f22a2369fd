source flow/common/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# EXCLUDED REGISTERS
# The timer gives bus bits as dr_shift[0] and the database as dr_shift\[0\],
# so names are compared with the escapes taken out.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
set excluded [dict create]
foreach clock $::env(SCAN_EXCLUDED_CLOCKS) {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    dict set excluded [plain_name [get_full_name $register]] 1
  }
}

# SCAN ENABLE
set scan_en [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# SWAP
# Each plain flop is rebuilt under its own name as the scan twin of the same
# drive, since odb swaps masters only between cells of equal pin count. The
# enable is joined to the port now, and the data inputs stay open until the
# chains are stitched by placement.
source flow/common/scan_twins.tcl
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master] || [dict exists $excluded [plain_name [$inst getName]]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

set report [open $::env(REPORT_DIR)/scan.rpt w]
puts $report "scan flops     $swapped"
puts $report "left out       [dict size $excluded]"
foreach name [lsort [dict keys $excluded]] {
  puts $report "  $name"
}
close $report

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

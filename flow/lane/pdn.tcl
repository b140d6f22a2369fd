source flow/common/load.tcl

set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' array supply joins VDD, as the lane has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails tie straight to TopMetal1 straps, which are the lane's supply
# pins. Metal5 stays free for signals outside the macros. The strap pitch
# divides the lane's width plus one channel of the top, so the straps of all
# lanes share one grid there and the top's own straps fit between them.
set span [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) + $::env(LANE_CHANNEL)}]
set pitch [expr {round(100.0 * $span / round($span / $::env(STRAP_PITCH))) / 100.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
  -spacing [expr {$pitch / 2.0 - $::env(STRAP_WIDTH)}] -pitch $pitch -offset $::env(STRAP_OFFSET) \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs bring their supplies up on Metal4 columns. Metal5 stripes run
# across them and join the TopMetal1 straps above.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -spacing $::env(MACRO_STRAP_SPACING) -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

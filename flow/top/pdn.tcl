source flow/common/load.tcl

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE STRAPS
# The lanes' TopMetal1 supply pins repeat at one pitch across all lanes.
# The top's own TopMetal1 straps take the same pitch, shifted by a quarter
# of it, so that they run between the lanes' straps over the lanes too.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set lane_x0 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
    set lane_x0 [expr {min($lane_x0, [[$inst getBBox] xMin] / $dbu)}]
    set lane_master [$inst getMaster]
  }
}
set strap_x {}
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set strap_x [lsort -unique -real $strap_x]
set pitch [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]
set first [expr {$lane_x0 + [lindex $strap_x 0] + $pitch / 4.0 - $core_x0}]
set offset [expr {fmod($first, $pitch) - $::env(STRAP_WIDTH) / 2.0}]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / $dbu}]
set offset [expr {round($offset / $grid) * $grid}]

# CORE GRID
# TopMetal2 runs east-west over the whole die and is the top's supply pin
# layer. TopMetal1 straps carry the current north and south.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
  -spacing [expr {$pitch / 2.0 - $::env(STRAP_WIDTH)}] -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) \
  -spacing $::env(TOP_STRAP_SPACING) -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID
# The lanes bring their supplies up as TopMetal1 straps, which TopMetal2
# crosses and joins.
define_pdn_grid -name lane -macro -cells $::env(LANE_MASTER) -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAM GRID
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(LANE_MASTER) \
    && [lsearch $sram_masters [$master getName]] < 0} {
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

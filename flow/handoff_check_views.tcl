# VIEWS
# The routed database, the LEF abstract and the Liberty view of each corner
# must show the same signal pins with the same directions, and the abstract
# the die's size.
set design $::env(DESIGN)
set corners [split $::env(CORNERS) ,]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS)/${design}_$corner.lib
}
read_db $::env(VIEWS)/$design.odb
read_lef $::env(VIEWS)/$design.lef

set faults {}
set block [ord::get_db_block]
set pins(odb) [lsort [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  list [$term getName] [string tolower [$term getIoType]]
}]]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend faults "$design.lef holds no macro $design"
  set pins(lef) {}
} else {
  set pins(lef) [lsort [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    list [$term getName] [string tolower [$term getIoType]]
  }]]
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "$design.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
  }
}

foreach corner $corners {
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cells]} {
    lappend faults "${design}_$corner.lib holds no cell $design"
    set pins($corner) {}
    continue
  }
  set pins($corner) [lsort [lmap pin [get_lib_pins -of_objects $cells] {
    list [get_name $pin] [get_property $pin direction]
  }]]
}

foreach view [concat lef $corners] {
  set missing [lmap pin $pins(odb) {expr {$pin in $pins($view) ? [continue] : [join $pin]}}]
  set extra [lmap pin $pins($view) {expr {$pin in $pins(odb) ? [continue] : [join $pin]}}]
  if {[llength $missing]} {
    lappend faults "$view view lacks [llength $missing] pins of the database, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    lappend faults "$view view has [llength $extra] pins that the database lacks, first [lindex $extra 0]"
  }
}

# RESULT
set result [open $::env(OUTPUT) w]
if {[llength $faults]} {
  puts $result "FAIL $design views: [join $faults {; }]"
} else {
  puts $result "PASS $design views: [llength $pins(odb)] signal pins alike in database, LEF and [join $corners {, }] Liberty"
}
close $result

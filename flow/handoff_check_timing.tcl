# DESIGN
# One corner's libraries, with a block inside the level read as its
# hand-off LEF and Liberty.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set faults {}

# PARASITICS
# Every driver must have parasitics from the file, and the file must read
# without a warning.
if {[catch {with_output_to_variable messages [list read_spef $::env(SPEF)]} error]} {
  lappend faults "[file tail $::env(SPEF)] not read ($error)"
} else {
  foreach line [split $messages \n] {
    if {[string match {*WARNING*} $line]} {
      lappend faults "[file tail $::env(SPEF)]: [string trim $line]"
    }
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation \n]
foreach kind {unannotated {partially unannotated}} {
  set at [lsearch -regexp $lines "Found \[0-9\]+ $kind drivers"]
  if {$at < 0} {
    lappend faults "no count of $kind drivers in the annotation report"
    continue
  }
  regexp {Found ([0-9]+)} [lindex $lines $at] -> count
  # An output on no net, as on a spare cell, drives nothing and needs no
  # parasitics.
  set drivers {}
  foreach line [lrange $lines $at+1 $at+$count] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend drivers $name
  }
  if {[llength $drivers] > 0} {
    lappend faults "$kind drivers in [file tail $::env(SPEF)]: [llength $drivers], first [lindex $drivers 0]"
  }
}

# CONSTRAINTS
# The file must read without a warning and hold the mode's case values.
if {[catch {with_output_to_variable messages [list read_sdc $::env(SDC)]} error]} {
  lappend faults "[file tail $::env(SDC)] not read ($error)"
} else {
  foreach line [split $messages \n] {
    if {[string match {*WARNING*} $line]} {
      lappend faults "[file tail $::env(SDC)]: [string trim $line]"
    }
  }
}

set cases {}
foreach {port value} $::env(MODE_CASES) {
  with_output_to_variable text [list report_constant [get_ports $port]]
  if {![regexp {case=([01X])} $text -> held] || $held ne $value} {
    lappend faults "$port is not held at $value"
  }
  lappend cases "$port $value"
}

# RESULT
set clocks [lmap clock [all_clocks] {
  format "%s %.3f ns" [get_name $clock] [get_property $clock period]
}]
if {![llength $clocks]} {
  lappend faults "no clock"
}
set label "$::env(DESIGN) $::env(CORNER) $::env(MODE)"
set result [open $::env(OUTPUT) w]
if {[llength $faults]} {
  puts $result "FAIL $label: [join $faults {; }]"
} else {
  puts $result [format "PASS %s: %s, %s, setup %.3f ns, hold %.3f ns" $label \
    [join $clocks {, }] [join $cases {, }] [worst_slack -max] [worst_slack -min]]
}
close $result

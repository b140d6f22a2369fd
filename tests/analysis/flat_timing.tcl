# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)

# A block's SPEF is read under its instance, which needs the hierarchy
# kept. Each copy of the lane then gets a module of its own, named after it.
link_design -hier $::env(TOP)

set lanes [get_cells -quiet -filter "ref_name =~ $::env(LANE)*" *]
if {[llength $lanes] != $::env(LANE_COUNT)} {
  error "found [llength $lanes] instances of $::env(LANE), expected $::env(LANE_COUNT)"
}

# PARASITICS
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC_FILE)

# Parasitics on every driver
# An output on no net, as on a spare cell, drives nothing and needs no
# parasitics, so the listed drivers are counted without those.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation "\n"]
set at [lsearch -regexp $lines {Found \d+ unannotated drivers}]
if {$at < 0} {
  error "no count of unannotated drivers in: $annotation"
}
regexp {Found (\d+) unannotated drivers} [lindex $lines $at] -> listed
set unannotated 0
foreach line [lrange $lines $at+1 $at+$listed] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  incr unannotated
}

# SLACK
set result [open $::env(OUTPUT).txt w]
puts $result "mode $::env(MODE)"
puts $result "corner $::env(CORNER)"
puts $result "lanes [llength $lanes]"
puts $result "unannotated $unannotated"
puts $result "endpoints [llength [sta::endpoints]]"
puts $result [format "setup %.4f" [worst_slack -max]]
puts $result [format "setup_tns %.4f" [total_negative_slack -max]]
puts $result [format "hold %.4f" [worst_slack -min]]
puts $result [format "hold_tns %.4f" [total_negative_slack -min]]
close $result

report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(OUTPUT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(OUTPUT)_hold.rpt

# CORE CLOCK
# The core clock is the one at the lanes' clock pins: clk, or test_clk in
# shift and capture. The timer gives a hierarchical pin its driver's
# arrival, so a lane's clock pin is timed at its first loads inside.
set lane_loads [dict create]
foreach lane $lanes {
  set name [get_full_name $lane]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name/$::env(CLOCK_PORT)] -filter "direction == input"] {
    if {[string match $name/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "no load of $name/$::env(CLOCK_PORT) inside the lane"
  }
  dict set lane_loads $name $loads
}
set core [get_property [lindex [dict values $lane_loads] 0 0] clocks]
if {[llength $core] != 1} {
  error "the lanes' clock pins carry [llength $core] clocks"
}
set half [expr {[get_property $core period] / 2.0}]

# CLOCK SINKS
# Each sink is timed at the late arrival of the edge that triggers it: the
# rising edge, or the falling one at a latch that is open while the clock
# is low. The source's falling edge comes half a period after its rising
# one, so the earlier of a pin's two arrivals is the rising edge's, as long
# as the two edges' latencies differ by less than half a period.
proc arrival {pin edge} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$edge eq "fall"} {
    return [expr {max($rise, $fall) - $::half}]
  }
  return [expr {min($rise, $fall)}]
}

set falling [dict create]
foreach pin [all_registers -fall_clock $core -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set latches [dict create]
foreach pin [all_registers -clock $core -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}

set sinks [open $::env(SINKS) w]
puts $sinks "pin\tkind\tedge\tarrival_ns"
foreach pin [all_registers -clock $core -clock_pins] {
  set name [get_full_name $pin]
  set kind flop
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    set kind macro
  } elseif {[dict exists $latches $name]} {
    set kind latch
  }
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  puts $sinks [format "%s\t%s\t%s\t%.4f" $name $kind $edge [arrival $pin $edge]]
}
dict for {name loads} $lane_loads {
  set times [lmap pin $loads {arrival $pin rise}]
  puts $sinks [format "%s/%s\tlane_pin\trise\t%.4f" $name $::env(CLOCK_PORT) [tcl::mathfunc::min {*}$times]]
}
close $sinks

# TIMER SKEW
# The timer pairs the late launch with the early capture over every pair of
# registers that a path joins, with the derates and CRPR. A clock gate's
# enable check would pair too, but the gate is tapped ahead of its sinks on
# purpose, so its checks are cut first. This comes last, as it changes the
# timing graph.
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true" *] {
  set clock_pin ""
  set enables {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set clock_pin [get_name $pin]
    } else {
      lappend enables [get_name $pin]
    }
  }
  if {$clock_pin eq ""} {
    error "clock gate [get_full_name $gate] has no clock pin"
  }
  foreach enable $enables {
    set_disable_timing -from $clock_pin -to $enable $gate
  }
}
report_clock_skew -setup -clocks $core -digits 4 > $::env(SKEW)

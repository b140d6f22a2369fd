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
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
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

# CLOCK SINKS
# Late arrival of the edge that the clock port's rising edge starts
proc arrival {pin} {
  expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

if {[info exists ::env(SINKS)]} {
  set sinks [open $::env(SINKS) w]
  puts $sinks "pin\tkind\tarrival_ns"

  # Flops and SRAM clock pins
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK)] -edge_triggered -clock_pins] {
    set kind flop
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind macro
    }
    puts $sinks [format "%s\t%s\t%.4f" [get_full_name $pin] $kind [arrival $pin]]
  }

  # Lane clock pins
  # The timer gives a hierarchical pin its driver's arrival, so a lane's
  # clock pin is timed at the first loads inside the lane.
  foreach lane $lanes {
    set name [get_full_name $lane]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name/$::env(CLOCK_PORT)] -filter "direction == input"] {
      if {[string match $name/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
        lappend loads [arrival $pin]
      }
    }
    if {[llength $loads] == 0} {
      error "no load of $name/$::env(CLOCK_PORT) inside the lane"
    }
    puts $sinks [format "%s/%s\tlane_pin\t%.4f" $name $::env(CLOCK_PORT) [tcl::mathfunc::min {*}$loads]]
  }
  close $sinks
}

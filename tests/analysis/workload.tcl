# LIBRARIES AND LAYOUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The routed database holds the flow's layer resistances, so the layout is
# read from DEF with the kit's.
read_def $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set workload $::env(WORKLOAD)

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ACTIVITY
# The timer spreads an input's activity past the constant that case
# analysis puts on it, so the held ports are set still.
proc hold_constant_inputs {} {
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      set_power_activity -input_ports $port -activity 0 -duty $value
    }
  }
}

set registers [all_registers -edge_triggered]
set outputs [get_pins -of_objects $registers -filter "direction == output"]
set macros [get_cells -quiet -filter "ref_name =~ RM_*" *]
switch -- $workload {
  shift {
    set_power_activity -input -activity $::env(SHIFT_ACTIVITY)
    hold_constant_inputs
    set_power_activity -pins $outputs -activity $::env(SHIFT_ACTIVITY)
  }
  bist {
    set_power_activity -input -activity 0
    hold_constant_inputs

    # Engines and collars
    set engine {}
    set idle {}
    foreach pin $outputs {
      if {[matches [get_full_name [get_cells -of_objects $pin]] $::env(BIST_REGISTERS)]} {
        lappend engine $pin
      } else {
        lappend idle $pin
      }
    }
    if {[llength $engine] == 0} {
      error "no register matches $::env(BIST_REGISTERS)"
    }
    set_power_activity -pins $idle -activity 0
    set_power_activity -pins $engine -activity $::env(BIST_ACTIVITY)

    # The backgrounds are solid, so read data changes only between March elements.
    if {[llength $macros] > 0} {
      set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -activity 0
    }
  }
  rendering {
  }
  default {
    error "unknown workload $workload"
  }
}

# INSTANCE POWER
set power [dict create]
if {$workload eq "rendering"} {
  # Sign-off's power of the bench's workload
  set table [open $::env(RENDERING_POWER)]
  if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(RENDERING_POWER) has no header of instance powers"
  }
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} {
      error "$::env(RENDERING_POWER): unreadable line: $line"
    }
    dict set power $name $total
  }
  close $table
} else {
  report_power -instances [get_cells *] -digits 6 > $::env(OUTPUT).instances.rpt
  set table [open $::env(OUTPUT).instances.rpt]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+.0-9eE]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  close $table
}

# Fastest clock of the mode
set period ""
foreach clock [all_clocks] {
  set clock_period [get_property $clock period]
  if {$period eq "" || $clock_period < $period} {
    set period $clock_period
  }
}

# SRAMs
set energy [dict create]
if {$workload eq "bist"} {
  set table [open $::env(SRAM_ENERGY)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] macro picojoules
    dict set energy $macro $picojoules
  }
  close $table
}
set macro_power 0.0
foreach macro $macros {
  set name [get_full_name $macro]
  if {$workload eq "bist"} {
    set master [get_property $macro ref_name]
    if {![dict exists $energy $master]} {
      error "no access energy for $master in $::env(SRAM_ENERGY)"
    }
    # One access a cycle
    dict set power $name [expr {[dict get $energy $master] * 1e-12 / ($period * 1e-9)}]
  }
  set macro_power [expr {$macro_power + [dict get $power $name]}]
}

# Lanes at their own power in the same workload
set lane_power 0.0
if {[info exists ::env(LANE_RESULT)]} {
  set file [open $::env(LANE_RESULT)]
  set lane_total [dict get [read $file] power_w]
  close $file
  foreach lane [get_cells -quiet -filter "ref_name == $::env(LANE)" *] {
    dict set power [get_full_name $lane] $lane_total
    set lane_power [expr {$lane_power + $lane_total}]
  }
  if {$lane_power == 0} {
    error "no instance of $::env(LANE) found"
  }
}

# STATIC DROP
# Scaled instance power
set total 0.0
set missing 0
foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } elseif {[[$instance getMaster] isFiller]} {
    set watts 0.0
  } else {
    incr missing
    set watts 0.0
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$instance getName] -power [expr {$::env(SCALE) * $watts}]
}

set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net $::env(GROUND_NET) -voltage 0

# Supply pins of a lane, taps of the top
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set sources {}
  if {[info exists ::env(SOURCES)]} {
    set sources [list -vsrc $::env(SOURCES)/$net.vsrc]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $::env(OUTPUT).$net.csv
}

# FIGURES
set result [open $::env(OUTPUT).txt w]
puts $result "level $::env(LEVEL)"
puts $result "workload $workload"
puts $result "mode $::env(MODE)"
puts $result [format "period_ns %.3f" $period]
puts $result [format "power_w %.6e" $total]
puts $result [format "macro_power_w %.6e" $macro_power]
puts $result [format "lane_power_w %.6e" $lane_power]
puts $result "unpowered_instances $missing"
puts $result "scale $::env(SCALE)"
puts $result "supply_v $::env(SUPPLY)"
close $result

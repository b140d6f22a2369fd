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
if {$workload ni {rendering shift bist}} {
  error "unknown workload $workload"
}
set recorded [expr {$workload ne "rendering"}]

# Fastest clock of the mode
set period ""
foreach clock [all_clocks] {
  set clock_period [get_property $clock period]
  if {$period eq "" || $clock_period < $period} {
    set period $clock_period
  }
}

# ACTIVITY
# Shift and BIST take the activity that their benches recorded in the
# window. The summary names the dump, its scope and the window in the dump's
# time steps.
set summary [dict create activity $::env(RENDERING_POWER)]
set sram_edges [dict create]
if {$recorded} {
  set file [open $::env(ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "sram"} {
      dict set sram_edges "[lindex $line 1] [lindex $line 2]" [lrange $line 3 end]
    } else {
      dict set summary {*}$line
    }
  }
  close $file
  dict set summary activity $::env(ACTIVITY)
  read_vcd -scope [dict get $summary scope] -nets -begin_time [dict get $summary begin] \
    -end_time [dict get $summary end] [dict get $summary vcd]

  report_activity_annotation > $::env(OUTPUT).annotation.txt
  set file [open $::env(OUTPUT).annotation.txt]
  set annotation [read $file]
  close $file
  if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "no pin counts in $::env(OUTPUT).annotation.txt"
  }
  dict set summary annotated_pins $annotated
  dict set summary unannotated_pins $unannotated
}

# INSTANCE POWER
proc read_instance_power {cells report} {
  report_power -instances $cells -digits 6 > $report
  set table [open $report]
  set power [dict create]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+.0-9eE]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  close $table
  return $power
}

if {$recorded} {
  set power [read_instance_power [get_cells *] $::env(OUTPUT).instances.rpt]
} else {
  # Sign-off's power of the bench's workload
  set power [dict create]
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
}

# SRAMs
# The timer weighs each energy of an SRAM clock pin by the duty cycles of
# MEN, WEN and REN as if they were independent, and counts both BIST ports of
# the two-port SRAM at every edge. The clock pins are therefore set still once
# the clocks are removed, and each edge that the bench counted adds the
# Liberty energy of its state. Data and address pins and leakage stay the
# timer's.
set macros [get_cells -quiet -filter "ref_name =~ RM_*" *]
set access_power 0.0
if {$recorded && [llength $macros] > 0} {
  set energy [dict create]
  set table [open $::env(SRAM_ENERGY)]
  if {[gets $table] ne "macro\tpin\tstate\tenergy_pj"} {
    error "$::env(SRAM_ENERGY) has no header of clock pin energies"
  }
  while {[gets $table line] >= 0} {
    lassign [split $line \t] master pin state picojoules
    dict set energy "$master $pin $state" $picojoules
  }
  close $table

  set clock_pins {}
  foreach pin [get_pins -of_objects $macros] {
    if {[string match *CLK [get_property $pin name]]} {
      lappend clock_pins $pin
    }
  }
  delete_clock [all_clocks]
  set_power_activity -pins $clock_pins -density 0 -duty 0
  set power [dict merge $power [read_instance_power $macros $::env(OUTPUT).macros.rpt]]

  set window [expr {[dict get $summary window_ns] * 1e-9}]
  foreach pin $clock_pins {
    set macro [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin name]
    if {![dict exists $sram_edges "$macro $name"]} {
      error "no clock edges of $macro/$name in $::env(ACTIVITY)"
    }
    set edges [dict get $sram_edges "$macro $name"]
    if {[lindex $edges 8] > 0} {
      error "$macro/$name: [lindex $edges 8] edges with an unknown enable"
    }
    set joules 0.0
    foreach state {000 001 010 011 100 101 110 111} count [lrange $edges 0 7] {
      if {![dict exists $energy "$master $name $state"]} {
        error "no energy for $master $name in state $state in $::env(SRAM_ENERGY)"
      }
      set joules [expr {$joules + $count * [dict get $energy "$master $name $state"] * 1e-12}]
    }
    dict set power $macro [expr {[dict get $power $macro] + $joules / $window}]
    set access_power [expr {$access_power + $joules / $window}]
  }
}
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [dict get $power [get_full_name $macro]]}]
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
puts $result [format "sram_access_w %.6e" $access_power]
puts $result [format "lane_power_w %.6e" $lane_power]
puts $result "unpowered_instances $missing"
puts $result "scale $::env(SCALE)"
puts $result "supply_v $::env(SUPPLY)"
foreach key {activity window_ns nets unknown_nets annotated_pins unannotated_pins} {
  if {[dict exists $summary $key]} {
    puts $result "$key [dict get $summary $key]"
  }
}
close $result

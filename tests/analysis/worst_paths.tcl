# WORST PATHS OF ONE LEVEL
# Reads a routed level with the Liberty views of one corner (a block by
# its own views) and sign-off's parasitics of that corner, and lists the
# worst setup or hold paths of one mode, one for each endpoint, each with the
# class of its cause: a port, an SRAM read, a block's pins or the units
# that the path joins. The table is sorted by slack.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC_FILE)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}

# The unit of a pin or instance: its first two levels of hierarchy
proc unit {name} {
  set parts [split [string map {/ .} $name] .]
  if {[llength $parts] <= 2} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

proc point_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell ref_name]
  if {[string match $::env(BLOCK) $lib_cell]} {
    return "block [get_full_name $cell]"
  }
  if {[string match RM_* $lib_cell]} {
    return "SRAM [unit [get_full_name $cell]]"
  }
  return [unit [get_full_name $cell]]
}

set kind $::env(KIND)
set ends [find_timing_paths -path_delay $kind -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack]
set output [open $::env(OUTPUT) w]
puts $output "# worst $kind paths, mode $::env(MODE), corner $::env(CORNER), unannotated drivers $unannotated"
puts $output "# slack\tstartpoint\tendpoint\tfrom\tto"
set count 0
set classes [dict create]
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  # A clock-gating or macro check starts at a pin; the class reads the pin.
  set slack [get_property $end slack]
  set class "[point_class $start] -> [point_class $finish]"
  puts $output [format "%.4f\t%s\t%s\t%s\t%s" $slack [get_full_name $start] \
    [get_full_name $finish] [point_class $start] [point_class $finish]]
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 1]} {
    dict set classes $class [list [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 0] + 1 : 1}] $slack]
  } else {
    dict set classes $class [list [expr {[lindex [dict get $classes $class] 0] + 1}] [lindex [dict get $classes $class] 1]]
  }
  incr count
}
# Classes by their worst path
puts $output "# class\tpaths\tworst"
set rows [lsort -real -index 2 [lmap class [dict keys $classes] {list $class {*}[dict get $classes $class]}]]
foreach row $rows {
  puts $output [format "# %s\t%d\t%.4f" {*}$row]
}
close $output
if {$count == 0} {
  error "no $kind paths found"
}

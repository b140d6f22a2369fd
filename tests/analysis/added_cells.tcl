# LOAD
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

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc slack_text {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.4f $value]
}

# Endpoint of a walk as master/pin or port/name, without the bit of a bus
proc end_name {pin} {
  if {[get_property $pin is_port]} {
    return "port/[regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  return "[get_property $cell ref_name]/[regsub {\[\d+\]$} [get_property $pin name] {}]"
}

# CELLS
set patterns [split $::env(NAMES) ,]
set cells {}
foreach cell [get_cells *] {
  if {[matches [get_name $cell] $patterns]} {
    lappend cells $cell
  }
}
if {[llength $cells] == 0} {
  error "no cell matches $::env(NAMES)"
}

set output [open $::env(OUTPUT) w]
puts $output "# level $::env(LEVEL) mode $::env(MODE) corner $::env(CORNER) kind $::env(KIND)\
  unannotated $unannotated cells [llength $cells]"

# SETUP
# The worst setup slack through each cell's output, over every path that
# passes it. A dash marks a cell on no timed path.
if {$::env(KIND) eq "max"} {
  puts $output "# cell\tmaster\tslack"
  foreach cell $cells {
    set pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    puts $output "[get_name $cell]\t[get_property $cell ref_name]\t[slack_text [get_property $pin slack_max]]"
  }
}

# HOLD
# For each cell, the worst hold slack through its output, the endpoint of
# that path and the delay that the cells of the given names add along it.
# The endpoints that the cell reaches are walked over every arc, so they do
# not depend on the mode.
if {$::env(KIND) eq "min"} {
  puts $output "# cell\tmaster\tslack\tendpoint\tchain_delay\tchain_cells\tends"
  foreach cell $cells {
    set pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    set slack [slack_text [get_property $pin slack_min]]
    set endpoint "-"
    set delay 0.0
    set count 0
    if {$slack ne "-"} {
      set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
      if {$path eq ""} {
        error "[get_name $cell]: slack $slack but no path through [get_full_name $pin]"
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      set previous ""
      foreach point [get_property $path points] {
        set here [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $here is_port]} {
          set owner [get_cells -of_objects $here]
          lassign $previous before_pin before_arrival
          if {[matches [get_name $owner] $patterns] && [get_property $here direction] eq "output" &&
              ![get_property $before_pin is_port] && [get_cells -of_objects $before_pin] eq $owner} {
            set delay [expr {$delay + $arrival - $before_arrival}]
            incr count
          }
        }
        set previous [list $here $arrival]
      }
    }
    set ends [dict create]
    foreach end [get_fanout -from $pin -endpoints_only -trace_arcs all] {
      if {$end ne $pin} {
        dict incr ends [end_name $end]
      }
    }
    set ends [join [lmap {end times} $ends {string cat $end = $times}] ,]
    puts $output [format "%s\t%s\t%s\t%s\t%.4f\t%d\t%s" [get_name $cell] [get_property $cell ref_name] \
      $slack $endpoint $delay $count $ends]
  }
}
close $output

set_thread_count $::env(THREADS)

# LIBRARIES
set corners [split $::env(CORNERS) ,]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(INPUT)
set ::clock_tree_built 1
if {$::env(MODE) eq "none"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $::env(MODE)
}
read_sdc $::env(SDC_FILE)

# PARASITICS
# The flow's extraction is shared by every corner, as in the routed repair.
# Sign-off's SPEF is read at the fast corner alone.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK_TCL)]} {
  source $::env(PNR_HOOK_TCL)
}
switch -- $::env(PARASITICS) {
  extraction {
    extract_parasitics -for_timing {*}$::env(EXTRACTION)
    set parasitics "extraction $::env(EXTRACTION)"
  }
  spef {
    if {$corners ne "fast"} {
      error "a SPEF reading takes the fast corner alone, not $::env(CORNERS)"
    }
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "spef $::env(SPEF_FAST)"
  }
  default {
    error "PARASITICS must be extraction or spef, not $::env(PARASITICS)"
  }
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.4f $value]
}

proc pin_text {pin} {
  if {[get_property $pin is_port]} {
    return "[get_full_name $pin]\tport\t-"
  }
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $pin]\t[get_property $cell ref_name]\t[regsub {\[\d+\]$} [get_property $pin name] {}]"
}

set output [open $::env(OUTPUT) w]
puts $output "# input $::env(INPUT)"
puts $output "# corners $::env(CORNERS)"
puts $output "# mode $::env(MODE)"
puts $output "# parasitics $parasitics"
puts $output "# unannotated $unannotated"

# ENDPOINTS
# The worst hold path of every endpoint at each corner. Slacks beyond
# SLACK_LIMIT are left out, and the comparison reads a missing end as over it.
set limit $::env(SLACK_LIMIT)
set fast_ends [dict create]
foreach corner $corners {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {[dict exists $slacks $name] && [dict get $slacks $name] <= $slack} {
      continue
    }
    dict set slacks $name $slack
    if {$corner eq "fast"} {
      set start [get_property $end startpoint]
      dict set fast_ends $name [list [pin_text $pin] [get_full_name $start] [get_property $start is_port]]
    }
  }
  set corner_slacks($corner) $slacks
}
if {[dict size $fast_ends] == 0} {
  error "no hold path at the fast corner under $limit ns"
}

puts $output "# end\tendpoint\tmaster\tpin\tstartpoint\tfrom_port\tfast\tworst"
dict for {name values} $fast_ends {
  lassign $values text start from_port
  set fast [dict get $corner_slacks(fast) $name]
  set worst $fast
  foreach corner $corners {
    if {[dict exists $corner_slacks($corner) $name]} {
      set worst [expr {min($worst, [dict get $corner_slacks($corner) $name])}]
    }
  }
  puts $output "end\t$text\t$start\t$from_port\t[slack_text $fast]\t[slack_text $worst]"
}

# HOLD CELLS
# For each hold cell, the worst fast hold path through its output with the
# delay that hold cells add along it, and over every endpoint that the cell
# reaches, the least slack that would be left without the hold cells on its
# worst path.
proc hold_cell {cell} {
  return [expr {[string match hold* [get_name $cell]] || [string match sg13g2_dlygate* [get_property $cell ref_name]]}]
}

proc chain_delay {path} {
  set delay 0.0
  set count 0
  set previous ""
  foreach point [get_property $path points] {
    set here [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $here is_port] && [get_property $here direction] eq "output"} {
      lassign $previous before_pin before_arrival
      set owner [get_cells -of_objects $here]
      if {[hold_cell $owner] && ![get_property $before_pin is_port] &&
          [get_cells -of_objects $before_pin] eq $owner} {
        set delay [expr {$delay + $arrival - $before_arrival}]
        incr count
      }
    }
    set previous [list $here $arrival]
  }
  return [list $delay $count]
}

puts $output "# cell\tname\tmaster\tslack\tendpoint\tchain_delay\tchain_cells\tleast_left\tleast_endpoint\tendpoints"
foreach cell [get_cells *] {
  if {![hold_cell $cell]} {
    continue
  }
  set pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set paths [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $limit]
  if {[llength $paths] == 0} {
    puts $output "cell\t[get_name $cell]\t[get_property $cell ref_name]\t-\t-\t0.0000\t0\t-\t-\t0"
    continue
  }
  set worst ""
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    lassign [chain_delay $path] delay count
    set left [expr {$slack - $delay}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]] $delay $count]
    }
    if {$least eq "" || $left < [lindex $least 0]} {
      set least [list $left [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack endpoint delay count
  lassign $least left least_endpoint
  puts $output [format "cell\t%s\t%s\t%s\t%s\t%.4f\t%d\t%.4f\t%s\t%d" [get_name $cell] [get_property $cell ref_name] \
    [slack_text $slack] $endpoint $delay $count $left $least_endpoint [llength $paths]]
}

# The comparison refuses a file without this last line.
puts $output "# done"
close $output

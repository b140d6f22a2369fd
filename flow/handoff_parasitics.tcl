read_db $::env(INPUT)

# VIA RESISTANCE
# The database carries the platform's via resistances from the layout
# stages, a tenth of the kit's. The kit's values per cut are read back from
# its technology LEF, so the hand-off parasitics match sign-off's.
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      set layer ""
    }
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "no via resistance found in $::env(TECH_LEF)"
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT)_typ.spef

# CORNERS
# The kit calibrates one set of rules, so the slow and fast files are the
# typical one with every capacitance scaled. Resistance is left as
# extracted.
foreach {corner scale} $::env(CAPACITANCE_SCALE) {
  set input [open $::env(OUTPUT)_typ.spef]
  set output [open $::env(OUTPUT)_$corner.spef w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      set line "*D_NET $net [format %.6g [expr {$total * $scale}]]"
    } elseif {[regexp {^\*(CONN|CAP|RES|END)$} $line -> word]} {
      set section $word
    } elseif {$section eq "CAP"} {
      set fields [split $line]
      if {[llength $fields] >= 3} {
        lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
        set line [join $fields]
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

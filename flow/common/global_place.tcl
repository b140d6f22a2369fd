source flow/common/load.tcl
source flow/common/chains.tcl
source flow/common/planned_nets.tcl

# PLACEMENT
# Weighting the clock nets behind the clock gates keeps each gated branch
# together, so that a scan chain can stay on one branch for long.
set gated [gated_clock_nets $::env(CLOCK_GATE_CELL)]
foreach net $gated {
  $net setWeight $::env(GATED_CLOCK_WEIGHT)
}
# The nets from the data outputs of the SRAMs in SRAM_READ_MASTERS to their
# compare collars, and the collars' fail registers, are weighted as well, so
# that each collar lies beside its macro. Unweighted, the top's output buffer
# read 870 um of wire to its collar's fail register.
set read_nets {}
if {[info exists ::env(SRAM_READ_MASTERS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SRAM_READ_MASTERS) [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend read_nets [$iterm getNet]
        }
      }
    } elseif {[string match *_collar.fail* [$inst getName]]} {
      set pin [$inst findITerm D]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend read_nets [$pin getNet]
      }
    }
  }
  foreach net $read_nets {
    $net setWeight $::env(SRAM_READ_WEIGHT)
  }
}

# The constant nets, the scan enable and the reset are held out of the
# placer's repair, and get planned trees once their loads are placed. The
# enable and the reset are held inactive meanwhile, since their unbuffered
# nets would else make every scan input and reset pin the worst path that
# placement weights its nets by.
hold_planned_nets 1
hold_planned_values 1
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
hold_planned_values 0
hold_planned_nets 0
foreach net [concat $gated $read_nets] {
  $net setWeight 1
}

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORT_DIR)/global_place.rpt
report_tns >> $::env(REPORT_DIR)/global_place.rpt

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

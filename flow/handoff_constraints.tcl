# LIBRARIES AND PARASITICS
# All three corners are loaded, so that the port budgets take a reference
# register that lies near the mean clock arrival at every corner.
set corners [split $::env(CORNERS) ,]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}

# MODE
# The constraints pick the mode from SIGNOFF_MODE, which the session's
# environment sets. The file written holds the mode's clocks and case
# values as plain commands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(OUTPUT)

# The writer names the slow library in each set_driving_cell, which a
# session at another corner does not load, so the library is taken out and
# the cell is found at whichever corner reads the file.
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file

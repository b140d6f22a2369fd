source flow/common/load.tcl

# VIEWS
# The lane's wiring is not there yet, so every signal layer is blocked over
# the whole lane. TopMetal1 holds only the supply straps, which are pins, so
# its blockage is taken out again and the top can strap between them.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
write_timing_model -library_name $::env(DESIGN)_slow $::env(OUTPUT)_slow.lib

set file [open $::env(OUTPUT).lef]
set text [read $file]
close $file
set at [string first "\n  OBS\n" $text]
set obstructions [string range $text $at end]
regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;} $obstructions {} obstructions
set text "[string range $text 0 [expr {$at - 1}]]$obstructions"
set file [open $::env(OUTPUT).lef w]
puts -nonewline $file $text
close $file

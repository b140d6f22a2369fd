set ::clock_tree_built 1
source flow/common/load.tcl

read_spef $::env(SPEF)

# VIEWS
# Every signal layer is blocked over the whole lane. TopMetal1 holds only
# the supply straps, which are pins, so its blockage is taken out again and
# the top can strap between them. The session loads one corner, so that the
# view has that corner's clock-to-output.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) $::env(OUTPUT)_$::env(CORNERS).lib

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

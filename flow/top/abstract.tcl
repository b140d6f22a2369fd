set ::clock_tree_built 1
source flow/common/load.tcl

read_spef $::env(SPEF)

# VIEWS
# The session loads one corner, so that the view has that corner's
# clock-to-output, and reads constraints without the port driving cells.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) $::env(OUTPUT)_$::env(CORNERS).lib

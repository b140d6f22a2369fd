THREADS := 8

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# EQUIVALENCE
EQUIVALENCE := tools/equivalence.sh

# PLACE AND ROUTE
PNR := laypnr -threads $(THREADS) -no_splash -exit
export PNR_HOOK_TCL := tools/pnr_hook.tcl

# PICTURES
# The router draws no pictures, so OpenROAD renders the DEF off screen.
VIEWER := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# SIMULATOR
# Runs are four-state from X. The kit's SRAM models need FUNCTIONAL, and its
# cell models run without their timing blocks, whose delays are all zero.
# $(1) file list, $(2) bench module, $(3) plusargs
sim_run = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -DFUNCTIONAL -nospecify $(3)

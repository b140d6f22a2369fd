# ANALYSIS
ANALYSIS := $(BUILD)/analysis
ANALYSIS_SCRIPT := tests/analysis/analysis.py
analysis_run = $(TEST_PYTHON) $(ANALYSIS_SCRIPT)
LANE_NETLIST ?= $(BUILD)/$(LANE)/final.v
TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v

.PHONY: analysis flat-timing clock-tree hold-share scan-share ir-workloads \
  test-analysis test-flat-timing test-clock-tree test-hold-share test-scan-share test-ir-workloads

analysis: flat-timing clock-tree hold-share scan-share ir-workloads

test-analysis: test-flat-timing test-clock-tree test-hold-share test-scan-share test-ir-workloads

# LIMITS
# The IR drop limits stand in signoff/*.limits.toml.
CLOCK_INSERTION_LIMIT := 5.1
CLOCK_SKEW_LIMIT := 0.6
$(LANE)_HOLD_LIMIT := 8
$(TOP)_HOLD_LIMIT := 10
SCAN_WIRE_LIMIT := 5
IR_SCALE := 1.25

# SIGN-OFF PARASITICS
# The flow writes one nominal SPEF, so each level is timed with the corners
# that sign-off extracted from its present layout. The run is the one whose
# exported DEF is the level's own and which extracted every corner.
SIGNOFF_RUNS := $(BUILD)/signoff-runs

$(ANALYSIS)/%.run: $(BUILD)/%/final.def
	@mkdir -p $(@D)
	@for run in $(SIGNOFF_RUNS)/*/; do \
	  ls $${run}parasitics/slow_*.spef $${run}parasitics/typ_*.spef $${run}parasitics/fast_*.spef > /dev/null 2>&1 || continue; \
	  if cmp -s $${run}layout/final.def $<; then echo $${run%/} > $@; exit 0; fi; \
	done; \
	echo "$*: FAIL, no run in $(SIGNOFF_RUNS) has extracted $<"; exit 1

# Sign-off's own power check takes the BIST window, so the rendering
# workload's power comes from a run of that check alone on the bench's
# workload run (make signoff writes it), again on the level's present layout.
RENDERING_RUN_$(LANE) := lane-rendering
RENDERING_RUN_$(TOP) := top-rendering

$(ANALYSIS)/%.rendering: $(BUILD)/%/final.def
	@mkdir -p $(@D)
	@run=$(SIGNOFF_RUNS)/$(RENDERING_RUN_$*); \
	if test -f $$run/power/instances.tsv && cmp -s $$run/layout/final.def $<; then echo $$run > $@; \
	else echo "$*: FAIL, $$run holds no power of the rendering workload on $<"; exit 1; fi

upper = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))
corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(CELL_LIB_$(call upper,$(1)))))
signoff_file = $$(cat $(ANALYSIS)/$(1).run)/$(2)

# FLAT TIMING
# One corner a session
FLAT := $(ANALYSIS)/flat
FLAT_MODES := $(subst $(comma), ,$(MODES))
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))
FLAT_MACROS := $($(LANE)_MACROS) $($(TOP)_MACROS)
flat_libs = $(CELL_LIB_$(call upper,$(1))) \
  $(foreach macro,$(FLAT_MACROS),$(call sram_lib_at,$(macro),$(SRAM_CORNER_$(call upper,$(1)))))
CLOCK_MODE := func

# $(1) top netlist, $(2) mode, $(3) corner, $(4) output stem
flat_session = env TOP=$(TOP) LANE=$(LANE) LANE_COUNT=$(LANE_COUNT) MODE=$(2) CORNER=$(3) \
  LIBS="$(call flat_libs,$(3))" MACRO_LEFS="$(foreach macro,$(FLAT_MACROS),$(call sram_lef,$(macro)))" \
  LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(1) SDC_FILE=$($(TOP)_SDC) \
  LANE_SPEF=$(call signoff_file,$(LANE),parasitics/$(call corner_name,$(3)).spef) \
  TOP_SPEF=$(call signoff_file,$(TOP),parasitics/$(call corner_name,$(3)).spef) \
  SINKS=$(4).sinks SKEW=$(4).skew CLOCK_PORT=clk OUTPUT=$(4) \
  $(PNR) -log $(4).log tests/analysis/flat_timing.tcl > /dev/null

FLAT_INPUTS := $(LANE_NETLIST) $(ANALYSIS)/$(LANE).run $(ANALYSIS)/$(TOP).run tests/analysis/flat_timing.tcl $($(TOP)_SDC)

$(FLAT_SESSIONS): $(FLAT)/%.txt: $(TOP_NETLIST) $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@$(call flat_session,$(TOP_NETLIST),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(basename $@)) || \
	  { echo "flat-timing: FAIL, the $* session stopped (see $(basename $@).log)"; exit 1; }

flat-timing: $(FLAT_SESSIONS) $(ANALYSIS_SCRIPT)
	$(call verdict,$(analysis_run) flat-timing --modes $(MODES) --corners $(call commas,$(FLAT_CORNERS)) \
	  --lanes $(LANE_COUNT) $(FLAT_SESSIONS),$(FLAT)/flat_timing.log,FLAT-TIMING,flat-timing,^FAIL)

# CLOCK TREE
# Each flat session also writes its clock sinks (.sinks) and the timer's
# skew (.skew).
# $(1) sessions, $(2) their modes
clock_tree_run = $(analysis_run) clock-tree --insertion $(CLOCK_INSERTION_LIMIT) --skew $(CLOCK_SKEW_LIMIT) \
  --lanes $(LANE_COUNT) --modes $(call commas,$(2)) --corners $(call commas,$(FLAT_CORNERS)) $(1)

clock-tree: $(FLAT_SESSIONS) $(ANALYSIS_SCRIPT)
	$(call verdict,$(call clock_tree_run,$(FLAT_SESSIONS),$(FLAT_MODES)),$(FLAT)/clock_tree.log,CLOCK-TREE,clock-tree,^FAIL)

# WORST PATHS
# The top's worst setup paths of each mode at the slow corner and its worst
# hold paths at the fast corner, one for each endpoint and path group, on
# sign-off's parasitics of its present layout, each with the class of its
# cause.
PATHS := $(ANALYSIS)/paths
WORST_PATH_COUNT := 20
WORST_PATHS := $(foreach mode,$(FLAT_MODES),$(PATHS)/$(mode)_slow_setup.tsv $(PATHS)/$(mode)_fast_hold.tsv)

.PHONY: worst-paths

# $(1) mode, $(2) corner, $(3) max or min, $(4) output
worst_session = env LIBS="$($(TOP)_LIBS_$(call upper,$(2)))" INPUT=$(BUILD)/$(TOP)/final.odb \
  SPEF=$(call signoff_file,$(TOP),parasitics/$(call corner_name,$(2)).spef) SDC_FILE=$($(TOP)_SDC) \
  MODE=$(1) CORNER=$(2) KIND=$(3) PATHS=$(WORST_PATH_COUNT) BLOCK=$(LANE) OUTPUT=$(4) \
  $(PNR) -log $(basename $(4)).log tests/analysis/worst_paths.tcl > /dev/null || \
  { echo "worst-paths: FAIL, the $(1) $(2) session stopped (see $(basename $(4)).log)"; exit 1; }
WORST_INPUTS := $(BUILD)/$(TOP)/final.odb $(ANALYSIS)/$(TOP).run tests/analysis/worst_paths.tcl $($(TOP)_SDC)

$(PATHS)/%_slow_setup.tsv: $(WORST_INPUTS)
	@mkdir -p $(@D)
	@$(call worst_session,$*,slow,max,$@)

$(PATHS)/%_fast_hold.tsv: $(WORST_INPUTS)
	@mkdir -p $(@D)
	@$(call worst_session,$*,fast,min,$@)

worst-paths: $(WORST_PATHS)
	@for file in $(WORST_PATHS); do echo "== $$file"; grep '^# ' $$file | tail -n +3; done

# HOLD CELLS AND SCAN WIRING
SHARES := $(ANALYSIS)/shares
SHARE_LEVELS := $(SHARES)/$(LANE).txt $(SHARES)/$(TOP).txt
LOCKUP_CELL := $(patsubst LOCKUP_CELL=%,%,$(filter LOCKUP_CELL=%,$(STITCH)))

# $(1) level, $(2) DEF, $(3) output stem
share_session = env LEVEL=$(1) INPUT=$(2) OUTPUT=$(3).txt MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  SPARE_CELLS="sg13g2_fill_* sg13g2_decap_*" HOLD_NAMES="hold*" HOLD_CELLS="sg13g2_dlygate*" \
  REPEATER_CELLS="sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*" LOCKUP_CELL=$(LOCKUP_CELL) \
  BLOCK_SCAN_INPUTS="scan_in*" SCAN_OUTPUTS="scan_out*" \
  $(PNR) -log $(3).log tests/analysis/shares.tcl > /dev/null

$(SHARE_LEVELS): $(SHARES)/%.txt: $(BUILD)/%/final.def tests/analysis/shares.tcl
	@mkdir -p $(@D)
	@$(call share_session,$*,$<,$(basename $@)) || \
	  { echo "$*: FAIL, the share session stopped (see $(basename $@).log)"; exit 1; }

hold_share_run = $(analysis_run) hold-share --limit $(LANE)=$($(LANE)_HOLD_LIMIT) --limit $(TOP)=$($(TOP)_HOLD_LIMIT) $(1)
scan_share_run = $(analysis_run) scan-share --limit $(SCAN_WIRE_LIMIT) $(1)

hold-share: $(SHARE_LEVELS) $(ANALYSIS_SCRIPT)
	$(call verdict,$(call hold_share_run,$(SHARE_LEVELS)),$(SHARES)/hold_share.log,HOLD-SHARE,hold-share,^FAIL)

scan-share: $(SHARE_LEVELS) $(ANALYSIS_SCRIPT)
	$(call verdict,$(call scan_share_run,$(SHARE_LEVELS)),$(SHARES)/scan_share.log,SCAN-SHARE,scan-share,^FAIL)

# IR DROP BY WORKLOAD
# Power is taken at the typical corner, as sign-off takes it.
IR := $(ANALYSIS)/ir
IR_WORKLOADS := rendering shift bist
IR_SUPPLY := 1.2
# The specification's limit on the lane's and the top's drops added
IR_SUM_LIMIT := 2
IR_SOURCE_SIZE := $(patsubst TOP_STRAP_WIDTH=%,%,$(filter TOP_STRAP_WIDTH=%,$($(TOP)_pdn)))
IR_LANE_SESSIONS := $(foreach workload,$(IR_WORKLOADS),$(IR)/$(LANE)_$(workload).txt)
IR_TOP_SESSIONS := $(foreach workload,$(IR_WORKLOADS),$(IR)/$(TOP)_$(workload).txt)
IR_SRAM_LIBS := $(foreach macro,$(FLAT_MACROS),$(call sram_lib_at,$(macro),$(SRAM_CORNER_TYP)))
workload_mode = $(if $(filter rendering,$(1)),func,$(1))

# RECORDED ACTIVITY
# Shift and BIST are simulated on each level's final netlist, the top's with
# its lanes' netlists. Shift is recorded once the longest chain is full.
POWER := $(TESTS)/power
SHIFT_WINDOW := 600
# Percent of the recorded nets that may still be unknown at the end of the
# window, since the timer reads an unknown net as still
UNKNOWN_LIMIT := 5
POWER_BENCH := tests/power/activity.sv tests/power/sram_clock_count.sv tests/power/scan_load.sv
$(LANE)_POWER_FILES := $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(POWER_BENCH) \
  tests/power/lane_sram_binds.sv
$(TOP)_POWER_FILES := $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS) \
  tb/tap_master.sv $(POWER_BENCH) tests/power/lane_sram_binds.sv tests/power/top_sram_binds.sv
recorded = $(if $(filter rendering,$(2)),,$(POWER)/$(1)/$(2).txt)

# $(1) bench, $(2) chain lengths, $(3) further plusargs
define record_activity
	@mkdir -p $(@D)
	@printf '%s\n' $(filter %.v %.sv,$^) > $(basename $@).f
	@$(call sim_run,$(basename $@).f,$(1),+lengths=$(2) +window=$(SHIFT_WINDOW) +vcd=$(basename $@).vcd \
	  +window_file=$(basename $@).window $(3)) > $(basename $@).log 2>&1 && grep -q "ACTIVITY PASS" $(basename $@).log || \
	  { echo "ir-workloads: FAIL, the simulation for $@ stopped (see $(basename $@).log)"; exit 1; }
	@$(analysis_run) activity --vcd $(basename $@).vcd --window $(basename $@).window --scope $(1)/dut --output $@ \
	  > $(basename $@).summary.log || { echo "ir-workloads: FAIL, no activity in $(basename $@).vcd (see $(basename $@).summary.log)"; exit 1; }
endef

$(POWER)/$(LANE)/shift.txt $(POWER)/$(LANE)/bist.txt: $(POWER)/$(LANE)/%.txt: $($(LANE)_POWER_FILES) \
  tests/power/%_activity_lane_tb.sv $(SCAN_SHIFT)/$(LANE)/lengths.hex $(ANALYSIS_SCRIPT)
	$(call record_activity,$*_activity_lane_tb,$(SCAN_SHIFT)/$(LANE)/lengths.hex)

$(POWER)/$(TOP)/shift.txt $(POWER)/$(TOP)/bist.txt: $(POWER)/$(TOP)/%.txt: $($(TOP)_POWER_FILES) \
  tests/power/%_activity_top_tb.sv $(SCAN_SHIFT)/$(TOP)/lengths.hex $(ANALYSIS_SCRIPT)
	$(call record_activity,$*_activity_top_tb,$(SCAN_SHIFT)/$(TOP)/lengths.hex)

# $(1) level, $(2) workload, $(3) output stem, $(4) further settings
ir_session = env LEVEL=$(1) WORKLOAD=$(2) MODE=$(call workload_mode,$(2)) LANE=$(LANE) \
  LIBS="$($(1)_LIBS_TYP)" MACRO_LEFS="$($(1)_MACRO_LEFS)" INPUT=$(BUILD)/$(1)/final.def SDC_FILE=$($(1)_SDC) \
  SPEF=$(call signoff_file,$(1),parasitics/$(call corner_name,typ).spef) \
  RENDERING_POWER=$$(cat $(ANALYSIS)/$(1).rendering)/power/instances.tsv SRAM_ENERGY=$(IR)/sram_energy.tsv \
  ACTIVITY=$(call recorded,$(1),$(2)) SCALE=$(IR_SCALE) SUPPLY=$(IR_SUPPLY) POWER_NET=VDD GROUND_NET=VSS \
  $(4) OUTPUT=$(3) $(PNR) -log $(3).log tests/analysis/workload.tcl > /dev/null

$(IR)/sram_energy.tsv: $(IR_SRAM_LIBS) $(ANALYSIS_SCRIPT)
	@mkdir -p $(@D)
	@$(analysis_run) sram-energy --output $@ $(IR_SRAM_LIBS) > $(IR)/sram_energy.log || \
	  { echo "ir-workloads: FAIL, no SRAM clock energies (see $(IR)/sram_energy.log)"; exit 1; }

$(IR)/sources/VDD.vsrc: signoff/$(TOP).toml $(ANALYSIS_SCRIPT)
	@mkdir -p $(@D)
	@$(analysis_run) sources --config $< --volts $(IR_SUPPLY) --size $(IR_SOURCE_SIZE) --ground VSS \
	  --output $(@D) > $(@D)/sources.log || { echo "ir-workloads: FAIL, no sources (see $(@D)/sources.log)"; exit 1; }

IR_INPUTS := $(IR)/sram_energy.tsv tests/analysis/workload.tcl

$(IR_LANE_SESSIONS): $(IR)/$(LANE)_%.txt: $(BUILD)/$(LANE)/final.def $(ANALYSIS)/$(LANE).run $(ANALYSIS)/$(LANE).rendering $($(LANE)_SDC) \
  $(IR_INPUTS) $$(call recorded,$(LANE),$$*)
	@$(call ir_session,$(LANE),$*,$(basename $@)) || \
	  { echo "ir-workloads: FAIL, the $(LANE) $* session stopped (see $(basename $@).log)"; exit 1; }

$(IR_TOP_SESSIONS): $(IR)/$(TOP)_%.txt: $(IR)/$(LANE)_%.txt $(BUILD)/$(TOP)/final.def $(ANALYSIS)/$(TOP).run $(ANALYSIS)/$(TOP).rendering \
  $($(TOP)_SDC) $(IR)/sources/VDD.vsrc $(IR_INPUTS) $$(call recorded,$(TOP),$$*)
	@$(call ir_session,$(TOP),$*,$(basename $@),SOURCES=$(IR)/sources LANE_RESULT=$<) || \
	  { echo "ir-workloads: FAIL, the $(TOP) $* session stopped (see $(basename $@).log)"; exit 1; }

ir_run = $(analysis_run) ir-workloads --workloads $(call commas,$(IR_WORKLOADS)) --power-net VDD --ground-net VSS \
  --limits $(LANE)=signoff/$(LANE).limits.toml --limits $(TOP)=signoff/$(TOP).limits.toml \
  --sum-limit $(IR_SUM_LIMIT) --unknown-limit $(UNKNOWN_LIMIT) $(1)

ir-workloads: $(IR_LANE_SESSIONS) $(IR_TOP_SESSIONS) $(ANALYSIS_SCRIPT)
	$(call verdict,$(call ir_run,$(IR_LANE_SESSIONS) $(IR_TOP_SESSIONS)),$(IR)/ir_workloads.log,IR-WORKLOADS,ir-workloads,^FAIL)

# BAD INPUTS
# Each check must fail on a fault planted in a copy of its input.
BAD := $(ANALYSIS)/bad

# Lane 2's clock branch built of delay cells
SLOW_BRANCH := tests/cases/analysis/slow_lane_branch.sed
BAD_FLAT := $(foreach corner,$(FLAT_CORNERS),$(BAD)/flat/$(CLOCK_MODE)_$(corner).txt)

$(BAD)/$(TOP).v: $(TOP_NETLIST) $(SLOW_BRANCH)
	@mkdir -p $(@D)
	@sed -f $(SLOW_BRANCH) $< > $@
	@if cmp -s $< $@; then echo "test-flat-timing: FAIL, $(SLOW_BRANCH) no longer changes $<"; rm $@; exit 1; fi

$(BAD_FLAT): $(BAD)/flat/%.txt: $(BAD)/$(TOP).v $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@$(call flat_session,$(BAD)/$(TOP).v,$(CLOCK_MODE),$(lastword $(subst _, ,$*)),$(basename $@)) || \
	  { echo "test-flat-timing: FAIL, the $* session stopped (see $(basename $@).log)"; exit 1; }

test-flat-timing: $(BAD_FLAT) $(ANALYSIS_SCRIPT)
	$(call expect_failure,$(analysis_run) flat-timing --modes $(CLOCK_MODE) --corners $(call commas,$(FLAT_CORNERS)) \
	  --lanes $(LANE_COUNT) $(BAD_FLAT),$(BAD)/flat/flat_timing.log,FLAT-TIMING,test-flat-timing,^FAIL $(CLOCK_MODE) .*: hold)

# The fault must show both in the spread of arrivals and in the timer's skew.
test-clock-tree: $(BAD_FLAT) $(ANALYSIS_SCRIPT)
	$(call expect_failure,$(call clock_tree_run,$(BAD_FLAT),$(CLOCK_MODE)),$(BAD)/flat/clock_tree.log,CLOCK-TREE,test-clock-tree,^FAIL $(CLOCK_MODE) .*: flat spread .* to u_lane2/)
	$(call expect_failure,$(call clock_tree_run,$(BAD_FLAT),$(CLOCK_MODE)),$(BAD)/flat/clock_tree.log,CLOCK-TREE,test-clock-tree,^FAIL $(CLOCK_MODE) .*: timer skew .*u_lane2/)

# Three more delay cells beside each hold cell of the lane
$(BAD)/$(LANE)_hold.def: $(BUILD)/$(LANE)/final.def tests/cases/analysis/extra_hold_cells.py
	@mkdir -p $(@D)
	@$(TEST_PYTHON) tests/cases/analysis/extra_hold_cells.py $< $@ > $(BAD)/$(LANE)_hold.log

# A 200 um spur on each lane net that feeds scan inputs alone
$(BAD)/$(LANE)_scan.def: $(BUILD)/$(LANE)/final.def tests/cases/analysis/scan_spurs.py
	@mkdir -p $(@D)
	@$(TEST_PYTHON) tests/cases/analysis/scan_spurs.py $< $@ 200000 > $(BAD)/$(LANE)_scan.log

$(BAD)/shares/%.txt: $(BAD)/%.def tests/analysis/shares.tcl
	@mkdir -p $(@D)
	@$(call share_session,$(LANE),$<,$(basename $@)) || \
	  { echo "$*: FAIL, the share session stopped (see $(basename $@).log)"; exit 1; }

test-hold-share: $(BAD)/shares/$(LANE)_hold.txt $(ANALYSIS_SCRIPT)
	$(call expect_failure,$(call hold_share_run,$<),$(BAD)/shares/hold_share.log,HOLD-SHARE,test-hold-share,^FAIL $(LANE): hold)

test-scan-share: $(BAD)/shares/$(LANE)_scan.txt $(ANALYSIS_SCRIPT)
	$(call expect_failure,$(call scan_share_run,$<),$(BAD)/shares/scan_share.log,SCAN-SHARE,test-scan-share,^FAIL $(LANE): scan)

# The top's taps bunched at its west end
BAD_SOURCES := tests/cases/analysis/west_taps.toml
BAD_IR_SESSIONS := $(foreach workload,$(IR_WORKLOADS),$(BAD)/ir/$(TOP)_$(workload).txt)

$(BAD)/ir/sources/VDD.vsrc: $(BAD_SOURCES) $(ANALYSIS_SCRIPT)
	@mkdir -p $(@D)
	@$(analysis_run) sources --config $< --volts $(IR_SUPPLY) --size $(IR_SOURCE_SIZE) --ground VSS \
	  --output $(@D) > $(@D)/sources.log

$(BAD_IR_SESSIONS): $(BAD)/ir/$(TOP)_%.txt: $(IR)/$(LANE)_%.txt $(BUILD)/$(TOP)/final.def $(ANALYSIS)/$(TOP).run $(ANALYSIS)/$(TOP).rendering \
  $($(TOP)_SDC) $(BAD)/ir/sources/VDD.vsrc $(IR_INPUTS) $$(call recorded,$(TOP),$$*)
	@$(call ir_session,$(TOP),$*,$(basename $@),SOURCES=$(BAD)/ir/sources LANE_RESULT=$<) || \
	  { echo "test-ir-workloads: FAIL, the $(TOP) $* session stopped (see $(basename $@).log)"; exit 1; }

# The lane's BIST run from the simulator's unknown start state, without the
# random scan load
BAD_LANE_BIST := $(BAD)/ir/$(LANE)_bist.txt

$(POWER)/bad/bist.txt: $($(LANE)_POWER_FILES) tests/power/bist_activity_lane_tb.sv $(ANALYSIS_SCRIPT)
	$(call record_activity,bist_activity_lane_tb,$(SCAN_SHIFT)/$(LANE)/lengths.hex,+unknown_start)

$(BAD_LANE_BIST): $(POWER)/bad/bist.txt $(BUILD)/$(LANE)/final.def $(ANALYSIS)/$(LANE).run $($(LANE)_SDC) $(IR_INPUTS)
	@mkdir -p $(@D)
	@$(call ir_session,$(LANE),bist,$(basename $@),ACTIVITY=$<) || \
	  { echo "test-ir-workloads: FAIL, the $(LANE) bist session stopped (see $(basename $@).log)"; exit 1; }

test-ir-workloads: $(IR_LANE_SESSIONS) $(BAD_IR_SESSIONS) $(BAD_LANE_BIST) $(ANALYSIS_SCRIPT)
	$(call expect_failure,$(call ir_run,$(IR_LANE_SESSIONS) $(BAD_IR_SESSIONS)),$(BAD)/ir/ir_workloads.log,IR-WORKLOADS,test-ir-workloads,^FAIL $(TOP) .*drops)
	$(call expect_failure,$(call ir_run,$(filter-out %_bist.txt,$(IR_LANE_SESSIONS)) $(BAD_LANE_BIST)),$(BAD)/ir/unknown_start.log,IR-WORKLOADS,test-ir-workloads,^FAIL $(LANE) bist: .* unknown)

# SCAN WIRING FLOOR
# The least scan wire that any chain plan could have on the lane's stitched
# placement and pins (Own analysis of the routed levels, Scan wiring floor).
.PHONY: scan-floor scan-tours layout-figures

scan-floor: $(BUILD)/$(LANE)/stitch.odb tests/analysis/scan_floor.py
	@mkdir -p $(TESTS)/analysis
	$(TEST_PYTHON) tests/analysis/scan_floor.py $(BUILD)/$(LANE)/stitch.def $(addprefix --lef ,$(SC_LEF) $($(LANE)_MACRO_LEFS)) \
	  > $(TESTS)/analysis/scan_floor.txt
	@cat $(TESTS)/analysis/scan_floor.txt

# The lane's segments drawn over its stitched placement, one colour each
scan-tours: $(BUILD)/$(LANE)/stitch.odb tests/analysis/scan_tours.py
	@mkdir -p $(TESTS)/analysis
	$(TEST_PYTHON) tests/analysis/scan_tours.py $(BUILD)/$(LANE)/stitch.def --chains $(BUILD)/$(LANE)/reports/chains.txt \
	  $(addprefix --lef ,$(SC_LEF) $($(LANE)_MACRO_LEFS)) --output $(TESTS)/analysis/scan_tours.png \
	  > $(TESTS)/analysis/scan_tours.txt
	@tail -1 $(TESTS)/analysis/scan_tours.txt

# Clock buffers and global-route wire of the lane's global route stage
layout-figures: $(BUILD)/$(LANE)/global_route.odb tests/analysis/layout_figures.tcl
	@mkdir -p $(TESTS)/analysis
	env INPUT=$< OUTPUT=$(TESTS)/analysis/layout_figures.txt MACRO_LEFS="$($(LANE)_MACRO_LEFS)" \
	  $(PNR) -log $(TESTS)/analysis/layout_figures.log tests/analysis/layout_figures.tcl > /dev/null
	@cat $(TESTS)/analysis/layout_figures.txt

# CELLS ADDED BY THE LAYOUT
# Each level's added cells by the stage that made them and its limit, their
# places, the setup slack through the repair cells at the slow corner in
# func and the hold slack through the hold cells at both corners in every
# mode, on sign-off's parasitics. Like the cell counts, the target reads the
# layouts and logs where they lie and names none of them as a prerequisite.
ADDED := $(ANALYSIS)/added
ADDED_SCRIPT := tests/analysis/added_cells.py
# The summary needs the standard library alone, so it runs without the checks' environment.
ADDED_PYTHON := python3 -B
ADDED_STAGES := pdn global_place stitch place cts global_route route trim fill final
ADDED_LOGS := global_place stitch place cts global_route route trim
ADDED_TIMED := rebuffer*,fanout*,load_slew*,max_cap*,split*,remap*,input*,output*
# Ports are driven as the SDCs' set_driving_cell drives them.
ADDED_PORT_DRIVER := sg13g2_buf_4/X
ADDED_OPTIONS = $(ADDED_GROUPS) --tie-cell sg13g2_tiehi --tie-cell sg13g2_tielo --lockup-cell $(COUNT_LOCKUP_CELL) \
  $(foreach cell,sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*,--register-cell '$(cell)') --block $(LANE) \
  --clock-gate-cell $(patsubst CLOCK_GATE_CELL=%,%,$(CLOCK_GATE)) --placement-stage global_place --stitch-stage stitch \
  --port-driver $(ADDED_PORT_DRIVER) --named-port scan_en --named-port rst_n --named-port test_mode \
  --tie-reach 20 --tie-reach 50 --wire-rc $(PLATFORM_DIR)/setRC.tcl

.PHONY: added-cells test-added-cells

added_settings = $(foreach stage,cts global_route route,$(foreach setting,$(filter DESIGN_MARGIN=% SETUP_MARGIN=% \
  HOLD_MARGIN=%,$($(1)_$(stage))),--setting $(stage):$(setting)))
added_area = $(if $(filter $(TOP),$(1)),--clock-area $(subst $(space),$(comma),$(patsubst CLOCK_AREA_%=,,$(subst =,= ,$(CLOCK_AREA)))))

# $(1) level, $(2) mode, $(3) corner, $(4) max or min, $(5) cell names, $(6) output
added_session = env LEVEL=$(1) LIBS="$($(1)_LIBS_$(call upper,$(3)))" INPUT=$(BUILD)/$(1)/final.odb \
  SPEF=$(call signoff_file,$(1),parasitics/$(call corner_name,$(3)).spef) SDC_FILE=$($(1)_SDC) \
  MODE=$(2) CORNER=$(3) KIND=$(4) NAMES='$(5)' OUTPUT=$(6) \
  $(PNR) -log $(basename $(6)).log tests/analysis/added_cells.tcl > /dev/null || \
  { echo "added-cells: FAIL, the $(1) $(2) $(3) session stopped (see $(basename $(6)).log)"; exit 1; }

# $(1) level, $(2) its final DEF, $(3) output
added_summary = $(ADDED_PYTHON) $(ADDED_SCRIPT) --level $(1) --commit $(COUNTS_COMMIT) --run $$(cat $(ANALYSIS)/$(1).run) \
  --synth $(BUILD)/$(1)/synth/netlist.v $(foreach stage,$(filter-out final,$(ADDED_STAGES)),--stage $(stage)=$(BUILD)/$(1)/$(stage).def) \
  --stage final=$(2) $(foreach stage,$(ADDED_LOGS),--log $(stage)=$(BUILD)/$(1)/logs/$(stage).log) \
  $(foreach lef,$(SC_LEF) $($(1)_MACRO_LEFS),--lef $(lef)) $(foreach lib,$($(1)_LIBS_SLOW),--liberty $(lib)) \
  --setup $(ADDED)/$(1)_setup.tsv $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  --hold $(corner):$(mode)=$(ADDED)/$(1)_$(mode)_$(corner)_hold.tsv)) \
  --stitch-report $(BUILD)/$(1)/reports/stitch.rpt --chains $(BUILD)/$(1)/reports/chains.txt \
  $(ADDED_OPTIONS) $(call added_settings,$(1)) $(call added_area,$(1)) --output $(3)

# $(1) level
define added_level
	@test -f $(ANALYSIS)/$(1).run || { echo "added-cells: FAIL, no $(ANALYSIS)/$(1).run names the sign-off run of $(1)"; exit 1; }
	@$(call added_session,$(1),func,slow,max,$(ADDED_TIMED),$(ADDED)/$(1)_setup.tsv)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call added_session,$(1),$(mode),$(corner),min,hold*,$(ADDED)/$(1)_$(mode)_$(corner)_hold.tsv);))
	@$(call added_summary,$(1),$(BUILD)/$(1)/final.def,$(ADDED)/$(1).txt)
endef

added-cells:
	@mkdir -p $(ADDED)
	$(call added_level,$(LANE))
	$(call added_level,$(TOP))

# The lane's final layout with one repair buffer renamed to a prefix of no
# group must fail the summary, with a line that names the cell.
ADDED_BAD := $(ADDED)/bad
ADDED_BAD_CELL := rebuffer1000

test-added-cells:
	@mkdir -p $(ADDED_BAD)
	@sed 's/\<$(ADDED_BAD_CELL)\>/spare$(ADDED_BAD_CELL:rebuffer%=%)/g' $(BUILD)/$(LANE)/final.def > $(ADDED_BAD)/$(LANE).def
	@if cmp -s $(BUILD)/$(LANE)/final.def $(ADDED_BAD)/$(LANE).def; then \
	  echo "test-added-cells: FAIL, $(ADDED_BAD_CELL) is no longer in $(BUILD)/$(LANE)/final.def"; exit 1; fi
	$(call expect_failure,$(call added_summary,$(LANE),$(ADDED_BAD)/$(LANE).def,$(ADDED_BAD)/$(LANE).txt),\
	  $(ADDED_BAD)/$(LANE).log,$(LANE):,test-added-cells,fit no group: spare$(ADDED_BAD_CELL:rebuffer%=%))

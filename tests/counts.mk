# CELL COUNTS
COUNTS := $(TESTS)/counts
COUNTS_SCRIPT := tests/counts/cell_counts.py
COUNTS_COMMIT = $(shell git describe --always --dirty)

.PHONY: cell-counts trial-samplers

# The specification's estimates
$(LANE)_CELL_ESTIMATE := 17000
$(TOP)_CELL_ESTIMATE := 12000
PLACED_CELL_ESTIMATE := 80000

# CELL GROUPS
# The top's test block holds both the TAP and the BIST engine, which are
# counted apart. Cells that the layout added are grouped by the names that
# the router and the clock scripts give them. A new name fails the report
# until it is given a group here. Each level is counted against the
# synthesis that its layout was built from.
COUNT_LEFS := $(SC_LEF) $(foreach macro,$($(LANE)_MACROS) $($(TOP)_MACROS),$(call sram_lef,$(macro)))
COUNT_OPTIONS := $(foreach lef,$(COUNT_LEFS),--lef $(lef)) --split u_test \
  --tie-cell sg13g2_tiehi --tie-cell sg13g2_tielo --block $(LANE) \
  $(foreach cell,sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*,--register-cell '$(cell)')
COUNT_LOCKUP_CELL := $(patsubst LOCKUP_CELL=%,%,$(filter LOCKUP_CELL=%,$(STITCH)))
ADDED_GROUPS := --added 'clock tree buffers=clkbuf_*,clock_*,gate_clock*,macro_clock*' \
  --added 'repair buffers=rebuffer*,fanout*,load_slew*,max_cap*,max_length*,split*,wire*' \
  --added 'hold buffers=hold*' --added 'port buffers=input*,output*' \
  --added 'logic restructured by repair=remap*' \
  --added 'scan enable tree=scan_en_tree*' --added 'reset tree=rst_n_tree*,u_lane0_rst_n_tree*' \
  --spare '$(SPARE_PREFIX)*'

# COUNTS BY LEVEL
# The netlists and layouts are read where they lie and are never named as
# prerequisites, because their own rules would start synthesis or layout.
cell-counts:
	@mkdir -p $(COUNTS)
	$(TEST_PYTHON) $(COUNTS_SCRIPT) report $(COUNT_OPTIONS) $(ADDED_GROUPS) --commit $(COUNTS_COMMIT) \
	  --level $(LANE):$(BUILD)/$(LANE)/synth/netlist.v:$(LANE_LAYOUT)/final.def \
	  --level $(TOP):$(BUILD)/$(TOP)/synth/netlist.v:$(BUILD)/$(TOP)/final.def \
	  --lane $(LANE) --top $(TOP) --lanes $(LANE_COUNT) --lockup-cell $(COUNT_LOCKUP_CELL) \
	  --estimate $(LANE)=$($(LANE)_CELL_ESTIMATE) --estimate $(TOP)=$($(TOP)_CELL_ESTIMATE) \
	  --estimate placed=$(PLACED_CELL_ESTIMATE) --output $(COUNTS)/cell_counts.rst

# TRIAL SYNTHESIS
# The lane is synthesized as its own rule does, with SAMPLERS set.
TRIAL_SAMPLERS := 1 2 3
TRIAL_NETLISTS := $(foreach count,$(TRIAL_SAMPLERS),$(COUNTS)/samplers_$(count)/netlist.v)

$(TRIAL_NETLISTS): $(COUNTS)/samplers_%/netlist.v: $($(LANE)_RTL) $($(LANE)_SDC) $(SYNTH_SCRIPT) \
  $(TECH_LEF) $(SC_LEF) $(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS)
	@mkdir -p $(@D)
	@echo "$(LANE): synthesis with SAMPLERS = $*"
	@env DESIGN=$(LANE) SYNTH_RTL="$($(LANE)_RTL)" SYNTH_SDC=$($(LANE)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_BLACKBOXES="$($(LANE)_BLACKBOXES)" \
	  SYNTH_PARAMETERS=SAMPLERS=$* SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(@D) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || \
	  { echo "trial-samplers: FAIL, synthesis with SAMPLERS = $* stopped (see $(@D)/synth.log)"; exit 1; }

$(COUNTS)/samplers.rst: $(TRIAL_NETLISTS) $(COUNTS_SCRIPT)
	$(TEST_PYTHON) $(COUNTS_SCRIPT) samplers $(COUNT_OPTIONS) --commit $(COUNTS_COMMIT) \
	  --reference $(BUILD)/$(LANE)/synth/netlist.v --output $@ \
	  $(foreach count,$(TRIAL_SAMPLERS),$(count)=$(COUNTS)/samplers_$(count))

trial-samplers: $(COUNTS)/samplers.rst

# LOGIC ATPG
# Stuck-at patterns for the full-scan capture cycle of each level's final
# netlist, the top's flat with its four lanes, from the project's fault
# simulator and python-sat. A sample of the patterns then runs through the
# chains of the same netlist in the simulator, which must capture every bit
# that the fault simulator expects. The bad inputs are a lane netlist with
# one NAND turned into an AND, a pattern file with one expected bit flipped
# and a pattern file cut short.
ATPG := $(TESTS)/atpg
ATPG_THREADS ?= 4
ATPG_SAMPLE ?= 64
ATPG_FAULTSIM := $(ATPG)/faultsim
ATPG_GENERATOR := tests/atpg/atpg.py
ATPG_SCRIPTS := $(ATPG_GENERATOR) tests/atpg/frame.py tests/atpg/solve.py tests/sram_ports/design.py \
  tests/sram_ports/capture.py tests/scan/netlist.py $(CHAIN_REPORT)
ATPG_VECTORS := tests/atpg/vectors.py
ATPG_PLAYER := tests/atpg/atpg_player.sv
ATPG_CASES := tests/cases/atpg

# The held inputs are those of the benches, which hold every other input low.
ATPG_COMMON := --cells $(CELL_VERILOG)/sg13g2_stdcell.v --liberty $(SLOW_LIB_FILES) \
  $(addprefix --macro-model ,$(LANE_MODELS) $(TOP_MODELS)) --faultsim $(ATPG_FAULTSIM) --threads $(ATPG_THREADS) \
  --spare-prefix $(SPARE_PREFIX)
$(LANE)_ATPG_INPUTS := $(LANE_NETLIST) $(LANE_CHAINS)
$(LANE)_ATPG := --top $(LANE) --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
  --test-clock clk --clock clk --input rst_n=1
$(TOP)_ATPG_INPUTS := $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_CHAINS) $(LANE_CHAINS)
$(TOP)_ATPG := --top $(TOP) --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --chains $(TOP_CHAINS) \
  --lane-chains $(LANE_CHAINS) --test-clock test_clk --clock clk --clock test_clk --clock tck \
  --input rst_n=1 --input tms=1

.PHONY: atpg atpg-lane atpg-top test-atpg

atpg: atpg-lane atpg-top

# FAULT SIMULATOR
$(ATPG_FAULTSIM): tests/atpg/faultsim.cc
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

# PATTERNS
$(ATPG)/$(LANE)/patterns.txt $(ATPG)/$(TOP)/patterns.txt: $(ATPG)/%/patterns.txt: \
  $$($$*_ATPG_INPUTS) $(ATPG_SCRIPTS) $(ATPG_FAULTSIM) $(SLOW_LIB_FILES)
	@mkdir -p $(@D)
	@$(TEST_PYTHON) $(ATPG_GENERATOR) $($*_ATPG) $(ATPG_COMMON) --output $(@D) > $(@D)/generate.log 2>&1 || \
	  { echo "atpg $*: ATPG FAIL, no patterns (see $(@D)/generate.log)"; \
	    grep -h "ATPG-GENERATE FAIL\|^mismatch\|^chain map" $(@D)/generate.log | head -20 | sed "s/^ */  /"; \
	    rm -f $@; exit 1; }

# SIMULATION
# The sample is spread over the whole set, and each pattern's captured
# bits are compared as the next one is shifted in.
atpg_vectors = $(TEST_PYTHON) $(ATPG_VECTORS) $(1) --sample $(ATPG_SAMPLE) --cells $(2)/cells.txt \
  --vectors $(3)/vectors.txt --labels $(3)/labels.txt --numbers $(3)/sample.txt
atpg_run = $(call sim_run,$(1),$(2),+vectors=$(3)/vectors.txt +labels=$(3)/labels.txt)

$(ATPG)/$(LANE)/vectors.txt $(ATPG)/$(TOP)/vectors.txt: $(ATPG)/%/vectors.txt: $(ATPG)/%/patterns.txt $(ATPG_VECTORS)
	@$(call atpg_vectors,$<,$(@D),$(@D)) > $(@D)/vectors.log 2>&1 || \
	  { echo "atpg $*: ATPG FAIL, the patterns cannot be read"; sed "s/^/  /" $(@D)/vectors.log; \
	    rm -f $@; exit 1; }

$(ATPG)/$(LANE)/files.f: $(LANE_NETLIST) $(ATPG_PLAYER) tests/atpg/atpg_lane_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(ATPG_PLAYER) \
	  tests/atpg/atpg_lane_tb.sv > $@

$(ATPG)/$(TOP)/files.f: $(TOP_NETLIST) $(LANE_NETLIST) $(ATPG_PLAYER) tests/atpg/atpg_top_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS) \
	  $(ATPG_PLAYER) tests/atpg/atpg_top_tb.sv > $@

# $(1) level, $(2) bench
define atpg_check
	@status=0; $(call atpg_run,$(ATPG)/$(1)/files.f,$(2),$(ATPG)/$(1)) > $(ATPG)/$(1)/check.log 2>&1 || status=$$?; \
	line=$$(sed -n 's/.*ATPG-CHECK \(PASS\|FAIL\)/\1/p' $(ATPG)/$(1)/check.log | tail -1); \
	if test $$status -eq 0 && test "$${line%%,*}" = PASS; then \
	  echo "atpg $(1): ATPG PASS, $$(cat $(ATPG)/$(1)/figures.txt); the simulator agrees on $${line#PASS, }"; \
	else \
	  echo "atpg $(1): ATPG FAIL, $${line:-no verdict in $(ATPG)/$(1)/check.log}"; \
	  grep -h "^FAIL" $(ATPG)/$(1)/check.log | head -20 | sed "s/^ */  /"; exit 1; \
	fi
endef

atpg-lane: $(ATPG)/$(LANE)/vectors.txt $(ATPG)/$(LANE)/files.f
	$(call atpg_check,$(LANE),atpg_lane_tb)

atpg-top: $(ATPG)/$(TOP)/vectors.txt $(ATPG)/$(TOP)/files.f
	$(call atpg_check,$(TOP),atpg_top_tb)

# BAD INPUTS
# The changed gate is a NAND whose output faults a sampled pattern detects,
# so the simulator must capture a bit other than the expected one.
ATPG_BAD := $(ATPG)/bad

test-atpg: $(ATPG)/$(LANE)/vectors.txt $(ATPG_CASES)/invert_gate.py $(ATPG_CASES)/flip_bit.py $(ATPG_VECTORS) \
  $(ATPG_PLAYER) tests/atpg/atpg_lane_tb.sv
	@mkdir -p $(ATPG_BAD)/gate $(ATPG_BAD)/bit $(ATPG_BAD)/short
	@$(TEST_PYTHON) $(ATPG_CASES)/invert_gate.py $(LANE_NETLIST) $(ATPG)/$(LANE)/faults.txt $(ATPG)/$(LANE)/sample.txt \
	  $(ATPG_BAD)/gate/$(LANE).v > $(ATPG_BAD)/gate/invert.log
	@cp $(ATPG)/$(LANE)/vectors.txt $(ATPG)/$(LANE)/labels.txt $(ATPG_BAD)/gate/
	@printf '%s\n' $(ATPG_BAD)/gate/$(LANE).v $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(ATPG_PLAYER) \
	  tests/atpg/atpg_lane_tb.sv > $(ATPG_BAD)/gate/files.f
	$(call expect_failure,$(call atpg_run,$(ATPG_BAD)/gate/files.f,atpg_lane_tb,$(ATPG_BAD)/gate),$(ATPG_BAD)/gate/check.log,ATPG-CHECK,test-atpg changed gate,^FAIL pattern)
	@$(TEST_PYTHON) $(ATPG_CASES)/flip_bit.py $(ATPG)/$(LANE)/patterns.txt $(ATPG)/$(LANE)/sample.txt \
	  $(ATPG_BAD)/bit/patterns.txt > $(ATPG_BAD)/bit/flip.log
	@$(call atpg_vectors,$(ATPG_BAD)/bit/patterns.txt,$(ATPG)/$(LANE),$(ATPG_BAD)/bit) > $(ATPG_BAD)/bit/vectors.log
	@printf '%s\n' $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(ATPG_PLAYER) \
	  tests/atpg/atpg_lane_tb.sv > $(ATPG_BAD)/bit/files.f
	$(call expect_failure,$(call atpg_run,$(ATPG_BAD)/bit/files.f,atpg_lane_tb,$(ATPG_BAD)/bit),$(ATPG_BAD)/bit/check.log,ATPG-CHECK,test-atpg flipped bit,$$(cat $(ATPG_BAD)/bit/flip.log))
	@grep -v '^end$$' $(ATPG)/$(LANE)/patterns.txt > $(ATPG_BAD)/short/patterns.txt
	$(call expect_failure,$(call atpg_vectors,$(ATPG_BAD)/short/patterns.txt,$(ATPG)/$(LANE),$(ATPG_BAD)/short),$(ATPG_BAD)/short/vectors.log,ATPG-CHECK,test-atpg cut pattern file,no end line)

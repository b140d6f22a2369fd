# SRAM FUNCTIONAL PORTS
# Capture patterns that write every SRAM through its functional port and read
# it back into scan flops, generated from each level's final netlist and chain
# report and run on that netlist, the top's with the lanes' netlists. The bad
# inputs are a lane with A_ADDR[8] of bank 0 tied low and a top with one data
# input of the output buffer tied high.
SRAM_PORTS := $(TESTS)/sram_ports
SRAM_PORTS_GENERATOR := tests/sram_ports/generate.py
SRAM_PORTS_SCRIPTS := $(SRAM_PORTS_GENERATOR) tests/sram_ports/design.py tests/sram_ports/capture.py \
  tests/scan/netlist.py $(CHAIN_REPORT)
SRAM_PORTS_PLAYER := tests/sram_ports/sram_ports_player.sv
SRAM_PORTS_TIE := tests/cases/sram_ports/tie_pin.py

# The inputs held here must match the benches, which hold every other input
# low.
SRAM_PORTS_COMMON := --cells $(CELL_VERILOG)/sg13g2_stdcell.v --liberty $(SLOW_LIB_FILES) \
  $(addprefix --macro-model ,$(LANE_MODELS) $(TOP_MODELS))
$(LANE)_SRAM_PORTS_INPUTS := $(LANE_NETLIST) $(LANE_CHAINS)
$(LANE)_SRAM_PORTS := --top $(LANE) --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
  --test-clock clk --clock clk --input rst_n=1
$(TOP)_SRAM_PORTS_INPUTS := $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_CHAINS) $(LANE_CHAINS)
$(TOP)_SRAM_PORTS := --top $(TOP) --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --chains $(TOP_CHAINS) \
  --lane-chains $(LANE_CHAINS) --test-clock test_clk --clock clk --clock test_clk --clock tck \
  --input rst_n=1 --input tms=1

.PHONY: sram-ports sram-ports-lane sram-ports-top test-sram-ports

sram-ports: sram-ports-lane sram-ports-top

# PATTERNS
$(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(TOP)/vectors.txt: $(SRAM_PORTS)/%/vectors.txt: \
  $$($$*_SRAM_PORTS_INPUTS) $(SRAM_PORTS_SCRIPTS)
	@mkdir -p $(@D)
	@$(TEST_PYTHON) $(SRAM_PORTS_GENERATOR) $($*_SRAM_PORTS) $(SRAM_PORTS_COMMON) --vectors $@ \
	  --labels $(@D)/labels.txt --summary $(@D)/summary.txt > $(@D)/generate.log 2>&1 || \
	  { echo "sram-ports $*: FAIL, no patterns (see $(@D)/generate.log)"; \
	    grep -h "^requirement\|^chain map\|SRAM-PORTS FAIL" $(@D)/generate.log | head -20 | sed "s/^ */  /"; \
	    rm -f $@ $(@D)/labels.txt $(@D)/summary.txt; exit 1; }

# SIMULATION
$(SRAM_PORTS)/$(LANE)/files.f: $(LANE_NETLIST) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_lane_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SRAM_PORTS_PLAYER) \
	  tests/sram_ports/sram_ports_lane_tb.sv > $@

$(SRAM_PORTS)/$(TOP)/files.f: $(TOP_NETLIST) $(LANE_NETLIST) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS) \
	  $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv > $@

sram_ports_run = $(call sim_run,$(1),$(2),+vectors=$(SRAM_PORTS)/$(3)/vectors.txt +labels=$(SRAM_PORTS)/$(3)/labels.txt)

sram-ports-lane: $(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(LANE)/files.f
	$(call verdict,$(call sram_ports_run,$(SRAM_PORTS)/$(LANE)/files.f,sram_ports_lane_tb,$(LANE)),$(SRAM_PORTS)/$(LANE)/sram_ports.log,SRAM-PORTS,sram-ports $(LANE),^FAIL )

sram-ports-top: $(SRAM_PORTS)/$(TOP)/vectors.txt $(SRAM_PORTS)/$(TOP)/files.f
	$(call verdict,$(call sram_ports_run,$(SRAM_PORTS)/$(TOP)/files.f,sram_ports_top_tb,$(TOP)),$(SRAM_PORTS)/$(TOP)/sram_ports.log,SRAM-PORTS,sram-ports $(TOP),^FAIL )

# PLANTED FAULTS
# Each bad netlist is a copy with one macro pin tied, run with the patterns of
# the good netlist.
SRAM_PORTS_BAD := $(SRAM_PORTS)/bad

test-sram-ports: $(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(TOP)/vectors.txt $(SRAM_PORTS_TIE) \
  $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_lane_tb.sv tests/sram_ports/sram_ports_top_tb.sv
	@mkdir -p $(SRAM_PORTS_BAD)
	@$(TEST_PYTHON) $(SRAM_PORTS_TIE) $(LANE_NETLIST) $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  u_accum.u_bank0.u_macro 'A_ADDR[8]' 0 $(SRAM_PORTS_BAD)/$(LANE).v > $(SRAM_PORTS_BAD)/tie_$(LANE).log
	@printf '%s\n' $(SRAM_PORTS_BAD)/$(LANE).v $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SRAM_PORTS_PLAYER) \
	  tests/sram_ports/sram_ports_lane_tb.sv > $(SRAM_PORTS_BAD)/$(LANE).f
	$(call expect_failure,$(call sram_ports_run,$(SRAM_PORTS_BAD)/$(LANE).f,sram_ports_lane_tb,$(LANE)),$(SRAM_PORTS_BAD)/$(LANE).log,SRAM-PORTS,test-sram-ports $(LANE),^FAIL u_accum.u_bank0.u_macro A_DOUT)
	@$(TEST_PYTHON) $(SRAM_PORTS_TIE) $(TOP_NETLIST) $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  u_out_buffer.u_outbuf.u_macro 'A_DIN[17]' 1 $(SRAM_PORTS_BAD)/$(TOP).v > $(SRAM_PORTS_BAD)/tie_$(TOP).log
	@printf '%s\n' $(SRAM_PORTS_BAD)/$(TOP).v $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) \
	  $(KIT_CELLS) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv > $(SRAM_PORTS_BAD)/$(TOP).f
	$(call expect_failure,$(call sram_ports_run,$(SRAM_PORTS_BAD)/$(TOP).f,sram_ports_top_tb,$(TOP)),$(SRAM_PORTS_BAD)/$(TOP).log,SRAM-PORTS,test-sram-ports $(TOP),^FAIL u_out_buffer.u_outbuf.u_macro A_DOUT)

# SRAM FUNCTIONAL PORTS
# Capture patterns that write every SRAM through its functional port and read
# it back into scan flops, generated from each level's final netlist and chain
# report and run on that netlist, the top's with the lanes' netlists. The bad
# inputs are a lane with A_ADDR[8] of bank 0 tied low, a lane with B_ADDR[7]
# of the row buffer tied low and a top with one data input of the output
# buffer tied high. A fourth run holds the lane's pixel
# inputs low, so that the row buffer's port B never reads: the generator must
# name that macro untested and still write patterns that pass for the others.
SRAM_PORTS := $(TESTS)/sram_ports
SRAM_PORTS_GENERATOR := tests/sram_ports/generate.py
SRAM_PORTS_SCRIPTS := $(SRAM_PORTS_GENERATOR) tests/sram_ports/design.py tests/sram_ports/capture.py \
  tests/scan/netlist.py $(CHAIN_REPORT)
SRAM_PORTS_PLAYER := tests/sram_ports/sram_ports_player.sv
SRAM_PORTS_TIE := tests/cases/sram_ports/tie_pin.py

# The inputs held or driven here must match the benches, which hold every
# other input low. The pixel inputs that start a beat, a row and a frame are
# driven, since the row buffer's port B reads as a beat is taken.
SRAM_PORTS_COMMON := --cells $(CELL_VERILOG)/sg13g2_stdcell.v --liberty $(SLOW_LIB_FILES) \
  $(addprefix --macro-model ,$(LANE_MODELS) $(TOP_MODELS))
$(LANE)_SRAM_PORTS_INPUTS := $(LANE_NETLIST) $(LANE_CHAINS)
$(LANE)_SRAM_PORTS_HELD := --top $(LANE) --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
  --test-clock clk --clock clk --input rst_n=1
$(LANE)_SRAM_PORTS := $($(LANE)_SRAM_PORTS_HELD) --drive pix_valid --drive pix_sol --drive pix_sof
$(TOP)_SRAM_PORTS_INPUTS := $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_CHAINS) $(LANE_CHAINS)
$(TOP)_SRAM_PORTS := --top $(TOP) --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --chains $(TOP_CHAINS) \
  --lane-chains $(LANE_CHAINS) --test-clock test_clk --clock clk --clock test_clk --clock tck \
  --input rst_n=1 --input tms=1 $(foreach k,0 1 2 3,--drive pix$(k)_valid --drive pix$(k)_sol --drive pix$(k)_sof)

.PHONY: sram-ports sram-ports-lane sram-ports-top test-sram-ports

sram-ports: sram-ports-lane sram-ports-top

# PATTERNS
# The generator exits 1 when it leaves a requirement unmet but has written the
# patterns of the macros that it can test; those are kept and run, and the
# check's verdict is the generator's once they pass. $(1) options, $(2) folder
sram_ports_generate = status=0; $(TEST_PYTHON) $(SRAM_PORTS_GENERATOR) $(1) $(SRAM_PORTS_COMMON) \
  --vectors $(2)/vectors.new --labels $(2)/labels.txt --inputs $(2)/inputs.txt --summary $(2)/summary.txt \
  > $(2)/generate.log 2>&1 || status=$$?

$(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(TOP)/vectors.txt: $(SRAM_PORTS)/%/vectors.txt: \
  $$($$*_SRAM_PORTS_INPUTS) $(SRAM_PORTS_SCRIPTS)
	@mkdir -p $(@D)
	@rm -f $(@D)/vectors.new; $(call sram_ports_generate,$($*_SRAM_PORTS),$(@D)); \
	if test $$status -gt 1 || test ! -s $(@D)/vectors.new; then \
	  echo "sram-ports $*: FAIL, no patterns (see $(@D)/generate.log)"; \
	  grep -h "^requirement\|^untested\|^chain map\|SRAM-PORTS FAIL" $(@D)/generate.log | head -20 | sed "s/^ */  /"; \
	  rm -f $@ $(@D)/vectors.new $(@D)/labels.txt $(@D)/summary.txt $(@D)/inputs.txt; exit 1; \
	fi; mv $(@D)/vectors.new $@

# $(1) level
define sram_ports_generator_verdict
	@line=$$(sed -n 's/^SRAM-PORTS \(PASS\|FAIL\)/\1/p' $(SRAM_PORTS)/$(1)/generate.log | tail -1); \
	echo "sram-ports $(1): $${line:-FAIL, no verdict in $(SRAM_PORTS)/$(1)/generate.log}"; \
	test "$${line%%,*}" = PASS || { grep -h "^requirement\|^untested" $(SRAM_PORTS)/$(1)/generate.log | head -20 | \
	  sed "s/^ */  /"; exit 1; }
endef

# SIMULATION
$(SRAM_PORTS)/$(LANE)/files.f: $(LANE_NETLIST) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_lane_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SRAM_PORTS_PLAYER) \
	  tests/sram_ports/sram_ports_lane_tb.sv > $@

$(SRAM_PORTS)/$(TOP)/files.f: $(TOP_NETLIST) $(LANE_NETLIST) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS) \
	  $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv > $@

# $(1) file list, $(2) bench, $(3) folder of the vectors
sram_ports_run = $(call sim_run,$(1),$(2),+vectors=$(3)/vectors.txt +labels=$(3)/labels.txt +inputs=$(3)/inputs.txt)

sram-ports-lane: $(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(LANE)/files.f
	$(call verdict,$(call sram_ports_run,$(SRAM_PORTS)/$(LANE)/files.f,sram_ports_lane_tb,$(SRAM_PORTS)/$(LANE)),$(SRAM_PORTS)/$(LANE)/sram_ports.log,SRAM-PORTS,sram-ports $(LANE) simulation,^FAIL )
	$(call sram_ports_generator_verdict,$(LANE))

sram-ports-top: $(SRAM_PORTS)/$(TOP)/vectors.txt $(SRAM_PORTS)/$(TOP)/files.f
	$(call verdict,$(call sram_ports_run,$(SRAM_PORTS)/$(TOP)/files.f,sram_ports_top_tb,$(SRAM_PORTS)/$(TOP)),$(SRAM_PORTS)/$(TOP)/sram_ports.log,SRAM-PORTS,sram-ports $(TOP) simulation,^FAIL )
	$(call sram_ports_generator_verdict,$(TOP))

# PLANTED FAULTS
# Each bad netlist is a copy with one macro pin tied, run with the patterns of
# the good netlist.
SRAM_PORTS_BAD := $(SRAM_PORTS)/bad
SRAM_PORTS_HELD := $(SRAM_PORTS_BAD)/held

test-sram-ports: $(SRAM_PORTS)/$(LANE)/vectors.txt $(SRAM_PORTS)/$(TOP)/vectors.txt $(SRAM_PORTS)/$(LANE)/files.f $(SRAM_PORTS_TIE) \
  $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_lane_tb.sv tests/sram_ports/sram_ports_top_tb.sv
	@mkdir -p $(SRAM_PORTS_BAD)
	@$(TEST_PYTHON) $(SRAM_PORTS_TIE) $(LANE_NETLIST) $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  u_accum.u_bank0.u_macro 'A_ADDR[8]' 0 $(SRAM_PORTS_BAD)/$(LANE).v > $(SRAM_PORTS_BAD)/tie_$(LANE).log
	@printf '%s\n' $(SRAM_PORTS_BAD)/$(LANE).v $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SRAM_PORTS_PLAYER) \
	  tests/sram_ports/sram_ports_lane_tb.sv > $(SRAM_PORTS_BAD)/$(LANE).f
	$(call expect_failure,$(call sram_ports_run,$(SRAM_PORTS_BAD)/$(LANE).f,sram_ports_lane_tb,$(SRAM_PORTS)/$(LANE)),$(SRAM_PORTS_BAD)/$(LANE).log,SRAM-PORTS,test-sram-ports $(LANE),^FAIL u_accum.u_bank0.u_macro A_DOUT)
	@$(TEST_PYTHON) $(SRAM_PORTS_TIE) $(LANE_NETLIST) $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  u_row_buffer.u_rowbuf.u_macro 'B_ADDR[7]' 0 $(SRAM_PORTS_BAD)/$(LANE)_row.v > $(SRAM_PORTS_BAD)/tie_$(LANE)_row.log
	@printf '%s\n' $(SRAM_PORTS_BAD)/$(LANE)_row.v $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SRAM_PORTS_PLAYER) \
	  tests/sram_ports/sram_ports_lane_tb.sv > $(SRAM_PORTS_BAD)/$(LANE)_row.f
	$(call expect_failure,$(call sram_ports_run,$(SRAM_PORTS_BAD)/$(LANE)_row.f,sram_ports_lane_tb,$(SRAM_PORTS)/$(LANE)),$(SRAM_PORTS_BAD)/$(LANE)_row.log,SRAM-PORTS,test-sram-ports $(LANE) row buffer,^FAIL u_row_buffer.u_rowbuf.u_macro B_DOUT)
	@$(TEST_PYTHON) $(SRAM_PORTS_TIE) $(TOP_NETLIST) $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  u_out_buffer.u_outbuf.u_macro 'A_DIN[17]' 1 $(SRAM_PORTS_BAD)/$(TOP).v > $(SRAM_PORTS_BAD)/tie_$(TOP).log
	@printf '%s\n' $(SRAM_PORTS_BAD)/$(TOP).v $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) \
	  $(KIT_CELLS) $(SRAM_PORTS_PLAYER) tests/sram_ports/sram_ports_top_tb.sv > $(SRAM_PORTS_BAD)/$(TOP).f
	$(call expect_failure,$(call sram_ports_run,$(SRAM_PORTS_BAD)/$(TOP).f,sram_ports_top_tb,$(SRAM_PORTS)/$(TOP)),$(SRAM_PORTS_BAD)/$(TOP).log,SRAM-PORTS,test-sram-ports $(TOP),^FAIL u_out_buffer.u_outbuf.u_macro A_DOUT)
	@mkdir -p $(SRAM_PORTS_HELD); rm -f $(SRAM_PORTS_HELD)/vectors.new; \
	$(call sram_ports_generate,$($(LANE)_SRAM_PORTS_HELD),$(SRAM_PORTS_HELD)); \
	if test $$status -eq 1 && test -s $(SRAM_PORTS_HELD)/vectors.new && \
	  grep -q "^untested: u_row_buffer.u_rowbuf.u_macro: no port both writes and reads" $(SRAM_PORTS_HELD)/generate.log && \
	  grep -q "^SRAM-PORTS FAIL, .*; patterns for 2 of 3 macros" $(SRAM_PORTS_HELD)/generate.log; then \
	  mv $(SRAM_PORTS_HELD)/vectors.new $(SRAM_PORTS_HELD)/vectors.txt; \
	  echo "test-sram-ports $(LANE) held: the generator names the row buffer untested and writes patterns for the other macros"; \
	else \
	  echo "test-sram-ports $(LANE) held: FAIL, the generator did not name the row buffer alone (see $(SRAM_PORTS_HELD)/generate.log)"; \
	  exit 1; \
	fi
	$(call verdict,$(call sram_ports_run,$(SRAM_PORTS)/$(LANE)/files.f,sram_ports_lane_tb,$(SRAM_PORTS_HELD)),$(SRAM_PORTS_HELD)/sram_ports.log,SRAM-PORTS,test-sram-ports $(LANE) held,^FAIL )

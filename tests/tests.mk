include tools/sim.mk

# OWN CHECKS
# Results go to $(TESTS). Every check prints one line with its verdict and
# fails its target unless that line says PASS and the run ended cleanly.
TESTS := $(BUILD)/tests
LANE_COUNT := 4

include tests/python.mk

# KIT MODELS
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v
SRAM_CORES := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
sram_models = $(foreach macro,$(1),$(SRAM_VERILOG)/$(macro).v)
LANE_MODELS := $(call sram_models,$($(LANE)_MACROS))
TOP_MODELS := $(call sram_models,$($(TOP)_MACROS))

# Final netlists, written without supply pins. LANE_LAYOUT names the lane's
# build folder whose layout the checks read.
LANE_LAYOUT ?= $(BUILD)/$(LANE)
LANE_NETLIST ?= $(LANE_LAYOUT)/final.v
TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
LANE_CHAINS := $(LANE_LAYOUT)/reports/chains.txt
TOP_CHAINS := $(BUILD)/$(TOP)/reports/chains.txt

.PHONY: bench-far bench-slots bench-full-frame bench-long-frame bench-review test-bench-review \
  bench-ready-half test-bench-ready-half bench-group-skew bench-group-skew-ahead bench-group-skew-behind \
  test-bench-group-skew \
  $(addprefix bench-,$(REVIEW_RUNS)) $(addprefix test-bench-,$(REVIEW_RUNS)) x-check test-x-check scan-shift scan-shift-lane scan-shift-top test-scan-shift \
  chain-check chain-check-lane chain-check-top test-chain-check clock-check clock-check-lane clock-check-top \
  test-clock-check spare-check spare-check-lane spare-check-top test-spare-check

# $(1) command, $(2) log, $(3) verdict word of the bench or script, $(4) name
# of the check, $(5) pattern of the lines that explain a failure
define verdict
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	line=$$(sed -n 's/.*$(3) \(PASS\|FAIL\)/\1/p' $(2) | tail -1); \
	echo "$(4): $${line:-FAIL, no verdict in $(2)}"; \
	test "$${line%%,*}" = PASS || grep -h "$(5)" $(2) | head -20 | sed "s/^ */  /"; \
	test $$status -eq 0 && test "$${line%%,*}" = PASS
endef

# A bad input must fail its check, with a line that names the planted fault.
define expect_failure
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	line=$$(sed -n 's/.*$(3) \(PASS\|FAIL\)/\1/p' $(2) | tail -1); \
	fault=$$(grep -h -m1 "$(5)" $(2) | sed 's/^ *//'); \
	if test $$status -ne 0 && test "$${line%%,*}" = FAIL && test -n "$$fault"; then \
	  echo "$(4): PASS, the bad input fails with: $$fault"; \
	else \
	  echo "$(4): FAIL, the bad input was not caught (see $(2))"; exit 1; \
	fi
endef

# The bench exits cleanly after its verdict, so a bad input of a bench run is judged by the
# verdict and the fault line alone
define expect_bench_failure
	@$(1) > $(2) 2>&1 || true; \
	line=$$(sed -n 's/.*BENCH \(PASS\|FAIL\)/\1/p' $(2) | tail -1); \
	fault=$$(grep -h -m1 "$(4)" $(2) | sed 's/^ *//'); \
	if test "$$line" = FAIL && test -n "$$fault"; then \
	  echo "$(3): PASS, the bad input fails with: $$fault"; \
	else \
	  echo "$(3): FAIL, the bad input was not caught (see $(2))"; exit 1; \
	fi
endef

# X CHECK
# Four-state run of the top's RTL through both resets at their minimum
# lengths. The bad input is a copy of the RTL with the reset of out_tvalid
# taken out.
X_CHECK := $(TESTS)/x_check
X_CHECK_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
X_CHECK_MODELS := $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS)
X_CHECK_BENCH := tests/x_check/x_check_tb.sv
X_CHECK_CASE := tests/cases/x_check/out_tvalid_reset.sed

x-check: $(X_CHECK_RTL) $(X_CHECK_BENCH)
	@mkdir -p $(X_CHECK)
	@printf '%s\n' $(X_CHECK_RTL) $(X_CHECK_MODELS) $(X_CHECK_BENCH) > $(X_CHECK)/files.f
	$(call verdict,$(call sim_run,$(X_CHECK)/files.f,x_check_tb),$(X_CHECK)/x_check.log,X-CHECK,x-check $(TOP),^unknown)

# BENCH RUN FAR
# The bench's run far drives dispatch 130 frames ahead of a held output. It
# takes 23 million cycles, too long for sign-off's bench runs, so it runs
# here, with the design description's RTL and bench files.
BENCH_FAR := $(TESTS)/bench_far
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('designs/$(TOP).json')); print(' '.join(d['files'] + d['bench']['files']))")

bench-far: $(BENCH_FILES) $(wildcard tests/cases/far/*.hex)
	@mkdir -p $(BENCH_FAR)
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_FAR)/files.f
	$(call verdict,$(call sim_run,$(BENCH_FAR)/files.f,carabid_tb,+test=far),$(BENCH_FAR)/bench.log,BENCH,bench-far $(TOP),^ERROR)

# Run slots, rows at the bound right after a frame of two lenslet rows, runs out
# of row slots in lanes 2 and 3 with no stall of the output. It is a listed miss,
# kept out of sign-off's runs so that it does not hide the others' verdict.
BENCH_SLOTS := $(TESTS)/bench_slots

bench-slots: $(BENCH_FILES) $(wildcard tests/cases/slots/*.hex)
	@mkdir -p $(BENCH_SLOTS)
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_SLOTS)/files.f
	$(call verdict,$(call sim_run,$(BENCH_SLOTS)/files.f,carabid_tb,+test=slots),$(BENCH_SLOTS)/bench.log,BENCH,bench-slots $(TOP),^ERROR)

# Run full_frame, two frames of 64 lenslet rows each followed by rows at the bound,
# passes but takes 928,000 cycles (36 s), so it stays out of sign-off's runs.
BENCH_FULL_FRAME := $(TESTS)/bench_full_frame

bench-full-frame: $(BENCH_FILES) $(wildcard tests/cases/full_frame/*.hex)
	@mkdir -p $(BENCH_FULL_FRAME)
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_FULL_FRAME)/files.f
	$(call verdict,$(call sim_run,$(BENCH_FULL_FRAME)/files.f,carabid_tb,+test=full_frame),$(BENCH_FULL_FRAME)/bench.log,BENCH,bench-full-frame $(TOP),^ERROR)

# Run long_frame, a frame that runs 40 rows past its row 2047 and three frames of one
# lenslet row after it, takes 830,000 cycles (47 s), so it stays out of sign-off's runs.
BENCH_LONG_FRAME := $(TESTS)/bench_long_frame

bench-long-frame: $(BENCH_FILES) $(wildcard tests/cases/long_frame/*.hex)
	@mkdir -p $(BENCH_LONG_FRAME)
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_LONG_FRAME)/files.f
	$(call verdict,$(call sim_run,$(BENCH_LONG_FRAME)/files.f,carabid_tb,+test=long_frame),$(BENCH_LONG_FRAME)/bench.log,BENCH,bench-long-frame $(TOP),^ERROR)

# Runs in_frame, mid_row and half_frame send the design review's cases of the row slots
# (R41 to R43) at rows that meet the input requirement, and check the frames that the
# interface note keeps exact whole. They stay out of sign-off's runs, like slots.
BENCH_REVIEW := $(TESTS)/bench_review
REVIEW_RUNS := in-frame mid-row half-frame

bench-review: $(addprefix bench-,$(REVIEW_RUNS))

$(addprefix bench-,$(REVIEW_RUNS)): bench-%: $(BENCH_FILES)
	@mkdir -p $(BENCH_REVIEW)/$*
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_REVIEW)/$*/files.f
	$(call verdict,$(call sim_run,$(BENCH_REVIEW)/$*/files.f,carabid_tb,+test=$(subst -,_,$*)),$(BENCH_REVIEW)/$*/bench.log,BENCH,bench-$* $(TOP),^ERROR)

# The bad input of each is a copy of its case with the first pixel of frame 0 changed
test-bench-review: $(addprefix test-bench-,$(REVIEW_RUNS))

$(addprefix test-bench-,$(REVIEW_RUNS)): test-bench-%: $(BENCH_FILES)
	@rm -rf $(BENCH_REVIEW)/bad/$*
	@mkdir -p $(BENCH_REVIEW)/bad/$*
	@cp -r tests/cases/$(subst -,_,$*) $(BENCH_REVIEW)/bad/$*/
	@word=$$(sed -n 2p tests/cases/$(subst -,_,$*)/expect.hex); \
	  sed "2s/.*/$$(printf '%08x' $$((0x$$word ^ 1)))/" tests/cases/$(subst -,_,$*)/expect.hex \
	  > $(BENCH_REVIEW)/bad/$*/$(subst -,_,$*)/expect.hex
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_REVIEW)/bad/$*/files.f
	$(call expect_bench_failure,$(call sim_run,$(BENCH_REVIEW)/bad/$*/files.f,carabid_tb,+test=$(subst -,_,$*) +cases=$(BENCH_REVIEW)/bad/$*/),$(BENCH_REVIEW)/bad/$*/bench.log,test-bench-$*,^ERROR out: frame 0 row 0 beat 0: pixels)

# Run ready_half, two frames of 64 lenslet rows of full rows with out_tready high in every
# second cycle, takes about 1,060,000 cycles, so it stays out of sign-off's runs. The bad
# input is run full_frame's case, rows at the bound, under the same ready pattern, which the
# interface note does not keep exact.
BENCH_READY_HALF := $(TESTS)/bench_ready_half

bench-ready-half: $(BENCH_FILES) $(wildcard tests/cases/ready_half/*.hex)
	@mkdir -p $(BENCH_READY_HALF)
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_READY_HALF)/files.f
	$(call verdict,$(call sim_run,$(BENCH_READY_HALF)/files.f,carabid_tb,+test=ready_half),$(BENCH_READY_HALF)/bench.log,BENCH,bench-ready-half $(TOP),^ERROR)

test-bench-ready-half: $(BENCH_FILES) $(wildcard tests/cases/full_frame/*.hex)
	@mkdir -p $(BENCH_READY_HALF)/bad
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_READY_HALF)/bad/files.f
	$(call expect_bench_failure,$(call sim_run,$(BENCH_READY_HALF)/bad/files.f,carabid_tb,+test=ready_half +case=full_frame),$(BENCH_READY_HALF)/bad/bench.log,test-bench-ready-half,^ERROR out: frame 0 row)

# Run group_skew sends run bound's case with group 0's row and frame starts 8 cycles ahead
# of the other groups', and then 8 cycles behind them. The bad input is a copy of the case
# with the first pixel of frame 0 changed.
BENCH_GROUP_SKEW := $(TESTS)/bench_group_skew
SKEW_RUNS := ahead behind
GROUP_SKEW_ahead := 8
GROUP_SKEW_behind := -8

bench-group-skew: $(addprefix bench-group-skew-,$(SKEW_RUNS))

$(addprefix bench-group-skew-,$(SKEW_RUNS)): bench-group-skew-%: $(BENCH_FILES) $(wildcard tests/cases/bound/*.hex)
	@mkdir -p $(BENCH_GROUP_SKEW)/$*
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_GROUP_SKEW)/$*/files.f
	$(call verdict,$(call sim_run,$(BENCH_GROUP_SKEW)/$*/files.f,carabid_tb,+test=group_skew +skew=$(GROUP_SKEW_$*)),$(BENCH_GROUP_SKEW)/$*/bench.log,BENCH,bench-group-skew-$* $(TOP),^ERROR)

test-bench-group-skew: $(BENCH_FILES) $(wildcard tests/cases/bound/*.hex)
	@rm -rf $(BENCH_GROUP_SKEW)/bad
	@mkdir -p $(BENCH_GROUP_SKEW)/bad
	@cp -r tests/cases/bound $(BENCH_GROUP_SKEW)/bad/
	@word=$$(sed -n 2p tests/cases/bound/expect.hex); \
	  sed "2s/.*/$$(printf '%08x' $$((0x$$word ^ 1)))/" tests/cases/bound/expect.hex \
	  > $(BENCH_GROUP_SKEW)/bad/bound/expect.hex
	@printf '%s\n' $(X_CHECK_MODELS) $(BENCH_FILES) > $(BENCH_GROUP_SKEW)/bad/files.f
	$(call expect_bench_failure,$(call sim_run,$(BENCH_GROUP_SKEW)/bad/files.f,carabid_tb,+test=group_skew +skew=$(GROUP_SKEW_ahead) +cases=$(BENCH_GROUP_SKEW)/bad/),$(BENCH_GROUP_SKEW)/bad/bench.log,test-bench-group-skew,^ERROR out: frame 0 row 0 beat 0: pixels)

test-x-check: $(X_CHECK_RTL) $(X_CHECK_BENCH) $(X_CHECK_CASE)
	@mkdir -p $(X_CHECK)/bad
	@sed -f $(X_CHECK_CASE) rtl/top/out_stream.sv > $(X_CHECK)/bad/out_stream.sv
	@if cmp -s rtl/top/out_stream.sv $(X_CHECK)/bad/out_stream.sv; then \
	  echo "test-x-check: FAIL, $(X_CHECK_CASE) no longer changes rtl/top/out_stream.sv"; exit 1; fi
	@printf '%s\n' $(filter-out rtl/top/out_stream.sv,$(X_CHECK_RTL)) $(X_CHECK)/bad/out_stream.sv \
	  $(X_CHECK_MODELS) $(X_CHECK_BENCH) > $(X_CHECK)/bad/files.f
	$(call expect_failure,$(call sim_run,$(X_CHECK)/bad/files.f,x_check_tb),$(X_CHECK)/bad/x_check.log,X-CHECK,test-x-check,^unknown out_tvalid)

# SCAN SHIFT
# A pattern is shifted through every chain of a level's netlist, the top's
# with the lanes' netlists, and must come out after exactly the length that
# the flow's chain report gives. The bad input is a lane netlist with the
# scan input of one flop left open.
SCAN_SHIFT := $(TESTS)/scan_shift
SCAN_SHIFT_CHECK := tests/scan/scan_shift_check.sv
SCAN_SHIFT_CUT := tests/cases/scan_shift/cut_scan_input.py
CHAIN_REPORT := tests/scan/chain_report.py

scan-shift: scan-shift-lane scan-shift-top

$(SCAN_SHIFT)/$(LANE)/lengths.hex: $(LANE_CHAINS) $(CHAIN_REPORT)
	@mkdir -p $(@D)
	@$(TEST_PYTHON) $(CHAIN_REPORT) $< --segments --hex $@ > $(@D)/lengths.txt || \
	  { echo "scan-shift $(LANE): FAIL, the chain report does not give 32 segments"; \
	    cat $(@D)/lengths.txt; rm -f $@; exit 1; }

$(SCAN_SHIFT)/$(TOP)/lengths.hex: $(TOP_CHAINS) $(LANE_CHAINS) $(CHAIN_REPORT)
	@mkdir -p $(@D)
	@$(TEST_PYTHON) $(CHAIN_REPORT) $< --lane-report $(LANE_CHAINS) --lanes $(LANE_COUNT) --hex $@ \
	  > $(@D)/lengths.txt || \
	  { echo "scan-shift $(TOP): FAIL, the chain reports do not give 32 balanced chains"; \
	    cat $(@D)/lengths.txt; rm -f $@; exit 1; }

scan-shift-lane: $(LANE_NETLIST) $(SCAN_SHIFT)/$(LANE)/lengths.hex $(SCAN_SHIFT_CHECK) tests/scan/scan_shift_lane_tb.sv
	@printf '%s\n' $(LANE_NETLIST) $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SCAN_SHIFT_CHECK) \
	  tests/scan/scan_shift_lane_tb.sv > $(SCAN_SHIFT)/$(LANE)/files.f
	$(call verdict,$(call sim_run,$(SCAN_SHIFT)/$(LANE)/files.f,scan_shift_lane_tb,+lengths=$(SCAN_SHIFT)/$(LANE)/lengths.hex),$(SCAN_SHIFT)/$(LANE)/scan_shift.log,SCAN-SHIFT,scan-shift $(LANE),^chain [0-9]*: FAIL)

scan-shift-top: $(TOP_NETLIST) $(LANE_NETLIST) $(SCAN_SHIFT)/$(TOP)/lengths.hex $(SCAN_SHIFT_CHECK) tests/scan/scan_shift_top_tb.sv
	@printf '%s\n' $(TOP_NETLIST) $(LANE_NETLIST) $(LANE_MODELS) $(TOP_MODELS) $(SRAM_CORES) $(KIT_CELLS) \
	  $(SCAN_SHIFT_CHECK) tests/scan/scan_shift_top_tb.sv > $(SCAN_SHIFT)/$(TOP)/files.f
	$(call verdict,$(call sim_run,$(SCAN_SHIFT)/$(TOP)/files.f,scan_shift_top_tb,+lengths=$(SCAN_SHIFT)/$(TOP)/lengths.hex),$(SCAN_SHIFT)/$(TOP)/scan_shift.log,SCAN-SHIFT,scan-shift $(TOP),^chain [0-9]*: FAIL)

test-scan-shift: $(LANE_NETLIST) $(SCAN_SHIFT)/$(LANE)/lengths.hex $(SCAN_SHIFT_CUT) $(SCAN_SHIFT_CHECK)
	@mkdir -p $(SCAN_SHIFT)/bad
	@$(TEST_PYTHON) $(SCAN_SHIFT_CUT) $(LANE_NETLIST) $(LANE_CHAINS) 5 40 $(SCAN_SHIFT)/bad/$(LANE).v
	@printf '%s\n' $(SCAN_SHIFT)/bad/$(LANE).v $(LANE_MODELS) $(SRAM_CORES) $(KIT_CELLS) $(SCAN_SHIFT_CHECK) \
	  tests/scan/scan_shift_lane_tb.sv > $(SCAN_SHIFT)/bad/files.f
	$(call expect_failure,$(call sim_run,$(SCAN_SHIFT)/bad/files.f,scan_shift_lane_tb,+lengths=$(SCAN_SHIFT)/$(LANE)/lengths.hex),$(SCAN_SHIFT)/bad/scan_shift.log,SCAN-SHIFT,test-scan-shift,^chain 5: FAIL)

# CHAIN CHECK
# Structure of the stitched chains in each level's netlist. The bad input is
# a lane netlist with one lockup latch taken out.
CHAIN_CHECK := $(TESTS)/chain_check
CHAIN_SCRIPT := tests/scan/chain_check.py
CHAIN_CHECK_CASE := tests/cases/chain_check/bypass_lockup.py
CHAIN_OPTIONS := --models $(CELL_VERILOG)/sg13g2_stdcell.v $(addprefix --models ,$(LANE_MODELS) $(TOP_MODELS)) \
  --lockup-cell sg13g2_dllrq_1 --sync-first-stage stage1 --tap-clock tck --scan-enable scan_en --block-clock clk \
  --spare-prefix $(SPARE_PREFIX)

chain-check: chain-check-lane chain-check-top

chain-check-lane: $(LANE_NETLIST) $(LANE_CHAINS) $(CHAIN_SCRIPT)
	@mkdir -p $(CHAIN_CHECK)
	$(call verdict,$(TEST_PYTHON) $(CHAIN_SCRIPT) --netlist $(LANE_NETLIST) --top $(LANE) --report $(LANE_CHAINS) --segments $(CHAIN_OPTIONS) --output $(CHAIN_CHECK)/$(LANE).txt,$(CHAIN_CHECK)/$(LANE).log,CHAIN-CHECK,chain-check $(LANE),^  )

chain-check-top: $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_CHAINS) $(LANE_CHAINS) $(CHAIN_SCRIPT)
	@mkdir -p $(CHAIN_CHECK)
	$(call verdict,$(TEST_PYTHON) $(CHAIN_SCRIPT) --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --top $(TOP) --block $(LANE) --report $(TOP_CHAINS) --block-report $(LANE_CHAINS) $(CHAIN_OPTIONS) --output $(CHAIN_CHECK)/$(TOP).txt,$(CHAIN_CHECK)/$(TOP).log,CHAIN-CHECK,chain-check $(TOP),^  )

test-chain-check: $(LANE_NETLIST) $(LANE_CHAINS) $(CHAIN_SCRIPT) $(CHAIN_CHECK_CASE)
	@mkdir -p $(CHAIN_CHECK)/bad
	@$(TEST_PYTHON) $(CHAIN_CHECK_CASE) $(LANE_NETLIST) sg13g2_dllrq_1 $(CHAIN_CHECK)/bad/$(LANE).v
	$(call expect_failure,$(TEST_PYTHON) $(CHAIN_SCRIPT) --netlist $(CHAIN_CHECK)/bad/$(LANE).v --top $(LANE) --report $(LANE_CHAINS) --segments $(CHAIN_OPTIONS) --output $(CHAIN_CHECK)/bad/$(LANE).txt,$(CHAIN_CHECK)/bad/$(LANE).log,CHAIN-CHECK,test-chain-check,no lockup latch)

# CLOCK CHECK
# Insertion and spread of the clock by level of the tree and by group of
# sinks, at the slow corner on the routed layout's parasitics. A group is
# name:instances:target:tolerance of the mean:spread. The bad input is the
# routed lane with bank 0's clock pins tapped at the clock port.
CLOCK_CHECK := $(TESTS)/clock_check
CLOCK_SCRIPT := flow/common/clock_check.tcl
CLOCK_CHECK_CASE := tests/cases/clock_check/early_tap.tcl
$(LANE)_CLOCK_GROUPS := all:*:2.2:0.1:0.3 macros:@macros:2.2:0.1:0.3
$(TOP)_CLOCK_GROUPS := lanes:u_lane*:2.2:0.1:0.05 own:!u_lane*:4.4:0.15:0.3:0.15
clock_check_env = DESIGN=$(1) SDC_FILE=$($(1)_SDC) CORNERS=slow LIBS_SLOW="$($(1)_LIBS_SLOW)" \
  CLOCK_PORT=clk CLOCK_GROUPS="$($(1)_CLOCK_GROUPS)"

clock-check: clock-check-lane clock-check-top

clock-check-top: $(BUILD)/$(TOP)/final.odb $(CLOCK_SCRIPT)
	@mkdir -p $(CLOCK_CHECK)
	$(call verdict,env $(call clock_check_env,$(TOP)) INPUT=$< SPEF=$(BUILD)/$(TOP)/final.spef OUTPUT=$(CLOCK_CHECK)/$(TOP).rpt $(PNR) $(CLOCK_SCRIPT),$(CLOCK_CHECK)/$(TOP).log,CLOCK-CHECK,clock-check $(TOP),^FAIL)

clock-check-lane: $(LANE_LAYOUT)/final.odb $(CLOCK_SCRIPT)
	@mkdir -p $(CLOCK_CHECK)
	$(call verdict,env $(call clock_check_env,$(LANE)) INPUT=$< SPEF=$(LANE_LAYOUT)/final.spef OUTPUT=$(CLOCK_CHECK)/$(LANE).rpt $(PNR) $(CLOCK_SCRIPT),$(CLOCK_CHECK)/$(LANE).log,CLOCK-CHECK,clock-check $(LANE),^FAIL)

test-clock-check: $(BUILD)/$(LANE)/final.odb $(CLOCK_SCRIPT) $(CLOCK_CHECK_CASE)
	@mkdir -p $(CLOCK_CHECK)/bad
	@env INPUT=$< OUTPUT=$(CLOCK_CHECK)/bad/$(LANE).odb \
	  $(PNR) -log $(CLOCK_CHECK)/bad/early_tap.log $(CLOCK_CHECK_CASE) > /dev/null
	$(call expect_failure,env $(call clock_check_env,$(LANE)) INPUT=$(CLOCK_CHECK)/bad/$(LANE).odb OUTPUT=$(CLOCK_CHECK)/bad/$(LANE).rpt $(PNR) $(CLOCK_SCRIPT),$(CLOCK_CHECK)/bad/$(LANE).log,CLOCK-CHECK,test-clock-check,^FAIL macros)

# SPARE CHECK
# The spare cells of each level's final database against the placement of
# the spares stage. The bad input is the lane's final database with one
# spare gate renamed.
SPARE_CHECK := $(TESTS)/spare_check
SPARE_SCRIPT := tests/spares/spare_check.tcl
SPARE_CHECK_CASE := tests/cases/spare_check/rename_spare.tcl
SPARE_BAD_CELL := $(SPARE_PREFIX)0_nand2_1_0

spare-check: spare-check-lane spare-check-top

spare-check-lane: $(LANE_LAYOUT)/final.odb $(SPARE_SCRIPT)
	@mkdir -p $(SPARE_CHECK)
	$(call verdict,env $(SPARES) INPUT=$< START_DEF=$(LANE_LAYOUT)/spares.def OUTPUT=$(SPARE_CHECK)/$(LANE).txt $(PNR) $(SPARE_SCRIPT),$(SPARE_CHECK)/$(LANE).log,SPARE-CHECK,spare-check $(LANE),^  )

spare-check-top: $(BUILD)/$(TOP)/final.odb $(SPARE_SCRIPT)
	@mkdir -p $(SPARE_CHECK)
	$(call verdict,env $(SPARES) INPUT=$< START_DEF=$(BUILD)/$(TOP)/spares.def OUTPUT=$(SPARE_CHECK)/$(TOP).txt $(PNR) $(SPARE_SCRIPT),$(SPARE_CHECK)/$(TOP).log,SPARE-CHECK,spare-check $(TOP),^  )

test-spare-check: $(LANE_LAYOUT)/final.odb $(SPARE_SCRIPT) $(SPARE_CHECK_CASE)
	@mkdir -p $(SPARE_CHECK)/bad
	@env INPUT=$< OUTPUT=$(SPARE_CHECK)/bad/$(LANE).odb SPARE_CELL=$(SPARE_BAD_CELL) \
	  $(PNR) -log $(SPARE_CHECK)/bad/rename.log $(SPARE_CHECK_CASE) > /dev/null
	$(call expect_failure,env $(SPARES) INPUT=$(SPARE_CHECK)/bad/$(LANE).odb START_DEF=$(LANE_LAYOUT)/spares.def OUTPUT=$(SPARE_CHECK)/bad/$(LANE).txt $(PNR) $(SPARE_SCRIPT),$(SPARE_CHECK)/bad/$(LANE).log,SPARE-CHECK,test-spare-check,$(SPARE_BAD_CELL) .* is missing)

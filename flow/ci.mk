# CI
# The lane is taken through placement and scan stitching, and the top
# through synthesis. The top's early run reads the lane as a black box,
# because only the slow view of the lane exists at that point. The builds of
# earlier releases (make release-1-4 release-1-5) stay out of CI.

CI_OUT := build/ci
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
LANE_EQUIVALENCE ?= $(MAKE) equivalence-lane test-equivalence-lane

.PHONY: ci ci-function ci-function-lane ci-function-top ci-early ci-equivalence ci-floorplan ci-gates

ci: ci-function ci-early ci-equivalence ci-floorplan ci-gates

ci-gates: place-lane
	$(MAKE) gate-check-lane test-gate-check-lane

# FUNCTION
# The mutants of each level take most of CI, so the two levels' function
# checks and the layout run side by side (make -j).
ci-function: ci-function-lane ci-function-top

ci-function-lane:
	signoff run signoff/carabid_lane.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/lane-function

ci-function-top:
	signoff run signoff/carabid.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/top-function

# CONSTRAINTS BEFORE ROUTING
ci-early: place-lane synth-top
	signoff run signoff/carabid_lane.toml --early $(BUILD)/$(LANE)/place.def --out $(CI_OUT)/lane-early
	signoff run signoff/carabid.toml -D lane_macro=lane_rtl --early $(BUILD)/$(TOP)/synth/netlist.v --out $(CI_OUT)/top-early

# EQUIVALENCE OF THE PLACED LANE
ci-equivalence: place-lane
	$(LANE_EQUIVALENCE)

# FLOORPLAN AND SCAN TARGETS
ci-floorplan: place-lane
	$(MAKE) check-floorplan-lane
	$(MAKE) chain-check-lane LANE_NETLIST=$(BUILD)/$(LANE)/place.v LANE_CHAINS=$(BUILD)/$(LANE)/reports/chains.txt

# EQUIVALENCE
# The placed lane, scan included, against the lane's RTL with scan held off.
LANE_EQUIVALENCE_ARGS = $(LANE) $(BUILD)/$(LANE)/synth/stages $(BUILD)/$(LANE)/equivalence \
  "$($(LANE)_LAYOUT_RTL)" "$(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS)" "$($(LANE)_MACROS)"

.PHONY: equivalence-lane test-equivalence-lane

equivalence-lane: $(BUILD)/$(LANE)/place.odb
	$(EQUIVALENCE) $(word 1,$(LANE_EQUIVALENCE_ARGS)) $(BUILD)/$(LANE)/place.v $(wordlist 2,99,$(LANE_EQUIVALENCE_ARGS))

# The check must fail on a netlist with one NAND turned into a NOR.
test-equivalence-lane: $(BUILD)/$(LANE)/place.odb
	@mkdir -p $(BUILD)/$(LANE)/test
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(BUILD)/$(LANE)/place.v > $(BUILD)/$(LANE)/test/nand_to_nor.v
	! $(EQUIVALENCE) $(LANE) $(BUILD)/$(LANE)/test/nand_to_nor.v $(BUILD)/$(LANE)/synth/stages \
	  $(BUILD)/$(LANE)/test/equivalence "$($(LANE)_LAYOUT_RTL)" "$(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS)" "$($(LANE)_MACROS)"

# FLOW GATES
# The placed lane fails CI on an unconstrained endpoint, a constraint that
# matches nothing, an unconnected supply or a macro out of place.
GATE_LOG := $(BUILD)/$(LANE)/test/gate_checks.log
gate_check = ( env DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/place.odb SDC_FILE=$(1) \
  MACRO_LIBS="$($(LANE)_MACRO_LIBS)" $(PNR) -log $(2) flow/common/gate_checks.tcl > /dev/null \
  && ! grep -E "STA-0366|STA-0367|STA-0368|not found" $(2) )

.PHONY: gate-check-lane test-gate-check-lane

gate-check-lane: $(BUILD)/$(LANE)/place.odb
	@mkdir -p $(dir $(GATE_LOG))
	$(call gate_check,$($(LANE)_SDC),$(GATE_LOG))
	grep -E "^(pass|fail)" $(GATE_LOG)

# The gates must fail with constraints that leave the ports without delays
# and name a port that does not exist.
test-gate-check-lane: $(BUILD)/$(LANE)/place.odb
	@mkdir -p $(dir $(GATE_LOG))
	! $(call gate_check,tests/cases/gate_checks/loose.sdc,$(BUILD)/$(LANE)/test/gate_checks_loose.log)
	grep -E "^fail" $(BUILD)/$(LANE)/test/gate_checks_loose.log

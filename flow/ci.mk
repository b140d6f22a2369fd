# CI
# The lane is taken through placement and scan stitching, and the top
# through synthesis. The top's early run reads the lane as a black box,
# because only the slow view of the lane exists at that point.

CI_OUT := build/ci
FUNCTION_CHECKS ?= lock,design,bench
LANE_EQUIVALENCE ?= $(MAKE) equivalence-lane

.PHONY: ci ci-function ci-early ci-equivalence ci-floorplan

ci: ci-function ci-early ci-equivalence ci-floorplan

# FUNCTION
ci-function:
	signoff run signoff/carabid_lane.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/lane-function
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

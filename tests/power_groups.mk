# RENDERING POWER BY GROUP
# Each level's instance power in the rendering run, summed by clock network,
# registers, SRAMs, logic, cells added by the layout and the rest. The cells
# are sorted by the rules of the cell counts and the added-cells report.
POWER_GROUPS := $(ANALYSIS)/power
POWER_GROUPS_SCRIPT := tests/analysis/power_groups.py
POWER_GROUPS_OPTIONS = $(ADDED_GROUPS) --tie-cell sg13g2_tiehi --tie-cell sg13g2_tielo --lockup-cell $(COUNT_LOCKUP_CELL) \
  $(foreach cell,sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*,--register-cell '$(cell)') \
  --clock-gate-cell $(patsubst CLOCK_GATE_CELL=%,%,$(CLOCK_GATE)) --sram-cell 'RM_*'

.PHONY: power-groups test-power-groups

# The top's run counts each lane with the total of one of the lane's sign-off
# runs, which the script finds by the digest that the top's run recorded.
power_groups_blocks = $(if $(filter $(TOP),$(1)),--block $(LANE)=$(SIGNOFF_RUNS) \
  --block-workload $(LANE)=$$(cat $(ANALYSIS)/$(LANE).rendering)/report.json)

# $(1) level, $(2) instance table, $(3) final DEF, $(4) output
power_groups_run = $(ADDED_PYTHON) $(POWER_GROUPS_SCRIPT) --level $(1) --commit $(COUNTS_COMMIT) \
  --instances $(2) --report $$(cat $(ANALYSIS)/$(1).rendering)/report.json --layout $(3) \
  --synth $(BUILD)/$(1)/synth/netlist.v $(foreach lef,$(SC_LEF) $($(1)_MACRO_LEFS),--lef $(lef)) \
  $(POWER_GROUPS_OPTIONS) $(call power_groups_blocks,$(1)) --output $(4)

power_groups_level = $(call power_groups_run,$(1),$$(cat $(ANALYSIS)/$(1).rendering)/power/instances.tsv,\
  $(BUILD)/$(1)/final.def,$(POWER_GROUPS)/$(1)_groups.txt)

power-groups: $(ANALYSIS)/$(LANE).rendering $(ANALYSIS)/$(TOP).rendering
	@mkdir -p $(POWER_GROUPS)
	@$(call power_groups_level,$(LANE))
	@$(call power_groups_level,$(TOP))

# BAD INPUTS
# One repair buffer of the lane renamed in both its layout and its table
# must fit no group, a table without its leakage column must be refused, and
# 1 mW more internal power on that buffer must break the sums.
POWER_GROUPS_BAD := $(POWER_GROUPS)/bad
POWER_GROUPS_BAD_CELL := rebuffer1000

test-power-groups: $(ANALYSIS)/$(LANE).rendering
	@mkdir -p $(POWER_GROUPS_BAD)
	@table=$$(cat $<)/power/instances.tsv; \
	sed 's/\<$(POWER_GROUPS_BAD_CELL)\>/spare$(POWER_GROUPS_BAD_CELL:rebuffer%=%)/g' $$table > $(POWER_GROUPS_BAD)/renamed.tsv; \
	sed 's/\<$(POWER_GROUPS_BAD_CELL)\>/spare$(POWER_GROUPS_BAD_CELL:rebuffer%=%)/g' $(BUILD)/$(LANE)/final.def \
	  > $(POWER_GROUPS_BAD)/$(LANE).def; \
	cut -f 1-4,6- $$table > $(POWER_GROUPS_BAD)/no_leakage.tsv; \
	awk -F '\t' -v OFS='\t' '$$1 == "$(POWER_GROUPS_BAD_CELL)" { $$3 += 0.001; $$6 += 0.001 } 1' $$table \
	  > $(POWER_GROUPS_BAD)/more_power.tsv; \
	if cmp -s $$table $(POWER_GROUPS_BAD)/renamed.tsv; then \
	  echo "test-power-groups: FAIL, $(POWER_GROUPS_BAD_CELL) is no longer in $$table"; exit 1; fi
	$(call expect_failure,$(call power_groups_run,$(LANE),$(POWER_GROUPS_BAD)/renamed.tsv,\
	  $(POWER_GROUPS_BAD)/$(LANE).def,$(POWER_GROUPS_BAD)/renamed.txt),\
	  $(POWER_GROUPS_BAD)/renamed.log,$(LANE):,test-power-groups renamed cell,fit no group: spare$(POWER_GROUPS_BAD_CELL:rebuffer%=%))
	$(call expect_failure,$(call power_groups_run,$(LANE),$(POWER_GROUPS_BAD)/no_leakage.tsv,\
	  $(BUILD)/$(LANE)/final.def,$(POWER_GROUPS_BAD)/no_leakage.txt),\
	  $(POWER_GROUPS_BAD)/no_leakage.log,$(LANE):,test-power-groups missing column,no column leakage_w)
	$(call expect_failure,$(call power_groups_run,$(LANE),$(POWER_GROUPS_BAD)/more_power.tsv,\
	  $(BUILD)/$(LANE)/final.def,$(POWER_GROUPS_BAD)/more_power.txt),\
	  $(POWER_GROUPS_BAD)/more_power.log,$(LANE):,test-power-groups added power,do not sum to the run: internal)

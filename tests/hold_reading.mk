# HOLD READING
# Each level's fast hold slack is read in steps from the routed repair's view
# to sign-off's, and the shift of each step is given by endpoint class. Like
# the added cells, the sessions read the layouts where they lie and run again
# on every call, so no layout stage is remade here.
HOLD_READING := $(ANALYSIS)/hold
HOLD_READING_SESSION := tests/analysis/hold_reading.tcl
HOLD_READING_SCRIPT := tests/analysis/hold_reading.py
# Two sessions of 4 threads can run side by side under make -j 2.
HOLD_READING_THREADS := 4
EXTRACTION ?= -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules -lef_res
HOLD_READING_MARGIN ?= 0.16
HOLD_READING_WITHIN := 0.5
HOLD_READING_LIMIT := 2.0

.PHONY: hold-reading test-hold-reading

# READINGS
# Each is a database, its corners, its parasitics and its mode. The first
# two load both corners in one session, as the routed repair does.
HOLD_READING_MODES := $(subst $(comma), ,$(MODES))
HOLD_READING_route := route slow,fast extraction none
HOLD_READING_final := final slow,fast extraction none
HOLD_READING_fast := final fast extraction none
HOLD_READING_signoff := final fast spef none
$(foreach mode,$(HOLD_READING_MODES),$(eval HOLD_READING_signoff_$(mode) := final fast spef $(mode)))
HOLD_READINGS := route final fast signoff $(addprefix signoff_,$(HOLD_READING_MODES))
HOLD_READING_STEPS := trim=final-route session=fast-final extraction=signoff-fast modes=modes-signoff \
  total=modes-route

hold_setting = $(word $(2),$(HOLD_READING_$(1)))
hold_database = $(BUILD)/$(1)/$(call hold_setting,$(2),1).odb
hold_spef = $(call signoff_file,$(1),parasitics/$(call corner_name,fast).spef)
hold_inputs = $(call hold_database,$(1),$(2)) $($(1)_LIBS_SLOW) $($(1)_LIBS_FAST) $($(1)_SDC) \
  $(if $(filter spef,$(call hold_setting,$(2),3)),$(call hold_spef,$(1)))

# $(1) level, $(2) reading, $(3) output
hold_session = for file in $(call hold_inputs,$(1),$(2)); do \
    test -f $$file || { echo "hold-reading: FAIL, the $(1) $(2) session has no input $$file"; exit 1; }; done; \
  env INPUT=$(call hold_database,$(1),$(2)) CORNERS=$(call hold_setting,$(2),2) \
  LIBS_SLOW="$($(1)_LIBS_SLOW)" LIBS_FAST="$($(1)_LIBS_FAST)" SDC_FILE=$($(1)_SDC) \
  PARASITICS=$(call hold_setting,$(2),3) EXTRACTION="$(EXTRACTION)" SPEF_FAST=$(call hold_spef,$(1)) \
  MODE=$(call hold_setting,$(2),4) SLACK_LIMIT=$(HOLD_READING_LIMIT) THREADS=$(HOLD_READING_THREADS) \
  OUTPUT=$(3) $(PNR) -log $(basename $(3)).log $(HOLD_READING_SESSION) > /dev/null || \
  { echo "hold-reading: FAIL, the $(1) $(2) session stopped (see $(basename $(3)).log)"; exit 1; }

HOLD_LANE_SESSIONS := $(foreach reading,$(HOLD_READINGS),$(HOLD_READING)/$(LANE)/$(reading).tsv)
HOLD_TOP_SESSIONS := $(foreach reading,$(HOLD_READINGS),$(HOLD_READING)/$(TOP)/$(reading).tsv)

$(HOLD_LANE_SESSIONS): $(HOLD_READING)/$(LANE)/%.tsv: $(ANALYSIS)/$(LANE).run $(HOLD_READING_SESSION) FORCE
	@mkdir -p $(@D)
	@$(call hold_session,$(LANE),$*,$@)

$(HOLD_TOP_SESSIONS): $(HOLD_READING)/$(TOP)/%.tsv: $(ANALYSIS)/$(TOP).run $(HOLD_READING_SESSION) FORCE
	@mkdir -p $(@D)
	@$(call hold_session,$(TOP),$*,$@)

# COMPARISON
# $(1) level, $(2) folder of its readings, $(3) table
hold_reading_run = $(ADDED_PYTHON) $(HOLD_READING_SCRIPT) --level $(1) \
  $(foreach reading,route final fast signoff,--reading $(reading)=$(2)/$(reading).tsv) \
  --reading modes=$(call commas,$(foreach mode,$(HOLD_READING_MODES),$(2)/signoff_$(mode).tsv)) \
  $(foreach step,$(HOLD_READING_STEPS),--step $(step)) --base route --signoff modes \
  --within $(HOLD_READING_WITHIN) --limit $(HOLD_READING_LIMIT) --margin $(HOLD_READING_MARGIN) --output $(3)

hold-reading: $(HOLD_LANE_SESSIONS) $(HOLD_TOP_SESSIONS)
	$(call verdict,$(call hold_reading_run,$(LANE),$(HOLD_READING)/$(LANE),$(HOLD_READING)/$(LANE).txt),\
	  $(HOLD_READING)/$(LANE).log,HOLD-READING,hold-reading $(LANE),^FAIL)
	$(call verdict,$(call hold_reading_run,$(TOP),$(HOLD_READING)/$(TOP),$(HOLD_READING)/$(TOP).txt),\
	  $(HOLD_READING)/$(TOP).log,HOLD-READING,hold-reading $(TOP),^FAIL)

# BAD INPUTS
# Copies of the lane's readings, one cut short in the middle of a line, one
# with a slack that is no number, and one without its func session.
HOLD_BAD := $(HOLD_READING)/bad
HOLD_BAD_CASES := cut malformed missing
HOLD_BAD_READING := signoff_func

test-hold-reading: $(HOLD_LANE_SESSIONS)
	@rm -rf $(HOLD_BAD)
	@for case in $(HOLD_BAD_CASES); do mkdir -p $(HOLD_BAD)/$$case; cp $(HOLD_LANE_SESSIONS) $(HOLD_BAD)/$$case; done
	@file=$(HOLD_READING)/$(LANE)/$(HOLD_BAD_READING).tsv; \
	head -c $$(( $$(wc -c < $$file) / 2 )) $$file > $(HOLD_BAD)/cut/$(HOLD_BAD_READING).tsv; \
	awk -F '\t' -v OFS='\t' '$$1 == "end" && !done { $$7 = "0.0x1"; done = 1 } 1' $$file \
	  > $(HOLD_BAD)/malformed/$(HOLD_BAD_READING).tsv; \
	rm $(HOLD_BAD)/missing/$(HOLD_BAD_READING).tsv; \
	if cmp -s $$file $(HOLD_BAD)/malformed/$(HOLD_BAD_READING).tsv; then \
	  echo "test-hold-reading: FAIL, $$file has no endpoint line to spoil"; exit 1; fi
	$(call expect_failure,$(call hold_reading_run,$(LANE),$(HOLD_BAD)/cut,$(HOLD_BAD)/cut.txt),\
	  $(HOLD_BAD)/cut.log,HOLD-READING,test-hold-reading cut file,$(HOLD_BAD_READING).tsv is cut short)
	$(call expect_failure,$(call hold_reading_run,$(LANE),$(HOLD_BAD)/malformed,$(HOLD_BAD)/malformed.txt),\
	  $(HOLD_BAD)/malformed.log,HOLD-READING,test-hold-reading malformed line,slack '0.0x1' is no number)
	$(call expect_failure,$(call hold_reading_run,$(LANE),$(HOLD_BAD)/missing,$(HOLD_BAD)/missing.txt),\
	  $(HOLD_BAD)/missing.log,HOLD-READING,test-hold-reading missing session,cannot read .*$(HOLD_BAD_READING).tsv)

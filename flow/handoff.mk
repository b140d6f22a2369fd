# LEVELS, CORNERS AND MODES
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(BUILD)/$(TOP)/abstract
HANDOFF_LEVELS := $(LANE) $(TOP)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := $(subst $(comma), ,$(MODES))
TCLSH ?= tclsh

.PHONY: abstract-top handoff handoff-check handoff-verdict test-handoff-check pin-tables

# PARASITICS
# The kit calibrates one set of extraction rules. The slow and fast files
# scale its capacitances by 1.12 and 0.88, the spread of the kit's own
# maximum and minimum rules about their nominal.
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPACITANCE_SCALE := slow 1.12 fast 0.88

# VIEWS BY LEVEL
# The lane's views come from the layout that the checks read.
handoff_build = $(if $(filter $(LANE),$(1)),$(LANE_LAYOUT),$(BUILD)/$(1))

# Each mode's constraints are written in a session of their own, because
# the core clock differs between modes and a later read would keep the
# earlier clock.
define handoff_level
$(HANDOFF_CORNERS:%=$(call handoff_build,$(1))/abstract/$(1)_%.spef) &: $(call handoff_build,$(1))/final.odb flow/handoff_parasitics.tcl \
  $(RCX_RULES) $(TECH_LEF)
	@mkdir -p $$(@D)
	@echo "$(1): parasitics"
	@env INPUT=$$< OUTPUT=$$(@D)/$(1) RCX_RULES=$(RCX_RULES) CAPACITANCE_SCALE="$(CAPACITANCE_SCALE)" \
	  $$(PNR) -log $(call handoff_build,$(1))/logs/handoff_parasitics.log flow/handoff_parasitics.tcl > /dev/null


$(call handoff_build,$(1))/abstract/$(1)_%.sdc: $(call handoff_build,$(1))/final.odb $(HANDOFF_CORNERS:%=$(call handoff_build,$(1))/abstract/$(1)_%.spef) \
  flow/handoff_constraints.tcl $$($(1)_SDC) $$($(1)_LIBS_SLOW) $$($(1)_LIBS_TYP) $$($(1)_LIBS_FAST)
	@echo "$(1): constraints of $$*"
	@env SIGNOFF_MODE=$$* INPUT=$$< SPEF=$$(@D)/$(1) OUTPUT=$$@ SDC_FILE=$$($(1)_SDC) \
	  CORNERS=$(call commas,$(HANDOFF_CORNERS)) \
	  LIBS_SLOW="$$($(1)_LIBS_SLOW)" LIBS_TYP="$$($(1)_LIBS_TYP)" LIBS_FAST="$$($(1)_LIBS_FAST)" \
	  $$(PNR) -log $(call handoff_build,$(1))/logs/handoff_$$*.log flow/handoff_constraints.tcl > /dev/null

$(1)_HANDOFF := $(addprefix $(HANDOFF)/$(1),.gds .odb .def .v .lef $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

$(addprefix $(HANDOFF)/$(1),.gds .odb .def .v): $(HANDOFF)/$(1).%: $(call handoff_build,$(1))/final.%
	@mkdir -p $$(@D)
	@cp $$< $$@

$$(filter-out $(addprefix $(HANDOFF)/$(1),.gds .odb .def .v),$$($(1)_HANDOFF)): $(HANDOFF)/%: $(call handoff_build,$(1))/abstract/%
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# TOP VIEWS
# The top's views are written from its constraints without the port driving
# cells, one corner a session and each with that corner's parasitics.
$(TOP_VIEWS)/$(TOP).lef $(HANDOFF_CORNERS:%=$(TOP_VIEWS)/$(TOP)_%.lib) &: $(BUILD)/$(TOP)/final.odb \
  flow/top/abstract.tcl $($(TOP)_SDC) \
  $(HANDOFF_CORNERS:%=$(TOP_VIEWS)/$(TOP)_%.spef) $($(TOP)_LIBS_SLOW) $($(TOP)_LIBS_TYP) $($(TOP)_LIBS_FAST)
	@mkdir -p $(@D)
	@echo "$(TOP): views"
	@grep -v set_driving_cell $($(TOP)_SDC) > $(@D)/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  env DESIGN=$(TOP) INPUT=$(BUILD)/$(TOP)/final.odb SPEF=$(TOP_VIEWS)/$(TOP)_$$corner.spef \
	    OUTPUT=$(TOP_VIEWS)/$(TOP) SDC_FILE=$(@D)/views.sdc CORNERS=$$corner \
	    MACRO_LEFS="$($(TOP)_MACRO_LEFS)" \
	    LIBS_SLOW="$($(TOP)_LIBS_SLOW)" LIBS_TYP="$($(TOP)_LIBS_TYP)" LIBS_FAST="$($(TOP)_LIBS_FAST)" \
	    $(PNR) -log $(BUILD)/$(TOP)/logs/abstract_$$corner.log flow/top/abstract.tcl \
	    > /dev/null || exit 1; \
	done


abstract-top: $(TOP_VIEWS)/$(TOP).lef

# HAND-OFF
# Files of an earlier hand-off that the list no longer names are removed.
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF))

handoff: $(HANDOFF_FILES)
	@for file in $(HANDOFF)/*; do \
	  test -d $$file || case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm $$file; echo "handoff: removed $$file";; esac; \
	done

# HAND-OFF CHECK
# Each view is read by the tool that will use it: the timer reads every
# netlist with each corner's SPEF and each mode's SDC, the top with the
# lane's LEF and Liberty; the router compares the pins of database, LEF and
# Liberty; KLayout opens the GDS; the scan shift bench runs on the netlists.
# Every check writes one result line, and the verdict counts them.
HANDOFF_VIEWS := $(HANDOFF)
HANDOFF_CHECK := $(HANDOFF)/check
handoff_views = $(patsubst $(HANDOFF)/%,$(HANDOFF_VIEWS)/%,$(HANDOFF_FILES))
HANDOFF_RESULTS := $(HANDOFF_CHECK)/files.txt $(HANDOFF_CHECK)/simulation.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK)/views/$(level).txt $(HANDOFF_CHECK)/gds/$(level).txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/timing/$(level)/$(corner)/$(mode).txt)))

# Case values that each mode's constraints must hold
MODE_CASES_func := test_mode 0 scan_en 0
MODE_CASES_bist := test_mode 0 scan_en 0
MODE_CASES_shift := test_mode 1
MODE_CASES_capture := test_mode 1

# $(1) command that writes the result line to $@, $(2) name of the check
define handoff_step
	@mkdir -p $(@D)
	@rm -f $@
	@$(1) > $(basename $@).log 2>&1 || echo "FAIL $(2): stopped with status $$?, see $(basename $@).log" > $@
	@test -s $@ || echo "FAIL $(2): no result, see $(basename $@).log" > $@
endef

handoff-check: handoff
	@$(MAKE) --no-print-directory handoff-verdict

handoff-verdict: $(HANDOFF_RESULTS)
	$(call verdict,$(TCLSH) flow/handoff_verdict.tcl $(HANDOFF_RESULTS),$(HANDOFF_CHECK)/verdict.log,HANDOFF-CHECK,handoff-check,^FAIL)

$(HANDOFF_CHECK)/files.txt: FORCE
	@mkdir -p $(@D)
	@missing=""; \
	for file in $(handoff_views); do test -s $$file || missing="$$missing $$(basename $$file)"; done; \
	if test -z "$$missing"; then echo "PASS files: $(words $(HANDOFF_FILES)) views"; \
	else echo "FAIL files: missing$$missing"; fi > $@

# The stem is level/corner/mode.
timing_part = $(word $(1),$(subst /, ,$*))
check_libs = $(call corner_libs,$(1),$(call upper,$(2))) $(foreach block,$($(1)_BLACKBOXES),$(HANDOFF_VIEWS)/$(block)_$(2).lib)
check_lefs = $(foreach macro,$($(1)_MACROS),$(call sram_lef,$(macro))) $(foreach block,$($(1)_BLACKBOXES),$(HANDOFF_VIEWS)/$(block).lef)

$(HANDOFF_CHECK)/timing/%.txt: FORCE
	$(call handoff_step,env DESIGN=$(call timing_part,1) CORNER=$(call timing_part,2) MODE=$(call timing_part,3) \
	  LIBS="$(call check_libs,$(call timing_part,1),$(call timing_part,2))" \
	  MACRO_LEFS="$(call check_lefs,$(call timing_part,1))" NETLIST=$(HANDOFF_VIEWS)/$(call timing_part,1).v \
	  SPEF=$(HANDOFF_VIEWS)/$(call timing_part,1)_$(call timing_part,2).spef \
	  SDC=$(HANDOFF_VIEWS)/$(call timing_part,1)_$(call timing_part,3).sdc \
	  MODE_CASES="$(MODE_CASES_$(call timing_part,3))" OUTPUT=$@ $(PNR) flow/handoff_check_timing.tcl,$(subst /, ,$*))

$(HANDOFF_CHECK)/views/%.txt: FORCE
	$(call handoff_step,env DESIGN=$* VIEWS=$(HANDOFF_VIEWS) CORNERS=$(call commas,$(HANDOFF_CORNERS)) OUTPUT=$@ \
	  $(PNR) flow/handoff_check_views.tcl,$* views)

$(HANDOFF_CHECK)/gds/%.txt: FORCE
	$(call handoff_step,$(GDS_PYTHON) flow/handoff_gds.py $(HANDOFF_VIEWS)/$*.gds $(HANDOFF_VIEWS)/$*.def $* $@,$* GDS)

$(HANDOFF_CHECK)/simulation.txt: FORCE
	@mkdir -p $(@D)
	@status=0; \
	$(MAKE) --no-print-directory scan-shift LANE_NETLIST=$(HANDOFF_VIEWS)/$(LANE).v TOP_NETLIST=$(HANDOFF_VIEWS)/$(TOP).v \
	  TESTS=$(HANDOFF_CHECK)/tests > $(basename $@).log 2>&1 || status=$$?; \
	passed=$$(grep -c "^scan-shift .*: PASS" $(basename $@).log); \
	if test $$status -eq 0 && test $$passed -eq 2; then \
	  echo "PASS netlists: $$(grep "^scan-shift .*: PASS" $(basename $@).log | sed 's/: PASS,/:/' | paste -sd ';' | sed 's/;/; /g')"; \
	else echo "FAIL netlists: scan shift did not pass on both, see $(basename $@).log"; fi > $@

# The check must fail on a lane SPEF that lacks one driven net, and on a
# hand-off without the top's bist constraints.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

test-handoff-check: handoff
	@rm -rf $(HANDOFF_BAD)
	@for case in spef sdc; do \
	  mkdir -p $(HANDOFF_BAD)/$$case; \
	  for file in $(HANDOFF_FILES); do ln -s "$$(realpath $$file)" $(HANDOFF_BAD)/$$case/; done; \
	done
	@rm $(HANDOFF_BAD)/spef/$(LANE)_typ.spef
	@awk '/^\*D_NET/ && !done { block = $$0 "\n"; inside = 1; next } \
	  inside { block = block $$0 "\n"; if (/^\*I .* O /) driven = 1; \
	    if (/^\*END/) { inside = 0; if (driven) done = 1; else printf "%s", block; driven = 0 } next } \
	  { print }' $(HANDOFF)/$(LANE)_typ.spef > $(HANDOFF_BAD)/spef/$(LANE)_typ.spef
	@rm $(HANDOFF_BAD)/sdc/$(TOP)_bist.sdc
	$(call expect_failure,$(MAKE) --no-print-directory handoff-verdict HANDOFF_VIEWS=$(HANDOFF_BAD)/spef \
	  HANDOFF_CHECK=$(HANDOFF_BAD)/spef-check,$(HANDOFF_BAD)/spef.log,handoff-check:,test-handoff-check (SPEF less one net),unannotated drivers in $(LANE)_typ.spef)
	$(call expect_failure,$(MAKE) --no-print-directory handoff-verdict HANDOFF_VIEWS=$(HANDOFF_BAD)/sdc \
	  HANDOFF_CHECK=$(HANDOFF_BAD)/sdc-check,$(HANDOFF_BAD)/sdc.log,handoff-check:,test-handoff-check (no bist SDC),missing.*$(TOP)_bist.sdc)

# PIN TABLES
# The tables in doc/ are written from each level's final DEF and committed.
PIN_TABLES := $(HANDOFF_LEVELS:%=doc/pins_%.rst)

pin-tables: $(PIN_TABLES)

$(PIN_TABLES): doc/pins_%.rst: $(BUILD)/%/final.odb doc/pins.py
	$(TEST_PYTHON) doc/pins.py $(BUILD)/$*/final.def $* $@

# HAND-OFF VIEWS
# make handoff gathers what chip integration takes of each revision and level into
# build/handoff/REVISION/LEVEL: the layout, the abstract, a timing model for each corner, the netlist, the
# parasitics and the constraints of both modes. It builds both revisions to their last stage first, then
# reads that stage in the revision's build folder (BASE_BUILD, REV2_BUILD). make handoff-base-grf_eu gathers
# one revision and level from what is built and fails on a level without that stage.
HANDOFF ?= build/handoff
BASE_BUILD ?= build
REV2_BUILD ?= build/rev2
HANDOFF_REVISIONS ?= base rev2
HANDOFF_LEVELS = grf_eu grf_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

revision_build = $(if $(filter base,$(1)),$(BASE_BUILD),$(REV2_BUILD))

# The ECO stage once a level has one, else the final stage. HANDOFF_STAGE names another.
saved_stage = $(or $(notdir $(basename $(lastword $(wildcard $(1)/6_final.odb $(1)/7_eco.odb)))),7_eco)
handoff_stage = $(or $(HANDOFF_STAGE),$(call saved_stage,$(1)))

# The flow's files are read, never made from here: naming them as prerequisites would rebuild stages.
define handoff_stamp
@for file in $(1); do [ -f $$file ] || { echo "FAIL hand-off: no $$file"; exit 1; }; done
$(call write_stamp,$(1),$(2))
endef

# $(1) revision, $(2) level
define handoff_level
handoff_from_$(1)_$(2) := $(call revision_build,$(1))/$(2)/$(call handoff_stage,$(call revision_build,$(1))/$(2))
handoff_to_$(1)_$(2) := $(HANDOFF)/$(1)/$(2)
handoff_partition_$(1)_$(2) := $(if $(filter grf_top,$(2)),$(HANDOFF)/$(1)/grf_eu/grf_eu.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/grf_eu/grf_eu_$(corner).lib))
handoff_files_$(1)_$(2) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
	$(HANDOFF)/$(1)/$(2)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc)

$$(handoff_to_$(1)_$(2))/inputs.stamp: FORCE $$(handoff_partition_$(1)_$(2))
	$$(call handoff_stamp,$$(addprefix $$(handoff_from_$(1)_$(2)),.odb .spef .v .gds) \
		$$(foreach mode,$(HANDOFF_MODES),constraints/$(2).$$(mode).sdc) flow/common.tcl flow/handoff_views.tcl \
		$$(handoff_partition_$(1)_$(2)),$$(handoff_from_$(1)_$(2)))

# Each corner in a session of its own: with several corners loaded, the fast model takes the slow
# clock-to-output.
$$(handoff_to_$(1)_$(2))/$(2)_%.lib: $$(handoff_to_$(1)_$(2))/inputs.stamp
	LEVEL=$(2) CORNER=$$* BUILD=$(call revision_build,$(1)) STAGE=$$(notdir $$(handoff_from_$(1)_$(2))) \
		VIEWS=$$(handoff_to_$(1)_$(2)) $(if $(filter grf_top,$(2)),PARTITION_VIEWS=$(HANDOFF)/$(1)/grf_eu) \
		$$(call layout,flow/handoff_views.tcl,$$(handoff_to_$(1)_$(2))/views_$$*.log)

$$(handoff_to_$(1)_$(2))/$(2).lef: $$(handoff_to_$(1)_$(2))/$(2)_SS.lib
	@test -f $$@ || { echo "FAIL hand-off: the SS session wrote no $$@"; exit 1; }

$$(handoff_to_$(1)_$(2))/$(2).gds $$(handoff_to_$(1)_$(2))/$(2).v: $$(handoff_to_$(1)_$(2))/inputs.stamp
	cp $$(handoff_from_$(1)_$(2))$$(suffix $$@) $$@

# ASAP7 has one set of extraction rules, so every corner reads the same parasitics.
$$(handoff_to_$(1)_$(2))/$(2).spef: $$(handoff_to_$(1)_$(2))/inputs.stamp
	cp $$(handoff_from_$(1)_$(2)).spef $$@

$$(handoff_to_$(1)_$(2))/$(2)_%.spef: $$(handoff_to_$(1)_$(2))/$(2).spef
	ln -sfn $(2).spef $$@

$$(handoff_to_$(1)_$(2))/$(2).%.sdc: $$(handoff_to_$(1)_$(2))/inputs.stamp
	cp constraints/$(2).$$*.sdc $$@

handoff-$(1)-$(2): $$(handoff_files_$(1)_$(2))

.PHONY: handoff-$(1)-$(2)
endef

$(foreach revision,base rev2,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

handoff-base: handoff-base-grf_eu handoff-base-grf_top
handoff-rev2: handoff-rev2-grf_eu handoff-rev2-grf_top
# The levels of both revisions are built first, each to its last stage; from a clean checkout that is the
# whole flow.
handoff_flow_base = grf_eu-final grf_eu-views grf_top-final
handoff_flow_rev2 = rev2-grf_eu-final rev2-grf_eu-views rev2-grf_top-final

handoff:
	$(MAKE) $(foreach revision,$(HANDOFF_REVISIONS),$(handoff_flow_$(revision)))
	$(MAKE) $(addprefix handoff-,$(HANDOFF_REVISIONS))

# One layout session at a time: the top's takes several gigabytes.
.NOTPARALLEL: handoff handoff-base handoff-rev2 $(foreach revision,base rev2,$(addprefix handoff-$(revision)-,$(HANDOFF_LEVELS)))

.PHONY: handoff handoff-base handoff-rev2

# PIN COMPARISON
# make pins-compare holds the pins of each level of the second revision to the base: west, east and south
# pins exactly where they were, north pins in the same order and at the same x, lower by exactly the change
# of die height. It reads the last saved stage of each, or the stage that PINS_STAGE names (2_floorplan).
PINS_STAGE ?=
PINS_OUT = build/checks/pins
pins_def = $(1)/$(or $(PINS_STAGE),$(call saved_stage,$(1))).def

pins-compare:
	@mkdir -p $(PINS_OUT)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
		$(PYTHON) scripts/compare_pins.py $(call pins_def,$(BASE_BUILD)/$(level)) $(call pins_def,$(REV2_BUILD)/$(level)) \
			> $(PINS_OUT)/$(level).log 2>&1 || status=1; \
		cat $(PINS_OUT)/$(level).log;) \
	exit $$status

# The comparison on cases of its own: a revision two microns shorter that keeps the rules, and two that
# break them, each of which must fail on the pin that it moved.
PINS_CASES = tests/cases/pins
PINS_BAD_CASES = bad_south:ret_data[1] bad_north:opnd_data0[1]

check-pins-cases:
	@mkdir -p $(PINS_OUT)-cases
	@status=0; \
	if $(PYTHON) scripts/compare_pins.py $(PINS_CASES)/base.def $(PINS_CASES)/good.def > $(PINS_OUT)-cases/good.log 2>&1; \
	then echo "PASS pin cases: good passes"; \
	else echo "FAIL pin cases: good fails"; cat $(PINS_OUT)-cases/good.log; status=1; fi; \
	for item in $(foreach item,$(PINS_BAD_CASES),'$(item)'); do \
		name=$${item%%:*}; pin=$${item#*:}; log=$(PINS_OUT)-cases/$$name.log; \
		if $(PYTHON) scripts/compare_pins.py $(PINS_CASES)/base.def $(PINS_CASES)/$$name.def > $$log 2>&1; \
		then echo "FAIL pin cases: $$name passes"; status=1; \
		elif grep -F "FAIL pins:" $$log | grep -qF " $$pin "; \
		then echo "PASS pin cases: $$name fails on $$pin"; \
		else echo "FAIL pin cases: $$name fails, but not on $$pin"; cat $$log; status=1; fi; \
	done; \
	exit $$status

.PHONY: pins-compare check-pins-cases

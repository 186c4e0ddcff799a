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
# A stage's parasitics or stream older than its database belong to an earlier build of it.
define handoff_stamp
@for file in $(1); do [ -f $$file ] || { echo "FAIL hand-off: no $$file"; exit 1; }; done
@for file in $(2).spef $(2).gds; do [ ! $$file -ot $(2).odb ] || { echo "FAIL hand-off: $$file is older than $(2).odb"; exit 1; }; done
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
	@status=0; for revision in $(HANDOFF_REVISIONS); do $(MAKE) -s handoff-readback-$$revision || status=1; done; \
	$(MAKE) -s handoff-manifest || status=1; exit $$status

# One layout session at a time: the top's takes several gigabytes.
.NOTPARALLEL: handoff handoff-base handoff-rev2 $(foreach revision,base rev2,$(addprefix handoff-$(revision)-,$(HANDOFF_LEVELS)))

# READ-BACK
# make handoff-readback-base reads each view of a revision once, in the tool that would use it: the abstracts
# in a place-and-route session after the technology and the cells (flow/handoff_lef.tcl), the layouts in
# KLayout against the abstracts' outlines (scripts/handoff_gds.py), and the netlists, parasitics, SDCs and
# timing models in timing sessions of the open timer (flow/handoff_readback.tcl), the top's with the
# partition's models in place of its netlist. Each level is timed in the functional mode at each corner and in
# shift mode at FF, so that every view is read. Reports go to build/handoff/REVISION/readback.
HANDOFF_READBACK_SESSIONS = SS:func TT:func FF:func FF:shift

handoff-readback-%:
	@out=$(HANDOFF)/$*/readback; mkdir -p $$out; status=0; \
	if VIEWS=$(HANDOFF)/$* REPORT=$$out/lef.rpt $(call open_layout,flow/handoff_lef.tcl,$$out/lef.log); \
	then sed "s/^/PASS hand-off read-back $*: /" $$out/lef.rpt; \
	else echo "FAIL hand-off read-back $*: abstracts"; grep -v "^\[WARN" $$out/lef.log | tail -3; status=1; fi; \
	if $(KLAYOUT) -zz -r scripts/handoff_gds.py -rd views=$(HANDOFF)/$* -rd lef_report=$$out/lef.rpt \
		-rd report=$$out/gds.rpt > $$out/gds.log 2>&1 && [ -s $$out/gds.rpt ]; \
	then sed "s/^/PASS hand-off read-back $*: /" $$out/gds.rpt; \
	else echo "FAIL hand-off read-back $*: layouts"; tail -3 $$out/gds.log; status=1; fi; \
	for level in $(HANDOFF_LEVELS); do \
		for session in $(HANDOFF_READBACK_SESSIONS); do \
			corner=$${session%:*}; mode=$${session#*:}; report=$$out/$${level}_$${corner}_$$mode.rpt; rm -f $$report; \
			if VIEWS=$(HANDOFF)/$* LEVEL=$$level CORNER=$$corner MODE=$$mode REPORT=$$report \
				$(call open_timer,flow/handoff_readback.tcl,$$out/$${level}_$${corner}_$$mode.log) && [ -s $$report ]; \
			then echo "PASS hand-off read-back $*: $$level $$corner $$mode:" \
				$$(grep -h "^cells\|^drivers_without\|^model_ports\|_wns_ps" $$report | tr '\n' ' '); \
			else echo "FAIL hand-off read-back $*: $$level $$corner $$mode"; \
				grep -v "^Warning" $$out/$${level}_$${corner}_$$mode.log | tail -3; status=1; fi; \
		done; \
	done; \
	exit $$status

# MANIFEST
# Name, size and sha256 of every view, with the commit of the tree that gathered them and the chain log of each
# revision's build (its first and last lines, if newer than the build's top), into runs/handoff_manifest.csv, which is committed.
HANDOFF_MANIFEST ?= runs/handoff_manifest.csv
handoff_chain_log = $(if $(filter base,$(1)),$(BASE_BUILD)/signoff/base_steps.log,$(dir $(REV2_BUILD))signoff/rev2_steps.log)
# A chain log older than the level's ECO stage belongs to an earlier build and is not named.
handoff_source = $(1)="the ECO stage in $(call revision_build,$(1)), $$(log=$(call handoff_chain_log,$(1)); \
	if [ -f $$log ] && [ $$log -nt $(call revision_build,$(1))/grf_top/7_eco.odb ]; \
	then echo "whose chain log reads: $$(head -1 $$log); $$(tail -1 $$log)"; \
	else echo "built outside a sign-off chain"; fi)"

handoff-manifest:
	@commit=$$(git rev-parse --short HEAD); [ -z "$$(git status --porcelain --untracked-files=no)" ] || commit="$$commit with changes"; \
	$(PYTHON) scripts/handoff_manifest.py --views $(HANDOFF) --commit "$$commit" \
		$(foreach revision,$(HANDOFF_REVISIONS),--source $(call handoff_source,$(revision))) $(HANDOFF_MANIFEST)

.PHONY: handoff handoff-base handoff-rev2 handoff-manifest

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

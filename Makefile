# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours that synthesis may use: L (LVT), SL (SLVT).
FLAVOURS ?= L
corner_libs = $(foreach vt,$(FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM = fakeram7_64x256
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB = $(LIB_DIR)/$(SRAM).lib

# Flops come out of synthesis plain and become scan flops in the layout. DFFHQx4 has no scan twin, and the
# smallest sizes crowd the routes.
SYNTH_DONT_USE = DFFHQx4* DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*

include tools/tools.mk
include mk/ci.mk
include mk/docs.mk
include mk/checks.mk
include mk/signoff.mk
include models/model.mk
include mk/rev2.mk
include mk/handoff.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and its settings, and is written again only when they change.
# A step therefore runs again when the content of what it reads changes, not when a file is only touched.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SOURCES
EU_RTL = rtl/grf_pkg.sv $(sort $(filter-out rtl/grf_pkg.sv rtl/grf_top%,$(wildcard rtl/*.sv)))
TOP_RTL = rtl/grf_pkg.sv $(sort $(filter-out rtl/grf_pkg.sv,$(wildcard rtl/*.sv)))

# PARTITION
EU = build/grf_eu
EU_LIBS = $(call corner_libs,SS) $(SRAM_LIB)

$(EU)/1_synth.stamp: FORCE
	$(call write_stamp,$(EU_RTL) constraints/grf_eu.func.sdc tools/synth.tcl,$(EU_LIBS) $(SYNTH_DONT_USE))

$(EU)/1_synth.v: $(EU)/1_synth.stamp
	@mkdir -p $(EU)/synth
	$(call synthesize,grf_eu,$(EU)/synth,constraints/grf_eu.func.sdc,$(EU_LIBS),$(EU_RTL),,,$(SYNTH_DONT_USE))
	cp $(EU)/synth/synth.v $@

EU_FLOORPLAN_INPUTS = $(EU)/1_synth.v constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl flow/pins.tcl \
	flow/scan_replace.tcl flow/grf_eu/setup.tcl flow/grf_eu/floorplan.tcl flow/grf_eu/pdn.tcl

$(EU)/2_floorplan.stamp: FORCE $(EU)/1_synth.v
	$(call write_stamp,$(EU_FLOORPLAN_INPUTS))

$(EU)/2_floorplan.odb: $(EU)/2_floorplan.stamp
	$(call layout,flow/grf_eu/floorplan.tcl,$(EU)/2_floorplan.log)

EU_PLACE_INPUTS = $(EU)/2_floorplan.odb constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl flow/scan_stitch.tcl \
	flow/grf_eu/setup.tcl flow/grf_eu/place.tcl

$(EU)/3_place.stamp: FORCE $(EU)/2_floorplan.odb
	$(call write_stamp,$(EU_PLACE_INPUTS))

$(EU)/3_place.odb: $(EU)/3_place.stamp
	$(call layout,flow/grf_eu/place.tcl,$(EU)/3_place.log)

EU_CTS_INPUTS = $(EU)/3_place.odb constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl flow/grf_eu/setup.tcl \
	flow/grf_eu/clock.tcl

$(EU)/4_cts.stamp: FORCE $(EU)/3_place.odb
	$(call write_stamp,$(EU_CTS_INPUTS))

$(EU)/4_cts.odb: $(EU)/4_cts.stamp
	$(call layout,flow/grf_eu/clock.tcl,$(EU)/4_cts.log)

EU_ROUTE_INPUTS = $(EU)/4_cts.odb constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl flow/grf_eu/setup.tcl \
	flow/grf_eu/route.tcl

$(EU)/5_route.stamp: FORCE $(EU)/4_cts.odb
	$(call write_stamp,$(EU_ROUTE_INPUTS))

$(EU)/5_route.odb: $(EU)/5_route.stamp
	$(call layout,flow/grf_eu/route.tcl,$(EU)/5_route.log)

EU_FINAL_INPUTS = $(EU)/5_route.odb constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl flow/grf_eu/setup.tcl \
	flow/grf_eu/final.tcl

$(EU)/6_final.stamp: FORCE $(EU)/5_route.odb
	$(call write_stamp,$(EU_FINAL_INPUTS))

$(EU)/6_final.odb $(EU)/6_final.def $(EU)/6_final.v &: $(EU)/6_final.stamp
	$(call layout,flow/grf_eu/final.tcl,$(EU)/6_final.log)

# ECO on the routed partition, with its own extraction (flow/grf_eu/eco.tcl).
EU_ECO_INPUTS = $(EU)/6_final.odb $(EU)/6_final.spef constraints/grf_eu.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/grf_eu/setup.tcl flow/mend.tcl flow/grf_eu/eco.tcl

$(EU)/7_eco.stamp: FORCE $(EU)/6_final.odb $(EU)/6_final.spef $(EU)/6_final_corner_timing.rpt
	$(call write_stamp,$(EU_ECO_INPUTS) $(EU)/6_final_corner_timing.rpt)

$(EU)/7_eco.odb $(EU)/7_eco.def $(EU)/7_eco.v &: $(EU)/7_eco.stamp
	$(call layout,flow/grf_eu/eco.tcl,$(EU)/7_eco.log)

# The SRAMs have no layout, so their cells stay empty in the stream.
$(EU)/7_eco.gds: $(EU)/7_eco.def
	$(call stream,grf_eu,$<,$(CELL_LEFS) $(SRAM_LEF),$(CELL_GDS),fakeram.*,$@,$(EU)/7_eco_gds.log)

# RESULT CHECK
# make grf_eu-result judges a level's last layout, the ECO stage (flow/checks.tcl), and fails on what
# signoff/pending does not hold. The report is build/LEVEL/7_eco_checks.rpt.
%-result: build/%/7_eco.odb build/%/7_eco.spef build/%/7_eco_corner_timing.rpt
	STAGE=7_eco $(call layout,flow/$*/result.tcl,build/$*/7_eco_checks.log) || { tail -3 build/$*/7_eco_checks.log; exit 1; }
	cat build/$*/7_eco_checks.rpt

# Gather units at synthesis only: make grf_eu-trial GATHER_UNITS=3
GATHER_UNITS ?= 2
EU_TRIAL = $(EU)/trial_gather$(GATHER_UNITS)

$(EU_TRIAL)/synth.stamp: FORCE
	$(call write_stamp,$(EU_RTL) constraints/grf_eu.func.sdc tools/synth.tcl,$(EU_LIBS) $(SYNTH_DONT_USE))

$(EU_TRIAL)/synth.v: $(EU_TRIAL)/synth.stamp
	$(call synthesize,grf_eu,$(EU_TRIAL),constraints/grf_eu.func.sdc,$(EU_LIBS),$(EU_RTL),GATHER_UNITS=$(GATHER_UNITS),,$(SYNTH_DONT_USE))

# Views of the block for the top: an abstract LEF and a Liberty model for each corner, each corner in a
# session of its own, from the stage that EU_VIEWS names. Views of the routed block come from its extracted
# wires and propagated clock (flow/grf_eu/final.tcl), those of a placement from estimates (abstract.tcl).
EU_VIEWS ?= 7_eco
routed_stages = 6_final 7_eco
EU_VIEW_SCRIPT = $(if $(filter $(routed_stages),$(EU_VIEWS)),flow/grf_eu/final.tcl,flow/grf_eu/abstract.tcl)
EU_VIEW_FILES = $(EU)/abstract/grf_eu.lef $(EU)/abstract/grf_eu_SS.lib $(EU)/abstract/grf_eu_TT.lib \
	$(EU)/abstract/grf_eu_FF.lib $(if $(filter $(routed_stages),$(EU_VIEWS)),$(EU)/abstract/grf_eu_SS.clock)

# A routed stage's views read its extracted wires, so the stage's SPEF is an input of theirs.
EU_VIEW_SPEF = $(if $(filter $(routed_stages),$(EU_VIEWS)),$(EU)/$(EU_VIEWS).spef)

$(EU)/abstract/views.stamp: FORCE $(EU)/$(EU_VIEWS).odb $(EU_VIEW_SPEF)
	$(call write_stamp,$(EU)/$(EU_VIEWS).odb $(EU_VIEW_SPEF) constraints/grf_eu.func.sdc flow/common.tcl \
		tools/layout_hooks.tcl flow/grf_eu/setup.tcl $(EU_VIEW_SCRIPT),$(EU_VIEWS))

$(EU)/abstract/grf_eu_SS.lib: $(EU)/abstract/views.stamp
	CORNER=SS STAGE=$(EU_VIEWS) VIEWS=1 $(call layout,$(EU_VIEW_SCRIPT),$(EU)/abstract/SS.log)

$(EU)/abstract/grf_eu.lef $(EU)/abstract/grf_eu_SS.clock: $(EU)/abstract/grf_eu_SS.lib

$(EU)/abstract/grf_eu_%.lib: $(EU)/abstract/views.stamp
	CORNER=$* STAGE=$(EU_VIEWS) VIEWS=1 $(call layout,$(EU_VIEW_SCRIPT),$(EU)/abstract/$*.log)

grf_eu-synth: $(EU)/1_synth.v
grf_eu-floorplan: $(EU)/2_floorplan.odb
grf_eu-place: $(EU)/3_place.odb
grf_eu-cts: $(EU)/4_cts.odb
grf_eu-route: $(EU)/5_route.odb
grf_eu-final: $(EU)/7_eco.odb $(EU)/7_eco.gds
grf_eu-views: $(EU_VIEW_FILES)
grf_eu-trial: $(EU_TRIAL)/synth.v
	grep -E "^(cells|registers|area|worst slack)" $(EU_TRIAL)/synth_results.rpt

.PHONY: grf_eu-synth grf_eu-floorplan grf_eu-place grf_eu-cts grf_eu-route grf_eu-final grf_eu-views grf_eu-trial

# TOP
TOP = build/grf_top
TOP_LIBS = $(call corner_libs,SS)

$(TOP)/1_synth.stamp: FORCE
	$(call write_stamp,$(TOP_RTL) constraints/grf_top.func.sdc tools/synth.tcl,$(TOP_LIBS) $(SYNTH_DONT_USE))

# The partition is a black box here; the layout takes its abstract.
$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@mkdir -p $(TOP)/synth
	$(call synthesize,grf_top,$(TOP)/synth,constraints/grf_top.func.sdc,$(TOP_LIBS),$(TOP_RTL),,grf_eu,$(SYNTH_DONT_USE))
	cp $(TOP)/synth/synth.v $@

TOP_FLOORPLAN_INPUTS = $(TOP)/1_synth.v $(EU_VIEW_FILES) constraints/grf_top.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/grf_top/setup.tcl flow/grf_top/floorplan.tcl flow/grf_top/pdn.tcl

$(TOP)/2_floorplan.stamp: FORCE $(TOP)/1_synth.v $(EU_VIEW_FILES)
	$(call write_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call layout,flow/grf_top/floorplan.tcl,$(TOP)/2_floorplan.log)

TOP_PLACE_INPUTS = $(TOP)/2_floorplan.odb $(EU_VIEW_FILES) constraints/grf_top.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/scan_stitch.tcl flow/grf_top/setup.tcl flow/grf_top/place.tcl

$(TOP)/3_place.stamp: FORCE $(TOP)/2_floorplan.odb
	$(call write_stamp,$(TOP_PLACE_INPUTS))

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(call layout,flow/grf_top/place.tcl,$(TOP)/3_place.log)

TOP_CTS_INPUTS = $(TOP)/3_place.odb $(EU_VIEW_FILES) constraints/grf_top.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/grf_top/setup.tcl flow/grf_top/clock.tcl

$(TOP)/4_cts.stamp: FORCE $(TOP)/3_place.odb
	$(call write_stamp,$(TOP_CTS_INPUTS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call layout,flow/grf_top/clock.tcl,$(TOP)/4_cts.log)

TOP_ROUTE_INPUTS = $(TOP)/4_cts.odb $(EU_VIEW_FILES) constraints/grf_top.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/grf_top/setup.tcl flow/port_clocks.tcl flow/grf_top/route.tcl

$(TOP)/5_route.stamp: FORCE $(TOP)/4_cts.odb
	$(call write_stamp,$(TOP_ROUTE_INPUTS))

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call layout,flow/grf_top/route.tcl,$(TOP)/5_route.log)

TOP_FINAL_INPUTS = $(TOP)/5_route.odb $(EU_VIEW_FILES) constraints/grf_top.func.sdc flow/common.tcl tools/layout_hooks.tcl \
	flow/grf_top/setup.tcl flow/grf_top/final.tcl

$(TOP)/6_final.stamp: FORCE $(TOP)/5_route.odb
	$(call write_stamp,$(TOP_FINAL_INPUTS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_final.stamp
	$(call layout,flow/grf_top/final.tcl,$(TOP)/6_final.log)

TOP_ECO_INPUTS = $(TOP)/6_final.odb $(TOP)/6_final.spef $(EU_VIEW_FILES) constraints/grf_top.func.sdc \
	flow/common.tcl tools/layout_hooks.tcl flow/grf_top/setup.tcl flow/mend.tcl flow/grf_top/eco.tcl

$(TOP)/7_eco.stamp: FORCE $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/6_final_corner_timing.rpt
	$(call write_stamp,$(TOP_ECO_INPUTS) $(TOP)/6_final_corner_timing.rpt)

$(TOP)/7_eco.odb $(TOP)/7_eco.def $(TOP)/7_eco.v &: $(TOP)/7_eco.stamp
	$(call layout,flow/grf_top/eco.tcl,$(TOP)/7_eco.log)

# The partition's cells come from its own stream, which holds its standard cells too.
$(TOP)/7_eco.gds: $(TOP)/7_eco.def $(EU)/7_eco.gds
	$(call stream,grf_top,$<,$(CELL_LEFS) $(EU)/abstract/grf_eu.lef,$(CELL_GDS) $(EU)/7_eco.gds,fakeram.*,$@,$(TOP)/7_eco_gds.log)

grf_top-synth: $(TOP)/1_synth.v
grf_top-floorplan: $(TOP)/2_floorplan.odb
grf_top-place: $(TOP)/3_place.odb
grf_top-cts: $(TOP)/4_cts.odb
grf_top-route: $(TOP)/5_route.odb
grf_top-final: $(TOP)/7_eco.odb $(TOP)/7_eco.gds

.PHONY: grf_top-synth grf_top-floorplan grf_top-place grf_top-cts grf_top-route grf_top-final

# EXTRACTION AND CORNER TIMING
# The final and ECO stages of each level are extracted and timed as sign-off does it: one session for each
# mode and corner (flow/corner_timing.tcl). Each report gives WNS, TNS and the endpoints under the listing
# margins, which the ECO stage mends; LEVEL/STAGE_corner_timing.rpt gathers the figures.
TIMED_MODES = func shift
TIMED_CORNERS = SS TT FF

# $(call corner_timing_rules,LEVEL,STAGE,BUILD,SETUP) for the stage's files in BUILD/LEVEL.
define corner_timing_rules
$(3)/$(1)/$(2).spef: $(3)/$(1)/$(2).def
	SETUP=$(4) LEVEL=$(1) STAGE=$(2) $$(call open_layout,flow/extract.tcl,$(3)/$(1)/$(2)_extract.log)

$(3)/$(1)/$(2)_corner_timing.rpt: $(3)/$(1)/$(2).spef flow/corner_timing.tcl constraints/$(1).func.sdc \
		constraints/$(1).shift.sdc
	@mkdir -p $(3)/$(1)/$(2)_corner_timing
	@status=0; \
	for mode in $(TIMED_MODES); do \
		for corner in $(TIMED_CORNERS); do \
			SETUP=$(4) LEVEL=$(1) STAGE=$(2) MODE=$$$$mode CORNER=$$$$corner OUT_DIR=$(3)/$(1)/$(2)_corner_timing \
				$$(call open_layout_threads,flow/corner_timing.tcl,$(3)/$(1)/$(2)_corner_timing/$$$${mode}_$$$$corner.log) & \
		done; \
	done; \
	wait; \
	for mode in $(TIMED_MODES); do \
		for corner in $(TIMED_CORNERS); do \
			report=$(3)/$(1)/$(2)_corner_timing/$$$${mode}_$$$$corner.rpt; \
			[ -s $$$$report ] && grep -q '^hold_tns_ps' $$$$report || { echo "corner timing: $$$$report is missing"; status=1; }; \
		done; \
	done; \
	[ $$$$status -eq 0 ] || exit 1; \
	for report in $(3)/$(1)/$(2)_corner_timing/*_??.rpt; do \
		printf '%s %s\n' "$$$$(basename $$$$report .rpt)" "$$$$(grep -E '^((setup|hold)_(wns|tns)_ps|clock_pin_slew_ps)' $$$$report | tr '\n' ' ')"; \
	done > $$@
	@cat $$@
endef

$(foreach level,grf_eu grf_top,$(foreach stage,6_final 7_eco,\
	$(eval $(call corner_timing_rules,$(level),$(stage),build,flow/$(level)/setup.tcl))))
$(foreach level,grf_eu grf_top,$(foreach stage,6_final 7_eco,\
	$(eval $(call corner_timing_rules,$(level),$(stage),build/rev2,eco/$(level)/setup.tcl))))

# TIMING
# make grf_eu-timing STAGE=3_place writes the worst paths, WNS and TNS of both modes at the slow corner.
STAGE ?= 3_place

define timing_rules
build/$(1)/$(STAGE)_timing.stamp: FORCE build/$(1)/$(STAGE).odb
	$$(call write_stamp,build/$(1)/$(STAGE).odb constraints/$(1).func.sdc constraints/$(1).shift.sdc \
		flow/common.tcl tools/layout_hooks.tcl flow/report_timing.tcl flow/$(1)/setup.tcl)

build/$(1)/$(STAGE)_timing_func.rpt build/$(1)/$(STAGE)_timing_shift.rpt &: build/$(1)/$(STAGE)_timing.stamp
	LEVEL=$(1) STAGE=$(STAGE) MODE=func $$(call layout,flow/report_timing.tcl,build/$(1)/$(STAGE)_timing_func.log)
	LEVEL=$(1) STAGE=$(STAGE) MODE=shift $$(call layout,flow/report_timing.tcl,build/$(1)/$(STAGE)_timing_shift.log)

$(1)-timing: build/$(1)/$(STAGE)_timing_func.rpt build/$(1)/$(STAGE)_timing_shift.rpt
	@head -5 $$^

.PHONY: $(1)-timing
endef

$(foreach level,grf_eu grf_top,$(eval $(call timing_rules,$(level))))

# FLAT TIMING
# make flat-timing times the routed top with each partition copy as its own netlist and parasitics, at SS and
# FF in both modes in the open timer (tools/tools.mk), the two modes of a corner side by side (each session
# takes about 11 GB), into build/flat. FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_EU_NETLIST and
# FLAT_EU_SPEF name other inputs, such as sign-off's, where {corner} stands for SS or FF, and FLAT_TOP_TIMING the
# top's corner timing ({mode}, {corner}), whose reference registers the port delays count from. Every session runs,
# and the target fails if any could not time the block or found negative slack.
FLAT_OUT ?= build/flat

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
		pids=""; \
		for mode in func shift; do \
			( FLAT_OUT=$(FLAT_OUT) CORNER=$$corner MODE=$$mode \
				$(call open_timer,flow/flat_timing.tcl,$(FLAT_OUT)/$${corner}_$$mode.log) \
				|| { echo "flat timing: $$corner $$mode failed"; grep -v "^Warning" $(FLAT_OUT)/$${corner}_$$mode.log | tail -3; \
					exit 1; } ) & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	exit $$status

.PHONY: flat-timing

# FLOORPLAN CHECK
# make grf_eu-check STAGE=2_floorplan holds a saved stage to the floorplan and scan targets.
%-check: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) $(call layout,scripts/check_floorplan.tcl,build/$*/$(STAGE)_check.log) \
		|| { grep "^FAIL" build/$*/$(STAGE)_check.log; exit 1; }
	@grep "^check:" build/$*/$(STAGE)_check.log

# PICTURES
picture_lefs = $(if $(filter grf_eu,$(1)),$(SRAM_LEF),$(EU)/abstract/grf_eu.lef)

# The partition is drawn without its wires, with the named registers of the crossbar's units (gather,
# window select, broadcast) in the first three highlight colours: green, yellow and teal.
PICTURE_NETS_grf_eu = 0
PICTURE_GROUPS_grf_eu = g_gather* g_window* g_broadcast*

%-picture: build/%/$(STAGE).odb
	LEVEL=$* STAGE=$(STAGE) MACRO_LEFS="$(call picture_lefs,$*)" PICTURE=build/$*/$(STAGE).png \
		PICTURE_NETS="$(PICTURE_NETS_$*)" PICTURE_GROUPS="$(PICTURE_GROUPS_$*)" \
		$(call picture,flow/picture.tcl)

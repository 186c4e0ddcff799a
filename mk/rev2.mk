# REVISION 2
# The second revision lays out the base's frozen netlist again in a shorter partition and top (eco/). Its
# stages read the base's last stage, BASE_FINAL under REV2_BASE, and never build it: make the base first.
REV2_BASE ?= build
BASE_FINAL ?= 7_eco
REV2_EU = build/rev2/grf_eu
REV2_TOP = build/rev2/grf_top
REV2_EU_BASE = $(REV2_BASE)/grf_eu/$(BASE_FINAL)
REV2_TOP_BASE = $(REV2_BASE)/grf_top/$(BASE_FINAL)
REV2_COMMON = flow/common.tcl tools/layout_hooks.tcl eco/common.tcl

# PARTITION
REV2_EU_FLOORPLAN_INPUTS = $(REV2_EU_BASE).v $(REV2_EU_BASE).def constraints/grf_eu.func.sdc $(REV2_COMMON) \
	flow/grf_eu/pdn.tcl eco/grf_eu/setup.tcl eco/grf_eu/floorplan.tcl

$(REV2_EU)/2_floorplan.stamp: FORCE
	$(call write_stamp,$(REV2_EU_FLOORPLAN_INPUTS))

$(REV2_EU)/2_floorplan.odb: $(REV2_EU)/2_floorplan.stamp
	BASE=$(REV2_EU_BASE) $(call layout,eco/grf_eu/floorplan.tcl,$(REV2_EU)/2_floorplan.log)

$(REV2_EU)/3_place.stamp: FORCE $(REV2_EU)/2_floorplan.odb
	$(call write_stamp,$(REV2_EU)/2_floorplan.odb constraints/grf_eu.func.sdc $(REV2_COMMON) \
		eco/grf_eu/setup.tcl eco/grf_eu/place.tcl)

$(REV2_EU)/3_place.odb: $(REV2_EU)/3_place.stamp
	$(call layout,eco/grf_eu/place.tcl,$(REV2_EU)/3_place.log)

$(REV2_EU)/4_cts.stamp: FORCE $(REV2_EU)/3_place.odb
	$(call write_stamp,$(REV2_EU)/3_place.odb constraints/grf_eu.func.sdc $(REV2_COMMON) \
		eco/grf_eu/setup.tcl eco/grf_eu/clock.tcl)

$(REV2_EU)/4_cts.odb: $(REV2_EU)/4_cts.stamp
	$(call layout,eco/grf_eu/clock.tcl,$(REV2_EU)/4_cts.log)

$(REV2_EU)/5_route.stamp: FORCE $(REV2_EU)/4_cts.odb
	$(call write_stamp,$(REV2_EU)/4_cts.odb constraints/grf_eu.func.sdc $(REV2_COMMON) \
		eco/grf_eu/setup.tcl eco/grf_eu/route.tcl)

$(REV2_EU)/5_route.odb: $(REV2_EU)/5_route.stamp
	$(call layout,eco/grf_eu/route.tcl,$(REV2_EU)/5_route.log)

$(REV2_EU)/6_final.stamp: FORCE $(REV2_EU)/5_route.odb
	$(call write_stamp,$(REV2_EU)/5_route.odb constraints/grf_eu.func.sdc $(REV2_COMMON) \
		eco/grf_eu/setup.tcl eco/grf_eu/final.tcl)

$(REV2_EU)/6_final.odb $(REV2_EU)/6_final.def $(REV2_EU)/6_final.v &: $(REV2_EU)/6_final.stamp
	$(call layout,eco/grf_eu/final.tcl,$(REV2_EU)/6_final.log)

# ECO on the routed partition against its corner timing, as in the base; the extraction and corner timing
# rules of both stages stand in the Makefile.
$(REV2_EU)/7_eco.stamp: FORCE $(REV2_EU)/6_final.odb $(REV2_EU)/6_final.spef $(REV2_EU)/6_final_corner_timing.rpt
	$(call write_stamp,$(REV2_EU)/6_final.odb $(REV2_EU)/6_final.spef $(REV2_EU)/6_final_corner_timing.rpt \
		constraints/grf_eu.func.sdc $(REV2_COMMON) flow/mend.tcl eco/grf_eu/setup.tcl eco/grf_eu/eco.tcl)

$(REV2_EU)/7_eco.odb $(REV2_EU)/7_eco.def $(REV2_EU)/7_eco.v &: $(REV2_EU)/7_eco.stamp
	$(call layout,eco/grf_eu/eco.tcl,$(REV2_EU)/7_eco.log)

$(REV2_EU)/7_eco.gds: $(REV2_EU)/7_eco.def
	$(call stream,grf_eu,$<,$(CELL_LEFS) $(SRAM_LEF),$(CELL_GDS),fakeram.*,$@,$(REV2_EU)/7_eco_gds.log)

# Views of the routed partition for the revision's top, each corner in a session of its own.
REV2_EU_VIEWS = $(REV2_EU)/abstract
REV2_EU_VIEW_FILES = $(REV2_EU_VIEWS)/grf_eu.lef $(REV2_EU_VIEWS)/grf_eu_SS.lib $(REV2_EU_VIEWS)/grf_eu_TT.lib \
	$(REV2_EU_VIEWS)/grf_eu_FF.lib $(REV2_EU_VIEWS)/grf_eu_SS.clock

$(REV2_EU_VIEWS)/views.stamp: FORCE $(REV2_EU)/7_eco.odb $(REV2_EU)/7_eco.spef
	$(call write_stamp,$(REV2_EU)/7_eco.odb $(REV2_EU)/7_eco.spef constraints/grf_eu.func.sdc \
		$(REV2_COMMON) eco/grf_eu/setup.tcl eco/grf_eu/final.tcl)

$(REV2_EU_VIEWS)/grf_eu.lef $(REV2_EU_VIEWS)/grf_eu_SS.clock: $(REV2_EU_VIEWS)/grf_eu_SS.lib

$(REV2_EU_VIEWS)/grf_eu_%.lib: $(REV2_EU_VIEWS)/views.stamp
	CORNER=$* STAGE=7_eco VIEWS=1 $(call layout,eco/grf_eu/final.tcl,$(REV2_EU_VIEWS)/$*.log)

rev2-grf_eu-floorplan: $(REV2_EU)/2_floorplan.odb
rev2-grf_eu-place: $(REV2_EU)/3_place.odb
rev2-grf_eu-cts: $(REV2_EU)/4_cts.odb
rev2-grf_eu-route: $(REV2_EU)/5_route.odb
rev2-grf_eu-final: $(REV2_EU)/7_eco.odb $(REV2_EU)/7_eco.gds $(REV2_EU)/7_eco.spef $(REV2_EU)/7_eco_corner_timing.rpt
rev2-grf_eu-views: $(REV2_EU_VIEW_FILES)

.PHONY: rev2-grf_eu-floorplan rev2-grf_eu-place rev2-grf_eu-cts rev2-grf_eu-route rev2-grf_eu-final \
	rev2-grf_eu-views

# TOP
REV2_TOP_FLOORPLAN_INPUTS = $(REV2_TOP_BASE).v $(REV2_TOP_BASE).def $(REV2_EU_VIEW_FILES) \
	constraints/grf_top.func.sdc $(REV2_COMMON) flow/grf_top/pdn.tcl eco/grf_top/setup.tcl \
	eco/grf_top/floorplan.tcl

$(REV2_TOP)/2_floorplan.stamp: FORCE $(REV2_EU_VIEW_FILES)
	$(call write_stamp,$(REV2_TOP_FLOORPLAN_INPUTS))

$(REV2_TOP)/2_floorplan.odb: $(REV2_TOP)/2_floorplan.stamp
	BASE=$(REV2_TOP_BASE) $(call layout,eco/grf_top/floorplan.tcl,$(REV2_TOP)/2_floorplan.log)

$(REV2_TOP)/3_place.stamp: FORCE $(REV2_TOP)/2_floorplan.odb
	$(call write_stamp,$(REV2_TOP)/2_floorplan.odb $(REV2_EU_VIEW_FILES) constraints/grf_top.func.sdc \
		$(REV2_COMMON) eco/grf_top/setup.tcl eco/grf_top/place.tcl)

$(REV2_TOP)/3_place.odb: $(REV2_TOP)/3_place.stamp
	$(call layout,eco/grf_top/place.tcl,$(REV2_TOP)/3_place.log)

$(REV2_TOP)/4_cts.stamp: FORCE $(REV2_TOP)/3_place.odb
	$(call write_stamp,$(REV2_TOP)/3_place.odb $(REV2_EU_VIEW_FILES) constraints/grf_top.func.sdc \
		$(REV2_COMMON) eco/grf_top/setup.tcl eco/grf_top/clock.tcl)

$(REV2_TOP)/4_cts.odb: $(REV2_TOP)/4_cts.stamp
	$(call layout,eco/grf_top/clock.tcl,$(REV2_TOP)/4_cts.log)

$(REV2_TOP)/5_route.stamp: FORCE $(REV2_TOP)/4_cts.odb
	$(call write_stamp,$(REV2_TOP)/4_cts.odb $(REV2_EU_VIEW_FILES) constraints/grf_top.func.sdc \
		$(REV2_COMMON) flow/port_clocks.tcl eco/grf_top/setup.tcl eco/grf_top/route.tcl)

$(REV2_TOP)/5_route.odb: $(REV2_TOP)/5_route.stamp
	$(call layout,eco/grf_top/route.tcl,$(REV2_TOP)/5_route.log)

$(REV2_TOP)/6_final.stamp: FORCE $(REV2_TOP)/5_route.odb
	$(call write_stamp,$(REV2_TOP)/5_route.odb $(REV2_EU_VIEW_FILES) constraints/grf_top.func.sdc \
		signoff/grf_top_rev2.toml runs/signoff.csv $(REV2_COMMON) eco/grf_top/setup.tcl \
		eco/grf_top/final.tcl)

$(REV2_TOP)/6_final.odb $(REV2_TOP)/6_final.def $(REV2_TOP)/6_final.v &: $(REV2_TOP)/6_final.stamp
	$(call layout,eco/grf_top/final.tcl,$(REV2_TOP)/6_final.log)

$(REV2_TOP)/7_eco.stamp: FORCE $(REV2_TOP)/6_final.odb $(REV2_TOP)/6_final.spef $(REV2_TOP)/6_final_corner_timing.rpt
	$(call write_stamp,$(REV2_TOP)/6_final.odb $(REV2_TOP)/6_final.spef $(REV2_TOP)/6_final_corner_timing.rpt \
		$(REV2_EU_VIEW_FILES) constraints/grf_top.func.sdc $(REV2_COMMON) flow/mend.tcl flow/port_clocks.tcl \
		eco/grf_top/setup.tcl eco/grf_top/eco.tcl)

$(REV2_TOP)/7_eco.odb $(REV2_TOP)/7_eco.def $(REV2_TOP)/7_eco.v &: $(REV2_TOP)/7_eco.stamp
	$(call layout,eco/grf_top/eco.tcl,$(REV2_TOP)/7_eco.log)

# The partition's cells come from the revision's own partition stream.
$(REV2_TOP)/7_eco.gds: $(REV2_TOP)/7_eco.def $(REV2_EU)/7_eco.gds
	$(call stream,grf_top,$<,$(CELL_LEFS) $(REV2_EU_VIEWS)/grf_eu.lef,$(CELL_GDS) $(REV2_EU)/7_eco.gds,fakeram.*,$@,$(REV2_TOP)/7_eco_gds.log)

rev2-grf_top-floorplan: $(REV2_TOP)/2_floorplan.odb
rev2-grf_top-place: $(REV2_TOP)/3_place.odb
rev2-grf_top-cts: $(REV2_TOP)/4_cts.odb
rev2-grf_top-route: $(REV2_TOP)/5_route.odb
# The ECO stage's extraction and corner timing come with it, since the revision's checks, flat timing and
# hand-off read them; without them a rebuilt layout left the last build's parasitics beside its new netlist.
rev2-grf_top-final: $(REV2_TOP)/7_eco.odb $(REV2_TOP)/7_eco.gds $(REV2_TOP)/7_eco.spef $(REV2_TOP)/7_eco_corner_timing.rpt

.PHONY: rev2-grf_top-floorplan rev2-grf_top-place rev2-grf_top-cts rev2-grf_top-route rev2-grf_top-final

# FLAT TIMING
# The revision's block flat, as make flat-timing times the base's.
rev2-flat-timing:
	FLAT_TOP_NETLIST=$(REV2_TOP)/7_eco.v FLAT_TOP_SPEF=$(REV2_TOP)/7_eco.spef FLAT_EU_NETLIST=$(REV2_EU)/7_eco.v \
	FLAT_EU_SPEF=$(REV2_EU)/7_eco.spef FLAT_TOP_TIMING='$(REV2_TOP)/7_eco_corner_timing/{mode}_{corner}.rpt' \
	$(MAKE) flat-timing FLAT_OUT=build/flat/rev2

.PHONY: rev2-flat-timing

# EQUIVALENCE
# make rev2-grf_eu-equivalence proves the revision's final netlist equal to the base's frozen one (tools/rev2.mk).
include tools/rev2.mk

# PROJECT CHECKS
# make checks runs what the sign-off run does not measure. Every item prints a PASS or FAIL line with its
# figure, and a target fails when an item fails or a run ends without a verdict. Saved stages are read where
# the flow left them and are never prerequisites, so that no check starts a layout step.
CHECKS = build/checks
SEED ?= 1

# $(call judged,COMMAND,LOG,NAME,PASS_LINE) runs a command that writes LOG, prints the log's verdict lines,
# and fails unless the command passed and wrote PASS_LINE. A run that stops without a FAIL line says so.
define judged
status=0; $(1) || status=$$?; grep -E '^(PASS|FAIL|clock:) ' $(strip $(2)); \
if [ $$status -ne 0 ] || ! grep -q '$(4)' $(strip $(2)); then \
	grep -q '^FAIL ' $(strip $(2)) || echo "FAIL $(strip $(3)): the run ended without a verdict, see $(strip $(2))"; \
	exit 1; fi
endef

# SCAN SHIFT
# Chains are traced through SI and QN in the placed netlist, then a pattern is shifted through all of them at
# once on the kit's cell models. Make SCAN_EU_NETLIST or SCAN_TOP_NETLIST name a copy to try a bad netlist.
SCAN_STAGE ?= 3_place
SCAN_EU_NETLIST ?= build/grf_eu/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= build/grf_top/$(SCAN_STAGE).v
KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
scan_netlists_grf_eu = $(SCAN_EU_NETLIST)
scan_netlists_grf_top = $(SCAN_TOP_NETLIST) $(SCAN_EU_NETLIST)
scan_defines_grf_eu =
scan_defines_grf_top = $(call sim_define,GRF_TOP)

check-scan-%:
	@mkdir -p $(CHECKS)/scan/$*
	@$(PYTHON) scripts/cell_aliases.py --out $(CHECKS)/scan/$*/cells.v --models $(KIT_MODELS) \
		--netlists $(scan_netlists_$*) > $(CHECKS)/scan/$*/cells.log 2>&1 \
		|| { echo "FAIL scan chains of $*: $$(tail -1 $(CHECKS)/scan/$*/cells.log)"; exit 1; }
	@$(PYTHON) scripts/scan_chains.py --top $* --out $(CHECKS)/scan/$*/scan_chains.svh $(scan_netlists_$*) \
		> $(CHECKS)/scan/$*/chains.log 2>&1 || { grep '^FAIL' $(CHECKS)/scan/$*/chains.log \
		|| echo "FAIL scan chains of $*: see $(CHECKS)/scan/$*/chains.log"; exit 1; }
	@printf '%s\n' $(SIM_ZERO_DELAY) $(call sim_include,$(CHECKS)/scan/$*) $(scan_defines_$*) $(KIT_MODELS) \
		$(CHECKS)/scan/$*/cells.v tb/$(SRAM).sv $(scan_netlists_$*) tb/scan_shift_tb.sv > $(CHECKS)/scan/$*/files.f
	@$(call judged,$(call simulate,$(CHECKS)/scan/$*/files.f,scan_shift_tb,$(SEED),$(CHECKS)/scan/$*/shift.log),\
		$(CHECKS)/scan/$*/shift.log,scan shift of $*,^scan shift: all)

check-scan: check-scan-grf_eu check-scan-grf_top

# X AFTER RESET
# The RTL of each level with the SRAM and clock gate models, reset with every input idle. Make XPROP_EU_RTL or
# XPROP_TOP_RTL name other sources to try a bad design.
XPROP_EU_RTL ?= $(EU_RTL)
XPROP_TOP_RTL ?= $(TOP_RTL)

check-xprop-%:
	@mkdir -p $(CHECKS)/xprop/$*
	@printf '%s\n' tb/$(SRAM).sv tb/cells/ICGx1_ASAP7_75t_L.sv $(XPROP_$(if $(filter grf_top,$*),TOP,EU)_RTL) \
		tb/$*_xprop_tb.sv > $(CHECKS)/xprop/$*/files.f
	@$(call judged,$(call simulate,$(CHECKS)/xprop/$*/files.f,$*_xprop_tb,$(SEED),$(CHECKS)/xprop/$*/reset.log),\
		$(CHECKS)/xprop/$*/reset.log,reset X check of $*,^reset X check: all)

check-xprop: check-xprop-grf_eu check-xprop-grf_top

# TARGETS
# The SLVT share, the partition's starting utilization, the channels between partitions and the cell count,
# from the saved layouts and the slow Liberty. Make TARGETS_TOP_DEF name a copy to try a bad placement.
TARGETS_STAGE ?= 3_place
TARGETS_EU_FLOORPLAN ?= build/grf_eu/2_floorplan.def
TARGETS_EU_DEF ?= build/grf_eu/$(TARGETS_STAGE).def
TARGETS_TOP_DEF ?= build/grf_top/$(TARGETS_STAGE).def
TARGETS_EU_LEF ?= $(EU)/abstract/grf_eu.lef
TARGETS_UTILIZATION_PCT ?= 54
TARGETS_EU_STARTING_CELLS ?=
TARGET_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*LVT_SS_nldm_2*.lib*)

check-block-targets:
	@$(PYTHON) scripts/check_targets.py --eu-floorplan $(TARGETS_EU_FLOORPLAN) --eu-placed $(TARGETS_EU_DEF) \
		--top-placed $(TARGETS_TOP_DEF) --eu-lef $(TARGETS_EU_LEF) --macro-lef $(SRAM_LEF) \
		--utilization-pct $(TARGETS_UTILIZATION_PCT) \
		$(addprefix --eu-starting-cells ,$(TARGETS_EU_STARTING_CELLS)) \
		$(addprefix --liberty ,$(TARGET_LIBS))

# Clock skew and insertion delay of core_clk across both levels, from the latest stage of each that has a
# clock tree: the top is balanced against the partition's views, which come from its final stage. The
# specification asks the top to balance its trunk against the partition's insertion delay but gives no figure,
# so each partition's mean arrival is held within 30 ps of the top flops' mean, the spread that sign-off
# allows the registers of port paths about their own mean.
CHECK_BUILD ?= build
clock_stage = $(notdir $(basename $(lastword $(wildcard $(foreach stage,4_cts 5_route 6_final 7_eco,$(CHECK_BUILD)/$(1)/$(stage).odb)))))
CLOCK_EU_STAGE ?= $(call clock_stage,grf_eu)
CLOCK_TOP_STAGE ?= $(call clock_stage,grf_top)
CLOCK_BALANCE_LIMIT_PS ?= 30

check-clock:
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock/grf_eu.txt
	@export EU_STAGE=$(CLOCK_EU_STAGE) TOP_STAGE=$(CLOCK_TOP_STAGE) BALANCE_LIMIT_PS=$(CLOCK_BALANCE_LIMIT_PS) \
		BUILD=$(CHECK_BUILD) CLOCK_OUT=$(CHECKS)/clock; \
	$(call judged,LEVEL=grf_eu $(call layout,scripts/check_clock_tree.tcl,$(CHECKS)/clock/grf_eu.log),\
		$(CHECKS)/clock/grf_eu.log,clock insertion delay of grf_eu,^clock: grf_eu); \
	$(call judged,LEVEL=grf_top $(call layout,scripts/check_clock_tree.tcl,$(CHECKS)/clock/grf_top.log),\
		$(CHECKS)/clock/grf_top.log,clock skew and insertion delay across both levels,^PASS clock balance)

check-targets:
	@status=0; $(MAKE) -s check-block-targets || status=1; $(MAKE) -s check-clock || status=1; exit $$status

# PROOFS
# A mutant that no test can catch is answered by a proof that its change never shows: an induction over the
# issue stage, clock gates modelled as latches, from the first reset on and with scan_en low. An induction
# that does not close within the steps fails. Make PROOF_COLLAPSE name another property file to try a false one.
PROOF_COLLAPSE ?= tests/proofs/grf_eu_issue_collapse.sv
PROOF_COLLAPSE_RTL = rtl/grf_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.sv rtl/grf_clock_gate.sv rtl/grf_eu_span.sv \
	rtl/grf_eu_pass_window.sv rtl/grf_eu_issue.sv

check-proofs:
	@mkdir -p $(CHECKS)/proofs
	@if $(call prove_by_induction,$(PROOF_COLLAPSE_RTL),grf_eu_issue,$(PROOF_COLLAPSE),$(CHECKS)/proofs/collapse.log); \
	then echo "PASS collapse proof: no pass after the first collapses ($(PROOF_COLLAPSE))"; \
	else echo "FAIL collapse proof: not proved, see $(CHECKS)/proofs/collapse.log"; exit 1; fi

# ALL
checks:
	@status=0; for check in check-scan check-xprop check-proofs check-targets; do $(MAKE) -s $$check || status=1; done; \
	exit $$status

# SECOND REVISION
# The same checks of layout on the revision's builds, at its 57% starting utilization. The RTL checks
# (reset, proof) are the base's, since the revision keeps its netlist. The starting utilization counts the
# base's synthesized cells (its floorplan) in the revision's core, as the revision's floorplan sizes its
# height: the revision starts from the base's ECO netlist, whose repair and tree cells added 236 um2.
REV2_CHECK_SETTINGS = CHECK_BUILD=build/rev2 CHECKS=build/checks/rev2 \
	SCAN_EU_NETLIST=build/rev2/grf_eu/7_eco.v SCAN_TOP_NETLIST=build/rev2/grf_top/7_eco.v \
	TARGETS_EU_FLOORPLAN=build/rev2/grf_eu/2_floorplan.def TARGETS_EU_DEF=build/rev2/grf_eu/3_place.def \
	TARGETS_TOP_DEF=build/rev2/grf_top/3_place.def TARGETS_EU_LEF=build/rev2/grf_eu/abstract/grf_eu.lef \
	TARGETS_UTILIZATION_PCT=57 TARGETS_EU_STARTING_CELLS=build/grf_eu/2_floorplan.def

rev2-checks:
	@status=0; for check in check-scan check-block-targets check-clock; do \
		$(MAKE) -s $$check $(REV2_CHECK_SETTINGS) || status=1; done; exit $$status

.PHONY: check-scan check-xprop check-proofs check-block-targets check-clock check-targets checks rev2-checks

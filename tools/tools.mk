# Tools of each step. The rest of the build names only these variables and functions.

THREADS ?= 4

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,LIBS,FILES,PARAMETERS,BLACKBOXES,DONT_USE)
SYNTH = gatesyn
synthesize = $(SYNTH) --run-record $(2)/synth_run.json tools/synth.tcl top $(1) out $(2) sdc $(3) \
	libs "$(4)" files "$(5)" parameters "$(6)" blackboxes "$(7)" dont_use "$(8)" threads $(THREADS) \
	> $(2)/synth.log 2>&1

# Cell counts of a netlist, by cell and in all.
# $(call count_cells,TOP,LIBS,NETLIST,OUT)
count_cells = $(SYNTH) counts $(addprefix --lib ,$(2)) --top $(1) -o $(4) $(3)

# PLACE AND ROUTE
# $(call layout,SCRIPT,LOG) runs an OpenROAD Tcl script from the project's root, on eight threads.
# laypnr's placement, repair and routing come out differently at another thread count, so every build, check
# and fix attempt lays out on the same eight: the count is fixed here, and a value given on make's command
# line or in the environment is overridden.
PNR = laypnr
override PNR_THREADS := 8
layout = $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# PICTURES
# $(call picture,SCRIPT) runs an OpenROAD Tcl script in the open openroad, which draws.
OPENROAD = openroad
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -gui $(1)

# EXTRACTION AND CORNER TIMING
# $(call open_layout,SCRIPT,LOG) runs an OpenROAD Tcl script in the open openroad, which extracts and times
# a stage as sign-off does. On the same layout laypnr's extract_parasitics read the res_data inputs of the
# partition 3.6 ps slower than sign-off, and the SDC helper's at_mean_arrival, which falls back to public
# commands in laypnr, picked another reference register for the port delays (opnd_valid -8.3 ps against
# +0.2 ps on sign-off's parasitics). openroad gave sign-off's figures to the tenth of a ps.
open_layout = $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1
# Six corner timing sessions run side by side, on two threads each.
open_layout_threads = $(OPENROAD) -exit -no_splash -threads 2 $(1) > $(2) 2>&1

# OPEN TIMER
# $(call open_timer,SCRIPT,LOG) runs a Tcl script in OpenSTA's own shell, the timing engine of sign-off, on two
# threads. Flat timing of the whole block runs there: on the same top layout and reference register, laypnr
# read setup at an output against the port reference register's early clock arrival (scan_out[8] at -1.6 ps)
# where sign-off's timer reads its late one (+69.3 ps).
STA = sta
open_timer = $(STA) -no_splash -exit -threads 2 $(1) > $(2) 2>&1

# STREAM
# $(call stream,TOP,DEF,LEFS,GDS,EMPTY_CELLS,OUT,LOG) merges a DEF with the layouts of its cells in KLayout,
# through the open flow's merge script and the platform's layer map. The technology file is made beside the
# DEF, because KLayout takes its LEF paths from the DEF's folder and drops the vias of a LEF it can't find.
KLAYOUT = klayout
PYTHON ?= python3
stream = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(basename $(6)).lyt --lef-files $(3) --reference-dir $(dir $(2)) \
	&& GDS_ALLOW_EMPTY='$(5)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" \
	-rd seal_file= -rd layer_map= -rd tech_file=$(basename $(6)).lyt -rd out_file=$(6) \
	-r $(FLOW_HOME)/util/def2stream.py > $(7) 2>&1 \
	&& $(PYTHON) scripts/gds_without_dates.py $(6) $(6).undated >> $(7) 2>&1 && mv $(6).undated $(6)

# SIMULATION AND EQUIVALENCE
SIM = poppy
EQUIV = eqcheck
PROVER = yosys

# $(call simulate,FILE_LIST,TOP,SEED,LOG) compiles and runs a four-state simulation.
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) > $(4) 2>&1
# Options of a file list: gate netlists run with zero delays, include folders, defines.
SIM_ZERO_DELAY = -nospecify
sim_include = +incdir+$(1)
sim_define = +define+$(1)

# Versions, for the record of each build.
tool_versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version
	@$(OPENROAD) -version
	@$(KLAYOUT) -v
	@$(PROVER) -V

.PHONY: tool_versions

include tools/eqcheck.mk

# PROOFS
# $(call prove_by_induction,DESIGN_FILES,TOP,PROPERTY_FILES,LOG) proves the properties of a design by temporal
# induction in Yosys, clock gates as latches, and succeeds only when the induction closes within 12 steps.
prove_by_induction = $(PROVER) -q -l $(4) -p 'read_slang --top $(2) -Irtl $(1) $(3); proc; flatten; opt -fast; \
	clk2fflogic; opt_clean; sat -tempinduct -prove-asserts -set-assumes -maxsteps 12 -seq 1 -verify' > /dev/null 2>&1 \
	&& grep -q 'Induction step proven: SUCCESS' $(4)

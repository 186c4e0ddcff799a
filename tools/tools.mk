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
# $(call layout,SCRIPT,LOG) runs an OpenROAD Tcl script from the project's root.
PNR = laypnr
layout = $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# PICTURES
# $(call picture,SCRIPT) runs an OpenROAD Tcl script in the open openroad, which draws.
OPENROAD = openroad
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -gui $(1)

# SIMULATION AND EQUIVALENCE
SIM = poppy
EQUIV = eqcheck

# Versions, for the record of each build.
tool_versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version
	@$(OPENROAD) -version

.PHONY: tool_versions

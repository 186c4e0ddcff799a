# EQUIVALENCE
# make grf_eu-equivalence proves the last layout netlist of a level equal to its RTL. STAGE=4_cts on the command
# line names another stage, EQCHECK_NETLIST=FILE another netlist.
EQCHECK = build/eqcheck
EQCHECK_STAGES = 3_place 4_cts 5_route 6_final 7_eco
EQCHECK_THREADS = 4
EQCHECK_BUDGET_S = 1800

EQCHECK_CLOCKS_grf_eu = core_clk
EQCHECK_CLOCKS_grf_top = core_clk fab_clk csr_clk
EQCHECK_BOXES_grf_top = grf_eu
EQCHECK_LIBS_grf_eu = $(EU_LIBS)
EQCHECK_LIBS_grf_top = $(TOP_LIBS)
EQCHECK_RTL_grf_eu = $(EU_RTL)
EQCHECK_RTL_grf_top = $(TOP_RTL)

# The scan chains exist only in the layout, and the RTL ties the scan outputs to zero. The outputs therefore
# come off the reference and off a copy of the netlist, and the job holds scan_en low.
EQCHECK_REMOVED_PORTS = scan_out

eqcheck_last_stage = $(or $(lastword $(foreach stage,$(EQCHECK_STAGES),\
	$(if $(wildcard build/$(1)/$(stage).odb),$(stage)))),$(firstword $(EQCHECK_STAGES)))
eqcheck_stage = $(if $(filter command line,$(origin STAGE)),$(STAGE),$(call eqcheck_last_stage,$(1)))
eqcheck_netlist = $(or $(EQCHECK_NETLIST),build/$(1)/$(call eqcheck_stage,$(1)).v)

eqcheck_comma := ,
eqcheck_list = $(subst ' ','$(eqcheck_comma) ',$(patsubst %,'%',$(1)))

# The netlist copy keeps a removed port as an internal wire, so its drivers stay legal Verilog.
define eqcheck_drop_ports
BEGIN { split(ports, names, " "); for (i in names) drop[names[i]] = 1 }
!body && /^module / { head = 1 }
head {
    name = $$0
    sub(/^module [^ ]+ \(/, "", name)
    gsub(/[ ,);]/, "", name)
    last = /\);/
    if (!(name in drop)) {
        if (held != "") print held
        held = $$0
    } else if (last) {
        sub(/,$$/, ");", held)
    }
    if (last) { print held; head = 0; body = 1 }
    next
}
body && $$1 == "output" { name = $$NF; sub(/;$$/, "", name); if (name in drop) sub(/output/, "wire") }
{ print }
endef
export eqcheck_drop_ports

$(foreach level,grf_eu grf_top,\
	$(eval $(level)-equivalence: build/$(level)/$(call eqcheck_stage,$(level)).odb tools/eqcheck_job.yaml))

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
%-equivalence:
	rm -rf $(EQCHECK)/$*
	mkdir -p $(EQCHECK)/$*/inputs

	$(SYNTH) ref --top $* $(addprefix --lib ,$(EQCHECK_LIBS_$*)) $(addprefix --blackbox ,$(EQCHECK_BOXES_$*)) \
		$(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --threads $(EQCHECK_THREADS) \
		--findings $(EQCHECK)/$*/inputs/ref.findings -o $(EQCHECK)/$*/inputs/ref.v $(EQCHECK_RTL_$*) \
		> $(EQCHECK)/$*/ref.log 2>&1

	awk -v ports='$(EQCHECK_REMOVED_PORTS)' "$$eqcheck_drop_ports" $(call eqcheck_netlist,$*) \
		> $(EQCHECK)/$*/inputs/net.v
	for port in $(EQCHECK_REMOVED_PORTS); do \
		grep -Eq "^ *wire (\[[0-9]+:[0-9]+\] )?$$port;" $(EQCHECK)/$*/inputs/net.v \
			|| { echo "eqcheck: $$port is not an output of $(call eqcheck_netlist,$*)"; exit 1; }; \
	done

	sed -e "s|@TOP@|$*|" \
		-e "s|@LIBERTY@|$(call eqcheck_list,$(EQCHECK_LIBS_$*))|" \
		-e "s|@CLOCKS@|$(call eqcheck_list,$(EQCHECK_CLOCKS_$*))|" \
		-e "s|@CONTROL_RULE@|$(if $(word 2,$(EQCHECK_CLOCKS_$*)),off,on)|" \
		-e "s|@HINTS@|$(realpath build/$*/synth/stages)|" \
		-e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
		tools/eqcheck_job.yaml > $(EQCHECK)/$*/job.yaml

	(cd "$$(realpath $(EQCHECK)/$*)" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
		grep -h "Verdict:" $(EQCHECK)/$*/run.log; exit $$status

# REVISION 2 EQUIVALENCE
# make rev2-grf_eu-equivalence proves the second revision's final netlist equal to the base's frozen netlist,
# both as laid out. Registers are paired by name and scan_en stays free, so the scan chains must match as
# well. Fill, decap and tap cells have no Liberty and are dropped on both sides; the top's partitions are
# boxes, compared at their pins by the revision's slow model.
REV2_EQCHECK = build/rev2/eqcheck
REV2_EQCHECK_LIBS_grf_eu = $(EU_LIBS)
REV2_EQCHECK_LIBS_grf_top = $(TOP_LIBS) $(REV2_EU)/abstract/grf_eu_SS.lib
REV2_EQCHECK_GOLDEN_grf_eu = $(REV2_EU_BASE).v
REV2_EQCHECK_GOLDEN_grf_top = $(REV2_TOP_BASE).v

rev2-grf_eu-equivalence: $(REV2_EU)/7_eco.v
rev2-grf_top-equivalence: $(REV2_TOP)/7_eco.v $(REV2_EU)/abstract/grf_eu_SS.lib

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
rev2-%-equivalence:
	rm -rf $(REV2_EQCHECK)/$*
	mkdir -p $(REV2_EQCHECK)/$*/inputs
	cp $(REV2_EQCHECK_GOLDEN_$*) $(REV2_EQCHECK)/$*/inputs/base.v
	cp build/rev2/$*/7_eco.v $(REV2_EQCHECK)/$*/inputs/rev2.v
	sed -e "s|@TOP@|$*|" \
		-e "s|@LIBERTY@|$(call eqcheck_list,$(realpath $(REV2_EQCHECK_LIBS_$*)))|" \
		-e "s|@CLOCKS@|$(call eqcheck_list,$(EQCHECK_CLOCKS_$*))|" \
		-e "s|@CONTROL_RULE@|$(if $(word 2,$(EQCHECK_CLOCKS_$*)),off,on)|" \
		-e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		-e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
		tools/rev2_eqcheck_job.yaml > $(REV2_EQCHECK)/$*/job.yaml
	(cd "$$(realpath $(REV2_EQCHECK)/$*)" && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
		grep -h "Verdict:" $(REV2_EQCHECK)/$*/run.log; exit $$status

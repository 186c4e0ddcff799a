# SIGN-OFF
# make signoff builds both levels of both revisions from the sources to GDS, ECO stages included, runs the
# whole sign-off at each partition and then at its top (whose check of levels reads the partition's run),
# then the project's own checks, flat timing, the revision's equivalence to the base and the pin
# comparison. Each step runs even when one before it failed, and the target fails when any did. A whole run
# of an ASAP7 level takes about 30 GB, so no two runs overlap.
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4

signoff:
	@status=0; \
	$(MAKE) grf_eu-final grf_eu-views grf_top-final || status=1; \
	$(MAKE) rev2-grf_eu-final rev2-grf_eu-views rev2-grf_top-final || status=1; \
	for config in grf_eu grf_top grf_eu_rev2 grf_top_rev2; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) -s checks SCAN_STAGE=7_eco || status=1; \
	$(MAKE) -s rev2-checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) rev2-flat-timing || status=1; \
	$(MAKE) rev2-grf_eu-equivalence rev2-grf_top-equivalence || status=1; \
	$(MAKE) -s pins-compare || status=1; \
	exit $$status

.PHONY: signoff

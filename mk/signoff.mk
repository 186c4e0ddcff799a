# SIGN-OFF
# make signoff builds both levels from the sources to GDS, runs the whole sign-off at the partition and then
# at the top (whose check of levels reads the partition's run), then the project's own checks and flat
# timing. Each step runs even when one before it failed, and the target fails when any did. A whole run of
# an ASAP7 level takes about 30 GB, so the two runs never overlap.
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4

signoff:
	@status=0; \
	$(MAKE) grf_eu-final grf_eu-views grf_top-final || status=1; \
	for level in grf_eu grf_top; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) -s checks SCAN_STAGE=7_eco || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

.PHONY: signoff

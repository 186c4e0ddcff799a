# SIGN-OFF
# One chain for each revision, each one command from an empty build folder.
#
# make signoff builds the base from the sources to GDS (ECO stages included) and the partition's views, then
# runs the partition's whole sign-off beside the top's layout build (which needs only the partition's views),
# then the top's whole run (whose check of levels reads the partition's report, so it starts after it), then
# the project's own checks, the result check of each level and flat timing.
#
# make signoff-rev2 builds the base layouts that the revision starts from, then the revision's levels in the
# same order, their whole runs, rev2-checks, the revision's flat timing, its equivalence to the base, the
# pin comparison and the comparison of both top configurations' bumps with their rule.
#
# Four whole runs of about 30 GB each cannot overlap on a 47 GB machine and add up to about nine hours, so
# one chain over both revisions would not end within a working session; each chain ends within about five
# hours. Every step runs even when one before it failed, and the target fails when any did. Each step's
# start, duration and exit code go to build/signoff/<chain>_steps.log.
SIGNOFF_OUT = build/signoff
# Jobs of the partition's whole run (beside a layout build of PNR_THREADS threads) and of the top's (alone).
SIGNOFF_EU_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 10
SIGNOFF_RECORD ?= --record
# Both chains may run side by side on one machine when SIGNOFF_LOCK names one lock file for both: the steps
# that take most memory (a top's whole run, about 33 GB at its peak, and flat timing, two sessions of about
# 12 GB) then hold the lock alone and run one at a time. A partition's whole run (about 10 GB) holds it
# shared, so that both partitions' runs may overlap but neither overlaps a heavy step: a top's run beside
# the other chain's partition run and a layout build came to 49 GB and was stopped by the kernel. Layout
# builds (about 6 GB) take no lock.
SIGNOFF_LOCK ?=
heavy = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK) )
shared = $(if $(SIGNOFF_LOCK),flock --shared $(SIGNOFF_LOCK) )

# $(call chain_step,LOG,NAME,COMMAND) runs COMMAND, logs its duration and exit code, and clears status on failure.
define chain_step
start=$$(date +%s); echo "step $(2) start $$(date -u +%FT%TZ)" >> $(1); \
rc=0; $(3) || rc=$$?; \
echo "step $(2) rc $$rc minutes $$(( ($$(date +%s) - start + 30) / 60 ))" >> $(1); \
[ $$rc -eq 0 ] || status=1
endef

BASE_STEPS = $(SIGNOFF_OUT)/base_steps.log

signoff:
	@mkdir -p $(SIGNOFF_OUT); echo "chain base commit $$(git rev-parse --short HEAD 2>/dev/null)" > $(BASE_STEPS); \
	status=0; \
	$(call chain_step,$(BASE_STEPS),grf_eu-layout,$(MAKE) grf_eu-final grf_eu-views grf_eu-result); \
	( $(call chain_step,$(BASE_STEPS),grf_eu-signoff,\
		$(shared)signoff run signoff/grf_eu.toml -j $(SIGNOFF_EU_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/grf_eu); \
		exit $$status ) & eu_run=$$!; \
	$(call chain_step,$(BASE_STEPS),grf_top-layout,$(MAKE) grf_top-final grf_top-result); \
	wait $$eu_run || status=1; \
	$(call chain_step,$(BASE_STEPS),grf_top-signoff,\
		$(heavy)signoff run signoff/grf_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/grf_top); \
	$(call chain_step,$(BASE_STEPS),checks,$(MAKE) -s checks SCAN_STAGE=7_eco); \
	$(call chain_step,$(BASE_STEPS),check-pins-cases,$(MAKE) -s check-pins-cases); \
	$(call chain_step,$(BASE_STEPS),flat-timing,$(heavy)$(MAKE) flat-timing); \
	echo "chain base status $$status" >> $(BASE_STEPS); cat $(BASE_STEPS); \
	exit $$status

REV2_STEPS = $(SIGNOFF_OUT)/rev2_steps.log

signoff-rev2:
	@mkdir -p $(SIGNOFF_OUT); echo "chain rev2 commit $$(git rev-parse --short HEAD 2>/dev/null)" > $(REV2_STEPS); \
	status=0; \
	$(call chain_step,$(REV2_STEPS),base-layout,$(MAKE) grf_eu-final grf_eu-views grf_top-final); \
	$(call chain_step,$(REV2_STEPS),grf_eu_rev2-layout,$(MAKE) rev2-grf_eu-final rev2-grf_eu-views); \
	( $(call chain_step,$(REV2_STEPS),grf_eu_rev2-signoff,\
		$(shared)signoff run signoff/grf_eu_rev2.toml -j $(SIGNOFF_EU_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/grf_eu_rev2); \
		exit $$status ) & eu_run=$$!; \
	$(call chain_step,$(REV2_STEPS),grf_top_rev2-layout,$(MAKE) rev2-grf_top-final); \
	wait $$eu_run || status=1; \
	$(call chain_step,$(REV2_STEPS),grf_top_rev2-signoff,\
		$(heavy)signoff run signoff/grf_top_rev2.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/grf_top_rev2); \
	$(call chain_step,$(REV2_STEPS),rev2-checks,$(MAKE) -s rev2-checks); \
	$(call chain_step,$(REV2_STEPS),rev2-flat-timing,$(heavy)$(MAKE) rev2-flat-timing); \
	$(call chain_step,$(REV2_STEPS),rev2-equivalence,$(MAKE) rev2-grf_eu-equivalence rev2-grf_top-equivalence); \
	$(call chain_step,$(REV2_STEPS),pins-compare,$(MAKE) -s pins-compare); \
	$(call chain_step,$(REV2_STEPS),check-bumps,$(MAKE) -s check-bumps); \
	echo "chain rev2 status $$status" >> $(REV2_STEPS); cat $(REV2_STEPS); \
	exit $$status

.PHONY: signoff signoff-rev2

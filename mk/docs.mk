# PICTURES FOR THE DOCUMENTS
# make doc-pictures STAGE=6_final draws each level at that stage and scales it for the README.
PICTURE_WIDTH_grf_eu = 500
PICTURE_WIDTH_grf_top = 900

doc/pictures/%_$(STAGE).png: build/%/$(STAGE).png
	SOURCE=$< TARGET=$@ WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scale_picture.py

build/%/$(STAGE).png: build/%/$(STAGE).odb
	$(MAKE) $*-picture STAGE=$(STAGE)

doc-pictures: doc/pictures/grf_eu_$(STAGE).png doc/pictures/grf_top_$(STAGE).png

.PHONY: doc-pictures

# BUMPS
# make bumps writes the bump points of the top's sign-off configurations from the M9 straps of the top's
# floorplans (scripts/bumps.py; the rule is in the specification, Floorplan and clocking, Power). Both
# revisions share one list, held inside the straps of the second revision's shorter top. make check-bumps
# compares both configurations with the rule and fails where they differ.
BUMPS_DEF = build/grf_top/2_floorplan.def
REV2_BUMPS_DEF = build/rev2/grf_top/2_floorplan.def

bumps:
	$(PYTHON) scripts/bumps.py $(BUMPS_DEF) signoff/grf_top.toml $(REV2_BUMPS_DEF)
	$(PYTHON) scripts/bumps.py $(BUMPS_DEF) signoff/grf_top_rev2.toml $(REV2_BUMPS_DEF)

check-bumps:
	@status=0; \
	$(PYTHON) scripts/bumps.py --check $(BUMPS_DEF) signoff/grf_top.toml $(REV2_BUMPS_DEF) || status=1; \
	$(PYTHON) scripts/bumps.py --check $(BUMPS_DEF) signoff/grf_top_rev2.toml $(REV2_BUMPS_DEF) || status=1; \
	exit $$status

.PHONY: bumps check-bumps

# PICTURES FOR THE DOCUMENTS
# make doc-pictures STAGE=6_final draws each level at that stage and scales it for the README.
PICTURE_WIDTH_grf_eu = 400
PICTURE_WIDTH_grf_top = 900

doc/pictures/%_$(STAGE).png: build/%/$(STAGE).png
	SOURCE=$< TARGET=$@ WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scale_picture.py

build/%/$(STAGE).png: build/%/$(STAGE).odb
	$(MAKE) $*-picture STAGE=$(STAGE)

doc-pictures: doc/pictures/grf_eu_$(STAGE).png doc/pictures/grf_top_$(STAGE).png

.PHONY: doc-pictures

# PICTURES FOR THE DOCUMENTS
# make doc-pictures STAGE=3_place draws each level at that stage and scales it for the README.
doc/pictures/%_$(STAGE).png: build/%/$(STAGE).png
	SOURCE=$< TARGET=$@ WIDTH=400 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scale_picture.py

build/%/$(STAGE).png: build/%/$(STAGE).odb
	$(MAKE) $*-picture STAGE=$(STAGE)

doc-pictures: doc/pictures/grf_eu_$(STAGE).png

.PHONY: doc-pictures

# Layout pictures of the routed levels

$(DCR_ROOT)/runs/dcr_slice_route.png: $(SLICE_BUILD)/6_final.odb $(SLICE_SCRIPTS)/save_image.tcl
	cd $(SLICE_BUILD) && SLICE_INPUT=$< SLICE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash -threads $(OPENROAD_THREADS) $(SLICE_SCRIPTS)/save_image.tcl

$(DCR_ROOT)/runs/dcr_top_route.png: $(TOP_BUILD)/6_final.odb $(TOP_SCRIPTS)/save_image.tcl
	cd $(TOP_BUILD) && TOP_INPUT=$< TOP_IMAGE=$@ TOP_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) -no_splash $(TOP_SCRIPTS)/save_image.tcl

.PHONY: images
images: $(DCR_ROOT)/runs/dcr_slice_route.png $(DCR_ROOT)/runs/dcr_top_route.png

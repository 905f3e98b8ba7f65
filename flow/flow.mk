# Slice implementation rules

DCR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD := $(DCR_ROOT)/build/dcr_slice
SLICE_ORFS  := $(SLICE_BUILD)/orfs
SLICE_STAMP := $(SLICE_BUILD)/stamps
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
OPENROAD    ?= openroad
OPENROAD_THREADS = 8

SLICE_CONFIG  := $(DCR_ROOT)/flow/dcr_slice/config.mk
SLICE_SCRIPTS := $(DCR_ROOT)/flow/scripts
SLICE_RTL      = $(sort $(wildcard $(DCR_ROOT)/rtl/slice/*.sv)) $(sort $(wildcard $(DCR_ROOT)/rtl/common/*.sv))

export DCR_ROOT SLICE_BUILD
export SLICE_SDC      := $(DCR_ROOT)/constraints/dcr_slice.sdc
export SLICE_NETLIST  := $(SLICE_ORFS)/results/1_2_yosys.v
export SLICE_PLATFORM := $(SLICE_BUILD)/platform.tcl

# Keep yosys off DFFHQx4, which has no scan twin. The platform assigns DONT_USE_CELLS
# itself, so the whole list goes on make's command line.
export SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_ORFS) \
	RESULTS_DIR=$(SLICE_ORFS)/results \
	LOG_DIR=$(SLICE_ORFS)/logs \
	REPORTS_DIR=$(SLICE_ORFS)/reports \
	OBJECTS_DIR=$(SLICE_ORFS)/objects \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	NUM_CORES=$(OPENROAD_THREADS)

# Kit and flow settings for the OpenROAD stages, as ORFS reads them from the slice
# configuration. The configuration is not included here, so that its exports stay
# out of every other flow that the project Makefile runs.
SLICE_PLATFORM_VARS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS \
	WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES PLATFORM_TCL SET_RC_TCL MAKE_TRACKS \
	TAP_CELL_NAME TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT PLACE_SITE DESIGN_NAME \
	CORE_UTILIZATION MACRO_CHANNEL MACRO_HALO NOTCH_DEPTH NOTCH_HEIGHT NOTCH_CENTRE_SHIFT SLICE_DIE_MARGIN \
	IO_PLACER_H IO_PLACER_V PDN_PIN_LAYER PLACE_DENSITY SETUP_SLACK_MARGIN TAP_DISTANCE \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

# Content stamps: a stamp is rewritten only when the md5 of its inputs or the cell
# list changes, so a new file date alone redoes no stage.
define slice_stamp
$(SLICE_STAMP)/$(1).md5: $(2) FORCE | $(SLICE_STAMP)
	@{ md5sum $(2); echo 'dont_use $(SLICE_DONT_USE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "-- $(1): inputs changed"; fi
endef

slice_stage_inputs = $(SLICE_CONFIG) $(SLICE_SCRIPTS)/setup.tcl $(SLICE_SCRIPTS)/$(1).tcl $(2)

# One OpenROAD stage: name, script, inputs (the first is the database it reads)
define slice_stage
$(eval $(call slice_stamp,$(1),$(call slice_stage_inputs,$(2),$(3))))
$(SLICE_BUILD)/$(1).odb: $(SLICE_STAMP)/$(1).md5 | $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "== $(1): $(2).tcl"
	cd $(SLICE_BUILD) && SLICE_INPUT=$(firstword $(3)) SLICE_OUTPUT=$$@ \
		$(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) -log logs/$(1).log \
		$(SLICE_SCRIPTS)/$(2).tcl > logs/$(1).out 2>&1 || (tail -20 logs/$(1).out; rm -f $$@; false)
	@grep -h "^-- " $(SLICE_BUILD)/logs/$(1).log || true
endef

# Synthesis
$(eval $(call slice_stamp,synth,$(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC)))

$(SLICE_NETLIST): $(SLICE_STAMP)/synth.md5
	@echo "== synthesis: $(words $(SLICE_RTL)) RTL files"
	rm -rf $(SLICE_ORFS)
	TMPDIR=/tmp $(SLICE_ORFS_MAKE) synth > /dev/null 2>&1 || (tail -30 $(SLICE_ORFS)/logs/1_2_yosys.log; false)
	@grep -E "cells$$|Chip area" $(SLICE_ORFS)/reports/synth_stat.txt | tail -2

$(eval $(call slice_stamp,settings,$(SLICE_CONFIG)))

$(SLICE_PLATFORM): $(SLICE_STAMP)/settings.md5
	$(SLICE_ORFS_MAKE) -s $(addprefix print-,$(SLICE_PLATFORM_VARS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@
	@test $$(wc -l < $@) -eq $(words $(SLICE_PLATFORM_VARS))

# Kit settings of the last stages
SLICE_FINISH_VARS = FILL_CELLS RCX_RULES GDS_FILES KLAYOUT_TECH_FILE
export SLICE_FINISH := $(SLICE_BUILD)/finish.tcl

$(SLICE_FINISH): $(SLICE_STAMP)/settings.md5
	$(SLICE_ORFS_MAKE) -s $(addprefix print-,$(SLICE_FINISH_VARS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@
	@test $$(wc -l < $@) -eq $(words $(SLICE_FINISH_VARS))

# OpenROAD stages
$(eval $(call slice_stage,1_synth,read_netlist,$(SLICE_NETLIST) $(SLICE_PLATFORM)))
$(eval $(call slice_stage,2_1_scan,scan_swap,$(SLICE_BUILD)/1_synth.odb $(SLICE_SCRIPTS)/scan_swap_cells.tcl))
$(eval $(call slice_stage,2_2_floorplan,floorplan,$(SLICE_BUILD)/2_1_scan.odb))
$(eval $(call slice_stage,2_3_macros,macro_place,$(SLICE_BUILD)/2_2_floorplan.odb))
$(eval $(call slice_stage,2_4_pins,pin_place,$(SLICE_BUILD)/2_3_macros.odb))
$(eval $(call slice_stage,2_5_tapcells,tapcell,$(SLICE_BUILD)/2_4_pins.odb))
$(eval $(call slice_stage,2_floorplan,power_grid,$(SLICE_BUILD)/2_5_tapcells.odb))
$(eval $(call slice_stage,3_place,place,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC)))

$(eval $(call slice_stage,3_1_stitch,stitch,$(SLICE_BUILD)/3_place.odb $(SLICE_SCRIPTS)/scan_stitch_chains.tcl))
$(SLICE_BUILD)/reports/scan_chains.txt: $(SLICE_BUILD)/3_1_stitch.odb

$(eval $(call slice_stage,4_cts,cts,$(SLICE_BUILD)/3_1_stitch.odb $(SLICE_SDC) $(SLICE_SCRIPTS)/clock_gates.tcl))
$(eval $(call slice_stage,5_1_grt,grt,$(SLICE_BUILD)/4_cts.odb $(SLICE_SDC)))
$(eval $(call slice_stage,5_2_route,route,$(SLICE_BUILD)/5_1_grt.odb))
$(eval $(call slice_stage,5_3_vt,vt_swap,$(SLICE_BUILD)/5_2_route.odb $(SLICE_SDC) $(SLICE_FINISH)))
$(eval $(call slice_stage,5_4_eco,eco,$(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/5_3_vt.odb $(SLICE_SDC)))
$(SLICE_BUILD)/5_4_eco.odb: export SLICE_SWAPS = $(SLICE_BUILD)/5_3_vt.swaps
$(SLICE_BUILD)/5_4_eco.odb: export SLICE_SPEF = $(SLICE_BUILD)/5_3_vt.spef
$(eval $(call slice_stage,6_final,final,$(SLICE_BUILD)/5_4_eco.odb $(SLICE_SDC) $(SLICE_FINISH)))

# GDS: the DEF merged with the cell layouts by KLayout. Wires are read as joined paths,
# since KLayout otherwise drops the router's short end segments. The macros are abstracts with no
# layout, so their cells stay empty.
$(SLICE_BUILD)/klayout.lyt: $(SLICE_FINISH)
	. <(sed -n 's/^set ::env(\([A-Z_]*\)) {\(.*\)}$$/export \1="\2"/p' $(SLICE_PLATFORM) $(SLICE_FINISH)) && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE --output $@ \
		--lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(SLICE_BUILD)
	sed -i 's|<produce-routing>true</produce-routing>|&<joined-paths>true</joined-paths>|' $@
	grep -q '<joined-paths>true' $@

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/klayout.lyt
	@echo "== slice GDS"
	. <(sed -n 's/^set ::env(\([A-Z_]*\)) {\(.*\)}$$/export \1="\2"/p' $(SLICE_FINISH)) && \
	cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dcr_slice \
		-rd in_def=$(SLICE_BUILD)/6_final.def -rd in_files="$$GDS_FILES" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || (tail -20 logs/6_gds.log; rm -f $@; false)

# Checks at placement
$(eval $(call slice_stamp,3_check,$(SLICE_BUILD)/3_place.odb $(SLICE_SCRIPTS)/check_place.tcl $(SLICE_SCRIPTS)/setup.tcl $(SLICE_SDC)))

$(SLICE_BUILD)/reports/3_place.rpt: $(SLICE_STAMP)/3_check.md5
	@echo "== placement checks"
	cd $(SLICE_BUILD) && SLICE_INPUT=$(SLICE_BUILD)/3_place.odb SLICE_REPORT=$@ \
		$(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) -log logs/3_check.log \
		$(SLICE_SCRIPTS)/check_place.tcl > logs/3_check.out 2>&1 || (tail -30 logs/3_check.out; rm -f $@; false)
	@cat $@

slice_check_floorplan = cd $(SLICE_BUILD) && SLICE_INPUT=$(1) SLICE_SETTINGS=$(2) \
	$(OPENROAD) -exit -no_init -threads $(OPENROAD_THREADS) -no_splash $(SLICE_SCRIPTS)/check_floorplan.tcl

$(DCR_ROOT)/runs/dcr_slice_place.png: $(SLICE_BUILD)/3_place.odb $(SLICE_SCRIPTS)/save_image.tcl
	cd $(SLICE_BUILD) && SLICE_INPUT=$< SLICE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit -no_init -threads $(OPENROAD_THREADS) $(SLICE_SCRIPTS)/save_image.tcl

$(SLICE_STAMP) $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports:
	mkdir -p $@

# Targets
.PHONY: FORCE synth-slice floorplan-slice place-slice route-slice gds-slice check-floorplan-slice image-slice clean-slice
FORCE:

synth-slice: $(SLICE_NETLIST) $(SLICE_PLATFORM)

floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
	$(call slice_check_floorplan,$<,$(SLICE_CONFIG))

place-slice: $(SLICE_BUILD)/reports/3_place.rpt check-floorplan-slice

route-slice: $(SLICE_BUILD)/6_final.odb

gds-slice: $(SLICE_BUILD)/6_final.gds

check-floorplan-slice: $(SLICE_BUILD)/3_place.odb
	$(call slice_check_floorplan,$<,$(SLICE_CONFIG))

image-slice: $(DCR_ROOT)/runs/dcr_slice_place.png

clean-slice:
	rm -rf $(SLICE_BUILD)

# Top implementation rules

DCR_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
TOP_BUILD   := $(DCR_ROOT)/build/dcr_top
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_STAMP   := $(TOP_BUILD)/stamps
TOP_THREADS ?= 8

TOP_CONFIG  := $(DCR_ROOT)/flow/dcr_top/config.mk
TOP_SCRIPTS := $(DCR_ROOT)/flow/scripts/top
TOP_SDC     := $(DCR_ROOT)/constraints/dcr_top.sdc
TOP_RTL      = $(sort $(wildcard $(DCR_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(DCR_ROOT)/rtl/common/*.sv))
TOP_NETLIST := $(TOP_ORFS)/results/1_2_yosys.v

# Slice views: abstract and one timing model a corner
TOP_SLICE_VIEWS ?= $(DCR_ROOT)/build/dcr_slice
SLICE_VIEW_FILES = $(TOP_SLICE_VIEWS)/dcr_slice.lef $(TOP_SLICE_VIEWS)/dcr_slice_ss.lib $(TOP_SLICE_VIEWS)/dcr_slice_ff.lib

export TOP_SDC TOP_SLICE_VIEWS TOP_BUILD
export TOP_PLATFORM := $(TOP_BUILD)/platform.tcl

# Keep yosys off DFFHQx4, which has no scan twin. The platform assigns DONT_USE_CELLS
# itself, so the whole list goes on make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	PROJECT_ROOT=$(DCR_ROOT) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	WORK_HOME=$(TOP_ORFS) \
	RESULTS_DIR=$(TOP_ORFS)/results \
	LOG_DIR=$(TOP_ORFS)/logs \
	REPORTS_DIR=$(TOP_ORFS)/reports \
	OBJECTS_DIR=$(TOP_ORFS)/objects \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(TOP_THREADS)

TOP_PLATFORM_VARS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS \
	WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES PLATFORM_TCL SET_RC_TCL MAKE_TRACKS \
	TAP_CELL_NAME TIELO_CELL_AND_PORT PLACE_SITE DONT_USE_CELLS

TOP_OPENROAD = $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)

# Content stamps: a stamp is rewritten only when the md5 of its inputs changes
define top_stamp
$(TOP_STAMP)/$(1).md5: $(2) FORCE | $(TOP_STAMP)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "-- top $(1): inputs changed"; fi
endef

top_stage_inputs = $(TOP_CONFIG) $(DCR_ROOT)/flow/top.mk $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/$(1).tcl $(SLICE_VIEW_FILES) $(2)

# One OpenROAD stage: name, script, inputs (the first is the database it reads)
define top_stage
$(eval $(call top_stamp,$(1),$(call top_stage_inputs,$(2),$(3))))
$(TOP_BUILD)/$(1).odb: $(TOP_STAMP)/$(1).md5 | $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "== top $(1): $(2).tcl"
	cd $(TOP_BUILD) && TOP_INPUT=$(firstword $(3)) TOP_OUTPUT=$$@ \
		$(TOP_OPENROAD) -log logs/$(1).log $(TOP_SCRIPTS)/$(2).tcl > logs/$(1).out 2>&1 \
		|| (tail -20 logs/$(1).out; rm -f $$@; false)
	@grep -h "^-- " $(TOP_BUILD)/logs/$(1).log || true
endef

# Slice views, one session a corner: from the routed slice with its extracted parasitics,
# or from the placed one (SLICE_VIEW_SOURCE = 3_place) for a quick start
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEW_DB = $(DCR_ROOT)/build/dcr_slice/$(SLICE_VIEW_SOURCE).odb
SLICE_VIEW_INPUTS = $(SLICE_VIEW_DB) $(DCR_ROOT)/flow/scripts/views.tcl $(DCR_ROOT)/constraints/dcr_slice.sdc
$(eval $(call top_stamp,views,$(SLICE_VIEW_INPUTS)))

$(DCR_ROOT)/build/dcr_slice/dcr_slice_%.lib: $(TOP_STAMP)/views.md5
	@echo "== slice timing model, $* corner, from $(SLICE_VIEW_SOURCE)"
	cd $(DCR_ROOT)/build/dcr_slice && VIEW_CORNER=$* VIEW_INPUT=$(SLICE_VIEW_DB) \
		VIEW_PLATFORM=$(DCR_ROOT)/build/dcr_slice/platform.tcl VIEW_SDC=$(DCR_ROOT)/constraints/dcr_slice.sdc \
		$(TOP_OPENROAD) -log logs/views_$*.log $(DCR_ROOT)/flow/scripts/views.tcl > logs/views_$*.out 2>&1 \
		|| (tail -20 logs/views_$*.out; false)

$(DCR_ROOT)/build/dcr_slice/dcr_slice.lef $(DCR_ROOT)/build/dcr_slice/dcr_slice_ss.latency: $(DCR_ROOT)/build/dcr_slice/dcr_slice_ss.lib

# Synthesis
# The slice enters as a black box, so only its port list, in its RTL, can change the netlist.
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(DCR_ROOT)/rtl/slice/dcr_slice.sv $(DCR_ROOT)/flow/scripts/synth_registers.tcl))

$(TOP_NETLIST): $(TOP_STAMP)/synth.md5 | $(SLICE_VIEW_FILES)
	@echo "== top synthesis: $(words $(TOP_RTL)) RTL files, slice views from $(TOP_SLICE_VIEWS)"
	rm -rf $(TOP_ORFS)
	TMPDIR=/tmp $(TOP_ORFS_MAKE) synth > /dev/null 2>&1 || (tail -30 $(TOP_ORFS)/logs/1_2_yosys.log; false)
	@grep -E "cells$$|Chip area" $(TOP_ORFS)/reports/synth_stat.txt | tail -2

$(TOP_PLATFORM): $(TOP_NETLIST)
	$(TOP_ORFS_MAKE) -s $(addprefix print-,$(TOP_PLATFORM_VARS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@
	@test $$(wc -l < $@) -eq $(words $(TOP_PLATFORM_VARS))

# Kit settings of the last stages
TOP_FINISH_VARS = FILL_CELLS RCX_RULES GDS_FILES KLAYOUT_TECH_FILE
export TOP_FINISH := $(TOP_BUILD)/finish.tcl

$(TOP_FINISH): $(TOP_PLATFORM)
	$(TOP_ORFS_MAKE) -s $(addprefix print-,$(TOP_FINISH_VARS)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@
	@test $$(wc -l < $@) -eq $(words $(TOP_FINISH_VARS))

# OpenROAD stages
$(eval $(call top_stage,1_synth,read_netlist,$(TOP_NETLIST) $(TOP_PLATFORM)))
$(eval $(call top_stage,2_1_scan,scan_swap,$(TOP_BUILD)/1_synth.odb $(DCR_ROOT)/flow/scripts/scan_swap_cells.tcl))
$(eval $(call top_stage,2_2_floorplan,floorplan,$(TOP_BUILD)/2_1_scan.odb))
$(eval $(call top_stage,2_3_slices,slice_place,$(TOP_BUILD)/2_2_floorplan.odb))
$(eval $(call top_stage,2_4_keepout,keepout,$(TOP_BUILD)/2_3_slices.odb))
$(eval $(call top_stage,2_5_region,logic_region,$(TOP_BUILD)/2_4_keepout.odb))
$(eval $(call top_stage,2_6_tapcells,tapcell,$(TOP_BUILD)/2_5_region.odb))
$(eval $(call top_stage,2_7_power_grid,power_grid,$(TOP_BUILD)/2_6_tapcells.odb))
$(eval $(call top_stage,2_floorplan,pin_place,$(TOP_BUILD)/2_7_power_grid.odb))

# Link stage regions beside the pins, once dcr_top instantiates its link stages. The step
# stops when the netlist lacks a stage that the RTL has.
ifneq ($(shell grep -l dcr_pxi_stage $(DCR_ROOT)/rtl/top/dcr_top.sv 2>/dev/null),)
$(eval $(call top_stage,3_0_stages,link_stages,$(TOP_BUILD)/2_floorplan.odb))
TOP_PLACE_INPUT = $(TOP_BUILD)/3_0_stages.odb
else
TOP_PLACE_INPUT = $(TOP_BUILD)/2_floorplan.odb
endif
$(eval $(call top_stage,3_place,place,$(TOP_PLACE_INPUT) $(TOP_SDC)))

$(eval $(call top_stage,3_1_links,links,$(TOP_BUILD)/3_place.odb $(TOP_SDC)))
$(eval $(call top_stage,3_2_stitch,stitch,$(TOP_BUILD)/3_1_links.odb $(DCR_ROOT)/flow/scripts/scan_stitch_chains.tcl $(TOP_SLICE_VIEWS)/reports/scan_chains.txt))
$(eval $(call top_stage,4_cts,cts,$(TOP_BUILD)/3_2_stitch.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)/dcr_slice_ss.latency))
$(eval $(call top_stage,5_1_grt,grt,$(TOP_BUILD)/4_cts.odb $(TOP_SDC)))
$(eval $(call top_stage,5_2_route,route,$(TOP_BUILD)/5_1_grt.odb))
$(eval $(call top_stage,5_3_rc,rc,$(TOP_BUILD)/5_2_route.odb $(TOP_SDC) $(TOP_FINISH)))
$(eval $(call top_stage,5_4_eco,eco,$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_rc.odb $(TOP_SDC)))
$(TOP_BUILD)/5_4_eco.odb: export TOP_SPEF = $(TOP_BUILD)/5_3_rc.spef
$(eval $(call top_stage,6_0_final,final,$(TOP_BUILD)/5_4_eco.odb $(TOP_SDC) $(TOP_FINISH) $(TOP_SCRIPTS)/speed.tcl $(TOP_SCRIPTS)/write_final.tcl))
# A buffer beside each register clock pin that still reads over the slew limit, on the routed database
$(eval $(call top_stage,6_final,clock_mend,$(TOP_BUILD)/6_0_final.odb $(TOP_SDC) $(TOP_FINISH) $(TOP_SCRIPTS)/write_final.tcl))

# GDS: the DEF merged with the cell layouts and the routed slice's GDS, wires read as
# joined paths as for the slice
$(TOP_BUILD)/klayout.lyt: $(TOP_FINISH)
	. <(sed -n 's/^set ::env(\([A-Z_]*\)) {\(.*\)}$$/export \1="\2"/p' $(TOP_PLATFORM) $(TOP_FINISH)) && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE --output $@ \
		--lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(TOP_BUILD)
	sed -i 's|<produce-routing>true</produce-routing>|&<joined-paths>true</joined-paths>|' $@
	grep -q '<joined-paths>true' $@

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_VIEWS)/6_final.gds
	@echo "== top GDS"
	. <(sed -n 's/^set ::env(\([A-Z_]*\)) {\(.*\)}$$/export \1="\2"/p' $(TOP_FINISH)) && \
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dcr_top \
		-rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$$GDS_FILES $(TOP_SLICE_VIEWS)/6_final.gds" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1 || (tail -20 logs/6_gds.log; rm -f $@; false)

# Checks at placement
$(eval $(call top_stamp,3_check,$(TOP_BUILD)/3_place.odb $(TOP_SCRIPTS)/check_place.tcl $(TOP_SCRIPTS)/setup.tcl $(TOP_SDC)))

$(TOP_BUILD)/reports/3_place.rpt: $(TOP_STAMP)/3_check.md5
	@echo "== top placement checks"
	cd $(TOP_BUILD) && TOP_INPUT=$(TOP_BUILD)/3_place.odb TOP_REPORT=$@ \
		$(TOP_OPENROAD) -log logs/3_check.log $(TOP_SCRIPTS)/check_place.tcl > logs/3_check.out 2>&1 \
		|| (tail -30 logs/3_check.out; rm -f $@; false)
	@cat $@

top_check_floorplan = cd $(TOP_BUILD) && TOP_INPUT=$(1) \
	$(TOP_OPENROAD) -no_splash $(TOP_SCRIPTS)/check_floorplan_top.tcl

$(DCR_ROOT)/runs/dcr_top_place.png: $(TOP_BUILD)/3_place.odb $(TOP_SCRIPTS)/save_image.tcl
	cd $(TOP_BUILD) && TOP_INPUT=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) -no_splash $(TOP_SCRIPTS)/save_image.tcl

$(TOP_STAMP) $(TOP_BUILD)/logs $(TOP_BUILD)/reports:
	mkdir -p $@

# Targets
.PHONY: FORCE synth-top floorplan-top place-top route-top gds-top check-floorplan-top image-top slice-views clean-top
FORCE:

synth-top: $(TOP_PLATFORM)

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
	$(call top_check_floorplan,$<)

place-top: $(TOP_BUILD)/reports/3_place.rpt check-floorplan-top

route-top: $(TOP_BUILD)/6_final.odb

gds-top: $(TOP_BUILD)/6_final.gds

check-floorplan-top: $(TOP_BUILD)/3_place.odb
	$(call top_check_floorplan,$<)

image-top: $(DCR_ROOT)/runs/dcr_top_place.png

slice-views: $(DCR_ROOT)/build/dcr_slice/dcr_slice.lef $(DCR_ROOT)/build/dcr_slice/dcr_slice_ss.lib $(DCR_ROOT)/build/dcr_slice/dcr_slice_ff.lib $(DCR_ROOT)/build/dcr_slice/dcr_slice_tt.lib

clean-top:
	rm -rf $(TOP_BUILD)

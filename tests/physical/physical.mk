# Physical checks of both levels

PHYS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PHYS_SCRIPTS := $(PHYS_ROOT)/tests/physical
PHYS_BUILD   ?= $(PHYS_ROOT)/build/physical
PHYS_THREADS ?= 3
FLOW_HOME    ?= /opt/orfs/flow
PHYS_OPENROAD = openroad -exit -no_init -no_splash -threads 1
PHYS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Final views of both levels
PHYS_SLICE_DIR     ?= $(PHYS_ROOT)/build/dcr_slice
PHYS_TOP_DIR       ?= $(PHYS_ROOT)/build/dcr_top
PHYS_SLICE_NETLIST ?= $(PHYS_SLICE_DIR)/6_final.v
PHYS_TOP_NETLIST   ?= $(PHYS_TOP_DIR)/6_final.v
PHYS_SLICE_SPEF    ?= $(PHYS_SLICE_DIR)/6_final.spef
PHYS_TOP_SPEF      ?= $(PHYS_TOP_DIR)/6_final.spef
PHYS_SLICE_DB      ?= $(PHYS_SLICE_DIR)/6_final.odb
PHYS_TOP_DB        ?= $(PHYS_TOP_DIR)/6_final.odb
PHYS_TOP_GDS       ?= $(PHYS_TOP_DIR)/6_final.gds
PHYS_SLICE_FLOORPLAN ?= $(PHYS_SLICE_DIR)/2_floorplan.odb
PHYS_TOP_FLOORPLAN   ?= $(PHYS_TOP_DIR)/2_floorplan.odb

# Kit views
PHYS_PLATFORM   ?= $(PHYS_SLICE_DIR)/platform.tcl
PHYS_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
PHYS_LYP        ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PHYS_LYT        ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Flat timing
PHYS_TOP_SDC       ?= $(PHYS_ROOT)/constraints/dcr_top.sdc
PHYS_TOP_CONFIG   ?= $(PHYS_ROOT)/signoff/dcr_top.toml
PHYS_CORNERS       ?= ss ff
PHYS_MODES         ?= func mbist shift
PHYS_FLAT_BUILD    ?= $(PHYS_BUILD)/flat
PHYS_FLAT_TIMEOUT  ?= 3600
PHYS_FLAT_PARASITICS ?= spef
PHYS_FLAT_CLOCKS   ?= propagated

# Vt mix, utilization and keep-out
PHYS_SLVT_LIMIT            ?= 25
PHYS_SLICE_UTILIZATION     ?= 54
PHYS_TOP_UTILIZATION       ?= 56
PHYS_UTILIZATION_TOLERANCE ?= 0.5
PHYS_SLICE_HALO            ?= 1.08 1.08
PHYS_TOP_HALO              ?= 1.08 0.54
PHYS_KEEPOUT_SIZE          ?= 55.0
PHYS_KEEPOUT_DB            ?= $(PHYS_TOP_DB)
PHYS_KEEPOUT_FILE          ?= $(PHYS_BUILD)/keepout.txt
PHYS_KEEPOUT_CASES         ?= $(PHYS_BUILD)/keepout_cases

# Trial views, written from the placed databases until the final views exist
PHYS_TRIAL       ?= $(PHYS_BUILD)/trial
PHYS_TRIAL_SLICE ?= $(PHYS_SLICE_DIR)/3_place.odb
PHYS_TRIAL_TOP   ?= $(PHYS_TOP_DIR)/3_place.odb

export PHYS_BUILD PHYS_THREADS PHYS_PYTHON PHYS_PLATFORM PHYS_MACRO_LIBS PHYS_LYP PHYS_LYT
export PHYS_SLICE_NETLIST PHYS_TOP_NETLIST PHYS_SLICE_SPEF PHYS_TOP_SPEF PHYS_TOP_SDC PHYS_TOP_CONFIG PHYS_ROOT
export PHYS_CORNERS PHYS_MODES PHYS_FLAT_BUILD PHYS_FLAT_TIMEOUT PHYS_FLAT_PARASITICS PHYS_FLAT_CLOCKS
export PHYS_SLICE_DB PHYS_TOP_DB PHYS_SLICE_FLOORPLAN PHYS_TOP_FLOORPLAN PHYS_SLVT_LIMIT
export PHYS_SLICE_UTILIZATION PHYS_TOP_UTILIZATION PHYS_UTILIZATION_TOLERANCE PHYS_SLICE_HALO PHYS_TOP_HALO
export PHYS_KEEPOUT_SIZE PHYS_KEEPOUT_DB PHYS_KEEPOUT_FILE PHYS_KEEPOUT_CASES

.PHONY: flat-timing slvt-share utilization bin-density keepout-gds keepout-cases physical-trial flat-timing-trial FORCE
FORCE:

flat-timing:
	$(PHYS_SCRIPTS)/flat_timing.sh

slvt-share:
	@mkdir -p $(PHYS_BUILD)
	$(PHYS_OPENROAD) $(PHYS_SCRIPTS)/slvt_share.tcl 2>&1 | tee $(PHYS_BUILD)/slvt_share.log; exit $${PIPESTATUS[0]}

utilization:
	@mkdir -p $(PHYS_BUILD)
	$(PHYS_OPENROAD) $(PHYS_SCRIPTS)/utilization.tcl 2>&1 | tee $(PHYS_BUILD)/utilization.log; exit $${PIPESTATUS[0]}

# Cell density of the top logic region in 10 um bins, after placement unless PHYS_DB says otherwise
bin-density:
	@mkdir -p $(PHYS_BUILD)
	PHYS_DB=$(or $(PHYS_DB),$(TOP_BUILD)/3_place.odb) $(PHYS_OPENROAD) $(PHYS_SCRIPTS)/bin_density.tcl 2>&1 | tee $(PHYS_BUILD)/bin_density.log; exit $${PIPESTATUS[0]}

# Take the keep-out from the top database, then look for shapes inside it
keepout-gds:
	@mkdir -p $(PHYS_BUILD)
	rm -f $(PHYS_KEEPOUT_FILE)
	$(PHYS_OPENROAD) $(PHYS_SCRIPTS)/keepout_box.tcl || (echo "KEEPOUT GDS FAIL: keep-out box not read"; false)
	$(PHYS_PYTHON) $(PHYS_SCRIPTS)/keepout_gds.py --gds $(PHYS_TOP_GDS) --keepout-file $(PHYS_KEEPOUT_FILE) \
		--lyp $(PHYS_LYP) --lyt $(PHYS_LYT) 2>&1 | tee $(PHYS_BUILD)/keepout_gds.log; exit $${PIPESTATUS[0]}

keepout-cases:
	$(PHYS_SCRIPTS)/keepout_cases.sh

# Write netlists and placement parasitics of both levels, one session each. The databases
# are not prerequisites, so that these targets never start a flow stage.
$(PHYS_TRIAL)/dcr_slice.v: PHYS_INPUT = $(PHYS_TRIAL_SLICE)
$(PHYS_TRIAL)/dcr_top.v: PHYS_INPUT = $(PHYS_TRIAL_TOP)
$(PHYS_TRIAL)/dcr_%.v: FORCE
	@test -f $(PHYS_INPUT) || (echo "physical-trial: missing database $(PHYS_INPUT)"; false)
	@mkdir -p $(PHYS_TRIAL)
	PHYS_INPUT=$(PHYS_INPUT) PHYS_NETLIST=$@ PHYS_SPEF=$(@:.v=.spef) \
		$(PHYS_OPENROAD) $(PHYS_SCRIPTS)/export_trial.tcl > $(PHYS_TRIAL)/export_$*.log 2>&1 \
		|| (tail -20 $(PHYS_TRIAL)/export_$*.log; false)
	@grep -h "^-- " $(PHYS_TRIAL)/export_$*.log

physical-trial: $(PHYS_TRIAL)/dcr_slice.v $(PHYS_TRIAL)/dcr_top.v

# Flat timing on the trial views, with ideal clocks since placement builds no tree. It is
# never a sign-off result and never passes.
PHYS_TRIAL_CLOCKS ?= ideal

flat-timing-trial: physical-trial
	PHYS_SLICE_NETLIST=$(PHYS_TRIAL)/dcr_slice.v PHYS_TOP_NETLIST=$(PHYS_TRIAL)/dcr_top.v \
		PHYS_SLICE_SPEF=$(PHYS_TRIAL)/dcr_slice.spef PHYS_TOP_SPEF=$(PHYS_TRIAL)/dcr_top.spef \
		PHYS_FLAT_CLOCKS=$(PHYS_TRIAL_CLOCKS) PHYS_FLAT_BUILD=$(PHYS_BUILD)/flat_trial $(PHYS_SCRIPTS)/flat_timing.sh

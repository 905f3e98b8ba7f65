# Hand-off package of both levels

HANDOFF         := $(DCR_ROOT)/build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_SCRIPTS := $(DCR_ROOT)/flow/scripts/handoff
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 2
HANDOFF_LABEL   ?= the current databases
HANDOFF_NOTE    ?=
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA      = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_RECORD  := $(DCR_ROOT)/runs/handoff.rst

# Build the final databases first. HANDOFF_FLOW = 0 takes them as they stand, for a build
# folder whose stamps were written by another checkout.
HANDOFF_FLOW ?= 1
ifeq ($(HANDOFF_FLOW),1)
handoff_made = $(1)/6_final.odb $(1)/6_final.gds
endif

HANDOFF_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcr_slice/dcr_slice_$(corner).lib)
HANDOFF_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# One level: name, build folder, kit settings, SDC, libraries beside the kit's (CORNER
# stands for the corner), those libraries as inputs of a model and of the constraints, and
# whether the abstract gets the keep-out opening
define handoff_level
$(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1):
	mkdir -p $$@

# Check and copy the layout, the netlist and the extracted parasitics
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_made,$(2)) | $(HANDOFF)/$(1)
	@echo "== handoff $(1): layout from $(2)"
	@$(HANDOFF_SCRIPTS)/check_source.sh $(2) 6_final.gds
	cp $(2)/6_final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_made,$(2)) | $(HANDOFF)/$(1)
	@echo "== handoff $(1): netlist from $(2)"
	@$(HANDOFF_SCRIPTS)/check_source.sh $(2) 6_final.v
	cp $(2)/6_final.v $$@

# The kit's extraction rules hold a single model, so one SPEF serves every corner.
# With more than one, each corner would need its own extraction.
$(HANDOFF)/$(1)/$(1).spef: $(call handoff_made,$(2)) | $(HANDOFF)/$(1)
	@echo "== handoff $(1): parasitics from $(2)"
	@$(HANDOFF_SCRIPTS)/check_source.sh $(2) 6_final.spef
	@models=$$$$(grep -c '^DensityModel' $$$$(sed -n 's/^set ::env(RCX_RULES) {\(.*\)}$$$$/\1/p' $(2)/finish.tcl)); \
	if [ "$$$$models" != 1 ]; then echo "handoff: FAIL the extraction rules hold $$$$models models, one SPEF a corner is needed"; exit 1; fi
	cp $(2)/6_final.spef $$@

# Write each timing model in a session of its own, from the final database and its SPEF
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1).spef $(DCR_ROOT)/flow/scripts/views.tcl $(4) $(6) | $(HANDOFF_WORK)/$(1)
	@echo "== handoff $(1): timing model at $$*"
	cd $(HANDOFF_WORK)/$(1) && SIGNOFF_MODE=func DCR_LAYOUT_FLOW= VIEW_CORNER=$$* VIEW_DESIGN=$(1) \
		VIEW_INPUT=$(2)/6_final.odb VIEW_PLATFORM=$(3) VIEW_SDC=$(4) $(if $(5),VIEW_LIBS="$(5)") \
		$(HANDOFF_OPENROAD) -log views_$$*.log $(DCR_ROOT)/flow/scripts/views.tcl > views_$$*.out 2>&1 \
		|| (tail -20 views_$$*.out; false)
	@grep -h "^-- " $(HANDOFF_WORK)/$(1)/views_$$*.log
	@grep -q "extracted parasitics: 1, clock tree: 1" $(HANDOFF_WORK)/$(1)/views_$$*.log \
		|| (echo "handoff: FAIL the $$* model of $(1) was not written from extracted parasitics and a built tree"; false)
	cp $(HANDOFF_WORK)/$(1)/$(1)_$$*.lib $$@

# Open the monitor keep-out in the top's abstract below M8, where the layout holds nothing,
# since the abstract writer obstructs every layer over the whole outline
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_ss.lib $(if $(8),$(HANDOFF_SCRIPTS)/carve_keepout.py)
ifeq ($(8),)
	cp $(HANDOFF_WORK)/$(1)/$(1).lef $$@
else
	cd $(HANDOFF_WORK)/$(1) && PHYS_KEEPOUT_DB=$(2)/6_final.odb PHYS_KEEPOUT_SIZE=$$(PHYS_KEEPOUT_SIZE) PHYS_KEEPOUT_FILE=keepout.txt \
		$(HANDOFF_OPENROAD) $(DCR_ROOT)/tests/physical/keepout_box.tcl > keepout.log 2>&1 || (tail -20 keepout.log; false)
	@grep -h "^-- " $(HANDOFF_WORK)/$(1)/keepout.log
	python3 $(HANDOFF_SCRIPTS)/carve_keepout.py --lef $(HANDOFF_WORK)/$(1)/$(1).lef --keepout $(HANDOFF_WORK)/$(1)/keepout.txt \
		--keep M8 M9 --out $$@
endif

# Resolve the constraints of each mode on the delivered netlist and SPEF, from the files that
# the level's sign-off configuration reads in that mode, then read the resolved file in a
# second session and require the same slacks
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(4) $(7) \
		$(DCR_ROOT)/signoff/$(1).toml $(wildcard $(DCR_ROOT)/constraints/$(1)_*.sdc) \
		$(HANDOFF_SCRIPTS)/mode_sdc.tcl $(DCR_ROOT)/flow/scripts/mode_sdc_files.py | $(HANDOFF_WORK)/$(1)
	@echo "== handoff $(1): $$* constraints"
	@rm -f $$@
	files="$$$$(python3 $(DCR_ROOT)/flow/scripts/mode_sdc_files.py --config $(DCR_ROOT)/signoff/$(1).toml \
		--mode $$* --root $(DCR_ROOT))" && \
	cd $(HANDOFF_WORK)/$(1) && HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$* HANDOFF_PLATFORM=$(3) HANDOFF_LIBS="$(5)" \
		HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
		HANDOFF_SDC="$$$$files" HANDOFF_OUTPUT=$$*.sdc HANDOFF_FIGURES=$$*.figures \
		$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > sdc_$$*.log 2>&1 || (tail -20 sdc_$$*.log; false)
	cd $(HANDOFF_WORK)/$(1) && HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$* HANDOFF_PLATFORM=$(3) HANDOFF_LIBS="$(5)" \
		HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
		HANDOFF_SDC=$$*.sdc HANDOFF_RESOLVED=1 HANDOFF_FIGURES=$$*.check \
		$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > sdc_$$*_check.log 2>&1 || (tail -20 sdc_$$*_check.log; false)
	@cat $(HANDOFF_WORK)/$(1)/$$*.figures
	@cmp -s $(HANDOFF_WORK)/$(1)/$$*.figures $(HANDOFF_WORK)/$(1)/$$*.check \
		|| (echo "handoff: FAIL the resolved $$* constraints of $(1) time differently:"; \
		    diff $(HANDOFF_WORK)/$(1)/$$*.figures $(HANDOFF_WORK)/$(1)/$$*.check; false)
	cp $(HANDOFF_WORK)/$(1)/$$*.sdc $$@
endef

$(eval $(call handoff_level,dcr_slice,$(SLICE_BUILD),$(SLICE_BUILD)/platform.tcl,$(SLICE_SDC),,,,))
$(eval $(call handoff_level,dcr_top,$(TOP_BUILD),$(TOP_PLATFORM),$(TOP_SDC),$(HANDOFF)/dcr_slice/dcr_slice_CORNER.lib,\
	$(HANDOFF)/dcr_slice/dcr_slice_%.lib,$(HANDOFF)/dcr_slice/dcr_slice_ss.lib $(HANDOFF)/dcr_slice/dcr_slice_ff.lib,keepout))

# Pin tables: the final database's pin shapes with each mode's budgets
HANDOFF_SLICE_FRAME = in the slice's own frame (R0), whose south edge faces the band in every placement
HANDOFF_PIN_TABLES = $(DCR_ROOT)/runs/pins_dcr_slice.rst $(DCR_ROOT)/runs/pins_dcr_top.rst

define handoff_pins
$(DCR_ROOT)/runs/pins_$(1).rst: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
		$(HANDOFF_SCRIPTS)/pins.tcl $(HANDOFF_SCRIPTS)/pins.py | $(HANDOFF_WORK)/$(1)
	@echo "== handoff $(1): pin table"
	cd $(HANDOFF_WORK)/$(1) && PINS_INPUT=$(2)/6_final.odb PINS_OUTPUT=pins.tsv \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/pins.tcl > pins.log 2>&1 || (tail -20 pins.log; false)
	@grep -h "^-- " $(HANDOFF_WORK)/$(1)/pins.log
	python3 $(HANDOFF_SCRIPTS)/pins.py --level $(1) --geometry $(HANDOFF_WORK)/$(1)/pins.tsv \
		--sdc $(HANDOFF)/$(1)/$(1)_MODE.sdc --label "$(HANDOFF_LABEL)" $(3) --out $$@
endef

$(eval $(call handoff_pins,dcr_slice,$(SLICE_BUILD),--frame " $(HANDOFF_SLICE_FRAME)"))
$(eval $(call handoff_pins,dcr_top,$(TOP_BUILD),))

pin-tables: $(HANDOFF_PIN_TABLES)

# Views of both levels, their record and the pin tables
handoff: $(call handoff_views,dcr_slice) $(call handoff_views,dcr_top) $(HANDOFF_PIN_TABLES)
	python3 $(HANDOFF_SCRIPTS)/record.py --handoff $(HANDOFF) --label "$(HANDOFF_LABEL)" --note "$(HANDOFF_NOTE)" \
		--slice-build $(SLICE_BUILD) --top-build $(TOP_BUILD) --out $(HANDOFF_RECORD)

.PHONY: handoff pin-tables

# Timing-model check: the top on the slice models against flat timing, mode func at SS and
# FF. MODEL_CHECK_FLAT names the folder of an earlier make flat-timing to reuse its sessions.
MODEL_CHECK      := $(DCR_ROOT)/build/physical/model_check
MODEL_CHECK_FLAT ?=
MODEL_CHECK_RECORD := $(DCR_ROOT)/runs/timing_model.rst

timing-model-check: $(HANDOFF)/dcr_slice/dcr_slice_ss.lib $(HANDOFF)/dcr_slice/dcr_slice_ff.lib
	rm -rf $(MODEL_CHECK)/model
	mkdir -p $(MODEL_CHECK)/model
	@if [ -z "$(MODEL_CHECK_FLAT)" ]; then \
	    echo "timing-model-check: flat sessions of func at SS and FF"; \
	    PHYS_CORNERS="ss ff" PHYS_MODES=func PHYS_FLAT_BUILD=$(MODEL_CHECK)/flat $(DCR_ROOT)/tests/physical/flat_timing.sh || true; \
	fi
	@for corner in ss ff; do \
	    echo "timing-model-check: model session at $$corner"; \
	    MODEL_CORNER=$$corner SIGNOFF_MODE=func MODEL_SLICE_LIB=$(HANDOFF)/dcr_slice/dcr_slice_CORNER.lib \
	    MODEL_BOUNDARY=$(MODEL_CHECK)/model/$${corner}_func.boundary \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 $(DCR_ROOT)/tests/physical/model_timing.tcl \
	        > $(MODEL_CHECK)/model/$${corner}_func.log 2>&1 || { tail -20 $(MODEL_CHECK)/model/$${corner}_func.log; exit 1; }; \
	    grep -h "^-- .*setup WNS\|^-- .*slice pins\|^-- .*mean register\|^MODEL SESSION" $(MODEL_CHECK)/model/$${corner}_func.log; \
	done
	python3 $(DCR_ROOT)/tests/physical/model_check.py --model $(MODEL_CHECK)/model \
		--flat $(or $(MODEL_CHECK_FLAT),$(MODEL_CHECK)/flat) --label "$(HANDOFF_LABEL)" --note "$(HANDOFF_NOTE)" --out $(MODEL_CHECK_RECORD)

.PHONY: timing-model-check

# Verification records: flat timing, MBIST and scan shift on the final netlists. The runs
# go on after a failure, so that the record shows every verdict.
HANDOFF_VERIFICATION := $(DCR_ROOT)/runs/handoff_verification.rst

handoff-verification:
	-$(MAKE) --no-print-directory flat-timing
	-$(MAKE) --no-print-directory netsim-mbist
	-$(MAKE) --no-print-directory netsim-scan
	$(MAKE) --no-print-directory handoff-verification-record

handoff-verification-record:
	python3 $(HANDOFF_SCRIPTS)/verification.py --flat $(DCR_ROOT)/build/physical/flat --netsim $(DCR_ROOT)/build/netsim \
		--label "$(HANDOFF_LABEL)" --note "$(HANDOFF_NOTE)" --out $(HANDOFF_VERIFICATION)

.PHONY: handoff-verification handoff-verification-record

# Seen to fail: the slice's resolved func constraints without the budget of pxo_ready
handoff-sdc-mutant: $(HANDOFF)/dcr_slice/dcr_slice_func.sdc
	mkdir -p $(HANDOFF_WORK)/sdc_mutant
	grep -v '^set_input_delay .*get_ports {pxo_ready}\]$$' $< > $(HANDOFF_WORK)/sdc_mutant/func.sdc
	@test $$(diff $< $(HANDOFF_WORK)/sdc_mutant/func.sdc | grep -c '^<') = 2 \
		|| { echo "handoff-sdc-mutant: FAIL pxo_ready has not exactly two input delay lines"; exit 1; }
	cd $(HANDOFF_WORK)/sdc_mutant && HANDOFF_DESIGN=dcr_slice HANDOFF_MODE=func HANDOFF_PLATFORM=$(SLICE_BUILD)/platform.tcl \
		HANDOFF_LIBS= HANDOFF_NETLIST=$(HANDOFF)/dcr_slice/dcr_slice.v HANDOFF_SPEF=$(HANDOFF)/dcr_slice/dcr_slice.spef \
		HANDOFF_SDC=func.sdc HANDOFF_RESOLVED=1 HANDOFF_FIGURES=func.check \
		$(HANDOFF_STA) $(HANDOFF_SCRIPTS)/mode_sdc.tcl > check.log 2>&1 || (tail -20 check.log; false)
	@if cmp -s $(HANDOFF_WORK)/dcr_slice/func.figures $(HANDOFF_WORK)/sdc_mutant/func.check; then \
	    echo "handoff-sdc-mutant: FAIL, the check accepted constraints without the pxo_ready budget"; exit 1; fi
	@diff $(HANDOFF_WORK)/dcr_slice/func.figures $(HANDOFF_WORK)/sdc_mutant/func.check || true
	@echo "handoff-sdc-mutant: PASS, the check sees the missing pxo_ready budget"

.PHONY: handoff-sdc-mutant

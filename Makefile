# Deconvolution resampler build

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all model-test cases check-cases elab-taps kernel-loop ci signoff signoff-inputs clean

all: handoff

# Reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Regenerate the cases and compare them with the committed ones
check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases
	@echo "check-cases: generated cases equal the committed ones"

clean:
	rm -rf build/*

# Implementation flows
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include flow/images.mk
include flow/power.mk

# The project's own checks of netlists and layouts
include tests/physical/physical.mk
include tests/netlist/netlist.mk
include tests/slice_ports/slice_ports.mk
include tests/reads/reads.mk
include tests/links/links.mk
include tests/held_start/held_start.mk
include tests/sched/sched.mk

# RTL elaboration at the ends of the accepted TAPS range
SLICE_ELAB_FILES = rtl/common/dcr_clk_gate.sv rtl/common/dcr_ram_256x64.sv rtl/common/dcr_rf_128x64.sv $(sort $(wildcard rtl/slice/*.sv))
MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
CELL_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

elab-taps:
	@for taps in 6 8 10; do \
	    echo "elab-taps: dcr_slice at TAPS = $$taps"; \
	    yosys -q -p "read_liberty -lib $(CELL_LIB); read_liberty -lib $(MACRO_LIBS); read_slang $(SLICE_ELAB_FILES) --top dcr_slice -G TAPS=$$taps; hierarchy -check -top dcr_slice; check -assert" || exit 1; \
	done
	@echo "elab-taps: all three elaborate"

# Kernel loop measurement, with internal visibility
KERNEL_LOOP_DIR = build/kernel_loop
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

kernel-loop:
	mkdir -p $(KERNEL_LOOP_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	    --top-module dcr_kernel_loop_tb -Mdir $(KERNEL_LOOP_DIR)/obj \
	    tests/kernel_loop/dcr_kernel_loop_tb.sv tb/*.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/models/*.v $(ICG_MODEL) \
	    > $(KERNEL_LOOP_DIR)/build.log 2>&1 || (tail -20 $(KERNEL_LOOP_DIR)/build.log; false)
	$(KERNEL_LOOP_DIR)/obj/Vdcr_kernel_loop_tb +test=workload +case=basic +period_ns=0.889 | tee $(KERNEL_LOOP_DIR)/run.log | grep -E "kernel loop|KERNEL LOOP|BENCH|FIGURE"
	grep -q "^BENCH PASS" $(KERNEL_LOOP_DIR)/run.log
	grep -q "^KERNEL LOOP PASS" $(KERNEL_LOOP_DIR)/run.log

# Files that sign-off reads, made by the signoff target from an empty build folder
# The second run drops the slice's views from the target, which the check must fail.
signoff-inputs:
	$(PYTHON) tests/signoff_inputs/check_signoff_inputs.py
	mkdir -p build/signoff_inputs
	! $(PYTHON) tests/signoff_inputs/check_signoff_inputs.py --edit '^(signoff:.*) slice-views' '\1' \
	    > build/signoff_inputs/broken.log 2>&1
	grep -qx "signoff-inputs: build/dcr_slice/dcr_slice_tt.lib: NOT MADE" build/signoff_inputs/broken.log
	@echo "signoff-inputs: the check fails without the slice's views, as it must"

# Continuous integration
ci:
	tests/run_ci.sh

# Sign-off of both levels and the project's own checks, on the routed design
signoff: route-slice gds-slice slice-views route-top gds-top handoff
	tests/run_signoff.sh

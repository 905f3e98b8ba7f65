# Register read path check

READS_DIR = build/reads

.PHONY: reads reads-cut reads-synth

$(READS_DIR)/obj/Vdcr_reads_tb: tests/reads/dcr_reads_tb.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/models/*.v
	mkdir -p $(READS_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
	    --top-module dcr_reads_tb -Mdir $(READS_DIR)/obj \
	    tests/reads/dcr_reads_tb.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/models/*.v $(ICG_MODEL) \
	    > $(READS_DIR)/build.log 2>&1 || (tail -20 $(READS_DIR)/build.log; false)

reads: $(READS_DIR)/obj/Vdcr_reads_tb
	$(READS_DIR)/obj/Vdcr_reads_tb | tee $(READS_DIR)/run.log
	grep -q "^READS PASS" $(READS_DIR)/run.log

# Run once with one unit's word cut, which must fail
reads-cut: $(READS_DIR)/obj/Vdcr_reads_tb
	$(READS_DIR)/obj/Vdcr_reads_tb +cut=$(or $(CUT),line) | tee $(READS_DIR)/cut.log
	! grep -q "^READS PASS" $(READS_DIR)/cut.log
	@echo "reads-cut: the check fails with the $(or $(CUT),line) word cut"

# Synthesize the top with the slice as a black box, then count flops and read fanouts
READS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
READS_LIBS = $(foreach lib,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(READS_DIR)/lib/asap7sc7p5t_$(lib).lib) \
	$(READS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
READS_SYNTH_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
READS_SYNTH_OUT ?= $(READS_DIR)/synth

$(READS_DIR)/lib/%.lib: $(READS_LIB_DIR)/%.lib.gz
	mkdir -p $(READS_DIR)/lib
	gunzip -c $< > $@

reads-synth: $(READS_LIBS)
	mkdir -p $(READS_SYNTH_OUT)
	sed -n '/^module dcr_slice/,/^);/p' rtl/slice/dcr_slice.sv | sed -e 's/ #($$/ (/' -e '/parameter int TAPS/d' -e '/^) ($$/d' \
	    -e 's/\[TAPS+1:0\]/[9:0]    /' > $(READS_SYNTH_OUT)/dcr_slice_stub.sv
	echo endmodule >> $(READS_SYNTH_OUT)/dcr_slice_stub.sv
	sed -e 's|@FILES@|$(READS_SYNTH_FILES)|' -e 's|@SEQ@|$(lastword $(READS_LIBS))|' \
	    -e 's|@LIBS@|$(addprefix -liberty ,$(READS_LIBS))|' -e 's|@OUT@|$(READS_SYNTH_OUT)|' -e 's|@MACROS@|$(CELL_LIB) $(MACRO_LIBS)|' \
	    tests/reads/synth.ys.in > $(READS_SYNTH_OUT)/synth.ys
	yosys -q -l $(READS_SYNTH_OUT)/yosys.log $(READS_SYNTH_OUT)/synth.ys
	$(PYTHON) tests/reads/fanout.py $(READS_SYNTH_OUT)/netlist.json | tee $(READS_SYNTH_OUT)/fanout.txt

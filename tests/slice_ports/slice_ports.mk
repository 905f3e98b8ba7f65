# Slice pixel port checks

SLICE_PORTS_DIR = build/slice_ports
SLICE_PORTS_TB = tests/slice_ports/dcr_out_skid_tb.sv
SLICE_PORTS_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module dcr_out_skid_tb

.PHONY: slice-ports slice-ports-good slice-ports-broken

slice-ports: slice-ports-good slice-ports-broken

# Run the skid bench on the slice RTL
slice-ports-good:
	mkdir -p $(SLICE_PORTS_DIR)
	$(SLICE_PORTS_VERILATOR) -Mdir $(SLICE_PORTS_DIR)/good $(SLICE_PORTS_TB) rtl/slice/dcr_out_fifo.sv \
	    > $(SLICE_PORTS_DIR)/good_build.log 2>&1 || (tail -20 $(SLICE_PORTS_DIR)/good_build.log; false)
	$(SLICE_PORTS_DIR)/good/Vdcr_out_skid_tb +seed=1 | tee $(SLICE_PORTS_DIR)/good.log
	grep -q "^SLICE PORTS PASS" $(SLICE_PORTS_DIR)/good.log

# Run it on a copy whose skid acts on a registered pxo_ready, which the bench must fail
slice-ports-broken:
	mkdir -p $(SLICE_PORTS_DIR)
	sed -e 's/^  logic        move;/&\n  logic        ready_late;\n  always_ff @(posedge clk) ready_late <= pxo_ready;/' \
	    -e 's/end else if (pxo_ready) begin/end else if (ready_late) begin/' \
	    -e 's/<= pxo_ready ? out_ready/<= ready_late ? out_ready/' \
	    rtl/slice/dcr_out_fifo.sv > $(SLICE_PORTS_DIR)/dcr_out_fifo_late_ready.sv
	test $$(grep -c ready_late $(SLICE_PORTS_DIR)/dcr_out_fifo_late_ready.sv) -eq 4 || \
	    (echo "slice-ports-broken: the registered ready was not inserted"; false)
	$(SLICE_PORTS_VERILATOR) -Mdir $(SLICE_PORTS_DIR)/broken $(SLICE_PORTS_TB) $(SLICE_PORTS_DIR)/dcr_out_fifo_late_ready.sv \
	    > $(SLICE_PORTS_DIR)/broken_build.log 2>&1 || (tail -20 $(SLICE_PORTS_DIR)/broken_build.log; false)
	$(SLICE_PORTS_DIR)/broken/Vdcr_out_skid_tb +seed=1 | tee $(SLICE_PORTS_DIR)/broken.log
	grep -q "^SLICE PORTS FAIL" $(SLICE_PORTS_DIR)/broken.log
	@echo "slice-ports-broken: the bench fails on a skid behind a registered pxo_ready, as it must"

# Slice pixel port checks

SLICE_PORTS_DIR = build/slice_ports
SLICE_PORTS_TB = tests/slice_ports/dcr_out_skid_tb.sv
SLICE_PORTS_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module dcr_out_skid_tb
INPUT_PORT_TB = tests/slice_ports/dcr_input_port_tb.sv
INPUT_PORT_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module dcr_input_port_tb

.PHONY: slice-ports slice-ports-good slice-ports-broken input-port-good input-port-broken

slice-ports: slice-ports-good slice-ports-broken input-port-good input-port-broken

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

# Run the input port bench on the slice RTL, with and without gaps in pxi_valid
input-port-good:
	mkdir -p $(SLICE_PORTS_DIR)
	$(INPUT_PORT_VERILATOR) -Mdir $(SLICE_PORTS_DIR)/input_good $(INPUT_PORT_TB) rtl/slice/dcr_input_packer.sv \
	    > $(SLICE_PORTS_DIR)/input_good_build.log 2>&1 || (tail -20 $(SLICE_PORTS_DIR)/input_good_build.log; false)
	for run in "+seed=1 +gap=0" "+seed=2 +gap=10" "+seed=3 +gap=50"; do \
	    echo "input-port-good: $$run"; \
	    $(SLICE_PORTS_DIR)/input_good/Vdcr_input_port_tb $$run | tee $(SLICE_PORTS_DIR)/input_good.log; \
	    grep -q "^INPUT PORT PASS" $(SLICE_PORTS_DIR)/input_good.log || exit 1; \
	done

# Run it on a copy that drops a line start waiting for the interlock, which the bench must fail
input-port-broken:
	mkdir -p $(SLICE_PORTS_DIR)
	sed -e 's/held_valid <= port_valid \&\& !take;/held_valid <= 1'"'"'b0;/' \
	    rtl/slice/dcr_input_packer.sv > $(SLICE_PORTS_DIR)/dcr_input_packer_no_hold.sv
	grep -q "held_valid <= 1'b0;$$" $(SLICE_PORTS_DIR)/dcr_input_packer_no_hold.sv && \
	    ! grep -q "held_valid <= port_valid" $(SLICE_PORTS_DIR)/dcr_input_packer_no_hold.sv || \
	    (echo "input-port-broken: the held copy was not removed"; false)
	$(INPUT_PORT_VERILATOR) -Mdir $(SLICE_PORTS_DIR)/input_broken $(INPUT_PORT_TB) $(SLICE_PORTS_DIR)/dcr_input_packer_no_hold.sv \
	    > $(SLICE_PORTS_DIR)/input_broken_build.log 2>&1 || (tail -20 $(SLICE_PORTS_DIR)/input_broken_build.log; false)
	$(SLICE_PORTS_DIR)/input_broken/Vdcr_input_port_tb +seed=1 +gap=0 | tee $(SLICE_PORTS_DIR)/input_broken.log
	grep -q "^INPUT PORT FAIL" $(SLICE_PORTS_DIR)/input_broken.log
	@echo "input-port-broken: the bench fails on a packer without the held copy, as it must"

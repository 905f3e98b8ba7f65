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

# Slice BIST fail bits across a core reset, at each accepted TAPS

SLICE_BIST_RESET_DIR = build/slice_bist_reset
SLICE_BIST_RESET_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --top-module dcr_slice_tb
SLICE_BIST_RESET_MACROS = rtl/common/dcr_clk_gate.sv rtl/common/dcr_ram_256x64.sv rtl/common/dcr_rf_128x64.sv \
    rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v $(ICG_MODEL)
SLICE_BIST_RESET_OTHERS = $(filter-out rtl/slice/dcr_coef_table.sv,$(sort $(wildcard rtl/slice/*.sv)))

.PHONY: slice-bist-reset slice-bist-reset-good slice-bist-reset-broken

slice-bist-reset: slice-bist-reset-good slice-bist-reset-broken

# Copy the slice bench with its TAPS set, for dut and bench alike
$(SLICE_BIST_RESET_DIR)/dcr_slice_tb_taps%.sv: tb/dcr_slice_tb.sv
	mkdir -p $(@D)
	sed -e 's/^  localparam int TAPS = 8;$$/  localparam int TAPS = $*;/' \
	    -e 's/^  dcr_slice dut ($$/  dcr_slice #(.TAPS($*)) dut (/' \
	    $< > $@.tmp
	grep -qxF "  localparam int TAPS = $*;" $@.tmp && grep -qxF "  dcr_slice #(.TAPS($*)) dut (" $@.tmp || \
	    (echo "slice-bist-reset: TAPS = $* was not set in the bench copy"; rm -f $@.tmp; false)
	mv $@.tmp $@

# Run the reset test on the slice RTL at TAPS 6, 8 and 10
# The last line of the bench, ahead of Verilator's report lines (- ...), must be BENCH PASS.
slice-bist-reset-good: $(foreach taps,6 8 10,$(SLICE_BIST_RESET_DIR)/dcr_slice_tb_taps$(taps).sv)
	@for taps in 6 8 10; do \
	    echo "slice-bist-reset-good: building dcr_slice at TAPS = $$taps"; \
	    $(SLICE_BIST_RESET_VERILATOR) -Mdir $(SLICE_BIST_RESET_DIR)/good_taps$$taps \
	        $(SLICE_BIST_RESET_DIR)/dcr_slice_tb_taps$$taps.sv $(SLICE_BIST_RESET_MACROS) $(sort $(wildcard rtl/slice/*.sv)) \
	        > $(SLICE_BIST_RESET_DIR)/good_taps$${taps}_build.log 2>&1 || \
	        { tail -20 $(SLICE_BIST_RESET_DIR)/good_taps$${taps}_build.log; exit 1; }; \
	    echo "slice-bist-reset-good: running +test=bist_reset at TAPS = $$taps"; \
	    $(SLICE_BIST_RESET_DIR)/good_taps$$taps/Vdcr_slice_tb +test=bist_reset | tee $(SLICE_BIST_RESET_DIR)/good_taps$$taps.log; \
	    if grep -q "^BENCH FAIL" $(SLICE_BIST_RESET_DIR)/good_taps$$taps.log || \
	        [ "$$(grep -v '^- ' $(SLICE_BIST_RESET_DIR)/good_taps$$taps.log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "slice-bist-reset-good: no BENCH PASS at TAPS = $$taps"; exit 1; \
	    fi; \
	done
	@echo "slice-bist-reset-good: the fail bits stay 0 across a core reset at TAPS 6, 8 and 10"

# Run it on a copy of the table whose compare_macro keeps its value through reset, which the bench must fail
slice-bist-reset-broken: $(foreach taps,8 10,$(SLICE_BIST_RESET_DIR)/dcr_slice_tb_taps$(taps).sv)
	mkdir -p $(SLICE_BIST_RESET_DIR)
	sed -e "s/^\( *\)compare_macro <= 1'b0;$$/\1;/" \
	    rtl/slice/dcr_coef_table.sv > $(SLICE_BIST_RESET_DIR)/dcr_coef_table_compare_kept.sv
	test $$(grep -c "compare_macro <=" $(SLICE_BIST_RESET_DIR)/dcr_coef_table_compare_kept.sv) -eq 1 && \
	    test $$(grep -cx " *;" $(SLICE_BIST_RESET_DIR)/dcr_coef_table_compare_kept.sv) -eq 1 || \
	    (echo "slice-bist-reset-broken: the reset of compare_macro was not removed"; false)
	@for taps in 8 10; do \
	    echo "slice-bist-reset-broken: building dcr_slice at TAPS = $$taps with compare_macro kept through reset"; \
	    $(SLICE_BIST_RESET_VERILATOR) -Mdir $(SLICE_BIST_RESET_DIR)/broken_taps$$taps \
	        $(SLICE_BIST_RESET_DIR)/dcr_slice_tb_taps$$taps.sv $(SLICE_BIST_RESET_MACROS) $(SLICE_BIST_RESET_OTHERS) \
	        $(SLICE_BIST_RESET_DIR)/dcr_coef_table_compare_kept.sv \
	        > $(SLICE_BIST_RESET_DIR)/broken_taps$${taps}_build.log 2>&1 || \
	        { tail -20 $(SLICE_BIST_RESET_DIR)/broken_taps$${taps}_build.log; exit 1; }; \
	    echo "slice-bist-reset-broken: running +test=bist_reset at TAPS = $$taps"; \
	    $(SLICE_BIST_RESET_DIR)/broken_taps$$taps/Vdcr_slice_tb +test=bist_reset | tee $(SLICE_BIST_RESET_DIR)/broken_taps$$taps.log; \
	    grep -q "^BENCH FAIL" $(SLICE_BIST_RESET_DIR)/broken_taps$$taps.log || \
	        { echo "slice-bist-reset-broken: no BENCH FAIL at TAPS = $$taps"; exit 1; }; \
	    echo "slice-bist-reset-broken: the bench fails at TAPS = $$taps on a compare_macro kept through reset, as it must"; \
	done

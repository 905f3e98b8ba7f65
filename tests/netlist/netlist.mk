# Netlist simulations

NETSIM_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NETSIM_TESTS  := $(NETSIM_ROOT)/tests/netlist
NETSIM_BUILD  := $(NETSIM_ROOT)/build/netsim
NETSIM_JOBS   := 3
NETSIM_KIT    ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
NETSIM_LIBS   := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
NETSIM_MACROS := $(NETSIM_ROOT)/rtl/models/fakeram_256x64.v $(NETSIM_ROOT)/rtl/models/fakeregfile_128x64.v

# Netlists and chain reports under test
NETSIM_SLICE_NETLIST ?= $(NETSIM_ROOT)/build/dcr_slice/6_final.v
NETSIM_TOP_NETLIST   ?= $(NETSIM_ROOT)/build/dcr_top/6_final.v
NETSIM_SLICE_CHAINS  ?= $(NETSIM_ROOT)/build/dcr_slice/reports/scan_chains.txt
NETSIM_TOP_CHAINS    ?= $(NETSIM_ROOT)/build/dcr_top/reports/scan_chains.txt

# Run settings
NETSIM_SCAN_LAG_NS ?= 2
NETSIM_RESET_NS ?= 1000
NETSIM_FAULT    ?= u_slice_3.g_bank[5].u_bank
NETSIM_RANDOM   := +verilator+rand+reset+2

NETSIM_ICARUS_CELLS    := $(NETSIM_BUILD)/cells/icarus_cells.v
NETSIM_VERILATOR_CELLS := $(NETSIM_BUILD)/cells/verilator_cells.v

# Fail early on a missing netlist
netsim_need = for file in $(1); do \
	    if [ ! -f "$$file" ]; then echo "netsim: FAIL $$file is missing"; exit 1; fi; \
	done

# Compile and run the reset bench with Icarus: folder, design sources
define netsim_reset_run
	mkdir -p $(1)
	@echo "netsim-reset: compiling with Icarus into $(1)"
	@start=$$SECONDS; \
	if ! iverilog -g2012 -I$(NETSIM_TESTS) -o $(1)/reset.vvp -s reset_tb \
	    $(NETSIM_TESTS)/reset_tb.sv $(2) $(NETSIM_MACROS) $(NETSIM_ICARUS_CELLS) > $(1)/compile.log 2>&1; then \
	    grep -v "sorry: ifnone" $(1)/compile.log | tail -20; echo "netsim-reset: FAIL compile"; exit 1; \
	fi; \
	echo "netsim-reset: compiled in $$((SECONDS - start)) s, running $(NETSIM_RESET_NS) ns after reset"; \
	start=$$SECONDS; \
	vvp -n $(1)/reset.vvp +run_ns=$(NETSIM_RESET_NS) | tee $(1)/run.log; \
	echo "netsim-reset: ran in $$((SECONDS - start)) s"
endef

.PHONY: netsim-reset netsim-reset-rtl netsim-reset-mutant netsim-reset-rtl-mutant
.PHONY: netsim-mbist netsim-scan netsim-scan-slice netsim-scan-top netsim-scan-mutant netsim-scan-lockup-mutant netsim-cells

# Cell libraries, one for each simulator
netsim-cells: $(NETSIM_ICARUS_CELLS) $(NETSIM_VERILATOR_CELLS)

$(NETSIM_ICARUS_CELLS): $(NETSIM_TESTS)/cell_models.py
	python3 $< --kit $(NETSIM_KIT) --simulator icarus --out $@

$(NETSIM_VERILATOR_CELLS): $(NETSIM_TESTS)/cell_models.py $(NETSIM_TESTS)/seq_cells.v
	python3 $< --kit $(NETSIM_KIT) --simulator verilator --sequential $(NETSIM_TESTS)/seq_cells.v --out $@

# Four-state reset on the netlists
netsim-reset: $(NETSIM_ICARUS_CELLS)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	$(call netsim_reset_run,$(NETSIM_BUILD)/reset,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	@grep -q "^NETSIM RESET PASS" $(NETSIM_BUILD)/reset/run.log || { echo "netsim-reset: FAIL"; exit 1; }

# The same bench on the RTL
# Icarus cannot read the RTL's SystemVerilog, so Yosys elaborates it first without
# mapping, and the macros and clock gates stay as instances of their models.
netsim_elaborate = yosys -q -l $(2).log -p "read_liberty -lib $(NETSIM_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	read_liberty -lib $(NETSIM_LIBS)/fakeram_256x64.lib $(NETSIM_LIBS)/fakeregfile_128x64.lib; \
	read_slang $$(ls $(1)/common/*.sv $(1)/slice/*.sv $(1)/top/*.sv | tr '\n' ' ') --top dcr_top; \
	hierarchy -check -top dcr_top; proc; opt_clean; write_verilog -noattr $(2)"

netsim-reset-rtl: $(NETSIM_ICARUS_CELLS)
	mkdir -p $(NETSIM_BUILD)/reset_rtl
	$(call netsim_elaborate,$(NETSIM_ROOT)/rtl,$(NETSIM_BUILD)/reset_rtl/dcr_top_rtl.v)
	$(call netsim_reset_run,$(NETSIM_BUILD)/reset_rtl,$(NETSIM_BUILD)/reset_rtl/dcr_top_rtl.v)
	@grep -q "^NETSIM RESET PASS" $(NETSIM_BUILD)/reset_rtl/run.log || { echo "netsim-reset-rtl: FAIL"; exit 1; }

# Seen to fail: pxi_ready of the slice netlist driven by a flop without reset
netsim-reset-mutant: $(NETSIM_ICARUS_CELLS)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	python3 $(NETSIM_TESTS)/x_mutant.py --netlist $(NETSIM_SLICE_NETLIST) --module dcr_slice \
	    --port pxi_ready --clock core_clk --out $(NETSIM_BUILD)/reset_mutant/dcr_slice.v
	$(call netsim_reset_run,$(NETSIM_BUILD)/reset_mutant,$(NETSIM_TOP_NETLIST) $(NETSIM_BUILD)/reset_mutant/dcr_slice.v)
	@grep -q "^NETSIM RESET FAIL" $(NETSIM_BUILD)/reset_mutant/run.log \
	    && test "$$(grep -c 'pxi_ready\[[0-7]\] is x' $(NETSIM_BUILD)/reset_mutant/run.log)" = 8 \
	    || { echo "netsim-reset-mutant: FAIL, the bench missed the broken pxi_ready"; exit 1; }
	@echo "netsim-reset-mutant: PASS, the bench names pxi_ready of all eight slices in the broken copy"

# Seen to fail: the output FIFO count of the RTL without its reset
netsim-reset-rtl-mutant: $(NETSIM_ICARUS_CELLS)
	rm -rf $(NETSIM_BUILD)/reset_rtl_mutant
	mkdir -p $(NETSIM_BUILD)/reset_rtl_mutant
	cp -r $(NETSIM_ROOT)/rtl $(NETSIM_BUILD)/reset_rtl_mutant/rtl
	sed -i "/^ *store_count <= 5'd0;$$/d" $(NETSIM_BUILD)/reset_rtl_mutant/rtl/slice/dcr_out_fifo.sv
	@test "$$(diff $(NETSIM_ROOT)/rtl/slice/dcr_out_fifo.sv $(NETSIM_BUILD)/reset_rtl_mutant/rtl/slice/dcr_out_fifo.sv | grep -c '^<')" = 1 \
	    || { echo "netsim-reset-rtl-mutant: FAIL the store_count reset is not one line of dcr_out_fifo.sv"; exit 1; }
	$(call netsim_elaborate,$(NETSIM_BUILD)/reset_rtl_mutant/rtl,$(NETSIM_BUILD)/reset_rtl_mutant/dcr_top_rtl.v)
	$(call netsim_reset_run,$(NETSIM_BUILD)/reset_rtl_mutant,$(NETSIM_BUILD)/reset_rtl_mutant/dcr_top_rtl.v)
	@grep -q "^NETSIM RESET FAIL" $(NETSIM_BUILD)/reset_rtl_mutant/run.log \
	    && grep -q "pxo_valid\[[0-7]\] is x" $(NETSIM_BUILD)/reset_rtl_mutant/run.log \
	    || { echo "netsim-reset-rtl-mutant: FAIL, the bench missed the missing reset"; exit 1; }
	@echo "netsim-reset-rtl-mutant: PASS, the bench names pxo_valid of the broken copy"

# MBIST over AHB on the netlists, clean and with one stuck bit
netsim-mbist: $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	$(NETSIM_TESTS)/verilate.sh $(NETSIM_BUILD)/mbist mbist_tb $(NETSIM_JOBS) -I$(NETSIM_TESTS) \
	    $(NETSIM_TESTS)/mbist_tb.sv $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) $(NETSIM_VERILATOR_CELLS)
	@echo "netsim-mbist: run without a fault"
	@start=$$SECONDS; \
	$(NETSIM_BUILD)/mbist/obj/Vmbist_tb $(NETSIM_RANDOM) | tee $(NETSIM_BUILD)/mbist/clean.log; \
	echo "netsim-mbist: ran in $$((SECONDS - start)) s"
	@grep -q "^NETSIM MBIST PASS" $(NETSIM_BUILD)/mbist/clean.log || { echo "netsim-mbist: FAIL without a fault"; exit 1; }
	@echo "netsim-mbist: run with +macro_fault=$(NETSIM_FAULT)"
	@start=$$SECONDS; \
	$(NETSIM_BUILD)/mbist/obj/Vmbist_tb $(NETSIM_RANDOM) "+macro_fault=$(NETSIM_FAULT)" | tee $(NETSIM_BUILD)/mbist/fault.log; \
	echo "netsim-mbist: ran in $$((SECONDS - start)) s"
	@grep -q "^NETSIM MBIST PASS" $(NETSIM_BUILD)/mbist/fault.log || { echo "netsim-mbist: FAIL with the fault"; exit 1; }
	@faulted=$$(grep -c "stuck at 0 in" $(NETSIM_BUILD)/mbist/fault.log); \
	if [ "$$faulted" != 1 ]; then echo "netsim-mbist: FAIL $$faulted macros took the fault, expected 1"; exit 1; fi
	@echo "netsim-mbist: PASS"

# Scan shift through every chain
netsim-scan: netsim-scan-slice netsim-scan-top

# Run a scan bench: folder, optional log name and plusargs
netsim_scan_run = start=$$SECONDS; \
	$(1)/obj/Vscan_tb $(NETSIM_RANDOM) +chains=$(1)/chains.hex $(3) | tee $(1)/$(or $(2),run).log; \
	echo "netsim-scan: ran in $$((SECONDS - start)) s"

netsim-scan-slice: $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_need,$(NETSIM_SLICE_NETLIST))
	python3 $(NETSIM_TESTS)/scan_report.py --level slice --slice-report $(NETSIM_SLICE_CHAINS) \
	    --out $(NETSIM_BUILD)/scan_slice/chains.hex
	$(NETSIM_TESTS)/verilate.sh $(NETSIM_BUILD)/scan_slice scan_tb $(NETSIM_JOBS) \
	    $(NETSIM_TESTS)/scan_tb.sv $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_scan_run,$(NETSIM_BUILD)/scan_slice)
	@grep -q "^NETSIM SCAN PASS" $(NETSIM_BUILD)/scan_slice/run.log || { echo "netsim-scan-slice: FAIL"; exit 1; }

netsim-scan-top: $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	python3 $(NETSIM_TESTS)/scan_report.py --level top --slice-report $(NETSIM_SLICE_CHAINS) \
	    --top-report $(NETSIM_TOP_CHAINS) --out $(NETSIM_BUILD)/scan_top/chains.hex
	$(NETSIM_TESTS)/verilate.sh $(NETSIM_BUILD)/scan_top scan_tb $(NETSIM_JOBS) -DNETSIM_SCAN_TOP \
	    $(NETSIM_TESTS)/scan_tb.sv $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_scan_run,$(NETSIM_BUILD)/scan_top)
	@grep -q "^NETSIM SCAN PASS" $(NETSIM_BUILD)/scan_top/run.log || { echo "netsim-scan-top: FAIL"; exit 1; }
	@echo "netsim-scan-top: again with core_clk $(NETSIM_SCAN_LAG_NS) ns after ahb_clk"
	@$(call netsim_scan_run,$(NETSIM_BUILD)/scan_top,lag,+core_lag_ns=$(NETSIM_SCAN_LAG_NS))
	@grep -q "^NETSIM SCAN PASS" $(NETSIM_BUILD)/scan_top/lag.log || { echo "netsim-scan-top: FAIL with core_clk lagging"; exit 1; }

# Seen to fail: a slice report with chain 3 one flop longer than the netlist
netsim-scan-mutant: netsim-scan-slice
	mkdir -p $(NETSIM_BUILD)/scan_mutant
	awk '$$1 == "chain" && $$2 == 3 { $$6 = $$6 + 1 } { print }' $(NETSIM_SLICE_CHAINS) > $(NETSIM_BUILD)/scan_mutant/scan_chains.txt
	python3 $(NETSIM_TESTS)/scan_report.py --level slice --slice-report $(NETSIM_BUILD)/scan_mutant/scan_chains.txt \
	    --out $(NETSIM_BUILD)/scan_mutant/chains.hex
	$(NETSIM_BUILD)/scan_slice/obj/Vscan_tb $(NETSIM_RANDOM) +chains=$(NETSIM_BUILD)/scan_mutant/chains.hex \
	    | tee $(NETSIM_BUILD)/scan_mutant/run.log
	@grep -q "^NETSIM SCAN FAIL 1 of 8 chains" $(NETSIM_BUILD)/scan_mutant/run.log \
	    && grep -q "^chain 3 .*FAIL disagrees with the chain report" $(NETSIM_BUILD)/scan_mutant/run.log \
	    || { echo "netsim-scan-mutant: FAIL, the bench accepted the altered report"; exit 1; }
	@echo "netsim-scan-mutant: PASS, the bench rejects the altered report for chain 3"

# Seen to fail: the top netlist with its lockup latches made buffers, shifted with core_clk lagging
netsim-scan-lockup-mutant: $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_need,$(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST))
	@grep -q "DLLx[1-3]_ASAP7_75t_. scan_lockup_" $(NETSIM_TOP_NETLIST) \
	    || { echo "netsim-scan-lockup-mutant: FAIL $(NETSIM_TOP_NETLIST) has no lockup latch"; exit 1; }
	mkdir -p $(NETSIM_BUILD)/scan_lockup_mutant
	perl -0pe 's/DLLx[1-3]_ASAP7_75t_. (scan_lockup_\d+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/BUFx2_ASAP7_75t_R $$1 (.A($$2),\n    .Y($$3));/g' \
	    $(NETSIM_TOP_NETLIST) > $(NETSIM_BUILD)/scan_lockup_mutant/dcr_top.v
	@! grep -q "DLLx[1-3]_ASAP7_75t_. scan_lockup_" $(NETSIM_BUILD)/scan_lockup_mutant/dcr_top.v \
	    || { echo "netsim-scan-lockup-mutant: FAIL a lockup latch is left in the copy"; exit 1; }
	python3 $(NETSIM_TESTS)/scan_report.py --level top --slice-report $(NETSIM_SLICE_CHAINS) \
	    --top-report $(NETSIM_TOP_CHAINS) --out $(NETSIM_BUILD)/scan_lockup_mutant/chains.hex
	$(NETSIM_TESTS)/verilate.sh $(NETSIM_BUILD)/scan_lockup_mutant scan_tb $(NETSIM_JOBS) -DNETSIM_SCAN_TOP \
	    $(NETSIM_TESTS)/scan_tb.sv $(NETSIM_BUILD)/scan_lockup_mutant/dcr_top.v $(NETSIM_SLICE_NETLIST) $(NETSIM_MACROS) $(NETSIM_VERILATOR_CELLS)
	@$(call netsim_scan_run,$(NETSIM_BUILD)/scan_lockup_mutant,lag,+core_lag_ns=$(NETSIM_SCAN_LAG_NS))
	@grep -q "^NETSIM SCAN FAIL" $(NETSIM_BUILD)/scan_lockup_mutant/lag.log \
	    && ! grep "^chain " $(NETSIM_BUILD)/scan_lockup_mutant/lag.log | grep -v "+core_clk" | grep -q FAIL \
	    && grep "^chain " $(NETSIM_BUILD)/scan_lockup_mutant/lag.log | grep "+core_clk" | grep -q FAIL \
	    || { echo "netsim-scan-lockup-mutant: FAIL, the bench did not single out the chain without its lockup latch"; exit 1; }
	@echo "netsim-scan-lockup-mutant: PASS, only the chain that lost its lockup latch fails with core_clk lagging"

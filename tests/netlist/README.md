# Netlist simulations

These benches run the gate-level netlists of dcr_top and dcr_slice with the kit's cell models and the behavioural macro models of `rtl/models`. The top netlist instantiates dcr_slice as a black box, so you always give it a slice netlist as well. They check three things that the RTL bench cannot see: that every control output is known after the minimum reset in four-state simulation, that the memory BIST finds all 80 macros clean (and exactly one faulted macro when you inject a fault), and that every scan chain shifts with the length and inversion parity that the flow reports.

Every target prints its progress and ends with a line `NETSIM ... PASS` or `NETSIM ... FAIL`. A missing netlist, report or tool is a failure.

## Targets

| Target | Simulator | Check |
|---|---|---|
| `netsim-reset` | Icarus, four-state | Both resets low for their minimum (32 core_clk cycles, 4 ahb_clk periods), then 1 us of run with three register reads. Every X or Z on a control output is named. |
| `netsim-reset-rtl` | Icarus, four-state | The same bench on the RTL, elaborated by Yosys first because Icarus cannot read the RTL's SystemVerilog. |
| `netsim-mbist` | Verilator | March C- started through CTRL, `MBIST cycles N` from the CTRL write to the STATUS read that shows bist_done, at most 30,000. All 80 fail bits must be clear, then a second run with `+macro_fault` must set exactly the faulted macro's bit. |
| `netsim-scan-slice`, `netsim-scan-top`, `netsim-scan` | Verilator | Shift mode (scan_en = 1, test_mode = 1, both clocks at 10 ns). Each chain gets its own pseudo-random pattern of the longest reported length plus 20 bits. The bench measures each chain's delay and parity and compares them with the chain report. More than 1,200 flops is a failure. `netsim-scan-top` runs a second time with core_clk 2 ns after ahb_clk (`NETSIM_SCAN_LAG_NS`), where a chain that crosses from ahb_clk into core_clk shifts right only through its lockup latch. |

The control outputs of dcr_top are pxi_ready, pxo_valid, ahb_hreadyout and ahb_hresp. The payload outputs are checked only while they are qualified: pxo_sol and pxo_data of link p while pxo_valid[p] is 1, and ahb_hrdata in the last cycle of an OKAY read. scan_out carries data only with scan_en = 1 and is not checked in functional mode.

## Variables

| Variable | Default |
|---|---|
| `NETSIM_SLICE_NETLIST` | `build/dcr_slice/6_final.v` |
| `NETSIM_TOP_NETLIST` | `build/dcr_top/6_final.v` |
| `NETSIM_SLICE_CHAINS` | `build/dcr_slice/reports/scan_chains.txt` |
| `NETSIM_TOP_CHAINS` | `build/dcr_top/reports/scan_chains.txt` |
| `NETSIM_FAULT` | `u_slice_3.g_bank[5].u_bank`, a substring of the macro's instance path |
| `NETSIM_RESET_NS` | `1000`, run time after the core reset is released |
| `NETSIM_SCAN_LAG_NS` | `2`, how far core_clk lags ahb_clk in the second top scan run |

To run on the synthesized netlists instead of the final ones:

```
make netsim-reset NETSIM_SLICE_NETLIST=build/dcr_slice/orfs/results/1_2_yosys.v \
                  NETSIM_TOP_NETLIST=build/dcr_top/orfs/results/1_2_yosys.v
```

The fault text matches the hierarchical Yosys netlist (`u_slice_3.g_bank[5].u_bank.u_ram.u_macro`) and the flat OpenROAD netlist (`u_slice_3.g_bank[5].u_bank/u_ram/u_macro`) alike. The bench reads the expected fail bit (10p + m) from the text, and the target fails unless exactly one macro model reports the stuck bit.

## Cell models

`cell_models.py` writes one cell library for each simulator into `build/netsim/cells`, with each RVT model of the kit renamed for the L and SL flavours as well. Two changes to the kit's behaviour are needed, and you should keep them in mind when you read a result:

* Icarus uses the kit's UDP flops with a 10 ps delay added on every flop output. Without it, a flop at the end of a deep zero-delay clock tree samples data that a flop nearer the root has already changed in the same edge.
* Verilator evaluates the kit's sequential UDP tables without nonblocking semantics, so a chain of them shifts through every flop in one edge. The Verilator library therefore takes the kit's `dff.v` for DFFHQN and the behavioural flops and clock gates of `seq_cells.v` for SDFH, DFFHQx4 and ICG. A sequential cell without a model stops the build.

The Verilator runs are two-state, with every flop started from a random value (`--x-initial unique`, `+verilator+rand+reset+2`).

## Checks seen to fail

| Target | Broken input | Expected verdict |
|---|---|---|
| `netsim-reset-mutant` | Copy of the slice netlist whose pxi_ready comes from a flop without reset | FAIL naming pxi_ready[0] to pxi_ready[7] |
| `netsim-reset-rtl-mutant` | Copy of the RTL without the reset of the output FIFO's store_count | FAIL naming pxo_valid[0] to pxo_valid[7] |
| `netsim-scan-mutant` | Copy of the slice chain report with chain 3 one flop longer | FAIL for chain 3 only |
| `netsim-scan-lockup-mutant` | Copy of a top netlist with its lockup latches made buffers, shifted with core_clk lagging | FAIL for the chains with a lockup latch only |

Each of these targets passes only when the bench fails in the expected way. A synthesized netlist, whose scan outputs are tied low, also fails `netsim-scan` on every chain.

## Run times

Measured with 3 threads, on a machine shared with place-and-route runs, for the synthesized and the first stitched netlists (about 382,000 cells with the eight slices):

| Step | Time |
|---|---|
| `netsim-reset`, Icarus compile and 1 us of run | 3.5 min (synthesized), 5 min (stitched) |
| `netsim-reset-rtl` | 30 s |
| `netsim-mbist`, Verilator build of top and slices | 18 min (synthesized), 23 min (stitched), then 6 to 12 s a run |
| `netsim-scan-slice`, Verilator build | 1.5 to 3 min, then under 1 s |
| `netsim-scan-top`, Verilator build | 14 min, then 3 s |

A Verilator build is kept in its folder under `build/netsim` and redone only when the command line or the md5 of a source changes.

# Deconvolution resampler

This block is the stage-vibration deconvolution resampler of a TDI wafer-inspection image computer. It restores an 8,192-column swath: each of eight hardened partitions (`dcr_slice`, 1,024 columns, two 16-bit pixels a cycle) filters eight neighbouring lines with a per-zone inverse kernel, and the top (`dcr_top`) turns encoder and accelerometer samples into one kernel index per 64-column zone and resamples the swath to a uniform line pitch. It is built in ASAP7 for core_clk at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), with an AHB-Lite register port on a 250 MHz fabric clock, memory BIST and scan.

![Placed dcr_top with its eight slices and the monitor keep-out](runs/dcr_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at the real clock. The slice meets the placement goal of about 5% of the period (-45.3 ps), the top does not (-75.5 ps). Clock trees, routing, GDS, hand-off views and the full sign-off run are not built yet. The table below gives each target against what has been measured, with the run behind each figure.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained line period | at most 562 cycles a line | 550 cycles | bench `test=workload` (`signoff --only bench`, dcr_top) |
| Kernel update | at most 13 cycles, last final metric to zone 0 at the farthest slice | 13 cycles | `make kernel-loop` |
| MBIST, 80 macros | within 30,000 cycles, per-macro pass/fail over AHB | 2,628 cycles, fault flagged on its own bit | bench `test=mbist`, `test=mbist_fault` |
| Bench | twelve self-checking runs against the model | 12 of 12 pass | `signoff --only bench`, dcr_top |
| Mutants | 85% of 30, 70% of 20 in control | top draw: 28 of 30 and 16 of 20; slice draw: 24 of 30 (missed) | `signoff --only mutants` at both levels (runs/verification.rst) |
| Slice setup at placement | within about 5% of 889 ps at SS (-45 ps) | -45.3 ps WNS, -18.5 ps hold at FF before repair | run S4, `make place-slice` |
| Top setup at placement | within about 5% of 889 ps at SS (-45 ps) | -75.5 ps WNS (missed: pixel links across the die) | run T3, `make place-top` |
| Slice cells | planned 26,000 | 44,947 after synthesis | run S1 (runs/slice_synthesis.rst) |
| Top cells | planned 14,000 | 22,343 after synthesis | run T1 |
| Utilization | 54% slice, 56% top logic region | 53.95% and 56.0% at floorplan, 55.1% and 55.8% placed | runs S4 and T3 |
| SLVT share | at most 25% of cells | 25.8% of the slice's placed cells (missed) | run S4 |
| Outline | 1.3:1, channels at most 12 um | 493.0 x 379.1 um (1.300:1), channels 10 um, slice 113.2 x 170.6 um | runs S4 and T3 |
| Keep-out | 55 x 55 um at W/4 and H/3 from the north edge | placed at (123.3, 252.8) um against (123.2, 252.7), blocked M1 to M7 | run T3, `make check-floorplan-top` |
| Setup and hold in every mode, SS and FF, extracted | no negative slack | not run | open |
| Static IR drop | 0.8% slice, 2.2% top | not run | open |
| DRC and LVS | no error beyond a stock block's | not run | open |
| Flat timing across both levels | no negative slack | not run | open |
| Scan | 8 chains a slice, 4 at the top, at most 1,200 flops each | flops swapped, chains not stitched | open |

Figures that rest on the abstract SRAM models (macro timing and power) are estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`) and the design review table |
| `rtl/` | SystemVerilog: `slice/`, `top/`, `common/` (wrappers of macros, clock gates and synchronizers), `models/` (behavioural macro models) |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases (`cases/`), the kernel loop probe and the CI script |
| `constraints/` | SDC of both levels, each covering the modes func, mbist and shift (SIGNOFF_MODE) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the asap7 platform ($FLOW_HOME), Yosys with read_slang, Verilator, OpenROAD and Python 3 with NumPy. Only SIGNOFF PASS counts as signed off.

## Use

```
make cases          # regenerate the bench cases from the model
make model-test     # self-test of the reference model
make elab-taps      # elaborate dcr_slice at TAPS = 6, 8 and 10
make kernel-loop    # measure the kernel update loop
make place-slice    # synthesis, floorplan and placement of dcr_slice
make slice-views    # abstract and timing models of the placed slice
make place-top      # the same for dcr_top on the placed slice's views
make check-floorplan-slice check-floorplan-top   # floorplan and scan targets
make ci             # the CI checks (tests/run_ci.sh)
```

Build outputs go to `build/`, which can be a link to a cache folder. Each OpenROAD stage is redone when the md5 of its inputs changes.

## Test command

CI runs `bash .ci/run`, which calls `make ci`. That runs the model self-test, the case comparison, the TAPS elaboration, the kernel loop probe, `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through placement with its placement checks (unconstrained endpoints, unmatched constraints, macro legality, supplies) and the floorplan check, the top synthesis, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`.

## Open items

See `signoff/pending` and runs/runs.rst. In short: clock trees, scan stitching, routing, GDS, views, the full sign-off run at both levels, flat timing, IR drop, and the four-state, scan shift and MBIST simulations of netlists are not done.

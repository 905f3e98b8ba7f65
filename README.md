# Deconvolution resampler

This block is the stage-vibration deconvolution resampler of a TDI wafer-inspection image computer. It restores an 8,192-column swath: each of eight hardened partitions (`dcr_slice`, 1,024 columns, two 16-bit pixels a cycle) filters eight neighbouring lines with a per-zone inverse kernel, and the top (`dcr_top`) turns encoder and accelerometer samples into one kernel index per 64-column zone and resamples the swath to a uniform line pitch. Every pixel link is registered at both ends: a link stage beside the die-edge pins and port flops at the slice. It is built in ASAP7 for core_clk at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), with an AHB-Lite register port on a 250 MHz fabric clock, memory BIST and scan.

![dcr_top layout T28, final database after its clock mend stage, with the eight slices, the band, the edge columns and the monitor keep-out](runs/dcr_top_route.png)

The current RTL is that of commit 239b3ff. Its output line scheduler decides a slot 19 cycles after its record's pop with any number of drops (7 without a drop), so the line period is 550 cycles at every OUT_PITCH, drops included (DR-47). **The top is not signed off on the current RTL.**

- **The slice is signed off** on the current RTL. S12, made by `make route-slice gds-slice slice-views` from an empty build folder (8 threads, 103 minutes), passes its full runs SL12 (commit 0b2b835, `--record`), SL13 (commit 15948e5) and SL14 (commit 6ba9107, on the slice of run C1 below, S12 bit for bit): `SIGNOFF PASS dcr_slice`, 30 checks passed (29 in SL14, whose lock check does not apply in a clone outside this checkout; `signoff lock` here passes), setup +2.9 ps at SS, hold +7.7 ps at FF, 27.42 mW with the macro power added (estimate), static drop 0.32%, no router marker, DRC and LVS clean, the planted table fault caught.
- The top's layout of the current RTL is **T28**: T27, made by the build's own stages from synthesis on with the default 8 threads (commit 15948e5), with the clock mend stage of commit d8d6b1f, which gives the cells on the paths into the slices' core_rst_n pins faster threshold-voltage flavours (DR-48). On T28 with S12, flat timing passes (FT28: setup +2.5 ps at SS, +4.10 ns in shift, hold +7.7 ps at FF), and so do the four-state reset, MBIST and scan shift netlist simulations and the own layout checks (runs/tenth_pass.rst). The hand-off views and runs/handoff.rst come from T28 and S12.
- T28's sign-off run TL11 (`signoff run signoff/dcr_top.toml --record -j 7`, commit d8d6b1f) ended and renewed runs/signoff.csv: setup +10.9 ps at SS, hold +6.4 ps, 5,564.08 um2 of top cells. When its log was last read, every check that had ended had passed, slack among them, and drc, mutants, faults, levels, goals and record were still running. Its report and log were lost with the machine before its verdict was read, so **no sign-off verdict on T28 is known**.
- A `make signoff` from a clean clone of commit 6ba9107 (run C1, `make -j 2 signoff`, 8 threads, started at 15:02 UTC on 2026-12-30) **had not ended at this commit**. Commit 6ba9107 holds the flow and RTL of T28's clock mend stage (d8d6b1f); the commits after it change only the README and runs/. C1's slice is S12 bit for bit (6_final.odb MD5 30d82ae04155, as in runs/handoff.rst), and SL14 on it ends with every figure equal to SL12's. Its top synthesis equals TR1's (30,834 cells), and its top's clock mend stage wrote 6_final.odb at 22:24 UTC with the MD5 4299ea164a0e that runs/handoff.rst gives for T28: **C1's top is T28 bit for bit**, every stage's figures equal to T27's and T28's. Its GDS, hand-off views, both sign-off runs and own checks had not ended at this commit. The last sign-off runs that ended with a read verdict are SL14 on the slice (commit 6ba9107) and TL9 on T24 at the top (RTL of b9f31c8).
- The top's last signed-off layout is T24 (TL9, `SIGNOFF PASS dcr_top`, 29 checks), on the RTL of b9f31c8, whose scheduler takes 567 to 569 cycles a line when OUT_PITCH is under half the line pitch, against the limit of 562 (runs/fifth_pass.rst).
- The RTL ECO stages that patched T24 to the current RTL (flow/rtl_eco.mk, flow/scripts/top/rtl_patch.tcl, rtl_repair.tcl, rtl_eco.tcl, rtl_eco_scan.tcl and rtl_eco.py) stay in the tree but outside the build and CI: the Makefile does not include flow/rtl_eco.mk. They run at commit 15948e5, on a build folder that holds T24 (runs/eighth_pass.rst).
- On the current RTL the top's bench, coverage and mutants pass in sign-off (TF24, TF25: 16 of 16 bench items, `bench_line_cycles` 550, 550 with drops, MBIST 2,637 cycles, mutants 28 of 30 and 16 of 20), as do `make sched-test` (7 and 19 cycles) and `make kernel-loop` (13 cycles, K1).

The table gives each target against what has been measured, with the run behind each figure. Runs are listed in runs/runs.rst. The top's layout figures come from T28 and its runs (runs/tenth_pass.rst), except the static drop, which TL11's lost report held, and where a row names T24.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained line period | at most 562 cycles a line | 550 cycles, with the link stages; 550 cycles also at OUT_PITCH 200, 100 and 1, with up to 1, 2 and 255 drops in a slot, and at the sensor's rate of 562.5 cycles a line the delay from a line's offer to its output grows by at most 9 cycles over 23 lines (RTL of b9f31c8: 568 and 569 cycles, growth 105 and 143) | bench `test=workload` and `test=swath` (cases drop_rate) on the RTL of 239b3ff (TF24), of 95be00d (SL11) and of be32c11 (TF23, SL10); before: the same bench on b9f31c8 |
| Kernel update | at most 13 cycles at the farthest slice | 13 cycles, with the metric sum in carry-save form | `make kernel-loop` on the RTL of 239b3ff (and of be32c11 and b9f31c8) |
| MBIST, 80 macros | within 30,000 cycles | 2,637 cycles on the RTL of 239b3ff (TF24), of 95be00d (SL11), of be32c11 (TF23, SL10) and of b9f31c8 (SL9, TL9); on T28's final netlist with S12's all 80 macros clear in 2,623 cycles, and a fault in bank 5 of slice 3 flags fail bit 35 alone | bench `test=mbist`, TF24, `make netsim-mbist` on T28 and S12 |
| Bench | self-checking against the model, at most 12 runs under 40 s | 12 of 12 pass on the RTL of 239b3ff (TF24) and of be32c11 (TF23) as on b9f31c8, with a link-rule monitor on every pin, random ready patterns and valid gaps, the held-start run `test=pins`, every register written and read back, resets placed in each cycle of a register transfer and at their minimum lengths, ahb_hreadyout checked high through every bridge reset, KCOMMIT swept across slot starts and swaths across the encoder wrap and with the stage ahead of the output grid. Since commit 0b2b835 the run test=resets also resets the core alone, and then starts a swath, while a decided slot waits behind a stalled output line, and compares every output line of the swaths that follow; since commit e1e668b the slice port bench's run test=bist_reset places a core reset in each of 12 cycles of a mismatching BIST read and requires the fail bits to stay 0. **The 40 s is not met**: the 12 runs take 58 s together at `-j 4` on an idle machine (TB1), and took 55 s on the bench of commit 2e86c7b (TB0); the longest runs are test=swath and test=resets at about 20 s each | bench runs on b9f31c8 and 67e6f7a, TF22, SL9, SL12, TB0, TB1 |
| Coverage | 90% of lines and branches | pass on the RTL of 239b3ff (TF24: top 99.7% of lines and 98.9% of branches) and at both levels on the RTL of be32c11 (TF23: top 99.7% of lines and 99.0% of branches; SL10) and of b9f31c8, one exclusion: top 99.7% of lines and 99.0% of branches with case many_drops (97.4% and 95.8% before it), slice 99.6% of lines and 99.5% of branches (98.4% of branches by the design's own bench alone) | TC22, SL9 |
| Mutants | 26 of 30 and 14 of 20 | pass on the RTL of 239b3ff: top 28 of 30 and 16 of 20 in TF24 and TF25 (bench of commit 0b2b835), with TF23's survivors; pass at both levels on the RTL of be32c11: top 28 of 30 and 16 of 20 in TF23, with the survivors 22, 29, 90, 101, 108 and 109 (the scheduler's 91 is gone with its code), slice 100% in SL10. On the RTL of b9f31c8: top 28 of 30 and 15 of 20 (TF22, with case many_drops, which catches survivor 4 of the CI run), whose seven survivors (22, 29, 90, 91, 101, 108, 109) change no port of the top (runs/verification.rst, `make held-start-proof` for 29); slice 100% with the slice port bench and 96.7% and 95.0% by the design's own bench alone, which binds at a release | TF22, SL9 |
| Slice setup, every mode, SS, extracted | no negative slack | +2.9 ps in func and mbist (pxo_data[30] out of the skid), +4.65 ns in shift; S11 read +3.2 ps (S10 in SL6: +2.9 ps; first pass: -45.2 ps in SL3) | SL12 on S12, SL9 on S11 |
| Slice hold, FF, extracted | no negative slack | +7.7 ps in every mode at FF (a bank's scan input), +24.8 ps at SS, with the pixel inputs' 3% minimum outside (DR-29); S11 read +8.6 ps (S9: -4.0 ps on 9 pixel data inputs in SL4) | SL12 on S12, SL9 on S11 |
| Slice clock | port registers within 30 ps of the mean | port skew 13.0 ps at SS around a mean arrival of 211.4 ps, clock slew 40.2 ps at TT; S11: port skew 13.0 ps, latency 211.4 ps, skew 24.2 ps, slew 33.5 ps | SL12 on S12, SL9 on S11 |
| Slice electrical | Liberty slew limits | pass, with the SRAM clock gates upsized to x4 by the ECO stage | SL9 on S11 |
| Slice routing, DRC, LVS | no error beyond a stock block's | no router marker, DRC and LVS pass (S9: 2 M4 spacing markers against the notch) | SL12 on S12, SL9 on S11 |
| Slice power and static IR drop | drop at most 0.8%, with 1.5 mW in each bank and 1.0 mW in the table | 27.4 mW on the workload, 14.8 mW of it in the macros with each macro's shortfall added (estimate; 18.8 mW without it in SL7), drop 0.32% (2.26 mV), the same on S12 | SL9 on S11, SL12 on S12 |
| Top setup, SS | no negative slack | T28: +10.9 ps at SS in TL11's record (runs/signoff.csv), +10.9 ps on the final stage's own extraction (u_resample_sched.product[14]), +4.10 ns in shift (FT28). T24 (RTL of b9f31c8): +7.7 ps in func and mbist, +4.05 ns in shift (TL9) | TL11 and the final and clock mend stages on T28, FT28, TL9 on T24 |
| Top hold, FF | no negative slack | T28: +6.4 ps in TL11's record, +7.5 ps on the clock mend stage's own extraction at FF. T24: +6.1 ps in every mode at FF (TL9) | TL11 and the clock mend stage on T28, TL9 on T24 |
| Top routing, GDS, sign-off | full run, clean | T28: the ECO stage's route (second session), both routes of the final stage and the clock mend's route end with no marker, GDS written; TL11's routing and lvs had passed when its log was last read, its drc had not ended. T24: TL9 passes routing, drc (no marker in the judged rules on 398 of 1,989 windows) and lvs | T28's stages, TL11, TL9 on T24 |
| Top sign-off | SIGNOFF PASS | **Not met on the current RTL.** T28: TL11 ended, its verdict lost unread (see the status above). T24 (RTL of b9f31c8), run TL9 with `--record`: `SIGNOFF PASS dcr_top`, 29 checks passed | TL11 on T28, TL9 on T24 |
| Top static IR drop | at most 2.2% from the bumps to the slice pins | T28: TL11's ir had passed when its log was last read; its figures were lost with the report. T24: 1.59% on VDD (11.2 mV) and 1.58% on VSS (11.0 mV), with each slice at 27.42 mW and the top's own cells at 13.9 mW (estimate, since the macro power rests on the abstract SRAM models) | TL11 on T28, TL9 on T24 |
| Flat timing across both levels | no negative slack | T28's final netlist and SPEF with S12's, every slice copy by -path: setup +2.5 ps at SS in func and mbist (scan_in[38] into u_slice_4's first chain flop), +4.10 ns in shift, the slice reset paths +30.1 ps, hold +7.7 ps at FF (**met**). T27, before the clock mend stage's Vt swaps: -43.0 ps (TNS -1.70 ns) behind slice_rst_n into core_rst_n of slices 3 and 7 (DR-48) | `make flat-timing` on T28 and S12 (FT28), on T27 and S12 (FT27) |
| Scan | 8 chains a slice, 4 at the top, at most 1,200 flops, shift simulation | slice chains 531 and 532 flops; top chains 1,189, 1,189, 1,189 and 1,186 flops (the last with 360 ahb_clk flops, the lockup latch and 826 core_clk flops), 4,753 of the 4,800 places; all 68 chains pass the shift simulation on T28's final netlist with S12's | S12, T27's stitch stage (T28 keeps it), `make netsim-scan` on T28 and S12 |
| Four-state reset | no control output unknown after reset | none unknown on T28's final netlist with S12's (1,157 core_clk cycles, 3 reads checked) | `make netsim-reset` on T28 and S12 |
| SLVT share | at most 25% of cells | 3.62% of the design (384,094 cells with 8 slices; the top's own cells 9.5%) | `make slvt-share` on S12 and T28 |
| Utilization | 54% slice, 56% top logic region at floorplan | 54.35% and 55.99% at floorplan (within 0.5 points); after routing slice 56.98% and top region 52.29% (top cells 5,564.1 um2) | `make utilization` on S12 and T28 |
| Outline | 1.3:1, channels at most 12 um, top at most 197,000 um2, slice at most 19,700 um2 | 504.684 x 388.260 um (195,948 um2, 1.300:1), channels 11.964 and 11.976 um (whole sites), edge columns 10 um, band 24.6 um; slice 112.158 x 167.940 um (18,836 um2). First pass: 501.0 x 385.3 um with 6 um columns and an 8.1 um south channel | `make check-floorplan-top` on T19, S10 |
| Keep-out | 55 x 55 um at W/4 and H/3 from the north edge, nothing below M8 | centre (126.198, 258.870) um against (126.171, 258.840); no shape below M8 inside it in the flat GDS | `make check-floorplan-top` on T19, `make keepout-gds` on T28 |

Figures that rest on the abstract SRAM models (macro timing and power) are estimates.

## RTL freeze

The RTL is frozen at commit 0efb27d (the bridge's reset branch was the last design change, found by the four-state netlist simulation). From here an RTL change needs a reason from a report, a review finding or a failing test. Since the freeze:

| Change | Reason | Commit |
|---|---|---|
| scan_en gates the top's scan outputs | the clock tree report of run T6: 54 scan outputs missed their func-mode budget by up to 100.8 ps, since that budget left the top 44.5 ps for a die-crossing wire; the outputs are only used in shift | 982bc69 |
| line_sync's drain pairs records and starts empty slots while a slice holds a line start | DR-22: a swath start written while input lines waited for their motion records never completed (test=swath_hold, now the first case of test=swath, failed) | 9471283 |
| Slice pixel ports registered: pixel inputs into port flops, pxi_ready from a flop, outputs from a two-entry skid that pxo_ready steers directly | slice setup -45.2 ps at SS in SL3, worst on the FIFO head behind pxo_ready (DR-24) | 14e7225 |
| Link stages at the die edges: an east stage of two entries for each pxo link and a west stage of one entry with a line-aware pxi_ready for each pxi link | TL2: pixel outputs -103.4 ps at SS; flat timing of T11 and S7: -189.5 ps at SS on slice 7's west inputs (DR-24, DR-25) | 775246c, 4863716 |
| A line enable at the west stages leads lin_in_en to the slices by three cycles | the link unit bench (`make link-swath-test`): a swath or BIST start within two cycles of a line start lost a transfer at the west stage (DR-25) | bd007a3 |
| Register reads distributed: each unit decodes its own registers into a read word flop, an OR tree with one register level feeds the bridge, and the acknowledge waits for a read valid | TL2 on T11: 2,142 routing violations, 198 DRC markers and 82 LVS shorts at the hub's read multiplexer, whose select nets drove 23 to 45 loads (DR-23) | d994bcb |
| Metric sum registered in carry-save form and resolved in the threshold subtraction | TL2: setup -132.6 ps at SS on the metric sum of the kernel loop's cycle 2 (DR-26) | 730765c |
| Multiplier and adder tree registered in carry-save form between their two stages | SL3: the multiplier's first stage held partial products, compression and a 21-bit carry chain in one cycle (-31.9 ps in tap 3) | 2981caf, ef2a827 |
| The east link stage loads its skid word in every cycle that the skid is empty, so pxo_ready steers only the head | TL3a on T17: setup -16.8 ps at SS on the skid registers behind pxo_ready[6], whose enable reached 67 registers | f34e64e |
| The west link stage keeps the compare of its transfer count with the line's last transfer in a register that the count's update sets | flat timing of T19g and S10: setup -22.7 ps at SS on pxi_valid[7] into the west stage's closing register, through the compare that synthesis shared with the count's increment as eight OR gates behind pin_take, all SLVT (DR-35); the top bench, coverage, mutants, link-test, link-swath-test and held-start-proof pass on the change, which layout T21 is the first to carry | 700e503 |
| A yielding slot waits while a committed kernel waits for its table write or is in it | test=rewrite (case kernel_zero): a KCOMMIT that met a slot start gave zone 0 the old kernel 0 and zones 1 to 15 the new one, because the guard is loaded a cycle after the write is decided (DR-40) | 8d586d1 |
| The motion front end takes pos as the encoders' midpoint on the 2^20 circle | test=swath (case wrap_yaw): with a yaw of 2,000 counts across the encoder wrap, pos was 2^19 counts off and the swath gave 9 of 33 lines (DR-41) | 8d586d1 |
| After a drop the scheduler decides again on the advanced position, one drop in the normal 11 cycles and more by a closed form of two serial divisions | test=swath (cases fast_stage and short_pitch): two lines behind, every later slot dropped its output (127 outputs and 66 drops in 193 slots at 260 counts a line, DR-42); the divisions share the products' registers so that the top's flops fit four chains of 1,200 | 8d586d1, b9f31c8 |
| ahb_hreadyout and ahb_hresp follow ahb_rst_n directly while it is low, and the bridge abandons an open data phase | test=resets: ahb_hreadyout was 0 for up to four cycles after the first ahb_clk edge with ahb_rst_n low, against AHB-Lite's reset rule (DR-43) | 8d586d1 |
| The scheduler forms both products four bits a cycle and divides out any number of drops two quotient bits a cycle, so every slot is decided within 18 cycles of its record's pop (7 without a drop) | test=swath (cases drop_rate/pitch_100 and pitch_1): a slot with two or more drops was decided in up to 63 cycles, and the line period rose to 568 and 569 cycles against 562; at the sensor's rate the delay from a line's offer to its output grew by 105 and 143 cycles over 23 lines (DR-47). The top has 24 fewer flops (4,751 against 4,775) | be32c11 |
| The scheduler forms the division's three distance sums and the two next positions after drops beside the trials and the remainder's test, which then only select; registers, states and decision times are unchanged | RTL ECO run 7_2 on the RTL of be32c11: setup -63.8 ps at SS on placement parasitics, only on next_position and distance, each an adder behind a wide compare; `tests/sched/equiv.sh` proves the change equal to be32c11 | 95be00d |
| The division adds each quotient digit's multiple of OUT_PITCH to the distance a cycle after the digit, from a register, and a new state adds the last, so a slot with drops is decided in 19 cycles of its record's pop, against 18 | the ECO's repaired placements of 95be00d: setup -10.6 ps (run R1) and -36.1 ps (run R3) at SS, only on distance, behind the digit of the division's trials; the scheduler's synthesis slack went from +75.4 ps to +201.3 ps | 239b3ff |

The outline rests on these figures. The routed slice has 6,218 um2 of standard cells (SL2, without taps and fill). At 54% it needs 11,516 um2 of rows, against 10,643 um2 in the current floorplan, so at its width of 113.2 um the slice would grow by about 7.7 um to 178.6 um, and the die's rule 4 w >= 2.6 h + 8 um then asks for a slice width of at least 118.1 um. The current slice runs at 58.4% of its rows after routing. The routed top of T11 has 3,302 um2 of cells in its logic region (60.4% of the region's rows) and 3,876 um2 in all, with the link repeaters and the clock trunk (`make utilization`). The synthesis of T11 (without FSM recoding) gives 3,063 um2 of top logic, and its region at 56% is 256.5 x 21.3 um in the 22.4 um band of the 501.0 x 385.3 um die.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`) and the design review table |
| `rtl/` | SystemVerilog: `slice/`, `top/`, `common/` (wrappers of macros, clock gates and synchronizers), `models/` (behavioural macro models) |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases (`cases/`), the kernel loop probe, the netlist simulations (`netlist/`), the layout checks (`physical/`), and the CI and sign-off scripts |
| `constraints/` | SDC of both levels, each covering the modes func, mbist and shift (SIGNOFF_MODE) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the asap7 platform ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout with its Python module, and Python 3 with NumPy. Only SIGNOFF PASS counts as signed off.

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
make route-slice gds-slice    # clock tree, routing, SLVT recovery, fill, extraction and GDS of dcr_slice
make route-top gds-top        # the same for dcr_top, on the routed slice's views
make handoff                  # GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels
make netsim-reset netsim-mbist netsim-scan   # four-state reset, MBIST and scan shift on the netlists
make flat-timing slvt-share utilization keepout-gds   # the project's own layout checks
make bin-density    # cell density of the top logic region in 10 um bins
make slice-ports link-test link-swath-test reads sched-test   # unit benches of the slice ports, link stages, register reads and output line scheduler
make held-start-proof   # proof that no slice holds a line start behind its west link stage
make slice-bist-reset   # the slice's BIST fail bits across a core reset, at TAPS 6, 8 and 10, and on a table whose compare keeps its value through reset
make signoff-inputs     # make signoff from an empty build folder makes every built file that sign-off reads
make power-sources  # regenerate the top's bump feed points and compare them with the committed ones
make pin-tables handoff-verification timing-model-check   # hand-off records in runs/
make signoff        # both sign-off runs and every own check (tests/run_signoff.sh)
make ci             # the CI checks (tests/run_ci.sh)
```

Build outputs go to `build/`, which can be a link to a cache folder. Each OpenROAD stage is redone when the md5 of its inputs changes.

## Test command

CI runs `bash .ci/run`, which calls `make ci`. That runs the model self-test, the case comparison, the TAPS elaboration, the kernel loop probe, the unit benches of the slice ports, the link stages, the register reads and the output line scheduler (`make slice-ports link-test reads sched-test`), the slice's BIST reset test (`make slice-bist-reset`), the held line start proof (`make held-start-proof`), the check of the signoff target's inputs (`make signoff-inputs`), `signoff run --only lock,design,bench,coverage,mutants,faults` at both levels, the slice flow through placement with its placement checks (unconstrained endpoints, unmatched constraints, macro legality, supplies) and the floorplan check, the top synthesis, and `signoff run --early` at both levels. The placement check and the three view corners run side by side, and the slice's early check runs beside the top's synthesis. It ends with a line `N passed, N failed`. A clean clone of commit 6ba9107 with an empty HOME, at nice 5 beside the slice stages of run C1 (8 threads), ended `17 passed, 0 failed` in 1,552 s. A clean clone of commit 9bc33dd with an empty HOME ended `17 passed, 0 failed` in 1,674 s beside the top's clock mend stage, while CI on the landing of that commit failed at the slice's placement (`place_slice`), and then at both early checks for want of the slice's views; the cause is not known, since the lines of that failure were not seen here, and CI on the landing of commit f4accd8 passed in 1,496 s. Earlier: a clean clone of commit 494e064 on an otherwise idle machine ended `17 passed, 0 failed` in 1,420 s.

## Open items

The slice is signed off on the current RTL (SL12, SL13, SL14). The top is not: no sign-off run on a top of the current RTL has an ended, read verdict of SIGNOFF PASS. `signoff/pending` is empty. What stays open:

- The top's sign-off on the current RTL. Run C1 has to end: `make signoff` in its clone goes on from the last stage that it saved, then runs tests/run_signoff.sh (both sign-off runs and the own checks). C1's top is T28 bit for bit (6_final.odb MD5 4299ea164a0e), so T28's figures above stand and C1's top sign-off will be the verdict on T28. TL11's verdict on T28 is not known, since its report was lost unread; its figures in runs/signoff.csv are the record's only trace.
- The clock tree stage's far-sink rule reads only nets that a leaf buffer drives (DR-46). The clock mend stage after the final stage mends the one clock pin that it leaves late (T28: one buffer at u_ahb_rst_sync.stage[0], 92.1 ps to 16.2 ps at SS); the rule itself is unchanged, since a change there rebuilds the top from its clock tree stage.
- The slice models give core_rst_n a scalar setup time taken with an ideal input transition, so the top reads the reset paths into the slices about 55 ps better than flat timing does (DR-48). The clock mend stage keeps 65 ps over the models at those pins; flat timing of T28 reads +30.1 ps there.
- Flat timing passes by 2.5 ps at SS on scan_in ports into the slices' first chain flops. The layout flow keeps 105 ps of margin on those inputs for the difference between flat timing and the top's timing with the slice models (DR-37), and 25 to 30 ps on the core_clk inputs (DR-33, DR-36). `make timing-model-check` on FT28's sessions reads every slice input at SS 12.6 to 65.6 ps better on the models than in flat timing (median 28.7 ps, runs/timing_model.rst).
- The top's four scan chains hold 4,753 flops of their 4,800 places (1,189, 1,189, 1,189 and 1,186). The scheduler's divisions already share the products' registers to fit; more top logic needs a fifth chain or a longer one, which the requirements set.
- Bench weaknesses: at the top's ports the scheduler's reset and clear are checked only with a decided slot waiting in HOLD, since a reset in the middle of a decision cannot be placed from the ports; `make sched-test` places core_rst and clear alone at every edge of a decision. That check reads the scheduler's state names to confirm that every state was reached. The held slot needs a case that yields in every slot from 7 on and has at least 12 input lines (case basic), which the bench checks. The kernel-commit test takes the 16 cycles from a slot decision to its first east transfer as a constant measured once, and its must-be-newer rule applies only to commits at least 9 cycles before a line ends; slots left empty after a drop (an OUT_PITCH over two line pitches) are exercised by `make sched-test` only, not at the top's ports; the fifth pass's cases added about 30 MB of generated data to tests/cases, and the drop_rate cases 3.7 MB more (41 MB in all). The line period test with drops samples one image, one PHASE_SCALE (2048) and a stage at exactly 256 counts a line, pairs output line k with slot k + 7 (true only because every slot yields, which the generator checks), and allows 40 cycles of growth over 19 lines at the sensor's rate, so a design slower than the sensor by under about 2 cycles a line passes it; only the full-rate bound of 562 cycles catches that.
- The 12 bench runs take 58 s together at `-j 4` (TB1), against the 40 s that the requirements set.
- The slice's drop stays 0.32% with the macro power added, because sign-off feeds it at its 82 M6 pin shapes, over which the macros draw their current. The top's estimate (`make ir-estimate`) read 0.79 (VDD) and 0.74 (VSS) times sign-off's figure on T24 (TL9), so it ranks meshes but does not replace the top's ir check.
- The ECO stage's route sessions stop on DRT-1231 at scan-input or scan-enable pins of single flops (T27: u_core_regs.kernel_stage[77]'s SI pin; T24: u_motion_fe.queue[2][50]); each session routes the net of the pin that stopped the one before again, so the stage goes on, but the cause in the pin access is not found.
- The slice's 3% minimum input delay on its pixel inputs (DR-29) rests on the link stages' clock to output and wire. Flat timing of T28 and S12 passes hold at every slice pin (+7.7 ps at FF).
- Six top mutants survive on the current RTL (TF24, TF25): 22 (the coefficient table's write enable stuck at 1 in slice 5), 29 (a bit of the input packer's held data), 90 (line_sync's guard count), 101 (the last-zone test of the coefficient store), 108 (a bank's read-landed flag) and 109 (a zone bit of kernel_sel's stage 4). None changes a port of the top in functional use: 29 is proved unreachable behind the west link stage (`make held-start-proof`), the other five rest on the reasoning in runs/verification.rst. The slice kills 100% of its mutants with the slice port bench and 96.7% with the design's own bench alone (SL9).
- Release 1.0 has not been made.
- The ECO and routing scripts of both levels repeat their marker count, the grt, route and final scripts of the two levels repeat each other, and the top's ECO repeats the slice's legalization and rerouting steps. The RTL ECO stage repeats the clock mend stage's route, marker count, fill, writes and clock pin check, and the final stage's net collection, and the scheduler's mutant sched_serial_drops is the scheduler of commit b9f31c8 as it stood. The top's clock mend stage repeats the final stage's locking, legalization and collection of the nets to route again, the ECO stages' net collection and, in its reset pass, the speed pass's collection of the cells on a path, since sharing them would change those stages' scripts, which are their inputs. The top's final stage repeats the ECO stage's marker reading, padding and legalization steps, its marker mend repeats its own padding, legalization and net collection, and its final writes repeat those of the slice's final stage. The netlist simulation's behavioural cells repeat one model for each drive strength (SDFHx1 to SDFHx4, DLLx1 to DLLx3). The scheduler's unit bench script repeats the link benches' build and count steps, its mutant is the scheduler before the drop fix, and the trial mesh of tests/physical/ir_grid_trial.tcl repeats the mesh of power_grid.tcl with its widths and extra straps as settings; sharing that mesh would change power_grid.tcl, an input of the top's grid stage. Sharing them would change the slice's stage inputs and so rebuild the slice, and the top's shared setup script is an input of every top stage. The top's route stage reads a blockage's width with `dx`, which the database's box lacks (getDX); the line runs only with more than one blockage, which the current floorplan does not have.

===========
Tenth pass
===========

The top is laid out again on the current RTL (commit 239b3ff), this time by the build's own
stages from synthesis on: run T27 is `make route-top gds-top` in a build folder that held
only the routed slice S12, its views and the top's synthesis of run TR1. These are the
stages that `make signoff` runs from an empty build folder, with the default of 8 threads.
The RTL ECO of T24 (runs D3 and before) is not continued, since T24's database cannot be
rebuilt from the committed files, and flow/rtl_eco.mk is no longer included by the Makefile;
it runs at commit 15948e5.

Top layout T27
==============

The stages ran at commit 15948e5 from 19:38 UTC. Each figure is the stage's own line in
build/dcr_top/logs; the clock tree and later stages use propagated clocks, the global route
stage the global routes' parasitics, and the routed stages extracted parasitics.

====================  ==========================================================================
Stage                 Result
====================  ==========================================================================
synthesis (TR1)       30,834 cells, 28,401 without buffers, 4,753 flops, 3,981.7 um2; LVT 17.1%,
                      RVT 67.1%, SLVT 15.8% of cells
scan swap             4,753 flops to SDFH, none left without scan
link stages           16 stages in four regions beside the pins (3,792 cells)
placement             global placement -430.1 ps at SS, after repair 0.0 ps, legalized -40.0 ps;
                      stage end: setup +0.7 ps at SS, hold +13.2 ps at FF (ideal clocks)
link repeaters        560 nets, 2,147 buffers every 60 um; setup +13.7 ps at SS (ideal clocks)
scan stitch           chains 64 to 67: 1,189, 1,189, 1,189 and 1,186 flops (chain 67: 360
                      ahb_clk flops, the lockup latch and 826 core_clk flops)
clock tree            before repair -81.3 ps at SS, hold -16.2 ps at FF; after: setup -30.5 ps
                      (TNS -0.32 ns) at SS, hold +10.0 ps at FF
global route          overflow 0; setup -60.6 ps (TNS -1.99 ns) at SS, hold -6.1 ps at FF, 606
                      slew violations; after repair -13.8 ps (TNS -0.04 ns), 0 slew
                      violations, overflow 0; the worst endpoints are slice scan_in inputs
detailed route        5 rounds: 21,283, 4,520, then 124, 14 and 6 violations; 6 left (two on
                      M3 at x = 497.0 um near the east edge, four on M2 at (155.5, 182.4) um)
extraction (5_3)      setup -33.4 ps (TNS -1.55 ns) at SS, worst on g_link[7]'s west stage and
                      slice scan_in inputs; hold -15.3 ps at FF on east stage pin_data
ECO (5_4)             repair on the extraction: setup -30.4 ps (TNS -0.20 ns), hold +8.0 ps;
                      255 cells changed, 530 nets routed again; on the global routes setup
                      +65.9 ps with the ECO's margins, hold -26.7 ps at FF; the route's first
                      session stopped on DRT-1231 at u_core_regs.kernel_stage[77]'s SI pin and
                      the second ended with 0 violations
final stage (6_0)     extracted, with the flat-timing margins (pixel inputs +30 ps, pxo_ready
                      and motion inputs +25 ps, core scan inputs +105 ps): setup -53.3 ps (TNS
                      -1.09 ns) at SS, hold -0.4 ps at FF; its last ECO repaired hold to +8.0 ps
                      with 61 buffers, left setup at -53.3 ps (TNS -0.94 ns), and routed 317 nets
                      again; its second pass routed 25 nets with 0 violations left
final stage, end      extracted, on sign-off's budgets: setup +10.9 ps at SS (worst endpoint
                      u_resample_sched.product[14], then product[7] at +11.1 ps), TNS 0, hold
                      +7.5 ps at FF; the speed pass found 44 endpoints under 2 ps with the
                      flat-timing margins and no cell left to swap on their paths, and swapped
                      none
clock mend (6_final)  at commit 9bc33dd: one buffer at u_ahb_rst_sync.stage[0], whose clock
                      pin read 92.1 ps at SS, as on T24, and 16.2 ps after; 2 nets routed
                      again with 0 violations left; the stage's own report, which reads the
                      constraints before the parasitics: setup +28.6 ps at SS, hold -5.0 ps
                      at FF; GDS written
====================  ==========================================================================

The scheduler's division, which failed D3 by 79.4 ps, holds the worst endpoint of T27's final
stage on sign-off's budgets (product[14], +10.9 ps), and is not among the failing endpoints of
any earlier stage: at the global route repair the scheduler's worst endpoint, next_position[11],
has +5.4 ps where the worst of the stage is -13.8 ps on a slice scan_in input.

Sign-off TL10 and flat timing of T27
====================================

TL10 is `signoff run signoff/dcr_top.toml --record -j 5` on T27 at commit 9bc33dd, started at
02:48 UTC. Its timing read setup +11.8 ps at SS at the worst endpoint, the slices' core_rst_n
pins behind slice_rst_n, hold positive in every mode, and every item of `slack` passed; the
check failed only on its pending row `dcr_top:slack`, under which nothing failed. The top's
database was replaced by T28's while its later checks ran, so TL10 is not a record of a whole
run; its figures below were read before the replacement.

`make flat-timing` on T27 with S12 (commit 9bc33dd) failed: setup -43.0 ps (TNS -1.70 ns) at SS
in func and mbist, hold +7.7 ps at FF. Every one of its 20 reported failing paths starts at the
top's slice_rst_n register and crosses core_rst_n into slice 3 or slice 7, the slices of the
east column, into their bank BIST flags, the FIFO's spare_free and the control's read state.
The top read +11.8 ps and +12.1 ps at those two pins on the slice models. The models' setup
time at core_rst_n is a scalar (91.4 ps rising, 89.0 ps falling), written from the slice with
an ideal input transition, while the top's reset net reaches those pins with a slew of 110 ps at
SS, which slows the slice's input buffer by about 45 ps. The other own checks passed on T27
(`make netsim-reset netsim-mbist netsim-scan slvt-share utilization keepout-gds power-sources`),
and were run again on T28.

Top layout T28
==============

T28 is T27 with its clock mend stage run again by `make route-top gds-top` at commit d8d6b1f,
whose clock mend script first gives the cells on the paths into the slices' core_rst_n pins a
faster threshold-voltage flavour until each pin has 65 ps over the models (the 54.8 ps that
flat timing of T27 read worse, and 10 ps more). No other stage ran again: its inputs' content
was unchanged. A flavour shares the cell's footprint and pins, so the swaps need no new wire.

- Reset paths: one round swapped 9 cells (slice_rst_n's register to SDFHx1 SLVT, 5 buffers and an
  inverter LVT to SLVT, 3 buffers RVT to LVT), none put back for hold; the worst slice reset pin
  went from +11.7 ps to +84.7 ps at SS on the models, hold +7.5 ps at FF.
- Clock mend: the same buffer as on T27, 2 nets routed again with 0 violations left, the clock
  pin at 16.2 ps at SS; the stage's own report: setup +10.9 ps at SS, hold +7.5 ps at FF.
- Flat timing with S12 (`make flat-timing`, commit d8d6b1f): setup +2.5 ps at SS in func and
  mbist (scan_in[38] into u_slice_4's first chain flop), +4.10 ns in shift, the slice reset
  paths at +30.1 ps; hold +7.7 ps at FF (+26.6 ps at SS). **Met.**

- Own checks on T28 with S12 (commit d8d6b1f): `make netsim-reset` passed (1,157 core_clk
  cycles, 3 reads checked, no control output unknown), `make netsim-mbist` passed (2,623 cycles,
  all 80 macros clear; the planted fault in bank 5 of slice 3 flags fail bit 35 alone), `make
  netsim-scan` passed on all 68 chains (top chains 1,189, 1,189, 1,189 and 1,186 flops), `make
  slvt-share` read 3.62% (384,094 cells with 8 slices, the top's own cells 9.5%), `make
  utilization` 54.35% and 55.99% at floorplan and 56.98% and 52.29% after routing, `make
  keepout-gds` found no shape below M8 in the keep-out, and `make power-sources` found the bump
  feed points equal to the committed ones.
- Hand-off: `make handoff HANDOFF_LABEL="layouts T28 and S12"` wrote the views of both levels,
  the pin tables and runs/handoff.rst; `make handoff-verification-record` wrote
  runs/handoff_verification.rst (10 passed, 0 failed) and `make timing-model-check` on FT28's
  sessions wrote runs/timing_model.rst (the slice models read every input at SS 12.6 to 65.6 ps
  better than flat timing, median 28.7 ps).

Sign-off TL11 of T28
====================

TL11 is `signoff run signoff/dcr_top.toml --record -j 7` on T28 at commit d8d6b1f, with
signoff/pending emptied, started at 04:46 UTC. When its log was last read, at 05:38 UTC, every
check that had ended had passed, slack among them, and drc (129 of 398 windows), mutants,
faults, levels, goals and record were still running. The run ended and its record renewed
runs/signoff.csv: setup +10.9 ps at SS, hold +6.4 ps, 5,564.08 um2 of top cells, 30,834
synthesis cells, 555,319 um of wire, 233.2 mW. Its report and log were lost with the machine
before they were read again, so its verdict is not known, and TL11 is not a sign-off of T28.
The figures of runs/signoff.csv are the record's only trace.

.. image:: dcr_top_route.png

Slice sign-off SL13
===================

SL13 is `signoff run signoff/dcr_slice.toml -j 4` on S12 at commit 15948e5, into
build/signoff/dcr_slice, where the top's levels check reads it. It ended
`SIGNOFF PASS dcr_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels` in 59
minutes. Every figure of its report equals SL12's except the RTL simulation time (57.7 s
against 57.4 s): setup +2.9 ps at SS, hold +7.7 ps at FF, port skew 13.0 ps at SS, 27.42 mW, static
drop 0.32%.

The slice's hand-off views (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of
each mode) were written from S12 into build/handoff/dcr_slice by the hand-off rules. The pin
tables and runs/handoff.rst wait for the top's views.

Clean build C1 and slice sign-off SL14
======================================

C1 is `make -j 2 signoff` in a clean clone of commit 6ba9107, whose build folder starts empty,
started at 15:02 UTC on 2026-12-30 with the default 8 threads. Commit 6ba9107 holds the flow
and RTL of d8d6b1f, with signoff/pending emptied and runs/signoff.csv as TL11 renewed it; the
commits after it change only the README and runs/.

- Slice: every stage to the GDS and the three views ended at 16:41 UTC (99 minutes).
  Its final database is S12 bit for bit: 6_final.odb has the MD5 30d82ae04155 that
  runs/handoff.rst gives for S12.
- SL14 is `signoff run signoff/dcr_slice.toml -j 4 --out` a folder of its own, on C1's slice in
  C1's clone, started at 16:49 UTC. It ended `SIGNOFF PASS dcr_slice: 29 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels` in 48 minutes, with setup +2.9 ps at
  SS, hold +7.7 ps, 27.42 mW, 5,748.9 um2 of cells and 250,330 um of wire, every figure equal
  to SL12's. The lock check does not apply in a clone outside this checkout, which has no
  locked limits beside it; `signoff lock` in this checkout passes.
- Top synthesis: 30,834 cells, 28,401 without buffers, 4,753 flops and 3,981.7 um2, as TR1.
- Top stages: from 16:45 UTC. Every figure that each stage's log gives equals T27's above:
  placement (legalized -40.0 ps, stage end +0.7 ps at SS and hold +13.2 ps at FF), 2,147 link
  repeaters on 560 nets (+13.7 ps), chains of 1,189, 1,189, 1,189 and 1,186 flops, the clock
  tree (-81.3 ps before repair, -30.5 ps and hold +10.0 ps after), the global route (-60.6 ps,
  -13.8 ps after repair, overflow 0), the detailed route's rounds (21,283, 4,520, 3,129, 124, 14
  and 6 violations; T27's record above leaves out the 3,129, as its log was not kept), its
  extraction (-33.4 ps, hold -15.3 ps), the ECO stage (-30.4 ps, hold
  +8.0 ps; its first route session stopped on DRT-1231 at u_core_regs.kernel_stage[77]'s SI pin,
  the second ended with 0 violations at 20:07 UTC), and the final stage's first extraction
  with the flat-timing margins (-53.3 ps, hold -0.4 ps; its last ECO +8.0 ps hold, 317 nets to
  route again), the final stage's end (+10.9 ps at SS, hold +7.5 ps, no cell swapped) and the
  clock mend stage (9 reset-path swaps, worst slice reset pin +84.7 ps; one clock buffer, 2
  nets routed again). The clock mend stage wrote 6_final.odb at 22:24 UTC with the MD5
  4299ea164a0e that runs/handoff.rst gives for T28: C1's top is T28 bit for bit. C1's GDS,
  hand-off views and tests/run_signoff.sh (both sign-off runs and the own checks), and so its
  verdict, had not been reached at this record.

CI
==

`bash .ci/run` on a clean clone of commit b4bc0c3 (the Makefile without flow/rtl_eco.mk), with
an empty HOME, at nice 5 beside T27's final stage of 8 threads, ended `17 passed, 0 failed` in
1,594 s.

`bash .ci/run` on a clean clone of commit 9bc33dd with an empty HOME, beside T27's clock mend
stage, ended `17 passed, 0 failed` in 1,674 s; CI on the landing of that commit failed at the
slice's placement (place_slice) and then at both early checks, for want of the slice's views,
and the lines of that failure were not seen here. CI on the landing of commit f4accd8 passed in
1,496 s. A clean clone of commit 6ba9107 with an empty HOME, at nice 5 beside C1's slice stages,
ended `17 passed, 0 failed` in 1,552 s.

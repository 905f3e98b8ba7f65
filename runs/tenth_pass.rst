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
clock mend (6_final)  one buffer at u_ahb_rst_sync.stage[0], whose clock pin read 92.1 ps at SS,
                      as on T24; 2 nets to route again; the stage had not ended at this record's
                      commit
====================  ==========================================================================

The scheduler's division, which failed D3 by 79.4 ps, holds the worst endpoint of T27's final
stage on sign-off's budgets (product[14], +10.9 ps), and is not among the failing endpoints of
any earlier stage: at the global route repair the scheduler's worst endpoint, next_position[11],
has +5.4 ps where the worst of the stage is -13.8 ps on a slice scan_in input.

Not done at this record's commit: the clock mend stage's end, the GDS, the top's sign-off with
`--record`, flat timing, the four-state reset, MBIST and scan shift netlist simulations, the own
layout checks, the top's hand-off views, the pin tables, runs/handoff.rst and the top picture.

runs/dcr_top_t27_final.png is T27's final stage (6_0_final.odb) drawn with wires by
flow/scripts/top/save_image.tcl (TOP_IMAGE_WIRES=1), before the clock mend. runs/dcr_top_route.png
is still T24's, since `make images` draws it from 6_final.odb, which T27 had not written.

.. image:: dcr_top_t27_final.png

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

CI
==

`bash .ci/run` on a clean clone of commit b4bc0c3 (the Makefile without flow/rtl_eco.mk), with
an empty HOME, at nice 5 beside T27's final stage of 8 threads, ended `17 passed, 0 failed` in
1,594 s.

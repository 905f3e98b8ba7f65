=============
Slice routing
=============

Run S6 continues from the global route of the slice clock tree record through detailed routing
(`5_2_route`), the SLVT recovery (`5_3_vt`), fill and extraction (`6_final`) and the GDS
(`make gds-slice`). Detailed routing used 8 threads and seed 42, and ended with no violation
after its last iteration::

    [INFO DRT-0199]   Number of violations = 10919.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1274.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 0.
    -- detailed route: 0 violations left

SLVT recovery
=============

Timing repair at the tree and at global route swapped 1,610 cells to a faster flavour, which left
27.2% of the slice's cells SLVT against the limit of 25%. The recovery stage extracts the routed
parasitics and swaps each SLVT cell with more than 80 ps of setup slack at SS for its LVT twin,
which has the same footprint, so no wire changes. It then extracts again and puts back any swapped
cell that lies on a path with less than 10 ps left::

    -- before: SLVT 27.23% of cells, setup WNS -41.7 ps at SS, hold WNS -1.0 ps at FF
    -- 6800 SLVT cells with more than 80.0 ps of setup slack swapped to LVT
    -- swapped: setup WNS -41.7 ps at SS
    -- 23 cells restored to SLVT
    -- after: SLVT 13.63% of cells, setup WNS -41.7 ps at SS, hold WNS 1.9 ps at FF

The first version of the stage read slack through pin names, which failed for escaped names, and
timed the swapped cells on parasitics that the swap had dropped. It reported -323.6 ps after the
swap, while the extraction of the final stage gave the same -36.4 ps as before it. Both faults are
fixed.

First full sign-off run
=======================

`signoff run signoff/dcr_slice.toml` on this layout (run SL1) ended FAIL, with 20 checks passed.
The failures, and what followed:

=============  ====================================================  =======================================
Check          Finding                                               Action
=============  ====================================================  =======================================
routing        14,476 Min_Area markers on M2 and 3,464 corner        The recovery stage had extracted
               spacing markers on M2 to M6; "no wire has a patch"    parasitics on the routed database,
                                                                     which drops the router's patches. The
                                                                     swaps are now applied in the final stage
                                                                     to the routed database itself.
lvs, drc       83 wires of the database missing from the GDS, all    KLayout trimmed the router's short end
               short M2 end segments                                 segments. The GDS step now reads wires
                                                                     as joined paths.
drc            12,685 V1.M2.EN.2 and 803 corner spacing markers      The same lost patches.
gatesim        test=mbist_fault passed on the RTL and failed on      The macro models matched the fault's
               both netlists with no fail bit set                    path as text, and the flattened
                                                                     netlist names the macro with a /. The
                                                                     models now read / as a dot.
structure      test_mode is an unread input                          Listed under [[allow]]: the slice's
                                                                     reset arrives synchronized, so the port
                                                                     only keeps the partitions' test pins
                                                                     alike.
slack          setup -36.4 ps at SS (61 endpoints, TNS -1.39 ns) in  Open.
               the multiplier's partial products and the FIFO head
               behind pxo_ready; pxo_data[7] output -1.7 ps
electrical     29 clock pins behind the SRAM clock gates at 0.386    Open. The gates are ICGx1 and drive the
               ns slew against 0.32 ns                               macro pins across the channel since they
                                                                     are hung on the register tree after it
                                                                     is built. They need a larger gate.
record         no row in runs/signoff.csv                            Recorded with the second run.
=============  ====================================================  =======================================

Figures of SL1 that stand: hold +2.8 ps at FF, power 18.8 mW on the workload (6.2 mW of it in the
macros, an estimate, since the SRAM models have typical views only), static drop 0.42% against
0.8%, 100% line and branch coverage, mutants 28 of 30 and 20 of 20, 49,828 placed cells, SLVT
13.6% and 0 router violations.

Second full sign-off run
========================

SL2 (`signoff run signoff/dcr_slice.toml --record`) ran on the layout with the patches kept and the
GDS read as joined paths. routing, drc and lvs now pass, with no router marker and no DRC marker
beyond the 16 rules that stock blocks break too. It ended FAIL with 24 checks passed and three
failed: slack and electrical as in SL1, and gatesim, where the flattened netlist of the sign-off
tool names a generate block u_g_bank and the fault text did not match it. The macro models now
drop that prefix as well, and a gatesim-only run on the same layout then passed all 24 items (12 runs on each netlist, each from three random starts and from all ones).

=============================  =====================  ======
Figure (SL2)                   Limit                  Value
=============================  =====================  ======
Setup WNS, func and mbist, SS  0                      -36.4 ps
Setup WNS, shift, SS           0                      +4,610 ps
Hold WNS, FF                   0                      +2.8 ps
Clock latency, skew            port skew 30 ps        210 ps, 29.4 ps, port skew 18.6 ps
Clock slew                     60 ps at TT            34.1 ps
Power on the workload          n/a                    18.8 mW (estimate)
Static IR drop                 0.8%                   0.42%
Cell area, placed cells        n/a                    6,218 um2, 49,828
Wire length                    n/a                    260,943 um
=============================  =====================  ======

ECO stage and third sign-off run
================================

Run S7 adds an ECO stage (`5_4_eco`) on the routed database, between the SLVT recovery and the
final stage. It applies the recovery's swaps, times the layout on the recovery stage's last
extraction, and then:

- upsizes the 11 macro clock gates from ICGx1 to ICGx4, since the tree's repair leaves the gated
  clock nets alone
- repairs slew, setup (margin 5 ps) and hold (margin 8 ps), without removing buffers
- legalizes the new and resized cells with every other cell locked, takes the wires off every net
  on a changed cell, and routes those nets again

::

    -- before: setup WNS -41.7 ps TNS -1704.4 ps at SS, hold WNS 1.9 ps at FF
    -- 11 clock gates upsized to x4
    -- repaired: setup WNS -41.7 ps TNS -1536.2 ps at SS, hold WNS 8.1 ps at FF
    -- 202 cells changed, 457 nets to route again
    [INFO DRT-0199]   Number of violations = 1313.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    -- final, extracted: setup WNS -45.4 ps TNS -1558.8 ps at SS, hold WNS 5.3 ps at FF

SL3 (`signoff run signoff/dcr_slice.toml --record`) on this layout passed 25 checks. The clock gate
slew misses of SL2 are gone, and electrical failed only because its pending row had nothing left
to cover. With the row removed, an electrical-only run is listed below. Setup got worse: the
worst path now runs from pxo_ready to the FIFO's output register, and it lost about 9 ps through
the clock of that register, which arrives 33 ps ahead of the mean arrival that the port budget
is read from. Sizing alone did not move the worst path of the multiplier (-31.9 ps after the
ECO), whose 27 stages are SLVT already. Both need another fix: useful skew on the FIFO's output
registers, or a shorter path in the RTL.

=============================  =====================  ================  ================
Figure                         Limit                  SL2               SL3
=============================  =====================  ================  ================
Setup WNS, func and mbist, SS  0                      -36.4 ps          -45.2 ps
Setup endpoints missed, TNS    n/a                    61, -1.39 ns      52, -1.55 ns
Hold WNS, FF                   0                      +2.8 ps           +6.0 ps
Clock slew failures            none                   29 pins           none
Port skew, clock skew          30 ps, n/a             18.6 ps, 29.4 ps  18.8 ps, 29.5 ps
Clock latency at SS            n/a                    210 ps            210 ps
Power on the workload          n/a                    18.8 mW           18.8 mW (estimate)
Static IR drop                 0.8%                   0.42%             0.42%
Cell area, placed cells        n/a                    6,218 um2, 49,828 6,222 um2, 49,850
=============================  =====================  ================  ================

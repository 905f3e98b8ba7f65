============
Eighth pass
============

This pass shortens the output line scheduler's failing paths in the RTL in two steps (commits
95be00d and 239b3ff) and carries the RTL ECO of the top on each. The slice's layout S11 does not
change.

The scheduler's paths
=====================

After the seventh pass's repair (run 7_2 on the RTL of be32c11), setup failed only on
u_resample_sched.next_position and distance. Both paths ended in an adder behind a wide
compare:

* the division's distance took the digit's multiple of OUT_PITCH through a 20-bit adder after
  the three 39-bit trials that choose the digit;
* FINISH added distance and one or two pitches to the next position after the 37-bit test of
  the remainder that chooses between them.

Commit 95be00d forms the three distance sums and the two next positions beside the trials and
the test, which then only select. The registers, the states and the decision times (7 cycles
without a drop, 18 with any number) are unchanged, so the specification, the interface
specification and the reference model stay as they are.

=================================================  ===========================================
Check (on commit 95be00d)                          Result
=================================================  ===========================================
``tests/sched/equiv.sh`` (Yosys equiv_make,        1,086 equivalence cells against the RTL of
equiv_simple, equiv_induct, equiv_status           be32c11, none unproven; the copy whose
-assert)                                           division takes OUT_PITCH once for twice is
                                                   not proven (20 cells unproven), as expected
``make sched-test``                                7 of 7 pass
OpenSTA on the synthesized top, SS, ideal          scheduler's worst slack +75.4 ps
clocks, no wires (as in the seventh pass)          (distance[18]), against +27.9 ps
                                                   (product[26]) on the RTL of be32c11; the
                                                   next position's worst is +95.2 ps
=================================================  ===========================================

The equivalence check is not part of CI: it compares with a fixed commit and is a record of
this change.

Runs
====

Each run is from T24's final database (RTL of b9f31c8) with the synthesized netlist of commit
95be00d, on placement parasitics at SS for 7_1 and 7_2, with 4 threads for 7_1 and 7_2 and 14
or 13 for the route step. The density figures are ``make bin-density`` (cell area over row area
in bins of the top logic region) on each database; T24's final database reads 65.2% at most
in 10 um bins.

=======  ===================================================  =====================================
Run      Change                                               Result
=======  ===================================================  =====================================
P1       the patch (7_1) of commit d71f210 on the new         4,626 cone cells copied, 2,914
         netlist                                              swept, 59 flops added and 83
                                                              removed; setup -166.6 ps at SS into
                                                              the scheduler's registers (-299.8 ps
                                                              on the RTL of be32c11)
P1r      the repair stage (7_2) of commit d71f210 on P1       stopped in repair_design on RSZ-3006:
                                                              a patch net's load was a held cell
R1       the repair with every cell on a patch net freed      setup -8.2 ps at the setup repair's
         for the design repair (commit 8902152; 5,260         end after 1,035 moves (706 resized,
         cells)                                               414 of them in Vt, 248 buffers, 1
                                                              clone), -10.6 ps after legalization
                                                              on distance[18] and -7.6 ps on
                                                              distance[17], the only two failing
                                                              endpoints; hold +6.6 ps at FF with
                                                              157 hold buffers; densest 10 um bin
                                                              91.2% (x 375 um, y 190 um)
D1       the route step (7_rtl_eco) of commit 8902152 on      detailed rounds 0 to 8 left 12,084,
         R1, 14 threads                                       3,630, 2,426, 1,583, 1,057, 843, 683,
                                                              620 and 506 violations in about 60
                                                              minutes, every one of round 7's 620
                                                              at x 360 to 400 um, y 180 to 220 um;
                                                              stopped
P2       the patch with the new cells spread into 5 um        4,481 of 4,685 new cells moved, by
         bins at 62% of their rows, padded by one site        8.7 um on average; setup -325.2 ps;
                                                              densest 10 um bin 80.8%, since
                                                              improve_placement drew the cells back
P3       as P2, padded by two sites through legalization      setup -331.1 ps; densest 10 um bin
         and improve_placement (commit d771f8c)               69.9%, 5 um bins of the scheduler at
                                                              most 75.6%; HPWL 540,491 um (529,055
                                                              um in the seventh pass's 7_1)
R3       the repair (7_2) on P3                               setup -68.4 ps at the setup repair's
                                                              end after 2,143 moves (1,466
                                                              resized, 892 in Vt, 392 buffers, 11
                                                              clones, 5 removed), -36.1 ps after
                                                              legalization, 5 failing endpoints,
                                                              all distance[15] to [19]; hold
                                                              +5.0 ps at FF with 154 hold buffers;
                                                              densest 10 um bin 82.8%, 5 um bin
                                                              86.9%
D2       the route step of commit d771f8c on R3, 13 threads   detailed rounds 0 to 2 left 12,552,
                                                              3,794 and 2,848 violations, 3,467 of
                                                              round 1's 3,794 at x 340 to 420 um,
                                                              y 180 to 200 um; stopped for the
                                                              change of the next section
=======  ===================================================  =====================================

Of the hold buffers of R1 and R3, 97 joined link stage regions (95 in link_pxi_south): on
placement parasitics some of T24's own link paths read under the 8 ps margin, where T24's
extraction met hold at FF by 6.1 ps, so these buffers sit on logic that the patch did not change.

R3's worst path, from u_resample_sched.product[29] to distance[17], has 27 cells and 789 ps of
data path; its launch clock arrives 13.3 ps after its capture clock once reconvergence
pessimism is taken off, and the scan flop takes 67.8 ps from clock to output and 27.6 ps of
setup. The repair's resizing and buffers (R3 adds 559 cells) bring the spread cells back to
83% of the rows where they meet.

The seventh pass's 7_2 (RTL of be32c11) was routed for 50 minutes with 12 threads before it was
stopped for this pass. Its detailed rounds left 13,509, 5,253, 3,765 and 3,134 violations (15,
15.5, 3.9 and 7.7 minutes).

The distance a cycle later
==========================

In every repaired placement of the netlist of 95be00d (R1, R3) only u_resample_sched.distance
failed: the distance still waited for the digit of the three 39-bit trials and then a 4:1
select, and the repair's upsizing for it filled the spread cells' bins again. Commit 239b3ff
keeps each digit in a register, last_digit, so that each step of the division adds the digit
before, and a new state, ADD, adds the last one. A slot with drops is then decided 19 cycles
after its record's pop, against 18, and 7 cycles without a drop as before. The specification
allows 24 cycles before the line period grows (section Resample scheduler), and its text and
DR-47's fix now say 19.

=================================================  ===========================================
Check (on commit 239b3ff)                          Result
=================================================  ===========================================
``make sched-test``                                7 of 7 pass; sched_cycles reads 7 cycles
                                                   without a drop and 19 with one or more, worst
                                                   19, over 100,000 slots a seed (seeds 1 to 3)
``tests/sched/equiv.sh be32c11 work``              fails, as it must: 21 cells unproven, on
                                                   state and distance
OpenSTA on the synthesized top, SS, ideal          scheduler's worst slack +201.3 ps
clocks, no wires                                   (triple[19]); products +216.6 ps and more;
                                                   the top netlist has 30,842 cells (30,238 at
                                                   95be00d)
=================================================  ===========================================

SL11 is ``signoff run signoff/dcr_slice.toml --record -j 2`` on S11 with the RTL of 95be00d
(the slice's bench runs inside the top's testbench with the top's RTL). It ended
``SIGNOFF PASS dcr_slice``, 28 checks passed, with SL10's figures: setup +3.2 ps, hold
+8.6 ps, power 27.424 mW, line period 550 cycles. It was not run again on 239b3ff.

Runs on the netlist of 239b3ff
==============================

=======  ===================================================  =====================================
Run      Change                                               Result
=======  ===================================================  =====================================
TF24     ``signoff run signoff/dcr_top.toml --only            design, bench (16 of 16), coverage and
         design,bench,coverage,mutants -j 2 --out ...``       mutants pass: line period 550 cycles,
         on the working tree that became 239b3ff              550 with drops and a growth of 9
                                                              cycles at the sensor's rate, MBIST
                                                              2,637 cycles, lines 99.7%, branches
                                                              98.9%, mutants 28 of 30 and 16 of 20,
                                                              with TF23's survivors 22, 29, 90,
                                                              101, 108 and 109
K1       ``make kernel-loop``                                 13 cycles (10 loops)
P4       the patch (7_1) of commit d771f8c                    4,682 cone cells copied, 2,914 swept,
                                                              61 flops added and 83 removed
                                                              (4,753 flops in the top); 4,550 of
                                                              4,743 new cells spread, by 7.5 um on
                                                              average; setup -123.1 ps; densest
                                                              10 um bin 69.7%
R4       the repair (7_2) of commit d771f8c on P4             setup +10.2 ps at the setup repair's
                                                              end after 250 moves (123 resized, 74
                                                              in Vt, 61 buffers), +18.9 ps after
                                                              legalization (+27.2 ps into the
                                                              scheduler); hold +6.9 ps with 153
                                                              hold buffers; densest 10 um bin
                                                              80.7%: its improve_placement drew the
                                                              patch's cells together again; its
                                                              route was stopped in its first minute
R5       the repair of commit 5cc1446 (the cells that move    setup -6.0 ps at SS after
         padded by two sites through legalization and         legalization (product[33]; five
         improve_placement) on P4                             endpoints, all product bits), hold
                                                              +7.5 ps at FF; densest 10 um bin
                                                              69.8%; 4,482 cells new, resized or
                                                              moved, 5,819 nets to route again
D3       the route step (7_rtl_eco) of commit 5cc1446 on      the increment routed all 5,819 nets in
         R5, 12 threads (``make -o ... TOP_THREADS=12         5 s; detailed rounds 0 to 11 left
         rtl-eco-top``)                                       10,636, 2,077, 1,500, 303, 125, 101,
                                                              14, 13, 13, 1, 1 and 0 violations in
                                                              61 minutes; 578,340 um of wire
                                                              (T24: 548,109 um); chains of 1,194,
                                                              1,194, 1,193 and 1,172 flops;
                                                              extracted: setup -79.4 ps, TNS
                                                              -2.86 ns at SS, every failing
                                                              endpoint in the scheduler's
                                                              division (product[29], triple[0],
                                                              product[1], [35], [30] and more);
                                                              hold +4.9 ps at FF
=======  ===================================================  =====================================

D3 is the first routed patch without a marker, and its route took 61 minutes where D1 and D2,
at 91% and 83% in their densest bins, had not converged. Its setup, though, is 73 ps worse on
the extraction than on R5's placement parasitics (-6.0 ps), on the same paths: the division's
remainder (product) and quotient (triple), through the three trials and the digit. The next
step is a repair on the extraction of D3, with the patch's cells free and the rest held, and
a route of what it changes; no such stage exists yet. D3 has no GDS, sign-off run, flat
timing, netlist simulation or hand-off view in this record.

runs/dcr_top_t26_repair.png is R5 (7_2_rtl_repair.odb of commit 5cc1446) drawn by
flow/scripts/top/save_image.tcl (placement, no wires), and runs/dcr_top_t26_route.png is D3
(7_rtl_eco.odb) drawn by the same script with TOP_IMAGE_WIRES=1.

.. image:: dcr_top_t26_repair.png

.. image:: dcr_top_t26_route.png

Run TE2 is ``signoff run signoff/dcr_top.toml --only equiv -j 4 --out ...`` on D3 after its
install, against the synthesized netlist of 239b3ff. Every register's next state is equal: its
only failing item was the pending row ``dcr_top:equiv`` ("nothing fails under the pending row"),
which is removed. The pending list now holds ``dcr_top:slack`` for D3's -79.4 ps.

After D3, ``make rtl-eco-install`` copied 7_rtl_eco.odb, .def, .v and .spef over 6_final.* in
this build folder, keeping T24's as 6_final_base.*, and ``make gds-top`` was started on it;
its result, and any sign-off run on it, are not part of this record.

Not run, and weaknesses
=======================

* No top sign-off, flat timing, netlist simulation, layout check or hand-off was run on the RTL
  of 95be00d or 239b3ff. SL12, the slice's sign-off on 239b3ff, had not ended at this record's
  commit.
* The hold repair puts about 95 buffers on T24's own link paths in link_pxi_south in every run,
  on placement parasitics that read those paths under its margin.
* The placement parasitics of the repair stage read 73 ps better than D3's extraction on the
  same paths, so the repair stage's figures do not predict the route's.
* The spreading step's bin sums repeat the bin sums of tests/physical/bin_density.tcl (the
  duplicates check lists the pair); they are not shared, since one reads the design in
  OpenROAD's session and the other a database of its own.
* Of the patch's stops, the new one (no bin with room for a cell) has not been seen to fail.
* A probe of ``repair_timing -setup`` on D3's database and extraction, with the patch's cells
  free and the rest held, crashed (signal 11) in its first move: the Vt swap's
  dbInst::swapMaster called the global router's dirty-net callback
  (grt::GlobalRouter::addDirtyNet) in a session that had not set the global router up. The
  seventh pass's variant R2, a Vt-swap repair, crashed the same way or near it (exit 134). A
  repair stage on the routed patch has to start the global router's increment first, as the
  route step does.

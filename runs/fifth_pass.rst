===========
Fifth pass
===========

Tests at the top's ports found three faults that lose or corrupt output lines and one break of
AHB-Lite's reset rule, and the drop analysis did not carry the macro power that the
requirements assume (DR-40 to DR-44). The fixes change the top's RTL, the top's power mesh and
the slice's sign-off configuration, so both levels were laid out again: the slice as S11 and
the top as T22. The slice's RTL and flow are those of S10.

Faults and their tests
======================

Each test was run on the RTL of commit e20bebc, before the fixes, and on the fixed RTL. The
bench was built with Verilator as the kernel-loop target builds it.

=====  ===================================  ========================================  ==========
DR     Test                                 Before the fix                            After
=====  ===================================  ========================================  ==========
DR-40  test=rewrite, case kernel_zero:      ``output line 9 mixes both versions of    pass
       KCOMMIT at 2 to 12 and -16 to 31     kernel 0: zones with the original only
       cycles from the last transfer of     00010001...``, KCOMMIT 10 cycles after
       each line, two ahb_clk phases        line 8 ended
DR-41  test=swath, case wrap_yaw: 40 lines  ``output line 9 missing: no output        pass, 33
       across the 2^20 wrap, yaw 2000       transfer for 20001 cycles``               outputs,
                                                                                      no drop
DR-42  test=swath, cases fast_stage (260    ``output line 127 missing`` and           pass, 193
       counts a line, OUT_PITCH 256) and    ``output line 85 missing``                and 113
       short_pitch (256 counts, 250)                                                  outputs
DR-42  make sched-test: 3 x 100,000         46,145 DROP_COUNT and 45,966 position     pass
       random slots against the iterative   errors in the first seed
       rule
DR-43  test=resets: bridge resets of 6 to   ``ahb_hreadyout 0 after AHB edge 1 of     pass
       10 periods during held reads and a   the bridge reset, read of 044 held``
       held KCOMMIT; the bus rule in every
       run
=====  ===================================  ========================================  ==========

All 12 runs of the bench pass on the RTL of commit b9f31c8, and the workload measures
bench_line_cycles 550 as before. With the old scheduler, the streams of fast_stage and
short_pitch give 127 outputs and 66 drops, and 85 outputs and 28 drops, as the faults'
reports gave. The vibration case changed with the scheduler: its slot 12 now drops once and
then yields with phase 8, and its line, output and drop counts stay 10, 10 and 1.

The scheduler's first fix added 168 flops, and the top's scan stitch then stopped on T22's
first attempt (``4475 flops on core_clk and 360 on ahb_clk do not fit 4 chains of 1200``).
The divisions now keep their quotient, remainder and limit in the low bits of the products,
which are idle while the divisions run. That brings the module to 351 flops (243 before the
fix, yosys synth of the module) and the top to about 4,775 of the 4,800 places in its four
chains. A slot with no drop or one drop is decided in 11 cycles from the pop, as before, and a
slot with more drops in at most 63.

Macro power and the top mesh
============================

Run SLP1 is ``signoff run signoff/dcr_slice.toml --only power,ir`` on S11 before the change.
On the workload the nine banks draw 0.629 to 0.676 mW each and the table 0.214 mW, 6.2 mW in
all, against the 14.5 mW that the requirements assume (1.5 mW a bank, 1.0 mW a table). The
slice's configuration now adds 0.871 mW to each bank and 0.787 mW to the table, the largest
shortfall of each kind, so every instance reaches its figure. That takes a slice from
18.8 mW to about 27.4 mW.

The top's drop grows with it. The estimate ``make ir-estimate`` (flow/scripts/top/ir_estimate.tcl)
runs OpenROAD's PSM on a top floorplan with each slice's power at its pins and the top's own
13.8 mW spread over the logic region. Its trial meshes (tests/physical/ir_grid_trial.tcl)
were laid on the floorplan of the RTL of commit 416ccf2 with the views of the placed slice.
All figures are estimates on the abstract SRAM models.

======  =========================================  ============  ========  ========
Run     Mesh                                       Load (mW)     VDD       VSS
======  =========================================  ============  ========  ========
IR1     as built for T19g to T21                   18.8 + 13.8   1.38%     1.65%
IR2a    as built for T19g to T21                   27.5 + 13.8   1.65%     1.95%
IR2b    as built, slices only                      18.8 + 0      1.11%     1.13%
IR2c    M8 2.0 um wide, M7 1.088 um, slices only   18.8 + 0      0.96%     0.99%
IR2d    a second M8 strap a net, 6 um from the     18.8 + 0      0.76%     0.76%
        other net's bump row, slices only
IR2e    the same                                   27.5 + 13.8   1.24%     1.13%
IR2f    the same, 9 um from that row               27.5 + 13.8   1.25%     1.17%
IR3     T22's floorplan (IR2f's mesh)              27.5 + 13.8   1.25%     1.17%
======  =========================================  ============  ========  ========

The load is each slice's power and the top's own. Sign-off's run TL6 read 1.84% on VDD and
1.88% on VSS for T19g where IR1 reads 1.38% and 1.65%, so the estimate reads 0.75 to 0.88
times sign-off's figure. For the old mesh at the new load that points to about 2.2% on both
rails, the top's whole limit. The extra M8 straps cut the longest M7 run from a cell to its
net's M8 strap from 25 to 17 um and halve the current in each M8 strap, which does more than
wider straps (IR2c). The top uses only M1 to M7 for signals, so they cost no routing track.
At 6 um from the other net's row the straps lie under that row's pads, and ``make
power-sources`` would then find two nets under a pad row. At 9 um they lie outside the pads,
and ``make power-sources`` on T22's floorplan finds the committed feed points unchanged.
pdngen left out straps placed 3 um from the row without a message, and it refuses M8 straps
wider than 2.0 um (PDN-0107).

Layouts S11 and T22
===================

S11 is the slice's flow rerun from empty on this machine (8 threads). Its stage figures are
S10's: placement -4.0 ps at SS and hold -18.2 ps at FF, clock tree -2.4 ps and +9.4 ps, global
route repair -6.0 ps and +5.6 ps, and the detailed route ends with no marker. Its final stage
read +4.0 ps at SS and +7.4 ps at FF on its extraction.

T22 is the top on S11's views, with the RTL of commit b9f31c8 and the mesh above (8 threads).

======================================  ============  ============
Figure, with the layout flow's margins  T21           T22
======================================  ============  ============
Placement, setup WNS at SS (ideal)      +0.7 ps       +0.5 ps
Clock tree stage, setup WNS at SS       -60.1 ps      -54.1 ps
Global route, setup WNS at SS           -51.0 ps      -85.7 ps
Overflow at global route                0             0
Route stage's repair, setup WNS at SS   -31.3 ps      -37.0 ps
Detailed route, markers left            39            56
Routed and extracted, setup WNS at SS   -70.2 ps      -81.1 ps
Routed and extracted, setup TNS at SS   -4.35 ns      -9.56 ns
Routed and extracted, hold WNS at FF    -13.6 ps      -14.8 ps
======================================  ============  ============

The top's scan stitch put 1,194, 1,194, 1,194 and 1,193 flops into its four chains (chain 67
holds the 360 ahb_clk flops, the lockup latch and 833 core_clk flops). From the global route on,
the worst paths are the slices' pxi_ready into their west stages' slice_data registers, which
the ready enables: slice 7's at global route (-85.7 ps with the 25 ps margin of DR-36) and slice
5's after extraction (-81.1 ps). The extraction also reads slew up to 340 ps against the 320 ps
limit on the loads of a few such enable nets. The ECO stage's repair on the extraction reached
-59.1 ps at SS with the margins (TNS -0.84 ns) and hold +1.3 ps at FF (T21: -70.2 ps, TNS
-0.53 ns, +3.8 ps), changed 563 cells and sent 1,220 nets to be routed again, 26 of them for the
route's markers and pin access. On the global routes it read +19.7 ps at SS and hold -24.7 ps,
with no slew miss. Its route ended in its first session with no marker (the build folder
survived the stop, and ``make gds-top`` ran the stage again from 5_2_route.odb).

The final stage's last ECO and second pass then read -77.0 ps at SS with the flat-timing margins
and left no marker. Its extraction with sign-off's budgets reads setup -57.4 ps at SS (TNS
-0.29 ns) and hold +6.4 ps at FF. The worst endpoints are now in kernel_sel, not behind
pxi_ready:

.. code-block:: text

   u_kernel_sel.index[7][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1376.02 1433.37  -57.35 (VIOLATED)
   u_kernel_sel.limit[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1389.12 1443.94  -54.82 (VIOLATED)
   u_kernel_sel.limit[0][24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1383.06 1430.49  -47.43 (VIOLATED)

The first path runs in the kernel loop from u_kernel_sel.limit[0][2] through 24 cells, all SLVT,
to slice 7's zone index. Its last two buffers (BUFx12f) drive 56 fF of wire and take 116 ps.
Since its cells are SLVT already, speed.tcl cannot gain much on it.

The stage then stopped twice in speed.tcl, in the session that chooses the threshold voltage
swaps (``TypeError in method 'sta_to_db_inst'``). With the flat-timing margins the paths under its
2 ps margin begin at scan_in ports, and a port pin either gives no cell or, for the core_clk
port, the six cells on its net. Commits 7dfa6d7 and ae923b5 skip port pins and any pin that
does not give one cell. A session on T22's final DEF and SPEF with the second check walks all
38 such paths without an error. Make removes a stage's database when the stage fails, so T22
has no final database or GDS yet, and neither the top's sign-off nor the netlist simulations
have run on it. Its final stage was started again with the fix and stopped in its first route,
to leave the cores to T24. Flat timing
ran on the netlist and SPEF that the final stage writes before speed.tcl (section Flat timing
on T22 and S11).

Slice clock trunk and placement buffers: layouts T23 and T24
============================================================

On T22's routed extraction the slices' clock pins do not arrive together, although the trunk
is laid in mirrored branches of equal length. Arrivals at SS (5_3_rc.odb, sessions of
``openroad`` on the stage's database and SPEF):

======  ===============  ===============  ===================================
Column  North slice      South slice      Column buffer (placed / intended x)
======  ===============  ===============  ===================================
0       402.3 ps         402.5 ps         66.1 / 66.1 um
1       453.5 ps         458.6 ps         247.5 / 190.2 um
2       368.9 ps         374.1 ps         371.7 / 314.4 um
3       364.5 ps         364.7 ps         438.5 / 438.5 um
======  ===============  ===============  ===================================

The middle and column buffers of columns 1 and 2 stand inside the top logic region but outside
its group, so the legalizer of the clock tree stage moved them 57 to 69 um into the channel
mouths. Column 1's branch then runs from the west pair buffer at 128 um back east to 247 um and
west again to its slices' pins at 190 um, 114 um longer than the others. Slice 5 is therefore
clocked about 94 ps after slice 7, which made u_slice_5's pxi_ready the worst routed path of
T22 (-81.1 ps). This is DR-45. Commit f6952c2 adds the trunk buffers that stand in the band to
the region's group, and the clock tree stage now stops when a trunk buffer lands more than 5 um
from its place. A clock tree session from T22's stitched placement with the change puts every
trunk buffer within 0.2 um of its place and the eight slice pins at 400.1 to 401.4 ps at SS
(placement estimate). The same session without the region change stops on the new check
(``clk_slice_west_middle legalized 69.3 um from its place``).

Slice 7's path still misses. Its pxi_ready pin is at the slice's east end, so its link runs
about 490 um along the south channel and 60 um up to the west stage. The placement buffer of
g_link[7]'s entry enable (place7727) stood at the foot of the link_pxi_south region, 50 um below
its 47 loads, from placement on, because it was legalized outside the exclusive region before
it could join it. On T23's global routes its wire reads 81 ps with a slew of 253 ps at the
loads. Commit 73590fd makes the link repeater stage move every placement repair buffer that
stands more than 10 um outside the box of its driver and its own loads to the box's centre,
where that is off the slices. On T22's placement it moves 436 buffers, and place7727 then stands
among its loads.

T23 is T22's placement with the trunk change alone (flow of commit f6952c2, 4 threads). It was
stopped in its detailed route, once T24 was started. T24 carries both changes (flow of commit
73590fd, 6 threads) and starts from T22's placement at the link repeater stage. The RTL, the
slice views and the placement are T22's.

======================================  ============  ============  ============
Figure, with the layout flow's margins  T22           T23           T24
======================================  ============  ============  ============
Clock tree stage, setup WNS at SS       -54.1 ps      -28.0 ps      -28.0 ps
Clock tree stage, setup TNS at SS       -0.76 ns      -0.25 ns      -0.20 ns
Global route, setup WNS at SS           -85.7 ps      -96.6 ps      -66.3 ps
Global route, setup TNS at SS           -10.49 ns     -10.20 ns     -6.81 ns
Route stage's repair, setup WNS at SS   -37.0 ps      -31.0 ps      -3.0 ps
Route stage's repair, setup TNS at SS   -0.43 ns      -0.63 ns      -0.00 ns
Route stage's repair, hold WNS at FF    -6.9 ps       -3.2 ps       -3.6 ps
Detailed route, markers left            56            stopped       5
Routed and extracted, setup WNS at SS   -81.1 ps                    -61.5 ps
Routed and extracted, setup TNS at SS   -9.56 ns                    -3.89 ns
Routed and extracted, hold WNS at FF    -14.8 ps                    -6.1 ps
======================================  ============  ============  ============

On T24's global routes the worst endpoint is u_kernel_sel.yaw_term[2][0] (-66.3 ps). On the
trial's global routes, which read the same figures, that path starts at u_core_regs.shifts[5],
whose buffer drives 92 loads at 355 ps of slew. The route stage's repair brought T24 to -3.0 ps. Its detailed route left 5 markers (T22: 56),
and its routed extraction reads -61.5 ps at SS (TNS -3.89 ns) and hold -6.1 ps at FF. There
the worst endpoints are kernel_sel's yaw_term registers behind u_core_regs.shifts[5], and slice
7's slice_data registers follow at -47.7 ps. runs/dcr_top_t24_route.png shows T24's
database after the detailed route (5_2_route.odb), made with flow/scripts/top/save_image.tcl.

T24's ECO, final and clock mend stages
======================================

T24's build folder survived the stop, and ``make gds-top TOP_THREADS=6`` in its checkout went
on from the ECO stage's database. The figures before the final stage's report carry the layout
flow's margins; the final stage's report and the sign-off runs read sign-off's budgets.

======================================================  ===================  ==============
Figure                                                  Setup at SS (TNS)    Hold at FF
======================================================  ===================  ==============
ECO stage's repair on the routed extraction             -40.5 ps (-0.16 ns)  +8.0 ps
ECO route, markers left                                 0 (second session)
Final stage, ECO route extracted, flat-timing margins   -67.5 ps (-1.22 ns)  -1.0 ps
Final stage, last ECO routed and extracted              -67.3 ps (-0.91 ns)  +7.6 ps
Final stage, second pass route, markers left            0
Final stage's report, sign-off's budgets                +7.7 ps (0.00 ns)    +7.0 ps
======================================================  ===================  ==============

The ECO stage's first route session stopped on DRT-1231 at u_motion_fe.queue[2][50]$_DFFE_PP_/SE,
as on T19 to T21, and the second, which routes that pin's net again, ended with no marker. In
the final stage the worst paths with the flat-timing margins are the scan inputs into the slices'
first chain flops (u_slice_0/scan_in[6] at -67.5 ps, with the 105 ps margin of DR-37), and the
repair gained nothing on them. speed.tcl found 44 endpoints under its 2 ps margin with no cell
left to swap on their paths and swapped none. On sign-off's budgets the worst core_clk endpoints
are kernel_sel's, all met:

.. code-block:: text

   u_kernel_sel.yaw_term[2][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1369.92 1362.18    7.73 (MET)
   u_kernel_sel.term_sum[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1363.21 1352.39   10.82 (MET)
   u_kernel_sel.index[7][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1352.95 1342.06   10.89 (MET)

So the DR-45 and DR-36 fixes took the kernel loop path into slice 7's zone index from -57.4 ps
(T22) to +10.9 ps on the same RTL and placement.

TL8 is ``signoff run signoff/dcr_top.toml --record -j 8`` on T24's final stage (database, GDS and
SPEF of that stage, S11's views). It ends ``SIGNOFF FAIL dcr_top (not signed off): 27 passed;
failed: clocks, levels``. slack passes (setup +7.7 ps at SS, hold +6.1 ps at FF), as do routing
(no router violation), drc (no marker in the judged rules on 398 of 1,989 windows) and lvs.

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1109 s
           fail slew/func/TT: 98.95 ps (at most 60), u_ahb_rst_sync.stage[0]$_DFF_P_/CLK; 1 of 4776 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail dcr_slice: no run of its own has judged this GDS; see 'signoff help levels'

levels failed because T24's build folder held no slice sign-off run: SL9 ran in the main
checkout's build folder on the same GDS (equal md5). Without that run the slices also count with
no power, so TL8's power (13.9 mW, the top's own cells) and its drop (0.95%) leave out the eight
slices and are not the figures that the requirements ask for. For the next run SL9's folder was
copied into the build folder under build/signoff/dcr_slice.

The pin is the first stage of the ahb_clk reset synchronizer. The tree builder hung that flop on
the first-level net clknet_1_0__leaf_ahb_clk, 73 um west of its driver, whose nine other sinks
are leaf buffers within 36 um. The clock tree stage gives far sinks a buffer of their own only on
nets that a leaf buffer drives, so it passed over this one. The final stage's clock slew mend
read 107.6 ps at the slow corner and sized the driver from BUFx8 to BUFx10, which left the pin
at 106.8 ps there, since the wire makes the slew. This is DR-46. Commit b8badff adds a stage
after the final one (flow/scripts/top/clock_mend.tcl; the final stage's outputs are now
6_0_final.*): each register clock pin that reads over 64 ps at the slow corner gets a
BUFx4_ASAP7_75t_L beside it, legalized with every other cell locked, and the stage routes the
changed nets, fills, writes, extracts and stops when a pin stays over the limit or the route
leaves a marker. On T24's final database its check finds the one pin (106.8 ps), and it
changes nothing else.

The clock mend ran as ``make gds-top TOP_THREADS=6`` in a checkout of its own on a copy of T24's
build folder. The change to flow/top.mk that adds the stage is an input of every top stage's
stamp, so T24's stamps were carried over with the new file's md5 after each was checked
against its inputs (``md5sum -c``), and the final stage's outputs were renamed to 6_0_final; a
build from empty runs every stage.

The stage read 106.8 ps on the pin at the slow corner, placed clkbuf_mend_0 at the flop, and
routed the two nets with no marker left (26 markers after the router's first pass over the
die, 0 after its later ones). The pin then reads 18.0 ps at the slow corner. The stage's own
timing report reads the constraints before the parasitics, so its port budgets are not
sign-off's: it read setup +37.7 ps at SS and hold -1.2 ps at FF at u_slice_0/pxi_data[22], a
path that the mend does not touch, where TL8 and TL9 read +6.1 ps of hold at FF everywhere.

TL9 is ``signoff run signoff/dcr_top.toml --record -j 11`` on T24 after its clock mend, with SL9's
run of S11 in the build folder. It ends ``SIGNOFF PASS dcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record``. The figures:

=====================================  =====================================================
Check                                  TL9 on T24
=====================================  =====================================================
slack                                  setup +7.7 ps at SS (u_kernel_sel.yaw_term[2][6]),
                                       +4.05 ns in shift; hold +6.1 ps at FF
                                       (g_link[2].u_pxi_stage.slice_data[9]), +14.8 ps at
                                       TT, +28.5 ps at SS
clocks                                 worst register clock slew 39.6 ps at TT (limit 60); latency 518.8 ps at SS, skew 60.3 ps
power                                  233.2 mW on the workload, each slice at the
                                       27.42 mW of SL9 (estimate)
ir                                     1.59% on VDD (11.2 mV), 1.58% on VSS (11.0 mV), fed
                                       at 630 and 720 bump points
routing, drc, lvs                      no router violation; no marker in the judged rules on
                                       398 of 1,989 windows; the metal traced to the pins
mutants                                28 of 30 and 15 of 20, the survivors of TF22
=====================================  =====================================================

On the same netlists ``make netsim-reset``, ``make netsim-scan`` and ``make netsim-mbist`` pass:
no output bit is unknown after 1,157 core_clk cycles and the three reads check; the 8 slice
chains (531 and 532 flops) and the 68 top chains (longest 1,194) shift with their reported
lengths and parities; all 80 macros clear in 2,623 cycles, and with a fault in bank 5 of slice
3 only fail bit 35 is set. ``make slvt-share`` reads 3.56% SLVT over the 382,366 cells with eight slices (the top's own 8.7%), ``make utilization`` 52.4% of the
top logic region's rows after routing, and ``make keepout-gds`` finds no shape below M8 inside
the keep-out.

Flat timing on T24 and S11
==========================

``make flat-timing`` ran on T24's final netlist and SPEF (the clock mend stage's) and on S11's,
every slice copy read by -path, 3 sessions at a time beside sign-off run TL9. Each mode reads the
constraint files that the top's sign-off configuration lists for it. It ends ``FLAT TIMING
PASS``.

=====  ======  =====================  ===================
Mode   Corner  Setup                  Hold
=====  ======  =====================  ===================
func   SS      +2.7 ps                +26.6 ps
mbist  SS      +2.7 ps                +26.6 ps
shift  SS      +4.05 ns               +26.6 ps
func   FF      +136.8 ps              +8.3 ps
mbist  FF      +136.8 ps              +8.3 ps
shift  FF      +4.40 ns               +8.3 ps
=====  ======  =====================  ===================

The worst setup paths at SS run from scan_in ports into the first flop of a slice's chain
(scan_in[36] into u_slice_4's g_bank[8] read_data[4] at +2.7 ps, scan_in[6] into u_slice_0's
pair_sum[182] at +6.1 ps), then inside the slices (scale_out[3] into part_high[22], +6.1 ps). No
kernel_sel path is among the worst: on T22 they read -57.4 ps. The worst hold path at FF is the
bridge's req_kdata[17] into kdata[1][23] (+8.3 ps). The same run on T24's final-stage netlist
before the clock mend read the same setup and +8.4 ps of hold.

Flat timing on T22 and S11
==========================

``make flat-timing`` ran on T22's final-stage netlist and SPEF, which the final stage writes
before speed.tcl, and on S11's final netlist and SPEF, every slice copy read by -path (3
sessions at a time, about 7.5 minutes each beside two layout runs). Each mode now reads the
constraint files that the top's sign-off configuration lists for it (commit 50982c7), so func
and mbist read constraints/dcr_top_reset.sdc as well.

=====  ======  =====================================  ===================
Mode   Corner  Setup                                  Hold
=====  ======  =====================================  ===================
func   SS      -57.4 ps, TNS -0.36 ns (**missed**)    +26.6 ps
mbist  SS      -57.4 ps, TNS -0.36 ns (**missed**)    +26.6 ps
shift  SS      +4.05 ns                               +26.6 ps
func   FF      +126.5 ps                              +7.9 ps
mbist  FF      +126.5 ps                              +7.9 ps
shift  FF      +4.40 ns                               +7.9 ps
=====  ======  =====================================  ===================

Of the 100 paths that the session reports, 20 miss, and they fall into two groups of ten.
Ten are kernel_sel's, and the worst read as in the top's own timing with the slice models:
limit[0][2] into index[7][1] at -57.4 ps, met_sum_shifted[5] into five bits of limit[0] at -23.1
to -54.8 ps, limit[1][0] into index[3][1] at -28.9 ps, and shifts[4] into three yaw_term bits
at -0.8 to -2.4 ps. The other ten run from scan_in ports into the first flop of a slice's chain
(scan_in[58] into u_slice_7's bist_addr_q[7] at -17.4 ps, scan_in[30] into u_slice_3's
pair_sum[182] at -16.4 ps). The layout flow repairs those inputs with 105 ps of margin for this difference (DR-37); with
that margin a session on the same netlist read them at up to -70.6 ps. No path through a
slice's pxi_ready is among the 100.

On the same netlists ``make netsim-reset`` passes: after 1,157 core_clk cycles no output bit is
unknown, and the three reads check. ``make netsim-scan`` passes too: the 8 chains of the slice
(531 and 532 flops) and the 68 chains of the top (longest 1,194) shift the pattern through
with the reported lengths and inversion parities. ``make netsim-mbist`` passes as well: all 80
macros clear in 2,623 cycles, and with a fault in bank 5 of slice 3 only fail bit 35 is set.

Function group on the new RTL
=============================

CI on commit 3b635dc ran the top's function group (design, bench, coverage, mutants) on the
RTL of commit b9f31c8: it passes, with 27 of 30 mutants and 15 of 20 control mutants caught.
Its two new survivors are in the scheduler (runs/verification.rst, section Survivors on the
fifth-pass RTL). Survivor 4 needs a slot with two or more drops, so the case many_drops was
added to test=swath (24 lines at 256 counts a line for an OUT_PITCH of 100: 17 outputs and 22
drops). Run TC22 (``signoff run signoff/dcr_top.toml --only coverage``) then reads 99.7% of
lines and 99.0% of branches, one exclusion.

runs/dcr_top_t22_route.png shows T22's database after the detailed route (5_2_route.odb), made
with flow/scripts/top/save_image.tcl; runs/dcr_top_route.png shows T24's final database, after its clock mend stage.

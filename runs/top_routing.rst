===========
Top routing
===========

The top's global route of run T6 did not finish: after more than 1.5 hours it was still in the
router's overflow rounds. The diagnosis below was made on the T6 clock tree database with short
global routes (two overflow rounds, overflow accepted), and it set the global route settings of
run T7.

Where the overflow lies
=======================

With a quarter of every layer kept free, as in the slice, two rounds left 64,078 overflowing
tracks::

    Layer   Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2        851454  318380   37.39%     6 /  1 / 33317
    M3       1067875  197969   18.54%     1 /  5 / 12949
    M4        823585  246350   29.91%     6 /  1 / 12867
    M5        785643   51042    6.50%     1 /  4 /  1975
    M6        506681   99260   19.59%     4 /  0 /  2893
    M7        498516    3719    0.75%     1 /  3 /    77

The overflow markers lie in the band, from x = 175 to 300 um around the hub, and on the slices
next to it, where the router pushed band wires over blocked capacity. The edge channels, which
carry the pixel links, had none. The slices block M1 to M6 over their whole area and M7 runs
north to south only, so every horizontal top wire must run in the 18.4 um of the band on M2, M4
and M6.

A count of the global route guides across vertical cuts of the band shows the load. At the
band's centre 713 nets cross the cut, 640 of them shorter than 50 um, so the demand comes from the
top logic's own local wiring and not from the slice connections:

=========  =====================  ============================  ====================
Layer      Guides across x = 250  Tracks in the band (18.4 um)  Kept free at 0.25
=========  =====================  ============================  ====================
M2         597                    472                           354
M4         379                    383                           287
M6         195                    287                           215
Total      1,171                  1,142                         856
=========  =====================  ============================  ====================

The band thus holds only about the raw track count that its logic needs, so no layer setting
can route it cleanly. The top logic region (322 x 17.3 um at 56%) is a thin strip, and in a strip
nearly every net runs east to west, while M3, M5 and M7 stay almost empty.

Trials
======

=====================================================  =================================
Trial on the T6 database                               Result
=====================================================  =================================
Layer adjustment 0.25, two overflow rounds             64,078 overflow
Layer adjustment 0.0, two overflow rounds              3,253 overflow
Layer adjustment 0.0 and 0.1, 50 overflow rounds       still in the rounds after 1 hour
Router CUGR, adjustment 0.1                            83,806 overflow, 21,929 nets
Region arms into the vertical channels, 2,089 um2      placed setup -11.0 ps (T6: -44.2);
                                                       legalization not finished in 25 min
=====================================================  =================================

The region with arms kept the 56% utilization and moved 38% of its area into the three vertical
channels next to the band, so that part of the top logic could use M3, M5 and M7. The timing after
placement repair was better, but the legalizer took more than 25 minutes on the region's six boxes
and the trial was stopped before its global route, so it is not judged.

Settings of run T7
==================

Run T7 first kept a tenth of every layer free and allowed 20 overflow rounds. With overflow left
after the rounds, the router took the double-spacing rule off one clock root net and ran all 20
rounds again, once for each of the tree's seven such nets. That run was stopped after 40 minutes,
and the rules are now taken off the seven nets before routing. With ten rounds the tenth kept free
still left 20,309 overflowing tracks::

    Layer   Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2        996665  300911   30.19%     8 /  1 / 11553
    M3       1256203  179092   14.26%     1 /  8 /  1679
    M4        929461  264249   28.43%     5 /  1 /  4993
    M5        888649   62324    7.01%     1 /  4 /   347
    M6        658145  111667   16.97%     5 /  0 /  1732
    M7        646128    6320    0.98%     0 /  3 /     5

The band's demand and capacity are so close that a tenth of the capacity decides the overflow, so
T7 keeps no capacity free, stops after ten overflow rounds and carries the rest into detailed
routing, which is stopped after its first round. With no capacity kept free, ten rounds left 2,841
overflowing tracks, 1,396 of them on M2::

    -- global route overflow: 2824 on 1922 congested edges
    -- global route: setup WNS -225.9 ps TNS -16055.1 ps at SS, hold WNS -29.7 ps at FF

The detours around the congestion cost 175 ps of setup against the clock tree stage (-51.4 ps).
The stage's timing repair in the router's incremental mode had made no progress after 20 minutes
on this overflow, so the top's global route stage now routes and reports only, and the repair is
left to an ECO on the routed database. This gives a layout in bounded time with the overflow
listed, not a clean route. A clean route needs more horizontal room for the top logic: a taller
band, or a region shape that reaches into the vertical channels, as the trial above suggests.

Detailed route and final stage of T7
====================================

The first attempt at three rounds was stopped when round 0 stood at 50% after 14.6 minutes with
36,592 violations. The route was then limited with -droute_end_iter 1, which runs rounds 0 and 1
(about 40 minutes each with 8 threads). The router counted 68,192 violations after round 0 and
54,415 after round 1, which its report file lists as 32,670 markers::

    [INFO DRT-0199]   Number of violations = 68192.
    [INFO DRT-0199]   Number of violations = 54415.
    -- detailed route: 32670 violations left
    -- final, extracted: setup WNS -258.6 ps TNS -100265.1 ps at SS, hold WNS -39.3 ps at FF

=========================  ======  ===========
Marker in the report       Layer   Count
=========================  ======  ===========
Short                      M2      6,274
End-of-line keep-out       M2      4,543
End-of-line keep-out       M4      3,155
Short                      M4      2,433
End-of-line spacing        M2      2,123
Metal spacing              M2      1,689
Others                     M3-M6   12,453
=========================  ======  ===========

Nearly all markers lie in the band, as the global route's overflow did. The worst setup paths
are in the kernel selector's multiply (u_kernel_sel.yaw_mag, yaw_term and product, -258.6 ps),
whose wires detour around the congestion, and the worst hold paths are scan shift paths in the
motion front end (-39.3 ps at FF), which no repair has seen since the clock tree stage. The GDS is
built by make from this database and merged with the routed slice's GDS, so the full sign-off
run of the top (TL1) judges a layout that is known not to be clean.

What T7 shows is that the top cannot be closed by settings in the current floorplan. The next
run needs the floorplan change of DR-23 first, then the timing repair that this stage skipped.

First full sign-off run of the top
==================================

TL1 (`signoff run signoff/dcr_top.toml -j 4 --record`) ran on layout T7. When this record was
written, drc had not finished. Of the other checks, these passed: placement, grid, size,
design, equiv, macros, parasitics, corners, bench, power, ir, exceptions, constrained, sdc,
gatesim and mutants. These failed:

===========  ============================================================================
Check        Finding
===========  ============================================================================
routing      cut shorts on V2 (391) and V3 (58) and other rule markers in the band
lvs          424 shorts, from the router violations in the band
slack        setup -258.6 ps at SS (1,102 endpoints), pixel outputs -73.3 ps, hold -3.2 ps
             at SS and -39.3 ps at FF
electrical   1,228 pins over the slew limit at SS, worst 2.385 ns
clocks       port skew 67.9 ps against 44.5 ps, 18 of 61 port registers over
crossings    268 bridge crossings without a [[crossing]] entry
rtl          ahb_hreadyout, ahb_hresp and 796 register next states of the netlist differ from
             the RTL in simulation, while equiv passes; the cause is not found yet
structure    35 unread inputs that the interface ignores; listed under [[allow]] since,
             and a structure-only run then passed
===========  ============================================================================

Several checks also failed only because their pending rows had nothing left to cover; those rows
are removed.

Floorplan change of run T8
==========================

The guide count above says that the band's height, not a router setting, limits the top. The
band's height follows from the die's, which follows from the channel width at 1.3:1, so the
channels were widened from 10 um to 12 um, the widest that the plan allows for a plain channel.
The die grows to 501.0 x 385.3 um and the band to 22.4 um. The top logic region keeps its 56%
and becomes 264.7 x 21.3 um.

The change was judged at placement. Each trial ran the floorplan and placement stages from the
T7 scan netlist, then a global route with no capacity kept free and five overflow rounds, on 4
threads. The count of guides across vertical cuts of the band is taken as in the diagnosis above.

================================================  ==========  ======================  ==============
Trial on the placed top                           Overflow    Peak guides in band     Placed setup
================================================  ==========  ======================  ==============
10 um channels, 18.4 um band (T7 placement)       676         1,276 at x = 255 um     -53.7 ps
12 um channels, 22.4 um band                      0           1,260 at x = 242.5 um   -24.3 ps
12 um channels, region arms into middle channel   not judged  n/a                     n/a
10 um channels, region arms into middle channel   not judged  n/a                     n/a
================================================  ==========  ======================  ==============

The demand at the band's centre stays about the same, since it comes from the top logic's own
short nets, while the band's tracks grow by 22%. The two trials with a region that reaches 30 or
40 um into the middle channel north and south of the hub were stopped after more than 20 minutes
in global placement, which had not converged on the region's three boxes, so the arms are not
used.

Run T8
======

Run T8 is the first full top run on the wider channels and on the RTL with the DR-22 fix. The
synthesis gives 22,358 cells and 3,162 um2 of top logic, so the region is 264.7 x 21.3 um. The
stages report::

    -- slow corner: setup WNS -20.0 ps, TNS -45.7 ps; hold WNS 50.0 ps (ideal clocks)
    -- clock tree stage: setup WNS -74.9 ps TNS -213.8 ps at SS, hold WNS 9.8 ps at FF
    -- global route overflow: 595 on 595 congested edges
    -- global route: setup WNS -175.3 ps TNS -10304.4 ps at SS, hold WNS -7.8 ps at FF

==================================  ====================  ====================
Figure                              T7 (10 um channels)   T8 (12 um channels)
==================================  ====================  ====================
Placed setup, ideal clocks          -53.7 ps              -20.0 ps
Clock tree stage setup              -51.4 ps              -74.9 ps
Global route overflow, 10 rounds    2,841                 595
Global route setup                  -225.9 ps             -175.3 ps
==================================  ====================  ====================

The band itself no longer overflows. All 595 overflowing edges are on M2 and belong to three
nets (net7884, net7903 and net7910), each a long-wire repeater pair that repair placed in two
different vertical channels, 35 to 115 um from the band. The router ran each of them straight
over a south-row slice, where the slice's abstract leaves no M2 track. Such a net has to reach
the band or the edge channel to turn, so the repeaters that repair drops in the vertical channels
need to stay near the band.

A trial on the T8 floorplan database put the top chains' scan pins, scan_en and test_mode on the
south edge below the middle channel, and ran pin placement to global route again on 4 threads::

    -- clock tree stage: setup WNS -70.1 ps TNS -192.0 ps at SS, hold WNS 10.1 ps at FF
    -- global route overflow: 396 on 396 congested edges
    -- global route: setup WNS -130.2 ps TNS -17058.3 ps at SS, hold WNS -0.8 ps at FF

Two nets are left with overflow, scan_in[64] and the end of chain 66. The pins are now central,
but the first flop of chain 64 stands at x = 118.7 um and the last of chain 66 at x = 351.5 um,
so repair again repeats each wire from the middle channel into another channel. The stitcher
should start and end each top chain near its pins. The pin constraint is in the flow, and the
stitcher change is not made yet.

The worst setup path at global route is a scan shift path into u_core_regs.th0[6] (-175.3 ps),
which the flow times in func mode because scan_en is left free there. Sign-off holds scan_en at 0
in func mode. The worst func paths are the pixel outputs of slice 0 (pxo_sol[0] -117.1 ps), whose
link crosses the die, 8 um wider than in T7, and the pxo_ready inputs of slices 0 and 4 (-74.9 ps
at the clock tree stage).

T8's detailed route, on the database without the pin constraint, was stopped in its second
round. Its first round ended with half the violations of T7's::

    [INFO DRT-0199]   Number of violations = 35596.

The global route keeps no capacity free, and at the band's centre M2 carries about 90% of its
raw tracks, which leaves the detailed router little room. A global route adjustment of about a
tenth, now that the band has room for it, should be judged at the next run's global route.

Run T9
======

Run T9 takes the pin constraint of the trial above and a stitch stage that starts and ends each
top chain near its pins. The shared stitcher runs each chain up one half of its stripe and down
the other, which suits a slice's ports spread along its edge. The top's stitch stage now reorders
each top chain out along the lower half of its stripe and back along the upper half, away from the
pins on each side, so that the chain starts and ends at the point of its stripe nearest the pins::

    -- scan: chain 64 reordered, first flop at x = 184.0 um, last at x = 184.1 um, pins at x = 245.5 um
    -- scan: chain 65 reordered, first flop at x = 245.3 um, last at x = 246.0 um, pins at x = 245.5 um
    -- scan: chain 66 reordered, first flop at x = 270.8 um, last at x = 270.8 um, pins at x = 245.5 um
    -- scan: chain 67 reordered, first flop at x = 245.4 um, last at x = 246.3 um, pins at x = 245.5 um

The global route is clean::

    -- global route overflow: 0 on 0 congested edges
    -- global route: setup WNS -108.2 ps TNS -9250.1 ps at SS, hold WNS -5.5 ps at FF

Two variants of the global route stage were run from the same clock tree database on 3 threads
each, to judge them before detailed routing:

=================================================  ==========  ===========  ===========  =========
Global route of T9                                 Overflow    Setup WNS    Setup TNS    Hold WNS
=================================================  ==========  ===========  ===========  =========
No capacity kept free, no repair (the flow's)      0           -108.2 ps    -9.25 ns     -5.5 ps
A tenth of every layer kept free                   7           -123.2 ps    -12.20 ns    -7.5 ps
No capacity kept free, repair on the routes        0           -121.8 ps    -1.98 ns     8.1 ps
=================================================  ==========  ===========  ===========  =========

A tenth kept free brings overflow back, so the flow keeps none. Repair on the global routes
fixes hold and most of the TNS, but not the worst paths, so it is left to the ECO on the routed
database, where the same repair sees extracted parasitics. After that repair, every failing
endpoint is a pixel link port (pxo_data, pxo_sol and pxi_ready).

Pixel links
===========

The pixel outputs of slices 0 and 4 run the full width of the die in the edge channels. The
worst, pxo_data[1], runs 430 um from the slice pin at x = 70.6 um to the east pin at x = 500.9 um.
In the global route variant with repair, its path reads (SS)::

    392.5  u_slice_0/core_clk
    764.0  u_slice_0/pxo_data[1]   slice clock to output 371.5 ps
    773.9  link_pxo_data_1_1/A     BUFx12f
    903.5  link_pxo_data_1_4/A     BUFx12f, wire 96.0 ps, slew 289 ps
   1056.0  output609/A             BUFx12f, wire 95.9 ps, slew 290 ps
   1152.6  pxo_data[1]             required 1030.8 ps, slack -121.8 ps

The link takes 389 ps from the slice pin to the port, or 0.90 ps/um, where the budget in the
specification (Deconvolution resampler specification, Timing budgets) leaves 267 ps for up to about
440 um, or 0.61 ps/um. The link stage placed seven repeaters on this net. The clock tree stage's
repair took out four of them (150 of the 1,593 link repeaters in all) and the repair on the global
routes a fifth, since a fully repeated link was not faster on their estimate. The pxi_ready[7] link
kept all six of its repeaters and still misses by 77 ps. The repeated wire on the layers that the
router gives the edge channel is slower than the budget assumes, so the outer slices' links cannot
meet it by repair alone. A register stage on the link or a larger share of the period for the edge
pins would close them, and both are changes to the specification's budgets.

Detailed route of T9
====================

T9's detailed route ran on 8 threads from the clean global route. Each round's marker count,
from the router's log and its report after each round::

    Round  Violations  Time (min)
    0      29,182      30.7
    1      11,257      29.4
    2      10,205      20.9
    3       4,220      22.1
    4       2,756      17.1
    5       2,064      14.4
    6       1,765      14.7
    7       1,650      14.6
    8       1,546      17.3
    9       1,246      16.9

The count fell fast in the first rounds and then by 6 to 19% a round. At that rate the route
would have needed many more rounds of about 15 minutes, so it was stopped after round 9, and T9
has no routed database. In the report after round 7, the markers lie in two places in the band
(y = 180 to 200 um):

============================================  ==================  ========================
Place                                         Markers, round 7    Most common
============================================  ==================  ========================
x = 230 to 270 um, where the middle channel   1,313               M2 shorts, end-of-line
meets the band                                                    keep-outs on M2 to M4
x = 360 to 380 um, where the channel east     276                 the same, at pins of
of slices 2 and 6 meets the band                                  u_slice_2 and u_slice_6
elsewhere                                     61
============================================  ==================  ========================

Both places are junctions of a vertical channel with the band. The middle channel is the way into
the band for the clock trunk, the clock and reset pins, the top chains' scan pins below it and the
motion pins west of it on the north edge, since the channel further west runs through the monitor
keep-out. Their wires turn onto the band's horizontal layers next to the trunk's centre buffer.
This is read from the floorplan; the wires at the junction were not traced. The global route
counted no overflow there, since a global routing cell averages its demand over its area, but the
turns and the pin access of the cells next to the junctions leave the detailed router too few free
tracks. A placement density limit over the band at the two junctions would give the router that
room. The trials below did not yet give such a limit, and it should be judged by the marker
count after the first rounds.

Junction trials
===============

Two trials on the T9 placement tried to thin the cells at the two junctions, each to run from the
placed database through the clock tree stage and global route to the first detailed rounds, on 12
threads:

=============================================  ==============================================
Trial                                          Result
=============================================  ==============================================
Placement padding of 2 sites on each side of   4,618 cells padded (835 more were not found by
the cells within x = 230 to 270 um and 355 to  name, since their names hold brackets). The
385 um in the band                             legalizer moved 3,235 cells by at most 4.9 um,
                                               so the junctions kept nearly all their cells.
                                               Global route: no overflow, setup -105.4 ps,
                                               TNS -7.79 ns, hold -3.5 ps. Detailed route:
                                               28,565 violations after round 0 and 11,242
                                               after round 1 (T9: 29,182 and 11,257).
Placement blockages over the band at x = 242   The legalizer moved the cells back into the
to 259 um and 366 to 384 um, cells moved out   blocked windows, and its check then failed
                                               (DPL-0004 on 2,328 cells). Not judged.
=============================================  ==============================================

Padding of this size left the junctions as they were, with about the same violations after rounds
0 and 1, so it is not taken into the flow. A limit strong enough to empty part of a junction needs the rows
under it cut, or a region that leaves it out. Neither is tried yet.

Junction row cut (run T10)
==========================

Run T10 took the DR-22 RTL, top synthesis without FSM recoding (``-nofsm``, 21,642 cells against
T9's 22,358) and a region stage that cut the band rows from 4.32 um west to 4.32 um east of each
channel between the north slices, at x = 114.9 to 135.6, 240.1 to 260.9 and 365.4 to 386.1 um.
The region was sized at 56% of the row area it held, so it grew from 265 um to 319 um. The floorplan
check gained a verdict that no band rows stand in the cuts, and failed on T9's floorplan, which
holds 438 um2 of rows in each. On 12 threads::

    -- top logic region: 318.600 x 21.330 um at (91.206, 179.550), 21643 cells, 3062.8 um2, 56.0% of its 5471.1 um2 of rows
    -- slow corner: setup WNS -118.0 ps, TNS -854.5 ps; hold WNS 50.5 ps (ideal clocks)
    -- clock tree stage: setup WNS -80.7 ps TNS -739.1 ps at SS, hold WNS 9.6 ps at FF
    -- global route overflow: 14229 on 4119 congested edges
    -- global route: setup WNS -154.4 ps TNS -24723.4 ps at SS, hold WNS -13.6 ps at FF

Global routing demand rose from 834,013 to 964,355, and 13,080 of the 14,229 overflowing tracks
were horizontal, at x = 220 to 280 um on both sides of the middle cut, in the band and over the
slices' edges next to it (2,390 edges with no capacity). In the layout picture of the placed
junction the hub's cells are packed against both edges of the middle cut, since the cut splits the
hub and every connection across it runs through the cut's 21 um of band height. The worst placed
path moved from the pixel links to the edge metric sum (u_metric_sum.metric_sum[26], -118.0 ps),
whose inputs now reach it across the cut. The run was stopped before detailed routing, and the
cut is taken out of the flow again. A cut at the middle channel does not suit a band whose hub
sits at that channel.

Repair buffers in the channel mouths (run T11)
==============================================

The cells at T9's stalled junctions were read from the padding trial's global route database,
which has T9's placement. Of the movable cells outside the top logic region, 305 stood in the
middle channel within 30 um of the band and 171 in the channel east of slices 2 and 6, nearly all
in the channel rows right at the band's edges (112 at y = 176 to 180 um and 113 at y = 200 to
204 um in the middle channel). Only 13 of the middle ones connect to a slice pin; 107 are
buffers from the placement stage's repair (``place*``). Repair put them over the slices' edges
or in the 0.54 um strips between the region and the slices, where the region's join step did not
take them, so the legalizer moved each to the nearest free rows outside the exclusive region:
the channel mouths. Every such buffer takes a net of the band out into the mouth and back, at
the corners where the channel's own wires turn into the band, which is where the markers lay.

The join step now takes every movable cell within 20 um of the band, over the region's width,
into the region, except the link repeaters and the slice clock trunk, and the legalizer then
places them in the band. Run T11, on 12 threads, with the T10 synthesis::

    -- 2017 repair buffers joined the top logic region, 1217 of them from outside it
    -- slow corner: setup WNS -8.5 ps, TNS -8.5 ps; hold WNS 48.9 ps (ideal clocks)
    -- clock tree stage: setup WNS -86.9 ps TNS -302.1 ps at SS, hold WNS 9.9 ps at FF

After placement, 64 movable cells outside the region stand in the middle channel near the band
(T9: 305) and 7 in the east channel (T9: 171), counted by the same script.

Three global routes were run from T11's clock tree database on 4 threads each, two of them with
less capacity at the two junctions (x = 238 to 263 and 362 to 386 um, y = 175 to 206 um):

=============================================  ==========  ===========  ===========  =========
Global route of T11                            Overflow    Setup WNS    Setup TNS    Hold WNS
=============================================  ==========  ===========  ===========  =========
The flow's (no capacity kept free)             0           -97.6 ps     -6.43 ns     -4.4 ps
0.3 kept free on M2 to M4 at the junctions     1,976       -123.9 ps    -7.62 ns     -3.4 ps
0.5 kept free on M2 to M5 at the junctions     5,850       -135.5 ps    -5.70 ns     -13.8 ps
=============================================  ==========  ===========  ===========  =========

The junctions have no room to spare in global routing, so the flow keeps its setting.

Detailed route of T11
=====================

T11's detailed route ran on 12 threads, capped at six rounds (iterations 0 to 5)::

    Round  Violations  T9
    0      28,223      29,182
    1       9,574      11,257
    2       8,956      10,205
    3       3,576       4,220
    4       2,633       2,756
    5       2,287       2,064 (T9 kept on to round 9: 1,246)

    -- detailed route: 2287 violations left
    -- routed, extracted: setup WNS -106.1 ps TNS -13145.7 ps at SS, hold WNS -4.8 ps at FF

The east junction now holds 113 markers (T9 after round 7: 276). The middle junction holds 2,173
of the 2,287, 1,564 of them at x = 250 to 270 um and y = 180 to 190 um, the lower half of the band
just east of the middle channel. The nets with most markers there were traced in the global
route database: each is a fanout buffer of the placement stage's repair (place5279 with 35 loads,
place4966 with 44, place5156 with 45, place5157 with 23) between a NAND2 or OR3 of the hub's
register decode and the select pins of OA22 and OA222 read-mux cells, all within x = 243 to 275
um. The buffers that stood in the channel mouth in T9 now stand in the band's lowest rows above
it (x = 245 to 256 um, y = 179.6 to 181 um). What is left is a local peak of routing demand in the
hub's register read mux, where the region's cells sit at 65 to 66% in 10 um bins (T9: 57 to 60%),
not the channel junction as such. Global routing counts no overflow there. Placement is not
routability-driven yet (global_placement runs -timing_driven only); a routability-driven
placement, which widens the cells of congested bins, is the next thing to judge, by the marker
count after rounds 0 and 1.

ECO and final stage of T11
==========================

The ECO stage repaired on the extraction of the routed database, legalized the new and resized
cells, and routed again for four rounds (iterations 0 to 3). Its first attempt stopped in the
legalizer's region check (DPL-0033 on wire8822): the join step had taken an unchanged long-wire
buffer that the clock tree stage had left in a channel near the band, and the ECO had locked it
there. The ECO now locks the unchanged cells before the join. The second attempt::

    -- before: setup WNS -106.1 ps TNS -13145.7 ps at SS, hold WNS -4.8 ps at FF
    -- repaired: setup WNS -98.1 ps TNS -2821.8 ps at SS, hold WNS 8.0 ps at FF
    -- 1003 cells changed, 1804 nets to route again
    -- ECO route: 2175 violations left          (rounds: 11,572, 3,308, 2,937, 2,175)
    -- final, extracted: setup WNS -132.6 ps TNS -3804.1 ps at SS, hold WNS 1.0 ps at FF

The final stage's report times func with scan_en free, as the flow does. Its worst setup
endpoints are the edge metric sum (u_metric_sum.metric_sum[27], -132.6 ps), the pixel outputs of
the outer slices (pxo_data[128], -103.8 ps) and the pixel inputs of slice 7 (pxi_data[26],
-90.3 ps). The rerouting after the repair cost 34.5 ps against the repair's estimate on the old
extraction. This is the layout that the top's sign-off run TL2 reads.

Sign-off run TL2
================

TL2 is the top's sign-off on layout T11, in three runs on the same files: every check but the
decks (``--only project,function,logic,layout,timing``), the decks, and drc again on its own with
12 jobs once the first deck run had shown it would take hours on 2. Its verdict lines::

    SIGNOFF FAIL dcr_top (not signed off): 21 passed; failed: clocks; open: rtl, routing, slack, electrical, levels, record; ...
    OPEN  lvs          6 of 7 items passed, 917 s
    OPEN  drc          3 of 12 items passed, 3505 s

clocks failed only because nothing failed under its pending row, which is now removed. Against
TL1 on layout T7:

==============================  ==============================  ==============================
Check                           TL1 (T7)                        TL2 (T11)
==============================  ==============================  ==============================
Setup, SS, func                 -258.6 ps, 1,102 endpoints      -132.6 ps, 77 endpoints
Pixel outputs, SS               -73.3 ps, 129 ports             -103.4 ps, 91 of 314 endpoints
Hold                            -39.3 ps at FF                  passes at every corner
Slew pins over the limit, SS    1,228                           9
Port skew                       67.9 ps (fails)                 passes
Routing rule violations         32,670 router markers           2,142
LVS shorts                      424                             82
DRC (398 windows drawn)         not finished                    198 markers in 9 rules
rtl, next states that differ    796                             613
==============================  ==============================  ==============================

Every drc marker and 2,106 of the routing violations lie at x = 243 to 275 um in the band's
lower half, at the hub's register read mux. The nine slew pins are three gates on the test_mode
input, which repair leaves unbuffered because the SDC holds it by case analysis, five pixel link
repeaters and one repair buffer. The electrical check also finds the 68 scan_out ports driven
straight by their scan_en gates.

Routability-driven placement (trial)
====================================

T11's floorplan was placed once more as a scratch trial, with ``-routability_driven`` added to
the global placement and nothing else changed (12 threads). The placer's own congestion estimate
did not see the hub as congested, so it ended its routability step after one round without
widening cells::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 0.9080
    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
    -- slow corner: setup WNS -16.2 ps, TNS -29.2 ps; hold WNS 49.9 ps (ideal clocks)

The 10 um bins at the hub's lower half (x = 240 to 260 um) hold 60 to 63% against T11's 63 to 64%,
so this setting alone does not thin the read mux. A lower routability target, or padding on the
read mux's cells, is still to be tried. The trial went no further than placement and is not in
the flow.

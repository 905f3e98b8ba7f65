============================
Top flow for the second pass
============================

Sign-off run TL2 on layout T11 left two kinds of failure that the flow, not the RTL, had caused:
the test pins' electrical checks and the rtl check's unmatched registers. This record covers the
flow changes for both, tried on copies of T11's databases, and the flow steps written ahead of the
second pass's RTL (the link stages and the lockup chain).

Test pins and scan outputs (trial T11e)
=======================================

TL2's electrical check failed on the slew of test_mode's loads (1.294 ns at ``_24508_/A`` at SS,
against 0.32 ns) and on 68 scan outputs without a port buffer. Both come from case analysis. The
placement stage read the SDC without ``DCR_LAYOUT_FLOW``, so scan_en and test_mode were constant
there: ``buffer_ports`` skips inputs under case analysis and outputs that are constant, so scan_en,
test_mode and the scan outputs of the slice chains (scan_en gates them in the RTL) got no port
buffer. ``repair_design`` also passes over constant nets. The later stages free scan_en, but the
SDC holds test_mode in every mode, so no stage ever repaired its net, which runs from the south
edge to all eight slices. The top chains' outputs are driven by the scan_en gates that stitching
adds, straight onto the pins.

The flow now reads the layout SDC at placement as well, buffers test_mode at its pin with
``insert_buffer``, and lifts test_mode's case analysis around each ``repair_design`` (placement,
clock tree, ECO). Stitching buffers every scan output whose driver is not a lone buffer, and gates
the top chains with the buffered scan_en. The slice needs neither change: its test_mode has no
load, every scan_out has a buffer from its own stitching, and its sign-off run SL3 passed both
items.

T11e ran the changed placement, the link stage, the changed stitching and the clock tree stage on
a copy of T11's ``2_floorplan.odb``. Slews are at SS with placement parasitics and the built tree,
read by one script on T11's and T11e's ``4_cts.odb``:

=====================================  ===============  ===============
Figure at the clock tree stage         T11              T11e
=====================================  ===============  ===============
test_mode buffers                      0                10
Worst slew on test_mode's loads        2,467 ps         66 ps
``_24508_/A``                          2,106 ps         34 ps
Scan outputs without a port buffer     68               0
Worst slew at a scan output pin        742 ps           130 ps
Pins over the slew limit               7                0
Setup WNS, TNS at SS                   -86.9 ps, -0.30  -87.0 ps, -0.34
Hold WNS at FF                         9.9 ps           10.0 ps
=====================================  ===============  ===============

At placement T11e met -26.0 ps (TNS -0.09 ns) against T11's -8.5 ps, and the clock tree stage
repaired the difference. Stitching alone on T11's ``3_1_links.odb``, whose placement had buffered
no scan output, added all 68 port buffers.

Not checked: the five link repeaters and the placement buffer that TL2 found over the limit
(0.34 to 0.41 ns) were under it at T11's clock tree stage (at most 205 ps) and went over only
with the routed wires. T11e was not routed, so whether the ECO stage's repair now holds them is
open.

Register names (synthesis trials)
=================================

TL2's rtl check left 613 of 3,323 register next states unproved, and 35 slice inputs
(``krn_valid`` and ``krn_index[5:2]`` of every slice). Its list of points showed two causes. The
unpacked arrays (``partial``, ``product``, ``yaw_term``, ``captured`` and six more) were inferred
as memories, and synthesis widened them before mapping them to flops, so ``partial[3][24]`` of the
RTL became ``partial[0][99]``. And flat synthesis merged equal registers, so that one flop drove
``krn_valid`` of all eight slices and one set drove the kernel phase bits of every ``krn_index``.

Both levels now run ``flow/scripts/synth_registers.tcl`` in the canonicalize step. It maps the
arrays to flops word by word before synthesis can widen them, and splits every flop into bits with
a ``keep`` attribute, which stops ``opt_merge`` from merging equal ones. The names were counted
against a Yosys read of the RTL with the arrays mapped the same way, one name for each register
bit:

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
Top RTL register bits found by name    2,771 of 3,503   3,493 of 3,503
Top flops                              3,418            3,493
Top cells, area                        21,650, 104,353  22,014, 104,426
Slice RTL register bits found by name  4,040 of 4,126   4,126 of 4,126
Slice flops                            4,044            4,126
=====================================  ===============  ===============

"Before" is T11's top netlist and S7's slice netlist, "after" the worktree's ``make synth-top``
and the slice trial S8h. The ten top bits still missing are constant registers that synthesis
removes (``core_rdata[31:24]`` and bit 1 of the two squares in the motion front end).

S8h took the slice with the new synthesis on to the clock tree stage, which met -23.1 ps at
placement and -33.9 ps (TNS -0.71 ns) after the tree, against -35.7 ps and -37.5 ps in S6. It
ran because ``make synth-top`` remakes the slice views' whole chain once the slice configuration
changes, and it ran with the slice flow's 8 threads. Its databases were moved out of the slice
build, which again holds S7 and S7's chain report.

Not checked: the rtl check itself was not run on a netlist of the new synthesis, since no layout
of it exists yet.

Link stages (trial T11m)
========================

The second pass's RTL puts a register stage on each pixel link at the top
(``g_link[p].u_pxi_stage`` by the west pins, ``g_link[p].u_pxo_stage`` by the east pins). A new
step, ``3_0_stages``, runs between the floorplan and placement once ``dcr_top.sv`` instantiates
``dcr_pxi_stage``. It finds each stage's flops by name (Yosys writes them as
``g_link[0].u_pxi_stage.valid_q$_DFF_P_`` in the flat netlist), adds every gate whose output
reaches only those flops, the stage's pins or its slice's link pins, and stops when a stage has no
flop or fails to reach one of its link's pins. Each end of each edge channel then gets a region
for its four stages, at 50% of the rows it holds, at most 28 um wide so that the first link
repeater stays outside it, and continued into the column of rows beside the end slice where the
channel's end is too small. Buffers that placement or repair leave inside a stage region join its
group. The link repeater step (``3_1_links``) now repeats each link between the slice pin and
the stage cell instead of the port buffer, and moves only the link's far pin onto the repeaters.

On T11's floorplan, which has no link stages, the step stops with "16 of 16 link stages not found
in the netlist". The link repeater step on T11's placement gave the same result as T11 (560 nets,
1,666 repeaters, -29.2 ps). T11m is a scratch mock: one SDFH named like a stage register on each
of the 560 link pins of T11's floorplan, then the stage step, placement and the link repeater
step.

=====================================  ===============
Figure (T11m)                          Value
=====================================  ===============
Stage cells found                      35 in each of 16 stages
Regions                                4, one box each, 47 to 50% of their rows
Channel box, north (pxi)               9.1 x 11.9 um
Channel box, south (pxi)               15.0 x 7.0 um
Stage cells outside their region       0
Links repeated from a stage cell       560 of 560 (1,976 repeaters)
Setup WNS at SS after the link stage   11.5 ps (ideal clocks)
=====================================  ===============

Not tested: the real stages' logic (their ready path and any skid registers), their area, the
column boxes (no mock stage needed them), and stitching, the clock tree and routing with stage
regions. The mock's flops take the links' pins on SI, so its timing says nothing about the
real stages.

Lockup chain (trial T11s)
=========================

With about 4,580 flops the second pass's top will have more core_clk flops than its three core_clk
chains of 1,200 hold. Chain 67 then starts with the ahb_clk flops and goes on into the core_clk
flops through a lockup latch (``scan_lockup_67``, DLLx1 on the clock of the last ahb_clk flop,
open while that clock is low). In shift the tester drives both clocks from one waveform, but the
core_clk tree ends later than the ahb_clk tree, and the latch holds the old bit until the later
edge has come. Where a spill is needed, all four chains are balanced to the same length and the
east stripe of the core_clk flops goes to chain 67. The chain report marks such a chain with
``lockup scan_lockup_67 spill core_clk N``, and ``scan_report.py`` accepts that form.

The top scan bench now runs twice, the second time with core_clk 2 ns after ahb_clk. Without a
latch that lag makes the crossing take the new bit, and the chain comes out one flop short.

T11 has 3,074 core_clk flops, which fit three chains, so T11s stitched a copy of T11's
``3_1_links.odb`` with the chain limit lowered to 900 (``DCR_SCAN_CHAIN_LIMIT``), the only way to
build the lockup chain on it. Its netlist before the clock tree was shifted with S7's slice
netlist:

=====================================  ===============  ===============
Figure                                 T11              T11s (limit 900)
=====================================  ===============  ===============
Chains 64 to 66                        1,024 to 1,025   855 each
Chain 67                               344 ahb_clk      344 ahb_clk, latch, 509 core_clk
``netsim-scan-top``                    n/a              PASS, 68 chains
The same with core_clk 2 ns late       n/a              PASS, 68 chains
Latch made a buffer, core_clk late     n/a              FAIL, chain 67 only (852 of 853)
=====================================  ===============  ===============

The last row is ``netsim-scan-lockup-mutant``, which passes only when the bench fails that way.
Each Verilator build of the top bench took about 20 minutes with 3 jobs on the shared machine.
At the default limit the changed stitching gives T11's chains exactly. At a limit of 700 it stops
with "3074 flops on core_clk and 344 on ahb_clk do not fit 4 chains of 700". The slice's
stitching, which shares the script, gave the same chains as S8h.

Not checked: the clock tree, timing and routing with the latch, and the sign-off run, whose
structure check will want the latch under ``[[allow]]``. The east stripe lies about 75 um east
of the scan pins, so chain 67 runs there and back.

South pixel links (trial T13)
=============================

Run T12 overflowed global routing by 20,287 tracks, and 19,137 of them lay in the two south
corners (13,144 at the east one, 5,993 at the west one, mostly M2). The south edge channel is
8.1 um tall against the north one's 13.7 um, and T12 put everything of the south links into its
corners: the 140 pins of a side below the slices (the east side's data bits 128 to 255 in 4.6 um
of edge), the four stages in a 28 x 7 um box with a short
column above it, and the hold buffers that the clock tree stage added on the paths from the
``pxi`` pins (1,041 in ``link_pxi_south``, 178 in ``link_pxo_south``). Of the cells that joined
the south regions at the clock tree stage, only about ten were repair buffers of link wires, so
the stage regions were not taking in wire buffers; they were too small and in the wrong place.

The pins of links 4 to 7 now lie 8.1 to 88.1 um up the west and east edges, beside slices 4 and
7, and each south stage region is the row column between the die edge and the end slice, from the
slice's foot up past the last pin. The north links keep their pins and regions. The link step counts the
climb from the channel to a stage when it sets the number of repeaters, and it now repeats an
output link that ends on several cells of one stage. A pxo stage takes each data bit into two
gates, so in T12 all 272 pxo links (both rows) had been skipped and left to the placer's repair
buffers. In trial T13a, with the new pins and columns only, those buffers took slice 4's pxo links
up the channel between slices 6 and 7 and across slice 7 on M2, where the slice leaves no track.
That accounted for 3,724 tracks of T13a's overflow and its -283 ps at ``g_link[4].u_pxo_stage``.
T13 repeats all 560 links in the edge channels (2,110 repeaters).

Every trial started from T12's ``2_7_power_grid.odb`` with T12's slice views (``slice_views_s8cts``)
and ran pin placement, the link stages, placement, links, stitching, the clock tree and global
route. T13a and T13 share their placement.

=========================================  ==============  ==============  ==============
Figure                                     T12             T13a            T13
=========================================  ==============  ==============  ==============
Overflow at global route                   20,287          5,425           2,242
South-west corner (0-50, 0-50 um)          5,993           1,457           1,592
South-east corner (450-500, 0-50 um)       13,144          244             650
Elsewhere                                  1,150           3,724           0
Links repeated by the link step            288 of 560      288 of 560      560 of 560
Buffers joining south regions (tree)       1,047 / 185     645 / 96        693 / 92
Setup WNS, TNS at SS after the tree        -97.2, -8.36    -28.2, -0.16    -13.4, -0.02
Hold WNS at FF after the tree              -67.5 ps        -62.1 ps        -64.1 ps
Setup WNS, TNS at SS at global route       -240.5, -44.5   -283.2, -16.1   -157.2, -13.7
Hold WNS at FF at global route             -20.5 ps        -19.4 ps        -13.0 ps
=========================================  ==============  ==============  ==============

TNS is in ns, and the buffer counts are for ``link_pxi_south`` and ``link_pxo_south``. T13's
remaining overflow is vertical, 1,739 of it on M3, in the west column and the slice edge beside
it (x 0 to 20 um, y 10 to 40 um), where the 140 pxi links and the 693 hold buffers of their pins
come down into the south channel. Its worst setup path at global route is a top scan path
(``u_motion_fe.queue[2][2]``, -157 ps), followed by the south pxi stages' ``slice_data``
registers (-91 ps and better), which are fed from the pins through the hold buffers.

The clock tree stage now puts each delay buffer on the free site nearest its root and legalizes
the die once after all the balancing. A legalization took 54 s on T12's database, and T12 legalized
after every delay call. The stage took 12.6 minutes in T13. The arrivals read after the single
legalization equal those that the balancing read:

=========================================  ==============  ==============
Arrival at SS                              T12             T13
=========================================  ==============  ==============
Slice registers (target)                   697.0 ps        696.5 ps
Top registers, gap                         685.7 ps, 11.4  685.4 ps, 11.1
``link_pxi_north``                         693.5 ps        698.8 ps
``link_pxo_north``                         700.3 ps        706.3 ps
``link_pxi_south``                         692.6 ps        703.2 ps
``link_pxo_south``                         709.5 ps        699.1 ps
=========================================  ==============  ==============

In T13a the buffers stood stacked on their root until that one legalization, which pushed the
regions' clock cells aside, and the legalized arrivals came out 0.6 to 11.6 ps later than the
balancing had read. When there is no free site within 20 um of a root, the stage stops, as it did
on a test point over slice 5. The link step still skips a link whose loads are not all in a link
stage's group, as it did in a test with one gate taken out of ``link_pxo_south``.

The hold miss after the tree is the same in T12 and T13. Its worst path runs from ``pxi_valid[6]``
into ``g_link[6].u_pxi_stage.line_open``: at FF the stage's clock comes 121 ps after the
pin's budgeted latency (510.6 against 389.5 ps), and the path has 87 ps of setup slack at SS, so
repair cannot add the 74 ps of hold delay that it needs. The balancing sets the link roots at SS
only.

Not run: detailed routing, extraction and sign-off of T13, and the clock tree stage of T12's
database with the new balancing. A taller south edge channel was not tried. Giving it the north
channel's 13.7 um would add 5.7 um to the height, and keeping the aspect ratio at 1.29 would then
need 3.5 um more width, about 192,300 um2 in all (2.2% more), with the outline derived again.

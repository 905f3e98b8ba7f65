=========================================
Deconvolution resampler integration guide
=========================================

dcr_top is the stage-vibration deconvolution resampler of the image computer,
a hard macro of 504.684 x 388.260 um in ASAP7. It contains eight hardened
partitions of dcr_slice (u_slice_0 to u_slice_7), each of which filters 1,024
columns of the 8,192-column swath, and the top logic that they share. The
pixel links enter on the west edge and leave on the east edge, one link a
slice, motion words and the AHB-Lite register port are on the north edge, and
the test pins on the south edge. core_clk runs at 889 ps (1.125 GHz at SS) and
ahb_clk at 4.0 ns, asynchronous to core_clk. What the block does at its ports
is given in the Deconvolution resampler interface specification, and how it
is built in the Deconvolution resampler specification.

You integrate dcr_top as one block. Its views are built by ``make handoff``
from the final databases of both levels into build/handoff, and
runs/handoff.rst lists what was built, with sizes, outlines and arc counts.
The views of dcr_slice are delivered as well, because flat timing and the
netlist simulations need them. The figures in this guide come from the runs
that each sentence names. The top's sign-off figures rest on its fifth-pass layout
T24, finished by its clock mend stage, and its full sign-off run TL9. A figure
that still comes from the fourth-pass layout T19g, which carries the RTL before
the fixes of DR-40 to DR-43, from T19 or from the first-pass layout T11 says so. The slice's figures rest on
its third-pass layout S10, which passed sign-off run SL7 and release run SLR1,
and S11, the same flow rerun, passed sign-off run SL9 with the macro power added.
The figures of the hand-off build rest on T19g and S10. The outline, the keep-out
and the edge columns are those of T19, which T19g keeps. The SRAM macros have abstract
models with one typical timing view, so every figure that depends on macro
timing or macro power is an estimate.

Outline and placement
=====================

The block is a rectangle of 504.684 x 388.260 um with its origin at the lower
left corner. It is delivered in R0, and the pin edges below are named in that
orientation. The top routes on M1 to M7 and carries its power mesh on M8 and
M9. Its abstract obstructs every layer over the whole outline apart from the
keep-out opening below, so no chip wiring crosses the block.

The eight slices sit in two rows on either side of a horizontal band that
holds the top logic. The north row (u_slice_0 to u_slice_3) is placed R0 and
MY alternately, the south row (u_slice_4 to u_slice_7) MX and R180, so every
slice's band edge faces the band. The placements are listed in
runs/pins_dcr_top.rst.

The chip's process and voltage monitor needs a keep-out of 55 x 55 um, the
monitor's 45 um and a 5 um halo. It lies from (98.698, 231.370) to
(153.698, 286.370) um, centred a quarter of the width in from the west edge
and a third of the height down from the north edge, over the channel between
u_slice_0 and u_slice_1 and their facing notches. No cell and no shape below M8
enters it, which ``make keepout-gds`` checks in the flat GDS. The abstract
written by the flow obstructs every layer over the whole outline, so the
hand-off opens the keep-out below M8 in dcr_top.lef. You place the monitor in
that opening. M8 and M9 cross it with the block's power straps.

Pins
====

Every signal pin is on one of the four edges. The table gives each edge as the
final database of T19g places it. runs/pins_dcr_top.rst gives every pin with its
position, its order along the edge and its budget in each mode, and
runs/pins_dcr_slice.rst does the same for the slice. Both tables are generated
from the final databases of T19g and S10 and the resolved constraints.

=====  ====  ======  ==========================================================
Edge   Pins  Layers  Pins
=====  ====  ======  ==========================================================
West   280   M4, M6  pxi_valid[7:0], pxi_ready[7:0], pxi_sol[7:0], pxi_data[255:0]
East   280   M4, M6  pxo_valid[7:0], pxo_ready[7:0], pxo_sol[7:0], pxo_data[255:0]
North  182   M5, M7  mot_valid, mot_data[63:0], the ahb\_ pins, and core_clk,
                     core_rst_n, ahb_clk and ahb_rst_n at the centre
South  138   M5, M7  scan_en, test_mode, scan_in[67:0], scan_out[67:0]
=====  ====  ======  ==========================================================

Link p of the pixel buses belongs to slice p and uses bit p of the one-bit
signals and bits 32p+31 to 32p of the data buses. A budget is the delay that
the block leaves to the chip outside its pin, counted from the clock edge at
the block's reference register, which the constraints name with
-reference_pin. The minimum delay outside is 0 on every pin.

===========================  ========  ============  ========================
Pins                         Clock     func, mbist   shift
===========================  ========  ============  ========================
pxi\_ inputs and pxi_ready   core_clk  355 ps        5.0 ns, half the period
pxo\_ outputs and pxo_ready  core_clk  400 ps        5.0 ns
mot_valid, mot_data          core_clk  450 ps        5.0 ns
ahb_h pins                   ahb_clk   2.0 ns        5.0 ns
scan_in, scan_out            either    half period   5.0 ns
core_rst_n, ahb_rst_n        own       see Resets    5.0 ns
scan_en, test_mode           core_clk  held at 0     held at 1
===========================  ========  ============  ========================

scan_in[67] and scan_out[67] belong to ahb_clk and the other scan pins to
core_clk. Every input is driven in the constraints by a BUFx4_ASAP7_75t_L and
every output loaded with 10 fF.

Clocks
======

core_clk and ahb_clk enter on the north edge near its centre. The top builds
one tree for each. The core_clk tree drives the eight slice clock pins through
a trunk laid down the middle channel and along the band, and the top's
registers behind a chain of delay buffers that brings their mean
arrival to that of the slices' registers. Each slice has its own tree behind
its clock pin.

The insertion delays below are the mean clock arrival at the registers behind
each clock pin. The top's figures come from its sign-off run TL9 on T24. The
slice's come from its sign-off run SL7 on S10 and from the sessions that wrote
its timing models from the final database of S10, one corner a session. Your
own source latency comes in front of them.

=================================  ========  ========  ========  ================
Figure                             SS        TT        FF        Run
=================================  ========  ========  ========  ================
core_clk, top registers            518.8 ps  388.2 ps  313.2 ps  TL9 on T24
ahb_clk, top registers             230.9 ps  181.7 ps  153.6 ps  TL9 on T24
core_clk, skew over the registers  60.3 ps                       TL9 on T24
core_clk, port registers to mean   34.5 ps                       TL9 on T24, worst corner
Clock slew, worst                            39.6 ps             TL9 on T24
Slice registers                    211.4 ps  158.1 ps  127.6 ps  SL7 on S10
Slice, skew over the registers     25.5 ps                       SL7 on S10
Slice, port registers to mean      13.0 ps   13.4 ps   13.5 ps   SL7 on S10
Slice, clock slew, worst                     40.2 ps             SL7 on S10
Slice, behind its clock pin        188.8 ps  145.0 ps  119.3 ps  slice views, S10
=================================  ========  ========  ========  ================

core_clk reaches the eight slice clock pins between 394.6 and 420.1 ps at SS
(a spread of 25.5 ps) and between 249.7 and 276.0 ps at FF (26.3 ps), as the
timing-model check measured on T11 (runs/timing_model.rst). With the 188.8 ps
of S10 behind each pin, the slices' registers would sit at about 583 to 609 ps
at SS on the tree of T11.

The TL9 and SL7 figures include the BUFx4_ASAP7_75t_L that the constraints put
on the clock pins. The timing models leave that driver out, and the sessions that
wrote dcr_top's models from T19g measured 508.9 ps at SS, 384.0 ps at TT and
311.5 ps at FF behind its core_clk pin (runs/handoff.rst). The last row of the table is the
same figure for the slice. The models carry the clock tree
inside their arcs, with the source latency set to 0, and give the insertion as
max_clock_tree_path and min_clock_tree_path. Do not add the block's insertion
a second time.

In scan shift both clocks run at 10 ns from one tester waveform. No clock is
generated or divided inside the block, and only the bank clocks pass clock
gates.

Resets
======

core_rst_n and ahb_rst_n are active-low asynchronous inputs. Each passes a
three-flop synchronizer in its own clock domain, so the reset takes effect
three clock edges after the pin changes, on assertion and on release. The bus
response is the exception: while ahb_rst_n is low it holds ahb_hreadyout at 1
and ahb_hresp at 0 directly. Both
clocks must run while a reset is asserted, and the two resets can be asserted
alone or together. ahb_clk may stop while no access is outstanding.

==========  ============================================  ======================================
Reset       Minimum length                                While asserted
==========  ============================================  ======================================
core_rst_n  32 core_clk cycles and 4 ahb_clk periods      pxi_ready and pxo_valid low, motion
                                                          words dropped, core accesses answer ERROR
ahb_rst_n   6 ahb_clk periods                             ahb_hreadyout 1 and ahb_hresp 0, the
                                                          core keeps processing lines
==========  ============================================  ======================================

In func and mbist the constraints bound each reset pin to one core_clk period
to its synchronizer (set_max_delay 889 ps without clock latency) and drop its
hold check, since the synchronizer takes any arrival. The path from ahb_rst_n
to ahb_hreadyout and ahb_hresp keeps the ahb_clk output budget. The bus master
must be reset with the same ahb_rst_n, because a data phase that is open when
the pin falls is abandoned without a response. A transfer in the three ahb_clk
edges after the pin rises gets the two-cycle ERROR. Before the first core register access after
any reset, you poll STATUS until core_in_reset and core_busy are both 0.

Power
=====

The block has one supply, VDD and VSS. Its pins are M9 straps 1.6 um wide
that run north to south every 50 um, and M8 straps of the same width run east
to west under them. On T22's floorplan the straps lie as follows, in the
block's frame:

=====  ================================  ========================================
Net    M9 strap centres, x               M8 strap centres, y
=====  ================================  ========================================
VDD    39.582 um, then every 50 um       43.870 and 59.870 um, then every 50 um
VSS    14.582 um, then every 50 um       18.870 and 52.870 um, then every 50 um
=====  ================================  ========================================

The second M8 strap of each net lies 9 um from the other net's bump row, clear
of its pads. Two more VDD straps on M8 run along the north and south edges, at
y 5.740 and 382.000 um, fed by every VDD strap on M9.

The specification takes the chip's bumps as VDD and VSS each on a 50 um
square grid, the two offset by half a pitch, with each bump a 16 um pad on the
M9 strap under it. You place the VDD bumps over the crossings of the VDD straps
and the VSS bumps over the VSS crossings.

The static drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add. A slice may drop 0.8% from its pins and the
top 2.2% from the bumps to the slice pins. The analysis assumes at least
1.5 mW in each 256x64 bank and 1.0 mW in each 128x64 table, 116 mW for the 80
macros, and adds the difference where a macro's Liberty draws less.

=====================================  ===============  ======  =================
Figure                                 Value            Limit   Run
=====================================  ===============  ======  =================
Static drop, top, VDD                  1.59% (11.2 mV)  2.2%    TL9 on T24
Static drop, top, VSS                  1.58% (11.0 mV)  2.2%    TL9 on T24
Power of the top's own cells           13.9 mW                  TL9 on T24
Static drop, slice, VDD (worst rail)   0.32% (2.26 mV)  0.8%    SL9 on S11
Power of one slice on the workload     27.4 mW                  SL9 on S11
Of which in the slice's macros         14.8 mW                  SL9 on S11
=====================================  ===============  ======  =================

All power figures, and the drops that follow from them, rest on the abstract
SRAM models and are estimates. The slice's macros draw 6.2 mW on the workload
by their Liberty (run SLP1), so the slice's sign-off adds 0.871 mW to each bank
and 0.787 mW to the table, the largest shortfall of each kind. The slice's drop
was analysed at TT (0.70 V) with each net fed at its 82 pin shapes on M6. The
top's sign-off takes each slice at the 27.42 mW of its own run, so the eight
slices draw 219 mW of the top's 233 mW. Its drop was analysed with each net fed at
the bump points of signoff/dcr_top.sources.toml (630 on VDD, 720 on VSS). The PSM
estimate of ``make ir-estimate`` on T22's floorplan, with each slice at 27.5 mW and
the top's own 13.8 mW, read 1.25% on VDD and 1.17% on VSS, 0.79 and 0.74 times what
sign-off reads on T24.

Views
=====

``make handoff`` writes each level's views into build/handoff/dcr_top and
build/handoff/dcr_slice from that level's final database.

=========================  =====================================================================
File                       Content
=========================  =====================================================================
LEVEL.gds                  The layout. The top's GDS holds the slice's, and the SRAM macros are
                           abstracts with no layout, so their cells are empty.
LEVEL.lef                  The abstract: outline, pins, and obstructions on every layer the
                           level uses, with the keep-out opened below M8 in dcr_top.lef.
LEVEL_ss.lib, _tt, _ff     Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                           (0.77 V, 0 C), each written with only its own corner loaded.
LEVEL.v                    The final netlist without fill, decap and tap cells.
LEVEL.spef                 The parasitics extracted by the final stage.
LEVEL_func.sdc and others  The constraints of each mode, resolved, in ps and fF.
=========================  =====================================================================

The timing models were written from the func constraints without
set_driving_cell, so that no arc carries the delay of a port driver. They
model func and mbist, which are timed alike. Their setup and hold checks are
scalars and their pins carry no transition limit, so you keep the transitions
at dcr_top's inputs sharp and judge hold at its outputs in flat timing (see
Open items). The kit's extraction rules hold one model, so one SPEF serves SS,
TT and FF.

To time the block as a macro, you read the kit's cell libraries of one corner
and dcr_top of that corner, one corner a session. To time it flat, you read the
cell libraries, the two macro libraries (fakeram_256x64, fakeregfile_128x64),
dcr_slice.v and dcr_top.v, link dcr_top, and read dcr_top.spef and then
dcr_slice.spef once for each slice with ``read_spef -path u_slice_N``.
tests/physical/flat_timing.tcl does exactly this.

Each resolved SDC was read on the delivered netlist and SPEF with SS and FF
loaded, and written out by OpenSTA. Its port budgets name a register clock pin
of that netlist as -reference_pin, so the file applies to that netlist only. A
second session read each written file and gave the same slacks as the source
constraints (runs/handoff.rst).

Constraints by mode
===================

=====  ===========================================================================
Mode   Setup
=====  ===========================================================================
func   core_clk 889 ps and ahb_clk 4.0 ns, scan_en and test_mode held at 0.
mbist  As func. The BIST paths inside the slices close at 889 ps like the
       functional ones, with no exception between them.
shift  scan_en and test_mode held at 1, both clocks at 10 ns, every pin budgeted
       at half the shift period.
=====  ===========================================================================

Every mode has 27 ps of setup and 8 ps of hold uncertainty and 5% derate on
cells and nets, and 10% on the SRAM macros when they are read. The exceptions
are these, each with its reason in constraints/dcr_top.sdc:

==========================================  ===========  ===================================
Exception                                   Modes        Reason
==========================================  ===========  ===================================
core_clk to ahb_clk, max delay of one       all          synchronized flags and held data
core_clk period (10 ns in shift)
ahb_clk to core_clk, the same               all          toggle request with held data
Hold cut on both crossings                  all          as above
Reset pins, max delay 889 ps, hold cut      func, mbist  three-flop synchronizers
==========================================  ===========  ===================================

Test
====

Scan
----

The block has 68 scan chains on scan_in[67:0] and scan_out[67:0]. Chains 8p
to 8p+7 run through slice p, chains 64 to 66 hold the top's core_clk flops and
chain 67 its ahb_clk flops. The scan flops have only an inverted output, so
every flop inverts, and a chain returns its input inverted when its length is
odd.

==================  ========  ==================  ==================
Chains              Clock     Length (flops)      Output
==================  ========  ==================  ==================
8p, 8p+4            core_clk  531                 inverted
8p+1 to 8p+3,       core_clk  532                 true
8p+5 to 8p+7
64                  core_clk  1,024               true
65, 66              core_clk  1,025               inverted
67                  ahb_clk   344                 true
==================  ========  ==================  ==================

The lengths are those of the flow's chain reports for S10 and T11. The scan
shift simulation found each chain at its reported length and parity on the
final netlists of T11 and S7 (``make netsim-scan``, Hand-off verification
runs, section Scan shift on the netlists). On the final netlists of T19g and
S10 it found all 68 chains at their reported lengths: the slice chains at the
lengths above, and the top's at 1,166 (chains 64 to 66) and 1,165 (chain 67:
361 ahb_clk flops, the lockup latch and 804 core_clk flops) (Fourth pass,
section Flat timing and own checks on T19g).

To shift, you hold scan_en and test_mode at 1 and both resets high, run both
clocks together at 10 ns, change scan_in after the falling edge and sample
scan_out before the rising edge. A chain of L flops returns bit t at sample
t + L. test_mode bypasses the reset synchronizers, scan_en enables the clock
gates, and scan_out is held low while scan_en is 0. No capture patterns are
delivered.

Memory BIST
-----------

March C- runs on all 80 macros at once: 9 banks and 1 table in each slice.
You run it over the AHB port:

#. After reset, poll STATUS (0x004) until core_in_reset and core_busy are 0.
#. Write 0x2 to CTRL (0x040). CORE_STATUS.bist_busy (0x044, bit 1) is then set.
#. Poll STATUS until bist_done (bit 1) is 1.
#. Read BIST_FAIL0 (0x020), BIST_FAIL1 (0x024) and BIST_FAIL2 (0x028, bits 15:0).

Fail bit 10p+m belongs to slice p, with m = 0 to 8 for u_bank_0 to u_bank_8 and
m = 9 for u_ctab, and a set bit means that the macro failed at least one
compare. The fail registers read 0 until bist_done is set. A run holds the
pixel inputs like a swath start, takes about 2,600 core_clk cycles against a
limit of 30,000, and ends with a swath start. It leaves every table word at 0,
so you load all 64 kernels again afterwards.

On the final netlists of T11 and S7 a run took 2,627 core_clk cycles from the
CTRL write to the STATUS read that showed bist_done, and all 80 fail bits were
clear. With data bit 0 of bank 5 in slice 3 stuck at 0, only fail bit 35 was
set (``make netsim-mbist``, Hand-off verification runs, section Memory BIST on
the netlists). The same simulation passed on the final netlists of T19g and S10
in 2,623 cycles (Fourth pass, section Flat timing and own checks on T19g). Sign-off run SL7 passed both BIST
runs of the testbench with the final netlist of S10 in place of the slices.

Open items
==========

The slice is signed off on the current RTL (SL10 on S11). The top is not. Its
layout T24 was signed off on the RTL before the scheduler change of DR-47 (TL9,
setup +7.7 ps at SS, hold +6.1 ps at FF, routing, DRC on the 398 of 1,989
windows that the run draws, and LVS clean), and flat timing of T24's final
netlist and S11's passed on it (setup +2.7 ps at SS, hold +8.3 ps at FF). The
top's figures in this guide are those of T24 until a layout of the current RTL
is signed off. Release 1.0 has not been made.

The slice is signed off on S10. Sign-off run SL7 passed all 28 of its checks,
and release run SLR1 passed 29. Paths through the SRAM macros are timed on
their abstract models' one typical view, so their slacks are estimates.

=====================================  ============================================  ==========
Figure                                 Value                                         Run
=====================================  ============================================  ==========
Slice setup at SS, func and mbist      +2.9 ps, worst the output pxo_data[30]        SL7 on S10
Slice setup at SS, shift               +4.65 ns                                      SL7 on S10
Slice hold at FF, every mode           +7.7 ps                                       SL7 on S10
Slice hold at SS and TT                +24.8 ps and +14.3 ps                         SL7 on S10
Slice routing, DRC and LVS             no router violation, DRC and LVS pass         SL7 on S10
Top setup at SS, func and mbist        +7.7 ps, worst u_kernel_sel.yaw_term[2][6]    TL9 on T24
Top setup at SS, shift                 +4.05 ns                                      TL9 on T24
Top hold at FF, every mode             +6.1 ps                                       TL9 on T24
Top routing, DRC and LVS               no router violation, DRC and LVS pass         TL9 on T24
=====================================  ============================================  ==========

The DRC deck of SL7 ran on 41 of the slice's 204 windows and does not judge
the 18,426 markers in 15 rules that stock blocks break too; that of TL9 ran on
398 of the top's 1,989 windows and does not judge 187,505 markers in 18 such
rules. The kit has no LVS deck, so LVS traced the metal and vias of the GDS to
the cells' pins and extracted no device. The items below are still open.

=====================================  ==============================================  ==================
Item                                   Figure                                          Run
=====================================  ==============================================  ==================
Flat timing, scan inputs               flat timing passes by 2.7 ps on scan_in ports   make flat-timing
                                       into the slices' first chain flops, where the   on T24 and S11
                                       layout flow keeps 105 ps of margin (DR-37)
Hand-off views                         built from T19g and S10; not rebuilt on T24     make handoff
=====================================  ==============================================  ==================

The port budgets count from the mean register arrival. In flat timing that mean
takes in the slices' registers, clocked about 25 ps later than the top's own, so
every core_clk input of the top reads about 25 ps worse flat than in the top's
timing with the slice models: budget your pixel, motion and scan inputs against
flat timing. runs/timing_model.rst compares the slice models with flat timing pin
by pin. The timing models have scalar setup and hold checks, taken at an ideal
input transition, so they miss slow transitions at the slice pins. Flat timing
is therefore the final word on both levels.
signoff/pending is empty: no sign-off check is open.

Pin tables
==========

.. include:: ../runs/pins_dcr_top.rst

.. include:: ../runs/pins_dcr_slice.rst

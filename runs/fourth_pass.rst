===========
Fourth pass
===========

Top layout T18
==============

T18 is the top built on S10's views (a frozen copy in build/slice_views_s10), with the fixes
for what sign-off runs TL3a and TL3v and flat timing left open on T17. The slice is unchanged.

Changes
-------

- The east link stage loads its skid word in every cycle that the skid is empty, so pxo_ready
  steers only the head (commit f34e64e). With pxo_ready in the skid's enable as well, the pin's
  input reached 67 registers, and TL3a read -16.8 ps at SS on the skid registers of links 6
  and 4. The skid's word is read only while skid_valid is high, and skid_valid rises only in a
  cycle that loads it, so the stage's outputs do not change. The link unit bench (`make
  link-test`, 15 checks) and the top's function group (run TF18: bench, coverage and mutants)
  pass on the new RTL.
- The slice channels are 222 sites (11.988 um), the west edge column keeps 185 sites, and the
  east edge column takes the rest. place_macro moves a slice up to 0.05 um east onto the
  tracks, so a slice that lands past the 12 um limit is placed again further west. The channels
  are 11.964, 11.976 and 11.964 um (T17: 12.012 and 12.060 um).
- One VDD strap on M8 runs along the north edge and one along the south edge, outside every
  pad and fed by every VDD column. VDD's outer bump rows stand 44 um inside those edges, and
  the cells beyond them drew their supply over up to 34 um of M7: TL3a read 2.26% at the
  north-west corner.
- The clock tree stage gives a sink more than 45 um from its leaf buffer a buffer of its own.
  The reset synchronizer of ahb_clk sat 84 um from its leaf in T17, with a clock slew of
  106.7 ps at TT. In T18 one flop was so placed.
- The layout flow's constraints carry margins where flat timing read the slice's timing model
  as optimistic on T17 and S10 (DR-30): hold is repaired 12 ps further at the slice clock pins,
  the scan inputs get 65 ps and pxo_ready 20 ps less than their budgets. Sign-off reads the
  budgets that the specification gives.
- The ECO stage reads the slew of the nets that its own repair made on their global routes and
  upsizes a buffer that drives a load over 300 ps. TL3a's two slew misses (0.367 and 0.360 ns)
  were such nets: the first repair judged them with no wire. A trial on T17's routed database
  found both.

Global route
------------

T18's first global route read -618.5 ps at SS on the motion word's flops
(``u_motion_fe.accel``), with no overflow. Global placement had pulled those flops and their
port buffers up to 130 um west of their north pins, under and over the keep-out, which blocks M1
to M7. Placement and repair take the straight line, and the routes went around the keep-out and
down the middle channel. Three fixes followed (DR-31):

- Placement moves a north input flop that lies in the keep-out's x span 5 um east of it (16
  flops).
- The detailed route stage first moves the port buffers of those inputs out from over the
  keep-out (48 buffers) and repairs slew and setup on the saved global routes, in the router's
  incremental mode. Run within the global route's own session, the same repair ended with
  GRT-0229 (an edge usage of 65535).

==========================================  ==================  ==================
Figure                                      T17                 T18
==========================================  ==================  ==================
Setup WNS, TNS at SS after the tree         +0.2 ps, 0.00       +0.2 ps, 0.00
Hold WNS at FF after the tree               8.0 ps              10.0 ps
Overflow at global route                    0                   0
Setup WNS, TNS at SS at global route        -80.6 ps, -2.15     -352.0 ps, -6.46
After the repair on the global routes       n/a                 -116.1 ps, -0.84
Hold WNS at FF at global route              -4.5 ps             -3.5 ps
==========================================  ==================  ==================

TNS is in ns. After the repair the worst paths are still the motion word's, from pins about
100 um east of their flops, over slice 1 and down to the band. The flops stay where placement
put them, east of the keep-out, and the pin to flop path has about 300 ps at SS after the 450
ps budget outside and the clock's derating.

T18's detailed route ended after five rounds with 60 markers (20,481 after the first round). Its
ECO and final stages were started after T19's placement change had been committed, so make
rebuilt T18's folder from placement on, as T19, and T18's routed database was overwritten. T18
has no ECO, final or sign-off run.

Top layout T19
==============

T19 is T18 with one more placement change (commit e17c90b): every flop that a north input port
reaches through buffers alone, and the port buffer, takes the pin's x after global placement
(59 flops), so the path runs straight down from the pin to the band. It was built in a folder
of its own (build/t19) beside T18.

==========================================  ==================  ==================
Figure                                      T18                 T19
==========================================  ==================  ==================
Setup WNS, TNS at SS at global route        -352.0 ps, -6.46    -77.5 ps, -2.62
Hold WNS at FF at global route              -3.5 ps             -11.0 ps
Overflow at global route                    0                   0
==========================================  ==================  ==================

TNS is in ns. The motion word's paths no longer lead. T19's worst paths at global route are the
south pxi stage registers of link 7 (``g_link[7].u_pxi_stage.slice_data``), as in T17 (-80.6 ps),
which the repair on global routes and the ECO stage take on.

T19's detailed route ran on 6 threads and ended after five rounds with 404 markers (20,919
after the first round), 403 of them in the band and the middle channel at x 250 to 300 um, below
the north pins where the input flops now stand. Extracted, the routed top read -74.0 ps at SS
(TNS -4.31 ns) and -15.6 ps of hold at FF. The ECO stage repaired setup to +0.8 ps and hold to
+8.0 ps in its own estimate, with 429 cells changed and 1,073 nets to route again (182 of them
for the markers), and then stopped at the end of its incremental global route with GRT-0232
(congestion too high). The ECO now lets that increment carry on past congestion and leaves the
overflow to its detailed route (commit 16c748e), and runs again from the routed database on
12 threads. make's default is 8 threads, so a rebuild of T19 from the flow can differ in detail.

The second ECO run stopped in its detailed route on a pin without an access point
(``u_core_regs.kernel_stage[21]/SE``, DRT-1231), on a net that the ECO had not touched, as T17's
had on another pin. The third run took the wires off every signal net of the cells within 2 um
of a changed cell as well (commits a9a1ea4 and 5272bbe), 6,257 nets in all. It ended its first
round with 17,328 markers, held 168 after ten rounds at about 7 minutes a round, and was still
routing when the session that ran it ended.

ECO stage, fourth run
---------------------

The fourth run (commit f678555) routes again only the nets of the changed cells, of the route's
markers and of the two named pins: 1,074 nets, 183 of them for the markers and pins. Its
detailed route runs in a session of its own, started from the repaired database, and a stop on
DRT-1231 starts another session with that pin's net to route again, since the pin reaches the
log only when the session ends. The route did not stop. On 12 threads it took 1 h 38 min, and
its markers fell over rounds 0 to 20 as 4,485, 811, 630, 321, 244, 94, 44, 40, 40, 19, 6, 6,
4, 4, 4, 4, 3, 3, 3, 3 and 3. The three left stand in one spot of about 2 x 3 um at the top
edge of the band below the motion word's pins (x 258 to 260.1 um, y 201.9 to 204.8 um): a
VSS short and a VSS spacing on M3 and M4, and a wire too close to slice 2's edge.

The motion word's 56 pins lie within 2.7 um of the north edge (x 258.3 to 261.1 um), and
placement puts the input flop of each under its pin (DR-31), so those flops fill 74 to 89% of
the rows there in 2 um bins, against 51 to 60% beside them. That spot is where the main route
left most of its 404 markers and where the ECO's route ended.

The final stage (fill, extraction, views; 110 s on 12 threads) read -16.5 ps of setup at SS
(TNS -0.04 ns, six endpoints: the west stages' pin_ready of links 0 to 2 and line_sync's
lookahead) and +7.5 ps of hold at FF on its own extraction. The repair had read +0.8 ps before
the route; the route moved the figure.

Sign-off run TL4 on T19
-----------------------

TL4 is ``signoff run signoff/dcr_top.toml --record`` on T19's final database and GDS, with
S10's views (6 jobs). The make call for the top's picture afterwards saw the final stage's
script changed and ran that stage again in T19's folder; it stopped, and make deleted
6_final.odb, 16 minutes into TL4. The database was written again 8 minutes later, from
5_4_eco.odb by the final stage script of commit f678555, which made it first. Its DEF and
netlist match the first ones byte for byte and its SPEF matches but for the date line, and no
check of TL4 reported a missing file.

TL4 ends ``SIGNOFF FAIL dcr_top``: 22 checks passed, routing, drc and lvs failed, slack and
electrical are open, and ir, clocks and record failed only on their pending rows, written on
T17, under which nothing fails any more (those rows are now removed). Passed: lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, power, corners, parasitics, sdc, constrained, exceptions, levels and goals. The run wrote
T19's figures to runs/signoff.csv.

=========================  ============================================================  =====
Check                      Figure                                                        Run
=========================  ============================================================  =====
slack, setup at SS         -16.5 ps in func and mbist, 6 of 10,449 endpoints (TNS         TL4
                           -0.04 ns), worst pxi_valid[2] to
                           ``g_link[2].u_pxi_stage.pin_ready``
slack, hold                passes in every mode at every corner: +8.4 ps at FF,           TL4
                           +15.4 ps at TT, +26.6 ps at SS
electrical                 4 pins over 0.32 ns at every corner, worst ``wire9685/A``      TL4
                           0.413 ns at SS: a 115 um net between two repair buffers
                           that the ECO added
routing                    the three markers above                                       TL4
drc                        2 markers of M4.AUX.3 (M4 may not bend) at (259.99, 201.96)    TL4
                           and (260.09, 201.96) um, the same spot; 173,456 markers in
                           18 rules that stock blocks break too, not judged
lvs                        one short, VSS to net8332 on M4 at (260.040, 201.954) um       TL4
ir                         passes: 1.88% (13.2 mV) worst of VDD and VSS, against 2.2%    TL4
                           (T17: VDD 2.26%)
clocks                     passes: core_clk mean register arrival 542.0 ps at SS,        TL4
                           skew 96.4 ps, clock slew 54.7 ps (T17: 106.7 ps at TT)
power                      164.0 mW on the workload, 150.3 mW of it in the abstract       TL4
                           SRAM models (estimate)
=========================  ============================================================  =====

The VDD edge straps and the far-sink buffer closed ir and clocks, whose pending rows are now
removed. The four slew pins are nets that the ECO stage's first repair made: it judged them
with no wire, and its second pass on the global routes read them under 300 ps, while the
extracted load slew is 0.41 ns. repair_design cannot see them either on the extraction, since
it models wires only from its own estimate (EST-0027) and reads the driver's slew, 16 ps.

Flat timing of T19 and S10 (``make flat-timing``) reads setup -42.0 ps at SS in func and mbist
(TNS -0.44 ns) and passes hold at FF (+6.8 ps) and shift. The worst paths are pxi_valid into the
west stages' pin_ready (-42.0 ps on link 2), which the top's own timing reads 25.5 ps better,
and scan_in into the slices' first chain flops (-36.9 ps on scan_in[48] into slice 6), after the
layout flow's 65 ps. The port budgets count from the mean register arrival, and in flat timing
the slices' registers, clocked about 25 ps later than the top's, move that mean.

The own checks on T19's final netlist pass: ``make netsim-reset`` (1,157 core_clk cycles, no
output unknown), ``netsim-mbist`` (2,623 cycles, all 80 macros clear, one fault flags bit 35
alone), ``netsim-scan`` (68 chains), ``slvt-share`` (3.32%), ``utilization`` and
``keepout-gds``; ``power-sources`` finds the committed feed points unchanged.

Last ECO in the final stage, T19e
---------------------------------

The final stage now begins with a last ECO (commit b8d5443). It extracts the ECO stage's
database in a session of its own, repairs setup and hold on that extraction, pads the cells
within 1 um of a marker by four sites a side with every other unchanged cell locked, and routes
again the nets of every new, resized or moved cell and of the markers. For the repair only, the
core_clk input budgets are tightened by what flat timing reads worse: pixel inputs by 30 ps,
pxo_ready and the motion word by 25 ps, the scan inputs by 105 ps. The setup repair sizes cells
only: with rebuffering on, it stopped on the ECO stage's global routes (RSZ-0074, a net whose
route reached one of its three pins).

It ran on T19e, a copy of T19's folder (build/t19e) whose stamps name the new folder, on 8
threads; make ran only the final stage and GDS again (1 h 12 min).

==============================================  ==========================================
Step                                            Figure
==============================================  ==========================================
Before, with the tightened budgets              -54.5 ps at SS (TNS -1.99 ns), hold +7.5 ps
After the repair, same budgets                  -33.9 ps (TNS -0.27 ns), hold +8.0 ps
Cells padded at the markers                     32 (a trial moved 29 by up to 7.8 um)
Cells new, resized or moved; nets routed again  262; 518
Markers by round                                2,933, 359, 261, 118, 93, 21, 20, 20, 2, 2, 2, 0
Final, extracted, sign-off budgets              -49.8 ps at SS (TNS -0.08 ns), hold +6.9 ps
==============================================  ==========================================

The route is clean, and the west stages' pin_ready paths pass, but four new endpoints miss
setup: ``u_kernel_sel.yaw_term[7][7]`` (-49.8 ps) and three of ``u_motion_fe``'s first-stage
registers (-20.9 to -3.4 ps), all in the logic around the spot that the padding spread. The
stage times the design again only after the route, so it does not see what the spread and the
reroute cost. The next step is a second timing pass after the route (extract, repair without
moving the spot's cells, route the few changed nets), or, at the cause, spreading the motion
word's pins so that the spot does not form.

Sign-off run TL5 on T19e
~~~~~~~~~~~~~~~~~~~~~~~~

TL5 is ``signoff run signoff/dcr_top.toml --only layout,timing,decks,logic,project`` on T19e
(8 jobs), without the function group, whose RTL and bench T19e does not change, and without
``--record``. It ends ``SIGNOFF FAIL`` with 17 checks passed. The pending list then held TL4's
rows for T19, so routing, drc and lvs failed only on rows under which nothing fails any more;
goals stopped on bench_line_cycles, which only the function group measures, and record on the
setup figure, which differs from TL4's.

=========================  ============================================================  =====
Check                      Figure                                                        Run
=========================  ============================================================  =====
routing                    passes: no router violation, no open, no short                TL5
lvs                        passes: every pin on its net, no short                        TL5
drc                        passes: no marker in the judged rules (173,975 markers in 18   TL5
                           rules that stock blocks break too, not judged)
slack, setup at SS         -49.8 ps in func and mbist, 4 endpoints (TNS -0.08 ns),        TL5
                           worst ``u_core_regs.shifts[5]`` to
                           ``u_kernel_sel.yaw_term[7][7]``
electrical                 28 pins over 0.32 ns at SS, 4 at TT and FF: TL4's four and     TL5
                           24 loads of the moved motion input flops (up to 0.349 ns)
clocks                     clock slew 62.0 ps at TT, against 60 ps, at                    TL5
                           ``u_motion_fe.in_data[14]/CLK``, 6 pins over: the clock
                           nets of the moved flops, routed again
ir                         passes                                                        TL5
=========================  ============================================================  =====

Flat timing of T19e and S10 reads setup -49.8 ps at SS in func and mbist (TNS -0.14 ns, against
-0.44 ns on T19), on the same internal path, and passes hold (+7.5 ps at FF) and shift: with
the tightened budgets, the pxi_valid and scan_in paths that led on T19 no longer miss flat.
``make timing-model-check`` on T19 and S10 (runs/timing_model.rst) reads the slice models'
input setup slack a median 24.3 ps better than flat timing at SS, the offset of DR-33.

Commit fd7aecd adds to the last ECO what T19e showed it lacked: each load over the slew limit
on the extraction is split by a BUFx12f halfway from its driver, and after the route the stage
extracts the result again, resizes for setup, repairs hold and routes the changed nets once
more. Its run T19f, on another copy of T19 and 8 threads, routed its first pass clean, but
then read -539.0 ps at SS (with the margins) on its own extraction: the four slew splits of
TL4's pins stand at the midpoints of 115 um nets, at about (190, 49) um, which is over slice 5,
so the legalizer moved those buffers away and their nets detoured. Its second pass repaired
that only to -317.4 ps. The split must place its buffer on a free row site along the route, not
at the straight midpoint. T19f has no final figure and no sign-off run.

Slew mended along the routed wire, a second pass and threshold swaps, T19g
---------------------------------------------------------------------------

Commit c86d567 replaces fd7aecd's straight-midpoint split. For each pin over the slew limit less
10 ps on the extraction, the final stage sizes up the driver when the driver's own slew is at
least half of it, and otherwise puts a BUFx12f on the free row along the routed wire nearest to
halfway between driver and load (counted as the larger Manhattan distance to either, sampled
every micron, up to 3 um across the wire, since rows stop a halo short of a slice). In the
second pass it also sizes up the driver of each clock net whose registers' clock pins read over
64 ps at SS (TL5 read 62.0 ps at TT on pins at 70.9 ps at SS). Commit 0fd137e adds speed.tcl
after the final stage's report: in a session of its own it extracts, swaps every cell on the
paths under 2 ps (with the flat-timing margins) to its next faster flavour, puts back a swap
that leaves under 5 ps of hold at FF, and writes the list; a second session applies the list to
the database as written and only then extracts, since extraction drops the router's patches
from the database in memory. Both sessions first rename nets that bear an instance's name.

T19g is another copy of T19's folder (build/t19g), its stamps naming the new folder. make ran
its final stage with the final stage of commit c86d567 on 8 threads (1 h 49 min), then
speed.tcl of commit 0fd137e ran on its final database by hand in the same way as the final
stage of 0fd137e runs it (5 min), and the GDS was streamed again by the command of the top's
GDS rule. The final stage of the current commit, which runs speed.tcl itself and names the split
nets apart from their buffers, has not run on a whole layout.

==============================================  ==========================================
Step (T19g, with the flat-timing margins)       Figure
==============================================  ==========================================
Before, extracted                               -54.5 ps at SS (TNS -1.99 ns), hold +7.5 ps
First pass: slew mended                         5 loads split on their wires (4 of them
                                                TL4's, at about (190, 11) um in the south
                                                edge channel, 95 um from either end)
First pass, repaired                            -33.9 ps (TNS -0.26 ns), hold +8.0 ps
Cells padded at the markers; nets routed again  32; 525
Markers by round                                3,601, 352, 236, 74, 14, 9, 9, 0
Routed and extracted again                      -561.3 ps (TNS -3.15 ns), hold +7.6 ps
Second pass: clock drivers sized                3 (two leaf buffers BUFx8 to BUFx10, one
                                                far-sink buffer BUFx4 to BUFx5)
Second pass: slew mended                        4 drivers sized, 6 loads split
Second pass, repaired                           -30.6 ps (TNS -0.24 ns), hold +8.0 ps
Nets routed again; markers by round             42; 1,412, 122, 80, 6, 2, 2, 0
Final, extracted, sign-off budgets              -0.6 ps at SS (1 endpoint), hold +6.5 ps
speed.tcl, with the margins                     -72.2 ps before; 6 cells swapped over two
                                                rounds (5 to LVT or SLVT, 1 again); -50.8 ps
speed.tcl, sign-off budgets                     +2.2 ps at SS, hold +6.5 ps at FF
==============================================  ==========================================

The first route cost 527 ps: four of the motion word's input flops, which the padding had moved,
read 1.45 to 1.68 ns of slew at D with 0.04 ns at their drivers, and slice 2's scan_in[2] and
[5] 1.46 and 0.92 ns. Their rerouted wires leave the middle channel northward, run along the
north edge channel and come back over slice 2, around the crowded spot (read from the wires of net11501 in the first route's database: about 380 um against 60 um
straight). The second pass split those six loads on their wires in the band and sized the
flops, and its route left the detours behind. T19f read -539.0 ps after its first route with the
same padding, so the same detour is the likely cause there too, rather than the midpoint splits
alone; T19f's database was not read for this.

With the flat-timing margins, the paths left under 2 ps are 19 scan inputs into the slices and
three pixel input paths of the west stages (worst u_slice_2/scan_in[5], -50.8 ps): their cells
are mostly port and repeater buffers already at SLVT, so threshold swaps do not reach them.

A first sign-off run on T19g before speed.tcl (``--only timing``, build/signoff_t19g_timing)
read setup -4.3 ps at SS on ``g_link[7].u_pxi_stage.closing``, passed electrical, and failed
parasitics: the 11 split nets bore their buffers' names (insert_buffer appends one number to
both), and sign-off found them without parasitics. After speed.tcl renamed them and swapped the
six cells, ``--only parasitics,slack,electrical`` (build/signoff_t19g_slack) passes parasitics
and electrical and reads setup +2.25 ps at SS and hold +7.5 ps at FF.

Top layout T20: the causes of DR-32 and DR-33 in the layout flow
----------------------------------------------------------------

T20 (build/t20, 6 threads) is a new top layout from synthesis with pin placement spreading the
motion word (commit 913e318: 65 pins from 258.8 to 310.0 um, 0.77 um apart at least, where 56
had stood within 2.7 um) and the layout flow's constraints carrying the flat-timing margins on
every core_clk input. Its figures include those margins, so they read worse than T19's at the
same stage.

==========================================  ==================  ==================
Figure                                      T19                 T20
==========================================  ==================  ==================
Placement, setup WNS at SS (ideal clocks)   +1.6 ps             +0.8 ps
Clock tree stage, setup WNS at SS           +0.2 ps             -32.0 ps
Global route, setup WNS at SS               -77.5 ps            -62.5 ps
Overflow at global route                    0                   0
Route stage's repair, setup WNS at SS       -2.8 ps             -36.7 ps
==========================================  ==================  ==================

The route stage stopped three times inside repair_timing on an edge usage of 65535 (GRT-0228)
at (56.4, 5.7 to 6.8) um, in the south edge channel that slice 7's pxi_ready repeaters follow:
first after the increment found pins of five link_pxi_ready_7 repeaters and a hold buffer
outside their saved guides (GRT-0304), then again with the pins' access points found first
(commit 6222f86, which removed the GRT-0304 warnings). With the 2,152 link repeaters held out
of the repair by set_dont_touch (commit b55751a) the stage passed its repair and went on to the
detailed route: 20,212, 4,381, 3,298, 277, 112 and 74 markers over its rounds (T19: 404 left),
and setup -71.9 ps at SS with the margins (TNS -2.96 ns), hold -16.1 ps at FF, routed and
extracted (T19, without the margins: -74.0 ps).

Its ECO stage repaired 384 cells and routed 813 nets again: setup +7.0 ps and hold -24.1 ps on
the global routes (with the margins). Its first route session stopped on DRT-1231 at
``u_motion_fe.queue[5][47]/SE``, and the second, with that pin's net routed again, left 3
markers. The final stage's extraction of that database reads -141.5 ps at SS with the margins
(TNS -0.58 ns; scan inputs into the slices at up to 0.58 ns of slew) and hold +7.1 ps. The final
stage's first route then stopped on DRT-1231 at the same pin, since only the ECO stage knew of
it. Commit a162525 makes the final stage route those pins' nets again too, and T20's final
stage was started once more with it (8 threads, where T20's stages before ran 6). It passed the
pin: its first route left 1 marker, and its extraction of that route read -120.0 ps at SS with
the margins (TNS -0.71 ns), hold +6.3 ps; the second pass repaired to -47.2 ps with the margins
(no clock driver needed sizing), and its route of 51 nets left 2 markers. With sign-off's
budgets the final extraction reads setup +5.2 ps at SS and hold +6.3 ps at FF; speed.tcl swapped
12 cells (with the margins: 14 endpoints under 2 ps left, on paths with no cell to swap), and
the figures stayed +5.2 and +6.3 ps. T20 has no sign-off run and no flat timing yet, and its 2
router markers stand.

Sign-off run TL7, flat timing and own checks on T20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TL7 is ``signoff run signoff/dcr_top.toml --record -j 6`` on T20 (build/signoff_tl7, 1 h 30
min). It ends ``SIGNOFF FAIL dcr_top (not signed off): 28 passed; failed: routing``. The one
routing failure is the final stage's two router markers: M4 spacing between net11147 and
u_slice_2's obstruction at its west edge, at (258.257, 245.5 to 246.4) um. Everything else
passes, drc included (398 of 1,989 windows): setup +5.2 ps at SS, hold +8.7 ps at FF, cell area
5,113 um2, power 164.1 mW (estimate). The run's --record rewrote runs/signoff.csv with these
figures; the file was put back to TL6's, since T19g stays the signed-off top.

``make flat-timing`` on the final netlists and SPEF of T20 and S10 (build/physical/flat_t20, 3
threads, 6.5 minutes a session) misses setup by 23.3 ps at SS in func and mbist (TNS -0.12 ns,
20 endpoints); hold passes at FF (+0.9 ps, u_slice_6 krn_index_q[2]) and shift passes at both
corners. The failing paths, worst first:

- scan_in[21] into u_slice_2 (sums[33]/SI), -23.3 ps. Two hold buffers and the input buffer
  lead to wire13550, a BUFx10 that drives 162 um of wire up the south edge channel to the
  slice's scan_in[5] pin, 231 ps of slew and 76.8 ps of wire delay, and the slice's first hold
  buffer then takes 74.9 ps. Placement had put wire buffers on every wire over 80 um (the
  longest wire into a slice's scan_in pin was 110 um after placement). The clock tree stage's
  setup repair removed them: from that stage on the longest such wire is 209 um (DR-37).
- pxi_valid[7] and pxi_valid[5] into their west stages' pin_ready, -22.1 and -14.1 ps, and
  pxi_valid[7] into closing, -3.1 ps: the line count compare of DR-35, which T20 still has.
- u_slice_5's pxi_ready into g_link[5]'s entry registers (slice_data), up to -10.5 ps, and
  u_slice_7's into g_link[7]'s, up to -3.4 ps (DR-36). The slice's register is clocked 192 ps
  after the stage's, and the entry enable fans out to 34 registers through an OR2x6 and a
  BUFx6f.
- pxo_ready[5] into g_link[5]'s east stage, up to -3.4 ps, and mot_data[51] into
  u_motion_fe.accel[11], -1.1 ps.

The final stage had read -46.9 ps with the flat-timing margins after speed.tcl (14 endpoints
under 2 ps on paths with no cell left to swap), so the margins covered what flat timing reads;
what was missing was repair that can add buffers on a routed database.

The project's own checks on T20 and S10 pass: ``netsim-reset`` (1,157 core_clk cycles, no
output bit unknown), ``netsim-scan`` (68 chains), ``netsim-mbist`` (2,623 cycles, fail bit 35
alone), ``slvt-share`` (3.39%), ``utilization`` (the top region 51.39% after routing),
``keepout-gds`` and ``power-sources``. netsim-scan and netsim-mbist first stopped in Verilator:
the final stage had sized the lockup latch scan_lockup_67 up to DLLx2, which the project's
behavioural cells lacked. Commit 751ddb7 adds DLLx2 and DLLx3 with DLLx1's function, and the
lockup mutant check finds the latch at any of the three sizes.

Sign-off run TL6 on T19g
~~~~~~~~~~~~~~~~~~~~~~~~

TL6 is ``signoff run signoff/dcr_top.toml --record`` on T19g (8 jobs, 1 h 34 min), with the
pending rows of slack, electrical, routing, drc and lvs removed beforehand. It ends
``SIGNOFF PASS dcr_top: 29 passed`` (not applicable: frozen, antenna, rebuilt, faults, record),
and wrote the top's figures to runs/signoff.csv. TLR1, the same run with ``--release`` on the
same files (8 jobs, 1 h 25 min), ends ``SIGNOFF PASS dcr_top: 30 passed`` with the same figures; its record check finds all 18 of TL6's recorded figures matched.

=========================  ============================================================  =====
Check                      Figure                                                        Run
=========================  ============================================================  =====
slack                      setup +2.25 ps at SS in func and mbist, +4.06 ns in shift;     TL6
                           hold +7.5 ps at FF in every mode
clocks                     core_clk latency 542.6 ps at SS; core_clk port registers      TL6
                           within 30.3 ps of the mean (limit 44.5 ps), ahb_clk's within
                           77.7 ps (limit 200 ps); clock slew 48.2 ps at TT (TL5: 62.0)
electrical                 passes at every corner (TL5: 28 slew pins at SS)              TL6
parasitics                 passes: every loaded net extracted                            TL6
routing, lvs               pass: no router violation, no open, no short                  TL6
drc                        passes on 398 of the die's 1,989 windows (173,985 markers in   TL6
                           18 rules that stock blocks break too, not judged)
ir                         1.88% (13.2 mV) against 2.2%                                  TL6
power                      164.1 mW on the workload, 150.3 mW of it the slices' macros   TL6
                           (estimate, abstract SRAM models)
bench, coverage, mutants,  pass; mutants 28 of 30 and 16 of 20 with the six survivors    TL6
gatesim, rtl, equiv        listed in runs/verification.rst
=========================  ============================================================  =====

Flat timing and own checks on T19g
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the final netlists and SPEF of T19g and S10 (build/physical/flat_t19g,
2 threads): setup -22.7 ps at SS in func and mbist (TNS -0.08 ns), hold +7.5 ps at FF, and shift
passes at both corners, so flat timing is still missed. The worst path runs from pxi_valid[7]
through the west stage's line count compare, eight OR gates behind pin_take that synthesis
shares with the count's increment, all already SLVT, into ``g_link[7].u_pxi_stage.closing``
(DR-35); the top's own timing with the slice models reads it +2.25 ps. pin_ready of links 5 to 7
follows (-8.9 to -1.1 ps), then slices 6 and 7's pxi_ready into their west stages' entry
registers, across up to 380 um of the south edge channel (-5.3 ps and less, DR-36). With T19,
flat setup read -42.0 ps (TNS -0.44 ns), and with T19e -49.8 ps.

The project's own checks on T19g and S10 pass: ``netsim-reset`` (1,157 core_clk cycles, no
output bit unknown), ``netsim-scan`` (68 chains; the top's 1,166, 1,166, 1,166 and 1,165 flops),
``netsim-mbist`` (2,623 cycles, all 80 macros clear, fail bit 35 alone for the fault in bank 5
of slice 3), ``slvt-share`` (3.38% of the design's cells; the top's own 7.3%), ``utilization``
(the top region 51.59% after routing), ``keepout-gds`` and ``power-sources`` (feed points
unchanged).

Top layout T21: DR-35 in the RTL, DR-36 and DR-37 in the layout flow
---------------------------------------------------------------------

T21 (build/t21, 8 threads in every stage) is a new top layout from synthesis, with the slice
views of S10. Against T20 it carries:

- the RTL fix of DR-35: the west stage's last-transfer compare is a register (commit 700e503);
- 25 ps of setup margin in the layout flow's constraints into the west stages' registers that
  take the slice's ready: the entry, pin_ready and closing (DR-36, commit ae92cff);
- setup repairs in the clock tree and route stages that keep placement's wire buffers
  (-skip_buffer_removal, DR-37, commit ae92cff);
- speed.tcl and write_final.tcl among the final stage's stamp inputs (commit ae92cff);
- a final-stage mend of the markers that its second route leaves (commit f162df8);
- a fix of the ECO stage's slew loop (commit 7c4aa7a). On T21 that loop found a slow load for
  the first time (wire12394, 306.5 ps), and the estimate_parasitics inside the incremental
  global route stopped the stage with EST-0005. The loop now times the upsized drivers on the
  estimate made before the increment, and the ECO stage ran again from the routed database.

Its figures include the layout flow's margins, as T20's do.

==========================================  ==================  ==================
Figure                                      T20                 T21
==========================================  ==================  ==================
Placement, setup WNS at SS (ideal clocks)   +0.8 ps             +0.7 ps
Clock tree stage, setup WNS at SS           -32.0 ps            -60.1 ps
Global route, setup WNS at SS               -62.5 ps            -51.0 ps
Overflow at global route                    0                   0
Route stage's repair, setup WNS at SS       -36.7 ps            -31.3 ps
Detailed route, markers left                74                  39
Routed and extracted, setup WNS at SS       -71.9 ps            -70.2 ps
Routed and extracted, hold WNS at FF        -16.1 ps            -13.6 ps
Longest driver-to-pin span, slice scan_in   209 um              88 um
==========================================  ==================  ==================

The clock tree stage's worst paths on T21 were scan inputs into slice 3 (scan_in[6], -60.1 ps
with the 105 ps margin), and the route stage's repair ended on the same kind of path. With the
wire buffers kept, the longest wire from a driver to a slice's scan_in pin after the detailed
route is 87.7 um (u_slice_4/scan_in[7]) in Manhattan distance, where T20 had 209 um from its clock
tree stage on (u_slice_3/scan_in[5]). The worst routed
paths are u_slice_3/scan_in[6] (-70.2 ps with its margin, +34.8 ps against its budget) and
u_slice_5's pxi_ready into g_link[5]'s entry (-53.7 ps with the 25 ps margin).

The ECO stage repaired the extraction to -70.2 ps at SS with the margins (TNS from -4.35 to
-0.53 ns; the worst path stays u_slice_3/scan_in[6]) and hold from -13.6 to +3.8 ps, and its
slew loop upsized wire12394. On the global routes it read +40.7 ps at SS and hold -24.8 ps. Its
first two route sessions stopped on DRT-1231 (pins without an access point) at
u_motion_fe.accel[8]/SE and u_motion_fe.queue[7][51]/SE, and the third, with both nets routed
again, left 3 markers, all M4 spacing at u_slice_2's west edge (DR-39). The final stage
started at 00:56 on 8 threads, with the final script of commit 7c4aa7a (its marker mend, but not
yet the block-edge fence of d58af0c). Its extraction of the ECO database read -104.9 ps at SS
with the margins (TNS -1.68 ns) and hold +0.5 ps; it split three slow loads (up to 0.385 ns of
slew), and its repair, which sizes but adds no buffer, reached -92.3 ps (TNS -1.38 ns) and hold
+8.0 ps. Its first route left 1 marker, its second pass 2 (net11252 at u_slice_2's west edge
again). The marker mend's first round padded and moved that net's driver (wire11252) and
routed its two nets again: 3 markers, so padding alone does not clear this kind. Its second
round (one cell padded, none moved, one net) was routing when these figures were written. No figure with sign-off's budgets, no flat timing and no
sign-off run of T21 exist yet.

===========
Third pass
===========

Slice S10
=========

Sign-off run SL4 on layout S9 failed on two M4 spacing markers and on 4.0 ps of hold at FF on
nine pixel data inputs. Layout S10 is S9's RTL and flow with three changes (commits 1a5770c and
a109ded):

- The coefficient table stands one M4 pitch above the notch. Flush on its top edge, the table's
  output pin was 48 nm from the notch's obstruction, where M4 spacing wants 72 nm.
- The rows beside the notch end one macro halo (1.08 um) short of its west edge, so no cell
  stands flush on it. The strip stays in the row area that sizes the outline, which is still
  112.158 x 167.940 um. A first start used a placement blockage for the strip instead, and its
  rows' end caps then stood in the blockage (DPL-0033 in placement).
- Every pixel input of the slice is driven by a link stage register in the top, so the slice's
  budget now takes 3% of the func period (27 ps) outside for hold, in every mode (DR-29). The
  input flops had a window of about 20 ps between setup at SS, with 80% outside, and hold at FF:
  the repair's hold buffers cost about 2.5 times as much at SS as they gave at FF.

Run SL5 checked the new budgets on S9's layout: with 27 ps outside, hold at FF in func and mbist
went from -4.0 ps to +9.0 ps (now on a scan path), and shift, which still had a zero minimum
at that time, kept -4.0 ps on pxi_data. Every other check but routing and record passed.

S10 reached GDS with setup +3.4 ps at SS and hold +7.0 ps at FF in the flow's extracted report,
and with one marker left after the detailed route and after the ECO stage: a via's M4 pad on
``u_ctab/net3026`` on the last track beside the notch, 67 nm from its obstruction. The ECO stage
now keeps M4 one more pitch off the notch's west edge and routes the marked nets again (commit
99e2122). Its first run stopped in the ECO's detailed route on a pin without an access point
(DRT-1231) on a net that the ECO had not touched; the stage now takes such a net's wires off and
routes again. It stopped a second time on the same pin, because the router's message reaches
the log only after the session ends, so the retry could not name it. The stage now routes that
pin's net again from the start (commit 84ad2fa), and the ECO's route then ended with no marker.

Sign-off run SL6 on the final S10 passed every check of the slice. It said FAIL only because
the pending rows of slack and routing no longer failed:

=====================================  ==================  ==================
Figure                                 SL4 on S9           SL6 on S10
=====================================  ==================  ==================
Setup WNS at SS, func and mbist        +5.4 ps             +2.9 ps
Setup WNS at SS, shift                 +4.62 ns            +4.65 ns
Hold WNS at FF, every mode             -4.0 ps             +7.7 ps
Hold WNS at TT                         +4.2 ps (shift)     +14.3 ps
Router markers                         2                   0
DRC, LVS                               pass                pass
Port skew, clock skew                  13.5 ps, 28.0 ps    13.5 ps, 25.5 ps
Static IR drop                         0.38%               0.32%
Cell area                              5,750 um2           5,749 um2
=====================================  ==================  ==================

SL7 is the same run with ``--record``, after the three slice rows were taken off the pending
list. It ended ``SIGNOFF PASS dcr_slice`` with 28 checks passed and the same figures, and wrote
them to runs/signoff.csv. S10's abstract is the same file as S9's, less its date line, and its chains have the same
lengths, so the top, laid out on S9's views, merges S10's GDS. S10's mean register arrival
behind the clock pin is 188.8 ps at SS and 119.3 ps at FF, against S9's 195.5 ps and 124.3 ps,
to which the top's tree was balanced.

Top layout, runs T14-T17
========================

Trial T13 left the second-pass top at global route with 2,242 tracks of overflow in the
south-west corner and -64 ps of hold at FF on the south pxi pins. Runs T14 to T17 take the top
through the same stages on the final views of slice layout S9 (``build/slice_views_s9``: its
abstract, its timing model a corner and its GDS), each with the fixes found in the run before.
T17 went on to detailed routing.

Link clock roots (T14)
======================

In T13 each link stage region had its own clock root at the core_clk pin, with a bare wire of
up to 580 um from the pin to the region. A wire's delay is the same at SS and FF, while a
buffer's delay at FF is about 0.6 of its delay at SS, so once the roots were balanced at SS the
link stages were late at FF. Read on T13's clock tree database by one script:

=====================  ==========  ==========
Registers              SS          FF
=====================  ==========  ==========
Top (hub)              684.8 ps    419.8 ps
Slice registers        667 ps      424 ps
pxi stages, north      722.8 ps    453.1 ps
pxi stages, south      699.8 ps    479.5 ps
pxo stages, north      706.2 ps    439.4 ps
pxo stages, south      700.2 ps    475.7 ps
=====================  ==========  ==========

The pxi pins' budget counts from the top's mean arrival (428.8 ps at FF), so the south pxi stages
were 51 ps late for hold at their pins, and hold repair put 1,338 buffers in the two pxi regions.
The clock tree stage now feeds each link root through a trunk of BUFx12 repeaters every 60 um,
along the north edge and then down the die edge, and places the root in its region. The stage
also prints the arrivals at FF. In T14 the link stages came within 20 ps of the hub at FF
(394.2 to 418.4 ps against 404.9 ps), hold before repair went from -84.3 ps to -38.7 ps, and the
pxi regions took 605 repair buffers instead of 1,338.

Edge columns (T15)
==================

T14 still overflowed by 2,069 tracks, 1,616 of them vertical in the south-west corner. The
west column between the die edge and slice 4 was 6 um wide (half a channel), and it holds the
south pxi stages, their pins and the turn of 140 links into the south edge channel. T15 widens
the west and east columns to 10 um and the south edge channel from 8.1 to 11.9 um. The outline
is 504.684 x 388.260 um (195,948 um2, 1.300:1, goal at most 197,000 um2), and the keep-out stays
at a quarter of the width and a third down: the first channel's centre now stands 2 um east of
it, and the two notches leave 2 um on either side.

T15 cleared both corners. Its 1,459 tracks of overflow came from 13 nets, each routed straight
through a blocked stretch:

- eleven motion inputs (``mot_data`` to ``u_motion_fe.accel``), whose repair buffers stood in
  channel 0-1 between the keep-out and the north edge channel. Below M8 that stretch is reached
  only from the north edge channel, so the route to the band crossed the keep-out (97 tracks
  each). These also gave the worst setup path, -88.8 ps.
- two repair chains whose buffers the legalizer put on both sides of a slice, which leaves no
  horizontal layer (196 tracks each).

Rows and router rounds (T16)
============================

T16 removes the channel rows between the keep-out and the north edge channel, and gives global
routing 100 rounds instead of 10. A global route of T15's clock tree database with 100 rounds
found detours for all 13 nets, with no overflow, but the motion inputs' detours cost -804 ps.
T16 routed globally with no overflow, and still at -511.8 ps on a motion input: the placer had
put the motion registers in the band under channel 0-1, so the input's last repair buffer stood
at the north edge above the keep-out, and its route went round it.

Motion pins and link balance (T17)
==================================

The motion pins sat over slice 1, from which the band is reached only through the middle channel.
T17 puts them east of the clock pins, over the middle channel and slice 2, and the AHB pins east of
them. The link roots are now balanced midway between the slice registers and the top registers,
and stop within half a delay buffer of that. In T16 the south pxi stages stood 17 ps past the
slice registers at SS (669 ps) and 17 ps past the top registers at FF, so their pin inputs took
hold buffers, and repair put three of them (87 ps at SS) at the D pin of
``g_link[7].u_pxi_stage.slice_valid``, which also lies on slice 7's pxi_ready path.

=========================================  ==============  ==============  ==============  ==============
Figure                                     T14             T15             T16             T17
=========================================  ==============  ==============  ==============  ==============
Die (um)                                   496.6 x 382.1   504.7 x 388.3   504.7 x 388.3   504.7 x 388.3
Link stages at FF, less the top's          -11 to +14 ps   -4 to +16 ps    -4 to +17 ps    -13 to +10 ps
Setup WNS, TNS at SS after the tree        -15.6, -0.04    -7.0, -0.01     -5.1, -0.01     +0.2, 0.00
Hold WNS at FF after the tree              1.2 ps          4.5 ps          3.9 ps          8.0 ps
Overflow at global route                   2,069           1,459           0               0
Setup WNS, TNS at SS at global route       -125.3, -1.10   -88.8, -1.38    -511.8, -3.05   -80.6, -2.15
Hold WNS at FF at global route             -20.7 ps        -7.5 ps         -11.0 ps        -4.5 ps
=========================================  ==============  ==============  ==============  ==============

TNS is in ns. T17's worst paths at global route are the south pxi stage registers of link 7,
reached from slice 7's pxi_ready. They met timing at T17's clock tree stage, with placement
parasitics. Read on T16's global route, the same path crosses the die in the south edge channel
(about 480 um, nine repeaters, 390 ps at SS) and then fans out to the stage's 35 registers
through 230 ps of logic.

Routing T17
===========

T17's detailed route took 74 minutes and ended after five rounds with one marker (18,284 after
the first round, then 3,949, 2,969, 124, 4 and 1), an M3 spacing between pxi_data[22] and VSS
at the north-west corner. The first-pass top T11 had ended with 2,287, nearly all at the hub's
register read multiplexer, which the distributed register reads removed. Extracted, the routed
top read -146.5 ps at SS (TNS -20.0 ns) on the same link 7 paths and -13.7 ps of hold at FF on
the north pxo stages' pin registers, and 610 pins over the slew limit at SS (the worst 534 ps at
``wire11925/A``, then up to 403 ps). The ECO stage repaired setup to -1.4 ps (TNS -2.7 ps) and hold to +8.0 ps in
its own estimate, with 351 cells changed and 725 nets to route again. Its detailed route then
stopped on a pin without an access point (DRT-1231) at ``u_motion_fe.read_decoded``, with 246
markers left in its third and last round. The stage now routes that pin's net again from the
start and runs up to 20 rounds. Run again, it routed the 726 nets to no marker in 20 rounds
(4,031 after the first). The final stage, extracted:

=========================================  ==================  ==================
Figure                                     T17 routed          T17 final
=========================================  ==================  ==================
Setup WNS, TNS at SS                       -146.5 ps, -19.99   -17.5 ps, -0.31
Hold WNS at FF                             -13.7 ps            +5.3 ps
Router markers                             1                   0
=========================================  ==================  ==================

TNS is in ns. The worst paths after the ECO end at the east stages' skid registers of links 6
and 4 (``g_link[6].u_pxo_stage.skid_sol``, -17.5 ps, ten endpoints in the report's list).
``make gds-top`` merged S10's GDS.

Top sign-off on T17
===================

Run TL3a ran every check but the function group and the decks (``--only
layout,timing,logic,project``) on T17's final database and GDS, with S10's views. Fifteen checks
passed, among them placement, structure, equiv, grid, crossings, sdc, exceptions, constrained,
parasitics, power and levels. routing and rtl failed only because their pending rows, written on
T11, no longer failed. goals could not read the bench figure, which only the function group
measures. The rest:

=========================  ===========================================================  ==========
Check                      Figure                                                       Run
=========================  ===========================================================  ==========
slack, setup at SS         -16.8 ps in func and mbist, 34 of 10,449 endpoints (TNS      TL3a
                           -0.29 ns), worst pxo_ready[6] to
                           ``g_link[6].u_pxo_stage.skid_sol``
slack, hold in shift       -356.0 ps at SS on 162 endpoints, ahb_clk registers into     TL3a
                           core_clk registers' D pins
electrical                 2 pins over 0.32 ns at SS (``wire11925/A`` 0.367 ns,          TL3a
                           ``wire11935/A`` 0.360 ns)
clocks                     slew 106.7 ps at TT at ``u_ahb_rst_sync.stage[2]/CLK``, 5    TL3a
                           pins over 60 ps
ir                         VDD 2.26% against 2.2%, at the north-west link region's      TL3a
                           clock buffer (4.05, 377.73 um), outside the bump lattice
record                     no top row in runs/signoff.csv                               TL3a
=========================  ===========================================================  ==========

In shift both clocks are timed together, and the functional crossings between them read as hold
misses at D pins, which scan_en keeps from capturing there. constraints/dcr_top_shift.sdc, read
by the sign-off configuration in shift only, drops hold between the clocks at D pins and holds
both resets high, as the shift procedure does. The lockup latch's path into SI stays timed.
TL3t, with the D-pin exception alone, left 13.1 ps of hold on core_rst_n into its synchronizer.
TL3u cut hold from the reset pins instead of holding them, and passed hold in every mode, but
constrained then failed (reset ports timed for setup with hold cut). TL3v, with the resets held
by case analysis, passed slack's hold in every mode at every corner, and crossings, constrained,
exceptions and sdc.

Flat timing of T17 and S10 (``make flat-timing``, every slice copy by ``read_spef -path``):

=====================  ==================================  ==================================
Session                Setup WNS, TNS                      Hold WNS
=====================  ==================================  ==================================
SS func and mbist      -64.7 ps, -2.05 ns                  +24.7 ps
FF func and mbist      +120.1 ps                           -6.1 ps (one endpoint)
SS shift               +4,007 ps                           +24.7 ps
FF shift               +4,358 ps                           -6.1 ps (one endpoint)
=====================  ==================================  ==================================

The shift rows come from the second run, which read the shift exceptions of TL3u's form. The worst setup
paths run from the south scan_in pins to the slices' first chain flops (scan_in[62] into
``u_slice_7``, -64.7 ps), which the slice's timing model reads at least 48 ps better (TL3a's worst is -16.8 ps), and then
from pxo_ready[6] into the east stage of link 6 (-35.5 ps). The hold miss is
``u_kernel_sel.krn_valid[5]`` into ``u_slice_5/krn_valid_q``. S10's registers are clocked
about 5 ps earlier at FF than S9's, to which the top's tree was balanced.

The project's own checks on T17 and S10:

======================================  ===================================================
Check                                   Result
======================================  ===================================================
``make netsim-reset``                   pass, no control output unknown (1,157 cycles)
``make netsim-scan``                    pass, 68 chains at their reported lengths
``make netsim-mbist``                   pass, 80 macros clear, one planted fault flags its bit alone
``make slvt-share``                     pass, 3.4% of the design's 380,848 cells
``make utilization``                    pass, 53.96% and 56.00% at floorplan
``make keepout-gds``                    pass, no shape below M8 inside the keep-out
``make check-floorplan-top``            fail: four channels of 12.012 and 12.060 um
======================================  ===================================================

The utilization check took the only region of the die as the top logic region, and stopped on
T17, which has the four link stage regions as well; it now takes the top logic region by name.
The channels miss because each slice position is rounded to the site grid on its own from the
10 um edge columns. A channel of whole sites within the limit (222 sites, 11.988 um), with the
edge columns taking the rest, fixes it for the next top run.

Run TL3d ran the decks on T17's GDS. lvs passed: the GDS's metal and vias traced to every pin
on the net the database gives it (the kit has no LVS deck, and the slices are traced to their
pins only); drc passed as well
(164,663 markers in 18 rules that stock blocks break too, not judged); both said FAIL only
because their first-pass pending rows no longer failed. Not run on T17: the function group at the top, the hand-off build
and the pin tables.

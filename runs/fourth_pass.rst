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
had on another pin. A legalized neighbour can take a pin's access points, so the ECO now also
takes the wires off every signal net of the cells within 2 um of a changed cell, in its own row
and the rows beside it, and names the pin (commits a9a1ea4 and 5272bbe). The third run routes
6,257 nets again, 5,183 of them beside changed cells. Its detailed route passed the pin and ended
its first round with 17,328 markers, against 4,031 in T17's ECO with 726 nets. After ten rounds
it held 168 (1,878, 1,219 and 386, then 274 to 168 over the last six), at about 7 minutes a round, and it
was still routing 75 minutes into the stage when the session that ran it ended. T19 has no final
database, GDS or sign-off run yet. Rerouting every neighbour's nets costs more than it needs:
naming the pins that the router reports, or rerouting only the nets on pins that touch a
changed cell's row and sites, would keep the ECO's route near T17's size.

T19's stages up to the detailed route ran the flow of commit e17c90b, and its third ECO run
that of commit 5272bbe. The picture shows its routed database before the ECO, with the signal
wiring and without the M8 and M9 mesh:

.. image:: dcr_top_t19_route.png

Open on T19
-----------

- The ECO's detailed route, the final stage and GDS.
- Sign-off, flat timing, the hand-off views of the top, the timing-model check, and the own
  checks (shift, four-state reset and MBIST simulations, SLVT share, utilization, keep-out in
  the GDS, bump feed points).
- Whether the VDD edge straps bring the north-west corner under 2.2%, and whether the far-sink
  buffer and the ECO's slew upsizing close the clock and electrical checks, is judged only by
  that sign-off.

``make check-floorplan-top`` passes on T19: channels of 11.964 and 11.976 um, edge channels of
15.930 um north and 11.880 um south, and the keep-out centred at (126.198, 258.870) um.

=======================================
Second-pass layouts (runs S9 and T12)
=======================================

The RTL changes after the first full pass (registered slice pixel ports and output skid, link
stages at the die edges, distributed register reads, the carry-save metric sum and multiplier)
were built once at each level with the flow changes of the same pass: port buffers on test_mode
and the scan outputs, the register-name hook in the top's synthesis, the link stage regions and
the lockup spill of chain 67. Both runs used 8 threads.

Slice run S9
============

S9 is the slice from commit 8ec8eb8 onwards (RTL of ef2a827) to GDS by ``make gds-slice``. An
earlier start, S8, on the first carry-save form of the multiplier (2981caf), was stopped during
detailed routing when ef2a827 wrote the same multiplier as one assignment a lane, which runs the
bench seven times faster under Verilator. S8's clock tree views were kept for the top's start.

=====================================  ===============================  ===============================
Figure                                 SL3 (S7, first pass)             S9
=====================================  ===============================  ===============================
Cells after synthesis                  44,947                           40,630 (4,254 flops)
Outline                                113.2 x 170.9 um                 112.158 x 167.940 um (18,836 um2)
Placed, SS / FF hold                   -45.3 ps (S4)                    -12.9 ps, TNS -24.6 ps / -18.4 ps
Clock tree stage                       -37.5 ps (S6)                    -12.6 ps, TNS -56.3 ps / +1.7 ps
Global route, repaired                 -50.7 ps (S6)                    -7.1 ps, TNS -19.6 ps / -8.6 ps
SLVT share after recovery              14.0%                            3.0%
Final, extracted (flow's report)       -45.4 ps (S7)                    +5.5 ps, TNS 0 / -4.0 ps
Router markers after the ECO route     0                                2
=====================================  ===============================  ===============================

The sign-off run SL4 on S9 (full run, 6 jobs) is reported in the README and on the pending list.
Its setup passes in every mode; hold misses by 4.0 ps at FF on nine pixel data inputs
(``pxi_data[24]`` into ``u_packer/capture_data[24]``), whose port flops now take the inputs with
only 20% of the period inside the slice. The bench failed in SL4 only on ``test=swath``, whose
expectation was written for the old slice, which took the first transfer of a held line start;
the bench's current form expects the pins to hold the line start.

The routed slice was pictured in ``runs/dcr_slice_route.png`` from S9's final database; the picture now shows S10.

Both faults were read on S9's database, and neither is fixed yet:

- The M4 marker at ``u_ctab/macro_rdata[0]`` comes from the floorplan. It puts the coefficient
  table at the first M4 pitch at or above the notch's top edge, which here is the edge itself
  (82.080 um). The pin ``rdata_out[0]`` then lies 48 nm above the notch obstruction, where M4 needs
  72 nm from a wide shape, so any wire on that pin breaks the rule. The table must stand at least
  one M4 pitch clear of the notch.
- The M4 marker at ``u_scale/_2840_`` is a riser along the notch's west edge: its driver
  ``u_scale/_6754_`` sits against the notch about 20 um south of its 16 loads, and the via from M5
  to M4 at x = 88.524 um ends 67 nm from the obstruction. The same net has the slice's largest
  load (13.4 fF).
- The hold misses are on the pixel input ports, whose flops take the pins with 80% of the period
  outside. A trial stage that slowed the input buffers by Vt alone (12 swaps, no new cells)
  brought the flow's hold at FF from -4.0 to -1.0 ps and its setup at SS from +5.5 to +2.7 ps, and
  left ``pxi_data[28]`` about 1 ps short with every buffer on its path already at RVT. A delay cell
  on those inputs needs a detailed route. The trial was not taken into the flow.

Top run T12
===========

T12 is the top from commit 20d3bab onwards, on the slice views of S8's clock tree stage (kept in a
folder of their own, so that the slice run beside it did not restart the top's stages). It
reached global routing and was stopped there, since its routes overflowed.

Placement
---------

The link stage step found all 16 stages (48 flops a west stage, 69 an east stage) and placed
them in four regions at the channel ends. Placement met timing with ideal clocks: setup -0.4 ps,
TNS -0.4 ps at SS. The top logic region is 311.6 x 22.7 um for 27,726 cells (3,956 um2 at 56%).
The distributed reads took the hub's density down in 10 um bins (``make bin-density``):

=====================================  ===============  ===============
Figure after placement                 T11              T12
=====================================  ===============  ===============
Densest 10 um bin in the region        65.4%            55.9%
Largest signal fanout in the region    96               104
Largest read select, synthesis         43               17
=====================================  ===============  ===============

The largest fanouts left in the region are buffered write enables of the request and kernel
captures, not read selects.

Scan stitching put 1,166 core_clk flops on each of chains 64 to 66 and 361 ahb_clk flops on
chain 67, followed by the lockup latch and 804 core_clk flops (4,663 top flops in all).

Clock tree
----------

The first clock tree stage ended at setup -359.0 ps (TNS -159 ns) with 4,915 hold buffers, and
global routing then overflowed by 13,648. The link stage flops had joined the hub's register
tree, and their arrivals read 273 to 514 ps against 743 to 766 ps for the hub's gated registers
(mean 677.6 ps). The pixel pins' budgets count from the mean arrival, so every link missed, and
hold repair on the scan paths between early and late flops inserted the buffers. The tree builder
also clones a root for each fenced region that a net serves, straight from the port, so a
delay added at one root skipped the other regions (a second try with one link root left links 0
to 3 of the west edge at 275 ps and the east ones at 1,328 ps).

The clock tree stage now gives each link region a root of its own and delays each to the slice
registers' arrival with a buffer chain. The link figures with own roots are the means of the four
regions:

=====================================  ===================  ===================
Figure (SS)                            First tree           Own roots
=====================================  ===================  ===================
Slice registers                        672.5 ps             697.0 ps
Top registers (hub)                    743 to 766 ps        685.7 ps, mean
Link stages                            273 to 514 ps        692.6 to 709.5 ps
Setup WNS after the stage              -359.0 ps            -97.2 ps
Setup TNS after the stage              -159 ns              -8.36 ns
Hold WNS at FF                         +9.4 ps              -67.5 ps
Hold buffers                           4,915                5
=====================================  ===================  ===================

The delay chains take 16 buffers a north region and 8 a south one, and the stage took 29 minutes,
most of it in a legalization after every buffer. What misses is on the south links: setup into
the east stages of links 4 to 7 (-97.2 ps on ``g_link[6].u_pxo_stage.skid_data[7]``) and hold at
FF into the west stages of links 4 to 7 (-67.5 ps).

Global route
------------

Global routing overflowed by 20,287 on 7,274 edges, with setup -240.5 ps at SS. Nearly all of it
lies at the two south corners: 13,144 at x 450 to 500 um, y 0 to 50 um and 5,993 at the south-west
corner, mostly on M2 and then M3 and M4. The south edge channel is 8.1 um tall against 13.8 um in
the north, and the south link regions have only about 7 um of rows in the corner
(``link_pxi_south`` 28 x 7 um with a 4.4 um column, ``link_pxo_south`` likewise at the east end).
The pins of links 4 to 7 sit in the same corner (pxo_data[128] to [255] at y 2.0 to 6.6 um), and
the clock tree stage's repair added 1,088 buffers to ``link_pxi_south`` and 204 to
``link_pxo_south``. The north regions, with the taller channel, show only a few hundred tracks of
overflow. T12 was therefore not routed in detail. ``runs/dcr_top_t12_grt_sw.png`` shows its
south-west corner at global route, and ``runs/dcr_top_t13_grt_sw.png`` the same corner in trial T13,
where the south links' pins and stages stand in a column along the west edge (runs/top_second_pass.rst,
section South pixel links).

Not used
--------

S9's outline came out 0.54 um wider and 0.54 um taller than S8's, whose views T12 was floorplanned
on. The next top run therefore starts from S9's final views, which changes the top's outline too.

=============
Top placement
=============

Runs T1 to T3 take dcr_top through synthesis with the slices as black boxes, scan flop swap,
floorplan, slice placement, keep-out, top logic region, tapcells, power grid, pins and
timing-driven placement (`make place-top`). Every run passed the placement checks (no unmatched
constraint, no unconstrained endpoint, slices inside the die and apart, legal cells, every supply
pin on its net, VDD and VSS grids connected) and the floorplan check
(`make check-floorplan-top`, 29 items).

T1 (stand-in slice views)
=========================

T1 used stand-in slice views of 103 x 156 um while the slice was not placed yet. It missed setup
by 211.8 ps at SS, and 22 of the 33 failing endpoints were the metric sum::

    u_metric_sum.metric_sum[*]   22 endpoints, worst -212 ps

Yosys had built the eight-way sum of loop cycle 2 as a chain of seven adders. The sum now passes a
carry-save tree of four levels and one adder in the same cycle, so the kernel loop stays at 13
cycles.

T2 and T3 (real slice views)
============================

The first real slice views were 102.4 x 188.7 um, and the floorplan stage stopped on purpose:
with every channel from 8 to 12 um the band came out at -20 to -12 um. After the slice was
reshaped (slice placement run S4, 113.2 x 170.6 um) the top floorplan gives a die of
493.0 x 379.1 um (1.300:1) with 10 um channels, an 18.6 um band, edge channels of 11.1 um
(north) and 8.1 um (south), the keep-out centred at (123.3, 252.8) um against the ideal
(123.2, 252.7) um, and a top logic region of 315.5 x 17.6 um at 56.0%.

T2 missed setup by 69.9 ps at SS. The three failing endpoint groups are all pixel links whose
pins are at the opposite die edge from their slice::

    -69.9  pxo_ready[0] -> u_slice_0
    -50.6  pxi_valid[3] -> u_slice_3
    -25.9  pxi_sol[3]   -> u_slice_3

Each such net is one buffer driving about 450 um of wire (229 ps, 205 ps of slew at the slice
pin), and the slice model asks for 195 ps of setup at pxo_ready. T3 added a maximum wire length
of 80 um to repair_design, which changed nothing on these nets (-75.5 ps). Repeaters along the
edge channels, placed by script, are the next step, together with a port register on pxo_ready
inside the slice.

==================  ===============  ===============  ===============
Figure              T1 (stand-in)    T2               T3
==================  ===============  ===============  ===============
Die                 458.1 x 352.4    493.0 x 379.1    493.0 x 379.1
Setup WNS at SS     -211.8 ps        -69.9 ps         -75.5 ps
Setup TNS at SS     -3.42 ns         -0.16 ns         -0.26 ns
Hold WNS at SS      8.2 ps           50.1 ps          50.1 ps
Setup WNS at FF     132.6 ps         40.3 ps          34.8 ps
Hold WNS at FF      0.5 ps           21.0 ps          21.0 ps
Top cells           22,343           21,876           21,876
==================  ===============  ===============  ===============

Timing is with ideal clocks and placement parasitics. Paths inside the slices are not in these
figures: the top sees each slice through its timing model. Flat timing across both levels has not
been run.

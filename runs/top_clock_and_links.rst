========================
Top clock tree and links
========================

Runs T4 to T6 take dcr_top past placement: pixel link repeaters (`3_1_links`), scan stitching
(`3_2_stitch`) and the clock tree (`4_cts`). T4 and T5 were trials on slice views taken from the
slice's clock tree stage (mean register arrival 229.6 ps behind the clock pin, placement
parasitics). T6 is built on the routed slice's views (186.7 ps at SS, 118.0 ps at FF, extracted
parasitics). Slack is at SS with placement parasitics and propagated clocks.

T4: the stock tree for the slice pins
=====================================

The first top tree split core_clk into a net for the eight slice clock pins and a net for the top's
registers, built both with the tree builder, and put a chain of buffers ahead of the earlier root
until the slices' registers and the top's met at the mean (8 buffers, gap -2.1 ps). Setup missed
by 101.4 ps after repair, on the pixel links::

    pxi_ready[3] (output)            -101.37
    pxo_data[135] (output)            -90.75
    u_slice_1/pxo_ready (dcr_slice)   -84.56

Two causes showed in the paths. The tree builder had given the eight slice pins arrivals from
265 ps (early) to 389 ps (late), so one slice's registers ran up to about 100 ps apart from
another's. And the links had long unbuffered segments, such as 239 ps on one net from slice 0 to
the east pins with a slew of 512 ps: the placer's repeaters landed over the slices and were
legalized far from the line, and 43 pins were still over the slew limit.

T5: links repeated by script, a laid trunk
==========================================

Each pixel link runs from its pins at the die's west or east edge to the slice's far edge, which
faces the same edge channel. The link stage strips the placer's repeaters from the 560 link nets
and puts BUFx12f repeaters every 60 um along the middle of the channel (1,690 buffers). The slice
clock pins now hang on a trunk laid by script: down the middle channel to the centre of the band,
then mirrored branches along the band to one buffer a column, which drives the column's north and
south slices.

=======================================  ===============  ===============
Figure                                   T4               T5
=======================================  ===============  ===============
Placed setup WNS, ideal clocks           -43.4 ps         -8.6 ps
Slice pin arrival (mean)                 325.1 ps         360.3 ps
Delay buffers ahead of the registers      8                13
Setup WNS after the tree's repair        -101.4 ps        -53.7 ps
Hold WNS at FF after repair              10.0 ps          9.9 ps
=======================================  ===============  ===============

The laid trunk takes about 45 ps a stage, so the slice pins arrive at about 360 ps and the top's
registers are delayed to meet the slices' registers at about 600 ps. The 5% derates on that
latency are not credited back across the two branches, which costs the pixel links about 50 ps.
A shorter trunk (the clock pins at the middle of the north edge are 190 um from the band) or a
later split would give some of it back.

T6: on the routed slice
=======================

T6 repeats T5 on the routed slice's views. The placed top met -12.1 ps with ideal clocks after the
link stage. The balance took 11 delay buffers (gap 13.4 ps, slices' registers at 593.3 ps and the
top's at 579.9 ps), and setup after the tree's repair was -100.8 ps, now on the scan outputs in
func mode::

    scan_out[4] (output)   -100.83
    scan_out[20] (output)   -94.22

The slice chains leave each slice at its band edge and reach the top's scan pins at the south
edge through the channels, about 200 um from a north slice, with the locked budget of half the
period in func and mbist. Apart from the 54 scan outputs, the worst endpoints were in the kernel
selector (-41.3 ps) and on the pixel links (-33.1 ps at u_slice_0/pxo_ready, -33.0 ps at
pxo_data[0]). The scan outputs need the link treatment, or a retiming flop near the pins.

T6 global route
===============

The global route of T6 (`5_1_grt`) passed pin access (3,052 access points on the slice pins, none
missing) and then spent more than 1.5 hours in the router's extra iterations to remove overflow,
26 of 50 at the last line of its log, on one thread. It had not finished when this record was
written, so the top has no routed database yet. The likely cause is the floorplan: the slices
block M1 to M6 over their whole area and M8 carries only power, so every horizontal wire of the
top logic must run in the 18.4 um band or the edge channels, beside the 560 repeated link nets in
the channels. The congestion map of this run has not been read. The next step is to read it at
an allowed-congestion global route, and to weigh a taller band against moving link and scan
wiring onto M7 over the slices.

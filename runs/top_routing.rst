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

The top keeps a tenth of every layer free, stops the overflow rounds after 20, and carries the
rest into detailed routing, which is stopped after 20 rounds. This gives a layout in bounded time
with the overflow listed, not a clean route. A clean route needs more horizontal room for the top
logic: a taller band, or a region shape that reaches into the vertical channels, as the trial
above suggests.

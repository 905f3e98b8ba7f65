===============
Slice synthesis
===============

Run S1 is the first synthesis of dcr_slice at TAPS = 8 (`make synth-slice`, ORFS with
SYNTH_HIERARCHICAL = 1, the slang front end, CORNER = WC, LVT RVT SLVT, an empty adder map and
SYNTH_ARGS = -noabc, DFFHQx4 kept out so that every flop has a scan twin).

Result
======

The synthesis report gives these counts:

============================  ==========  =========
Figure                        Planned     Measured
============================  ==========  =========
Cells (buffers included)      26,000      44,947
Cells without buffers                     42,482
Flops                                     4,039
Standard-cell area                        5,474 um2
Line banks and tables         9 and 1     9 and 1
============================  ==========  =========

The top's own logic, synthesized in the same way with the slices as black boxes, gives 22,343
cells (20,447 without buffers) against the planned 14,000. The block then holds about
8 x 44,947 + 22,343 = 382,000 cells against the planned 222,000, and 80 macros as planned.

Diagnosis
=========

The multiplier array is most of the slice. A quick flat synthesis of the RTL alone showed about
17,300 of 34,800 cells in the sixteen 16 x 12 multipliers and their two pipeline stages, and each
tap adds about 3,100 cells. The flow's -noabc mapping, which the multipliers need to meet 889 ps
at SS, builds larger adders than ABC would.

Decision
========

TAPS stays at 8. At TAPS = 6 the slice would come near the planned cell count, but the block
would lose 16 of its 80 macros (20%), and at TAPS = 7 both counts would still be off by about 10%.
The planned sizes are estimates that the first synthesis corrects: the slice is about 45,000 cells
and the top about 22,000. Both stay within the specification's ceilings (52,000 and 28,000).
The larger slice changes the floorplan (see the slice placement record).

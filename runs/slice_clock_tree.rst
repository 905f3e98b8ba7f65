=================
Slice clock tree
=================

Runs S5 and S6 take the placed slice through scan stitching (`3_1_stitch`), the clock tree
(`4_cts`) and global routing (`5_1_grt`). Both read the slice constraints with scan_en free
(DCR_LAYOUT_FLOW), so that timing repair also sees the shift paths through SI and fixes their
hold. Slack is at SS for setup and at FF for hold, with placement parasitics at the tree and
global-route parasitics after it. The macros are the abstract SRAM models, so every figure is
an estimate.

S5: the clock gates' own tree
=============================

The first tree had a mean register arrival of 357.5 ps at SS, and setup missed by 86.2 ps after
repair, again on pxo_ready. The tree builder had put the eleven SRAM clock gates on a macro tree
of their own, clocked at 110 to 160 ps, and then delayed the register tree by four BUFx12 stages
(about 110 ps) ahead of its root::

    ^ core_clk (in)                                       33.3
    ^ delaybuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)          75.8
    ^ delaybuf_3_core_clk/Y (BUFx12_ASAP7_75t_L)         158.6
    ^ clkbuf_leaf_26_core_clk_regs/Y (BUFx8_ASAP7_75t_L) 379.5

A long tree costs the port paths twice. The port budgets count from the mean arrival, and the
5% derate on that latency is not credited back between the reference register and the capturing
one (380 ps late against 336.5 ps early on the worst path).

The clock gates are now taken off the clock net before the tree is built, and each is hung on the
leaf net of the register nearest to it afterwards (flow/scripts/clock_gates.tcl). The SRAM clocks
then arrive one gate delay after the registers around them.

S6: prepared FIFO states and gates on the leaves
================================================

S6 also carries an RTL change in the output FIFO. Each head register, the read pointer and the
count now have their next value prepared for both values of pxo_ready, which only selects
between them. Placed setup went from -45.3 ps (TNS -1.60 ns, run S4) to -35.7 ps
(TNS -0.08 ns).

=====================================  ===============  ===============
Figure                                 S5               S6
=====================================  ===============  ===============
Mean register arrival, SS / FF         357.5 ps / n/a   232.8 / 138.6 ps
Setup WNS after the tree's repair      -86.2 ps         -37.5 ps
Setup TNS after the tree's repair      -3.33 ns         -1.16 ns
Hold WNS at FF after repair            -8.9 ps          -2.7 ps
Hold buffers                           779              2,994
=====================================  ===============  ===============

The hold buffers went up because the SRAMs are now clocked after their writers. Counted at the
tree, 859 single-load buffers stand in front of SRAM input pins, 348 in front of D pins and 273 in
front of SI pins. Cell area grew from 12,557 to 12,886 um2 of the row area (2.6%).

At global route (S6, 5_1_grt) no layer overflows (M2 40%, M3 51%, M4 to M6 below 20%). Setup read
-109.6 ps on the global-route parasitics before repair and -50.7 ps (TNS -2.01 ns) after it,
with hold at +7.8 ps. The worst paths after repair were in the multiplier's partial products
and, again, pxo_ready into the FIFO head. The repair swapped 1,037 cells to a faster flavour,
which took SLVT from 25.4% of the cells at the tree to 27.2%. Run S6's routed stages and the
SLVT recovery that follows them are recorded in Slice routing.

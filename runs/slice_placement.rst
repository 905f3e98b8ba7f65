===============
Slice placement
===============

Runs S2 to S4 take dcr_slice from the synthesized netlist through scan flop swap, floorplan, macro
and pin placement, tapcells, power grid and timing-driven placement (`make place-slice`). Each
run passed the placement checks (no unmatched constraint, no unconstrained endpoint, legal
placement, macros legal and apart, no unconnected supply pin, grid clean for VDD and VSS, every
cell within 30 um of a tap) and the floorplan check (`make check-floorplan-slice`).

S2: the output FIFO's ready
===========================

The first placed slice missed setup by 87.5 ps at SS, with 545 failing endpoints, and every one of
the worst paths started at pxo_ready::

    -87.5   930.4   8  pxo_ready -> u_fifo/store[0][17]$_DFFE_PP_/D
    -80.1   922.8   7  pxo_ready -> u_fifo/store[9][0]$_DFFE_PP_/D

The output link's ready has three quarters of the period outside the slice, which leaves about
195 ps inside. The FIFO wrote a new entry straight into its head register when the store was
empty, so pxo_ready reached the write enables of all fifteen store entries. Every entry now passes
through a sixteen-entry store, and the read credits still hold sixteen entries in all.

S3: the read multiplexer
========================

S3 missed by 58.9 ps, again only from pxo_ready::

    -58.9   901.3   7  pxo_ready -> u_fifo/pxo_data[31]$_DFFE_PP_/D

Synthesis had folded the head enable into the sixteen-way read multiplexer (an OR5 and an OA211
after the enable). The read is now a kept net, and the next count and fill flag are prepared ahead
of pxo_ready, which only selects between them. The worst path that does not start at pxo_ready was
-4.8 ps (crossbar into the first multiplier stage, 23 levels).

S4: the slice outline
=====================

With 44,947 cells the slice grew to 102.4 x 188.7 um at 54%, against the planned 103 x 156 um.
The top then could not keep the die at 1.3:1 with channels of at most 12 um: every channel width
from 8 to 12 um left the band a negative height (-20 to -12 um). The floorplan script now widens
the slice in steps of ten sites until four slices and their channels are at least 1.3 times two
slices, the band and the edge channels (4 w >= 2.6 h + 8 um), and it places the notch at h/3 - 1.5 um
above the band edge, where the keep-out falls a third down the die.

======================  ====================  ====================  ====================
Figure                  S2                    S3                    S4
======================  ====================  ====================  ====================
Outline                 102.4 x 188.7 um      102.4 x 188.7 um      113.2 x 170.6 um
Notch (above band)      23.0 to 78.0 um       23.0 to 78.0 um       27.8 to 82.9 um
Setup WNS at SS         -87.5 ps              -58.9 ps              -45.3 ps
Setup TNS at SS         -37.4 ns              -2.17 ns              -1.60 ns
Hold WNS at FF          -18.4 ps              -18.6 ps              -18.5 ps
Utilization             55.3%                 55.2%                 55.1%
SLVT share              25.9%                 26.5%                 25.8%
======================  ====================  ====================  ====================

S4 is 5.1% of the period short. Its worst paths still run from pxo_ready into the head register
(6 levels)::

    -45.3   887.7   6  pxo_ready -> u_fifo/pxo_data[25]$_DFFE_PP_/D

Open after S4
=============

- The SLVT share of 25.8% is over the limit of 25%. A swap of SLVT cells with positive slack to
  LVT after repair has not been written yet.
- Hold is not repaired (ideal clocks). The clock tree, with the SRAM clock pins moved onto the
  register tree, comes next.
- pxo_ready is used in the cycle it arrives, because a registered ready would halve the output
  rate. A port register on it needs a second output register and a change of the interface
  timing, which has not been made.

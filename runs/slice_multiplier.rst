================
Slice multiplier
================

Run M1 places dcr_slice with the multiplier array and the adder tree of ef2a827, which register
their results in carry-save form (`make place-slice OPENROAD_THREADS=4`, from synthesis on). The
interface, the two multiplier stages and the two adder tree stages are as before, and every
product and sum is the same.

Cause
=====

Sign-off run SL3 missed setup on 52 endpoints. Seven of them were first-stage registers of the
multiplier, all in tap 3, read from `6_final.odb` with `6_final.spef` at SS::

    -31.9  25  u_coef/coef[37]$_DFFE_PP_/QN -> u_mult/part_high[166]$_DFF_P_/D
    -27.7  25  u_coef/coef[40]$_DFFE_PP_/QN -> u_mult/part_high[144]$_DFF_P_/D
    -17.0  24  u_coef/coef[37]$_DFFE_PP_/QN -> u_mult/part_high[165]$_DFF_P_/D
    -14.5  25  u_coef/coef[37]$_DFFE_PP_/QN -> u_mult/part_low[165]$_DFF_P_/D

The first stage formed each 16 x 12 product as two 8 x 12 products and resolved both of them,
so partial product generation, compression and a 21-bit carry chain shared one cycle. The worst
path spends about 80 ps in the coefficient bit's fanout buffers (INVx3, BUFx12f, BUFx16f), then
passes an AND2, four XOR levels of compression and 18 levels of carry logic (AO, OA and MAJ
cells), all SLVT. The second stage only added the two halves, yet it was no shorter. ABC maps
each module for the delay of its longest path and recovers area on every shorter one, so the
20-bit add became a ripple of eleven MAJx2 cells (+11.0 ps). The adder tree's first stage, four products and a 32-bit
carry chain, had +9.9 ps.

Change
======

The first multiplier stage now compresses the twelve coefficient rows of each product, and a
constant row for the sign bit, to a sum and a carry word in five levels of 3:2 compressors, and
registers both words. The second stage adds them. The adder tree likewise compresses all eight
products of a pixel to a sum and a carry word in its first stage and adds them in its second.
The multiplier holds 144 more flops (1,264), since both words are 28 bits wide, and the adder tree
two fewer.

=================================  ==================  ==================
Figure (SS, placement parasitics)  S4                  M1
=================================  ==================  ==================
Setup WNS, TNS                     -45.3 ps, -1.60 ns  +0.1 ps, 0
Multiplier stage 1, worst slack    n/a                 +192.0 ps
Multiplier stage 2, worst slack    n/a                 +310.8 ps
Adder tree stage 1, stage 2        n/a                 +199.6 ps, +312.9 ps
Placed cells, cell area            46,154, 5,866 um2   39,339, 5,330 um2
Utilization                        55.1%               53.3%
SLVT share                         25.8%               34.9%
=================================  ==================  ==================

The S4 record lists only the paths from pxo_ready, so its stage figures are left empty. The worst multiplier paths of M1 have 10 to 14 levels. The worst path of M1 still runs
from pxo_ready into the output FIFO (5 levels, +0.1 ps), which the change of the pixel ports
replaces.

Checks
======

`tests/mult_equiv/run_mult_equiv.sh` builds a Verilator bench that compares both modules, cycle by
cycle, with their previous versions (in the same folder) and with the arithmetic product. You can
pass other RTL files as its two arguments. It applies 12 corner vectors (pixels 0, 0xffff and
0x8000, coefficients -2048, 2047 and -1, extreme adder terms), then 2^24 vectors that give each of
the 2^28 pixel and coefficient pairs to exactly one of the sixteen lanes, with random adder terms::

    EQUIV PASS: 16777231 vectors of 16 products and 2 sums, 16777216 sweep vectors

With the majority term `first & third` dropped from the multiplier's compressor, or the same term
from the adder tree's, the bench stops with EQUIV FAIL after 20 mismatches, from the first and the
second corner vector on. Yosys (`equiv_simple -seq 2`, `equiv_induct -seq 2`) proves the
modules of ef2a827 equal to those of 2981caf, which the first synthesis used. The top testbench
(`signoff run signoff/dcr_top.toml --only design,bench -j 2`) passed 14 and 16 items, and its
twelve runs took 14.4 s together. The RTL of 2981caf had made them take 101 s.

Open
====

- The SLVT share at placement is 34.9%, because ABC picked more SLVT cells in the multiplier. Of
  the 13,725 SLVT cells, 13,401 have more than 80 ps of setup slack at placement, so the recovery
  stage should bring the share well under 25%. This is an estimate on placement parasitics and has
  not been checked on a routed layout.
- Clock tree, routing and sign-off have not been run on M1.
- The slice's coverage, mutants and gatesim checks have not been run on the new RTL. The adder
  tree was only elaborated at TAPS = 6 and 10 (`make elab-taps`), not simulated.

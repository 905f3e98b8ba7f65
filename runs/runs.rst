====
Runs
====

Every run below was made on this checkout's flow with 8 threads (slice) or 6 threads (top, 8 from T7, 4 in the T8p and T11e trials, 3 in the
T9b and T9r variants of T9's global route, 12 in the T9pad trial; T19 ran 6 up to its
detailed route and 12 from its extraction on, T19e's and T19g's final stages 8, T20 6 up to its ECO stage and 8 in its final stage, T21 and T22 8, T23 4 and T24 6, the seventh pass's ECO stages 8 and its variants 4, the eighth pass's ECO stages 4 and its routes 12 to 14, T27 and T28 8), at
the slow corner SS (0.63 V, 100 C) for setup and the fast corner FF for hold (the hold column).
Placement runs use ideal clocks and placement parasitics, and hold is not repaired before the
clock tree, so their hold figures are for information. Clock tree runs use propagated clocks and
placement parasitics, global route runs the global routes' parasitics, and routed runs extracted
parasitics. SL runs are full `signoff run` passes, with the sign-off tool's own extraction.
The T9b, T9r and T9pad trials ran changed copies of the flow's scripts, as their record describes.
Macro timing rests on the abstract SRAM models, so every slack here is an estimate.

=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================
Run    Level       Stage        Setup WNS    Setup TNS    Hold WNS   Overflow  DRC    Cell area          Record
=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================
S1     dcr_slice   synthesis    n/a          n/a          n/a        n/a       n/a    5,474 um2          Slice synthesis
S2     dcr_slice   placement    -87.5 ps     -37.4 ns     -18.4 ps   n/a       n/a    5,871 um2, 55.3%   Slice placement
S3     dcr_slice   placement    -58.9 ps     -2.17 ns     -18.6 ps   n/a       n/a    5,895 um2, 55.2%   Slice placement
S4     dcr_slice   placement    -45.3 ps     -1.60 ns     -18.5 ps   n/a       n/a    5,866 um2, 55.1%   Slice placement
T1     dcr_top     placement    -211.8 ps    -3.42 ns     0.5 ps     n/a       n/a    3,148 um2, 55.8%   Top placement
T2     dcr_top     placement    -69.9 ps     -0.16 ns     21.0 ps    n/a       n/a    3,100 um2, 56.0%   Top placement
T3     dcr_top     placement    -75.5 ps     -0.26 ns     21.0 ps    n/a       n/a    3,100 um2, 56.0%   Top placement
S5     dcr_slice   clock tree   -86.2 ps     -3.33 ns     -8.9 ps    n/a       n/a    n/a                Slice clock tree
S6     dcr_slice   placement    -35.7 ps     -0.08 ns     -18.4 ps   n/a       n/a    12,557 um2 rows    Slice clock tree
S6     dcr_slice   clock tree   -37.5 ps     -1.16 ns     -2.7 ps    n/a       n/a    12,886 um2 rows    Slice clock tree
S6     dcr_slice   global rte   -50.7 ps     -2.01 ns     7.8 ps     0         n/a    n/a                Slice clock tree
S6     dcr_slice   routed       -36.4 ps     -1.40 ns     1.9 ps     0         0      6,218 um2          Slice routing
SL1    dcr_slice   sign-off     -36.4 ps     -1.39 ns     2.8 ps     0         13488  6,218 um2          Slice routing
SL2    dcr_slice   sign-off     -36.4 ps     -1.39 ns     2.8 ps     0         0      6,218 um2          Slice routing
T4     dcr_top     clock tree   -101.4 ps    -4.03 ns     10.0 ps    n/a       n/a    n/a                Top clock tree and links
T5     dcr_top     clock tree   -53.7 ps     -0.89 ns     9.9 ps     n/a       n/a    n/a                Top clock tree and links
T6     dcr_top     placement    -44.4 ps     -0.09 ns     49.5 ps    n/a       n/a    n/a                Top clock tree and links
T6     dcr_top     clock tree   -100.8 ps    -2.79 ns     10.0 ps    n/a       n/a    n/a                Top clock tree and links
T6     dcr_top     global rte   n/a          n/a          n/a        64,078    n/a    n/a                Top routing (2 rounds)
S7     dcr_slice   ECO routed   -45.4 ps     -1.56 ns     5.3 ps     0         0      n/a                Slice routing
SL3    dcr_slice   sign-off     -45.2 ps     -1.55 ns     6.0 ps     0         0      6,222 um2          Slice routing
T7     dcr_top     placement    -53.7 ps     -0.08 ns     49.7 ps    n/a       n/a    n/a                Top routing
T7     dcr_top     clock tree   -51.4 ps     -0.42 ns     9.7 ps     n/a       n/a    n/a                Top routing
T7     dcr_top     global rte   -225.9 ps    -16.06 ns    -29.7 ps   2,841     n/a    n/a                Top routing
T7     dcr_top     routed       -258.6 ps    -100.3 ns    -39.3 ps   2,841     32670  n/a                Top routing
TL1    dcr_top     sign-off     -258.6 ps    -96.4 ns     -39.3 ps   2,841     n/a    3,899 um2          Top routing
T8     dcr_top     placement    -20.0 ps     -0.05 ns     50.0 ps    n/a       n/a    n/a                Top routing (floorplan change)
T8     dcr_top     clock tree   -74.9 ps     -0.21 ns     9.8 ps     n/a       n/a    n/a                Top routing (floorplan change)
T8     dcr_top     global rte   -175.3 ps    -10.30 ns    -7.8 ps    595       n/a    n/a                Top routing (floorplan change)
T8p    dcr_top     clock tree   -70.1 ps     -0.19 ns     10.1 ps    n/a       n/a    n/a                Top routing (run T8, pin trial)
T8p    dcr_top     global rte   -130.2 ps    -17.06 ns    -0.8 ps    396       n/a    n/a                Top routing (run T8, pin trial)
T9     dcr_top     placement    -29.5 ps     -0.05 ns     49.9 ps    n/a       n/a    n/a                Top routing (run T9)
T9     dcr_top     clock tree   -70.1 ps     -0.19 ns     10.0 ps    n/a       n/a    n/a                Top routing (run T9)
T9     dcr_top     global rte   -108.2 ps    -9.25 ns     -5.5 ps    0         n/a    n/a                Top routing (run T9)
T9b    dcr_top     global rte   -123.2 ps    -12.20 ns    -7.5 ps    7         n/a    n/a                Top routing (run T9, variants)
T9r    dcr_top     global rte   -121.8 ps    -1.98 ns     8.1 ps     0         n/a    n/a                Top routing (run T9, variants)
T9     dcr_top     routing      n/a          n/a          n/a        0         1246   n/a                Top routing (run T9, stopped after round 9)
T9pad  dcr_top     global rte   -105.4 ps    -7.79 ns     -3.5 ps    0         n/a    n/a                Top routing (junction trials)
T9pad  dcr_top     routing      n/a          n/a          n/a        0         11242  n/a                Top routing (junction trials, round 1)
T10    dcr_top     placement    -118.0 ps    -0.85 ns     50.5 ps    n/a       n/a    n/a                Top routing (junction row cut)
T10    dcr_top     clock tree   -80.7 ps     -0.74 ns     9.6 ps     n/a       n/a    n/a                Top routing (junction row cut)
T10    dcr_top     global rte   -154.4 ps    -24.72 ns    -13.6 ps   14,229    n/a    n/a                Top routing (junction row cut)
T11    dcr_top     placement    -8.5 ps      -0.01 ns     48.9 ps    n/a       n/a    n/a                Top routing (run T11)
T11    dcr_top     clock tree   -86.9 ps     -0.30 ns     9.9 ps     n/a       n/a    n/a                Top routing (run T11)
T11    dcr_top     global rte   -97.6 ps     -6.43 ns     -4.4 ps    0         n/a    n/a                Top routing (run T11)
T11    dcr_top     routed       -106.1 ps    -13.15 ns    -4.8 ps    0         2287   n/a                Top routing (run T11, 6 rounds)
T11    dcr_top     ECO routed   -132.6 ps    -3.80 ns     1.0 ps     0         2175   n/a                Top routing (run T11, ECO)
TL2    dcr_top     sign-off     -132.6 ps    -2.68 ns     3.3 ps     0         2142   3,876 um2          Top routing (ECO and final stage of T11)
T11e   dcr_top     placement    -26.0 ps     -0.09 ns     50.7 ps    n/a       n/a    n/a                Top flow for the second pass
T11e   dcr_top     clock tree   -87.0 ps     -0.34 ns     10.0 ps    n/a       n/a    n/a                Top flow for the second pass
S8h    dcr_slice   placement    -23.1 ps     -0.08 ns     -18.5 ps   n/a       n/a    n/a                Top flow for the second pass
S8h    dcr_slice   clock tree   -33.9 ps     -0.71 ns     -0.4 ps    n/a       n/a    n/a                Top flow for the second pass
S8     dcr_slice   clock tree   -20.2 ps     -0.05 ns     -3.5 ps    n/a       n/a    n/a                Second-pass layouts (stopped in route)
S9     dcr_slice   placement    -12.9 ps     -0.02 ns     -18.4 ps   n/a       n/a    n/a                Second-pass layouts
S9     dcr_slice   clock tree   -12.6 ps     -0.06 ns     1.7 ps     n/a       n/a    n/a                Second-pass layouts
S9     dcr_slice   global rte   -7.1 ps      -0.02 ns     -8.6 ps    0         n/a    n/a                Second-pass layouts
S9     dcr_slice   ECO routed   5.5 ps       0.00 ns      -4.0 ps    0         2      n/a                Second-pass layouts
T12    dcr_top     placement    -0.4 ps      -0.00 ns     48.4 ps    n/a       n/a    3,956 um2 region   Second-pass layouts
T12a   dcr_top     clock tree   -359.0 ps    -158.96 ns   9.4 ps     n/a       n/a    n/a                Second-pass layouts (first tree)
T12a   dcr_top     global rte   -388.8 ps    -160.09 ns   -394.4 ps  13,648    n/a    n/a                Second-pass layouts (first tree)
T12    dcr_top     clock tree   -97.2 ps     -8.36 ns     -67.5 ps   n/a       n/a    n/a                Second-pass layouts
T12    dcr_top     global rte   -240.5 ps    -44.47 ns    -20.5 ps   20,287    n/a    n/a                Second-pass layouts (stopped)
T13a   dcr_top     clock tree   -28.2 ps     -0.16 ns     -62.1 ps   n/a       n/a    n/a                Top flow for the second pass (T13)
T13a   dcr_top     global rte   -283.2 ps    -16.1 ns     -19.4 ps   5,425     n/a    n/a                Top flow for the second pass (T13)
T13    dcr_top     clock tree   -13.4 ps     -0.02 ns     -64.1 ps   n/a       n/a    n/a                Top flow for the second pass (T13)
T13    dcr_top     global rte   -157.2 ps    -13.7 ns     -13.0 ps   2,242     n/a    n/a                Top flow for the second pass (T13)
S10    dcr_slice   placement    -4.0 ps      -0.01 ns     -18.2 ps   n/a       n/a    n/a                Third pass
S10    dcr_slice   clock tree   -2.4 ps      -0.01 ns     9.4 ps     n/a       n/a    n/a                Third pass
S10    dcr_slice   global rte   -6.0 ps      -0.01 ns     5.5 ps     0         n/a    n/a                Third pass
S10a   dcr_slice   ECO routed   3.4 ps       0.00 ns      7.0 ps     0         1      n/a                Third pass (first ECO)
T14    dcr_top     clock tree   -15.6 ps     -0.04 ns     1.2 ps     n/a       n/a    n/a                Third pass
T14    dcr_top     global rte   -125.3 ps    -1.10 ns     -20.7 ps   2,069     n/a    n/a                Third pass
T15    dcr_top     clock tree   -7.0 ps      -0.01 ns     4.5 ps     n/a       n/a    n/a                Third pass
T15    dcr_top     global rte   -88.8 ps     -1.38 ns     -7.5 ps    1,459     n/a    n/a                Third pass
T16    dcr_top     clock tree   -5.1 ps      -0.01 ns     3.9 ps     n/a       n/a    n/a                Third pass
T16    dcr_top     global rte   -511.8 ps    -3.05 ns     -11.0 ps   0         n/a    n/a                Third pass
T17    dcr_top     clock tree   0.2 ps       0.00 ns      8.0 ps     n/a       n/a    n/a                Third pass
T17    dcr_top     global rte   -80.6 ps     -2.15 ns     -4.5 ps    0         n/a    n/a                Third pass
S10    dcr_slice   ECO routed   3.4 ps       0.00 ns      7.0 ps     0         0      n/a                Third pass
SL6    dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Third pass
T17    dcr_top     routed       -146.5 ps    -19.99 ns    -13.7 ps   0         1      n/a                Third pass (before the ECO)
SL7    dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Third pass (SIGNOFF PASS)
T17    dcr_top     ECO final    -17.5 ps     -0.31 ns     5.3 ps     0         0      n/a                Third pass
TL3a   dcr_top     sign-off     -16.8 ps     -0.29 ns     -356.0 ps  0         0      5,129 um2          Third pass (hold in shift)
TL3u   dcr_top     sign-off     -16.8 ps     -0.29 ns     6.3 ps     n/a       n/a    n/a                Third pass (timing, reset hold cut)
TL3v   dcr_top     sign-off     -16.8 ps     -0.29 ns     6.3 ps     n/a       n/a    n/a                Third pass (timing, shift exceptions)
TL3d   dcr_top     sign-off     n/a          n/a          n/a        n/a       0      n/a                Third pass (drc and lvs pass)
TF18   dcr_top     function     n/a          n/a          n/a        n/a       n/a    n/a                Fourth pass (bench, coverage, mutants pass)
SLR1   dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Fourth pass (--release, SIGNOFF PASS)
T18    dcr_top     clock tree   0.2 ps       0.00 ns      10.0 ps    n/a       n/a    n/a                Fourth pass
T18    dcr_top     global rte   -352.0 ps    -6.46 ns     -3.5 ps    0         n/a    n/a                Fourth pass
T18    dcr_top     GRT repair   -116.1 ps    -0.84 ns     -3.5 ps    0         n/a    n/a                Fourth pass (repair on global routes)
T18    dcr_top     routed       n/a          n/a          n/a        0         60     n/a                Fourth pass (overwritten before its ECO)
T19    dcr_top     global rte   -77.5 ps     -2.62 ns     -11.0 ps   0         n/a    n/a                Fourth pass
T19    dcr_top     GRT repair   -2.8 ps      -0.01 ns     -11.1 ps   0         n/a    n/a                Fourth pass (repair on global routes)
T19    dcr_top     routed       -74.0 ps     -4.31 ns     -15.6 ps   0         404    n/a                Fourth pass (before the ECO)
T19    dcr_top     ECO routed   n/a          n/a          n/a        0         3      n/a                Fourth pass (ECO stage, fourth run)
T19    dcr_top     final        -16.5 ps     -0.04 ns     7.5 ps     0         3      n/a                Fourth pass
TL4    dcr_top     sign-off     -16.5 ps     -0.04 ns     8.4 ps     0         3      5,124 um2          Fourth pass (--record on T19)
T19e   dcr_top     final        -49.8 ps     -0.08 ns     6.9 ps     0         0      n/a                Fourth pass (last ECO in the final stage)
TL5    dcr_top     sign-off     -49.8 ps     -0.08 ns     7.5 ps     0         0      5,136 um2          Fourth pass (T19e, all but the function group)
T19f   dcr_top     ECO routed   -539.0 ps    -2.56 ns     2.4 ps     0         0      n/a                Fourth pass (last ECO of fd7aecd, tightened budgets; unfinished)
T19g   dcr_top     ECO routed   -561.3 ps    -3.15 ns     7.6 ps     0         0      n/a                Fourth pass (last ECO of c86d567, first route, tightened budgets)
T19g   dcr_top     final        -0.6 ps      -0.00 ns     6.5 ps     0         0      n/a                Fourth pass (after the second pass)
T19g   dcr_top     speed        2.2 ps       0.00 ns      6.5 ps     0         0      n/a                Fourth pass (speed.tcl of 0fd137e, 6 cells swapped)
TL6    dcr_top     sign-off     2.3 ps       0.00 ns      7.5 ps     0         0      5,139 um2          Fourth pass (--record on T19g, SIGNOFF PASS)
TLR1   dcr_top     sign-off     2.3 ps       0.00 ns      7.5 ps     0         0      5,139 um2          Fourth pass (--release on T19g, SIGNOFF PASS)
T20    dcr_top     placement    0.8 ps       0.00 ns      48.6 ps    n/a       n/a    n/a                Fourth pass (motion pins spread, flow margins)
T20    dcr_top     clock tree   -32.0 ps     -0.73 ns     10.0 ps    n/a       n/a    n/a                Fourth pass (flow margins)
T20    dcr_top     global rte   -62.5 ps     -3.99 ns     -4.1 ps    0         n/a    n/a                Fourth pass (flow margins)
T20    dcr_top     GRT repair   -36.7 ps     -0.14 ns     -16.0 ps   0         n/a    n/a                Fourth pass (flow margins, link repeaters held)
T20    dcr_top     routed       -71.9 ps     -2.96 ns     -16.1 ps   0         74     n/a                Fourth pass (flow margins, before the ECO)
T20    dcr_top     ECO routed   -141.5 ps    -0.58 ns     7.1 ps     0         3      n/a                Fourth pass (flow margins, final stage's extraction)
T20    dcr_top     final        5.2 ps       0.00 ns      6.3 ps     0         2      n/a                Fourth pass (final stage of a162525 with speed.tcl, sign-off budgets)
TL7    dcr_top     sign-off     5.2 ps       0.00 ns      8.7 ps     0         2      5,113 um2          Fourth pass (--record on T20, SIGNOFF FAIL on routing)
T21    dcr_top     placement    0.7 ps       0.00 ns      49.6 ps    n/a       n/a    n/a                Fourth pass (DR-35 RTL, DR-36 margin, DR-37 wire buffers kept)
T21    dcr_top     clock tree   -60.1 ps     -0.67 ns     10.0 ps    n/a       n/a    n/a                Fourth pass (flow margins)
T21    dcr_top     global rte   -51.0 ps     -2.41 ns     -6.7 ps    0         n/a    n/a                Fourth pass (flow margins)
T21    dcr_top     GRT repair   -31.3 ps     -0.12 ns     -6.7 ps    0         n/a    n/a                Fourth pass (flow margins, link repeaters held)
T21    dcr_top     routed       -70.2 ps     -4.35 ns     -13.6 ps   0         39     n/a                Fourth pass (flow margins, before the ECO)
T21    dcr_top     ECO          -70.2 ps     -0.53 ns     3.8 ps     0         3      n/a                Fourth pass (flow margins, ECO repair on the extraction; 3 markers after its route)
T21    dcr_top     final rep.   -92.3 ps     -1.38 ns     8.0 ps     0         2      n/a                Fourth pass (final stage of 7c4aa7a, its margins; 2 markers after its second route, 3 after the mend's first round; unfinished at the stop)
SL8    dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Fourth pass (--record on S10 with T21's RTL, SIGNOFF PASS; lock not applicable in its worktree)
S11    dcr_slice   placement    -4.0 ps      -0.01 ns     -18.2 ps   n/a       n/a    n/a                Fifth pass (S10's flow rerun from empty)
S11    dcr_slice   clock tree   -2.4 ps      -0.01 ns     9.4 ps     n/a       n/a    n/a                Fifth pass
S11    dcr_slice   global rte   -6.0 ps      -0.01 ns     5.6 ps     0         n/a    n/a                Fifth pass
S11    dcr_slice   ECO routed   -2.3 ps      -0.00 ns     8.1 ps     0         1      n/a                Fifth pass (ECO repair; 1 marker after its route, 0 after the final stage)
S11    dcr_slice   final        4.0 ps       0.00 ns      7.4 ps     0         0      n/a                Fifth pass (final stage's extraction)
SLP1   dcr_slice   power, ir    n/a          n/a          n/a        n/a       n/a    n/a                Fifth pass (--only power,ir on S11 before the macro power)
SL9    dcr_slice   sign-off     3.2 ps       0.00 ns      8.6 ps     0         0      5,750 um2          Fifth pass (--record on S11 with the macro power, SIGNOFF PASS)
T22    dcr_top     placement    0.5 ps       0.00 ns      48.8 ps    n/a       n/a    n/a                Fifth pass (RTL of b9f31c8, extra M8 straps)
T22    dcr_top     clock tree   -54.1 ps     -0.76 ns     9.8 ps     n/a       n/a    n/a                Fifth pass (flow margins)
T22    dcr_top     global rte   -85.7 ps     -10.49 ns    -3.7 ps    0         n/a    n/a                Fifth pass (flow margins)
T22    dcr_top     GRT repair   -37.0 ps     -0.43 ns     -6.9 ps    0         n/a    n/a                Fifth pass (flow margins)
T22    dcr_top     routed       -81.1 ps     -9.56 ns     -14.8 ps   0         56     n/a                Fifth pass (flow margins, before the ECO)
T22    dcr_top     ECO repair   -59.1 ps     -0.84 ns     1.3 ps     0         n/a    n/a                Fifth pass (flow margins, ECO repair on the extraction)
T22    dcr_top     ECO routed   -76.9 ps     -1.78 ns     0.0 ps     0         0      n/a                Fifth pass (final stage's extraction of the ECO route, its flat-timing margins)
T22    dcr_top     final        -57.4 ps     -0.29 ns     6.4 ps     0         0      n/a                Fifth pass (after the second pass, sign-off budgets; speed.tcl stopped, no final database)
T23    dcr_top     clock tree   -28.0 ps     -0.25 ns     10.0 ps    n/a       n/a    n/a                Fifth pass (T22's placement, trunk of f6952c2, DR-45, 4 threads)
T23    dcr_top     global rte   -96.6 ps     -10.20 ns    -3.1 ps    0         n/a    n/a                Fifth pass (flow margins)
T23    dcr_top     GRT repair   -31.0 ps     -0.63 ns     -3.2 ps    0         n/a    n/a                Fifth pass (flow margins; stopped in its detailed route for T24)
T24    dcr_top     clock tree   -28.0 ps     -0.20 ns     10.0 ps    n/a       n/a    n/a                Fifth pass (T22's placement, flow of 73590fd: trunk and moved placement buffers, 6 threads)
T24    dcr_top     global rte   -66.3 ps     -6.81 ns     -3.6 ps    0         n/a    n/a                Fifth pass (flow margins)
T24    dcr_top     GRT repair   -3.0 ps      -0.00 ns     -3.6 ps    0         n/a    n/a                Fifth pass (flow margins)
T24    dcr_top     routed       -61.5 ps     -3.89 ns     -6.1 ps    0         5      n/a                Fifth pass (flow margins, before the ECO)
T24    dcr_top     ECO repair   -40.5 ps     -0.16 ns     8.0 ps     0         n/a    n/a                Fifth pass (flow margins, ECO repair on the extraction; route's second session ended with 0 markers)
T24    dcr_top     ECO routed   -67.5 ps     -1.22 ns     -1.0 ps    0         0      n/a                Fifth pass (final stage's extraction of the ECO route, its flat-timing margins)
T24    dcr_top     final        7.7 ps       0.00 ns      7.0 ps     0         0      n/a                Fifth pass (after the second pass, sign-off budgets; speed.tcl swapped no cell)
TL8    dcr_top     sign-off     7.7 ps       0.00 ns      6.1 ps     0         0      5,359 um2          Fifth pass (--record on T24's final stage, SIGNOFF FAIL on clocks, DR-46, and levels, since that build folder held no slice run)
T24    dcr_top     clock mend   n/a          n/a          n/a        0         0      n/a                Fifth pass (flow of b8badff: a buffer at u_ahb_rst_sync.stage[0], its clock pin 106.8 to 18.0 ps at SS; own report not on sign-off's budgets)
TL9    dcr_top     sign-off     7.7 ps       0.00 ns      6.1 ps     0         0      5,359 um2          Fifth pass (--record on T24 after its clock mend, with SL9's run in its build folder, SIGNOFF PASS)
SL10   dcr_slice   sign-off     3.2 ps       0.00 ns      8.6 ps     0         0      5,750 um2          Sixth pass (--record on S11 with the RTL of be32c11, SIGNOFF PASS)
T25    dcr_top     placement    105.5 ps     n/a          n/a        n/a       n/a    n/a                Sixth pass (RTL ECO on T24, run E9: into the scheduler's registers only, placement parasitics; not routed; read on undriven D pins, a plan defect, so void)
T25a   dcr_top     placement    -299.8 ps    n/a          n/a        n/a       n/a    n/a                Seventh pass (RTL ECO stage 7_1_rtl_patch on T24: quadratic placement, legalized, improve_placement; placement parasitics, before repair)
T25r   dcr_top     placement    -127.3 ps    n/a          n/a        n/a       n/a    n/a                Seventh pass (repair variant R1 on 7_1, stopped after 350 moves; placement parasitics)
T25b   dcr_top     placement    -63.8 ps     n/a          7.7 ps     n/a       n/a    n/a                Seventh pass (RTL ECO stage 7_2_rtl_repair: setup and hold repair on placement parasitics, legalized)
TE1    dcr_top     equiv        n/a          n/a          n/a        n/a       n/a    n/a                Sixth pass (--only equiv on T24 against the RTL of be32c11: 138 of 4,689 registers differ, FAIL, pending)
SL11   dcr_slice   sign-off     3.2 ps       0.00 ns      8.6 ps     0         0      5,750 um2          Eighth pass (--record on S11 with the RTL of 95be00d, -j 2, SIGNOFF PASS)
T26a   dcr_top     placement    -10.6 ps     n/a          6.6 ps     n/a       n/a    n/a                Eighth pass (RTL ECO on T24, netlist of 95be00d, run R1: repaired; densest 10 um bin 91.2%; its route D1 left 506 markers after 9 rounds, stopped)
T26b   dcr_top     placement    -36.1 ps     n/a          5.0 ps     n/a       n/a    n/a                Eighth pass (run R3: spread patch P3, repaired; densest bin 82.8%; its route D2 stopped after 3 rounds)
TF24   dcr_top     function     n/a          n/a          n/a        n/a       n/a    n/a                Eighth pass (--only design,bench,coverage,mutants on the RTL of 239b3ff, -j 2: pass; line period 550, with drops 550)
T26c   dcr_top     placement    -6.0 ps      n/a          7.5 ps     n/a       n/a    n/a                Eighth pass (netlist of 239b3ff, run R5: spread patch -123.1 ps, repaired with padding; densest bin 69.8%)
T26d   dcr_top     routed       -79.4 ps     -2.86 ns     4.9 ps     0         0      n/a                Eighth pass (run D3: route step on R5, 12 rounds in 61 minutes; the stage's own extraction)
TE2    dcr_top     equiv        n/a          n/a          n/a        n/a       n/a    n/a                Eighth pass (--only equiv on D3, installed as 6_final, against the RTL of 239b3ff: every register equal, so the pending equiv row was removed)
S12    dcr_slice   routed       2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Ninth pass (make route-slice gds-slice slice-views from an empty build folder, 103 minutes; figures from SL12)
SL12   dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Ninth pass (full run on S12, RTL of 239b3ff, bench of 0b2b835, -j 6, no --record: SIGNOFF PASS, record within 2% of SL11)
SF1    dcr_slice   function     n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only coverage,mutants with test=bist_reset, beside an unfinished edit of the top bench: 99.6% and 99.5%, mutants 100%; SL12 repeats both on the bench of 0b2b835 with the same figures)
TF25   dcr_top     function     n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only design,bench,coverage,mutants with the new resets check: 99.7% and 98.9%, mutants 28 of 30 and 16 of 20)
SX1    dcr_slice   faults       n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only faults: the table fault caught by make slice-bist-reset-good, 58 s)
TX1    dcr_top     faults       n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only faults: the scheduler fault caught by test=resets, 278 s)
TB0    dcr_top     bench        n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only design,bench on commit 2e86c7b, -j 4, idle machine: runs took 55 s)
TB1    dcr_top     bench        n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only design,bench on commit 0b2b835, -j 4, idle machine: runs took 58 s)
TR1    dcr_top     synthesis    n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (make synth-top on commit 50aca6c with S12's views, then --only gatesim,size,crossings: gatesim's synthesized-netlist items pass with the slice's TT model, the final-netlist items and crossings stop on the missing top layout)
TR2    dcr_top     record       n/a          n/a          n/a        n/a       n/a    n/a                Ninth pass (--only size,record on TR1's synthesis: synth_cells 30,834 against 28,953 recorded from T24's RTL)
T27    dcr_top     placement    0.7 ps       0.00 ns      13.2 ps    n/a       n/a    n/a                Tenth pass (make route-top gds-top on the RTL of 239b3ff, every stage from synthesis in this build folder, commit 15948e5)
T27    dcr_top     clock tree   -30.5 ps     -0.32 ns     10.0 ps    n/a       n/a    n/a                Tenth pass (flow margins)
T27    dcr_top     global rte   -60.6 ps     -1.99 ns     -6.1 ps    0         n/a    n/a                Tenth pass (flow margins)
T27    dcr_top     GRT repair   -13.8 ps     -0.04 ns     -6.1 ps    0         n/a    n/a                Tenth pass (flow margins)
T27    dcr_top     routed       -33.4 ps     -1.55 ns     -15.3 ps   0         6      n/a                Tenth pass (flow margins, before the ECO)
T27    dcr_top     ECO repair   -30.4 ps     -0.20 ns     8.0 ps     0         n/a    n/a                Tenth pass (flow margins, ECO repair on the extraction; route's second session ended with 0 markers)
T27    dcr_top     ECO routed   -53.3 ps     -1.09 ns     -0.4 ps    0         0      n/a                Tenth pass (final stage's extraction of the ECO route, its flat-timing margins)
T27    dcr_top     final        10.9 ps      0.00 ns      7.5 ps     0         0      n/a                Tenth pass (final stage's extraction on sign-off's budgets, speed pass swapped no cell; clock mend not ended at commit)
SL13   dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Tenth pass (full run on S12 at commit 15948e5, -j 4, into build/signoff/dcr_slice: SIGNOFF PASS, 30 checks, figures equal to SL12's)
T27    dcr_top     clock mend   28.6 ps      0.00 ns      -5.0 ps    0         0      n/a                Tenth pass (clock mend stage at commit 9bc33dd, its own report, which reads the constraints before the parasitics; 1 buffer, 2 nets routed again)
TL10   dcr_top     sign-off     11.8 ps      0.00 ns      n/a        n/a       n/a    n/a                Tenth pass (--record -j 5 on T27 at commit 9bc33dd: slack passed but for its pending row; stopped during drc once T28 replaced the database)
FT27   both        flat         -43.0 ps     -1.70 ns     7.7 ps     n/a       n/a    n/a                Tenth pass (make flat-timing on T27 and S12: slice_rst_n into core_rst_n of slices 3 and 7, DR-48)
T28    dcr_top     clock mend   10.9 ps      0.00 ns      7.5 ps     0         0      n/a                Tenth pass (T27 with the clock mend stage of commit d8d6b1f: 9 reset-path cells to faster flavours, worst slice reset pin +84.7 ps on the models)
FT28   both        flat         2.5 ps       0.00 ns      7.7 ps     n/a       n/a    n/a                Tenth pass (make flat-timing on T28 and S12, commit d8d6b1f: scan_in[38] into u_slice_4; slice reset paths +30.1 ps)
TL11   dcr_top     sign-off     10.9 ps      0.00 ns      6.4 ps     n/a       n/a    5,564 um2          Tenth pass (--record -j 7 on T28 at commit d8d6b1f: ended and renewed runs/signoff.csv; report and log lost unread, verdict not known)
SL14   dcr_slice   sign-off     2.9 ps       0.00 ns      7.7 ps     0         0      5,749 um2          Tenth pass (full run -j 4 on C1's slice, S12 bit for bit, commit 6ba9107: SIGNOFF PASS, 29 checks, figures equal to SL12's; lock not applicable in the clone)
=====  ==========  ===========  ===========  ===========  =========  ========  =====  =================  ======================================

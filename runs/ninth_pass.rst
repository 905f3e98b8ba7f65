===========
Ninth pass
===========

A `make signoff` from a clean checkout of commit 2e86c7b, run outside this checkout on two
machines, failed on items that the pending list did not cover. Two single-line faults in the
RTL were also found to pass every CI test. This pass adds the missing make prerequisite and
the tests that catch both faults. No RTL was changed, and the top was not laid out again.

Sign-off inputs
===============

Every top check that loads the TT corner stopped with the same line::

    dcr_top:corners:run: corner TT: there is no file build/dcr_slice/dcr_slice_tt.lib

The signoff target made the slice's SS and FF timing models and its LEF, because the top's
stages read them. Nothing in its chain made the TT model, which only `make slice-views` writes.
Earlier builds had it because `make slice-views` had been run by hand, and CI makes it in its
placement chain. The signoff target now also depends on slice-views.

`make signoff-inputs` (tests/signoff_inputs/check_signoff_inputs.py) copies the sources next to
an empty build folder. It asks `make -n --debug=b signoff` which targets it would make, and
requires every path under build/ in signoff/*.toml to be among them. The target then runs the
check again with slice-views removed from the signoff target, and requires the check to fail
and to name the TT model. It runs in CI.

==========================  ===============================  ==============================
Makefile                    files sign-off reads, made       verdict
==========================  ===============================  ==============================
commit 2e86c7b              9 of 10 (dcr_slice_tt.lib not)   FAIL
commit 8a56cea              10 of 10                         PASS
==========================  ===============================  ==============================

The same clean run also failed the record check::

    dcr_top:record:cell_area_um2: 5564.1, recorded as 5358.7 (within 107)

runs/signoff.csv holds T24's figures (run TL9, RTL of b9f31c8). A build from an empty folder
does not make T24 or the RTL ECO D3. It runs every stage of the flow on the current RTL and
makes a new top. That top has not been built or timed in this project's runs, since a full top
build has taken 6 to 10 hours here. The row `dcr_top:record:cell_area_um2` in signoff/pending
lists the difference. The synthesis of the current RTL also differs from the record, so
`dcr_top:record:synth_cells` is listed as well::

    fail synth_cells: 30834, recorded as 28953 (within 579)

The reason of `dcr_top:slack` now covers both D3 and a clean build. With S12's views in place,
the top's synthesis (TR1) runs gatesim's items on the synthesized netlist at every corner,
where the clean run of 2e86c7b had stopped on the missing TT model.

Faults caught
=============

============================================  ==========================================  ================================
Fault                                         Test that catches it                        Seen to fail
============================================  ==========================================  ================================
dcr_coef_table: compare_macro not reset       slice port bench, test=bist_reset            TAPS 8 and 10, reset in cycle 3
                                                                                          of the read: bist_fail 200 (800)
dcr_resample_sched: state reset only on       top bench, test=resets; sched-test,          test=resets: pxo_valid ff after
core_rst & clear                              check sched_reset                            the core reset; sched_reset: 606
                                                                                          errors in 66 points
============================================  ==========================================  ================================

The table fault keeps a BIST compare through a core reset. The sticky fail bit then sets
after the reset, against stale read data. The top cannot show this, because every BIST run
clears the fail bits before its first element. test=bist_reset writes all ones into every word
through the collars. It then places a 32-cycle core reset in each of the 12 cycles from a
mismatching read onward, and requires bist_fail to be 0 in reset and for 12 cycles after it.
Each placement is bracketed by a matching read and a mismatching one, so the compare is seen
to work around every reset. `make slice-bist-reset` runs the test on copies of the bench at
TAPS 6, 8 and 10, where all pass, and on the fault at TAPS 8 and 10, where both fail.

The scheduler fault leaves the state register alone on a core reset or a swath start by
itself. The old runs missed it because their resets and swath starts all landed while the
scheduler was idle. The run test=resets now holds output line 3 at the east pins, offers input
lines up to the next slot's, and waits until that slot is decided. In that state it resets the
core alone, and then starts a swath. After each, any pxo_valid before the next swath's input
lines fails the run, and every output line of the following swath is compared with the model.
The unit bench adds sched_reset, which asserts core_rst alone and clear alone at every edge of
an early, a yielding and a dropping decision and twice in HOLD.

Both faults are planted by sign-off as [[fault]] entries (tests/faults/), and CI runs the
faults check at both levels.

Runs
====

========  ===============================================================  ======================================
Run       What                                                             Result
========  ===============================================================  ======================================
S12       make route-slice gds-slice slice-views, empty build, 8 threads   103 minutes
SL12      slice, full run on S12, -j 6                                     SIGNOFF PASS, 30 checks; setup
                                                                           +2.9 ps, hold +7.7 ps, 27.42 mW,
                                                                           drop 0.32%, record within 2%
SX1       slice, --only faults                                             table fault caught, 58 s
TX1       top, --only faults                                               scheduler fault caught by
                                                                           test=resets, 278 s
TF25      top, --only design,bench,coverage,mutants                        99.7% lines, 98.9% branches;
                                                                           28 of 30 and 16 of 20
TB0, TB1  top, --only design,bench, -j 4, idle machine                     runs took 55 s (2e86c7b), 58 s
                                                                           (0b2b835)
TR1       top, make synth-top, --only gatesim,size,crossings           synthesized-netlist gatesim items
                                                                           pass; final netlist and crossings
                                                                           need the top's layout
TR2       top, --only size,record on TR1                                   synth_cells 30,834 against 28,953
CI        bash .ci/run, clean clone of 0b2b835, empty HOME                  17 passed, 0 failed, 1,485 s
CI2       bash .ci/run, clean clone of 494e064, empty HOME, idle          17 passed, 0 failed, 1,420 s
========  ===============================================================  ======================================

S12 is not bit for bit S11. It has 5,748.9 um2 of cells against 5,749.8 um2, and setup
+2.9 ps against +3.2 ps. The record check passes on it. runs/dcr_slice_route.png, drawn again from S12's final
database with `make runs/dcr_slice_route.png`, came out equal byte for byte to the committed
picture, so it stands for S12 as well.

Not done
========

- No top was built from an empty folder, so neither the TT fix nor the record row has been
  seen in a top sign-off run here. `make signoff-inputs` shows that the TT model is made, and
  S12 made it.
- The bench's 12 runs take 58 s together against the 40 s of the requirements. They already
  took 55 s before this pass, and sign-off reports it only as a note.
- At the top's ports the scheduler's reset is tested only with a decided slot waiting. A reset
  in the middle of a decision is tested only in the unit bench.

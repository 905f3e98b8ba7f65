=====================
Bench and kernel loop
=====================

Bench
=====

The twelve runs of the top-level testbench are run by `signoff run signoff/dcr_top.toml --only
bench`. The first complete run passed eleven of twelve. The run test=gap_rewrite failed with the
old kernel in zone 0 of output line 4::

    line 4 slice 2 transfer 0: got 3db33e57, expected 3f6a4022

line_sync held a committed kernel back whenever an index delivery had started, so a commit made
in the gap before a line waited a whole extra line. The slices already fetch zone 0 again after a
table write, and the guard in line_sync holds lin_go until their krn_ready has fallen, so the
extra condition was removed. All twelve runs then passed, and they still pass after every later
RTL change in this record.

==========================  =========================  ======
Figure                      Limit                      Value
==========================  =========================  ======
bench_line_cycles           at most 562                550
bench_mbist_cycles          at most 30,000             2,628
Simulated time, all runs    under 40 s                 4.8 s
==========================  =========================  ======

Kernel loop
===========

`make kernel-loop` runs the workload with a probe on every slice's met_valid and zone-0 flag.
The first measurement was 14 cycles from the last final metric to zone 0 in every slice::

    FIGURE kernel_loop_cycles 14
    KERNEL LOOP FAIL: 14 cycles, limit 13

The zone-0 fetch waited one cycle for the index queue. It now starts from the krn port register
in the cycle the first index arrives, and the loop measures 13 cycles, the limit. The loop has no
cycle in hand, against the two that the plan expected: the top takes six cycles and the slice
seven, one more than planned for the table's address register.

Mutants
=======

`signoff run signoff/dcr_top.toml --only mutants` (default seed) first caught 26 of 30 over all
modules and 16 of 20 in control logic, above the bars of 85% and 70%. Two bench additions then
caught two more: the MBIST runs require at least 2,560 March operations (a wrong address order
ends two elements early, 1,602 cycles), and the reset run reads back four distinct KDATA values
across a bridge reset. After them 28 of 30 and 16 of 20 are caught. Six survivors remain. Each was
examined and none changes a port in any cycle that the bench can reach:

=============================================  ===========================================================
Survivor                                       Why no test at the ports sees it
=============================================  ===========================================================
bist_re_q loses its reset (slice)              bist_re from the top is already 0 at every slice reset edge
Table write enable stuck at 1                  the write clock is gated by the same enable
lin_go guard counts 8, 7, 2, 1, 0              krn_ready is low for at least 11 more cycles after a write
Extra table fetch at zone 15                   it loads the shadow that the next line overwrites before use
read_landed also set on writes                 a write reloads the value that the output register holds
s4_zone bit 1 inverted (kernel_sel)            the count still reaches 15 on the 16th step
=============================================  ===========================================================

The slice configuration draws its own mutants from the slice RTL alone
(`signoff run signoff/dcr_slice.toml --only mutants`, default seed). Its first run in CI caught 24 of
30 over all modules, under the bar of 26, with survivors in the BIST address register, the collar
mode reset, the write-side bank pointer, lin_busy, a crossbar select bit, a collar enable and
slot_running. The bench was then extended, and the draws were run again on the current RTL:

==============================  ===============  ===============
Draw                            All modules      Control logic
==============================  ===============  ===============
dcr_slice, before               24 of 30         17 of 20
dcr_slice, after                28 of 30         20 of 20
dcr_top, before                 28 of 30         16 of 20
dcr_top, after                  29 of 30         16 of 20
==============================  ===============  ===============

The swath run starts a swath while link 0 alone is in the middle of a line and requires
swath_pending to stay set until that line is complete, which catches lin_busy stuck at 0. The
MBIST run faults every macro of slice 0 and queues a BIST behind a waiting swath start, which a
core reset cuts short before the full run. The back-pressure run adds the case taps, whose
kernels use all eight taps and whose slots cover all nine bank rotations. The vibration run gives
every output link the same alternating pxo_ready and requires the eight slices to stay in step.
The two slice survivors change no data at the ports. An inverted bit 0 of the BIST address
permutes the March addresses in every macro alike, and the FIFO survivor only delays one transfer
by a cycle under back-pressure. The sensor, stall and resets additions serve coverage. They pass
on the current RTL but have not been seen to fail on a broken one.

Coverage
========

`signoff run --only coverage` reaches 100% of lines and branches at both levels (top 1,103 lines
and 539 branches, slice 455 lines and 194 branches), with one exclusion: the default item of the
AHB bridge's response state, whose six codes leave two that only a power-up value can hold.
Coverage runs in CI beside the bench and mutants.

Probe finding: swath start with lines waiting for motion
========================================================

While the swath run was extended, a swath start written while input lines waited for their
motion records was seen never to complete in a scratch copy of the bench (swath_pending stayed 1
for 20,013 cycles). Lines 0 and 1 were written with no records, and line 2's first transfer was
held in the slice's input register, so lin_busy stayed high while no slot could finish, because
records are paired only in the RUN state. This is a design fault, listed as DR-22 in the design
review table.

The bench now has a test for it, test=swath_hold with case basic. It waits until every link has
written lines 0 and 1 and holds the first transfer of line 2, checks that the hold is real, writes
the swath start, releases the case's motion words up to the mark that closes line 1, and requires
swath_pending to clear within 4,000 cycles. It then checks the cleared counters and runs the whole
case after a second swath start. On the current RTL it fails as expected::

    [7779] records of input lines 0 and 1 sent
    BENCH FAIL CORE_STATUS swath_pending after the records of input lines 0 and 1 stays 00000001 after 4028 cycles, waiting for 00000000 (core cycle 11807)

Both fixes of the review table passed it in scratch copies of the RTL: line_sync pairing records
and starting empty slots in the drain (the swath start completed at cycle 8063 and all 11 output
lines matched), and the slice's input packer taking the held transfer while lin_in_en is low
(completed at cycle 7811). The interface specification says that a swath start waits as long as
a link stays in the middle of a line, which favours the line_sync fix, and that fix is now in the
RTL. The bench list holds at most 12 runs, so the held-line case runs first in the swath run
(`+test=swath +case=basic`), followed by a clean run of the case, a swath start and the earlier
swath cases. A bench-only run (`signoff run --only bench`) passed all 12 runs with it::

    [8063] swath start completed
    [25386] counters match: DROP_COUNT 0 LINE_COUNT 18 OUT_COUNT 11 MOT_DROP 0
    PASS  bench        16 of 16 items passed, 172 s

The test swath_hold stays in the bench for a run by hand.

Bench weakness: motion words injected by hand
=============================================

The tasks send_motion_word and send_motion_lines raise mot_valid but leave mot_data at the last
value of the case's motion source under Verilator, so the words that they inject never reach the
design. The check in overflow_motion_queue passes only because the stale word is a mark: 14 marks
give the same MOT_DROP (5) as the intended two strays and three overflows. The test swath_hold
uses the case's own motion source and is not affected. The injection path is not fixed yet.

Bridge reset with a waiting commit
==================================

The run test=rewrite now also commits a kernel while a yielding line runs, so that the commit waits
in the core for the gap, and resets the bridge alone meanwhile. The bridge reset clears KDATA0..3,
so a core that took the kernel's words from the bridge after the reset would write a zero kernel
and fail the output check. The first core register read after the reset answered OKAY on its
second access with the right value, and all seven output lines matched::

    [11739] bridge reset alone while a kernel commit waits in the core
    [11816] first read after the bridge reset: OKAY after 2 accesses, NOMINAL correct

Not run yet: coverage and gate-level simulation.

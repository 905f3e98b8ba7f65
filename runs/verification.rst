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
30 over all modules, under the bar of 26, and the control draw passed. Nine survivors are listed
by the tool: the slice's BIST address register (bit 0 inverted), the collar mode reset of two
banks and of the table, the write-side bank pointer, lin_busy stuck at 0, one crossbar select bit,
a bank collar enable and slot_running inverted. These need better bench runs (a swath start while
a line is half written would show lin_busy, for example). The item stands in the pending list.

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

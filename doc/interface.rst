===============================================
Deconvolution resampler interface specification
===============================================

The block meets the image computer at four interfaces. Eight pixel input links
enter on the west edge of dcr_top and eight output links leave on the east
edge, one pair for each slice. Motion words and the AHB-Lite slave are on the
north edge, and the test pins on the south edge. Everything except the AHB
slave is on core_clk (1.125 GHz). The AHB slave is on ahb_clk (250 MHz),
asynchronous to core_clk. The design behind these interfaces is described in
the Deconvolution resampler specification.

Ports
=====

Top ports
---------

Link p of the pixel buses belongs to slice p and uses bit p of the 1-bit
signals and bits 32p+31 to 32p of the data buses. Every link passes a link
stage at the die edge, so a top link keeps the transfer and line rules of the
slice link behind it, with the latency and idle cycles given in section Link
stages.

=============  ===  =======  ============  ==================================================
Port           Dir  Width    Edge          Use
=============  ===  =======  ============  ==================================================
core_clk       in   1        north centre  Core clock, 0.889 ns.
ahb_clk        in   1        north centre  AHB clock, 4.0 ns, asynchronous to core_clk.
core_rst_n     in   1        north centre  Core reset, active low, asynchronous.
ahb_rst_n      in   1        north centre  Bridge reset, active low, asynchronous.
pxi_valid      in   [7:0]    west          Input link valid.
pxi_sol        in   [7:0]    west          Input link start of line.
pxi_data       in   [255:0]  west          Input link data, two pixels per link.
pxi_ready      out  [7:0]    west          Input link ready.
pxo_valid      out  [7:0]    east          Output link valid.
pxo_sol        out  [7:0]    east          Output link start of line.
pxo_data       out  [255:0]  east          Output link data, two pixels per link.
pxo_ready      in   [7:0]    east          Output link ready.
mot_valid      in   1        north         Motion word valid.
mot_data       in   [63:0]   north         Motion word.
ahb_hsel       in   1        north         AHB-Lite slave select.
ahb_haddr      in   [31:0]   north         Bits 11:0 are decoded.
ahb_htrans     in   [1:0]    north
ahb_hwrite     in   1        north
ahb_hsize      in   [2:0]    north         Only 3'b010 is accepted.
ahb_hburst     in   [2:0]    north         Ignored.
ahb_hprot      in   [3:0]    north         Ignored.
ahb_hwdata     in   [31:0]   north
ahb_hready     in   1        north         Bus ready, qualifies the address phase.
ahb_hreadyout  out  1        north
ahb_hresp      out  1        north         1 = ERROR.
ahb_hrdata     out  [31:0]   north
scan_en        in   1        south         Scan shift enable, 0 in functional use.
test_mode      in   1        south         1 bypasses the reset synchronizers, 0 in use.
scan_in        in   [67:0]   south         Chains 8p to 8p+7 in slice p, 64 to 67 in the top.
scan_out       out  [67:0]   south         Chain outputs, low while scan_en is low.
=============  ===  =======  ============  ==================================================

Slice ports
-----------

dcr_slice has the parameter TAPS (8, accepted 6 to 10). Every input is
registered at the port and every output comes from a flop. The pixel link
signals have their flop right at the port, except pxo_ready, which steers the
output skid in the cycle it arrives (section Slice pixel ports).

============  ===  ==========  ====================================================================
Port          Dir  Width       Use
============  ===  ==========  ====================================================================
core_clk      in   1
core_rst_n    in   1           Synchronous reset, active low, already synchronized by the top.
pxi_valid     in   1           Input link valid.
pxi_sol       in   1           Input link start of line.
pxi_data      in   [31:0]      Bits 15:0 column 2k, bits 31:16 column 2k+1.
pxi_ready     out  1           Input link ready.
pxo_valid     out  1           Output link valid.
pxo_sol       out  1           Output link start of line.
pxo_data      out  [31:0]      Same layout as pxi_data.
pxo_ready     in   1           Output link ready.
lin_in_en     in   1           Level. The slice may accept the start of a new input line.
lin_clear     in   1           Pulse. Swath start, clears the line counts and the rotation pointer.
lin_go        in   1           Pulse. Start the next slot.
lin_yield     in   1           With lin_go. 1 = yielding slot, 0 = empty slot.
lin_written   out  1           Pulse. One input line is completely in its bank.
lin_busy      out  1           Level. An input line is partly written or can start (pxi_ready
                               high, or a line start in the port), or a slot runs. After a line's
                               last transfer in cycle t it falls at the earliest in cycle t+3.
lin_done      out  1           Pulse. The current slot is finished.
lin_sync_err  out  1           Pulse. One framing error on the input link.
met_valid     out  1           Pulse, in the cycle of lin_done of a yielding slot.
met_data      out  [25:0]      Edge-energy metric of that output line.
krn_valid     in   1           One zone index per cycle, 16 in a row, zone 0 first.
krn_index     in   [5:0]       Kernel index {phase[3:0], class[1:0]}.
krn_ready     out  1           Level. Zone 0 of the next yielding line is loaded, all 16 indices in.
ctab_we       in   1           Coefficient table write.
ctab_addr     in   [6:0]       Table word, words 2k and 2k+1 for kernel k.
ctab_data     in   [63:0]      Table write data.
bist_mode     in   1           Level. The collars select BIST.
bist_clear    in   1           Pulse. Clear the fail bits.
bist_we       in   1           Write the pattern at bist_addr.
bist_re       in   1           Read bist_addr and compare.
bist_addr     in   [7:0]       BIST address.
bist_data     in   1           Pattern bit (word of all zeros or all ones), also the expected value.
bist_fail     out  [TAPS+1:0]  Sticky fail bit per macro, banks 0 to TAPS, then the table.
scan_en       in   1
test_mode     in   1
scan_in       in   [7:0]
scan_out      out  [7:0]       Low until the chains are stitched.
============  ===  ==========  ====================================================================

Slice pixel ports
-----------------

The slice keeps the link rules of section Pixel links at its own ports.
pxi_valid, pxi_sol and pxi_data go into port flops, and pxi_ready leaves a
flop. A transfer taken at the port in cycle t is classified in cycle t+1, its
word is written into the bank at the end of cycle t+3, and a line's last
transfer gives lin_written in cycle t+4. pxi_ready can stay high for one cycle
after the last transfer of a line. A line start taken in that cycle waits in
the slice until the line may start, with pxi_ready low, and is not lost.

pxo_valid, pxo_sol and pxo_data leave the output register of a two-entry skid.
pxo_ready has no register at the port. It steers the skid in the cycle it
arrives, so any pattern of pxo_ready is followed at one transfer a cycle, and
the skid needs no room for a transfer after pxo_ready has fallen. A pair leaves
the rounding stage in cycle r and is at the port in cycle r+2 at the earliest.

While core_rst_n is low, pxi_ready and pxo_valid are low from the first clock
edge. pxi_ready also stays low in the first cycle after core_rst_n rises.

The port budgets count from the mean clock arrival at the slice registers, in
the func and mbist modes:

==================================================================  =======  ======
Ports                                                               Outside  Inside
==================================================================  =======  ======
pxi_valid, pxi_sol, pxi_data (in), pxi_ready (out)                  80%      178 ps
pxo_valid, pxo_sol, pxo_data (out)                                  80%      178 ps
pxo_ready (in)                                                      60%      356 ps
krn\_, lin\_, met\_, ctab\_, bist\_, core_rst_n, scan_in, scan_out  55%      400 ps
==================================================================  =======  ======

For hold, every input arrives no earlier than the mean clock arrival, and
pxi_valid, pxi_sol and pxi_data no earlier than 3% of the period (27 ps) after
it. Each pixel input comes from a link stage register in the top, through its
clock to output and the channel wire, so the top meets this, and the top's own
timing and flat timing check it.

Pixel links
===========

Transfers and lines
-------------------

A transfer happens in every cycle in which valid and ready are both high. A
line is 512 transfers. Transfer k carries slice column 2k in bits 15:0 and
column 2k+1 in bits 31:16, as 16-bit unsigned pixels. Slice column c is
column 1024p + c of the swath. The first transfer of a line has sol = 1 and
every other transfer has sol = 0.

Input link
----------

pxi_ready is high at a line start only when the slice is out of reset, no
swath start or BIST start is pending, and the bank for the new line has been
read by its last slot. With W input lines written and D slots finished since
the swath start, the line may start when W <= D + 1. Once a line has started,
pxi_ready stays high until the line is complete, so a source is held back only
between lines.

Two framing errors are handled at the port. Each adds one to SYNC_ERR:

* While the slice waits for a line start, a transfer with sol = 0 is accepted
  and discarded.
* A transfer with sol = 1 in the middle of a line restarts the line at
  transfer 0 in the same bank. The partial line is lost.

Output link
-----------

Every yielding slot produces one output line of 512 transfers in every slice,
and the output lines leave in slot order. pxo_valid, pxo_sol and pxo_data
stay stable until the transfer is accepted. pxo_ready can be low for any
number of cycles and no data is lost. Because the slices start their slots
together, a link that is held back stops all eight links at the next slot
start, and then all input links at their next line start. The latency from an
input line to its output is not fixed.

Which input lines yield an output line is given in the Deconvolution
resampler specification, section Resample scheduler, and the output values in
section Arithmetic.

Link stages
-----------

At the top pins the links keep the rules above, with the latency of one link
stage at each die edge added. The west pins go straight into registers and pxi_ready leaves a
register. pxi_ready falls in the cycle after the 512th transfer of a line,
counted from its last sol, and rises for the next line at the earliest in the
fourth cycle after that transfer, so a line leaves at least 3 idle cycles at the
pin. A line start that the slice holds back is released one cycle after the
slice's own ready. The east pins leave registers, and pxo_ready is followed in
the cycle it arrives.

=========================================  ======
Path                                       Cycles
=========================================  ======
pxi transfer to the slice port register    2
Slice pxi_ready to the pxi_ready pin       1
Slice pxo transfer to the pxo pins         1
pxo_ready low to the slice's pxo_ready     1
=========================================  ======

While the core is in reset, pxi_ready and pxo_valid are low from the first
core_clk edge at which the slices' reset is asserted. After the reset
pxi_ready stays low until the slice behind it can take a line. A transfer
offered in the first cycle of the reset is lost like every other transfer in
flight.

You can issue a swath or BIST start at any time, whatever the sources are
doing. pxi_ready is low between lines at every west pin from the fourth
core_clk cycle after the core executes the CTRL write until the start has
completed. A line that you start while pxi_ready is high, also in the cycles
just before that, is taken completely with pxi_ready high to its end, and the
start waits for it like any other line in progress.

Motion words
============

mot_valid qualifies mot_data. At most one word arrives per cycle, the block
has no ready signal, and every word is taken.

==========  ======  ===========================================================
Bits        Field   Content
==========  ======  ===========================================================
[19:0]      enc_a   Scan-axis encoder A position, counts, unsigned, wraps at 2^20
[39:20]     enc_b   Scan-axis encoder B position, same format
[55:40]     accel   Accelerometer sample, signed
[62:56]             Reserved, ignored
[63]        mark    The word is an exposure line boundary
==========  ======  ===========================================================

The first mark after a reset or a swath start opens line 0 of the swath. Each
later mark closes the current line and opens the next, and the words between
two marks belong to the line that they close. Motion line n is paired with
pixel line n in order, so the marks can run ahead of the pixel lines by at
most 8 closed lines. Slot n waits for the mark that closes line n. The
records derived from the words are described in the Deconvolution resampler
specification, section Motion front end.

Words that arrive after a reset or swath start and before the first mark are
dropped and counted in MOT_DROP. A mark that finds 8 closed lines waiting
drops its record, adds one to MOT_DROP and sets CORE_STATUS.mot_overflow. The
pairing of motion and pixel lines is then wrong until the next swath start.

AHB-Lite slave
==============

Transfers
---------

A transfer is taken in an address phase with ahb_hsel, ahb_htrans[1] and
ahb_hready all high. It is accepted only if ahb_hsize is 3'b010, ahb_haddr[1:0]
is 0 and ahb_haddr[11:0] is an offset of the register map. ahb_haddr[31:12]
is ignored, and so are ahb_hburst and ahb_hprot, so every beat of a burst is
handled as a single transfer. Every other transfer is answered with the
two-cycle ERROR. In its first cycle ahb_hreadyout is 0 and ahb_hresp is 1, and
in the second cycle both are 1.

Registers marked bridge in the map are held on ahb_clk and answer without a
core handshake. Registers marked core are reached through a handshake into
core_clk, and the access is held with ahb_hreadyout low until the core has
answered. Only one core access is outstanding at a time, and while it is, the
bus is held, so no other access of any kind can start.

Every read has at least one wait state, and a core read holds the bus five
core_clk cycles and one ahb_clk cycle longer than a core write. ahb_hrdata is
valid only in the cycle in which a read completes.

A write to a read-only register and a read of a write-only register complete
with OKAY. The write is ignored and the read returns 0. Bits outside a
register's fields read as 0 and ignore writes.

Core accesses answer ERROR in these cases:

* STATUS.core_in_reset is 1.
* The request and acknowledge toggles disagree with no access outstanding,
  which happens for a short time after a reset. STATUS.core_busy is then 1.

Register map
------------

=======  ===========  ====  ======  ==========  ===================================================
Offset   Name         Type  Side    Reset       Content
=======  ===========  ====  ======  ==========  ===================================================
0x000    ID           RO    bridge  0x44435208  0x4443_5200 + TAPS, shown for TAPS = 8
0x004    STATUS       RO    bridge  live        Bridge view of the core
0x010    KDATA0       RW    bridge  0           Staged kernel bits 31:0
0x014    KDATA1       RW    bridge  0           Staged kernel bits 63:32
0x018    KDATA2       RW    bridge  0           Staged kernel bits 95:64
0x01C    KDATA3       RW    bridge  0           Staged kernel bits 127:96
0x020    BIST_FAIL0   RO    bridge  0           Fail bits 31:0
0x024    BIST_FAIL1   RO    bridge  0           Fail bits 63:32
0x028    BIST_FAIL2   RO    bridge  0           Fail bits 79:64 in bits 15:0
0x040    CTRL         WO    core    0           Start commands, reads 0
0x044    CORE_STATUS  RO    core    0           Core state
0x048    NOMINAL      RW    core    0x00100     [19:0] nominal counts per input line
0x04C    OUT_PITCH    RW    core    0x00100     [19:0] counts per output line, at least 1
0x050    PHASE_SCALE  RW    core    0x0800      [15:0] round(8 x 65,536 / counts per input line)
0x054    SHIFTS       RW    core    0x0000      [15:0] kernel selection shifts
0x058    TH0          RW    core    0xFFFFFF    [23:0] class threshold 0
0x05C    TH1          RW    core    0xFFFFFF    [23:0] class threshold 1
0x060    TH2          RW    core    0xFFFFFF    [23:0] class threshold 2
0x064    KCOMMIT      WO    core    0           [5:0] commit KDATA0 to KDATA3 as kernel k, reads 0
0x068    DROP_COUNT   RO    core    0           [15:0] output lines dropped
0x06C    MOT_DROP     RO    core    0           [15:0] motion words and records dropped
0x070    LINE_COUNT   RO    core    0           [15:0] input lines paired since the swath start
0x074    OUT_COUNT    RO    core    0           [15:0] output lines started since the swath start
0x078    SYNC_ERR     RO    core    0           [15:0] framing errors of all input links
=======  ===========  ====  ======  ==========  ===================================================

Every other offset answers ERROR. Bridge registers take their reset values at
the bridge reset, except BIST_FAIL0 to BIST_FAIL2, which follow the core reset.
Core registers take their reset values at the core reset.

===========  =====  =====================================================================
Register     Bits   Field
===========  =====  =====================================================================
STATUS       0      core_in_reset. The core is in reset, synchronized to ahb_clk.
STATUS       1      bist_done. The last BIST run has finished, synchronized to ahb_clk.
STATUS       2      core_busy. A core access is outstanding, or the toggles disagree.
CTRL         0      swath_start. Write 1 to start a swath.
CTRL         1      bist_start. Write 1 to run the memory BIST.
CORE_STATUS  0      swath_pending. A swath start waits for the slices to become idle.
CORE_STATUS  1      bist_busy. A BIST run is pending or running.
CORE_STATUS  2      mot_overflow. A motion record was lost since the swath start.
CORE_STATUS  3      wait_motion. A written pixel line waits for its motion record.
CORE_STATUS  4      kernel_write_pending. A committed kernel waits for its table write.
SHIFTS       3:0    vel_shift
SHIFTS       7:4    yaw_shift
SHIFTS       11:8   jit_shift
SHIFTS       15:12  met_shift
===========  =====  =====================================================================

The five counters are cleared at the core reset and at every swath start,
including the one that ends a BIST run, and they stop at 0xFFFF. SYNC_ERR adds
every framing error of every link, even when several slices report one in the
same cycle.

Kernels
=======

A kernel is a 128-bit record. Tap t (t = 0 to TAPS-1) is a signed 12-bit
coefficient in record bits 12t+11 to 12t, with 10 fraction bits. The scale is
an unsigned 8-bit value in bits 127 to 120, with 7 fraction bits. Bits that
TAPS does not use are ignored, and with TAPS = 8 these are bits 119 to 96.
Word 2k of every slice's table holds record bits 63 to 0 of kernel k and word
2k+1 bits 127 to 64.

======  =========  ==============================
Field   Record     KDATA
======  =========  ==============================
tap 0   11:0       KDATA0[11:0]
tap 1   23:12      KDATA0[23:12]
tap 2   35:24      KDATA1[3:0], KDATA0[31:24]
tap 3   47:36      KDATA1[15:4]
tap 4   59:48      KDATA1[27:16]
tap 5   71:60      KDATA2[7:0], KDATA1[31:28]
tap 6   83:72      KDATA2[19:8]
tap 7   95:84      KDATA2[31:20]
tap 8   107:96     KDATA3[11:0]
tap 9   119:108    KDATA3[23:12]
scale   127:120    KDATA3[31:24]
======  =========  ==============================

The index of a kernel is phase x 4 + class, with a phase of 0 to 15 and a
class of 0 to 3, so the 64 kernels cover every combination. To load kernel k,
you write KDATA0 to KDATA3 in any order and then write k to KCOMMIT. The
KCOMMIT write completes when the core has taken a copy of the record, so you
can write the next kernel's KDATA at once. The core writes the kernel into the
table of every slice when no yielding slot runs, and kernels are written in
the order of their commits. A yielding line uses one version of every kernel in
all of its zones. A BIST run leaves every table word at zero. A core reset
does not clear the tables, but it can cut a commit short. You therefore load
all 64 kernels after a BIST run and after a core reset.

Memory BIST
===========

Writing CTRL.bist_start sets bist_busy, clears bist_done and holds the pixel
inputs as a swath start does. When the slices are idle, March C- runs on all
72 banks and 8 tables at once for about 2,600 core_clk cycles. At the end the
fail bits are latched, bist_done is set, bist_busy clears and a swath start
follows. Motion words that arrive during the run are lost at that swath start.

The result is readable in BIST_FAIL0 to BIST_FAIL2 once STATUS.bist_done is 1.
Until then these registers read 0. Bit 10p+m belongs to slice p, with m = 0 to
8 for u_bank_0 to u_bank_8 and m = 9 for u_ctab. A set bit means that the macro
failed at least one compare. This map holds for TAPS = 8, the value that the
top is built with. bist_done and
the fail bits are cleared at a core reset.

Resets
======

Both reset pins are synchronized in their own clock domain and take effect
three clock edges after the pin changes, in both directions. The exception is
the bus response, which ahb_rst_n drives directly (section Bridge reset). Both
clocks must run during a reset. ahb_clk may stop while no access is
outstanding. The two resets can be asserted alone or together.

============  ===========================================  ========================================
Reset         Minimum length                               While asserted
============  ===========================================  ========================================
core_rst_n    32 core_clk cycles and 4 ahb_clk periods     pxi_ready and pxo_valid low, motion words
                                                           dropped and not counted, core accesses
                                                           answer ERROR
ahb_rst_n     6 ahb_clk periods                            ahb_hreadyout 1 and ahb_hresp 0, the
                                                           core keeps processing lines
============  ===========================================  ========================================

Core reset
----------

A core reset clears the core registers, the line state, the motion queue, the
output FIFOs and the BIST result, and leaves the block as after a swath start.
The other bridge registers keep their values. Core accesses answer ERROR once
STATUS.core_in_reset is 1, which is at most three core_clk edges and three
ahb_clk edges after core_rst_n falls. A core access that is outstanding when
the reset begins ends with ERROR. If the acknowledge crosses before
core_in_reset, the access ends with OKAY instead, and its effect is then
overwritten by the reset. Read data of such an access is not defined. After
core_rst_n rises, core accesses answer ERROR until STATUS.core_in_reset is 0
again, and then normally. A kernel that was committed but not yet written to
the tables is lost.

Bridge reset
------------

The bridge reset clears KDATA0 to KDATA3 and the handshake state.
STATUS.bist_done and BIST_FAIL0 to BIST_FAIL2 keep showing the core's result.
While ahb_rst_n is low, ahb_hreadyout is 1 and ahb_hresp is 0. The pin drives
both outputs directly, so they change as it falls and not three edges later. A
data phase that is open when ahb_rst_n falls is abandoned without an ERROR
response, and its read data is not defined. The bus master must therefore be
reset with the same ahb_rst_n, so that it starts no transfer while the pin is
low. ahb_hreadyout stays 1 as the pin rises. The bridge reset is still asserted
at the three ahb_clk edges after ahb_rst_n rises, and a transfer taken at one of
them gets the two-cycle ERROR. The core keeps running. It drops a request that
it has not processed, including a KCOMMIT that waits for an earlier kernel,
but writes a kernel that it has already taken.

After the bridge reset, the bridge registers answer OKAY from the first
transfer. Core accesses answer ERROR until the toggles agree, which
STATUS.core_busy = 0 shows. To avoid these ERROR responses, you poll STATUS
until core_in_reset and core_busy are both 0 before the first core access.

Contention and ordering
=======================

Where two requests can meet on one address or resource, the outcome is as
follows. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Table write against a read of the same kernel
     - The tables are not written while a yielding slot runs. A kernel taken
       by the core while output line m runs is written when slot m ends, and
       line m+1 uses it. With pxo_ready held high, a KCOMMIT issued
       after the first transfer of output line m and completed before its
       last transfer falls in this case.
   * - Table write in the gap after zone 0 of the next line was loaded
     - The slice loads zone 0 again after the write, and the next line
       starts at least 8 cycles after the write. The line uses the new kernel
       in every zone.
   * - Table write and slot start possible in the same cycle
     - The write goes first and the slot waits.
   * - KCOMMIT while an earlier kernel waits for its table write
     - The bus is held with ahb_hreadyout low until the earlier kernel is
       written, at most until the running slot ends. The new kernel is then
       taken. Two commits of the same index leave the later record.
   * - KDATA write while a commit is outstanding
     - The bus is held, so the write starts only after the KCOMMIT has
       completed. The committed kernel is not affected.
   * - KCOMMIT while bist_busy is 1
     - The kernel is written before the March, which clears it, or after the
       run. Which is free, so you load kernels after bist_done.
   * - Core access while the core is in reset
     - ERROR. Bridge registers answer normally, and BIST_FAIL0 to BIST_FAIL2
       read 0.
   * - Transfer in the cycles after ahb_rst_n rises
     - ERROR while the bridge reset is still asserted (three ahb_clk edges),
       then OKAY for bridge registers. Core accesses answer ERROR until the
       toggles agree.
   * - Bridge reset while a KCOMMIT waits in the core
     - The waiting commit is dropped and must be repeated. A kernel that the
       core had taken is still written.
   * - Motion words while the core is in reset
     - Dropped and not counted, because MOT_DROP is itself in reset.
   * - Motion words before the first mark
     - Dropped and counted in MOT_DROP.
   * - Mark with 8 closed lines waiting
     - The record is dropped, MOT_DROP counts it and mot_overflow is set.
       Whether a pairing in the same cycle makes room is not specified.
   * - Pixel line written before its mark
     - The slot waits and wait_motion is set. Input continues as far as the
       bank interlock allows.
   * - Output back-pressure at a line start
     - The running slot cannot finish, so the next slot waits in all slices,
       and pxi_ready stays low at the next input line start in every slice. A
       line that has started is not held.
   * - Second output line due in one input line
     - Carried into the next slot with a phase of 8 to 15.
   * - Third output line due
     - Dropped, DROP_COUNT counts it, and the output pitch stays uniform.
       The slot then decides again on the following output line. It drops
       that line too while it is still a third line due, yields it when it
       is due, and is empty when it is not yet due.
   * - CTRL.swath_start while lines run
     - No new input line starts. A partly written line and a started slot
       complete. Which written lines still get a slot is free, and lines
       written without a started slot are discarded. Every output line that
       starts is complete. The swath start waits as long as a link stays in
       the middle of a line.
   * - BIST start while lines run
     - The same wait as a swath start, then the BIST run and a swath start.
   * - swath_start or bist_start while a start is pending
     - A further swath_start has no effect. A bist_start during a pending
       swath start runs after it, and a bist_start during a BIST run is
       ignored. A write with both bits set acts as a bist_start.
   * - Configuration write while lines run
     - NOMINAL, OUT_PITCH, PHASE_SCALE, SHIFTS and TH0 to TH2 are used from the
       next record, decision or selection that reads them. One line can use
       each of these fields from before the write in some of its zones and
       from after it in the others. Which line first sees the value is free,
       so you change them between swaths for a defined result.
   * - Counter read while the counter changes
     - The read returns the value from before or after the change. The order
       is free.

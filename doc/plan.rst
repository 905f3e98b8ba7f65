=====================================
Deconvolution resampler specification
=====================================

Design
======

The deconvolution resampler restores the image of an 8,192-column TDI sensor in
a wafer-inspection image computer. Vibration of the stage smears each exposure
line across its neighbours in the scan direction. The block undoes the smear
with an inverse filter across consecutive lines, chooses the filter for every
64-column zone from the measured motion, and resamples the swath to a uniform
output line pitch. It is built in ASAP7 and runs on core_clk at 1.125 GHz
(889 ps at the slow corner, 0.63 V and 100 C). Only the AHB-Lite register
bridge runs on ahb_clk (250 MHz, asynchronous to core_clk).

The top level (dcr_top) contains eight hardened partitions of dcr_slice
(u_slice_0 to u_slice_7) and the logic that they share. Slice p owns columns
1024p to 1024p+1023. It has one input and one output pixel link, each carrying
two 16-bit pixels a cycle with valid, ready and a line start flag. Each link
passes a link stage at its die edge, which registers it next to the pins and
keeps the slice's line rule there (section Pixel link stages).

==============  =============================================================================
Top unit        Function
==============  =============================================================================
motion_fe       Decodes the motion words and builds one record per exposure line.
resample_sched  Decides for every input line whether it yields an output line, and its phase.
kernel_sel      Turns record, phase and summed slice metrics into one kernel index per zone.
metric_sum      Adds the eight edge-energy metrics of an output line.
line_sync       Starts slots in all slices at once, runs swath start, table writes and BIST start.
ahb_bridge      AHB-Lite slave on ahb_clk, with the register handshake into core_clk.
bist_seq        March C- on all 80 macros at once.
pxi_stage       West link stage of each slice, one entry, keeps the line rule at the pins.
pxo_stage       East link stage of each slice, two entries steered by pxo_ready.
==============  =============================================================================

The filter length is the parameter TAPS, planned at 8 and accepted from 6 to
10. A slice has TAPS+1 line banks and 2 x TAPS multipliers, and the throughput
does not depend on TAPS. The figures you find here are for TAPS = 8 unless
they are given as a formula in TAPS.

Line flow
---------

Input line n of a swath is counted from the swath start and is the same line in
every slice. Each slice writes it into bank n mod (TAPS+1), two transfers to a
64-bit word, so a line fills addresses 0 to 255 of one bank. When all eight
slices report line n written, line_sync pairs it with motion record n, and
resample_sched decides slot n. A slot is either empty or yields one output line
with a phase. For a yielding slot, kernel_sel sends the 16 zone indices of each
slice, and each slice loads the coefficients of its zone 0. line_sync then
starts the slot in all slices in the same cycle. A yielding slot reads lines n
to n-7 from eight banks at the same address and sends the filtered line on the
output link, while line n+1 is written into the ninth bank.

Throughput and line period
--------------------------

A slice moves two pixels a cycle, so a line of 1,024 columns takes 512 cycles.
That is 2.2 M lines/s, and 8 x 2 x 1.125 G = 18 Gpx/s for the block. The
sensor's maximum of 2.0 M lines/s is one line every 1,125 / 2.0 = 562.5
cycles. A yielding slot needs more than its 512 cycles of bank reads, because
the next slot can start only after the kernel loop has run on the finished
line's metric:

==============================================================================  ==========
Step of a yielding slot                                                         Cycles
==============================================================================  ==========
Bank reads, 256 words at one word every two cycles                              512
Drain, last bank address to the final metric in the met\_ port register         about 14
Final metric to krn_ready in the slice (section Kernel loop)                    23
krn_ready to the top, start decision, lin_go port register, first bank address  about 4
Total                                                                           about 553
==============================================================================  ==========

The sustained rate must stay at or under 562 cycles per line. The testbench
measures it as FIGURE line_cycles in test=workload. It measures 550 cycles,
which leaves 12 cycles (2.1%) of the sensor period. You should check it after any change to the drain or the
kernel loop. The link stages add latency on the links but no cycle to the line
period. When the read side is faster than the sensor, slots wait for their
input lines. When it is slower, for example under output back-pressure, the
slice holds pxi_ready low at the next line start.

Slice
=====

Read pipeline
-------------

Every tap bank is read at the same address once every two cycles. The 64-bit
word serves two cycles, the low half first, and each half holds two pixels of
one line. The pipeline has one register per step and does not stall, because a
read is issued only when the output FIFO has room for its result.

=====  ============  ========================================================================
Stage  Register      Work
=====  ============  ========================================================================
1      bank address  One address for all tap banks, issued with credit.
2      macro         The macro samples the address and registers the read data inside.
3      macro output  Output register of each bank, shared with the BIST compare.
4      crossbar      For each tap a 9:1 select of a 32-bit half word. The bank comes from the
                     rotation pointer and the half from the cycle parity.
5, 6   multiply      16 products, 16-bit unsigned pixel times 12-bit signed coefficient.
7, 8   adder tree    One tree of eight products for each of the two pixels.
9, 10  scale         Product with the 8-bit unsigned scale.
11     round         Round half up and saturate to 0 to 65,535.
12     output store  16 entries of 33 bits (sol and two pixels).
13     output skid   Output register, which drives pxo_valid, pxo_sol and pxo_data, and one
                     spare entry.
=====  ============  ========================================================================

Line banks and rotation
-----------------------

The nine banks u_bank_0 to u_bank_8 are single-port 256x64 macros. Input line n
goes to bank n mod 9, and the rotation pointer holds n mod 9 for the newest
line. In a slot for line n, tap t reads bank (n-t) mod 9, so eight banks are
read and the ninth takes the incoming line. Transfer 2w of a line goes into
bits 31:0 of word w and transfer 2w+1 into bits 63:32, and one bank write
happens every second transfer.

With W lines written and D slots done since the swath start, a new input line
may start only when W <= D + 1. Line n+1 goes into the bank of line n-8, which
slot n-1 reads as its last tap, so this interlock keeps a read and a write out
of one single-port bank in the same line. The rule holds for every TAPS, since
line n+1 then overwrites line n-TAPS.

Input port
----------

pxi_valid, pxi_sol and pxi_data are sampled in every cycle by port flops with
no reset and no enable, and pxi_ready comes from a flop. A sampled transfer
counts only if pxi_ready was high in its cycle. With the transfer at the port
in cycle t, the word reaches its bank as follows:

=====  =====================================================================
Cycle  Place of transfer 2w+1
=====  =====================================================================
t      Port, with pxi_valid and pxi_ready high.
t+1    Port flops. The packer classifies it and joins it to transfer 2w.
t+2    Packer write register, word w for the bank of the line.
t+3    Bank pin register. The macro writes the word at the end of the cycle.
t+4    lin_written, if it was the last transfer of the line.
=====  =====================================================================

pxi_ready for the next cycle is raised only if the line is still active after
this cycle, or if lin_in_en is high and the next line may start (W <= D + 1).
Whatever stands in the port flops in the next cycle is therefore taken in that
cycle, and the transfer taken in the cycle in which pxi_ready falls is never
lost. At a line end pxi_ready is still high in the cycle after the last
transfer, because it was decided before that transfer reached the packer. A
transfer taken in that cycle with sol = 1 starts the next line at once if the
interlock allows it. Otherwise it waits in a held copy, pxi_ready stays low
until the interlock allows the line, and the held transfer then becomes the
line's transfer 0. A transfer with sol = 0 in that cycle is a framing error and
is discarded. No transfer arrives while one is held, so the held copy needs
only one entry.

pxi_ready is low while core_rst_n is low and in the first cycle after it rises.
The port flops' contents are ignored until pxi_ready has been high.

Arithmetic
----------

For output column c of a yielding slot n, with kernel k of the column's zone
(z = c / 64 within the slice), the result is bit exact to these formulas:

.. code-block:: text

   x(t) = pixel of column c in line n-t, 16-bit unsigned, t = 0 .. TAPS-1
   h(t) = kernel bits [12t+11:12t], signed 12-bit (Q2.10)
   s    = kernel bits [127:120], unsigned 8-bit (Q1.7)
   acc  = sum over t of x(t) * h(t)          signed, within 32 bits
   y    = acc * s                            signed
   out  = clamp((y + 2^16) >>> 17, 0, 65535)

The shift is arithmetic, so the rounding is half up. Kernel bits that TAPS does
not use are ignored. The largest accumulator at TAPS = 10 is
10 x 65,535 x 2,048 = 1.34 x 10^9, below 2^31.

Output FIFO, skid and credits
-----------------------------

A bank read produces two output transfers. The rounding register pushes every
pair into a 16-entry store, which feeds a two-entry output skid: the output
register that drives pxo_valid, pxo_sol and pxo_data, and a spare entry. An
entry moves from the store into the skid in every cycle in which the store holds
one and the spare is free. The spare's free flag is a register, which is the
skid's ready towards the store, so the store, its pointers and the read credits
never see pxo_ready. Each move returns one read credit.

A read is issued only if the store occupancy plus the transfers in flight plus
2 is at most 16. With pxo_ready high the store holds at most a few entries and
about 11 transfers are in flight, so reads run at full rate. With pxo_ready low
the reads stop, the slot takes longer, and nothing in the pipeline is lost.
pxo_sol is set on the first transfer (columns 0 and 1) of every output line.

pxo_ready steers the skid directly, in the cycle in which it arrives:

=========  =========  ======  ==========================  ==========================
pxo_valid  pxo_ready  Spare   Output register next        Spare next
=========  =========  ======  ==========================  ==========================
0          any        free    entry moved from the store  free
1          1          free    entry moved from the store  free
1          1          full    spare entry                 free
1          0          free    held                        entry moved from the store
1          0          full    held                        held
=========  =========  ======  ==========================  ==========================

pxo_valid is high in the next cycle if the output register holds an entry.
Because the free flag is registered, the store sees a fall of pxo_ready one
cycle late, and the entry moved in that cycle goes into the spare. Two entries
are enough for that one entry, so any pattern of pxo_ready is followed at one
transfer a cycle, with every transfer once and in order. A register on
pxo_ready at the port would let one more entry leave after ready fell, which
no two-entry stage outside the slice can take at full rate.

With pxo_ready high, a pair in the rounding register in cycle r is in the store
in cycle r+1 and at the port in cycle r+2. While core_rst_n is low the store,
the spare and the output register are empty from the first clock edge, so
pxo_valid is low. The store data has no reset and is read only behind its count.

Edge-energy metric
------------------

The metric of an output line is the sum of abs(out[c] - out[c-1]) over the
slice's columns c = 1 to 1023. It is at most 1,023 x 65,535, which
fits 26 bits. The metric is final after the last pair leaves the rounding
stage. It is then sent on met_data with a met_valid pulse, in the same cycle as
the lin_done of the yielding slot.

Coefficient store
-----------------

The coefficient table u_ctab is a 1R1W 128x64 register file. It holds 64
kernels, kernel k in word 2k (record bits 63:0) and word 2k+1 (bits 127:64).
The top writes it through the ctab\_ port, both words of a kernel in two
consecutive cycles, and not while a yielding slot runs. The slice keeps:

* The zone queue holds the 16 kernel indices of the next yielding line, zone 0
  first, as they arrive on krn_valid and krn_index.
* The shadow registers hold the two words of the next zone.
* The active registers feed the multipliers.

The record layout and the way you load a kernel are given in the interface
specification, section Kernels.

As soon as the zone-0 index is in the queue, the slice reads that kernel's two
words into the shadow registers. It raises krn_ready once zone 0 is in the
shadow registers and all 16 indices are in the queue. At lin_go with
lin_yield = 1 the shadow moves to the active registers and krn_ready falls. During zone z the slice reads zone z+1's words
into the shadow, and the swap happens exactly when the first pixel pair of
zone z+1 enters the first multiply stage. A zone is 64 columns, 32 cycles, so
the two reads have ample time.

After any table write, a slice that holds the zone-0 index of a line that has
not started drops krn_ready and reads zone 0 again. When a line starts, the
shadow registers therefore hold no word older than the last table write.
line_sync adds a guard for the krn_ready round trip (section Line synchronizer).

BIST collar and clock gating
----------------------------

Every macro has a collar. With bist_mode = 1 the collar takes address, data,
enable and write enable from the bist\_ port registers, and the top keeps the
functional side idle. A write stores {64{bist_data}} at bist_addr. A read
compares the macro output register with {64{bist_data}} delayed to the same
cycle and sets the macro's sticky fail bit on a mismatch. bist_clear clears the
fail bits. An address beyond a macro's depth (128 and above for the table)
causes no access and no compare in that macro. The latency from the slice port
register to the compare is fixed.

Each bank clock passes a dcr_clk_gate that is enabled only in cycles with a
functional or BIST access, with its test enable tied to scan_en. The table
clock does not need a gate.

Slice registers
---------------

Every slice input is registered at the port, and every output comes from a
flop. pxi_valid, pxi_sol and pxi_data go straight into port flops, and
pxi_ready, pxo_valid, pxo_sol and pxo_data come straight from flops (section
Input port and section Output FIFO, skid and credits). The one exception is
pxo_ready, which steers the output skid in the cycle it arrives. The skid
prepares the output register's next word for both values of pxo_ready, and
pxo_ready only selects between them for the 33 data bits and sets pxo_valid
and the spare's free flag. No path runs from a slice input to a slice output
without a register.

=============================  ==============  =====================================
Slice state                    Size            Reset and clear
=============================  ==============  =====================================
rotation pointer               4 bits          0 at reset and lin_clear
lines written W, slots done D  counters        0 at reset and lin_clear
zone queue                     16 x 6 bits     empty at reset and lin_clear
shadow, active coefficients    2 x 128 bits    none, qualified by krn_ready
output store and skid          18 x 33 bits    empty at reset
metric accumulator             26 bits         0 at the start of every yielding slot
BIST fail bits                 TAPS+2 bits     0 at reset and bist_clear
=============================  ==============  =====================================

Top units
=========

Motion front end (motion_fe)
----------------------------

A motion word carries two scan-axis encoder positions (enc_a, enc_b), one
accelerometer sample (accel) and a mark bit that flags an exposure line
boundary. The word format is given in the interface specification, section
Motion words. At most one word arrives per cycle, and the front end does not
stall. From every word it derives:

.. code-block:: text

   pos    = enc_b + ((enc_a - enc_b) >>> 1)   difference signed 20 bits, sum modulo 2^20
   yaw    = enc_a - enc_b                     signed 20 bits, saturated to signed 16
   jitter = (accel * accel) >> 12

pos is the midpoint of the two encoders on the 2^20 circle. It equals
(enc_a + enc_b) >> 1 away from the wrap and stays continuous while one encoder
has wrapped and the other has not.

After reset or a swath start, words are dropped and counted in MOT_DROP until
the first mark. That mark sets the start boundary to its pos and opens line 0,
and its jitter term is not counted. Every later word adds its jitter term to
the line's accumulator, which saturates at 2^24-1. A mark closes the current
line, including its jitter term, opens the next line and clears the
accumulator. The record of the closed line contains:

============  ==========  ==============================================================
Record field  Width       Value
============  ==========  ==============================================================
P             20          pos of the closing mark (line end boundary)
v             signed 20   P minus the previous boundary
verr          signed 20   v - NOMINAL as a signed 21-bit value, saturated to signed 20
yaw           signed 16   yaw of the closing mark
jitter        24          accumulator of the line
============  ==========  ==============================================================

Records enter a queue 8 deep. A mark that finds the queue full drops its
record, counts it in MOT_DROP and sets mot_overflow, which stays set until the
next swath start. Record and line alignment is then lost until that swath
start. When all slices have written line n, the record at the head of the queue
is popped and paired with it, and LINE_COUNT counts the pair. If the queue is
empty, line_sync waits and wait_motion is set. Because records are paired in
order rather than by time, a long stall of the pixel path does not move motion
data onto the wrong line.

Resample scheduler (resample_sched)
-----------------------------------

The scheduler runs once per input line in swath order. It keeps the position
Q of the next output line (20 bits, wrapping) and uses OUT_PITCH (counts per
output line) and PHASE_SCALE (round(8 x 65,536 / counts per input line)). For
record n with end boundary P[n]:

#. Slots 0 to TAPS-2 are empty, because fewer than TAPS lines of the swath are
   written. At n = TAPS-2, Q is set to P[n] + OUT_PITCH.
#. From n = TAPS-1, d = P[n] - Q is taken as a signed 20-bit value, and
   p = (d x PHASE_SCALE) >> 16 is the distance of Q back from the end of line
   n in eighths of a line.
#. While d >= 0 and p > 15, the output at Q is dropped. DROP_COUNT increments
   (saturating at 0xFFFF), Q advances by OUT_PITCH, d decreases by OUT_PITCH
   without wrapping, and p is formed again from the new d.
#. If d < 0, no output is due and the slot is empty. Otherwise the slot yields
   with phase p[3:0], and Q advances by OUT_PITCH.

A slot yields at most one line. A phase of 0 to 7 places the output in the
newest line. A phase of 8 to 15 places it one line further back, which happens
when two outputs fall due in one input line and the second is carried into the
next slot. An output is dropped only when a third is due, so no line is
dropped while every line end stays within half an output pitch of a uniform
grid. Dropping advances Q, so the output pitch stays uniform, and the slot
then decides on the advanced Q. A stage that moves faster than OUT_PITCH a
line therefore loses only the excess outputs, and every slot still yields.
With PHASE_SCALE = 0, p is 0 and nothing is dropped.

The rule holds for every OUT_PITCH from 1 to 2^20 - 1, so one slot can drop
nearly 2^19 outputs, and the scheduler does not step once per drop. It forms
d x PHASE_SCALE and OUT_PITCH x PHASE_SCALE together, four bits of the scale a
cycle, and decides a slot with no drop 7 cycles after the pop of its record.
Drops take a closed form. With N = d x PHASE_SCALE - 2^20 and
M = OUT_PITCH x PHASE_SCALE, the slot drops floor(N / M) + 1 outputs, and the
next output's d x PHASE_SCALE is (N mod M) + 2^20 - M, so its phase needs no
second multiply. The division retires two quotient bits a cycle and adds each
pair's multiple of OUT_PITCH to the next position's advance a cycle later, so a
slot with any number of drops is decided 19 cycles after the pop.

At full rate the record is popped about 31 cycles before the running slot
ends, and the kernel selector is ready to deliver 6 cycles after the decision.
A decision within 24 cycles of the pop therefore adds nothing to the line
period, whatever the number of drops.

Kernel selector (kernel_sel)
----------------------------

The selector runs once before every yielding slot. Its inputs are record n
(verr, yaw, jitter), the phase, and the metric sum S of the most recent
yielding output line (0 after a swath start). For every global zone
Z = 0 to 127 (slice Z / 16, local zone Z mod 16):

.. code-block:: text

   zoff  = 2Z - 127                                  signed
   t_v   = abs(verr) >> vel_shift
   t_y   = (abs(yaw) * abs(zoff)) >> yaw_shift
   t_j   = jitter >> jit_shift
   t_m   = S >> met_shift
   smear = min(t_v + t_y + t_j + t_m, 2^24 - 1)
   class = (smear >= TH0) + (smear >= TH1) + (smear >= TH2)
   index = phase * 4 + class

The shifts come from SHIFTS and the thresholds from TH0, TH1 and TH2. Every
term except t_m is ready before the metric, so only the metric term and the
compare sit inside the kernel loop. In cycle j of the delivery, local zone j is
sent to all eight slices at once (krn_valid and each slice's krn_index), so a
delivery takes 16 cycles.

Metric sum (metric_sum)
-----------------------

S is the sum of the eight met_data values of one output line, 29 bits wide
(8 x 2^26). It is updated at every yielding slot's last met_valid and cleared
at the swath start.

Line synchronizer (line_sync)
-----------------------------

line_sync starts slot n with lin_go and lin_yield to all eight slices in the
same cycle when every condition holds:

* every slice has written line n,
* record n is paired and scheduled,
* every slice has signalled lin_done for the previous slot,
* for a yielding slot, every slice shows krn_ready and no table write happened
  in the last 8 cycles.

The guard of 8 cycles covers the krn_ready round trip after a write. The first
ctab_we leaves the top's drive register in cycle 0 and is in the slice port
register in cycle 1. krn_ready falls at the slice output in cycle 2 and at the
top's input register in cycle 3, so a stale krn_ready can be seen for 3 cycles.

OUT_COUNT counts the yielding slots started. SYNC_ERR adds the lin_sync_err
pulses of all slices and saturates at 0xFFFF.

A swath start (CTRL.swath_start) sets swath_pending and drops line_enable to
the west link stages, which stop new lines at the pins, and lin_in_en to all
slices three cycles later (section Pixel link stages). When no slice shows
lin_busy, no started slot is outstanding and no kernel waits for its table
write, line_sync pulses lin_clear. It clears Q, S, the line counts, the record
queue and the front end, which then drops words until the next mark, and
clears mot_overflow and the counters. It then clears swath_pending and raises
line_enable and lin_in_en together. A core reset has the same effect as a
swath start. Output lines of the new swath start only when TAPS lines of it are
written.

The drain does not trust lin_busy for the first 15 cycles. A line that a west
pin takes in the last cycle before its stage sees line_enable low is in the
slice's port register in cycle 3 of the drain, and from cycle 7 line_sync's
copy of lin_busy shows every slice's answer to the fallen lin_in_en. A line
started in that window therefore holds the drain like any other partly written
line.

A committed kernel waits in the core until no yielding slot runs. Both words
are then written to every slice's table in two consecutive cycles (ctab_we,
ctab_addr 2k and 2k+1), and kernel_write_pending clears. When the write and the
start of a yielding slot are both possible in one cycle, the write goes first
and the guard delays the slot.

A BIST start holds the inputs and waits for idle like a swath start. bist_seq
then runs with bist_mode = 1, and a swath start follows automatically. BIST
overwrites every table and bank, so the kernels must be loaded again.

AHB bridge (ahb_bridge)
-----------------------

The bridge is an AHB-Lite slave on ahb_clk. It accepts only 32-bit accesses to
word-aligned offsets of the register map and answers anything else with a
two-cycle ERROR. ID, STATUS, KDATA0 to KDATA3 and BIST_FAIL0 to BIST_FAIL2 are
held in the bridge. Every other register is in the core and is reached through
a toggle handshake (section Clock domain crossings). The bridge keeps one core
request outstanding and stalls the bus until it completes. The register map and
the bus behaviour are given in the interface specification.

For KCOMMIT the bridge holds the 128 staged KDATA bits and the index with the
request. The core acknowledges when it captures them into the core staging
register, so the KDATA registers are free again as soon as the commit
completes. If an earlier kernel still waits for its table write, the core
delays the acknowledge.

Register reads
--------------

Every core register is read from the unit that holds it, so no read
multiplexer sits at the hub. When core_regs executes a read, it sends a strobe
to each unit that owns the address and one registered copy of the address to
all of them. Each unit copies the request, registers a one-hot select for each
of its registers, and loads its read word from those selects. A unit whose
strobe is low returns 0. The four words are ORed into one register in
core_regs, which then loads the held read data (rdata) and acknowledges.
CORE_STATUS is assembled the same way, because its bits come from three units.

======================  ===========================================  =====
Unit                    Registers                                    Owner
======================  ===========================================  =====
core_regs               CTRL, NOMINAL to TH2, KCOMMIT,               0
                        CORE_STATUS.kernel_write_pending
resample_sched          DROP_COUNT                                   1
motion_fe               MOT_DROP, CORE_STATUS.mot_overflow           2
line_sync               LINE_COUNT, OUT_COUNT, SYNC_ERR,             3
                        CORE_STATUS bits 0, 1 and 3
======================  ===========================================  =====

The read path has a fixed length, counted in core_clk cycles from the cycle in
which core_regs executes the read:

=====  ===========  ==========================================================
Cycle  Place        Register
=====  ===========  ==========================================================
1      core_regs    Owner strobes and the request address
2      unit         Copy of the strobe and the address
3      unit         One-hot selects, split into lanes of at most 16 bits
4      unit         Read word and its valid
5      core_regs    OR of the four words and the read valid
6      core_regs    Held read data, then the acknowledge toggle
=====  ===========  ==========================================================

The acknowledge waits for the read valid, so the path needs no multicycle
exception. A select that covers more than 16 bits is kept as two registers, one
for bits 15:0 and one for the bits above. The bridge reads its own registers the
same way: it registers one-hot selects in the address phase and loads
ahb_hrdata from them in the wait state. It also takes the core's read data in a
wait state of its own after the acknowledge, from registered selects, so that no
enable spans all 32 bits. The read path and this wait state make up the extra
time that a core read holds the bus, as the interface specification gives it
in section Transfers.

BIST sequencer (bist_seq)
-------------------------

The sequencer runs March C- on all 80 macros at once, one operation per cycle,
with the commands broadcast to the slices at a fixed latency:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

Every element runs over addresses 0 to 255, and each macro acts only on the
addresses within its depth. The table therefore sees a complete March C- over
addresses 0 to 127 and does not read a word that an aliased address has
already written. The sequencer issues
bist_clear before the first element and signals done once the last compare has
passed the collar. It then latches the fail bits into the top (bit 10p+m for
slice p, m = 0 to 8 for the banks and 9 for the table) and sets bist_done.

Pixel link stages (pxi_stage, pxo_stage)
----------------------------------------

Each slice's links pass two stages in g_link[p] of the top, u_pxi_stage beside
the west pins and u_pxo_stage beside the east pins. Valid and ready stay the
protocol on both sides of a stage. The pins go straight into registers or
leave registers, and the wire between a stage and its slice port is a
register-to-register path of one cycle in each direction. Both stages are
reset with the slice behind them (slice_rst_n).

The east stage has two entries, a head that drives pxo_valid, pxo_sol and
pxo_data, and a skid behind it. pxo_ready steers both entries directly, with no
register of its own, so the head moves in the same cycle in which the pin takes
it. The ready towards the slice is a register that is low exactly while the
skid is full. When pxo_ready falls, the transfer that the slice sends before it
sees its ready fall lands in the skid. Any pxo_ready pattern is therefore
followed at one transfer a cycle, and no transfer is lost or repeated. A
register on pxo_ready would let one more transfer out after ready fell, which
two entries cannot absorb at full rate.

The west stage has one entry and keeps the slice's input rule at the pins. It
counts the transfers of a line from its sol as the slice does, and a sol inside
a line starts the count again at transfer 0. Transfers without sol between
lines are passed on, and the slice discards and counts them. pxi_ready falls
after the 512th transfer and rises for the next line only when the line's last
transfer has left the entry and the slice's ready, seen after the round trip,
is high. Because the slice takes every transfer of a line that it has started,
one entry is enough, and pxi_ready stays high from a line start to its end.
For a line whose last pin transfer is in cycle 0, with the slice able to take
the next line:

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      Last transfer at the pin. pxi_ready is low from cycle 1.
1      Transfer in the stage entry, taken by the slice port.
2      Transfer in the slice port register, where the slice closes the line.
3      The slice's ready answers for the next line and is seen by the stage.
4      pxi_ready high at the pin, if the slice's ready was high in cycle 3.
=====  ==========================================================================

A line therefore costs 3 idle cycles at the west pin, 515 cycles at full rate
against the 562.5 of the sensor period. Before cycle 3 the slice's ready still
shows the line in progress, which is why the stage does not use it earlier.
When the slice holds a line start back, pxi_ready rises one cycle after the
slice's ready.

The latency of every path through the stages is given in the interface
specification, section Link stages. Each path passes one register of its
stage: the entry, pxi_ready, the head, or the ready towards the slice, which
falls once the skid is full. A west pin transfer also passes the slice's port
register.

While slice_rst_n is low, both stages are cleared from the first clock edge
that samples it. pxi_ready and pxo_valid are then low, and so is the east
stage's ready to the slice. After the reset the west stage treats the slice as
having just closed a line, so pxi_ready stays low until the slice's ready has
been seen high. A transfer that the pin offers in the cycle in which the reset
is first sampled is lost, like every other transfer in flight at a reset.

Between lines the slice's ready falls only when lin_in_en falls at a swath or
BIST start, and the one entry cannot absorb a line whose sol the pin took just
before that fall. The top therefore stops line starts at the pins first.
line_sync drives line_enable to every west stage, which registers it at the
die edge and keeps pxi_ready low between lines while it is low. A line already
started at the pin completes as usual. lin_in_en to the slices falls three
cycles after line_enable, so that the last line start the pins can take is in
the slice's port register while the slice's own copy of lin_in_en is still
high. With line_enable low at the hub from cycle 0:

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      line_enable low at line_sync's register.
1      Stage enable register low. A sol taken at the pin in this cycle is the last.
2      pxi_ready low between lines at every west pin. The last sol in the entry.
3      lin_in_en low at the slice pin. The last sol in the slice port register.
4      lin_in_en low in the slice's port register.
5      The slice's pxi_ready low, unless a line is active or held in the port.
=====  ==========================================================================

The slice's equations need a lead of two cycles, because a line start in its
port keeps pxi_ready high in the same cycle in which lin_in_en_q would drop it.
The third cycle puts the line start ahead of the fall, so the stage does not
rely on that ordering. lin_in_en rises in the same cycle as line_enable, so it
is high in every cycle in which line_enable is high and in the three cycles
after, whatever the low time. A later rise, as a plain delay would give, could
let a stage raise pxi_ready after a short low time on a slice ready that falls
again inside the new line. Every path involved is a plain register-to-register
path of one cycle. The lead costs three flops in line_sync and one in each
west stage. It adds no idle cycle to a line at the pin and does not lengthen
the drain, which waits 15 cycles in any case.

==================  ======  ===============================================================
Stage               Flops   Content
==================  ======  ===============================================================
pxo_stage           69      head and skid of 33 bits each, 2 valid flags, slice ready
pxi_stage           48      entry of 34 bits, line count and state, pxi_ready, line enable
Eight of each       936     in the top's core_clk scan chains
==================  ======  ===============================================================

The flop counts come from a generic yosys synthesis of each stage alone, which
make link-test runs. The same target runs a unit bench for each stage on three
seeds. The east bench drives random pxo_ready patterns behind a model of the
slice's output skid and checks every transfer once and in order, one transfer
a cycle while the slice sends at full rate, and pxo_valid and the slice's ready
low in reset. The west bench drives lines with random valid gaps, stray
transfers and early sols into a model of the slice's registered input port
that holds line starts back for up to several hundred cycles, with random
resets. It checks that pxi_ready never falls inside a line, that every
transfer reaches the slice once and in order, and that no pin transfer is
taken while the slice is in reset or before its ready has been seen after
reset. Six broken stages in tests/links/mutants must each fail their check.
make link-swath-test drives line_enable as line_sync does, with random low
times of 1 to 40 cycles, some of them timed around a line start, and builds the
slice's lin_in_en from it with the lead of three cycles. It also checks that
every line start reaches the slice's port register while the slice's
lin_in_en is still high. The same target must see a stage that ignores
line_enable lose transfers, and it must see the line-start check fail with a
lead of two cycles and the transfer check fail without a lead.

Line protocol and kernel loop
=============================

Line handshake
--------------

=================  ========================================================================
Signal             Use
=================  ========================================================================
lin_in_en          Level from the top. The slice may accept the start of a new input line.
lin_written        Pulse when all 256 words of an input line are in the bank.
lin_go, lin_yield  Start of the next slot in all slices, yielding or empty.
lin_done           Pulse when the slot is finished. A yielding slot is finished when the last
                   pixel has left the rounding stage and the metric is final. An empty slot
                   is retired within 4 cycles without bank reads.
lin_busy           Level. An input line is partly written or can start (pxi_ready high, or a
                   line start in the port), or a slot runs. After a line's last transfer in
                   cycle t it falls at the earliest in cycle t+3.
lin_clear          Swath start pulse. Clears the line counts and the rotation pointer.
lin_sync_err       Pulse for every framing error on the input link.
=================  ========================================================================

lin_written, the record pairing and lin_done form a barrier across the eight
slices. Slot n starts only after every slice has all of line n, so tap 0 does
not read a bank that is still being written. A slow slice, a stalled
input link or a blocked output link holds all eight slices at the next slot
start, and the input interlock then holds every link at its next line start.

Kernel loop
-----------

Between two yielding lines the kernel of the next line depends on the metric
of the last one. The limit from the farthest slice's final metric to the new
coefficients in its shadow registers is 13 cycles, and the design takes all 13:

=======  =====  ================================================================
Cycle    Place  Step
=======  =====  ================================================================
0        slice  Final metric in the met\_ port register.
1        top    Captured at the hub, at most about 230 um away.
2        top    Sum S of the eight metrics in carry-save form, after four
                carry-save levels (sum and carry registers).
3        top    Both vectors shifted right by met_shift, and the carry out of
                the bits shifted off.
4        top    TH0 to TH2 less the metric term, one carry-save level and a
                30-bit add each.
5        top    Class and index of zone 0 for each slice.
6        top    Index in the krn\_ drive register.
7        slice  Index in the krn\_ port register, which starts the zone-0 fetch.
8 to 12  slice  Fetch request, table address, read and output register of both words.
13       slice  Shadow registers complete with zone 0.
23       slice  Index of zone 15 in the queue and zone 0 loaded, so krn_ready is set.
=======  =====  ================================================================

The loop takes exactly the 13 cycles allowed, with none in hand, because the
table's address register and output register each take a cycle in the slice.
No stage may therefore hold both the hub's capture wiring and a wide
carry-propagate add. S is never resolved in a register. Cycle 2 ends with the
sum and carry vectors, and cycle 4 folds them into each threshold subtraction
as one more carry-save level. Because the shift of cycle 3 acts on both vectors
apart, it also keeps the carry out of the bits that it drops, which the adder
of cycle 4 takes in at bit 0. The classes are exactly those of the selector's
formula, and the saturation of t_m is left out because every threshold fits 24
bits.

The indices of zones 1 to 15 follow the zone-0 index in consecutive cycles, and
krn_ready waits for the last of them, so the line period counts 23 cycles for
the loop (section Throughput and line period).

You can measure the loop with make kernel-loop, compare metric_sum and
kernel_sel with those of an earlier revision under random inputs with
tests/kernel_loop/equiv.sh REVISION, and time cycles 2 to 6 before layout, with
no wire, with tests/kernel_loop/time_cycles.sh.

Clocks, resets and crossings
============================

Clocks
------

========  ========  ====================================================================
Clock     Period    Use
========  ========  ====================================================================
core_clk  0.889 ns  Datapath, control and BIST. 10 ns in scan shift.
ahb_clk   4.0 ns    AHB bridge only, asynchronous to core_clk. 10 ns in scan shift.
                    ahb_clk may stop while no access is outstanding.
========  ========  ====================================================================

Every flop is rising-edge with a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. Clock gates, synchronizers and macros
are used only through the wrappers dcr_clk_gate, dcr_sync, dcr_rst_sync,
dcr_ram_256x64 and dcr_rf_128x64.

Resets
------

core_rst_n and ahb_rst_n are active-low asynchronous inputs. Each passes a
three-flop dcr_rst_sync in its own domain, and test_mode = 1 bypasses the
synchronizer so that the pin drives the reset directly. Because the
synchronizer flops have no asynchronous reset, the synchronized reset follows
the pin by three clock edges on both assertion and release. The top sends a
registered copy of the core reset to every slice, which uses it as a
synchronous reset.

==========  ============================================
Reset       Effect
==========  ============================================
core_rst_n  Has the effect of a swath start, and also
            clears the core registers, the output FIFOs
            and the BIST state. A captured kernel that
            was not yet written is dropped. Line banks
            and tables keep their contents.
ahb_rst_n   Clears the bridge and KDATA0 to KDATA3, but
            not the BIST result, which follows the core
            reset. The core keeps running and drops a
            request that it has not processed.
==========  ============================================

Both resets can be asserted together. The minimum lengths are given in the
interface specification, section Resets, and are derived here. A core reset
must be seen by the bridge, so it lasts at least the three edges of the
core_in_reset synchronizer plus one edge for the unknown phase, which is 4
ahb_clk periods. The 32 core_clk cycles cover the reset synchronizer (3), the
registered copy to the slices (1) and the 13 stages of the read pipeline with
margin, so that every data register without a reset is flushed before the
valid flags behind it are released. A bridge reset of 6 ahb_clk periods covers
the bridge synchronizer (3 edges), the 2 edges in which the response state
becomes defined from any start, and 1 edge for the unknown phase. It is many
core_clk cycles long, enough for the core to see it through its three-flop
synchronizer.

No port accepts a transfer while the logic behind it is in reset. pxi_ready and
pxo_valid are low, motion words are dropped, and the bus answers as the
interface specification, section Resets, gives.

Clock domain crossings
----------------------

=====================  ===========  ============================================================
Signal                 Direction    Scheme
=====================  ===========  ============================================================
req toggle             ahb to core  dcr_sync (3 flops). Address, write flag and write data, and
                                    for KCOMMIT the 128 kernel bits and the index, are held from
                                    the toggle until the acknowledge.
ack toggle (req_seen)  core to ahb  dcr_sync. The read data is held in the core until the next
                                    request.
core_in_reset          core to ahb  dcr_sync of the synchronized core reset.
bridge reset           ahb to core  dcr_sync of the bridge reset flop.
bist_done              core to ahb  dcr_sync. The 80 fail bits are held data and read as 0 until
                                    the synchronized bist_done is set.
=====================  ===========  ============================================================

The core processes a request when its synchronized req differs from req_seen,
and then sets req_seen to acknowledge. The bridge completes the access when its
synchronized ack equals req. Each side has a reload rule, so that a reset
of one domain alone neither repeats nor creates a request:

* In the core, while the core is in reset or the synchronized bridge reset is
  asserted, req_seen follows the synchronized req, and a request that has not
  been processed is dropped. In a core reset a captured kernel that has not been
  written is dropped as well.
* In the bridge, req is cleared by the bridge reset. An outstanding core access
  is ended with ERROR when the synchronized core_in_reset rises. Core accesses
  answer ERROR while core_in_reset is set, and while ack and req differ with no
  access outstanding, which is the short time after a reset until the toggles
  agree.

Modes and test
==============

=====  =============================================================================
Mode   Setup
=====  =============================================================================
func   core_clk 0.889 ns and ahb_clk 4.0 ns, scan_en = 0, bist_mode = 0.
mbist  As func, with the collars selected (bist_mode = 1) and driven by bist_seq.
shift  scan_en = 1, both clocks at 10 ns, test pins at half the shift period.
=====  =============================================================================

The functional and the BIST paths into every macro close at 889 ps. Their
mutual exclusion is not used as a timing exception.

Scan is stitched by a project script after placement, so you will find no
scan chains in the RTL. Every slice has 8 chains on scan_in[7:0] and
scan_out[7:0], which stay inside the slice. At the top, chains 8p to 8p+7
belong to slice p. Chains 64 to 66 hold the top's core_clk flops. Chain 67
begins with the top's ahb_clk flops and continues into the core_clk flops that
chains 64 to 66 cannot hold, through a lockup latch. In shift both clocks come
from one tester waveform and are timed together. Every other chain holds flops
of one clock only, a chain holds at most 1,200 flops, and the scan outputs are
tied low until stitching. The top's scan outputs are gated by scan_en, so they
stay low in functional use and are timed only in shift, where the test pins'
budget is half the shift period. test_mode = 1 bypasses the reset
synchronizers, and the clock gates take scan_en as their test enable.

Floorplan
=========

Die and arrangement
-------------------

The die is a rectangle of 504.7 x 388.3 um (1.3:1). Two rows of four slices
sit on either side of a horizontal top band, so that the hub at the centre of
the band is close to every slice and every slice's control edge faces it. The
north row holds u_slice_0 to u_slice_3 from west to east, placed R0 and MY
alternately, and the south row holds u_slice_4 to u_slice_7, placed MX and R180
alternately.

===============  ======================================================================
Dimension        Arithmetic
===============  ======================================================================
Width            4 slices x 112.2 + 3 channels x 12 + 2 edge columns x 10 = 504.7 um
Height           504.7 / 1.3 = 388.3 um = 2 slices x 167.9 + edge channels 15.9 and 11.9 + band 24.6
Keep-out centre  x = W/4 = 126.2 um, y = 388.3 - 388.3/3 = 258.8 um from the south-west corner
===============  ======================================================================

The vertical channels between slices are 12 um, the widest allowed for a plain
channel. The band's height follows from the die's, so the channel width sets the
room for the top logic's east-west wiring. The slices block M1 to M6 and M7 runs
north to south, so every horizontal top wire runs in the band on M2, M4 and M6.
With 10 um channels the band was 18.4 um, and the placed top overflowed global
routing at the band's centre (design review DR-23). An edge channel of 12 to
16 um along the north and along the south edge carries that row's pixel links
from the west pins to the slices and from the slices to the east pins. The link
stages stand in 10 um columns along the west and east edges, beside their pins.
With 6 um columns the south-west corner, where the south pxi stages and the turn
of 140 links into the south edge channel meet, overflowed global routing (design
review DR-28). The top
logic is placed in a region of the band sized from its cell area at 56%, around
the hub at the band's centre. The synthesis of the frozen RTL gives 22,358 cells
and 3,162 um2 of top logic, so the region is 264.7 x 21.3 um. The rest of the
band carries routing and repeaters only.

Slice outline
-------------

Every signal pin of both macros is on one vertical edge on M4 (42 um for a
bank, 33.6 um for the table), so macros are never rotated and stand in pairs,
pin edge to pin edge, across a channel of 5 to 8 um. Five banks form a row
along the far edge and four form a row along the band edge west of the notch.
The table stands in the logic region between the rows, beside the multiplier
array, so the crossbar spans about 100 x 70 um.

The slice derivation below uses the abstract macro views and the cell area of
the first synthesis (44,947 cells, 5,749 um2 after the scan swap). The
planned count of 26,000 cells would have given about 103 x 156 um. At the real
count a slice of the far row's width would be 188.7 um tall, and the die could
not be 1.3:1 with channels of at most 12 um. The width therefore follows from
the die's aspect: four slices and their channels must be at least 1.3 times two
slices, the band and the edge channels, which is 4 w >= 2.6 h + 8 um.

=============  ==========================================================================
Quantity       Arithmetic
=============  ==========================================================================
Width          at least 5 banks x 16.72 + 3 pin channels x 6.26 = 102.4 um, widened in
               steps of ten sites to 113.2 um for the die's aspect
Band row       4 x 16.72 + 2 x 6.26 = 79.4 um, within the 113.2 - 23.5 = 89.7 um west of the notch
Rows needed    5,749 um2 of cells at 54% = 10,647 um2 of rows
Height         grown row by row until the rows hold the cells: 170.6 um, 10,656 um2 of rows
=============  ==========================================================================

Utilization is the standard-cell area over the row area, with macros, halos
and the notch excluded. It is 54% in the slice and 56% in the top logic region.

Monitor keep-out
----------------

The chip's process and voltage monitor needs 45 x 45 um plus a 5 um halo, a
55 um square centred at W/4 and H/3 from the north edge. No cells and no
metal below M8 may enter it. Every slice therefore carries a notch on its east
edge (in the R0 frame) that is 23.5 um deep and 55 um tall, from 26.7 to 82.1 um
above its band edge (h/3 - 1.5 um for its centre). In the north row the band
edge is at y = 204.4 um, so the notches span y = 231.1 to 286.5 um around the
centre at 258.8 um. With 10 um edge columns, the channel between u_slice_0 and
u_slice_1 is centred at x = 10 + 112.2 + 6 = 128.2 um, 2 um east of the
keep-out's centre. The two notches and the channel leave a 59 um opening, so the
keep-out has 2 um to spare on either side. The two facing notches of u_slice_0 and u_slice_1 and the
channel between them form the keep-out. The six other notches are unused,
6 x 23.5 x 55 = 7,760 um2 in all, which is far less than a row arrangement that
leaves a 55 um gap.

Pins
----

================  =====================================================================
Level and edge    Pins
================  =====================================================================
Top, west         pxi_valid, pxi_ready, pxi_sol, pxi_data
Top, east         pxo_valid, pxo_ready, pxo_sol, pxo_data
Top, north        mot\_ and ahb\_ pins, with the clocks and resets at the centre
Top, south        scan_en, test_mode, scan_in, scan_out
Slice, far edge   Pixel inputs on the west half, outputs on the east half (R0 frame)
Slice, band edge  Control, clock, reset and scan pins
================  =====================================================================

Layers and power grid
---------------------

The slices route on M1 to M6 with their signal pins on M5 and M6. Signals from
the pin channels reach the logic region on M5 and M6 over the macros. The top
routes on M1 to M7 and uses M7 over the slices for north-south runs only. M8
and M9 carry power.

The slice grid has M1 and M2 rails and M5 and M6 straps, with its power pins on
M6. The top adds M7 straps onto them and an M8 and M9 mesh, with no M7 inside
the keep-out. Power enters from the chip's bumps, VDD and VSS each on a 50 um
square grid and offset from each other by half a pitch, so a slice lies under
about 113.2 x 170.6 / 2,500 = 7.7 bumps of each net.

The bumps of both nets share one 25 um lattice, centred on the die with every
16 um pad at least 2 um inside the edge. The M9 straps run under the lattice
columns and the M8 straps along its rows, and both alternate between VSS and
VDD. Each net has a second M8 strap between its own rows, 9 um from the other
net's row and so clear of its pads, so that no cell lies more than about 17 um
of M7 from an M8 strap of its net. A bump stands wherever its column and its row carry the same net, which
on the 501.0 x 385.3 um die gives 70 VDD and 80 VSS bumps. The pad shorts the
16 um of M9 strap beneath it, so each bump is fed at nine points 2 um apart
along that strap. The points are generated from the final database into
signoff/dcr_top.sources.toml, which the top's sign-off configuration includes.
Run ``make power-sources`` after every change of the outline or the mesh. It
writes the points again and fails when they differ from the committed file, or
when a pad has no strap of its own net beneath it.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The slice takes 0.8% from its pins and the top 2.2% to
the slice pins. The drop is analysed with at least 1.5 mW in each 256x64 bank
and 1.0 mW in each 128x64 table. The bank Liberty charges 1.345 pJ per clock
edge, about 3.0 mW with a free-running clock (two edges a cycle). Gated to its
access cycles, one in two while lines run, a bank draws about 1.5 mW. Where a
macro's Liberty figure falls short of 1.5 mW (bank) or 1.0 mW (table), the power
configuration adds the difference (power.macro_mw of the slice's sign-off
configuration, each kind's largest shortfall on the workload). The macros then draw about
72 x 1.5 + 8 x 1.0 = 116 mW. These power figures rest on the abstract SRAM
models and are estimates.

Clocking
--------

core_clk and ahb_clk enter at the north centre and run down to the hub. The
top tree drives the clock pins on the band edges of the slices and the top
registers. Each slice has a tree from its clock pin, and the bank clocks pass
their clock gates. The registers on port paths stay within 30 ps of
the mean clock arrival, at both levels. The balance between the slice port
registers and the top registers is seen only in flat timing, which is the final
check.

Timing budgets
==============

Setup closes at the slow corner (0.63 V, 100 C) and hold at the slow and fast
corners, with 5% derate on cells and nets, 10% on the macros, 27 ps of setup
and 8 ps of hold uncertainty. The macros have one typical timing view, so
their timing is an estimate.

========================  ========  =========================================================
Port group                Outside   Consequence
========================  ========  =========================================================
Slice pixel ports         80%       pxi_valid, pxi_sol, pxi_data, pxi_ready, pxo_valid, pxo_sol
                                    and pxo_data. 711 ps outside and 178 ps inside to or from
                                    the port flop. Outside, the port flop and the top's link
                                    stage at the die edge form a register-to-register path.
                                    The pixel inputs also take at least 3% (27 ps) outside
                                    for hold, the link stage's clock to output and wire.
Slice pxo_ready           60%       533 ps outside for the link stage's clock to output,
                                    about 450 um of repeated wire with derate and the
                                    uncertainty. 356 ps inside for its fanout into the skid.
Slice control ports       55%       489 ps outside and 400 ps inside, in both directions.
Top pixel inputs, west    355 ps
Top pixel outputs, east   400 ps
Top motion inputs, north  450 ps
Top AHB pins, north       2.0 ns    On ahb_clk.
Top test pins, south      5.0 ns    Half the shift period.
========================  ========  =========================================================

The budgets are the starting split. The top closes
the slice pins within what the slices leave, and flat timing across both
levels with extracted parasitics is the final word. For the Vt mix, LVT is
used for flops and clock buffers, SLVT for at most 25% of the cells, and RVT
wherever the slack allows.

Sizes and margins
=================

=================================  =============================================  ==========================
Quantity                           Arithmetic                                     Result
=================================  =============================================  ==========================
Cells, planned                     8 slices x 26,000 + 14,000 at the top          222,000
Cells, first synthesis             8 slices x 44,947 + 22,343 at the top          382,000
Unique cells, first synthesis      44,947 + 22,343                                67,290
Macros                             8 x 9 banks + 8 tables                         72 + 8 = 80
Slice chain, first synthesis       4,039 flops / 8 chains                         505, limit 1,200
Top flops, synthesis               4,220 core_clk + 361 ahb_clk                   4,581
Top scan capacity                  4 chains x 1,200                               4,800, 219 to spare
Core_clk flops on chain 67         4,220 - 3 chains x 1,200                       at least 620, behind the
                                                                                  lockup latch
Kernel record                      10 taps x 12 bits + 8-bit scale                128 bits, 2 words
Table capacity                     64 kernels (16 phases x 4 classes) x 2 words   128 words, one 128x64
MBIST cycles                       10 operations x 256 addresses, plus            about 2,600, limit 30,000
                                   bist_clear, command pipeline and done
                                   synchronizer
Kernel loop                        section Kernel loop                            13 cycles, limit 13
Line period                        section Throughput and line period             550 measured, limit 562
Metric sum                         8 x 26-bit metrics                             29 bits
=================================  =============================================  ==========================

The top flop counts come from make reads-synth, a yosys synthesis of the RTL
with the link stages and the read registers and with the slice as a black box,
before scan insertion. The scan stitch reports the chain lengths of every
layout. The cell counts are planned figures, and the first synthesis records
the real count of both levels. A change of one tap moves one bank per slice (10% of the
macros) and two multipliers (about 6% of the slice's cells). TAPS stays at 8
unless another value brings cells and macros together nearer the planned
figures. If the count is still off, the planned size is corrected, never padded
or cut.

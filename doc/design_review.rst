=============
Design review
=============

Before design work the plan was checked by working concrete cases through it:
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Every
fault that a failing case could show was fixed in the specification, or the
reason for leaving it is given. A second check of the fixed plan found five
more cases (DR-13 to DR-17). DR-19 and DR-20 came from the first synthesis and the
first kernel loop measurement, DR-21 from the four-state netlist simulation, DR-22
from a bench probe and DR-23 from the top's first global route. DR-11 and DR-12 were
not taken, and DR-18 records a departure from the plan. DR-24 to DR-27 came
from a check of the changes after the first full pass of both levels through
layout and sign-off. DR-34 to DR-36 came from sign-off and flat timing of the top
layout T19g, DR-37 and DR-38 from flat timing and the netlist simulations of
T20, and DR-39 from sign-off of T20 and the routes of T21. DR-40 to DR-43 came
from tests at the top's ports, DR-44 from a check of the power configuration,
DR-45 from the clock arrivals of the top layout T22, DR-46 from sign-off of T24,
DR-47 from tests of the line period at the top's ports, and DR-48 from flat timing
of the top layout T27.

The table names the run or check that covers each case. Bench runs are named
by their test (test=sensor and so on) and their case where one is fixed. The
results are kept in the run records, not here, and a case marked open has no
covering run yet.

=====  ========  ================================  ==================================  ==========================
ID     Severity  Failing case                      Fix or reason for none              Covered by
=====  ========  ================================  ==================================  ==========================
DR-1   high      Macros in columns along the 156   Two macro rows in pin-to-pin        Placed slice floorplan and
                 um sides of a 104.5 x 156 um      pairs, five banks on the far edge   its picture, make
                 slice. Three banks fit a side,    and four on the band edge west of   check-floorplan
                 and the notch side takes one      the notch, the table in the logic
                 bank and the table, so only 4 of  region. Width from the far row,
                 9 banks fit.                      height from the cells at 54%.
DR-2   high      The read side (about 552 cycles   Slot n starts only after every      test=sensor (a line every
                 a line) is faster than the        slice has written line n, the       563 cycles, gaps near a
                 sensor (562.5). Output line n     previous slot is done and the       line end),
                 started while line n was still    kernels are loaded.                 test=backpressure
                 arriving, and one single-port
                 bank was read and written at
                 once.
DR-3   high      A reset of one domain alone       A side in reset loads its toggle    test=resets
                 cleared its toggle, and after     from the other side. core_in_reset
                 release the held access was       is synchronized into ahb_clk, core
                 repeated (a BIST start            accesses answer ERROR and an
                 overwrites every macro). No core  outstanding one is withdrawn.
                 reset status existed on ahb_clk.  Minimum reset lengths cover the
                                                   other domain.
DR-4   high      An access in the three ahb_clk    Every transfer gets the two-cycle   test=resets (access in the
                 edges after ahb_rst_n rose        ERROR while the bridge reset is     first cycle after each
                 completed with OKAY and was       asserted.                           reset)
                 lost.
DR-5   high      One March stream over 256         Every macro acts only on addresses  test=mbist (all 80 fail
                 addresses wraps the table         within its depth.                   bits clear),
                 address, so address 128 reads                                         test=mbist_fault (only the
                 word 0 after it was written and                                       injected macro flagged)
                 every good table fails.
DR-6   medium    A kernel takes four AHB writes,   The kernel is staged in the bridge  test=rewrite (case
                 and a zone read in that time got  and both table words are written    rewrite)
                 new taps 0 to 4 with old taps     in consecutive cycles between
                 and scale.                        output lines.
DR-7   medium    The fail bits and done crossed    bist_done is synchronized and       test=mbist (reads during
                 untimed, so a read at the done    qualifies the held fail bits. Core  and after the run),
                 edge could miss a far fail bit.   accesses answer ERROR in a core     crossing check open, not
                                                   reset.                              run yet
DR-8   medium    The 18 um top band of 8,100 um2   The top logic gets a region sized   make check-floorplan-top
                 held 14,000 cells at only 19 to   at 56% around the hub, and the
                 30% utilization, against 56%.     rest of the band is routing and
                                                   repeaters.
DR-9   medium    A free-running bank draws 3.0 mW  Bank clocks are gated to their      IR analysis, open, not run
                 by its Liberty, and 1.5 mW added  access cycles (about 1.5 mW,        yet
                 on top gave 4.7 mW, three times   estimate). Power is added only
                 the assumed figure.               where a macro falls short. The
                                                   drop is split 0.8% slice, 2.2%
                                                   top.
DR-10  low       With taps 0 to 4 in the first     A kernel is one 128-bit record      test=dense (case dense),
                 word, the second word needs 68    with tap t in bits 12t+11 to 12t    make elab-taps (TAPS 6 and
                 bits at TAPS = 10.                and the scale in bits 127 to 120.   10)
DR-11  low       Cell ceilings at twice the        Not taken. The planned counts are   Slice synthesis run
                 planned size were judged too      estimates that synthesis settings   record (44,947 cells a
                 loose.                            move by half, and the ceiling only  slice, 22,343 at the top)
                                                   catches a gross error.
DR-12  none      The pixel links were judged       Not a fault. The slice pixel ports  Flat timing of T11 and S7
                 tight, about 220 ps for up to     still got 75% outside and a         failed by 189.5 ps on
                 440 um.                           register at the port, which leaves  slice 7's west inputs, so
                                                   the top about 300 ps. The link      the links were registered
                                                   stages of DR-24 replaced this,      (DR-24)
                                                   with 80% outside.
DR-13  high      Motion samples were tied to       Exposure marks close every motion   test=stall
                 pixel lines only by time, so a    line, and the records wait in a
                 long pixel stall applied another  queue 8 deep that is paired with
                 line's motion.                    pixel lines in order.
DR-14  high      With a 3-bit phase, a second      A 4-bit phase over two lines with   test=vibration (case
                 output due in one input line was  2 class bits. The second due line   vibration)
                 dropped, so ordinary vibration    is carried into the next slot and
                 deleted output lines.             only a third is dropped (and the
                                                   slot then decides again, DR-42).
DR-15  medium    No swath start existed, so a new  CTRL.swath_start. Output is         test=swath (cases swath_a
                 swath was filtered with lines of  suppressed until eight lines of     and swath_b)
                 the previous one.                 the swath are written, so the
                                                   first TAPS-1 slots are empty.
DR-16  medium    ahb_rst_n alone while a kernel    The core sees the bridge reset and  test=resets, test=rewrite
                 commit waited in the core left a  drops the waiting request,
                 request that the bridge no        captures a kernel when it
                 longer held.                      acknowledges, and core accesses
                                                   answer ERROR until the toggles
                                                   agree.
DR-17  medium    A kernel written between lines    The slice reloads zone 0 after any  test=gap_rewrite
                 after zone 0 of the next line     table write, and line_sync waits 8
                 was loaded left zone 0 on the     cycles after a write before a
                 old coefficients.                 yielding slot.
DR-18  low       Departure from the plan. Motion   None possible. MOT_DROP counts      test=resets
                 words in a core reset are         words before the first mark and
                 dropped but cannot be counted,    records lost to overflow.
                 because MOT_DROP is itself in
                 reset.
DR-19  high      With 44,947 cells the slice at    The slice width follows the die's   Slice placement run S4,
                 the planned width is 188.7 um     aspect (4 w >= 2.6 h + 8 um),       top placement, make
                 tall at 54%, and no channel up    which gives 113.2 x 170.6 um, a     check-floorplan-slice,
                 to 12 um keeps the die at 1.3:1:  die of 501 x 385 um with 12 um      make check-floorplan-top
                 the band height comes out at -20  channels (DR-23). The notch stays
                 to -12 um.                        h/3 - 1.5 um above the band edge.
DR-20  medium    The kernel loop measured 14       The first index starts the zone-0   make kernel-loop
                 cycles against the limit of 13,   fetch from the krn port register. 
                 because the zone-0 fetch waited   The loop is 13 cycles, with no
                 a cycle for the index queue.      cycle in hand.
DR-21  medium    The bridge's response state had   The reset branch of the state       make netsim-reset
                 no reset term, so after power-up  reads a flag of its own, which is
                 ahb_hreadyout and ahb_hresp were  defined after one reset edge, so
                 unknown for one edge beyond the   the state is defined within two
                 bridge reset.                     edges from any start.
DR-22  high      A swath start written while       In the drain, line_sync pairs       test=swath +case=basic,
                 input lines wait for their        records and starts empty slots      held-line part first
                 motion records never completed.   while a slice is busy only with a   (failed before the fix)
                 With lines 0 and 1 written and    line start held by the bank
                 line 2's first transfer held in   interlock and no slot runs, so the
                 the slice's input register,       held line is taken and completes
                 lin_busy stayed high and no slot  before lin_clear.
                 could finish, since records were
                 paired only in the RUN state.
DR-23  high      The 18.4 um band could not carry  The channels are 12 um, the widest  Top routing record (T6
                 the top logic's wiring. At its    allowed, so the band is 22.4 um.    global route trials, the
                 centre 713 nets crossed it        With the top chains' pins and ends  floorplan trials), runs
                 (1,171 guides on M2, M4 and M6)   at the middle channel, T9 routes    T9 and T11 global and
                 against 1,142 tracks, since the   globally without overflow. Repair   detailed route
                 slices block M1 to M6 and M7      buffers near the band now join the
                 runs north to south.              region (T11), which cleared the
                                                   east junction. 2,287 markers were
                                                   left after six detailed rounds,
                                                   95% at the hub's register read
                                                   mux, which the distributed
                                                   register reads remove. The item
                                                   stays open until the next top
                                                   detailed route.
DR-24  high      With a register on pxo_ready at   pxo_ready steers the slice's        make slice-ports (the skid
                 the slice port, the slice acts    two-entry output skid directly,     under seven pxo_ready
                 on the east stage's ready one     with no register, and has a budget  patterns, a copy with a
                 cycle late. When the pin's        of 60% outside (533 ps). The east   register on pxo_ready
                 pxo_ready is low for two cycles,  stage's pxo_ready pin and the west  fails), make link-test
                 the slice sends one more          stage's slice ready steer their     (east stage under random
                 transfer, which is lost or        entries in the same way.            pxo_ready at the pin,
                 overwrites the one before.                                            broken copies fail),
                 Lowering the stage's ready early                                      test=workload
                 enough gives two transfers in                                         (line_cycles 550, limit
                 three cycles and a line period                                        562)
                 of about 806 cycles.
DR-25  medium    Slice 5 holds pxi_ready low for   The west stage keeps the slice's    make link-test (west stage:
                 40 cycles at a line start under   rule at the pins. It counts the     pxi_ready never falls
                 output back-pressure. Its empty   line's transfers, drops pxi_ready   inside a line, no transfer
                 west stage still takes the sol    after the last one and raises it    in reset or before the
                 and one more transfer, then       for the next line only when the     slice's ready is seen),
                 drops pxi_ready inside the line,  slice's ready, seen after the       make link-swath-test
                 which breaks the pin rule. A      round trip, is high. pxi_ready is   (swath and BIST starts at
                 stage leaving reset before the    low while the slice is in reset.    a line start, the
                 slice takes two transfers while   line_enable leads lin_in_en by      line_enable lead). The
                 the slice is still in reset.      three cycles, so a line start that  top bench's reset and pin
                                                   the pin took before a swath start   rule runs are being added.
                                                   reaches the slice while its
                                                   lin_in_en is still high.
DR-26  medium    Moving one compression level of   The sum is registered in            make kernel-loop (13
                 the metric sum into the capture   carry-save form and resolved in     cycles), the equivalence
                 cycle removes only one            each threshold subtraction of       bench in tests/kernel_loop.
                 full-adder delay, and cycle 2 of  cycle 4. The loop stays at 13       The metric path's slack in
                 the kernel loop (-132.6 ps at SS  cycles.                             the top layout is open
                 in the first full pass) still                                         until the next top layout
                 fails.                                                                run.
DR-27  low       16 link stages of two entries     The west stages keep one entry      Top flops 4,581 in make
                 and the read registers bring the  (DR-25). Chain 67 continues from    reads-synth (yosys, slice
                 top to about 4,780 flops of the   its ahb_clk flops into core_clk     as a black box). The chain
                 4,800 that four chains of 1,200   flops through a lockup latch.       67 lockup latch is being
                 hold.                                                                 added to the flow. The
                                                                                       shift simulation of all 68
                                                                                       chains on the final
                                                                                       netlists is open until the
                                                                                       next layout.
DR-28  medium    The west and east edge columns    The edge columns are 10 um wide     Global route of the top
                 are half a channel, 6 um. The     and the south edge channel          with no overflow (run T17,
                 south pxi stages, their pins and  11.9 um. The die is 504.7 x 388.3   from 2,069 tracks in T14).
                 the turn of 140 links into the    um (195,948 um2, 1.300:1). The      The keep-out's position is
                 south edge channel overflow the   keep-out stays a quarter in, 2 um   checked by make
                 south-west corner by 1,616        west of the first channel's         check-floorplan-top.
                 tracks at global route.           centre, inside the notches.
DR-29  medium    With a zero minimum input delay,  Every pixel input of the slice is   Slice sign-off at FF in
                 the slice's pixel input flops     driven by a link stage register,    every mode, and hold at the
                 have a window of about 20 ps      so the slice budget takes 3% of     slice pins in the top's
                 between setup at SS (80%          the func period (27 ps) outside     sign-off and in flat
                 outside) and hold at FF, and      for hold, in every mode. The top    timing.
                 layout S9 missed hold by 4.0 ps.  and flat timing check it.
DR-30  medium    The slice's timing model reads    The top's layout flow repairs hold  make flat-timing and make
                 its input paths better than flat  12 ps further at the slice clock    timing-model-check on the
                 timing of both netlists does: by  pins and budgets the scan inputs    next top layout.
                 16.4 ps for hold at krn_valid     65 ps and pxo_ready 20 ps tighter.
                 and by about 65 ps for setup at   Sign-off keeps the specified
                 scan_in (layouts T17 and S10).    budgets.
DR-31  medium    A north input flop that           Placement moves such a flop 5 um    Global route and routed
                 placement puts under the          east of the keep-out, and the       timing of the top (run
                 keep-out reaches its pin only     route stage repairs slew and setup  T18).
                 around the keep-out. The motion   on the global routes before it
                 word's flops missed setup by 618  routes.
                 ps at global route (trial T18).
DR-32  medium    The motion word's 56 pins lie     The final stage's last ECO pads     TL4 on T19 (routing, drc,
                 within 2.7 um of the north edge,  the cells at the markers and        lvs); TL6 on T19g passes
                 and DR-31 puts each input flop    routes them clean; its second       routing, drc and lvs. T20
                 under its pin, so those flops     pass splits the loads that the      (pins spread) has not
                 fill up to 89% of the rows        reroute detoured (T19g). At the     reached its final stage.
                 there. The routes left 3 markers  cause, pin placement now spreads
                 and one short to VSS at that      the word at 0.8 um in bit order
                 spot (run TL4).                   (commit 913e318).
DR-33  medium    Port budgets count from the mean  The layout flow's constraints now   make flat-timing on T19,
                 register arrival, and flat        tighten every core_clk input by     T19e and T19g with S10;
                 timing counts the slices'         what flat timing reads worse:       T20 for the flow's
                 registers, clocked about 25 ps    pixel inputs 30 ps, pxo_ready and   margins.
                 later than the top's. Every       motion 25 ps, core scan inputs 105
                 core_clk input reads that much    ps (commit 913e318). T19g, made
                 worse flat than at the top        before that, carries them only in
                 (pxi_valid[2]: -42.0 against      its final stage: flat -22.7 ps.
                 -16.5 ps on T19).
DR-34  medium    insert_buffer gives a new buffer  The final stage names the split     Sign-off of T19g: timing
                 and its new net the same name.    nets apart from their buffers, and  (parasitics failed) and
                 Sign-off read the 11 nets of the  speed.tcl renames any net that      TL6 (parasitics passes).
                 final stage's slew splits with    bears an instance's name (commit
                 no parasitics, and so timed them  0fd137e).
                 with no wire (T19g).
DR-35  medium    The west link stage compared its  The compare is a register that the  make flat-timing on T19g
                 9-bit transfer count with the     count's update sets (commit         and S10; link-test,
                 line's last transfer in the       700e503), so that pin_valid         link-swath-test,
                 cycle that takes a pixel.         reaches closing and pin_ready       held-start-proof, and
                 Synthesis shared the compare      through a few gates. It needs a     bench, coverage and
                 with the count's increment, an    new top layout: T21 is the first.   mutants of dcr_top; T21.
                 8-gate OR chain behind pin_take,
                 all SLVT: flat timing -22.7 ps
                 at SS on pxi_valid[7] into
                 closing (T19g and S10).
DR-36  medium    Slices 6 and 7 send pxi_ready to  Open. The layout flow's             make flat-timing on T19g
                 their west link stages at the     constraints add (from T21)          and T20 with S10; T21
                 west edge, across up to 380 um    25 ps of setup margin into the      for the margin; T24 for
                 of the south edge channel, into   west stages' registers that take    the moved buffers.
                 the stages' entry enable (flat    the slice's ready: the entry,
                 -5.3 ps at SS, u_slice_7 to       pin_ready and closing (commit
                 g_link[7] slice_data, T19g;       ae92cff). The top's own timing
                 -10.5 ps from u_slice_5 on T20).  with the slice models passes them.
                 On T22 the placement buffer of    From T24 the link repeater stage
                 g_link[7]'s entry enable stood    moves every placement buffer that
                 50 um below its 47 loads, and     stands more than 10 um outside
                 its wire cost 80 ps at SS.        the box of its driver and loads
                                                   to the box's centre.
DR-37  medium    The clock tree stage's setup      From T21 on, the clock tree and     make flat-timing on T20
                 repair removed the wire buffers   route stages' setup repairs keep    and S10; T21 for the fix.
                 that placement had put on every   buffers (-skip_buffer_removal,
                 wire over 80 um: on T20 the       commit ae92cff).
                 longest wire into a slice's
                 scan_in pin grew from 110 to 209
                 um, and flat timing's worst path
                 ran over 162 um of one (scan_in
                 [21] into u_slice_2, -23.3 ps).
DR-38  low       The netlist simulation's own      Models of DLLx2 and DLLx3 with      make netsim-scan and
                 cell models had only DLLx1, and   DLLx1's function; the lockup        netsim-mbist on T20 and
                 T20's final stage sized the       mutant check finds any of the       S10.
                 lockup latch up to DLLx2:         three (commit 751ddb7).
                 netsim-scan and netsim-mbist
                 stopped in Verilator.
DR-39  medium    The detailed route leaves M4      The final stage mends the markers   TL7 on T20 (routing
                 spacing markers at u_slice_2's    that its second route leaves: it    fails); T21's final stage
                 west edge. Motion nets take the   pads the cells near them and the    and the clean make
                 last M5 track before the slice    markers' own cells within 10 um,    signoff for the mend.
                 (x = 258.204 um), and the M4      fences the block's edge with a 0.2
                 pads of their vias come 61 nm     um strip on the marker's layer,
                 from its obstruction (T20: two,   and routes their nets again
                 which fail sign-off's routing;    (commits f162df8 and d58af0c).
                 T21: three after the ECO route).
DR-40  high      A KCOMMIT decided in the cycle    A yielding slot also waits while a  test=rewrite (case
                 in which a yielding slot could    committed kernel waits for its      kernel_zero, commit
                 start let the slot start on a     table write or is in it (go_yield   sweeps; failed before the
                 krn_ready copy from before the    needs kernel_write_pending low).    fix)
                 table write, since the guard is
                 loaded one cycle after the write
                 is decided. Zone 0 took the old
                 kernel and zones 1 to 15 the new
                 one.
DR-41  high      pos = (enc_a + enc_b) >> 1 is     pos is the midpoint on the 2^20     test=swath (case wrap_yaw;
                 2^19 counts off while one         circle, enc_b + ((enc_a - enc_b)    failed before the fix),
                 encoder has wrapped and the       >>> 1).                             make model-test
                 other has not. With a yaw of
                 2000 counts across the wrap, 17
                 of 33 slots dropped and the
                 swath gave 8 lines.
DR-42  high      After a drop the slot stayed      The slot decides again on the       test=swath (cases
                 empty although the output at the  advanced Q: one drop in the normal  fast_stage and
                 advanced Q was due, so a stage    11 cycles, more drops by a closed   short_pitch; failed before
                 two lines behind dropped every    form of two serial divisions (at    the fix), make sched-test
                 later line (260 counts a line     most 63 cycles).
                 for an OUT_PITCH of 256: 127
                 outputs and 66 drops for 193
                 slots).
DR-43  low       ahb_hreadyout fell to 0 for up    The raw ahb_rst_n holds             test=resets (held reads
                 to four cycles after the first    ahb_hreadyout at 1 and ahb_hresp    and KCOMMIT; the bus rule
                 ahb_clk edge with ahb_rst_n low,  at 0 through gates alone, and the   in every run; failed
                 while the bridge kept a held      reset branch abandons the open      before the fix)
                 core access through its           data phase.
                 synchronizer and then ended it
                 with ERROR, against AHB-Lite's
                 reset rule.
DR-44  medium    The static drop analysis took     power.macro_mw in the slice's       Slice and top sign-off
                 the macros at their Liberty       configuration adds each macro's     (power, ir); make ir-
                 power (6.2 mW a slice) instead    shortfall. The top mesh gains a     estimate
                 of the 1.5 mW a bank and 1.0 mW   second M8 strap of each net
                 a table that the requirements     between its bump rows.
                 assume (14.5 mW).
DR-45  medium    The slice clock trunk's middle    The trunk buffers that stand in     The clock tree stage's
                 and column buffers of columns 1   the band join the top logic         trunk check (it stops
                 and 2 lay inside the top logic    region, and the clock tree stage    when a buffer lands more
                 region but outside its group,     stops when one is legalized more    than 5 um from its
                 so the legalizer moved them 57    than 5 um from its place.           place); layout T23.
                 to 69 um into the channel
                 mouths. Column 1's branch grew
                 by 114 um, and on T22 its slices
                 were clocked 90 ps after
                 column 3's at SS, which made
                 u_slice_5's pxi_ready the worst
                 path (-81.1 ps routed).
DR-46  medium    The clock tree stage gives far    A stage after the final one gives   The clock mend stage's
                 clock sinks a buffer of their     each register clock pin still over  pin check (it found the
                 own only on nets that a leaf      the slew limit at the slow corner   pin on T24's final
                 buffer drives. On T24 it hung     a buffer beside it, and stops       database); run TL9.
                 u_ahb_rst_sync.stage[0] on a      when a pin stays over. The far-
                 first-level ahb_clk net, 73 um    sink rule of the clock tree stage
                 from its driver, and sign-off     still reads only leaf nets: a
                 read 98.95 ps of clock slew at    change there rebuilds the top from
                 TT against 60 (TL8). The final    that stage.
                 stage's driver sizing did not
                 help, since the wire made it.
DR-47  medium    A slot with two or more drops     The scheduler forms d x             test=swath (cases
                 was decided through two serial    PHASE_SCALE and OUT_PITCH x         drop_rate/pitch_200,
                 divisions of 20 cycles and a      PHASE_SCALE together, four bits a   pitch_100 and pitch_1;
                 second multiply, up to 63 cycles  cycle, and divides d x PHASE_SCALE  failed before the fix),
                 after the pop of its record,      - 2^20 by OUT_PITCH x PHASE_SCALE   make sched-test (check
                 which comes about 31 cycles       two quotient bits a cycle. The      sched_cycles, which the
                 before the running slot ends. At  remainder gives the next output's   serial scheduler fails).
                 OUT_PITCH 100 and 1 the line      phase, so a slot with any number
                 period rose to 567 and 569        of drops is decided 19 cycles
                 cycles against 562, and at the    after the pop, and one without a
                 sensor's rate each line waited    drop in 7.
                 longer than the one before.
DR-48  medium    The slice model gives core_rst_n  The top's clock mend stage, on the  Flat timing of T28 with
                 a scalar setup time, taken with   routed database, gives the cells    S12 (+30.1 ps on those
                 an ideal input transition. The    on the paths into the slices'       paths, which failed on
                 top's reset net reaches the east  core_rst_n pins faster threshold-   T27).
                 column's slices with a slew of    voltage flavours until each pin
                 110 ps at SS, which slows the     has 65 ps over the models (the
                 slice's input buffer by about 45  54.8 ps of T27 and 10 ps more). A
                 ps: flat timing of T27 read       flavour shares its footprint, so
                 -43.0 ps behind slice 7's pin     no wire changes.
                 where the top read +11.8 ps.
=====  ========  ================================  ==================================  ==========================

Severity is high for a fault that loses or corrupts data in normal operation,
or that makes the design unbuildable or untestable. It is medium for wrong
results in a narrower case or a missed limit, and low for a fault that affects
only a parameter value, a limit setting or a counter.

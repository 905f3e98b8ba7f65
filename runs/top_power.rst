==========================
Top static drop from bumps
==========================

The top's mesh has M9 straps 1.6 um wide running north to south every 25 um,
VSS at x = 12.7 um and VDD at x = 37.7 um and on every 50 um from there, and M8
straps running east to west in the same way, VSS at y = 17.4 um and VDD at
y = 42.4 um. The bumps of both nets lie on one 25 um lattice centred on the die,
so each bump sits over the crossing of its own net's M9 and M8 straps. On
layout T11 (die 500.958 x 385.290 um) that gives 70 VDD and 80 VSS bumps.

Cause
=====

The sign-off configuration had no power sources, so run TL2 fed each net over
its ten M9 pin shapes, which are whole straps from the south to the north edge.
The bump file that the top's power grid stage writes (power_sources.toml) was
never read. It is also wrong, because pdngen lays VSS on the first strap of each
pair and the stage gives the first lattice column and row to VDD, so every VDD
bump in it lands over a VSS strap and every VSS bump over a VDD strap.

Fix
===

``make power-sources`` runs flow/scripts/bump_sources.tcl on
build/dcr_top/6_final.odb. The script lays the lattice from the die outline,
gives each column the net of the M9 strap under it and each row the net of the
M8 strap under it, and checks that both alternate. It then writes nine points
2 um apart along the M9 strap under each 16 um pad into
signoff/dcr_top.sources.toml, which signoff/dcr_top.toml includes. The target
fails when the written points differ from the committed file, or when a pad
column or row has no strap of one net beneath it. ``signoff validate`` accepts
the included file, and a second include that sets power.sources.VDD again is
refused.

The check was seen to fail on two changed copies of the T11 database:

* With the die 1 um taller, the lattice moves up by 0.5 um and the target
  stops with ``POWER SOURCES FAIL: .../signoff/dcr_top.sources.toml differs from
  the points of build/power_sources/bad/taller.odb``.
* With the die 25 um wider, the lattice gains a 21st column and the script stops
  with ``POWER SOURCES FAIL: M9 straps of 0 nets under the pad column at
  x = 512.979 um, one expected``.

On the real T11 database the target passes::

    -- die 500.958 x 385.290 um, lattice 20 x 15 at 25.0 um from (12.979, 17.645)
    -- supply nets: VDD VSS, 20 M9 and 15 M8 straps
    -- VDD: 70 bumps
    -- VSS: 80 bumps
    power-sources: the committed feed points match .../build/dcr_top/6_final.odb

Run
===

Run TP1 is ``signoff run signoff/dcr_top.toml --only power,ir -j 2 --out
build/ir_bumps`` on layout T11, with the slice's own sign-off report (run SL3,
on the same slice GDS and database as S7) in build/signoff/dcr_slice. Run TP1p
repeats it from a scratch configuration with one point a bump, at the pad
centre, to compare. Neither is a sign-off run. Power comes from the workload
(test=workload, case=basic) in mode func at TT, each slice with the 18.76 mW of
SL3. It rests on the abstract SRAM models, so it is an estimate. The limit is the top's share of
2.2% (15.4 mV at 0.7 V), under the kit's 5%.

======  ==================================  =========  ================  ================
Run     Feed                                Power      VDD drop          VSS drop
======  ==================================  =========  ================  ================
TL2     10 whole M9 straps a net            159.5 mW   1.2023%, 8.42 mV  1.2777%, 8.94 mV
TP1     70 and 80 bumps, 9 points a pad     159.5 mW   1.2036%, 8.42 mV  1.2784%, 8.95 mV
TP1p    70 and 80 bumps, 1 point a bump     159.5 mW   1.2041%, 8.43 mV  1.2786%, 8.95 mV
======  ==================================  =========  ================  ================

TP1 passes on both nets, with 0.92% of the top's share left on VSS. The worst spots
are those of TL2::

    PASS  ir           2 of 2 items passed, 813 s
    drop/VDD  1.2036 % (at most 2.2), 8.42 mV at u_slice_0 (53.765, 289.86)
    drop/VSS  1.2784 % (at most 2.2), 8.95 mV at clkbuf_leaf_32_core_clk_registers (176.148, 192.24)

The bumps change almost nothing because M9 meets its own net's M8 only at the
crossings, and every crossing lies under a pad. All current leaves M9 through
those V8 arrays whatever the feed, so in TL2 no M9 segment carried more than
1.6 nA, and in TP1 the largest M9 current was 0.61 mA, on the strap next to a
V8 array under its pad. The drop lies in M8 and below, so feeding whole straps
was not optimistic on this mesh. For the same reason one point a bump reads the
same as nine. The points along the pad stay, because they still hold if a later
mesh puts its V8 arrays off the pad centres.

With the slice's own drop from SL3 (0.3297% on VDD and 0.4237% on VSS), the two
levels add up to at most 1.53% on VDD and 1.70% on VSS, within the 3% per rail.

Not checked
===========

* The bumps are ideal sources. Bump, package and board resistance are left out.
* Only static drop was analysed. Dynamic drop and current density were not, and
  the kit's technology LEF has no current limits.
* A first attempt of TP1 ran without the slice's sign-off report in
  build/signoff/dcr_slice. Each slice then counted with 0 mW, the total came to
  9.4 mW, and the check passed at 0.5717% and 0.7067% without a warning in its
  output. That run is void. Copy or rebuild the slice's report before you run
  the top's power and ir checks.
* power_grid.tcl still writes the swapped bump file. The stage script was left
  alone while a top layout run was in progress.

.. =============================================================================
.. power_grid_chipfeed.rst  Run record: power grid for the chip feed
.. =============================================================================

============================
Power grid for the chip feed
============================

.. sectnum::

Aim
===

Fed only where chip straps 45.6 um apart cross its M9 straps (``make
ir-chipfeed``), release 1.0 dropped 2.90 % on VSS and 2.45 % on VDD, which
left the chip's grid 0.1 point of the specification's 3 %. The macro's own
drop with that feed is now held to 2.0 % on each rail, so that the chip
keeps at least 1.0 point. The SRAMs are counted as sign-off counts them, at
7.45 mW each (11.8 mA), against 7.5 mW for all the standard cells together.

Cause
=====

The drop map of the release layout (run 20, sign-off's ``ir/NET.voltage.csv``
and ``NET.current.csv`` with the chip feed) was taken apart layer by layer.
Sign-off's solver script was run again with the network written out, and the
network was solved once more outside the tool. Its node voltages equal
sign-off's within 0.03 %. Those scripts were development aids and are not in
the project. The drop at the worst SRAMs, summed along the path that carries
the most current, is given in the following table.

===============================  ==========  =====  =====  ===========  =====
Place                            Total       M4     V4     V5           V6-V8
===============================  ==========  =====  =====  ===========  =====
VSS, ``u_rbuf.u_sram_high``      18.25 mV    9.26   1.32   5.81         1.86
VSS, ``u_abuf.u_sram_high``      16.57 mV    2.40   2.07   9.12         2.99
VDD, ``u_rbuf.u_sram_high``      15.41 mV    3.16   1.79   7.89         2.58
VDD, ``u_abuf.u_sram_low``       14.85 mV    6.10   1.05   5.80         1.90
===============================  ==========  =====  =====  ===========  =====

Two causes stand out, and the M9 straps themselves are not among them:

* Every via stack had a single V5 cut (11.8 ohm) between five or six cuts on
  the other levels. The kit's generated rule for M5 to M6 (``M6_M5``) allows
  an M5 width of 24 nm only, so the grid generator made each V5 via one cut
  wide, in the SRAM stacks and in the rail stacks alike.
* An SRAM's current leaves through its 44 M4 stripes of each net, 0.096 um
  tall (5.1 ohm per um), and the solver draws it from the middle of each
  stripe. The result pair's only VSS strap stood over the memory's west edge
  (x = 134.2 um), 3.7 um of stripe from its middle, and the north row's VDD
  strap 2.3 um from it.

The SRAM's current also gathered on one feed point. Six VSS feed points
carried 10.8 to 12.2 mA each, and the other twenty at most 1.35 mA (median
0.85 mA). The worst cell (``clkbuf_leaf_93_clk``, 10.83 mV) sits beside the
result pair: 7.27 mV of its drop is on the M2 rail, which ends 1.08 um short
of the memory and reaches no VSS strap for 9 um to the west.

Changes
=======

Each change and its reason:

1. The M5 to M6 rule is left out of both stacks (``-dont_use_vias {M6_M5}``),
   so the grid generator builds the V5 level from the kit's fixed V5 via in
   an array. V5 then has as many cuts as the levels around it: six in the
   SRAM stacks and two in the rail stacks. On the release layout with only
   this change the estimate fell to 2.36 % on VSS and 1.83 % on VDD, and the
   M4 run became the largest part.
2. The M9 straps stand 5.4 um apart for each net in place of 10.8 um, VDD
   and VSS 2.7 um apart, 1.6 um wide with a gap of 1.1 um. Every SRAM then has
   a whole strap of each net over it, and each net has twice the feed points.
   The grid script takes the phase of the pattern from the SRAM centres: it
   tries 100 phases over the pitch and keeps the one at which the farther of
   the two nearest straps is closest to any SRAM centre. That gives 0.94 um
   for one net and 1.76 um for the other at every SRAM, in place of up to
   4.18 um. Wider straps would do little, because the deck allows M9 2.0 um
   wide at most.
3. The rail stacks have two cuts across in place of three, so that twice as
   many straps block about as many M3, M5 and M7 tracks as before (four cut
   columns every 10.8 um for each net, against three). This cost the worst
   cell 0.3 to 0.4 mV in the estimate and the SRAMs nothing.
4. The rail stacks' cuts stand 0.1 um apart in place of 0.098 um. At 0.098 um
   the M5 pad of two V5 cuts is 144 nm wide, an even multiple of the M5
   width, which the deck's rule M5.W.3 forbids (development run 24d below).

The M8 straps are kept as they were. Without them the VDD estimate rose from
1.14 to 1.19 %, so they still tie the straps together a little.

Estimates before the layout runs rebuilt the grid on the release layout with
the router's signal wires removed and solved it with sign-off's resistances,
instance powers and feed points. On the release grid this gave 2.90 % and
2.45 %, sign-off's figures. It took about 20 seconds a try.

Grid
====

The grid's own figures before and after are given in the following table.

=================================  ============================  ============================
Figure                             Release 1.0                   Now
=================================  ============================  ============================
M9 straps, each net                1.6 um, 10.8 um pitch         1.6 um, 5.4 um pitch
M9 straps, VSS and VDD             13 and 13                     27 and 26
VSS strap centres, x               4.6 + 10.8 k um               1.62 + 5.4 k um
VDD strap centres, x               7.8 + 10.8 k um               4.32 + 5.4 k um
M8 straps, each net                0.08 um, 21.6 um pitch        unchanged
cuts a level, rail stacks          3, and 1 at V5                2
cuts a level, SRAM stacks          6, and 1 at V5                6
cut pitch, rail and SRAM stacks    0.098 and 0.098 um            0.1 and 0.098 um
SRAM stack, V4 to V8               17.5 ohm                      7.7 ohm
farthest nearest strap, SRAM       4.18 um (VSS, result pair)    1.76 um
feed points, VSS and VDD           26 and 26                     54 and 52
=================================  ============================  ============================

Results
=======

Development run 24e is the final grid: ``make flow-final FLOW_THREADS=8``,
``make eco FLOW_THREADS=8``, then ``make ir-chipfeed SIGNOFF_JOBS=4``
(``build/signoff/chipfeed2``), ``signoff run signoff/dsu.toml --only
power,ir`` (``build/signoff/defaultfeed``) and ``signoff run signoff/dsu.toml
--only slack,electrical,grid,routing,drc,placement -j 4``
(``build/signoff/check2``). With the chip feed it reads::

    PASS  ir           2 of 2 items passed, 279 s
            note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 54 points of power.sources
    PASS  goals        6 of 6 items passed, 0 s
    ir      drop/VDD   1.0051 % (at most 3), 6.33 mV at u_rbuf.u_sram_high.u_sram (138.38, 58.56)
    ir      drop/VSS   1.2638 % (at most 3), 7.96 mV at u_abuf.u_sram_high.u_sram (37.66, 73.104)
    goals   ir_drop_pct  1.2638 (at most 2)

The drop of each rail before and after is given in the following table. The
release figures are those of run 20.

=====================================  =================  =================
Figure                                 Release 1.0        Run 24e
=====================================  =================  =================
VSS, chip feed                         2.90 %, 18.25 mV   1.26 %, 7.96 mV
VDD, chip feed                         2.45 %, 15.41 mV   1.01 %, 6.33 mV
VSS, feed along the whole straps       1.58 %             0.43 %
VDD, feed along the whole straps       1.29 %             0.50 %
share left to the chip's grid, VSS     0.10 point         1.74 points
share left to the chip's grid, VDD     0.55 point         1.99 points
largest current of a feed point, VSS   12.2 mA            6.8 mA
largest current of a feed point, VDD   12.6 mA            7.8 mA
worst cell, VSS                        10.83 mV           5.33 mV
=====================================  =================  =================

The worst VSS node is now a north SRAM, where the M4 run of 1.5 um (3.8 mV)
is half of its drop, and the V5 level takes 1.1 mV in place of 9.1 mV. Each
SRAM is now fed through two feed points, about 6.8 and 5 mA.

Timing and utilization before and after are given in the following table,
from sign-off's slack and placement checks. The release figures are those of
run 20.

=====================================  =================  =================
Figure                                 Release 1.0        Run 24e
=====================================  =================  =================
setup slack, func, SS                  +40.0 ps           +49.5 ps
hold slack, func and shift, FF         +10.1 ps           +10.0 ps
hold slack, func and shift, SS         +27.7 ps           +24.3 ps
setup slack, shift, SS                 +5,363 ps          +5,345 ps
multiply-accumulate loop, SS           +123.2 ps          +72.7 ps
ECO: setup before, cells added         +37.0 ps, 13       +49.0 ps, 37 (40 resized)
utilization, routed                    50.9 %             50.9 %
cells placed, cell area                31,433, 4,683 um2  31,504, 4,675 um2
global route overflow, first pass      12                 5
router's violations                    0                  0
drc, judged rules                      pass               pass
drc, markers of stock rules            20,016             30,665
SLVT share of cells                    1.2 %              2.4 %
=====================================  =================  =================

Setup gains 9.5 ps. Hold at FF is 0.1 ps below the release, at the ECO's
margin of 10 ps, and hold at SS 3.4 ps below it. The multiply-accumulate loop lost 50 ps but
keeps +72.7 ps. Its worst path (``u_mac.acc_q[0]`` to ``acc_q[61]``) moved
with the placement, which the new rail stacks change, and no path of the
loop is near failing. The extra stock markers are those of the supply stacks'
via arrays (rules such as M5.W.2 and V5.M6.AUX.2), of which there are twice
as many. ``make check-floorplan-routed`` passed all 21 checks, and ``make
sim-scan`` flushed all 16 chains of the ECO's netlist.

Development runs
================

Both runs are development runs of the grid, to be numbered when they are
merged. Run 24d had the rail stacks' cuts 0.098 um apart. It routed with no
violation of the router, setup +62.6 ps and hold +10.0 ps at FF, and the same
drop (1.26 % and 1.01 %), but sign-off's drc failed::

    FAIL  drc          3 of 4 items passed, 499 s
            fail rule/M5.W.3: 4146 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (112.32, 14.28) in dsu, (112.32, 14.34) in dsu, (112.32, 14.82) in dsu and 4143 more; stock blocks have none

The markers sat on the two-cut V5 pads of the rail stacks (144 nm), which
change 4 mends. Run 24e is the grid of this record and passed drc with three
draws of the deck's windows (``--seed`` 2 and 3 as well as the default, in
``build/signoff/check2``, ``drc-seed2`` and ``drc-seed3``).

The goal and make signoff
=========================

The chip-feed configuration holds ``ir_drop_pct`` to at most 2.0 in a goal.
Run with ``--only power,ir,goals``, the goals check stopped on the bench and
outline goals of the locked limits::

    ERROR goals        1 of 5 items passed, 0 s
            error bench_add_words_per_cycle: this run measured no figure bench_add_words_per_cycle; ...
            error die_area_um2: this run measured no figure die_area_um2; ...

``make ir-chipfeed`` therefore runs the placement and bench checks as well
(13 and 30 seconds), and fails when any of its five checks fails. ``make
signoff`` runs it after the main configuration. With the bound set to 1.0
for one run, the target failed as it should::

    FAIL  goals        5 of 6 items passed, 0 s
            fail ir_drop_pct: 1.2638 (at most 1)
    ir-chipfeed: goals did not pass

Not checked
===========

``make signoff`` was not run, so the full sign-off of this layout, its
bench, equivalence, mutants and faults, is still to come. The committed views
(``views/dsu.lef`` and the Liberty models) and the pin table still show the
release's 13 straps of each net. Sign-off's rebuilt check will fail until
``make views`` and ``make pin-table`` are run on the merged layout. The deck
ran on sampled windows, 36 of 150 in each of three draws. The SRAM power and
the drop near the SRAMs are estimates, as before. The chip's strap pitch is
still an assumption, and the feed was not tried with the chip's own grid.

.. =============================================================================
.. hold_buffers.rst  Run record: scan order by clock leaf and delay cells
.. =============================================================================

=============================================
Scan order by clock leaf and hold delay cells
=============================================

.. sectnum::

Cause
=====

The routed layout of run 14 holds 2,579 hold buffers of 203.4 um2, and 1,578
of them lie on scan shift paths alone (``scripts/hold_buffers.py`` on the
final netlist). The routed utilization is 51.5 %, half a point under the top
of the window of 48 to 52 %, and the shift buffers hang on QN nets that
switch in the functional mode too.

The chains are stitched by location after the first global placement
(``flow/scan_stitch.tcl``), before the clock tree exists. A copy of run 14's
database saved after the tree and before any repair (the study database) was
timed in the shift mode at FF, one corner loaded, with placement parasitics.
Of the 5,650 links of the chains, 837 have less hold slack than the margin
of 5 ps and 320 are below zero. All 3,226 links whose two flops hang on one
leaf net of the tree have at least +10.9 ps (median 14.9 ps). The other
2,408 links join two leaves, whose arrivals differ by -11.5 to +12.8 ps, and
every failing link between flops is among them (821). The other 16 failing
links start at the ``scan_in`` ports. The tree has 211 leaf nets of 3 to 52
flops, and the order by location crosses a leaf at 43 % of the links.

The kit's delay cells HB1xp67 to HB4xp67 are barred with every other xp cell
by the platform's list, so hold repair could only use BUFx2 and BUFx4.

Fix
===

Chain order
-----------

``flow/scan_order.tcl`` runs in the hook after the tree
(``flow/cts.tcl``), before timing repair. It traces each chain from its
``scan_in`` port to the buffer that serves its ``scan_out`` port alone, and
keeps the chain's flops, ports and end buffer. Links are followed through
the buffers and inverters that repair at placement may put on a QN net. The
flops of one leaf net are put in a run. The runs follow the chain's path, up
the west half of its stripe and down the east half, by the mean position of
their flops along it, and the flops of a run are in the same order. Each
moved SI pin, and the end buffer's input, is joined to the QN net of its new
predecessor, and no QN pin is disconnected, since the QN nets also drive
logic. A buffer or inverter left driving nothing is removed. Every chain
keeps its length of 353 or 354 flops.

The script stops the flow where a chain can't be traced to its ports, forks
or loses a flop. Four broken copies of the placed database stopped it (the
first flop's SI left open, a later flop's SI left open, a ``scan_out`` port
joined straight to its last flop, and a second SI on one QN net). A copy
with a buffer of its own ahead of one SI ran through, and that buffer was
removed. The intact copy passed.

The hook writes ``4_scan_order.txt`` in the reports folder. Its figures are
given in the following table.

=====  =====  ======  =====================  ====================
Chain  Flops  Leaves  Leaf changes, before   Leaf changes, after
=====  =====  ======  =====================  ====================
0      354    13      82                     12
1      354    18      81                     17
2      353    21      125                    20
3      353    21      123                    20
4      353    27      232                    26
5      353    47      240                    46
6      353    42      168                    41
7      353    55      195                    54
8      353    62      195                    61
9      353    58      212                    57
10     353    40      256                    39
11     353    22      113                    21
12     353    25      117                    24
13     353    27      121                    26
14     353    20      81                     19
15     353    17      67                     16
All    5,650          2,408                  499
=====  =====  ======  =====================  ====================

Each chain now changes leaf once fewer times than it has leaves, which is
the least possible. The same study database, timed again after the new
order, has 72 links under the margin and 29 below zero, 16 of them at the
ports. The links within one leaf, now 5,135, keep at least +10.9 ps.

Delay cells
-----------

The delay of the RVT cells at FF, from the kit's Liberty at an input slew of
20 ps and a load of 1.5 fF, is given in the following table, with the mean
of rise and fall.

=============  ==========  ==========  ===============
Cell           Area (um2)  Delay (ps)  Delay per area
=============  ==========  ==========  ===============
BUFx2          0.0729      17.7        243 ps/um2
BUFx4          0.1021      22.0        216 ps/um2
HB1xp67        0.0583      21.0        361 ps/um2
HB2xp67        0.0729      29.9        410 ps/um2
HB3xp67        0.0875      39.0        446 ps/um2
HB4xp67        0.1021      49.0        480 ps/um2
=============  ==========  ==========  ===============

The delay cells give 1.5 to 2.2 times the delay per area of the buffers, and
the LVT and SLVT cells show the same ratios. They are named in
``HOLD_DELAY_CELLS`` (``flow/config.mk``) and freed only for hold repair,
after the tree and in the ECO. With them freed for the whole repair after the
tree, setup repair sized 576 port and repeater buffers down to them, so it
now runs first, with the cells barred. The ECO session had set no bars at
all, and run 14's ECO had resized 7 hold buffers to HB2xp67. It now sets the
platform's list before its repairs and frees the delay cells for hold alone.

Results
=======

Run 16 is the chain order alone, with the delay cells still barred, and run
17 is the chain order and the delay cells. Both use the RTL of run 14 on
commit c3c7f57, where the unchanged flow gave run 14's layout again. The
following table compares the three. Slack and power are sign-off's
(``signoff run signoff/dsu.toml --only slack,electrical,power -j 4``, power on
the bench's workload, whose activity sign-off simulated itself), and areas
are from its placement check. Run 17 was built twice, once under a variant
of its own and once by the default ``make flow-final`` and ``make eco``, and
both gave the same netlist and DEF.

==================================  ==========  ==========  ==========
Figure                              Run 14      Run 16      Run 17
==================================  ==========  ==========  ==========
leaf changes on the chains          2,408       499         499
hold buffers, shift                 1,578       356         344
hold buffers, functional            964         1,061       625
hold buffers, memory inputs         25          33          260
hold buffers, mixed                 12          4           1
hold buffers, all                   2,579       1,454       1,230
hold buffer area                    203.4 um2   117.2 um2   84.6 um2
cell area                           4,760.0     4,689.0     4,657.2
utilization, routed                 51.5 %      51.0 %      50.7 %
routed wire length                  216,553 um  230,406 um  230,039 um
global route overflow               6           14          14
setup slack, func, SS               +59.5 ps    +39.8 ps    +45.9 ps
hold slack, func and shift, FF      +6.0 ps     +7.8 ps     +7.9 ps
hold slack, func and shift, SS      +17.3 ps    +27.3 ps    +27.9 ps
power, workload                     52.565 mW   52.574 mW   52.534 mW
power of the standard cells         7.879 mW    7.888 mW    7.847 mW
==================================  ==========  ==========  ==========

Lines of ``scripts/hold_buffers.py`` on the final netlist of run 17::

    class         buffers  area um2  cells
    shift             344     23.24  BUFx2_ASAP7_75t_R 165, HB1xp67_ASAP7_75t_R 154, HB4xp67_ASAP7_75t_R 10, HB2xp67_ASAP7_75t_R 8, HB3xp67_ASAP7_75t_R 6, BUFx4_ASAP7_75t_R 1
    functional        625     45.90  BUFx2_ASAP7_75t_R 314, HB2xp67_ASAP7_75t_R 242, HB3xp67_ASAP7_75t_R 43, HB1xp67_ASAP7_75t_R 24, BUFx4_ASAP7_75t_R 2
    memory            260     15.35  HB1xp67_ASAP7_75t_R 247, BUFx2_ASAP7_75t_R 13
    mixed               1      0.07  HB2xp67_ASAP7_75t_R 1
    total            1230     84.56

and of sign-off::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  power        3 of 3 items passed, 240 s
    figures: power_mw=52.534 period_ns=1.25 setup_slack_ns=0.045936 hold_slack_ns=0.007914

The repair after the tree added 735 hold cells, all of them RVT delay cells,
and no other xp cell is in the layout. It also resized 35 input port buffers
to HB1xp67 and HB2xp67 for hold. The repair at global route, where the delay
cells are still barred, added 476 BUFx2 and BUFx4. In run 17 the ECO found
nothing to repair (setup +43.1 ps, hold +7.9 ps at FF on sign-off's
extraction). Run with a hold margin of 10 ps on the same layout, it added
11 HB1xp67 and resized 29 BUFx2 to HB1xp67 and HB2xp67, and reached
+10.1 ps, which shows that the ECO uses the delay cells too.

The scan shift simulation passed on the ECO netlist of run 17
(``make sim-scan``, 16 chains of 353 and 354 flops, 1,062 shift cycles, no
mismatch). The floorplan check of the routed layout passed all 21 checks
(``make check-floorplan-routed``), with 16 chains of 353 to 354 flops and a
utilization of 50.7 %.

Newer RTL
---------

Main moved on to commit 8c8ef12 during this work, with 5,666 flip-flops and
every flip-flop swapped to the LVT scan flop. There the chain order first
stopped at the 106th flop of chain 3, whose link passed two inverters that
repair at placement had put on a QN net of 17 functional loads. Fifteen
links of that layout pass such cells, none of c3c7f57's. The script now
follows links through buffers and inverters, which leaves the layout of run
17 unchanged. Run 18 is the unchanged flow on commit 8c8ef12, and run 19
the same commit merged with these changes. Their figures, by the same
scripts and checks as above, are given in the following table.

==================================  ==========  ==========
Figure                              Run 18      Run 19
==================================  ==========  ==========
leaf changes on the chains          2,529       525
hold buffers, shift                 1,595       352
hold buffers, functional            946         648
hold buffers, memory inputs         29          267
hold buffers, mixed                 5           0
hold buffers, all                   2,575       1,267
hold buffer area                    209.4 um2   86.8 um2
cell area                           4,807.9     4,668.8
utilization, routed                 51.9 %      50.8 %
routed wire length                  217,545 um  228,109 um
global route overflow               7           5
setup slack, func, SS               +45.4 ps    +48.2 ps
hold slack, func and shift, FF      +5.4 ps     +6.8 ps
power, workload                     52.235 mW   52.157 mW
==================================  ==========  ==========

The ECO of run 19 found -0.1 ps of hold at FF on sign-off's extraction, and
added two hold cells and resized one. The scan shift simulation (16 chains
of 354 and 355 flops) and the floorplan check of the routed layout passed on
run 19 too. The routed layout of that commit also holds about 1,065 other xp
cells (INVxp33, INVxp67, NAND2xp67, NOR2xp67) with or without these changes,
already in its placed netlist.

Costs
=====

The chain order adds about 12 mm of SI wire (the distance between linked
flops on the study database grows from 9.1 to 21.3 mm), mostly in the middle
chains, where leaves of gated and free clocks overlap. The routed wire grows
by 6.2 % and the overflow of global routing from 6 to 14 edges, and the
detailed router still ends with no violation. The standard cells' power falls
by only 0.03 mW. Their combinational part loses 0.05 mW, while the switching
power of the nets, the SI wires among them, gains 0.014 mW. The memories take
44.7 of the 52.5 mW.

Setup at SS fell from +59.5 to +45.9 ps. The worst path of runs 16 and 17
runs from ``u_bbuf.capture_valid`` to ``u_seq.freeze_q``. It holds no hold
buffer or delay cell, and its launch flop drives the same loads as in run 14,
its SI load included. The loss was not traced further. On commit 8c8ef12
setup rose with the same changes, from +45.4 to +48.2 ps.

With the delay cells, the repair after the tree put an HB1xp67 on the memory
branch of 218 write-data nets that also drive logic. Without them, the same
repair put 25 buffers at the memory inputs and 828 on functional paths, 504
more than with them. The memory inputs' 260 cells are at most 75 at one
memory, against the 400 at each that the pin areas of the floorplan were
sized for. Release 1.3's layout has 66 such cells, and run 32d, which clocks
the stream SRAMs ahead and keeps hold repair off the long paths, has one
(run record "Hold delay on the memory inputs").

Not checked
===========

Only the parasitics, slack, electrical, power and placement checks of
sign-off ran on these layouts. Routing, antennas, DRC, LVS, IR drop, clocks,
equivalence and the gate-level bench were not run. The record check will
fail against runs/signoff.csv, whose cell area and wire length are run 14's,
until the figures are recorded again. The delay cells stay barred in the
repair at global route, which is the flow's own stage script. The link
timing of the new order was measured on placement parasitics of the study
database only.

.. =============================================================================
.. signoff_first.rst  Run record: first full sign-off of the routed layout
.. =============================================================================

========================================
First full sign-off of the routed layout
========================================

.. sectnum::

Run
===

Sign-off ran every check in both modes (``signoff run signoff/dsu.toml -j 8``)
on the routed layout of run 9: RTL of commit 924229f, die 143.64 x 91.26 um,
the DEF and GDS of the flow's finish step, before any ECO. It took 15 min
15 s of wall time. Four checks failed and 25 passed::

    FAIL  structure    5 of 6 items passed, 68 s
            fail unread_input: 67 unread inputs not listed under [[allow]] what = "unread_input": desc_data[100], ...
    FAIL  electrical   12 of 13 items passed, 216 s
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    PASS  slack        36 of 36 items passed, 217 s
    PASS  ir           2 of 2 items passed, 850 s
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
    FAIL  drc          3 of 5 items passed, 855 s
            fail rule/M7.W.2: 10 of 'Max. horizontal width of M7 : 640nm' at (37.00, 56.59) in dsu, ...
            fail rule/V6.S.1-2-3: 3178 of 'Min. spacing between V6 : 45nm' at (112.67, 27.00) in dsu, ...
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dsu: run once with --record, and commit it
    SIGNOFF FAIL dsu (not signed off): 25 passed; failed: structure, drc, electrical, record

The main figures of the run are given in the following table.

=============================  ==========================================
Figure                         Sign-off
=============================  ==========================================
Setup slack, func, SS          +30.5 ps (u_seq.capture[17] to u_seq.queue)
Hold slack, func, FF           +4.4 ps (scan input of u_rf.g_entry[4])
Hold slack, func, SS           +19.5 ps
Clock latency, skew            213 ps, 29.9 ps
Port register skew             16.6 ps (limit 30 ps)
Clock pin slew at TT           30.5 ps (limit 60 ps)
Power, of which memories       52.2 mW, 44.7 mW
Static drop                    1.49 % (9.4 mV), fed over all M9 straps
Utilization                    50.4 %
MAC accumulation loop, setup   +102.9 ps (``make mac-loop-slack``)
=============================  ==========================================

The flow's own timer had read +18.0 ps of setup at SS and +5.0 ps of hold
at FF on the same layout (run 9). Sign-off counts 12 ps more setup slack and
0.6 ps less hold slack.

Diagnosis and fixes
===================

Scan outputs (electrical)
-------------------------

The synthesized netlist ties every ``scan_out`` port low. Port buffering in
global placement skips ports that a tie cell drives, so the chain stitch
joined each port straight to the last flip-flop's QN net, which also feeds
that flop's functional loads. Six ports later got a hold buffer, ten did
not. The stitch now makes a BUFx2 for each chain end that has no port
buffer, beside the chain's last flip-flop (``flow/scan_stitch.tcl``).

Grid via stacks (drc)
---------------------

The stacks from the M2 rails to the M9 straps had four V6 cuts 34 nm apart,
the via rule's own spacing, where the deck wants 45 nm (3,178 markers in the
36 windows checked, under every M9 strap). The memories' stacks from their M4
stripes to M9 were as wide as the strap, 24 V6 cuts, so their M7 pad was
1.55 um wide against the deck's 0.64 um for horizontal M7 (10 markers over
A-high). Both connects now set a cut pitch of 0.098 um, that of the V8 cuts
that already passed. The rail stacks keep three cuts across, so that their
M3 and M5 pads stay near 0.22 um wide, and the memory stacks six
(``flow/pdn.tcl``).

Unread descriptor bits (structure)
----------------------------------

Bits 127 to 61 of ``desc_data`` are read by no logic. The interface
specification has the unit ignore them, so they are listed under
``[[allow]]`` in the sign-off configuration with that reason. This is not a
fault of the layout.

Record
------

``runs/signoff.csv`` did not exist. It is written by a run with ``--record``
once the layout is final.

Before and after
================

The fixes were run on the same netlist as variant ``trial`` through the ECO
stage, and sign-off ran the checks that they bear on (``--only
drc,lvs,electrical,ir,power,slack,clocks,routing,grid,macros,placement,parasitics``).

=============================  =====================  =====================
Item                           Run 9, first sign-off  Trial after the fixes
=============================  =====================  =====================
drc, rule/V6.S.1-2-3           3,178 markers          0
drc, rule/M7.W.2               10 markers             0
electrical, port_buffers       10 ports               0
Setup slack, SS                +30.5 ps               +36.3 ps
Hold slack, FF                 +4.4 ps                +6.3 ps
Port register skew             16.6 ps                8.0 ps
Power                          52.2 mW                52.3 mW
Static drop                    1.49 % (9.4 mV)        1.58 % (10.0 mV)
Wire length                    210,379 um             210,940 um
=============================  =====================  =====================

The drop rose by 0.6 mV because each rail stack now has three cuts in place
of four.

Drop with a feed from the top
=============================

By default sign-off feeds each net over the whole length of its 13 M9
straps, which the block never gets at the top. The trial layout was run
again (``--only power,ir``) with 26 feed points a net, where horizontal
straps of the top's grid at a pitch of 45.6 um would cross the block's M9
straps (y = 22.8 and 68.4 um; VDD at x = 7.8 + 10.8 k um, VSS at
x = 4.6 + 10.8 k um)::

    PASS  ir           2 of 2 items passed, 444 s
            note: static, with ideal supplies: VDD at the 26 points of power.sources; VSS at the 26 points of power.sources
    figures: ir_drop_pct=2.8965 ir_drop_mv=18.248

The drop is then 2.90 % (18.2 mV) against 1.58 % with the feed over the
straps, so about 8 mV is lost along the M9 straps between feed points. This
passes the limit of 3 %, but it leaves almost none of it to the top's own
grid, whose drop adds to the block's. The feed positions are an assumption,
since the top's grid is not planned yet.

Not checked
===========

The deck ran on 36 of the 150 windows of 10 um, as sign-off draws them, so a
marker in the other windows is not excluded. Power and drop at the memories
rest on their typical-only view and are estimates.

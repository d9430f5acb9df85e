.. =============================================================================
.. eco.rst  Run record: the ECO stage on the routed layout
.. =============================================================================

==================================
ECO stage on the routed layout
==================================

.. sectnum::

Stage
=====

The ECO stage (``flow/eco.tcl``, ``make eco``) starts from the routed
database of the flow's finish step and leaves its own results under the
variant ``base_eco``, which the sign-off configuration reads. Sign-off first
extracts the routed layout itself (``signoff run --only parasitics -D
layout=base``), and the ECO reads those slow and fast SPEF files where the
hash of the DEF that sign-off read equals that of the routed DEF, and the
flow's own extraction otherwise. With both corners loaded and the
constraints of both modes (``constraints/flow.sdc``), it repairs setup at
SS with a margin of 0 and hold at SS and FF with a margin of 5 ps, without
moving placed cells or touching the clock tree. New cells are legalized with
every other cell locked, the wires of each net whose pins changed or moved
are removed, and the incremental global route and the detailed router wire
them again. Fill and the supply connections follow, and the flow's final
report and GDS step write the DEF, the database and the GDS. Where no end
misses a margin, the routed database is passed on unchanged and the report
says so.

Runs
====

The stage was run three times on the RTL of commit 924229f, as listed in
the following table. Slack before the repair is on the parasitics named,
after it on the flow's own extraction of the repaired layout.

=============================  ==============  ==============  ==============
Figure                         scanbuf, 8 ps   base, 5 ps      base, 8 ps
=============================  ==============  ==============  ==============
Parasitics read                flow's          sign-off's      sign-off's
Setup SS before                +21.9 ps        +35.3 ps        +35.3 ps
Hold FF before                 +4.6 ps         +6.3 ps         +6.3 ps
Hold SS before                 +18.5 ps        +17.0 ps        +17.0 ps
Ends under the hold margin     50              0               59
Hold buffers added             52              none            65
Nets routed again              104             none            130
Router's violations at end     0               not routed      0
Hold FF after                  +8.0 ps         +6.3 ps         +8.1 ps
Hold FF after, sign-off        not run         +6.3 ps         +8.0 ps
Setup SS after, sign-off       not run         +36.3 ps        +36.3 ps
Wall time                      34 s            18 s            36 s
=============================  ==============  ==============  ==============

The first column is the scan-buffer trial with the flow's extraction and a
margin of 8 ps, chosen so that the repair had work to do. A first version
of the script padded ends that already met the margin as well and added 696
buffers and 228 new sizes for the same 50 ends; hold repair now keeps
nothing in hand at ends that meet it (``-hold_missed_only``). The second
column is the ECO of ``make signoff``: on sign-off's parasitics every end
met its margin, so the layout went on unchanged::

    before      setup SS   35.3 ps, TNS     0.0 ps, hold SS   17.0 ps, hold FF    6.3 ps
    nothing to repair: setup above 0 ps and hold above 5 ps at both corners

The third column repeats it with a margin of 8 ps under a variant of its
own (``ECO_VARIANT=base_eco8``), to show the repair and the incremental route
on sign-off's parasitics. Sign-off then ran the checks that the repair bears
on (``--only slack,routing,drc,lvs,electrical,placement,clocks,parasitics``),
and all eight passed, with hold at FF at +8.0 ps where the flow's extraction
had read +8.1 ps::

    PASS  routing      6 of 6 items passed, 506 s
    PASS  drc          3 of 3 items passed, 781 s
    figures: ... setup_slack_ns=0.0363 hold_slack_ns=0.008041

Not checked
===========

The repair of setup has not met a failing end on this design, so only the
hold path of the script and its incremental route have been exercised. The
layout of the third column was not given to the full sign-off, and its
netlist was not proved against the RTL.

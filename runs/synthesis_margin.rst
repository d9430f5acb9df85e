.. =============================================================================
.. synthesis_margin.rst  Run record: synthesis effort and margin
.. =============================================================================

================================
Synthesis effort and margin
================================

.. sectnum::

Cause
=====

On the working copy of the RTL of 23:45 the placed design missed the target
of -62 ps::

    3_place, slow corner, functional mode, ideal clock
    worst slack max -67.93
    tns max -1567.83

The worst paths run from ``u_seq.mul_running`` through the register file's
read select (a buffer with 43 loads) and read mux into ``u_add.out_sum_p1``,
35 cells deep. Synthesis had called the clock met with 6 ps to spare, by its
estimate of the layout.

Fix
===

Synthesis runs at high effort, and builds the paths between registers 5 %
longer than the layout's own derate (``set_layout_estimate -figures {derate
0.05}``), as room for what placement and the clock tree lose.

==============================  ===========  ===========  ===================
Synthesis                       Cells        Placed WNS   Placed TNS
==============================  ===========  ===========  ===================
medium effort                   26,999       -67.9 ps     -1,568 ps
high effort                     26,194       -65.3 ps     -257 ps
high effort, 5 % more derate    25,722       -32.2 ps     -657 ps
==============================  ===========  ===========  ===================

The first two runs share the RTL of 23:45, the third is on that of 23:53,
all on the 140.4 x 86.94 um core. Synthesis takes
about 50 s in place of 11 s.

Open
====

The repair after the clock tree closes the rest (+21.8 ps after the tree on
the present outline). The path itself is an RTL matter, reported to the
RTL's authors.

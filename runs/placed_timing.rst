.. =============================================================================
.. placed_timing.rst  Run record: synthesis margin and placement repair
.. =============================================================================

==============================================
Placed timing: synthesis margin and repair
==============================================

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

Placement repair
================

The same netlist placed again after a change of the scan port regions (run
8 against a later run of the same flow) read -19.1 ps and then -77.2 ps
(TNS -2,781 ps): the read select's buffers and wires came out otherwise, and
the placed slack of these paths moves by tens of picoseconds from one
placement to the next. Setup is now repaired once on the global placement,
before legalization (``place_repair.tcl``, five seconds), as it is after the
tree and the global route.

==============================  ===========  ===========  ===========  ===========
Run                             Placed WNS   Placed TNS   Routed WNS   Hold (FF)
==============================  ===========  ===========  ===========  ===========
8, no repair at placement       -19.1 ps     -290 ps      +11.7 ps     +4.8 ps
8 again, no repair              -77.2 ps     -2,781 ps    +46.0 ps     +6.6 ps
9, repair at placement          +6.8 ps      0            +18.0 ps     +5.0 ps
==============================  ===========  ===========  ===========  ===========

The SLVT share of the placed design rose from 1 % to 9.3 % with the repair,
and fell back to 0.9 % after the later repairs.

Open
====

The path itself is an RTL matter, reported to the RTL's authors: the
register file's read select is decoded from sequencer state in the cycle of
the read, and the read data enters the adder without a register.

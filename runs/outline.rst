.. =============================================================================
.. outline.rst  Run record: outline from the first placement
.. =============================================================================

================================
Outline from the first placement
================================

.. sectnum::

Cause
=====

The first floorplans used the plan's core of 160 x 100 um (die 162.2 x
102.1 um). The first synthesis of the full RTL gave 24,787 cells and 5,420
registers, about half of the planned 48,000 cells, and the layout came out
sparse::

    3_place  cells  29258  std area  4195.5  total  5880.8  util 36.8 %
    5_1_grt  cells  32221  std area  4518.1  total  6203.5  util 38.8 %

Utilization counts cells, taps and macros over the core, as sign-off does.
Detailed routing adds no cells, so the routed figure would have been about
39 %, eleven points under the target of 50 %.

Fix
===

The core was first resized for 50 % at global route: 6,204 um2 over 0.50 gives
12,400 um2, and a die of 1.6:1 with a margin of four rows gives a core of
140.4 x 86.94 um (2,600 sites by 322 rows) and a die of 142.56 x 89.1 um.
The core width was picked so that the M9 grid's offset, which follows from
it, lets the result pair sit flush with the east edge under two straps (see
the power grid record). The following table compares the two outlines on
the same flow. The first column ran on the RTL of 22:50 and the second on
that of 23:10, which differ by 44 registers.

===========================  =================  =====================
Figure                       160 x 100 um core  140.4 x 86.94 um core
===========================  =================  =====================
Die                          162.2 x 102.1 um   142.56 x 89.1 um
Placed utilization           36.8 %             48.2 %
Utilization after the tree   38.5 %             50.3 %
Utilization at global route  38.8 %             50.6 %
Setup WNS at global route    +10.2 ps           +14.7 ps
Hold WNS at global route     +6.9 ps (FF)       +6.6 ps (FF)
Overflow at global route     1 track            2 tracks
Hold buffers                 2,733              2,790
===========================  =================  =====================

Second resize
=============

The RTL grew, and on its working copy of 23:53 the routed utilization of
140.4 x 86.94 um came to 52.1 %, over the window. The core was widened to 141.48 um, the
widest at which the M9 grid still puts two straps over the result pair, and
given 330 rows (89.1 um): a core of 12,606 um2 and a die of 143.64 x
91.26 um, 1.57:1. The following table gives the full pass on both, the
second on the commit "Select product and source words by constant slices".

=============================  =====================  =====================
Figure                         140.4 x 86.94 um core  141.48 x 89.1 um core
=============================  =====================  =====================
Placed utilization             not recorded           48.0 %
Routed utilization             52.1 %                 50.5 %
Setup WNS placed (ideal)       -32.2 ps               -19.1 ps
Setup WNS routed, extracted    +23.2 ps               +11.7 ps
Hold WNS routed (FF)           +5.5 ps                +4.8 ps
Router's violations            0                      0
=============================  =====================  =====================

Open
====

The outline is fixed only at RTL freeze, and it follows the RTL until then.
The cell count (25,973 at the last synthesis) stays about half of the plan's
48,000, which the plan says corrects the planned size rather than the design.

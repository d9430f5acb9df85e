.. =============================================================================
.. grt_hold.rst  Run record: global route and hold repair at FF
.. =============================================================================

========================================
Global route and hold repair at FF
========================================

.. sectnum::

Purpose
=======

The floorplan splits each stream buffer's pair of memories around its line
logic, so that every memory's pin edge faces at least 5 um of rows. This run
takes that floorplan through the clock tree, global route and hold repair at
the fast corner, and counts pin access and hold buffers, the memory inputs
above all.

Run
===

RTL of the 23:10 snapshot, core 140.4 x 86.94 um, flow through ``5_1_grt``
with both corners loaded and a hold margin of 5 ps. Timing is from
``flow-timing``: one corner a session, functional constraints, propagated
clock, global-route parasitics::

    5_1_grt, slow corner:  worst slack max 14.66   tns max 0.00
    5_1_grt, fast corner:  worst slack min 6.61
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO DRT-0081]   Complete 1164 unique inst patterns.
    #access points         = 40007

Pin access found access points for every pin, memory pins included; no pin
was left without one. The tightest area of global route is just below the
pin edge of B-high (92 % of what detailed routing can fill), and no area is
over 100 %.

Hold buffers
============

The following table counts the hold buffers by what they finally drive,
following chains of hold buffers.

==========================================  ========
Loads of the hold buffer                    Buffers
==========================================  ========
Scan inputs (SI) only                          1,801
Flip-flop data inputs                            674
Other logic                                      270
Scan inputs and other logic                       22
Memory inputs                                     20
Output ports                                       3
Total (2,388 after the tree, 402 at route)     2,790
==========================================  ========

The memories' clock pins sit on the tree's own branch. At the fast corner
those of the A and B pairs arrive 104 to 142 ps after the edge, 20 to 40 ps
before the registers' mean of 151 ps, and those of the result pair 130 to
164 ps, with it. The memory inputs took 20 hold buffers in all, against up to about
five for each of some 80 driven inputs per memory that the floorplan left
room for. Most hold buffers sit on the shift paths, where a chain passes
between branches of the tree behind different clock gates.

Later run
=========

Run 8 (commit "Select product and source words by constant slices", core
141.48 x 89.1 um) gave the same picture: 39,022 access points for 1,132
instance patterns and none missing, and 2,422 hold buffers, of which 1,471
on scan inputs alone, 583 on data inputs, 342 on other logic and 26 at the
memories.

Not checked
===========

Detailed routing, extraction and sign-off timing were not run for this
record. The memory clocks were not moved ahead of their registers by hand,
as the plan allows, since the tree's own branch already leads them.

.. =============================================================================
.. power_grid.rst  Run record: M8 straps and memory taps of the grid
.. =============================================================================

=====================================
Power grid: M8 straps and memory taps
=====================================

.. sectnum::

Cause
=====

The first grid put 1.6 um M8 straps (VDD and VSS, 21.6 um pitch) under the
M9 straps and joined the M2 rails to M9 by via stacks. The grid generator
stopped with channel errors, because a stack from a rail cannot pass through
an M8 strap, and every rail under or within half a micron of one could
reach no M9 strap::

    [WARNING PDN-0178] Remaining channel (1.0800, 5.6610) - (161.1360, 7.8390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The first memory grid had M9 straps of its own over each memory. The core's
M8 straps are cut back around a memory grid that uses M8, so each memory
grid was an island::

    [WARNING PDN-0259] Parts of the grid are cut off from the rest. check_power_grid tells where.

Fix
===

Each M8 strap is now 0.08 um wide and runs between two rails, so it covers
no rail. Midway between them (0.135 um from each) the detailed router's
check found 420 faults, all on the grid: where a strap meets an M9 strap of
its own net, the M8 enclosure of its V8 cuts comes within 0.035 um of the
stack on the rail of the same net (84 M8 spacing, 336 V8 cut spacing). Each
strap now sits 0.16 um above a rail of its own net and 0.11 um below one of
the other, whose stacks lie only under the other net's M9 straps. The memories
take no straps of their own. The core's M9 straps (VDD and VSS, 10.8 um
pitch) reach each memory's M4 supply stripes by via stacks, and the
floorplan puts every memory where a VDD and a VSS strap cross its body: the
A and B memories on 10.8 um steps from the west edge, and the grid's offset
taken from the core width so that the result pair, flush with the east edge,
starts on a step too. The rail stacks are held to four cuts across, which
narrows their pads on M3 and M5 from 1.5 um to about 0.2 um.

The following table compares the two grids on the 160 x 100 um floorplan of
the first placement.

===================================  ======================  ======================
Figure                               First grid              Grid now
===================================  ======================  ======================
M8 strap width                       1.6 um                  0.08 um
Rails joined to M9                   not built (PDN-0179)    all
Memories cut off from the core grid  6 of 6                  none
check_power_grid, VDD and VSS        fails (PSM-0069)        all shapes connected
Router's check after detailed route  not reached             0 (420 with the strap
                                                             midway between rails)
Stack pad on M5 under an M9 strap    1.53 um                 0.20 um
===================================  ======================  ======================

Not checked
===========

Static drop is not computed by the flow (M8 and M9 have no resistance in the
platform's RC table). The spacing of the narrow M8 straps to the stack pads
was judged from the technology LEF only; the decks run at sign-off.

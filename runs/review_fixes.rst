.. =============================================================================
.. review_fixes.rst  Run record: layout and sign-off of the review fixes
.. =============================================================================

===========================================
Layout and sign-off of the review fixes
===========================================

.. sectnum::

Cause
=====

A second review of the plan (design review, findings R14 to R19) changed the
RTL in two places. Every descriptor with a destination now ends its store
stream, with a single zero-mask beat where it stores nothing (R14). Zoned
operands are read in aligned regions and take a short path to the adder, and
the packer writes zoned results as aligned regions with a carry, so a zoned
add meets the eight-cycle latency (R15). Synthesis grew from 25,967 to 27,146
cells and from 5,492 to 5,650 registers. The outline stays as frozen.

Run 12 is the unchanged flow on the new RTL (commit 7c1bebc). Run 13 is the
same with the hold margin of the clock tree's repair and of the ECO raised
from 5 to 10 ps, to leave more room for the timing of the chip around the
macro.

Results
=======

The main figures of the two runs are given in the following table. Slack is
sign-off's, on its own extraction, for run 12, and the ECO's, on sign-off's
extraction of the routed layout, for run 13.

==================================  ==================  ==================
Figure                              Run 12 (5 ps)       Run 13 (10 ps)
==================================  ==================  ==================
hold buffers after the tree         2,161               2,572
cells added by the ECO              0                   34
setup slack, func, SS               +59.5 ps            +35.0 ps
hold slack, func, FF                +6.0 ps             +10.1 ps
utilization, placed                 49.7 %              not measured
utilization, routed                 51.5 %              51.9 %
router violations                   0                   0
==================================  ==================  ==================

Run 13 buys 4 ps of hold for 0.4 points of utilization, which leaves 0.1
points below the top of the window of 48 to 52 %, and it gives up 25 ps of
setup. It was not adopted. Run 12 keeps 6.0 ps of hold at FF, which covers
the 4 to 6 ps by which hold inside a block can read worse in a flat timing of
the chip, with little to spare.

The sign-off run of run 12 (``signoff run`` on the layout of ``make eco``)
passed every check but the record, because the figures of the file
runs/signoff.csv were those of the old RTL::

    FAIL  record  15 of 19 items passed
          fail cell_area_um2: 4760, recorded as 4621.2 (within 92.4)
          fail synth_cells: 27146, recorded as 25967 (within 519)
          fail timed_endpoints: 24242, recorded as 23610 (within 472)
          fail wire_length_um: 2.1655e+05, recorded as 2.1094e+05 (within 4.22e+03)

The figures were recorded again by ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone, whose result is in the full sign-off record.

Not covered
===========

Run 13 was judged on the ECO's timing and the floorplan check alone, and was
not given to sign-off.

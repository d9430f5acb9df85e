.. =============================================================================
.. synthesis.rst  Run record: first synthesis and the lane count
.. =============================================================================

==========================================
First synthesis and the lane count
==========================================

.. sectnum::

Cause
=====

The plan sized the unit at about 48,000 cells for 16 digit lanes, and allowed
8 to 16 lanes once a trial synthesis gave the area. The complete RTL was
synthesized at 8, 12 and 16 lanes with the flow's own synthesis script and
settings (slow corner, LVT, RVT and SLVT cells, registers kept), changing only
the parameter ``LANES`` of the top.

Figures
=======

The counts are given in the following table. They are from the RTL of commit
924229f and the synthesis script of commit 53acc78. Buffers and ties are
included, and the six SRAMs are not.

======  ========  ==========  ==============  =======================
LANES   Cells     Registers   Area (um2)      Worst slack estimate
======  ========  ==========  ==============  =======================
8       22,412    5,265       4,922.8         -83.8 ps
12      23,686    5,438       5,109.1         -74.7 ps
16      25,973    5,492       5,395.3         -79.4 ps
======  ========  ==========  ==============  =======================

The slack is synthesis's own estimate of the layout with 5 % more derate than
the sign-off's, so it is pessimistic by design. The placed design at 16 lanes
meets the period (the placed-timing record).

Diagnosis
=========

The count changes little with the lane count. Most of the logic is sized by
the 128-bit memory lines and not by the digit lanes: the stream buffers'
capture and rotate, the packer's byte placement and masks, the descriptor and
completion queues, and the register file, whose word stays 64 bits wide. The
first synthesis at 16 lanes is therefore about 54 % of the planned 48,000
cells. An earlier synthesis of the same RTL without the derate margin gave
25,094 cells.

Decision
========

Sixteen lanes stays the design point. At 8 lanes a 31-digit operation takes
four words, so the add latency rises to 12 cycles and the add and move rates
fall to 0.5 words a cycle (the eight-lane simulation), and it saves only 14 %
of the cells. The planned size is corrected to about 26,000 cells at 16
lanes, with no function cut and nothing added. The limits' cell count of
96,000 remains the size check's ceiling.

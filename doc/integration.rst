.. =============================================================================
.. integration.rst  Notes for placing the DSU macro on the chip
.. =============================================================================

==============================
Manacor-DSU Integration Notes
==============================

.. sectnum::

Macro
=====

Manacor-DSU is delivered as one flat hard macro on ASAP7. The chip places
sixteen copies of it, one beside the load-store unit (LSU) of every core. The
macro contains six SRAM macros and about 26,000 standard cells before
layout, runs on one clock at 800 MHz and is full scan.

The views handed to chip integration are listed in the following table. They
are built from the repository by make.

=======================  =====================================================
View                     Use
=======================  =====================================================
GDS                      merge into the chip layout
LEF                      placement and routing of the chip
Liberty at SS            chip timing at the setup corner
Liberty at FF            chip timing at the hold corner
final netlist            chip netlist, equivalence and gate-level simulation
SPEF                     parasitics of the macro for flat chip timing
SDC                      the macro's constraints by mode (``func``, ``shift``)
=======================  =====================================================

The outline was frozen at RTL freeze: a die of 143.64 x 91.26 um (ratio 1.574)
with a core of 141.48 x 89.1 um.

Placement
=========

Each copy is placed with its north edge facing the LSU of its core and its
west edge facing the issue logic. The memory channels (``opa_*``, ``opb_*``,
``st_*``) leave on the north edge, and their budgets assume the LSU is
adjacent. The descriptor and completion channels, ``clk`` and ``rst_n`` leave
on the west edge. The scan ports are on the south edge.

The orientations R0 and MY are planned for the copies. MY moves the west pins
to the east edge and the keep-out to the north-west corner, so the sensor of
that core moves with it. An orientation that turns the north edge away from
the LSU is not planned, because the memory channel budgets rest on a short
wire.

The ports of each edge are given in the following table. The pin counts,
planned pin layers and pin pitch are derived in the Manacor-DSU
Specification, section Floorplan.

======  ============================================
Edge    Ports
======  ============================================
north   ``opa_*``, ``opb_*``, ``st_*``
west    ``desc_*``, ``cpl_*``, ``clk``, ``rst_n``
south   ``scan_*``
east    none
======  ============================================

On the north edge the ``opa_*`` pins lie toward the west, the ``opb_*`` pins in
the middle and the ``st_*`` pins just west of the keep-out.

Keep-out
========

A 15 x 15 um area at the north-east corner of the macro is reserved for the
core's thermal sensor and process monitor. The macro has no cells there and no
wires below M4, so the chip can place the sensor inside the outline and wire
it on M1 to M3. No macro pin lies on the 15 um of the north and east edges
that the keep-out covers, so the sensor's wires can cross the macro boundary
there. The macro's wires on M4 to M7 and its supply straps on M8 and M9
can pass over the sensor. The abstract writer merges obstructions across the
keep-out, so ``make views`` cuts the LEF's obstructions on M1 to M3 (and V1,
V2) back to the keep-out's edge, and the LEF shows those layers free there.

Supply
======

The supply pins (``VDD`` and ``VSS``) are the macro's M9 straps. The chip grid
connects to them from above or by extending them. The macro has no other
supply pins and no power domains.

Sign-off holds the static drop inside the macro to the limit derived in the
Manacor-DSU Specification, section Power grid, measured from the macro's M9
pins. The drop of the chip grid up to those pins adds to it, so the chip
budgets its grid to the macro pins separately.

Sign-off's power on the workload run, 52.16 mW a copy at SS, is given in the
following table by part, for one copy and for sixteen (run 20 of the run
records). Every SRAM figure is an estimate.

==================================================  ==========  ===========
Part                                                One copy    16 copies
==================================================  ==========  ===========
standard cells, from the workload's activity        7.48 mW     119.6 mW
SRAMs, the specification's 3 mW each                18.0 mW     288.0 mW
SRAMs, the kit's typical model at the workload      26.68 mW    426.9 mW
sign-off's total, which adds both SRAM parts        52.16 mW    834.6 mW
==================================================  ==========  ===========

The chip budgets the standard cells and the specification's SRAM figure,
25.5 mW a copy and 408 mW for sixteen. The kit's model of the register file
stands in for the real memory and does not describe its power, so its
figure, 34.2 mW a copy with the cells, is an upper estimate only. Sign-off
adds the specification's 3 mW to each SRAM on top of the model's power, so
its total and the static drop computed from it count each SRAM twice and are
pessimistic.

Clock and reset
===============

The macro has one clock pin, ``clk``, on the west edge. It runs at 800 MHz in
the functional mode and at 100 MHz in the shift mode. There is no divided
clock and no clock output. The port budgets are counted from the mean clock
arrival at the macro's registers. The chip clock tree must therefore balance
to those registers, taking the insertion delay of the macro tree from its
Liberty views, so that the macro and its partners see the same edge within
the clock uncertainty of the Manacor-DSU Specification. The input and output
delays that the partners may use are derived in its section Timing budgets.

``rst_n`` is synchronous to ``clk`` and active low. The issue logic and the
LSU of the core must be reset by the same signal in the same cycle, and they
must drop every outstanding descriptor and return. A line returned after a
reset must belong to a descriptor accepted after it. A reset of one cycle is
enough, because the macro stretches its internal reset to two cycles. The
readies rise at the edge after the first edge that samples ``rst_n`` high, so
the earliest transfer is at the third edge that samples it high. The
cycle-by-cycle sequence is given in the Manacor-DSU Interface Specification,
section Reset.

LSU and issue logic
===================

The contract with the partners is specified in the Manacor-DSU Interface
Specification, sections Load-store unit contract, Store stream and Order and
shared resources. In brief, it holds the following rules:

* The LSU returns every line of each stream that a descriptor reads, counted
  as the contract states, in descriptor order, and for a descriptor that ends
  with an error too.
* Lines may arrive before their descriptor is accepted, as far as the pause
  (``opa_ready``, ``opb_ready``) allows.
* A load that overlaps the destination of an older descriptor is returned only
  after the last store beat of that descriptor has been accepted.
* Store beats leave in descriptor order with byte masks, and ``st_last`` marks
  the last beat of each result.
* Every descriptor of ADD, SUB, MUL, SRP, MOVE and EDIT sends one store
  stream, even one that ends with an error. Where it stores nothing, the
  stream is a single beat with a zero byte mask, whose data are unspecified
  (they are the last line that the drain read). The LSU can therefore pair
  streams with descriptors by their codes and order alone.
* A completion is presented only after the last store beat of its result has
  been accepted, and completions leave in descriptor order.

Scan
====

The macro has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. They
shift at 100 MHz with ``scan_en`` at 1, and ``scan_en`` must be held at 0 in
the functional mode. ``scan_en`` also forces every clock gate of the macro
open. The chains are balanced by flop count, two of 355 flops and fourteen
of 354. They are stitched by location after placement and ordered by clock
leaf once the clock tree is built, and the netlist gives their order. The chip test
controller decides how the chains of the sixteen copies are joined. The macro
has no scan compression and no test points beyond the chains.

Known limits
============

The limits that the chip team must allow for are listed in the following
table.

============================================  ===================================================
Limit                                         Consequence
============================================  ===================================================
The SRAM macro has a typical timing view      SRAM timing and power are estimates. Sign-off
only                                          derates the view by 10%, also for hold at FF.
SRAM power is an assumed 3 mW                 The static drop near the SRAMs and the macro power
                                              are estimates.
SRAM read data is assumed to hold while       The freeze and the drain rely on it. The kit
the read enable is low                        documents no such behaviour, and the project's own
                                              model of the macro holds the data.
16 lanes is the only supported size           The rates and latencies hold for ``LANES`` = 16.
MUL takes operands of up to 15 digits         Longer products and decimal divide are left to
                                              software.
Zoned operations have no rate target          An operation of n words takes n + 1 read slots
                                              and, like EDIT, starts only on an idle unit.
The block's IR drop assumes a feed along      Sign-off feeds each rail over its M9 pins and
its whole M9 supply pins                      reads 1.58%. Fed only where a chip grid with straps
                                              45.6 um apart would cross them (``make
                                              ir-chipfeed``), the drop is 2.90%, which leaves
                                              little of the 3% for the chip's grid.
Hold at FF is +10.1 ps                        Hold inside a block can read a few picoseconds
                                              worse in a flat timing of the chip. The ECO keeps
                                              a margin of 10 ps for that.
============================================  ===================================================

.. =============================================================================
.. derate.rst  Run record: SRAM check derate and the packer's finals
.. =============================================================================

================================
SRAM check derate and finals
================================

.. sectnum::

Cause
=====

Two faults are mended in release 1.10, and every layout is built again with
the mended RTL and constraints.

* At 8 and 10 lanes the packer's queue of finals held two operations, while
  the end-around carry hold keeps ceil(32 / ``LANES``) words. A packed
  result of four words followed back to back by two of one word pushed a
  third final, which overwrote one (assertion "dsu_pack: final queue
  overflow", wrong completions and a wrong sign stored).
* The constraints derated the SRAM macros' delay arcs only
  (``set_timing_derate -cell_delay``). Their setup and hold checks kept the
  view's 50 ps, where the Manacor-DSU Specification, section Memories, gives
  55 ps with the 10 % derate.

Runs 39a to 39c are simulations and single timing runs. Runs 39d to 39n are
layout runs at 8 threads, timed by the ECO on sign-off's extraction at SS
and FF, and by sign-off where a row says so.

Packer finals
=============

Run 39a adds the case file ``finals`` (``model/gen_cases.py``, seed 112):
the three ADDs of tags 1 to 3 (1C + 2C into 16 packed bytes, 9C + 9C into
one byte, which overflows, and 1D + 2D into one byte), each descriptor after
its lines, so that they transfer at consecutive edges, then destinations of
13, 14 and 15 bytes, an SRP into 16 bytes, and three one-word results behind
a four-word ADD and SUB. The results are given in the following table.

==============================  ==========================================  ==============
Build                           Earlier packer                              Mended packer
==============================  ==========================================  ==============
8 lanes, ``make sims``          7 queue overflows, 10 wrong completions     pass
                                or beats (BENCH FAIL)
10 lanes, one-off build         queue overflow at the first group           pass
12 and 14 lanes, one-off        not run                                     pass
16 lanes, ``sim-freeing``       not run                                     pass
==============================  ==========================================  ==============

The one-off builds at 8, 10, 12 and 14 lanes also passed ``workload``,
``offsets``, ``basic``, ``stalls``, ``exceptions``, ``config``, ``long``,
``order``, ``random`` with seeds 1 and 2, ``pauses`` with seed 3 and
``freeing`` with no assertion. They are not part of ``make test``, whose
eight-lane build runs seven case files. At 16 lanes the queue keeps two
entries, and synthesis of the mended RTL with release 1.9's constraints
gives a netlist byte-identical to release 1.9's.

SRAM check derate
=================

Run 39b times one flip-flop that drives the ``wen_in`` pin of a
``fakeregfile_128x64`` in OpenSTA at SS, with the constraints' derate lines:

=====================================  ===================  ==================
Derate on the macro                    Library setup time   Library hold time
=====================================  ===================  ==================
``-cell_delay`` early 0.90, late 1.10  -50.00               50.00
and ``-cell_check`` late 1.10           -55.00               50.00
and ``-cell_check`` early 1.10          -50.00               55.00
both ``-cell_check`` lines              -55.00               55.00
=====================================  ===================  ==================

The clock constraints now carry both ``-cell_check`` lines. Synthesis with
them (run 39c) gives 27,332 cells against 27,416, so every layout differs
from release 1.9's from the netlist on.

Layouts
=======

The layout runs are given in the following table. Setup is at SS at the
layout's grade and hold at FF, as the ECO reads them, and the hold cells
are those at the stream and the result SRAM inputs (``make memory-hold``).

=====  ===========  ============================================  =============  ==========  ==========
Run    Layout       Change                                        Setup (ps)     Hold (ps)   Hold cells
=====  ===========  ============================================  =============  ==========  ==========
39d    release 1.6  release 1.9's settings, taps beside the       +42.5          +10.2       146 / 0
                    buffers
39d    compact      release 1.9's settings                        second round   +10.2       0 / 6
                                                                  stopped
39d    1 GHz        release 1.9's settings, lead 20 ps            +22.0          +10.4       14 / 0
39e    compact      second round under the list of cells not to   +40.4          +10.2       0 / 6
                    use
39f    release 1.6  split taps                                    +42.0          +10.3       0 / 1
39g    1 GHz        lead 25 ps                                    +8.6           +10.3       0 / 0
39h    1 GHz        lead 25 ps, hold repair keeps the margin      +20.6          +10.2       0 / 0
39i    compact      swaps kept at the margins                     +40.4          +10.7       0 / 6
39j    all three    second round's guard of 5 ps                  see 39k        see 39k     as above
=====  ===========  ============================================  =============  ==========  ==========

In run 39d release 1.6's stream SRAM inputs took 146 delay cells against 56
in release 1.9, since their hold check grew by 5 ps and the tree's smallest
buffer beside each tap gained too little lead. The compact derivative's
second round stopped (``FLW-0983``), because its repair ran with no list of
cells not to use: it first swapped flip-flops, whose faster output broke a
scan successor's hold and drew a delay cell, and then took INVxp33 cells for
INVx1, which move pins. The 1 GHz grade's A pair read addresses took 14
delay cells, against its limit of 2. Their drivers are clocked through the
sequencer's idle gate, 16.6 ps after the read clock pins, and the path
without the cell kept 1.1 ps of hold against the margin of 10 ps.

Run 39f gives release 1.6's layout the split taps of the other two: every
stream SRAM clock pin leads by 20.4 to 24.0 ps, the layout has 642 hold
cells against 807, and the first round starts at +51.3 ps. Run 39g gives
the 1 GHz grade a lead of 25 ps (25.9 to 52.6 ps on the pins). Its first
round's setup repair reached +20.3 ps, and hold repair then resized 40 cells
and added 35, which took setup to +0.3 ps. In run 39h the ECO's hold repair
keeps the setup margin, as the repairs after the tree and on the global
routes keep theirs. The first rounds of the other two layouts give the same
DEFs with that change.

With run 39e the compact derivative met its setup margin, but sign-off read
43.12 mW on the workload at 900 MHz, over its limit of 42.69 mW, and 0.267 mW
of standard-cell leakage against 0.1244 mW. Both rounds had taken back all
of their threshold swaps (``FLW-0982``): the worst setup path sat at the
margin after the repair, lost 0.02 ps to the swaps, and the stage's last
check compared it with the repaired slack. Run 39i holds the worst slacks
to their margins, or to the repaired slack where that is under a margin, and
the second round keeps 7,009 swaps.

On the layout of run 39f sign-off read +39.5 ps at 900 MHz, at ``cpl_ready``
into ``u_seq.stores_done[4]``, where the ECO read +42.0 ps, and +9.6 ps of
hold at FF at ``scan_in[4]``. The second round's swaps had taken the port
paths down to its limit of the margin and 2 ps, and the router's timer reads
the worst port paths 2.4 ps better than sign-off (design review, M3). Run
39j takes the second round of all three layouts again with a guard of 5 ps.
Run 39j's layouts are those of runs 39 and 40 below, which rebuilt them
byte for byte (views equal). Its ECO read +45.0 ps for release 1.6's layout,
+40.4 ps for the compact derivative and +20.3 ps for the 1 GHz grade, with
+10.3, +10.7 and +10.2 ps of hold at FF.

Clean-clone runs
================

Run 39 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
c9f0261, whose views had not been committed. Sign-off's ``rebuilt`` check
failed at both grades of release 1.6's layout, since the committed views were
release 1.9's. The run was stopped during the compact derivative's grades.
Its built views equal byte for byte those of the workspace builds of run
39j, and they were committed in a55cdc9.

Run 40 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
a55cdc9, with an empty build folder, at 8 threads. It took 2 h 53 min 27 s,
with development runs beside it for part of that time. Its last lines are::

    signoff: release layout, 900 MHz grade SIGNOFF PASS dsu_900: 32 passed; not applicable: antenna, levels
    signoff: release layout, 800 MHz grade SIGNOFF PASS dsu: 32 passed; not applicable: antenna, levels
    signoff: release layout, own checks and chip-feed drop passed
    signoff: release layout, test rules, patterns and pattern simulation passed
    signoff: compact layout, 900 MHz grade SIGNOFF FAIL dsu_compact_900 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
    signoff: compact layout, 800 MHz grade SIGNOFF FAIL dsu_compact (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
    signoff: compact layout, own checks and chip-feed drop passed
    signoff: compact layout, test rules, patterns and pattern simulation passed
    signoff: fast layout, 1 GHz grade SIGNOFF FAIL dsu_1000 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
    signoff: fast layout, own checks and chip-feed drop FAILED
    signoff: fast layout, test rules, patterns and pattern simulation passed

Sign-off's figures of run 40 are given in the following table.

=====================  ===========  ===========  ============  ============  ==============
Figure                 1.6, 900     1.6, 800     compact, 900  compact, 800  1 GHz
=====================  ===========  ===========  ============  ============  ==============
setup at SS            +42.4 ps     +181.4 ps    +42.7 ps      +181.7 ps     +19.7 ps
hold at FF             +9.6 ps      +9.6 ps      +10.7 ps      +10.7 ps      +10.2 ps
workload power         42.57 mW     39.95 mW     42.67 mW      40.04 mW      45.44 mW
synthesized cells      27,326       27,326       27,326        27,326        27,565
=====================  ===========  ===========  ============  ============  ==============

The worst setup path of release 1.6's layout at 900 MHz is ``cpl_ready``
into ``u_seq.stores_done[4]``, and that of the 1 GHz grade ``st_ready`` into
``u_seq.result_freed[7]``. The power targets passed on every layout:
standard-cell leakage 0.1156 mW (release 1.6) and 0.1140 mW (compact)
against 0.1244 mW, idle power 1.56, 1.59 and 1.76 mW, and the compact
derivative's workload power 0.02 mW under its limit of 42.69 mW. The 1 GHz
grade's standard-cell leakage is 0.1291 mW, 21.1 % of it from 434 SLVT cells.
Test coverage is 98.16 %, 98.25 % and 98.17 % against 98.0 %, with 1,469,
1,537 and 1,378 single-capture and 425, 436 and 437 memory patterns, and
every pattern simulation passed.

SRAM inputs
-----------

``make memory-inputs`` on run 39's sign-off netlists and extraction (equal to
run 40's) gives the following worst slacks at the SRAM inputs, setup at SS
at 900 MHz and hold at FF. The 1 GHz grade's was not run.

=============================  ===============  ===============
Figure                         Release 1.6      Compact
=============================  ===============  ===============
result SRAMs, setup at SS      +45.3 ps         +45.3 ps
stream SRAMs, setup at SS      +411.2 ps        +301.7 ps
result SRAMs, hold at FF       +33.5 ps         +35.5 ps
stream SRAMs, hold at FF       +23.7 ps         +29.1 ps
=============================  ===============  ===============

With the 55 ps check the result SRAMs keep the 900 MHz grade's ECO margin of
40 ps with 5.3 ps to spare.

Misses
======

The three misses below are those of run 40. Release 1.11 mends them, and
its release run signs off all five configurations (run record "Sign-off of
the rebuilt layouts").

* The compact derivative's sign-off fault ``compact_spare_region`` patches
  the routed DEF by a spare cell's name, ``spare_p13_nor2x1_0``, which the
  new layout does not have. The floorplan check then stops on a DEF read
  error (ODB-0421) and does not print ``spare_distance FAIL``, so the fault
  counts as missed at both grades. The fault's patch must name a spare of the
  new layout. Every other check of the derivative passed.
* The 1 GHz grade's routed utilization is 52.0 %, outside the floorplan
  check's band of 48 to 52 %, so ``check-floorplan-routed`` fails. Sign-off's
  five floorplan faults of the grade then fail without the fault, and the
  grade's own checks fail. The cause was not analysed in this release.
* The 1 GHz grade's setup at SS is +19.7 ps, 0.3 ps under its ECO margin of
  20 ps, where the ECO's timer read +20.3 ps (design review, M3). Run 39n
  took the ECO of run 39's routed 1 GHz layout again with a repair target of
  23 ps: the first round reached +23.6 ps with 42 cells and the second round
  +24.1 ps in the ECO's timing. Its sign-off was not run, and the setting is
  not in this release.

Not checked
===========

The SRAM-input slacks of the 1 GHz grade, the drop and crossing currents of
run 40's chip-feed runs, the spare distances, SLVT shares and hold cell
counts of run 40's own checks were produced by run 40 but not read into this
record. Release 1.11's record gives them for its release run.

.. =============================================================================
.. test.rst  Run record: scan patterns and their coverage
.. =============================================================================

=======================
Scan patterns and tests
=======================

.. sectnum::

Cause
=====

The macro is full scan with 16 chains, but until release 1.9 it had no test
pattern and no measured coverage, so a chip that takes one of its layouts
could not plan its test. No ATPG tool is installed, and the project's own
pattern generator (``make patterns``) targets single stuck-at faults of each
layout's routed netlist (Manacor-DSU Specification, section Manufacturing
test). The target is a test coverage of at least 98.0 % for each layout.

Every run below reads release run 37's routed netlists (release 1.6, the
compact derivative and the 1 GHz grade) with seed 1 at 4 threads. The
figures are the coverage report's, over the uncollapsed list of 281,992
faults of release 1.6's netlist (280,086 compact, 281,196 at 1 GHz).

Generator runs
==============

Each change of the generator and its effect on release 1.6's netlist are
given in the following table, oldest first. Runs t1 to t5 are development
runs; run 38w is ``make patterns`` on commit 9c35e04 for all three layouts.

===  ==============================================  ======  ======  ======  ======  ======  ========
Run  Generator                                       DC      UR      AU      AB      Test    Patterns
                                                                                     cover.
===  ==============================================  ======  ======  ======  ======  ======  ========
t1   random patterns, chain test, PODEM at 256       17,314  14,779  19,193  9,012   89.34   1,377
     backtracks
t2   chain test limited to the shift cone, dead      17,480  14,779  19,177  9,012   89.35   1,377
     clocks held as unknown constants
t3   classes from the structure: shared inputs,      17,344  16,839  19,313  6,952   90.00   1,377
     shift-only lines, open outputs, spares
t4   review fixes in the engine (no capture credit   32,074  17,207  22,071  0       91.58   1,404
     for a clock path), SAT search for every
     aborted fault
t5   memory patterns of three captures               32,074  17,207  4,438   0       98.31   1,824
38w  t5 on all three layouts (next table)            32,074  17,207  4,438   0       98.31   1,824
===  ==============================================  ======  ======  ======  ======  ======  ========

In t1 PODEM aborted on 9,012 faults, mostly in the packer (4,984) and the
adder (1,793), and another 19,193 were ATPG-untestable, 13,167 of them in
the alignment units behind the SRAM read data. Neither a higher limit nor
random patterns closed that gap: 4,000 backtracks still left 5,070 aborted
in t2, and 12,800 random patterns with the SRAM read data free found a test
for 15,306 of t2's 19,177 ATPG-untestable faults, which showed that the SRAM
shadow was most of them (design review, T1).

In t3 the front end classed 16,513 faults as redundant by shared inputs,
the count that the review gave (T5), and marked the 13,122 faults that only
the shift can show, which no search may call redundant (T3).

In t4 the chain test gave no capture credit to a clock-path fault any more
(T2), and tracked each unclocked or unshifted flip-flop's constant through
the scan path, so DC rose by 14,594, mostly faults that capture patterns
had detected before. The SAT search then settled
every one of the 6,359 faults that PODEM still aborted: 1,291 got a test, 368
were proved redundant and 4,700 untestable with the SRAM read data
unknown. AB has been 0 since.

In t5 the memory patterns detected 17,633 faults that no single capture
can: 6,111 in ``u_align_a``, 6,151 in ``u_align_b``, 4,486 in ``u_pack``, 524
in ``u_rbuf`` and the rest in the stream buffers, the edit unit and the
sequencer. They come from a PODEM search on three copies of the capture
model, which found a test for 603 of the 1,604 faults that it targeted
directly; the others fell to patterns made for other faults or are left.

Released patterns
=================

The three layouts' patterns of run 38w are given in the following table.

==============================  ===========  ===========  ===========
Figure                          Release 1.6  Compact      1 GHz grade
==============================  ===========  ===========  ===========
Faults, uncollapsed             281,992      280,086      281,196
Faults, collapsed               248,857      247,429      247,935
DS                              225,693      224,926      226,144
DC                              32,074       31,761       31,743
TI                              1,357        1,217        1,357
UU                              1,223        1,069        1,191
UR by shared inputs             16,513       16,420       15,611
UR by search                    694          667          614
AU                              4,438        4,026        4,536
AB                              0            0            0
Test coverage                   98.31 %      98.46 %      98.27 %
Fault coverage                  91.41 %      91.65 %      91.71 %
Single-capture patterns         1,404        1,369        1,472
Memory patterns                 420          434          420
Test cycles at 100 MHz          654,903      647,413      679,247
Test time                       6.55 ms      6.47 ms      6.79 ms
STIL file, bytes                27,063,089   26,783,754   28,035,693
==============================  ===========  ===========  ===========

The STIL files are built and not committed. Their SHA-256 checksums are:

- release 1.6: ``fe15cd84fa77232aa388ea29c3071b36f4820e66fdfb8110f1acea3ac46881eb``
- compact: ``06109c7f1a315c477b72289b9d39b1e7146d0d70ba51affb3615f3d56fee1bb7``
- 1 GHz grade: ``8ad8aface5bbe253cc32cc5b527f2f3a2a4e7a110cb2966c57953ec7e6b41214``

Release run 38 built the same three files from a clean clone of commit
68f0fc7, with the same checksums, and its test rule checks, coverage checks
and pattern simulations passed on every layout.

The faults left undetected in release 1.6's netlist are given by unit and
class in the following table. The register file's UR are its AO32x1 cells
with shared inputs, and ``top`` holds the spare cells.

===========  =====  =====  =====  =====  =====
Unit         TI     UU     UR     AU     Total
===========  =====  =====  =====  =====  =====
u_rf         0      0      4,541  8      4,549
u_pack       0      6      2,297  1,944  4,247
u_seq        6      22     3,093  321    3,442
u_align_a    2      0      1,793  687    2,482
u_align_b    8      0      1,798  538    2,344
top          1,085  1,151  0      68     2,304
u_rbuf       0      2      696    420    1,118
u_add        0      2      992    0      994
u_bbuf       128    0      272    200    600
u_abuf       128    2      270    189    589
u_edit       0      0      538    51     589
u_mac        0      38     475    7      520
u_operand    0      0      442    4      446
u_mac_gate   0      0      0      1      1
===========  =====  =====  =====  =====  =====

The AU left in the packer and the alignment units lie behind SRAM read data
that the memory patterns' search could not bring to a known value in the
third capture with the right control state. A SAT search on the three
capture copies could reach more of them. It was not tried.

Pattern simulation
==================

``make pattern-sim`` applied each STIL file to its routed netlist from two
random starts. Both passed on every layout, with every strobe compared:

.. code-block:: text

   release  start 1: PATTERNS PASS fault 0: 654903 cycles, 10649468 compares, 0 mismatches
   release  start 2: PATTERNS PASS fault 0: 654903 cycles, 10649468 compares, 0 mismatches
   compact  start 1: PATTERNS PASS fault 0: 647413 cycles, 10537684 compares, 0 mismatches
   compact  start 2: PATTERNS PASS fault 0: 647413 cycles, 10537684 compares, 0 mismatches
   1 GHz    start 1: PATTERNS PASS fault 0: 679247 cycles, 11053567 compares, 0 mismatches
   1 GHz    start 2: PATTERNS PASS fault 0: 679247 cycles, 11053567 compares, 0 mismatches

Runs seen to fail
=================

Each check of this release was seen to fail on a bad input, as given in the
following table.

==================================================  ==========================================
Bad input                                           Result
==================================================  ==========================================
Placed netlist with ``u_abuf.capture_data[56]``     ``test rules: FAIL R1``, naming that
cut from chain 0 (``make test-rules-bad``)          flip-flop
Release 1.6's STIL with its last expected bit       one mismatch, at the flipped bit alone
flipped (``make pattern-sim-bad``)                  (cycle 654902, ``scan_out[0]``), and the
                                                    same on the other two layouts
20 detected faults per layout, drawn by kind        20 of 20 fail on each layout, the run
(``make pattern-faults``)                           without a fault passes
A small design below the target                     ``test coverage: FAIL 71.15 %``
A missing coverage report                           ``test-coverage`` fails
A combinational loop, an unknown operation, bad     the generator stops with an error
model records
Clock-path credit from a capture allowed; the       the generator's tests fail
memory model's read data broken; SAT with the
unknown SRAM data as free variables
==================================================  ==========================================

The 20 faults of each layout are 4 clock-path, 4 scan enable, 4 scan path,
2 clock gate enable and 6 others, drawn from DS and DC. On release 1.6 every
clock-path and scan-path fault fails the chain test's first unload (cycle
357 or 359), and the others fail in capture cycles 1 to 11 (the testbench
counts every capture cycle, so a memory pattern counts three). In development, 10
faults that only memory patterns detect (in ``u_pack``, the alignment units
and the buffers) were injected in the same way, and each failed first in a
memory pattern.

Known weaknesses
================

- The memory patterns use one line per SRAM and start from unknown SRAM
  contents, and their search places the fault in one of the three frames
  (the fault simulation then checks all three). The search found a test for
  603 of the 1,604 faults that it targeted in release 1.6's netlist.
- The SAT search works on one capture frame. It is not used for the memory
  patterns or for clock-path faults, and its tests add 160 to 280 patterns
  per layout, since they seldom merge.
- The test rule check allows inverters in the ``scan_en`` tree where their
  count on a path is even, because the router's repair inserts them in
  pairs. It does not check where the SRAM clocks and inputs come from, nor
  that unknown values stay away from strobes, which the generator handles.
- The spare flip-flops are counted, not held to a number: 31 in release
  1.6 and the 1 GHz grade, 27 in the compact derivative.
- The pattern simulation's reader takes every input's value from inside each
  procedure call, as the generator writes it, and does not compare the
  ScanCells names and marks with the netlist. It runs without delays.

Not run
=======

- Transition-delay patterns, launch on capture at the functional period,
  were not generated for any layout. The generator has one capture frame
  for stuck-at faults (Manacor-DSU Specification, section Transition
  faults).
- The pattern simulation runs in two states. The SRAM read data and the
  spare flip-flops take random values in each start instead of unknowns.
- The SRAM arrays are not tested by any pattern, and the patterns were
  not run on a tester.

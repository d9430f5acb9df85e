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

The generator runs t1 to t5 and 38w read release run 37's routed netlists
(release 1.6, the compact derivative and the 1 GHz grade) with seed 1 at 4
threads. Their figures are the coverage report's, over the uncollapsed list
of 281,992 faults of release 1.6's netlist (280,086 compact, 281,196 at
1 GHz). The released patterns are those of release run 42, which read
release 1.11's routed netlists with the same generator and settings.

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
38w  t5 on all three layouts                         32,074  17,207  4,438   0       98.31   1,824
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

Release run 42 (``make signoff`` on a clean clone of commit c55da9b) built
the released patterns from release 1.11's routed netlists of the three
layouts. Its figures are given in the following table. The coverage report
now splits UR into "tied pins", the faults that the front end classes as
redundant because one net drives two pins of a cell, and "search", the
faults that the search proved redundant. They are the rows "UR by shared
inputs" and "UR by search".

==============================  ===========  ===========  ===========
Figure                          Release 1.6  Compact      1 GHz grade
==============================  ===========  ===========  ===========
Faults, uncollapsed             282,874      281,972      282,528
Faults, collapsed               250,210      249,016      249,801
DS                              225,146      225,110      226,682
DC                              32,230       31,891       31,566
TI                              1,357        1,217        1,357
UU                              1,195        1,057        1,189
UR by shared inputs             17,362       17,386       16,473
UR by search                    766          730          644
AU                              4,818        4,581        4,617
AB                              0            0            0
Test coverage                   98.16 %      98.25 %      98.24 %
Fault coverage                  90.99 %      91.14 %      91.41 %
Single-capture patterns         1,469        1,537        1,381
Memory patterns                 425          436          432
Test cycles at 100 MHz          679,973      708,277      650,989
Test time                       6.80 ms      7.08 ms      6.51 ms
STIL file, bytes                28,071,809   29,218,268   26,923,780
==============================  ===========  ===========  ===========

Every layout stays above the target of 98.0 %. Against run 38w on release
run 37's netlists, whose figures release run 38 repeated from a clean clone
of commit 68f0fc7, test coverage fell on every layout and AU rose, as given
in the following table.

==================  ===========  ===========  ===========
Figure and run      Release 1.6  Compact      1 GHz grade
==================  ===========  ===========  ===========
Test coverage, 38w  98.31 %      98.46 %      98.27 %
Test coverage, 42   98.16 %      98.25 %      98.24 %
AU, 38w             4,438        4,026        4,536
AU, 42              4,818        4,581        4,617
Patterns, 38w       1,824        1,803        1,892
Patterns, 42        1,894        1,973        1,813
Test time, 38w      6.55 ms      6.47 ms      6.79 ms
Test time, 42       6.80 ms      7.08 ms      6.51 ms
==================  ===========  ===========  ===========

The STIL files are built and not committed. Their SHA-256 checksums in
release run 42 are:

- release 1.6: ``f1b86e5be419ecfc4ac10fefac2844de242a52ba55ec976df5a2ef069930d872``
- compact: ``75aa12f9a0a4186d486d57a40560b0ec2b1915e3dc0336ddeaf931bbb4050624``
- 1 GHz grade: ``0e18f0991bedf8388fcfba7f4f5ba23df89b37050cb3846049625bbb57bb52a6``

Release run 41 on the same commit was stopped before the 1 GHz grade's
patterns. Its STIL files of release 1.6 and the compact derivative have
the same checksums as release run 42's. In release run 42 the test rule
checks, coverage checks and pattern simulations passed on every layout.

The faults left undetected in release 1.6's netlist in release run 42 are
given by unit and class in the following table. Of the register file's
5,129 UR, 5,068 are pins that share a net in its AO32x1, OA332x1 and
AO332x2 cells, and ``top`` holds the spare cells.

==============  =====  =====  =====  =====  =====
Unit            TI     UU     UR     AU     Total
==============  =====  =====  =====  =====  =====
u_rf            0      0      5,129  10     5,139
u_seq           6      8      3,466  684    4,164
u_pack          0      4      2,249  1,818  4,071
u_align_a       2      0      1,799  694    2,495
u_align_b       8      0      1,789  556    2,353
top             1,085  1,147  0      56     2,288
u_rbuf          0      2      731    443    1,176
u_add           0      0      1,001  0      1,001
u_abuf          128    2      266    209    605
u_edit          0      0      471    133    604
u_bbuf          128    0      266    195    589
u_mac           0      32     506    15     553
u_operand       0      0      455    2      457
u_add_gate      0      0      0      1      1
u_edit_gate     0      0      0      1      1
u_operand_gate  0      0      0      1      1
==============  =====  =====  =====  =====  =====

The AU left in the packer and the alignment units lie behind SRAM read data
that the memory patterns' search could not bring to a known value in the
third capture with the right control state. A SAT search on the three
capture copies could reach more of them. It was not tried. The sequencer's
AU rose from 321 in run 38w to 684 with release 1.11's netlist. Their cause
was not examined.

Pattern simulation
==================

In release run 42 ``make pattern-sim`` applied each STIL file to its routed
netlist from two random starts. Both passed on every layout, with every
strobe compared:

.. code-block:: text

   release  start 1: PATTERNS PASS fault 0: 679973 cycles, 11065661 compares, 0 mismatches
   release  start 2: PATTERNS PASS fault 0: 679973 cycles, 11065661 compares, 0 mismatches
   compact  start 1: PATTERNS PASS fault 0: 708277 cycles, 11522359 compares, 0 mismatches
   compact  start 2: PATTERNS PASS fault 0: 708277 cycles, 11522359 compares, 0 mismatches
   1 GHz    start 1: PATTERNS PASS fault 0: 650989 cycles, 10596437 compares, 0 mismatches
   1 GHz    start 2: PATTERNS PASS fault 0: 650989 cycles, 10596437 compares, 0 mismatches

Runs seen to fail
=================

Each check of release 1.9 was seen to fail on a bad input, as given in the
following table. These runs used run 38w's patterns on release run 37's
netlists. ``make signoff`` runs only the test rule check, the patterns, the
coverage check and the pattern simulation, so release run 42 did not repeat
them on its own patterns.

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
  (the fault simulation then checks all three). In release run 42 the search
  found a test for 616 of the 1,576 faults that it targeted in release 1.6's
  netlist.
- The SAT search works on one capture frame. It is not used for the memory
  patterns or for clock-path faults, and its tests add 241 to 264 patterns
  per layout before compaction in release run 42, since they seldom merge.
- The test rule check allows inverters in the ``scan_en`` tree where their
  count on a path is even, because the router's repair inserts them in
  pairs. It does not check where the SRAM clocks and inputs come from, nor
  that unknown values stay away from strobes, which the generator handles.
- The spare flip-flops are counted, not held to a number. Release run 42
  counted 31 in release 1.6 and the 1 GHz grade, and 27 in the compact
  derivative.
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

.. =============================================================================
.. rebuild.rst  Run record: sign-off of the rebuilt layouts
.. =============================================================================

================================
Sign-off of the rebuilt layouts
================================

.. sectnum::

Cause
=====

Release run 40 (run record "SRAM check derate and finals") signed off
release 1.6's layout at both grades, but not the compact derivative and the
1 GHz grade:

* The compact derivative failed sign-off's ``faults`` check at both grades.
  Its planted fault ``compact_spare_region`` left a routed DEF that the
  floorplan check could not read (ODB-0421 on ``spare_p13_nor2x1_0``), so
  the check never reported the missing spares.
* The 1 GHz grade's routed utilization was 52.0 % (52.04 % unrounded),
  outside the floorplan check's band of 48 to 52 %, and its setup at SS was
  +19.7 ps, 0.3 ps under its ECO margin of 20 ps.

Release 1.11 mends both, and release run 42 signs off the five configurations.
Runs 41a to 41f are development runs at 8 threads in workspace builds. The
figures of the layouts are read from the logs of those runs.

Spare-region fault
==================

``tests/faults/spare_region.tcl`` deletes every spare in the 40 x 40 um
south-west corner of the die, with its tie cell and tie net, from the routed
DEF. The corner spares of the compact derivative's place ``p13``, among
them ``spare_p13_nor2x1_0``, stand inside the register file's fence, and
the DEF's ``GROUPS`` section lists every cell of the fence as a member of
its group. The script left those members in the group, and the DEF reader
stopped on the first member without a component. In release 1.6's layout
and the 1 GHz grade no corner spare is in the fence, so their faults read.

The script now also takes the removed spares and their ties out of the
group member lists. Run 41a planted each of the fifteen faults that patch a
routed DEF (keep-out cell, pin edge, fence cell, spare region and scan order
swap, for each of the three layouts) in a copy of that layout's routed DEF
and ran its command. Every patched DEF read without error and every check
printed the failure that the fault expects. On the compact derivative the
spare fault removes 68 cells, 34 nets and 2 group members, and the check
reports ``spare_distance FAIL`` (largest distance 60.9 um).

Utilization of the 1 GHz grade
==============================

Stage by stage
--------------

Run 41b rebuilt release 1.9's 1 GHz layout from its commit 68f0fc7 to the
routed stage, so that its stages could be compared with release 1.10's. The
area counts every cell, tap and memory over the core of 12,605.9 um2, as the
floorplan check does, and the hold cells are those that the repairs added
(``hold*``). The stages are given in the following table.

=====================  ==========================  ==========================
Stage                  Release 1.9                 Release 1.10
=====================  ==========================  ==========================
synthesis              27,460 cells, 5,588.5 um2   27,571 cells, 5,595.7 um2
floorplan              6,111.9 um2, 48.49 %        6,117.1 um2, 48.53 %
placed                 6,384.2 um2, 50.65 %        6,375.8 um2, 50.58 %
after the clock tree   6,497.0 um2, 51.54 %        6,526.4 um2, 51.77 %
                       555 hold cells              772 hold cells
global route repair    6,524.2 um2, 51.76 %        6,557.7 um2, 52.02 %
                       1,002 hold cells            1,262 hold cells
after the timing ECO   51.8 %                      6,560.1 um2, 52.04 %
=====================  ==========================  ==========================

Of the 33.5 um2 that release 1.10's routed layout gained, 21.4 um2 are hold
cells. The new netlist (the SRAM checks' derate in synthesis) and its
placement gave the setup repair after the tree more to do: it started at
-115.0 ps on 195 endpoints against -80.6 ps on 86, at the scan enable of the
stream SRAMs' clock gates, and sized 14,306 cells against 9,688, which left
hold repair 480 endpoints under its margin against 421.

The hold repair on the global routes found 11 endpoints under its margin of
5 ps, and added 477 hold cells (34 um2). Each of the 490 cells that the
stage added stands before a single endpoint, such as the B alignment unit's
unpacking registers and the result buffer's last address, far more
endpoints than missed the margin. The repair pads endpoints that meet it too,
to keep slack in hand, and release 1.9's stage did the same with 445
cells for 22 endpoints. That padding is what took the routed utilization
over the band.

The stream SRAMs' lead of 25 ps is not the cause, since run 41c, with
release 1.9's lead of 20 ps, reached 52.15 % after routing.

Runs
----

The runs are given in the following table. Setup and hold are the ECO's
readings at SS and FF after its second round, and utilization the floorplan
check's on the routed layout.

=====  ===================================================  ===========  ==========  ==========  ============
Run    Change                                               Hold cells   Setup (ps)  Hold (ps)   Utilization
                                                            routed
=====  ===================================================  ===========  ==========  ==========  ============
39j    release 1.10 (run 40's layout)                       1,262        +20.3       +10.2       52.0 %
41c    stream SRAM lead of 20 ps                            1,306        not run     not run     52.15 %
                                                                                                 (routed)
41d    hold repair on the global routes pads only the       788          +23.3       +9.8        51.8 %
       endpoints that miss its margin; ECO aims 23 ps
41e    as 41d, and the same after the clock tree            623          +23.3       +6.7        51.7 %
=====  ===================================================  ===========  ==========  ==========  ============

Run 41d is the change of release 1.11 (``DSU_HOLD_MISSED_ONLY`` in
``flow/fast.mk``, with the router's option in ``tools/hold_repair.tcl``). The
ECO's first round then added 70 cells and resized 69 for hold and setup
against sign-off's extraction, against 41 and 41 in run 39j. Run 41e
saves 0.1 point more, but its hold at FF stays 3.3 ps under the ECO's
margin of 10 ps, since the first round's hold repair keeps the setup margin.
Release 1.6's layout and the compact derivative keep the repair as it was,
and release 1.6's layout rebuilt byte for byte with the new hook.

ECO margin
----------

The 1 GHz grade's ECO aims 23 ps (``ECO_SETUP_MARGIN`` in
``flow/fast.mk``), the grade's margin of 20 ps and the 2.4 ps by which the
router's timer reads the worst port paths better than sign-off (design
review, M3). Run 41f, sign-off's slack, power and record checks on run
41d's layout, read setup +23.7 ps at SS, hold +10.2 ps at FF and 45.41 mW.

Clean-clone runs
================

Run 41 was ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean
clone of commit c55da9b. It built the three layouts, and then every sign-off
run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``. It was stopped.

Workspace run 41g signed off the five configurations one by one with
``--record`` on the workspace layouts, which equal the release run's, and
wrote their rows of runs/signoff.csv. Every one ended SIGNOFF PASS, with the
record check not applicable.

Release run 42 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of commit c55da9b, with an empty build folder, at 8 threads. It took 1 h 40 min 38 s,
with workspace run 41g beside it for its first 70 minutes. Its last lines
are::

    signoff: release layout, 900 MHz grade SIGNOFF PASS dsu_900: 32 passed; not applicable: antenna, levels
    signoff: release layout, 800 MHz grade SIGNOFF PASS dsu: 32 passed; not applicable: antenna, levels
    signoff: release layout, own checks and chip-feed drop passed
    signoff: release layout, test rules, patterns and pattern simulation passed
    signoff: compact layout, 900 MHz grade SIGNOFF PASS dsu_compact_900: 32 passed; not applicable: antenna, levels
    signoff: compact layout, 800 MHz grade SIGNOFF PASS dsu_compact: 32 passed; not applicable: antenna, levels
    signoff: compact layout, own checks and chip-feed drop passed
    signoff: compact layout, test rules, patterns and pattern simulation passed
    signoff: fast layout, 1 GHz grade SIGNOFF PASS dsu_1000: 32 passed; not applicable: antenna, levels
    signoff: fast layout, own checks and chip-feed drop passed
    signoff: fast layout, test rules, patterns and pattern simulation passed

Every planted fault was caught (18 of 18 at each grade of release 1.6's
layout, 9 of 9 at each other configuration), among them
``compact_spare_region``::

    dsu_compact_900 faults  compact_spare_region: the command exited with 2 and printed 'spare_distance           FAIL'
    dsu_compact_900 record  19 of 19 items passed
    dsu_1000 rebuilt        views/fast/dsu.lef equals build/views_fast/dsu.lef

The lock check found none of the 8 locked files changed, and the rebuilt
check found the committed views of every layout equal to those just built.
Release 1.6's layout and the compact derivative and their figures equal
release run 40's.

Figures
-------

Sign-off's figures of run 42 are given in the following table. They equal
those of workspace run 41g, whose rows runs/signoff.csv holds.

=====================  ===========  ===========  ============  ============  ==============
Figure                 1.6, 900     1.6, 800     compact, 900  compact, 800  1 GHz
=====================  ===========  ===========  ============  ============  ==============
setup at SS            +42.4 ps     +181.4 ps    +42.7 ps      +181.7 ps     +23.7 ps
hold at FF             +9.6 ps      +9.6 ps      +10.7 ps      +10.7 ps      +10.2 ps
hold at SS             +35.1 ps     +35.1 ps     +32.3 ps      +32.3 ps      +33.5 ps
shift setup at SS      +5,440.2 ps  +5,440.2 ps  +5,434.6 ps   +5,434.6 ps   +5,529.0 ps
workload power         42.57 mW     39.95 mW     42.67 mW      40.04 mW      45.41 mW
static drop, VDD       0.53 %       0.48 %       0.49 %        0.47 %        0.67 %
static drop, VSS       0.37 %       0.35 %       0.38 %        0.36 %        0.39 %
routed cell area       4,778.4 um2  4,778.4 um2  4,771.4 um2   4,771.4 um2   4,785.6 um2
synthesized cells      27,326       27,326       27,326        27,326        27,565
=====================  ===========  ===========  ============  ============  ==============

The worst setup path at 1 GHz is ``cpl_ready`` into
``u_seq.stores_done[2]``, where run 40's was ``st_ready`` into
``u_seq.result_freed[7]`` at +19.7 ps. The own checks of run 42 and the
runs of workspace run 41g's netlists give the figures in the following
table.

=================================  ===============  ===============  ===============
Figure                             Release 1.6      Compact          1 GHz grade
=================================  ===============  ===============  ===============
routed utilization                 51.7 %           64.9 %           51.8 %
SLVT share of cells                0.9 %            1.0 %            1.4 %
spare distance, largest            18.0 um          18.2 um          18.6 um
hold cells at memory inputs        0 and 1          0 and 6          0 and 0
MAC loop at SS, first grade        +49.8 ps         +55.9 ps         +32.7 ps
idle power at SS, first grade      1.56 mW          1.59 mW          1.77 mW
standard-cell leakage at SS        0.1156 mW        0.1140 mW        0.1330 mW
drop with the chip feed, VDD, VSS  0.85 %, 1.09 %   1.42 %, 1.29 %   0.90 %, 1.16 %
largest crossing current, VDD      6.60 mA          8.50 mA          6.99 mA
largest crossing current, VSS      5.90 mA          7.28 mA          6.26 mA
=================================  ===============  ===============  ===============

The 1 GHz grade's standard-cell leakage is 22.8 % SLVT from 463 cells,
41.6 % LVT and 35.6 % RVT.

SRAM inputs
-----------

``make memory-inputs`` on workspace run 41g's sign-off netlists and
extraction, which equal run 42's, gives the following worst slacks at the
SRAM inputs, setup at SS at the layout's grade and hold at FF.

=============================  ===============  ===============  ===============
Figure                         Release 1.6      Compact          1 GHz grade
=============================  ===============  ===============  ===============
result SRAMs, setup at SS      +45.3 ps         +45.3 ps         +25.2 ps
stream SRAMs, setup at SS      +411.2 ps        +301.7 ps        +87.3 ps
result SRAMs, hold at FF       +33.5 ps         +38.8 ps         +28.1 ps
stream SRAMs, hold at FF       +23.7 ps         +29.1 ps         +22.6 ps
=============================  ===============  ===============  ===============

The 1 GHz grade's result SRAMs keep its ECO margin of 20 ps with 5.2 ps to
spare.

Misses
======

No target is missed in run 42. The weaknesses that its figures show are
listed below.

* The 1 GHz grade's ECO reads hold at FF as +9.8 ps after its first round,
  under its own margin of 10 ps, since that round's hold repair keeps the
  setup margin. Sign-off reads +10.2 ps.
* Test coverage fell on every layout against release 1.9's netlists
  (98.31, 98.46 and 98.27 % to 98.16, 98.25 and 98.24 %), and the
  sequencer's AU in release 1.6's netlist rose from 321 to 684 (run record
  "Scan patterns and tests"). The cause was not examined.
* Sign-off refuses ``--record`` under the release bars, so the rows of
  runs/signoff.csv come from workspace run 41g, whose layouts equal run
  42's, and not from the release run itself.

Not checked
===========

``make memory-inputs``, ``make check-floorplan-routed`` and ``make
mac-loop-slack`` were read on the workspace layouts of run 41g, which equal
run 42's, and agree with run 42's own checks where those print the same
figure. The generator's bad-input runs (``test-rules-bad``,
``pattern-sim-bad`` and ``pattern-faults``) are not part of ``make signoff``
and were not run again on the new netlists.

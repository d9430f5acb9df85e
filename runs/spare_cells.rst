.. =============================================================================
.. spare_cells.rst  Run record: spare cells for metal-only ECOs
.. =============================================================================

==================================
Spare cells for metal-only ECOs
==================================

.. sectnum::

Change
======

Six groups of 45 spare cells now stand in the sequencer, both alignment
pipes, east of the register file's fence, the adder and MAC region and the
packer (Manacor-DSU Specification, section Spare cells). The hook after
global placement (``flow/global_place.tcl``) stitches the scan chains and
then runs ``flow/spares.tcl``, which finds each group's centre by query and
creates 270 spares of 35.1 um2, each with its own tie cell (270 ties of
11.8 um2). The legalizer places them in the detailed placement step::

    [INFO FLW-0951] 5666 scan flip-flops stitched into 16 chains.
    [INFO FLW-0974] 270 spare cells of 35.1 um2 in 6 groups, and as many tie cells of 11.8 um2.

The chain order after the tree, the scan trace and the floorplan check leave
the 36 spare flip-flops out, and fail on one that is on a chain. The
floorplan check gained ``spare_groups``, which counts the spares of each
group and fails on a missing, short or misplaced group, and sign-off gained
the fault ``spare_group`` for it.

The runs of this record are development runs at four threads
(``FLOW_THREADS=4``). Run 24b is the same flow without the spares (the
variant ``nospares``, with the hook after global placement set back to the
stitching alone). It gave run 20's figures exactly (cell area 4,683.1 um2,
setup +40.0 ps, hold +10.1 ps), so it stands for release 1.0's layout. Run
24a is the flow with the spares and the ECO at a setup margin of 0, and run
24c the same layout through the ECO at a setup margin of 40 ps, which is
adopted.

Area and timing
===============

The figures of the three runs are given in the following table. Slack and
areas are sign-off's, on its own extraction. Run 24b's sign-off ran the
slack and placement checks only, so its count of timed endpoints is that
of run 20.

===================================  ==============  ==============  ==============
Figure                               Run 24b         Run 24a         Run 24c
===================================  ==============  ==============  ==============
Spares and ties                      none            540, 46.9 um2   540, 46.9 um2
Placed utilization                   49.6 %          50.1 %          50.1 %
Standard cells, routed               4,683.1 um2     4,717.6 um2     4,717.6 um2
Cells, routed                        31,433          31,850          31,850
Routed utilization                   50.9 %          51.2 %          51.2 %
ECO: setup at SS before              +37.0 ps        +34.3 ps        +34.3 ps
ECO: cells added, resized            13, 1           17, 2           17, 3
Setup at SS                          +40.0 ps        +34.4 ps        +47.5 ps
Hold at FF                           +10.1 ps        +10.1 ps        +10.1 ps
Hold at SS                           +27.7 ps        +28.5 ps        +28.5 ps
Timed endpoints                      24,314, run 20  24,314          24,314
Worst setup endpoint                 queue[0][95]    queue[0][94]    queue[0][94]
===================================  ==============  ==============  ==============

The spares take 46.9 um2, 1.0 % of release 1.0's routed standard cells, and
add 0.3 points of routed utilization, which stays inside 48 to 52 %. The
other cells of run 24a are 123 fewer than in run 24b, mostly buffers of the
repair, so the routed standard cells grew by 34.5 um2.

The worst setup path stays in the sequencer, from the capture register to
the head of the descriptor queue, but moves from ``u_seq.capture[3]`` to
``u_seq.queue[0][95]`` (+40.0 ps) to ``u_seq.capture[16]`` to
``u_seq.queue[0][94]`` (+34.4 ps). Its cells lie between (4.5, 45.1) and
(13.0, 20.5) um, more than 20 um from the sequencer's spare group, whose
cells cover (30.9, 50.5) to (44.2, 60.8) um. The loss does not come from the
spares' cells on the path but from a different clock tree over the new
placement, as the parts of the two paths show::

    run 24b  launch clock 228.3 ps, data 1,132.3 ps, capture clock 180.2 ps, pessimism removed 23.1 ps
    run 24a  launch clock 226.1 ps, data 1,138.1 ps, capture clock 186.1 ps, pessimism removed 15.0 ps

Only three ends lay below 40 ps. With the ECO's setup margin at 40 ps, the
repair changed the threshold voltage of one cell and sign-off read +47.5 ps
with hold unchanged::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

The margin is now 40 ps (``flow/config.mk``), and ``make eco`` with it gave
run 24c's DEF and netlist again byte for byte. The accumulation loop of the
MAC reads +162.4 ps (``make mac-loop-slack`` on sign-off's netlist and SS
extraction of run 24c), against +123.2 ps at release 1.0.

The sequencer's flip-flops are all seven buffers from the ``clk`` port in
runs 24a and 24c, counted through the final netlist. In run 24b 1,688 of
them are seven and 414 eight buffers deep, and the clock paths of its worst
setup path have eight buffers each, nine rows with the port in sign-off's
timing report. The mean clock arrival at the flip-flops is 213.7 ps at SS
and 128.7 ps at FF in run 24c, against 207.7 and 124.0 ps in the integration
notes (run 20). Those figures are refreshed with the views of the next
release.

Checks
======

The checks and their results on run 24c are listed in the following table.

================================================  ===============================================
Check                                             Result
================================================  ===============================================
``make check-floorplan`` (placed)                 22 of 22 pass
``make check-floorplan-routed``                   22 of 22 pass, ``spare_groups`` with 45 in
                                                  each group
``make equivalence`` (placed netlist)             proved equal to the RTL
``make early`` (placed DEF)                       placement, exceptions, constrained and sdc
                                                  pass
``make sim-scan`` on the ECO's netlist            SCAN PASS, 16 chains, 36 spares on no chain
``make mac-loop-slack``                           +162.4 ps over 68 endpoints
sign-off, 15 checks                               equiv, rtl, structure, lvs, drc, placement,
                                                  routing, slack, clocks, constrained,
                                                  electrical, gatesim, parasitics, corners and
                                                  sdc pass (``build/signoff/spares-final``)
================================================  ===============================================

The same sign-off checks less parasitics, corners and sdc passed on run 24a
(``build/signoff/spares``). Sign-off times 24,314 endpoints with the spares
as without, so no spare flip-flop is an endpoint, and the clocks check
passes with their clock pins tied low. No entry in the configuration was
needed for the spares.

The new check was seen to fail. On a scratch copy of run 24a's routed DEF,
the fault ``tests/faults/spare_group.tcl`` removed the packer's group::

    spare_group: 90 cells and 45 nets of the packer's spare group removed from build/flow/results/asap7/dsu/base_eco/6_final.def
    spare_groups             FAIL  seq 45, align_a 45, align_b 45, rf 45, add_mac 45, pack 0; pack missing

The placed DEF of run 24b, which has no spares, fails with all six groups
missing. A scratch netlist with ``spare_seq_sdfhx1_0`` spliced into a chain
fails the scan trace, and the same splice in the routed DEF fails the
floorplan check::

    SCAN TRACE FAIL 1 spare flip-flops on a chain, first spare_seq_sdfhx1_0
    scan_chains              FAIL  16 chains of 354 to 355 flops, 0 flops outside {1 spare flops on chains}

The repair steps after placement, after the tree and at global routing warn
that the tie nets of the spares hold several pins and are left so
(RSZ-9918, 162 nets, those of the spares with more than one input). The
ties are dont_touch, and each net stays with its spare, as planned.

Not checked
===========

The full sign-off was not run on this layout, nor power, drop, views,
``rebuilt`` and ``record``. The record check holds setup to runs/signoff.csv
within 2 %, so it fails on +47.5 ps against +40.0 ps until the next release's
sign-off records its figures. The views were not rebuilt, so the committed
LEF and Liberty models are still release 1.0's, and the clock arrival of the
integration notes is run 20's. Sign-off's own run of the faults was not
made: it refuses ``--release`` together with ``--only``, and without it the
faults of the routed layout are not planted, so ``spare_group`` was run by
hand as above. No ECO was made with the spares, so the procedure of the
integration notes has not been tried on this macro.

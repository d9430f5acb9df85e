.. =============================================================================
.. grade_900.rst  Run record: the 900 MHz grade on one layout
.. =============================================================================

=============================
The 900 MHz grade (run 29)
=============================

.. sectnum::

Path classes before any fix
===========================

Release 1.2's routed layout (commit f369497, variant ``sram_read_eco``) was
timed at 1.111 ns with the functional constraints, OCV and the
specification's uncertainty, at SS on the flow's extraction (run 29a, ``make
path-classes`` on that database). Its worst slack was -90.8 ps and its total
negative slack -9,776 ps. The worst path of each class is given in the
following table.

=========================================  ==========  =========================================================
Class                                      Slack (ps)  Worst path
=========================================  ==========  =========================================================
``cpl_ready`` into the sequencer           -76.0       ``cpl_ready`` to ``u_seq.stores_done[4]``
``desc_*`` into the sequencer              +15.2       ``desc_valid`` to ``u_seq.capture[36]``
``st_ready`` into the result buffer        -43.5       ``st_ready`` to ``u_seq.result_freed[7]``
operand returns into the operand unit      +105.1      ``opb_valid`` to ``u_bbuf.capture_data[103]``
registers to output ports                  +141.4      ``u_seq.cpl_valid`` to ``cpl_valid``
sequencer capture to queue                 -40.9       ``u_seq.capture[3]`` to ``u_seq.queue[2][94]``
sequencer, other                           -68.5       ``u_seq.queue[0][111]`` to ``u_seq.freeze_q``
MAC accumulation loop                      -54.4       ``u_mac.acc_q[0]`` to ``u_mac.acc_q[61]``
adder word carry                           -86.2       ``u_seq.edit_pending`` to ``u_add.out_sum_p1[15]``
register file read ports                   +46.5       ``u_rf.g_entry[7].value_q[5]`` to ``u_add.out_sum_p1[30]``
stream SRAM outputs into alignment         +284.0      ``u_abuf.u_sram_high`` read data to ``u_align_a.out_minus``
into SRAM address and enables              -52.4       ``u_pack.final_count[1]`` to a result SRAM's write data
result SRAM outputs                        +759.9      ``u_rbuf.u_sram_low`` read data to ``u_rbuf.st_data[24]``
edit unit                                  -90.8       ``u_seq.edit_start_q`` to ``u_edit.out_bytes[26]``
=========================================  ==========  =========================================================

Every class that fails lies 40 to 91 ps short, roughly the 139 ps of the
shorter period less the 59 ps that release 1.2 had at 1.25 ns. The netlist
had been synthesized, sized and repaired for 1.25 ns, so the paths were only
as fast as that period asked. No class failed by more than the period's
change, so no path of the architecture was shown to need a new stage.

Synthesis and layout at 1.111 ns
================================

The layout constraints now carry the 900 MHz grade's period (1,111 ps), and
synthesis reads them, so the netlist, placement, tree and repairs aim at it.
Nothing else in the flow changed. The folded RTL of release 1.2 was built so
(run 29b, commit e754990), and then the RTL of the review's fix (run 29, commit
230e4f9). The path classes of run 29 at each stage are given in the following
table, placed and after global routing on the flow's estimates, and routed on
sign-off's extraction after the timing ECO.

=========================================  ======  ======  ======  ==========
Class                                      Placed  Global  Routed  Routed at
                                                                   1.25 ns
=========================================  ======  ======  ======  ==========
``cpl_ready`` into the sequencer           +26.6   +26.8   +33.3   +172.3
``desc_*`` into the sequencer              +167.8  +58.3   +52.3   +191.3
``st_ready`` into the result buffer        +92.0   +36.6   +54.0   +193.0
operand returns into the operand unit      +233.0  +137.3  +144.2  +283.2
registers to output ports                  +239.4  +216.2  +229.8  +368.8
sequencer capture to queue                 +39.8   +17.2   +60.0   +199.0
sequencer, other                           +36.9   +17.2   +41.8   +180.8
MAC accumulation loop                      +71.3   +65.3   +69.0   +208.0
adder word carry                           -17.8   +16.6   +49.2   +188.2
register file read ports                   +124.5  +82.6   +106.5  +245.5
stream SRAM outputs into alignment         +305.0  +343.2  +345.8  +484.8
into SRAM address and enables              +18.1   +28.0   +43.5   +182.5
into result SRAM write enables             +66.4   +50.3   +58.4   +197.4
result SRAM outputs                        +746.4  +738.0  +736.0  +875.0
edit unit                                  +84.7   +21.5   +43.5   +182.5
=========================================  ======  ======  ======  ==========

Placed timing at SS was -17.8 ps on an ideal clock, 1.6 % of the period,
before the tree. Every class met timing after global routing, and detailed
routing started there. The report reads the routed layout 7.1 ps below
sign-off's own timing, whose worst setup slack is +40.4 ps at 900 MHz and
+179.4 ps at 800 MHz, on the ``cpl_ready`` class. Since every class met at
the new period, no report called for a change of the RTL for timing, and
none was made. The port paths keep their protocol, and no port is
registered at the boundary.

The review's fix
================

Before the layout was taken as final, the RTL was reviewed (design review,
findings G1 to G9). Finding G1 is a fault of release 1.2's SRAM read change
that corrupts a store beat at a full result buffer, and G2 a reliance on the
memory's behaviour at a same-address read and write. Their fix frees an empty
job's lines with its beat and gates each result SRAM's write enable with its
mask (specification, section SRAM reads). It adds 10 flip-flops and
removes the 5 of the old free count. Synthesis gave 27,439 cells with 5,705
registers against 27,264 with 5,701, one register fewer than that count, and
the register record of synthesis was not searched for the one that it
dropped as unused.
Its effect on the classes, placed, is given in the following table (the
second review's development runs on the same flow).

=========================================  ======  ======
Class, placed at SS                        Before  After
=========================================  ======  ======
result SRAM write enables                  +628.1  +66.4
``st_ready`` into ``u_seq.result_freed``   +132.8  +92.0
=========================================  ======  ======

Both stay well clear of the worst path after routing (+58.4 and +54.0 ps
routed, table above).

Threshold voltage
=================

Synthesis and the repairs may take any of the three flavors, with LVT first,
and chose SLVT for 1,344 cells of run 29's routed layout, 4.2 % of the cells.
The timing ECO now keeps SLVT only where it is needed: each SLVT cell whose
worst setup slack at SS is 60 ps or more takes its RVT twin, or else its LVT
twin, if the slack through it stays at 60 ps or more. The twins share the
footprint and pins, so no wire changes. The ECO's report reads::

    before      setup SS   34.4 ps, TNS     0.0 ps, hold SS   23.4 ps, hold FF    7.3 ps
    vt          1344 SLVT cells: 617 to RVT, 180 to LVT, 547 kept, at a slack limit of 60 ps
    repair      16 cells added, 0 resized, 16 placed anew, 32 nets routed again
    after       setup SS   41.7 ps, TNS     0.0 ps, hold SS   24.8 ps, hold FF   10.2 ps

``make vt-mix`` on sign-off's netlist and slow extraction places the 547
SLVT cells (1.7 % of 31,904) by the unit where their worst path ends: 379 on
the adder's word carry, 101 in the sequencer, 18 in the MAC, 11 in the result
buffer, 7 in the edit unit, and 31 on paths that the functional mode does
not time, which the ECO's session of both modes saw below the limit. Every
SLVT cell has a worst slack under 100 ps, 55 of them under 50 ps. The
picture runs/layout_vt.png marks them (``make flow-picture-vt``); the
densest group is the adder's, south-east of the register file.

Leakage at SS is 1.021 mW in sign-off's power check, against 1.011 mW in
release 1.2 (run 28), 1.0 % more, with 547 SLVT cells against 539. The flip-
flops and the clock tree stay LVT. The SLVT share is 1.7 % in both
releases, against the specification's 32 %.

Sign-off
========

Run 29 is ``signoff run`` of both configurations with ``--record`` on the
layout of ``make flow-final``, ``make eco`` and ``make views`` at commit
230e4f9 in the project's workspace, followed by the project's own checks.
The results are given in the following table.

==================================  ===================  ===================
Figure                              900 MHz              800 MHz
==================================  ===================  ===================
verdict                             SIGNOFF PASS         SIGNOFF PASS
setup at SS                         +40.4 ps             +179.4 ps
hold at FF, at SS                   +10.2 ps, +24.8 ps   +10.2 ps, +24.8 ps
shift mode setup, hold              +5,451.6, +10.2 ps   +5,451.6, +10.2 ps
MAC loop (``make mac-loop-slack``)  +74.6 ps             +213.6 ps
power on the workload at SS         56.35 mW             52.22 mW
static drop VDD, VSS                0.63 %, 0.46 %       0.56 %, 0.43 %
port registers from the mean, SS    15.1 ps of 55.6      15.1 ps of 62.5
==================================  ===================  ===================

The faults of the configurations that need no release bars (five) were
caught in both. Both configurations recorded their figures in
runs/signoff.csv. The own checks passed: ``make sims``, ``make sim-scan``
(16 chains flushed), ``make check-floorplan-routed`` (22 of 22, utilization
51.4 %), ``make equivalence-routed`` (equivalent), ``make views-check`` and
``make ir-chipfeed``.

What failed on the way
======================

* The review's failing case was first a thirteenth bench run, which
  sign-off's design check refuses (at most twelve runs). It became the first
  part of the ``pauses`` run. Appended at the end of that run, it did not fail
  release 1.2's freeing, because the buffer was not full at the right cycle,
  so it runs first, from reset.
* The fault patch of release 1.1's read logic no longer applied once the
  result buffer changed, and the new collision assertion names signals that
  release 1.1 lacks. The patch was written again against the new RTL, with
  the assertion on release 1.1's read signals.
* A clock-arrival script that took the port registers from the timer's path
  ends crashed the timer (a segmentation fault in its path expansion). The
  script now takes only the flip-flops' arrivals, and sign-off's clocks check
  gives the port registers' distance.

Not checked
===========

The SLVT cells on paths that the functional mode does not time (31) were not
traced further. The path-class report does not repeat sign-off's clock
reference and reads 7.1 ps below it. Release 1.2's layout was timed at
1.111 ns on the flow's extraction only, not by sign-off.

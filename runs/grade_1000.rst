.. =============================================================================
.. grade_1000.rst  Run record: the 1 GHz grade in release 1.6's outline
.. =============================================================================

==============
1 GHz grade
==============

.. sectnum::

Cause
=====

A chip that clocks the DSU at 1 GHz needs the unit closed at 1.0 ns. The
1 GHz grade is a third layout of release 1.6's RTL, synthesized at 1.0 ns,
in release 1.6's outline with its pins, under its own settings
(``flow/fast.mk``), layout constraints (``constraints/flow_1000.sdc``) and
sign-off configuration (``signoff/dsu_1000.toml``). The plan is in the
specification, section 1 GHz grade, and was reviewed before the layout
(design review, M1 to M13).

Every development run below is ``make`` with ``LAYOUT=fast`` at 8 threads.
Setup is at SS and hold at FF in the functional mode at 1,000 ps, by ``make
path-classes`` or ``make flow-timing`` on the saved stage, with estimated
wires before routing and sign-off's extraction after it. Overflow is the
global router's count of overflowing edges after its last pass.

Starting point
==============

Run g0 times release 1.6's routed layout, rebuilt from release 1.7's commit,
at 1,000 ps on sign-off's extraction of its 900 MHz build. The classes are
given in the following table, beside those of the grade's released layout
(run 37w, on sign-off's extraction of it).

======================================  ===========  ===========
Class                                   g0 (ps)      37w (ps)
======================================  ===========  ===========
``cpl_ready`` into the sequencer        -71.0        +27.2
``desc_*`` into the sequencer           -32.3        +24.5
``st_ready`` into the result buffer     -67.5        +27.7
``rst_n`` into the registers            -39.9        +26.9
operand returns                         +60.0        +42.9
registers to output ports               +57.8        +89.3
sequencer                               -69.1        +22.0
MAC accumulation loop                   -65.0        +22.3
MAC, other                              -67.4        +22.2
adder word carry                        -69.0        +22.1
register file read ports                -57.9        +52.1
stream SRAM outputs into alignment      +163.2       +225.9
into SRAM address and enables           -68.9        +22.0
into result SRAM write enables          -68.9        +22.3
result SRAM outputs                     +614.7       +661.1
edit unit                               -69.0        +22.5
pack unit                               -60.0        +41.9
======================================  ===========  ===========

Synthesis at 1.0 ns gives 27,460 cells (27,454 by sign-off's count) with
5,707 registers and 2,105 SLVT cells, against 27,416 cells and 1,212 SLVT
cells at 1.111 ns.

Development runs
================

The runs are given in the following table.

======  ===================================================  ===========  ===========  ===========  ========
Run     Change                                               Placed       Tree         Global       Overflow
                                                             setup        setup        route setup
======  ===================================================  ===========  ===========  ===========  ========
g1      synthesis at 1.0 ns, release 1.6's settings, split   -82.5 ps     stopped
        SRAM clock taps, ECO margin 20 ps
g2      g1 with the earlier tap for a short SRAM clock pin   -82.5 ps     -82.7 ps     -79.6 ps
g3      g2 with the scan enable's budget of 431 ps           -5.9 ps      +14.6 ps     +14.5 ps     21
======  ===================================================  ===========  ===========  ===========  ========

Run g1 stopped in the clock tree step. The split taps of the compact
derivative gave the A pair's pins 36.8 to 46.2 ps of lead from the root's
net, but the B pair's nearest early tap was a leaf of the tree,
``clknet_leaf_0_clk``, and the B low SRAM's ``wclk`` gained 17.3 ps with the
strongest buffer::

    [INFO FLW-0966] u_bbuf.u_sram_low.u_sram/wclk from clknet_leaf_0_clk, 59.0 um away, split at 67 % by a BUFx16f_ASAP7_75t_L, clocked 17.3 ps earlier at FF.
    [ERROR FLW-0967] u_bbuf.u_sram_low.u_sram/wclk is clocked only 17.3 ps earlier, under the lead of 20 ps.

A pin that is still short now takes the nearest tap that is earlier by the
shortfall and 2 ps, halfway to its gate. In g2 that pin took the root's net
103.2 um away and gained 45.2 ps.

In g2 the repair after the tree took back every change. The layout
constraints time ``scan_en`` at full speed with the 680 ps of the other
ports, which leaves its tree to 5,753 pins 285 ps at 1.0 ns, and 6,404
endpoints missed, the worst the scan enable pins of the SRAM clock gates::

    [INFO LPN-0116] The worst path runs from scan_en to u_bbuf.u_sram_low.u_write_gate.u_icg/SE, with slack -116.441.
    [INFO RSZ-9930] The repair is taken back (WNS -116.441, TNS -702440.1, area +0.0%): timed in full, it ended worse than it began.

The functional classes therefore stayed at -79.6 ps at global route. Both
sign-off modes hold ``scan_en`` constant, so the layout constraints of the
grade give it the 431 ps inside the macro that release 1.6's layout gives it
at 900 MHz (an input delay of 569 ps). In g3 the timing-driven placement no
longer chased the scan enable's paths, and setup was -5.9 ps at placement,
+14.6 ps after the tree and +14.5 ps at global route, with every class at
+14.5 ps or more. The repair after the tree rebuilt 135 cones of logic, that
behind ``cpl_ready`` among them (design review, M1). Global routing left 21
edges over their adjusted capacity, all with free tracks, against release
1.6's 40. In the register file's fence lay 6 of them and below it 3,
against 15 and 7 in release 1.6. The tightest window was 90 % at (91.2,
54.7). Detailed routing left no violation.

SRAM clock taps
===============

The taps of run g3, which the released layout keeps, are given in the
following table. Every pin gains at least the lead of 20 ps at FF, and the
final netlist has no hold cell at any SRAM input (``make memory-hold
LAYOUT=fast``: 0 stream and 0 result, against release 1.6's 56 and 9).

=======================  ========================  ========  =========  ============
Pin                      Tap                       Distance  Buffer     Lead at FF
=======================  ========================  ========  =========  ============
A high ``rclk``          root                      85.5 um   BUFx16f    41.5 ps
A high ``wclk``          root                      85.0 um   BUFx16f    41.1 ps
A low ``rclk``           root                      70.9 um   BUFx4      36.8 ps
A low ``wclk``           root                      70.2 um   BUFx4      37.6 ps
B high ``rclk``          root                      139.3 um  BUFx16f    34.0 ps
B high ``wclk``          root                      139.4 um  BUFx16f    33.0 ps
B low ``rclk``           ``clknet_1_0__f_clk``     34.3 um   BUFx12f    20.9 ps
B low ``wclk``           ``clknet_1_0__f_clk``     33.2 um   BUFx12f    20.5 ps
=======================  ========================  ========  =========  ============

The B low pins take a buffer of the tree's second level, two thirds of the
way to their gates, and keep 0.5 to 0.9 ps over the lead.

ECO and threshold swaps
=======================

The ECO's two rounds on run g3's routed layout are given in the following
table, by the stage's own timing on sign-off's extraction.

=====================================  ==========  ==========  ==========
Step of run g3's ECO                   Setup SS    Hold FF     Swaps kept
=====================================  ==========  ==========  ==========
before, round 1                        +32.2 ps    -2.8 ps
setup and hold repair, round 1         +2.2 ps     +10.2 ps
threshold swaps, round 1               +2.5 ps     +9.8 ps     none
threshold-only repair, round 2         +20.0 ps    +10.1 ps
threshold swaps, round 2               +20.1 ps    +9.7 ps     none
=====================================  ==========  ==========  ==========

Hold repair padded 80 cells and took setup from 32.2 to 2.2 ps, and the
second round's threshold-only repair won back the margin. The swaps of both
rounds were taken back whole::

    [WARNING FLW-0982] The threshold swaps lost slack that no take-back restored, so all are taken back.

The worst hold path after the swaps runs from ``desc_data[29]`` through two
delay cells to ``u_seq.capture[29]``, none of whose cells was swapped. Its
hold at FF fell from 10.1 to 9.7 ps because the port delays count from the
clock arrival at a reference register, ``u_seq.queue[3][64]``, whose leaf's
flip-flops had been swapped to RVT. A smaller load on that leaf moves the
reference and with it every port path, and the take-backs look only at the
cells and nets of the failing path. The layout of g3 left 8.0 % SLVT cells
and only the 31 spares' flip-flops RVT. It passed sign-off at 1 GHz with
+20.4 ps of setup and +10.2 ps of hold, and 46.08 mW on the workload, with
only the record check failing for want of a row.

Run g4 repeats the ECO on g3's routed layout with the cells of the reference
register's leaf kept (``ECO_VT_KEEP_REFERENCE``, 45 cells). Its rounds are
given in the following table.

=====================================  ==========  ==========  ===========================
Step of run g4's ECO                   Setup SS    Hold FF     Swaps kept
=====================================  ==========  ==========  ===========================
setup and hold repair, round 1         +2.2 ps     +10.2 ps
threshold swaps, round 1               +2.2 ps     +10.2 ps    L to R 7,783, SL to L 1,089,
                                                               SL to R 865
threshold-only repair, round 2         +19.9 ps    +9.9 ps
threshold swaps, round 2               +20.0 ps    +9.9 ps     L to R 319, SL to L 115,
                                                               SL to R 14
=====================================  ==========  ==========  ===========================

The second round reads sign-off's extraction of the first round's layout, on
which hold at FF is 9.9 ps, and it repairs no hold. Sign-off's own reading
of the final layout is +10.4 ps. The second round's repair gave one
flip-flop SLVT (``SDFHx1_ASAP7_75t_SL``), which the grade's plan allows.

Released layout
===============

Workspace run 37w is ``signoff run signoff/dsu_1000.toml --record`` on run
g4's layout, which wrote the grade's rows of runs/signoff.csv::

    SIGNOFF PASS dsu_1000: 30 passed; not applicable: antenna, levels, faults, record

Its figures against run g3's, release 1.6's at 900 MHz (run 35) and the
targets are given in the following table.

=====================================  ============  ============  ============  ==========================
Figure                                 g3            37w           1.6, 900 MHz  Target
=====================================  ============  ============  ============  ==========================
setup at SS                            +20.4 ps      +20.2 ps      +41.7 ps      >= 0, >= 20 ps for ECOs
hold at FF, at SS                      +10.2 ps      +10.4 ps,     +10.7 ps,     >= 0
                                                     +34.9 ps      +34.8 ps
shift mode, setup at SS                              +5,523.2 ps   +5,434.1 ps   >= 0
MAC loop at SS                         +74.3 ps      +23.8 ps      +51.7 ps      reported
workload power at SS                   46.08 mW      45.36 mW      42.69 mW      <= 56.4 mW
SLVT share                             8.0 %         1.6 %         1.1 %         <= 32 %
flip-flops RVT                         31            5,408         5,531         reported
static drop, VDD fed over its straps                 0.59 %        0.73 %        <= 3 %
cell area                              4,790.7 um2   4,790.7 um2   4,795.9 um2   reported
utilization of the routed design       51.8 %        51.8 %        51.8 %        50 % within two points
=====================================  ============  ============  ============  ==========================

The picture runs/layout_1000.png shows the grade's routed layout with its
memories, fence, keep-out and spares (``make flow-picture-release
LAYOUT=fast``), and runs/layout_1000_vt.png its cells by threshold kind,
SLVT in red, LVT in green and RVT in grey (``make flow-picture-kinds
LAYOUT=fast``). The SLVT cells gather below the fence, where the adder and
the MAC sit, and beside the result SRAMs at the packer's write side.

Release run 37 rebuilt the grade's layout from a clean clone of release
1.8's commit and signed it off under the release bars, with every figure
equal to run 37w's and 9 of 9 faults caught::

    signoff: fast layout, 1 GHz grade SIGNOFF PASS dsu_1000: 32 passed; not applicable: antenna, levels
    signoff: fast layout, own checks and chip-feed drop passed

The MAC loop keeps less slack than in g3 because the swaps raise every cell
that has more than the ECO's margin and a guard band, the loop's cells among
them. Every other figure of the own checks is given in the release record
(runs/release.rst, section Release 1.8).

What was not done
=================

The ECO and sign-off read the port paths' reference register each by their
own rule, and the router's timer reads the worst port class 2.4 ps better
than sign-off's on release 1.6's layout (design review, M3). The grade's
setup margin therefore rests on sign-off's figure, which is 0.2 ps over it.
The ECO's second round repairs no hold, so a first round that ends under
10 ps at FF on the second extraction is not corrected. No run tried a
different floorplan, density or fence for the grade, since release 1.6's
place in the chip fixes them, and no change of the RTL was needed.

.. =============================================================================
.. signoff_final.rst  Run record: full sign-off of the review fixes
.. =============================================================================

=========================================
Full sign-off of the review fixes
=========================================

.. sectnum::

Run
===

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
7c1bebc, which holds the RTL freeze with the fixes of design review findings
R14 and R15, with an empty build folder. It rebuilt the macro from synthesis
to GDS, ran the ECO stage, the full sign-off of both modes with 8 jobs and
then the project's own checks, in 27 min 34 s. The ECO resized 7 cells for
hold and added none. The run repeats run 12 of the run records, and its
figures equal that run's. It wrote them to runs/signoff.csv, so its record
check was not compared. The clone lay outside the project's workspace, where
the lock check has no locked copy to compare, so the lock check was not
applicable there.

Run 15 is sign-off run once more on the same layout in the project's own
workspace, with the new runs/signoff.csv committed. It gave the same figures,
and its lock and record checks passed.

Report lines
============

The verdict and the own checks of run 14, as printed::

    SIGNOFF PASS dsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    sim-fourstate: pass
    sim-lanes8: workload: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: offsets: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: basic: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-scan: pass, .../base_eco/6_final.v
    check_floorplan: all 21 checks passed on .../base_eco/6_final.def
    mac_loop_slack: pass, worst setup slack 101.0 ps over 68 endpoints
    signoff: sign-off SIGNOFF PASS dsu: 27 passed; ...; own checks passed

The verdict of run 15::

    SIGNOFF PASS dsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

The binding items of the report::

    slack  setup/func/SS        0.059546 ns, u_align_a.out_tag[11] to u_add.out_sum_p1[49]
    slack  hold/func/FF         0.005993 ns, u_seq.word_index[3] to u_align_b.previous[27]/SI
    slack  output_setup/func/SS 0.35267 ns, u_seq.cpl_valid to cpl_valid
    clocks slew/func/TT         27.025 ps (at most 60); 0 of 5650 pins over
    clocks port_skew/func/SS    7.225 ps (at most 62.5); 0 of 606 port registers over
    ir     drop/VDD             1.2892 % (at most 3), 8.12 mV at u_abuf.u_sram_low
    ir     drop/VSS             1.5841 % (at most 3), 9.98 mV at u_rbuf.u_sram_low
    drc    deck                 ran 258 rules; 0 markers beyond a stock block's
    mutants all                 28 of 30 caught; control 18 of 20 caught

The main figures are given in the following table, against those of the
sign-off at RTL freeze (run 11).

==================================  ====================  ====================
Figure                              Run 11, RTL freeze    Run 14
==================================  ====================  ====================
setup slack, func, SS               +36.3 ps              +59.5 ps
hold slack, func, FF                +6.3 ps               +6.0 ps
hold slack, func, SS                +16.9 ps              +17.3 ps
setup slack, shift, SS              +5,420.7 ps           +5,391.4 ps
clock skew                          22.1 ps               21.7 ps
utilization                         50.4 %                51.5 %
placed cells                        31,226                32,558
synthesized cells                   25,967                27,146
registers                           5,492                 5,650
wire length                         210,945 um            216,553 um
power on the workload, SS           52.3 mW               52.6 mW
of which the SRAMs                  44.7 mW               44.7 mW
static IR drop, worst rail          1.58 %                1.58 %
MAC loop setup slack, SS            +87.7 ps              +101.0 ps
coverage, lines and branches        99.5 %, 99.2 %        99.3 %, 99.0 %
router violations                   0                     0
==================================  ====================  ====================

Not covered
===========

The drop is fed over the macro's whole M9 supply pins, which is sign-off's
default for a block. Fed only at the points where a chip grid with straps
45.6 um apart would cross them (the 26 points a net of the first sign-off
record), this layout reads 2.90 % on VSS (18.2 mV) and 2.45 % on VDD
(15.4 mV), both at the high SRAM of the result pair, as the layout of RTL
freeze did. That run (``--only power,ir``) used a copy of the sign-off
configuration with those points as ``power.sources``, which is not part of
the project. The DRC deck checks a sample of the
die's windows, as sign-off does for a die of this size. The SRAMs are black
boxes with a typical-only timing view, so the figures that rest on them are
estimates.

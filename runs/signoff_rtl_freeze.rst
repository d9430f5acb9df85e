.. =============================================================================
.. signoff_rtl_freeze.rst  Run record: full sign-off at RTL freeze
.. =============================================================================

=======================================
Full sign-off at RTL freeze
=======================================

.. sectnum::

Run
===

``make signoff`` was run on a fresh clone of commit 824a671 (RTL of commit
924229f, the RTL freeze), with an empty build folder. It rebuilt the macro
from synthesis to GDS, ran the ECO stage, the full sign-off of both modes with
8 jobs and then the project's own checks, in 24 min 10 s. The ECO found no end
under its margins and passed the routed layout on unchanged. The run repeats
run 11 of the run records, and its figures equal that run's (the record check
passed against runs/signoff.csv).

Report lines
============

The verdict and the own checks, as printed::

    SIGNOFF PASS dsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sim-fourstate: pass
    sim-lanes8: workload: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: offsets: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-scan: pass, .../base_eco/6_final.v
    check_floorplan: all 21 checks passed on .../base_eco/6_final.def
    mac_loop_slack: pass, worst setup slack 87.7 ps over 68 endpoints
    signoff: sign-off SIGNOFF PASS dsu: 29 passed; ...; own checks passed

The binding items of the report::

    slack  setup/func/SS        0.036301 ns, u_seq.capture[16] to u_seq.queue[0][91]
    slack  hold/func/SS         0.016873 ns, u_seq.stage0[26] to u_align_a.read_tag[8]/SI
    slack  output_setup/func/SS 0.31957 ns, u_seq.cpl_valid to cpl_valid
    clocks slew/func/TT         25.743 ps (at most 60); 0 of 5492 pins over
    clocks port_skew/func/SS    7.996 ps (at most 62.5); 0 of 598 port registers over
    ir     drop/VDD             1.2887 % (at most 3), 8.12 mV at u_abuf.u_sram_low
    ir     drop/VSS             1.5843 % (at most 3), 9.98 mV at u_rbuf.u_sram_low
    drc    deck                 ran 258 rules; 0 markers beyond a stock block's

The main figures are given in the following table.

==================================  ====================
Figure                              Value
==================================  ====================
setup slack, func, SS               +36.3 ps
hold slack, func, FF                +6.3 ps
hold slack, func, SS                +16.9 ps
setup slack, shift, SS              +5,420.7 ps
clock skew                          22.1 ps
utilization                         50.4 %
placed cells                        31,226
synthesized cells                   25,967
wire length                         210,945 um
power on the workload, SS           52.3 mW
of which the SRAMs                  44.7 mW
static IR drop, worst rail          1.58 %
router violations                   0
==================================  ====================

Not covered
===========

The drop is fed over the macro's whole M9 supply pins, which is sign-off's
default for a block. Fed only at the points where a chip grid with straps
45.6 um apart would cross them, it read 2.90 % in the first sign-off record.
The DRC deck checks a sample of the die's windows, as sign-off does for a die
of this size. The SRAMs are black boxes with a typical-only timing view, so
the figures that rest on them are estimates.

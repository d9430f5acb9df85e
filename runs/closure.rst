.. =============================================================================
.. closure.rst  Run record: register file change laid out and signed off
.. =============================================================================

=================================================
Register file change laid out and signed off
=================================================

.. sectnum::

Change
======

Design review finding R13 moved the MUL multiplier words, the MUL product
words and the EDIT source words into the register file, with the fixes of
findings F1 to F5 (Manacor-DSU Specification, section Register file). The
product words now pass through a write and a read of the file, so a MUL of
15 by 15 digits takes 36 cycles in place of 34. The EDIT source has a
pipeline register behind the read ports, because an unregistered path from
the read address through the read mux and the edit window came out at +8.5
and +74.6 ps in two placements, against +144.7 ps with the register.
Synthesis gives 27,315 cells and 5,666 registers, against 27,146 and 5,650
before. The runs of this record use the flow of runs 16 to 19, which orders
each scan chain by clock leaf and frees the kit's delay cells for hold
repair (run record "Scan order by clock leaf and hold delay cells").

Flip-flops of the slower flavors
================================

The first layout of the change failed one floorplan check of the routed
layout::

    flops_lvt                FAIL  5573 flops not LVT                               every flop LVT

Before placement, with no wires, the new RTL missed setup by 23 ps at the
store counters of the sequencer (``u_seq.stores_done``). The flow's
floorplan step therefore ran its setup repair, which had found nothing to
repair on the earlier RTL. That repair reads no list of
cells to avoid, and it swapped 13,571 cells by threshold, 5,500 flip-flops to
RVT among them, and sized about 1,000 cells down to the platform's xp cells::

    [INFO RSZ-0051] Resized 15282 instances: 1711 up, 0 up match, 0 down, 13571 VT

The scan swap after the floorplan kept each flop's flavor. A hook ahead of
the floorplan step (``flow/floorplan_pre.tcl``) now hands the repair the
layout's list of cells to avoid, which also bars RVT and SLVT flip-flops,
and the scan swap builds every scan flop as LVT. The repair then made the
same timing with 5,698 changes and no xp cell or slow flop. With LVT flops
and the earlier flow, 1,595 hold buffers stood on the shift paths and the
routed utilization was 51.9 %.

Hold margin
===========

With the chain order and the delay cells, the ECO stage had nothing to
repair at its margin of 5 ps, and hold at FF read +8.1 ps on sign-off's
extraction. At a margin of 10 ps it added 12 delay cells and resized one,
with no loss of setup, so the margin is now 10 ps (``flow/config.mk``). Flat
timing of a chip can read a block's hold a few picoseconds worse than the
block alone, which this margin covers.

Results
=======

Run 20 is the layout of commit cfa9028, signed off in the project's workspace
by ``signoff run signoff/dsu.toml -j 8 --record``. The figures of run 14, the
last sign-off before the change, and of run 20 are given in the following
table. Hold buffers are counted by ``scripts/hold_buffers.py`` on the final
netlist.

==================================  ==============  ==============
Figure                              Run 14          Run 20
==================================  ==============  ==============
synthesized cells, registers        27,146, 5,650   27,309, 5,666
setup slack, func, SS               +59.5 ps        +40.0 ps
hold slack, func and shift, FF      +6.0 ps         +10.1 ps
hold slack, func and shift, SS      +17.3 ps        +27.7 ps
setup slack, shift, SS              +5,391 ps       +5,363 ps
multiply-accumulate loop, SS        +101.0 ps       +123.2 ps
hold cells, shift                   1,578           343
hold cells, functional              964             641
hold cells, memory inputs           25              293
hold cells, all, and their area     2,579, 203 um2  1,277, 88 um2
cell area                           4,760.0 um2     4,683.1 um2
utilization, placed and routed      49.7, 51.5 %    49.6, 50.9 %
clock skew, port skew at SS         21.7, 7.2 ps    24.6, 11.3 ps
static drop, VSS and VDD            1.58, 1.29 %    1.58, 1.29 %
power, workload                     52.57 mW        52.16 mW
MUL of 15 by 15 digits              34 cycles       36 cycles
mutants caught, all and control     28/30, 18/20    29/30, 19/20
coverage, lines and branches        99.3, 99.0 %    99.4, 98.7 %
==================================  ==============  ==============

The setup path that binds now runs from the descriptor capture register to
the descriptor queue, which the change did not touch. Its slack moved with
placement. The two mutants in register file entries 10 and 11 that survived
before are now caught by the bench. The two that still survive, both in the
adder, are proved equal to the original adder in the context that the design
reads it (``make mutant-proofs``, run record "Adder mutants in their
context").

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
f15c211 with an empty build folder. It rebuilt the macro from synthesis to
GDS, ran the ECO stage, the full sign-off with 8 jobs and the project's own
checks in 11 min 20 s, and gave run 20's figures exactly, so runs/signoff.csv
is unchanged by it. The lock and record checks are not applicable in a clone
outside the project's workspace; both ran in run 20, which recorded the
figures.

Report lines
============

The verdict of run 21 and the last line of ``make signoff``::

    SIGNOFF PASS dsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: sign-off SIGNOFF PASS dsu: 27 passed; ...; own checks passed


The verdict and the binding items of run 20::

    SIGNOFF PASS dsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack   setup/func/SS          0.040001 ns, u_seq.capture[3] to u_seq.queue[0][95]/D
    slack   hold/func/FF           0.010113 ns, u_operand.source_q[94] to u_operand.source_q[79]/SI
    slack   output_setup/func/SS   0.37286 ns, u_seq.cpl_data[2] to cpl_data[2]
    clocks  port_skew/func/SS/clk  0.011329 ns (at most 0.0625); 0 of 605 port registers over
    clocks  slew/func/TT           30.431 ps (at most 60); 0 of 5666 pins over
    ir      drop/VDD               1.289 % (at most 3), 8.12 mV at u_abuf.u_sram_low.u_sram
    ir      drop/VSS               1.5837 % (at most 3), 9.98 mV at u_rbuf.u_sram_low.u_sram
    drc     deck                   ran 258 rules; 0 markers beyond a stock block's
    mutants all                    29 of 30 caught (1 others proved equivalent)
    mutants control                19 of 20 caught (2 others proved equivalent)
    power   total                  52.16 mW on the run test=workload, mode func, corner SS

The project's own checks on the same layout::

    sim-fourstate: pass
    sim-lanes8: workload: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: offsets: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    sim-lanes8: basic: BENCH PASS, hold overflows 0, other assertions 0, add latency assertions 0
    SCAN PASS 16 chains flushed over 1065 shift cycles at 10.0 ns
    check_floorplan: all 21 checks passed on .../base_eco/6_final.def
    mac_loop_slack: pass, worst setup slack 123.2 ps over 68 endpoints

Power and drop with a chip feed
===============================

Sign-off's power of 52.16 mW holds 7.48 mW of standard cells and 44.68 mW of
SRAMs. The SRAM figure is the sum of two parts. The kit's typical-only model
of the register file gives each SRAM 4.45 mW at the workload's activity,
26.68 mW for six, and sign-off adds the specification's 3 mW to each
instance on top, 18.0 mW for six. Both parts are estimates. The static drop
is computed from that total, so it counts each SRAM at 7.45 mW.

``make ir-chipfeed`` runs sign-off's power and drop checks with the feed
points of ``signoff/dsu_chipfeed.toml``, into build/signoff/dsu-chipfeed.
Each net is fed only at the 26 points where a chip grid with straps 45.6 um
apart would cross its M9 straps, at y = 22.8 and 68.4 um. On the layout of
run 20 it reads::

    PASS  ir           2 of 2 items passed, 170 s
            note: static, with ideal supplies: VDD at the 26 points of power.sources; VSS at the 26 points of power.sources
    ir      drop/VDD               2.4463 % (at most 3), 15.4 mV at u_rbuf.u_sram_high.u_sram
    ir      drop/VSS               2.897 % (at most 3), 18.3 mV at u_rbuf.u_sram_high.u_sram

The drop with the chip feed is 2.90 % on VSS and 2.45 % on VDD, against 1.58
and 1.29 % with the feed over the whole straps. About 8 mV is lost along the
M9 straps between the feed points, at the result pair on the east edge. This
passes the limit of 3 %, but leaves little of it to the chip's own grid,
whose drop adds to the macro's. Counted with the specification's 3 mW a
memory alone, without the kit model's part, the SRAMs would draw 40 % of
what this run takes for them.

Not checked
===========

The deck ran on 36 of the die's 150 windows, as sign-off draws them. Timing
and power at the SRAMs rest on their typical-only view and are estimates.
The chip grid's strap pitch is an assumption, since the chip's grid is not
planned. The ECO's cells were placed by the ECO stage itself and were not
checked apart from the full sign-off.

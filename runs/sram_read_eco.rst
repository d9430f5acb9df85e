.. =============================================================================
.. sram_read_eco.rst  Run record: SRAM reads without held data, by ECO
.. =============================================================================

====================================
SRAM reads without held data (ECO)
====================================

.. sectnum::

This record belongs to release 1.2 (commit f369497). Its patch, ECO stage
and configuration are files of that commit. Release 1.3 carries the change
in its RTL and found a fault in it (design review, finding G1).

Failing case
============

Release 1.1 assumed that the SRAM's read data stay unchanged while its read
enable is low. The kit's behavioural model of the register file sets its read
data unknown at every read clock edge with the enable low, so the bench's
model was made strict: after such an edge its read data are unknown in the
four-state simulator and the complement of the last word read under
Verilator. The write side is unchanged.

Release 1.1's RTL (commit c437cba) was run with the strict model in every
bench run under Verilator and under the four-state simulator, and in the
four-state reset run. The unit tests hold no SRAM and were not run for this.
The results are given in the following table.

=============================  ==============  ======================  ===========================================
Run                            Verilator       Four-state simulator    First failure
=============================  ==============  ======================  ===========================================
``basic``, ``exceptions``,     pass            pass                    none
``config``, ``offsets``,
``order``, ``reset``,
``workload``
``random`` seed 1              20 failures     20 failures             cycle 73, op 0, store beat 1 of 13
``random`` seed 2              20 failures     20 failures             cycle 28, op 0, store beat 1 of 2
``long``                       5 failures      20 failures             cycle 1457, op 5, store beat 4 of 16
four-state reset run           not run         pass                    none
=============================  ==============  ======================  ===========================================

The first lines of the ``long`` run under Verilator show both kinds of
failure. The first beat is the complement of the expected line, and the next
three are digits computed from a complemented word::

    ERROR cycle 1457 op 5 tag 05: store beat 4 of 16: data 0f0f0f0dd24b0706060ad20d0dd30920 mask ffff last 0, expected data f0f0f0f22db4f8f9f9f52df2f22cf6df mask ffff last 0
    ERROR cycle 3118 op 35 tag 23: store beat 2 of 17: data f65f5f5f52f35f5ff55f5f5f5f5f5f5f mask ffff last 0, expected data f85f5f5f52f65f5ff3f55f5f5f5f5f5f mask ffff last 0
    SUMMARY test long seed 0 operations 43 completions 43 store beats 531 cycles 3608 failures 5

A monitor outside the repository marked each cycle in which a stage took SRAM
data made invalid by an edge with the enable low, from a read that its slot
had made. It marked exactly the failing beats, in two stages:

* the result buffer's store register, loaded from a line read one or more
  cycles earlier while the store channel paused (every failure of both random
  runs, and ``long`` at cycle 1456);
* the read stage of pipe B leaving a freeze (``long`` at cycles 3047 and 3195,
  whose operations fail at cycles 3118 and 3220).

Pipe A's read stage never left a freeze with a word of its own in these runs,
and no run covers it. The bench's ``workload`` run has no pauses, so the rates
measured on it did not depend on the assumption.

Fix
===

The RTL reads every held word again in each cycle that it is held (Manacor-DSU
Specification, section SRAM reads). While frozen, ``u_seq`` presents the line
addresses of the cycle before the freeze again with the read enables high. While
the drain's word waits for the store register, ``u_rbuf`` reads its line
again. Each keeps the address of every cycle's read in a register that loads
from the SRAM pins, 35 flip-flops in all.

The first version of the change also released a stream's lines only when the
operation's last slot left the read stage, one slot later, with 15 more
flip-flops. The review of the change showed that a freeze never begins while
that slot is in the read stage, so the release was left where it was. The
review's findings are in the design review, findings S1 to S6.

With the fix and the strict model, every bench run passes under Verilator and
under the four-state simulator, and so does the four-state reset run. The
bench's new runs, the fault that sees release 1.1's read logic fail, and
coverage and mutants of the patched RTL are recorded in the run record
"Bench of the SRAM read ECO".

ECO on the routed layout
========================

Release 1.1's RTL and layout scripts are unchanged, so ``make`` rebuilds its
routed database (variant ``base_eco``), and sign-off of that database gives the
parasitics that the ECO reads. The ECO stage (``make flow-sram-read``) reads
the netlist of the patched RTL, synthesized with the same script, and copies
into the database the cones of every changed endpoint down to registers,
ports and memory outputs that both netlists have. It reported::

    new registers 35
    changed endpoints 48 of cells in the layout, by kind:
    cone copies 206 gates, 241 nets
    chains after 357 357 357 357 357 356 356 356 356 356 356 356 356 356 356 356
    dead gates removed 9
    edited      setup SS -283.4 ps, TNS -11446.0 ps, hold SS    4.3 ps, hold FF   -4.6 ps
    legalized   51 new cells more than 5 um from their first place, at most 26.0 um
    cells       265 added (35 flops, 206 gates of the cones, 24 of the repair), 9 removed, 0 resized, 580 nets routed again

The 48 endpoints are the read enable and the seven address pins of each of
the six SRAMs. The 35 new flip-flops are scan flip-flops on a leaf net of
their own unit's clock, each linked into a chain beside a flip-flop of the
same leaf. The gates removed are seven inverters of release 1.1's repair and
two NOR2 gates, which drove nothing once the SRAM read pins had left them.
Every cell of release 1.1 kept its master and place, and the new cells were
legalized in the free sites around them.

A cone is copied down to registers, so logic that the layout already had in
front of the new select is built again beside the old copy. Of the copied
gates in the final netlist, 66 feed the stream SRAMs' read pins and their 28
address flip-flops, mostly the selects (AO32, OAI22) and their inverters.
The other 145 feed the result SRAMs' read pins and the drain's 7 address
flip-flops. They rebuild the drain's read address, the base of the job being
drained (a select among the sequencer's entries, OA332 and OA222 gates) or the
line address, whose old copy still feeds the drain's own registers. A
smaller ECO would join the new select to the old address net. The stage does
not find such equal nets, and the sign-off and equivalence checks do not ask
for it. The spare cells were not used: the change needs 14 flip-flops beside
each stream buffer's SRAM pair and 7 beside the result pair, and each group
holds 6 (design review, finding S2).

The stage repairs timing on the new nets against wires that it estimates,
with 5 ps more hold margin on them than elsewhere. Sign-off's extraction of
its layout read hold at FF 7.3 ps on a new path, where the flow had read
10.1 ps::

    Startpoint: u_rbuf.last_address[1]$_DFF_P_
    Endpoint: u_rbuf.u_sram_low.u_sram
                                            0.0073   slack (MET)

So a timing round follows (``make eco-sram-read-timing``): sign-off extracts
the ECO stage's layout, and release 1.1's timing ECO script runs on it
unchanged, with its hold margin of 10 ps. It added one hold buffer and
routed two nets again::

    before      setup SS   52.8 ps, TNS     0.0 ps, hold SS   23.6 ps, hold FF    7.3 ps
    repair      1 cells added, 0 resized, 1 placed anew, 2 nets routed again

Runs
====

The runs of the ECO are listed in the following table. Runs 27g to 27i are
development runs at four and eight threads, and run 27 is the sign-off of
the final layout in the project's workspace with ``--record``.

=======  =============================================  ==================================================
Run      Layout                                         Result
=======  =============================================  ==================================================
27g      ECO stage on the first patch (50 flip-flops)   SIGNOFF PASS but for the record check, 410
                                                        cells added, 76 removed, hold at FF +10.0 ps
27h      ECO stage on the final patch, endpoints by     equivalence fails: the six SRAM read enables
         the registers that their cones read            differ from the patched netlist
27i      as 27h, every SRAM read pin copied             SIGNOFF PASS, hold at FF +7.3 ps
27       as 27i, with the timing round                  SIGNOFF PASS, hold at FF +10.1 ps
=======  =============================================  ==================================================

Run 27h showed a fault of the stage's first rule for endpoints. The new read
enable of a stream is an OR of the same two registers that release 1.1's AND
read, so it reads no new register, and a comparison of the registers in the
two cones sees no change. Sign-off's equivalence check failed on it::

    macros: 6 of 876 macro inputs differ from the synthesised netlist: u_rbuf.u_sram_low.u_sram/ren_in, ...

The stage now copies the cone of every SRAM read pin, whatever it reads, and
the equivalence check and the project's own equivalence proof pass.

Figures
=======

The figures of run 27 are given in the following table beside those of
release 1.1 (run 26). Timing is sign-off's, on its own extraction.

=====================================  ================  ================
Figure                                 Release 1.1       ECO, run 27
=====================================  ================  ================
setup at SS                            +59.8 ps          +58.9 ps
hold at FF                             +10.0 ps          +10.1 ps
hold at SS                             +23.8 ps          +23.7 ps
shift mode setup at SS                 +5,358.9 ps       +5,349.5 ps
multiply-accumulate loop at SS         +103.7 ps         +103.7 ps
cells placed                           31,866            32,123
standard-cell area                     4,722.1 um2       4,759.1 um2
routed utilization                     51.2 %            51.5 %
power on the workload                  52.10 mW          52.19 mW
static drop, pins fed                  0.43 % VSS,       0.43 % VSS,
                                       0.46 % VDD        0.46 % VDD
static drop, chip feed                 1.26 % VSS,       1.26 % VSS,
                                       1.01 % VDD        1.01 % VDD
clock skew                             22.8 ps           22.8 ps
cells added, removed                                     266, 9
cells resized, moved                                     0, 0
nets routed again                                        637
DRC violations                         0                 0
scan chains                            354 and 355       356 and 357
=====================================  ================  ================

Setup lost 0.9 ps on the same worst path as in release 1.1, from the port
``cpl_ready`` to ``u_seq.stores_done[4]``. Its cells and its capture clock are
unchanged, and its data arrive 1.0 ps later, because the port's budget counts
from the tree's mean arrival, which the 35 new sinks moved. Hold at SS lost
0.1 ps. The goals that were set from the plan before the runs (at most 350
cells added, 20 removed, 1,000 nets routed again, none resized or moved)
pass.

The LEF's pins are those of release 1.1: every one of the 608 pin sections
is equal, and only the obstructions changed. The Liberty models' figures
moved by less than the rebuilt check's tolerance of 1%, and ``make
views-check`` passes on them.

Not checked
===========

The DRC deck ran on 36 of 150 windows, as in release 1.1, and 32,122
markers of the classes that stock blocks also show are not judged. The
stage's hold margin of 5 ps on the new nets is an allowance that run 27i
showed too small, and the timing round covers it. The metal-only procedure of
the integration notes was not used, and the spare cells stay untried.

.. =============================================================================
.. clock_gating.rst  Run record: SRAM clock gates and idle unit gates
.. =============================================================================

======================================
SRAM clock gates and idle unit gates
======================================

.. sectnum::

Cause
=====

Release 1.5 spends 29.93 mW of its 56.41 mW on the workload at SS at 900 MHz
(run 33) in the kit's SRAM model, which charges every edge of ``rclk`` and
``wclk`` whatever the enables do, and all six SRAMs took the free-running
clock on both pins. Its routed layout also had 3,063 flip-flops on no clock
gate, which run in every cycle of an idle unit. These figures come from the
power record (runs/power.rst), and the plan that follows from them is in the
specification, section Power plan.

Change
======

Each SRAM port's clock passes a clock gate in the SRAM wrapper, with an
enable that is a superset of the port's enable. The result SRAMs' write gate
takes the packer's hold count and the edit unit's output valid, so that the
late write enable of release 1.5's worst path stays off the gate. Seven idle
gates stop the sequencer, the packer outside its hold, the drain, the adder,
the operand select and the two stream buffers' line counters while no
operation is in flight, from a new in-flight flag in the sequencer. The
gates, their enables and the registers left on the free-running clock are
given in the specification, section Clocking.

Five fault patches touched changed lines and were regenerated. Release 1.1's
reads also run that release's read clocks in every cycle, as it did, so that
the strict SRAM model still sees an edge with the read enable low.

Runs
====

The runs are development runs on branch r16-rtl, as listed in the following
table.

=====  ============================================================  ==========================================
Run    Command                                                       Result
=====  ============================================================  ==========================================
34r1   ``signoff run signoff/dsu_900.toml --only design,bench`` and  15 of 15 bench items at each grade, with
       the same at 800 MHz, SRAM gates alone                         the SRAM gates alone
34r2   the same, ``make sims`` and ``make test-units``, every gate   15 of 15 at each grade, every simulation
                                                                     passes, 12 of 12 unit runs
34r3   ``make synth FLOW_THREADS=6``                                 see below
34r4   ``signoff run signoff/dsu.toml --only                         lines 99.6 %, branches 98.9 %, mutants
       design,bench,coverage,mutants``                               29 of 30 and 18 of 20 in control logic
34r5   ``make equivalence`` on the synthesized netlist               equivalent
34r6   sign-off's gate-level bench on the synthesized netlist        every run passes from three random starts
                                                                     and from all ones
=====  ============================================================  ==========================================

Each fault was planted in a copy and seen to fail its check again: release
1.1's reads, release 1.2's freeing, the shared write enable and release
1.3's sign fail the bench, release 1.2's freeing, the pending reset and the
four-bit line count fail the freeing simulation, the unreset ``cpl_valid``
fails the four-state simulation, and the eight-lane sign fails the
eight-lane run. Two deliberate errors in the RTL were also seen to fail. The
result SRAMs' read gate without ``pending`` fails the wrapper's assertion in
the ``stalls`` and ``pauses`` runs, and an in-flight flag without the
allocation term (a gate that wakes one cycle late) fails the sequencer's
assertion in every run.

Every port was also compared in every cycle of the twelve bench runs, at
both periods, with release 1.5's RTL, by a harness kept outside the project,
and all were equal. With the late flag above and no assertions, that harness
showed 103 differing cycles in the run ``random`` seed 2. The project's own
port comparison is a separate check and is not part of this record.

Synthesis
=========

Synthesis at 1.111 ns against release 1.5's (run 32e) is given in the
following table. The layout estimate and the slack by ideal clocks are
synthesis's own figures of like kind.

==================  ===============  ====================  ======  =========  ===========
RTL                 Layout estimate  Ideal, before repair  Cells   Registers  Clock gates
==================  ===============  ====================  ======  =========  ===========
release 1.5         +1 ps            -117.2 ps             27,561  5,706      27
release 1.6 (34r3)  +2 ps            -152.6 ps             27,416  5,707      46
==================  ===============  ====================  ======  =========  ===========

The new register is the in-flight flag. Timed by OpenSTA with the layout
SDC, ideal clocks and no wires, the worst path of both netlists is
``cpl_ready`` into ``u_seq.stores_done``, a port path that the layout's port
buffers repair, at -52.2 ps against -52.7 ps. Every clock gate enable of the
new netlist keeps at least 461 ps of setup slack there, and every new one at
least 521 ps, the result SRAMs' read gates.

Synthesis's layout estimate starts a register behind a clock gate about
20 ps after a free-running one. Its worst path is now the completion data
output (``u_seq.cpl_data`` to ``cpl_data``, +2.2 ps), which starts 19.4 ps
late behind the sequencer's gate, and release 1.5's worst routed path, from
``u_pack.hold_read`` to the result SRAMs' write enable, is in its list at
+3.5 ps, starting 20.5 ps late behind the packer's gate. The three worst
routed paths of release 1.5 (+42.8, +43.1 and +43.2 ps at 900 MHz) now
start or end behind clock gates, so their margin over the ECO's 40 ps
depends on how the layout's tree balances the gated branches against the
free-running ones. A trial synthesis with the packer's hold pointers, hold
count and final queue (25 flip-flops) left on the free-running clock took
that path out of the estimate's list of the twelve worst (all above
+4.4 ps). It was not adopted.

Flip-flops on no clock gate, counted by unit in each synthesized netlist by
following each flip-flop's clock back through buffers to a clock gate, are
given in the following table. Release 1.5's counts equal those of its routed
layout.

======================  ===========  ===========
Unit                    Release 1.5  Release 1.6
======================  ===========  ===========
``u_seq``               2,125        65
``u_rbuf``              205          2
``u_operand``           192          0
``u_abuf``              150          130
``u_bbuf``              150          130
``u_add``               130          0
``u_pack``              109          0
reset registers         2            2
total                   3,063        329
======================  ===========  ===========

Layout
======

The layout of the change was built and signed off at both grades in the
workspace (development run 34w), with the threshold voltage plan of the
timing ECO. The figures are given in the following table against release
1.5's (run 33).

==================================================  ===============  ===============
Figure at the 900 MHz grade                         Release 1.5      Release 1.6
==================================================  ===============  ===============
setup at SS                                         +42.8 ps         +41.7 ps
hold at FF                                          +10.1 ps         +10.7 ps
clock pins of the tree                              not read         5,713
skew at SS                                          not read         35.3 ps
port registers' distance from the mean, SS          not read         16.6 ps
power on the workload                               56.41 mW         42.69 mW
idle power, fixed SRAM power left out               34.49 mW         1.61 mW
==================================================  ===============  ===============

The worst path at 900 MHz runs from ``cpl_ready`` to the sequencer's store
count ``u_seq.stores_done[4]``, behind the sequencer's idle gate (+41.7 ps),
and the next from ``u_seq.schedule_q[37]`` to the adder (+42.0 ps). The tree
balances the gated branches with the free-running ones: the
port registers lie within 16.6 ps of the mean arrival at SS, against the
limit of 55.6 ps. The stream SRAMs' clock lead with the gates in their path
is reported in the run record "Hold delay on the memory inputs". The power
and idle figures are those of the power record (runs/power.rst, section
Release 1.6).

Not run
=======

The checks of sign-off ran on the layout of run 34w and on the release run.
No formal check shows that each gate's enable covers every load of its
registers: the assertions of the RTL check it in every simulation only.

.. =============================================================================
.. routed.rst  Run record: the routed layout taken to sign-off
.. =============================================================================

=====================================
Routed layout taken to sign-off
=====================================

.. sectnum::

Run
===

Run 9 took the RTL of commit 924229f from synthesis to GDS on the die of
143.64 x 91.26 um, with setup repaired on the global placement, after the
tree and after global route, and hold repaired at both corners with a 5 ps
margin. It is the first layout that was given to the full sign-off. The
whole flow takes under three minutes at 8 threads (157 s from the
synthesized netlist to the GDS, of which detailed routing takes 28 s).

The figures of the flow's own timer (``make flow-timing``, one corner a
session, extracted parasitics) and those of sign-off on the same DEF are
given in the following table.

=============================  ===================  ===================
Figure                         Flow's own timer     Sign-off
=============================  ===================  ===================
Setup slack, func, SS          +18.0 ps             +30.5 ps
Hold slack, func, FF           +5.0 ps              +4.4 ps
Hold slack, func, SS           not reported         +19.5 ps
Router's violations            0                    0 (routing check)
Utilization                    50.4 %               50.4 %
=============================  ===================  ===================

The two timers read the same wires with different via resistances, so
setup differs by 12 ps. Hold at FF is within 1 ps.

Paths
=====

The 40 worst setup endpoints at SS are the descriptor decode into the queue
entry (``u_seq.capture`` to ``u_seq.queue``, 15 endpoints), the register
file read into the adder (``u_add.out_sum`` and ``out_sum_p1``, 21), the
MAC's build adder (2), ``u_seq.freeze_q`` and ``u_seq.stores_done``::

    slack max setup  +30.5 ps  u_seq.queue[2][91]/D  from u_seq.capture[17]/QN
    slack max setup  +42.7 ps  u_seq.freeze_q/D      from u_seq.generating/QN

The worst hold endpoints at FF are scan inputs between flip-flops of one
clock-gated branch, which the flow repaired to its 5 ps margin on its own
extraction::

    slack min hold   +4.4 ps   u_rf.g_entry[4].value_q[2]/SI  from u_rf.g_entry[15].value_q[2]/QN

The two one-cycle loops of the architecture have room. The accumulation
loop of the MAC (``u_mac.acc_q`` through its adder back to ``acc_q``) has
+102.9 ps at SS on sign-off's netlist and parasitics, over all 68
accumulator flip-flops (``make mac-loop-slack``). The adder's word carry had
+415 ps on the flow's timer.

Decision
========

The layout was taken to the full sign-off unchanged (the first sign-off
record). Hold at FF under the 5 ps margin on sign-off's extraction is what
the ECO stage is for.

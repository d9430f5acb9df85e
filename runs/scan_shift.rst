.. =============================================================================
.. scan_shift.rst  Run record: scan shift flush of the layout netlist
.. =============================================================================

======================================
Scan shift flush of the layout netlist
======================================

.. sectnum::

Method
======

``make sim-scan NETLIST=<file>`` flushes the sixteen scan chains of a
gate-level netlist at the shift clock of 10 ns, with ``scan_en`` held at 1
and ``rst_n`` at 1 throughout and every functional input at 0. The default
netlist is the flow's final one, ``6_final.v``.

The chains are first traced in the netlist file (``tests/scan/scan_trace.tcl``).
Each ``scan_out[k]`` is followed backwards through buffers, inverters and
scan flip-flops (SI to QN) until a ``scan_in`` port is reached. The trace
fails on any other driver on the path, on a chain that starts at another
chain's port, on a flip-flop reached twice, and on a scan flip-flop that no
chain passes through. It writes each chain's length and inversion into a
header for the testbench.

The testbench (``tests/scan/dsu_scan_tb.sv``) shifts 1,032 cycles, three
times the longest chain: 0011 for one length, then a 32-bit xorshift
sequence of each chain's own. From cycle L(k) on, ``scan_out[k]`` must equal
the bit shifted into ``scan_in[k]`` L(k) cycles before, inverted when the
chain inverts, so each chain is compared over 688 or 689 cycles, twice its
length. A mismatch prints the chain, the cycle (counted from the first
pattern bit, after four warm-up cycles) and the expected value, and the run
exits non-zero.

The cells are built at run time from the kit's typical Liberty files of the
three thresholds by ``read_liberty`` without ``-lib``
(``tests/scan/scan_cells.tcl``), into ``build/scan/cells.v``, which is never
committed. The clock gate (``ICGx1_ASAP7_75t_L``) and the SRAM use the
project's own models in ``tb/models``.

Results
=======

Three netlists were flushed. Every chain matched on every compared cycle.

==========================================================  =======  ========
Netlist                                                     Result   Run time
==========================================================  =======  ========
``build/flow/results/asap7/dsu/base/6_final.v``             PASS     71 s
``build/flow/results/asap7/dsu/base/3_place.v``             PASS     86 s
``build/flow/results/asap7/dsu/scanbuf/6_final.v``          PASS     66 s
==========================================================  =======  ========

The base netlist's testbench also passed with random seeds 2, 3 and 7 in
place of 1. The run time is that of the whole make target at 4 threads on a shared
machine. Of the 71 s, the Verilator build takes 61 s, the trace 9 s and the
shift itself 0.01 s. Building the cell models adds 3 s when they are out of
date.

The trace found the same chains in all three netlists, which agree with the
stitching report of the layout (``3_scan_chains.txt``). The following table
gives them.

========  ======  =========  ========
Chains    Length  Inverting  Compared
========  ======  =========  ========
0 to 3    344     no         688
4 to 15   343     yes        689
========  ======  =========  ========

The 16 chains hold all 5,492 scan flip-flops. No link carries an inverter,
so a chain inverts exactly when its length is odd, since SDFH has only QN.

Lines from the log of the base netlist::

    total     5492  of 5492 scan flip-flops
    chain  0  length  344  inverting no   compared   688  mismatches     0
    chain 15  length  343  inverting yes  compared   689  mismatches     0
    SCAN PASS 16 chains flushed over 1032 shift cycles at 10.0 ns
    sim-scan: pass, build/flow/results/asap7/dsu/base/6_final.v

Bad inputs
==========

The check was given five bad inputs, copies of the base ``6_final.v`` with
one edit each, or no file. Every one failed it, as the following table shows.

=================================================================  ======================  ====
Bad input                                                          Stopped by              Exit
=================================================================  ======================  ====
SI of ``u_edit.source_q[50]`` tied to a TIELO net                  trace, chain 7          2
SI of ``u_edit.source_q[50]`` swapped with ``u_mac.acc_q[20]``     trace, chains 7 and 10  2
SE of ``u_mac.acc_q[20]`` tied to a TIELO net                      shift, chain 10         2
Clock gate ``u_align_a.u_read_gate`` made an RVT ICG (no model)    Verilator build         2
No netlist file                                                    make target             2
=================================================================  ======================  ====

The swapped copy was also simulated with the good netlist's chain table, to
show that the shift compare alone finds it. Chains 7 and 10 then mismatched
on 322 and 327 of 689 cycles, and the other fourteen passed.

The messages::

    SCAN TRACE FAIL chain 7: net net17 is driven by \u_align_a.read_raw$_DFF_P__17 (TIELOx1_ASAP7_75t_L), 324 flip-flops before scan_out[7]
    SCAN TRACE FAIL 19 scan flip-flops on no chain, first \u_edit.source_q[20]$_DFF_P_
    SCAN TRACE FAIL chain 7: scan_out[7] is reached from scan_in[10]
    SCAN TRACE FAIL chain 10: scan_out[10] is reached from scan_in[7]
    SCAN FAIL chain 10 cycle 343: scan_out 1, expected 0 (bit 0 shifted in, length 343, inverting)
    SCAN FAIL 1 of 16 chains mismatch over 1032 shift cycles
    %Error-MODMISSING: /var/cache/dsu-build/scan/bad/icg_r.v:126970:2: Cannot find file containing module: 'ICGx1_ASAP7_75t_R'
    sim-scan: no netlist /var/cache/dsu-build/scan/bad/none.v

Limits
======

Verilator has two states. Unknown flip-flops start from random values
(``+verilator+rand+reset+2``), so an X at a scan output shows as a mismatch
with the expected bit and not as an X. The testbench's unknown-value test
only acts in a four-state simulator, and none was run here.

The simulation has no delays, so it proves the connection and the shift
function only. Hold and setup in shift mode are the sign-off timing's, at
the slow and fast corners. Capture cycles, ``scan_en`` switching and reset
during scan were not simulated.

Only ``ICGx1_ASAP7_75t_L`` has a model, so a netlist with another clock gate
fails the target at the Verilator build, as the fifth bad input shows.

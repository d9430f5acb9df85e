.. =============================================================================
.. sram_read_eco.rst  Run record: SRAM reads without held data, by ECO
.. =============================================================================

====================================
SRAM reads without held data (ECO)
====================================

.. sectnum::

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
under the four-state simulator, and so does the four-state reset run.

.. =============================================================================
.. freeing_sims.rst  Run record: simulations of the result line freeing
.. =============================================================================

======================================
Simulations of the result line freeing
======================================

.. sectnum::

This record belongs to release 1.4. It turns design review findings G6 and
G9 into a project simulation, ``make sim-freeing``, which ``make sims`` runs
after the four-state and eight-lane simulations. The RTL and the bench of
every run here are those of release 1.3 (commit f958f63), which main has not
changed. Runs 30b to 30e are development runs.

Simulation
==========

The freeing simulation is built under Verilator from the RTL, the bench's
SRAM and clock gate models and the bench's own driver and checkers, which
stay as locked. A top of its own adds a checker that reads the drain and the
sequencer by hierarchical reference. It holds the design to the rule of the
specification (Manacor-DSU Specification, section SRAM reads), that lines
are freed only when their store beat is accepted and an empty beat frees all
the lines of its job. The checker fails a run on any of the following:

* the sequencer's freed pointer differs from the count of lines that the
  accepted beats carry, in any cycle outside reset;
* an accepted beat's line is not the line at the freed pointer, or its mask
  does not match the kind of beat that the drain read;
* a beat is accepted that the drain never read, or more than two beats lie
  between read and acceptance;
* the packer writes a line whose beat waits, or a line outside the
  reserved ones;
* lines are still held, or beats still waiting, when the run ends.

The simulation runs the twelve case files of the bench and the new file
``freeing``, which the case generator writes (``make cases``). The run
``freeing`` must also reach each of its directed cases, which the checker
counts. A run passes only with both verdicts, a clean exit and no error
from the simulator, so a failed assertion of the RTL fails it too. A
missing case file fails the run.

Directed cases
==============

The cases of ``freeing`` and the counts of run 30b are listed in the
following table. No operation in the file overflows, so it does not depend
on the sign that an overflowed result keeps.

===============================================  ==================================  =====
Case                                             How it is reached                   Count
===============================================  ==================================  =====
store pause that starts in the cycle in which    pause at beat 0 of a one- or        4
the drain takes an empty job                     two-line result, the exception's
                                                 A line held back 1 to 4 cycles
reset with an empty beat in the store register   store hold, then a starved          6
                                                 operation sets the reset's cycle
reset with an empty beat pending                 as above, a one-line result         6
                                                 ahead of the empty job
descriptor in the first cycle after such a       the bench presents the next         12
reset                                            descriptor through the reset
17-line empty beat accepted right after another  data exceptions of 256-byte EDITs   7
                                                 at destination offset 15, under an
                                                 open channel, a store hold and a
                                                 full result buffer
===============================================  ==================================  =====

Of the four pauses, two start while a line beat waits in the store register
and two while it is empty. The empty jobs at the resets are a two-line data
exception, a 17-line EDIT exception and a descriptor error, each with resets
of 1 and 2 cycles. After each reset a data exception and a two-line result
run. The checker holds the free count to the full buffer at the end of
each run, and the RTL's own assertion does so whenever no operation is in
flight. In the full-buffer case 127 lines are held at once. The bench's
twelve runs reach none of these cases but one reset with an empty beat in
the store register (``reset``).

Runs on release 1.3
===================

Run 30b is ``make sims`` from an empty ``build/sim``, built at four
threads. It passed in 16 to 20 s over two repeats. The freeing simulation
takes 9 s, nearly all of it the build, and each of its runs less than 0.1 s.
The run ``freeing`` ended as follows::

    sim-freeing: freeing: BENCH PASS, FREEING PASS, exit 0, simulator errors 0
    FREEING CASES pause at empty issue 4, reset with empty beat stored 6, pending 6, access after it 12, 17-line empty pairs 7

The beats that the checker followed in each run are given in the following
table.

==============  ==========  ===========  ====================  ================
Run             Line beats  Empty beats  Lines freed by empty  Most lines held
==============  ==========  ===========  ====================  ================
basic           772         0            0                     15
random, seed 1  638         37           13                    24
random, seed 2  556         36           38                    20
exceptions      230         395          401                   33
config          99          1            1                     4
offsets         3,298       0            0                     12
long            531         0            0                     127
order           126         0            0                     6
reset           108         1            0                     19
workload        236         0            0                     12
stalls          963         142          0                     37
pauses, seed 3  991         3            6                     128
freeing         209         43           294                   127
==============  ==========  ===========  ====================  ================

Bad inputs
==========

Each bad input is a patch in ``tests/faults/``, applied to a copy of
``rtl/`` and simulated with the same rule, for example for release 1.2's
freeing (run 30c)::

    mkdir -p build/faults/release_1_2_freeing
    cp -r rtl build/faults/release_1_2_freeing/
    patch -p1 -s -d build/faults/release_1_2_freeing < tests/faults/release_1_2_freeing.patch
    make sim-freeing SIM_RTL_DIR=build/faults/release_1_2_freeing/rtl SIM_BUILD=build/sim/release_1_2_freeing

Runs 30d and 30e are the same with ``reset_pending_empty`` and
``empty_lines_4bit``. The patch ``reset_pending_empty`` clears the pending
register at reset only for a line beat, and loads the store register only
outside reset, so an empty beat that is pending when ``rst_n`` falls leaves
after the reset. The patch ``empty_lines_4bit`` keeps an empty beat's line
count in four bits, so a 17-line empty beat frees one line. Each made
``make sim-freeing`` exit with an error. The runs that failed are given in
the following table, where the bench's verdict is that of its own checkers
in the same simulation.

====================  ===============================  ==============================
Bad input             Runs failed (of 13)              Bench's verdict alone
====================  ===============================  ==============================
release_1_2_freeing   random 1 and 2, exceptions,      fails pauses only
(run 30c)             config, pauses, freeing
reset_pending_empty   freeing                          fails freeing only
(run 30d)
empty_lines_4bit      exceptions, freeing              fails freeing only, and 66
(run 30e)                                              assertions fail exceptions
====================  ===============================  ==============================

Release 1.2's freeing was caught in five runs besides ``pauses``, on the
freed pointer, from the first empty beat that freed lines. The lines below
are from ``exceptions`` and ``pauses``::

    FREEING ERROR cycle 19: freed pointer 1, expected 0 from the accepted beats
    sim-freeing: exceptions: BENCH PASS, FREEING FAIL, exit 0, simulator errors 0
    FREEING ERROR cycle 910: freed pointer 4, expected 2 from the accepted beats
    sim-freeing: pauses:3: BENCH FAIL, FREEING FAIL, exit 0, simulator errors 1

The empty beat kept through a reset failed ``freeing`` at the first reset
with an empty beat pending. The stale beat left in place of the first
result after the reset, and every later beat was one late::

    FREEING ERROR cycle 2167: beat with mask 0000 accepted, drain read it as a line
    ERROR cycle 2166 op 95 tag 5f: store beat 0 of 1: data 00000000000000000000000000000000 mask 0000 last 1, expected data 00000000000000001c35667965400300 mask 00ff last 1
    FREEING ERROR cycle 2168: freed pointer 2, expected 1 from the accepted beats
    sim-freeing: freeing: BENCH FAIL, FREEING FAIL, exit 0, simulator errors 4256

The four-bit count frees 17 lines as one and 16 as none. The checker saw
it at the first such beat of ``exceptions``, where the RTL's assertion
followed once the unit was idle, and in ``freeing`` the buffer never
drained again::

    FREEING ERROR cycle 1277: freed pointer 139, expected 155 from the accepted beats
    [7809000] %Error: dsu_seq.sv:723: Assertion failed in dsu_freeing_tb.dut.u_seq: dsu_seq: result lines held with no operation in flight
    ERROR cycle 8547 op 149 tag 95: no progress for 4000 cycles: next descriptor record 195, A line 213.0, B line 199.8, store record 190 beat 0

Not checked
===========

The checker reads ``u_rbuf`` and ``u_seq`` by their internal names
(``read_issue``, ``read_address``, ``pending``, ``result_freed`` and
others), so a change of those names fails its build rather than a run. It
takes an empty beat's line count from the job that the sequencer gives the
drain, not from the descriptor, so a wrong count at reservation shows only
as a packer write outside the reserved lines. No bad input was found that
the pause cases alone catch. Release 1.2's freeing fails them with the
rest of the run, at cycle 25. The hold-backs that set the pause cases come
from the RTL's timing, and the run fails, rather than passes, when a change
of the pipeline moves them off the pause's first cycle. The freeing
simulation has two states only. It was not run in the four-state
simulator, nor on the ECO's patched copy, whose case files carry the new
sign rule (``SIM_CASE_ROOT`` names the folder whose ``tests/cases`` it
reads). The new faults are not entries of sign-off's fault list, and
sign-off's bench was not run on them.

.. =============================================================================
.. sram_read_bench.rst  Run record: bench of the SRAM read ECO
.. =============================================================================

================================
Bench of the SRAM read ECO
================================

.. sectnum::

This record belongs to release 1.2 (commit f369497). Its patch, ECO stage
and configuration are files of that commit. Release 1.3 carries the change
in its RTL and found a fault in it (design review, finding G1).

Failing case
============

The bench's SRAM model of release 1.2 is strict. After a read-clock edge
with the read enable low, its read data is unknown in the four-state
simulator and the complement of the last word read under Verilator. Release
1.1's RTL was run with this model on every bench run, in both simulators
(development run 27a). The runs basic, exceptions, config, offsets, order,
reset and workload pass. The other runs fail as listed in the following
table, where the cycle is that of the first error.

==================  ===========================  ==========================================
Run                 Failures                     First errors
==================  ===========================  ==========================================
random, seed 1      20 in both simulators, the   cycle 73, store beat 1 of op 0
                    bench's limit
random, seed 2      20 in both simulators        cycle 28, store beat 1 of op 0
long                5 under Verilator, 20 in     cycle 1457, op 5 beat 4 (result buffer),
                    four states                  and in four states cycle 3116, op 35
                                                 beat 0 (pipe B)
==================  ===========================  ==========================================

Two reads fail. The drain loads its store register from a line that it read
one or more cycles earlier, while a store pause held the previous beat. Pipe
B's read stage holds an EDIT pattern word through a freeze (from cycle 3047
in long) and passes on whatever the SRAM output holds when the freeze ends.
Under Verilator the pattern error of op 35 shows only once the drain is
fixed (cycle 3118, beat 2, section Copies with a broken fix). With the
patch every run passes in both simulators.

The patched RTL reads again the lines of the cycle before the freeze in
every frozen cycle, and the drain's waiting line in every cycle that it
waits. The first version of the patch, on which the development runs 27a to
27e below were made, also released a stream's lines only when the last slot
left the read stage. The final patch keeps release 1.1's release (design
review, finding S4), and its copies load the SRAM pins' addresses in every
cycle. The bench runs, the fault, coverage and mutants were run again on the
final patch, as noted in each section.

Tests added
===========

Two runs are added to the ECO's bench, which then has twelve, the most
that sign-off takes. Their case files are written by the
case generator (``make cases``) and read by the patched bench alone, which
takes two additions to the case format: a second delayed line, so that A and
B can be held back by different times, and a store pause that starts at the
edge that accepts a chosen beat of the next result. The bench fails a
completed operation whose pause never started. It did so on a case with a
pause at beat 20 of a one-beat result.

The cases of ``stalls`` are given in the following table.

=================================================  =================================================
Case                                               Fails when
=================================================  =================================================
B freezes in the middle of a 256-byte EDIT         the pattern word in pipe B's read stage is not
pattern for 2 to 50 cycles, after a freeze of      kept through the freeze, or lines of the frozen
about 130 cycles that filled the A buffer with     operation are released and written again
33-line descriptors                                while it runs
A freezes at the first slot of ADD, SUB, MOVE,     lines of the frozen operation are released
SRP, MUL, EDIT and CMP for up to 28 cycles,        early, so that B lines arriving into the full
with the B buffer full                             buffer overwrite its B line
A and B freeze together, each ending first or      either stream's read or release is wrong when
both at once, in ADD, MUL and EDIT                 the other stream's freeze ends
the last pattern line of an EDIT is late, and a    the freeze starts or ends in the cycle of the
one-line ADD waits for its only A or B line        operation's last word
store pauses of 1 to 60 cycles after beats 0 to    the drain's read line is not kept while the
16 of a 17-beat result, and after the last beat    previous beat waits, or the next result's
of 2- and 3-beat results                           first line is lost
a store pause and a completion hold during a       the two held reads interfere
B freeze
resets of 1 and 3 cycles in a freeze with a        a read or release registered before the reset
pattern word held, of 1 and 2 cycles in a store    acts after it; each reset is followed by a
pause with a line read, and of 2 cycles in a       descriptor in its first cycle
freeze while later A lines fill the buffer
=================================================  =================================================

The run ``pauses +seed=3`` gives 150 results of 2 to 17 beats (EDIT, zoned
MOVE, SRP, ADD, SUB and MUL) under the bench's random pauses. A store pause
starts in one cycle of five, lasts 1 to 4 cycles, and one in 128 lasts 16
to 63 cycles. Half of the operations get their lines after their
descriptor, so they freeze, and 13 pauses are set at beat 0 or 1.

The hold-backs of the ``stalls`` freezes were set from a run with a probe
outside the repository, which printed each freeze, its length and whether a
read stage held a word. Over the twelve runs of the ECO's bench it counted
136 freezes. Pipe B held a pattern word in 28 of them, and pipe A in none.
A packed A field is read from its last line down and its lines arrive in
order, so a packed A freeze comes only at the first slot of an operation.
A zoned A field beside a packed B field is the exception: the first slot
reads A's region alone, and the next waits for B's last line, so pipe A
holds its word through the freeze. ``stalls`` gained that case and its
mirror with a zoned B, at freeze lengths of 8 to 60 cycles (design review,
finding S3). On the final patch, copies without pipe A's or pipe B's address
select, and one with pipe A's read enable low in a freeze, fail ``stalls``
(6, 21 and 20 failures).

Fault
=====

The ECO's sign-off configuration has a fault, ``release_1_1_reads``, that
copies release 1.1's sequencer and result buffer over the patched copy and
must make the bench fail. It was caught (development run 27b,
``signoff run signoff/dsu_sram_read.toml --only design,bench,faults --out
build/signoff/verif-fault-1 -j 4``)::

    PASS  faults       1 of 1 items passed, 15 s
    caught by bench:run/test=random,seed=1: BENCH FAIL

In that copy random seeds 1 and 2, long, stalls and ``pauses +seed=3`` fail.
``stalls`` first fails at cycle 227 in the first 256-byte EDIT, and
``pauses`` at cycle 33 on beat 1 of its first result.

Copies with a broken fix
========================

The two new runs were given copies of the patched RTL with one part of the
fix broken (development run 27c). The results are listed in the following
table. The other ten runs are given for comparison.

===============================================  ===========================  ==========================
Copy                                             stalls and pauses            other runs
===============================================  ===========================  ==========================
release 1.1's sequencer, patched drain           stalls fails                 long fails
release 1.1's result buffer, patched sequencer   both fail                    random and long fail
lines released every cycle that the last slot    stalls fails (op 155, a      exceptions and reset
waits in stage 0                                 MUL frozen on A reads a B    hang
                                                 line written again)
lines released as the last slot enters the       both pass                    all pass
read stage (release 1.1's timing)
frozen reads at the address of stage 0 in        both pass                    all pass
place of the read stage's
===============================================  ===========================  ==========================

No run could fail on the last two copies of the first patch, since neither
changes a word that reaches a port. The fourth is the final patch's release.
The fifth is caught on the final patch by the zoned cases of ``stalls`` (section
Tests added). A freeze cannot start in the cycle after the last slot of an
operation is read, because the next operation only starts behind it with
all of its lines present. It can start in the cycle after the release slot
of a rejected descriptor, but those lines are never read. Sign-off's mutant
that releases in a frozen cycle is caught by ``stalls``. A B pattern word is
the only word held in a freeze, and its four bytes lie in bytes 9 to 15 of
the line before the missing one, which the high SRAM reads at that same
address for the frozen slot. The later release and the read stage's
addresses therefore change no result, completion or store beat. The later
release only delays a ready by one cycle, which the bench does not time.

Coverage and mutants
====================

Coverage and mutants of the patched RTL with the twelve runs were measured
by ``signoff run signoff/dsu_sram_read.toml --only
lock,design,bench,coverage,mutants --out build/signoff/verif-1 -j 4`` on the
first patch (development run 27d), and by ``make eco-signoff-ci`` on the
final patch with the zoned cases in ``stalls`` (development run 27f, lock
compared). The figures are given in the following table with those of
release 1.1.

===========================  ===============  ======================  ======================
Figure                       Release 1.1      First patch, run 27d    Final patch, run 27f
===========================  ===============  ======================  ======================
lines covered                99.4 %           99.6 % (1,255 of        99.6 %
                                              1,260)
branches covered             98.7 %           98.9 % (536 of 542)     98.9 %
mutants caught, all          29 of 30         29 of 30                29 of 30
mutants caught, control      19 of 20         18 of 20                19 of 20
===========================  ===============  ======================  ======================

On the final patch the two survivors are the adder's, which ``make
mutant-proofs`` proves, as in release 1.1. The first patch's third
survivor held pipe A's read-stage address open during a freeze. That
register is gone from the final patch, and a pipe A that is not read again
now fails ``stalls``.

Own simulations
===============

``make eco-sims`` runs the four-state simulation, the eight-lane build and
the unit tests on the patched copy with the strict model (development run
27e). The four-state simulation passes, and so does the eight-lane build
with workload, offsets, basic and stalls. The four-state simulation also
passes on release 1.1's RTL with the strict model, because it has no freeze
and no store pause. The unit benches hold no SRAM, and the patch changes
none of their files. All twelve pass at 8, 12 and 16 lanes. The stalls and
pauses runs were also run in the four-state simulator. They pass on the
patched RTL and fail on release 1.1's.

CI
==

``make test`` runs ``make eco-signoff-ci`` after the sign-off checks of
release 1.1. It writes the patched copy and runs the ECO configuration's
lock, design, bench, coverage and mutants into ``build/signoff-ci-eco``.
It took 2 minutes 12 seconds at 4 jobs from an empty build of the copy.

Not checked
===========

The development runs of this record ran the bench on the RTL only. Sign-off's
gate-level simulation of the ECO's netlist is recorded with the ECO (run
record SRAM reads without held data). The hold-backs that
set the freeze lengths come from the RTL's timing, so a change of the
pipeline's depth shortens or removes some of the freezes without failing a
run.

.. =============================================================================
.. overflow_sign.rst  Run record: sign of an overflowed zero result
.. =============================================================================

=================================
Sign of an overflowed zero result
=================================

.. sectnum::

Rule
====

Release 1.4 changes one rule of the Manacor-DSU Interface Specification
(sections Data formats, and Condition codes and completion). A result that
overflows is stored with the sign of the true result, also when its stored
digits are all zero. -500 + -500 into a three-digit field stores 000 with the
minus code and gives condition code 3, with ``ovf_exc`` set unless
``mask_ovf`` is 1. A result that does not overflow and whose stored digits are
all zero keeps the plus code, and no condition code changes. Release 1.3
stored the plus code whenever the stored digits were all zero, which was the
sign part of the fix of design review finding R19. R19's precedence of
overflow over a zero result stands.

The frozen design's RTL and case files stay those of release 1.3. The change
to the RTL, the reference model, its tests, the case generator and the
regenerated case files is the patch ``eco/overflow_sign.patch``, which applies
with ``patch -p1`` to a copy holding ``rtl/``, ``model/`` and
``tests/cases/``. The sign-off runs below are development runs 30d to 30i.
Runs 30d and 30i are of release 1.3's files, and runs 30e to 30h of the
same worktree with the committed patch applied.

RTL change
==========

The packer forms the sign nibble of an operation from the flags of its last
word. One select in ``dsu_pack`` changes::

    -    final_sign    = final_minus & ~final_zero ? word_minus_code : word_plus_code;
    +    final_sign    = final_minus & (~final_zero | final_overflow) ? word_minus_code : word_plus_code;

The old function is the select ``final_minus & ~final_zero`` of the four-bit
choice between ``word_minus_code`` and ``word_plus_code``. Its output
``final_sign`` goes into the sign field of both ``final_queue`` entries and,
through the bypass ``head_final.sign``, into the sign nibble of the first
result word. The new select is the old one ORed with ``final_minus &
final_overflow``, so it takes one AND-OR term. ``final_minus`` and
``final_overflow`` exist in release 1.3, where they also drive ``final_cc``
and ``final_ovf_exc``.

Every operation that can overflow reaches this select with the sign of its
true result, as the following table shows, so no other RTL change is needed.
ADD and SUB add magnitudes when the signs agree (for SUB, once B's sign is
inverted), and subtract them otherwise.

=====================  =============================  ================================  ===============================
Operation              ``word_minus``                 ``final_minus``                   ``final_overflow``
=====================  =============================  ================================  ===============================
magnitudes added       sign of A                      ``word_minus``                    digits above the field, or the
                                                                                        carry out
magnitudes subtracted  sign of A                      ``word_minus`` with an            digits above the field of the
                                                      end-around carry, else inverted   sum, sum plus one or complement
MUL                    sign of A xor sign of B        ``word_minus``                    product digits above the field
                       (``mul_minus``)
SRP                    sign of A                      ``word_minus``                    digits above the field, with
                                                                                        the rounding carry in
MOVE                   sign of A                      ``word_minus``                    digits above the field
=====================  =============================  ================================  ===============================

Model and tests
===============

``write_field`` of the reference model takes the overflow flag and writes
the minus code when the true result is minus and either the stored magnitude
is not zero or the result overflowed. The second computation in the model's
tests changes in the same way. The test of R19's zero rule now expects the
minus code, and new tests cover ADD, SUB through the end-around carry and
from the complement, MUL, an SRP left shift and an SRP whose rounding carries
out of the field, and MOVE, each into packed and zoned destinations with
``mask_ovf`` clear and set and with both signs. Further tests hold a zero
without an overflow to the plus code under configured codes, an older
descriptor to its own minus code after a packet, and a data exception or
descriptor error with an overflow to an empty store stream. A last test reads
the case files and fails unless they hold each of these cases. On release
1.3's model, 15 of the 87 tests fail.

Case files
==========

The case generator appends the new cases to the end of two runs, so the
cases before them and the other eight runs keep their bytes. Their content is
given in the following table.

==============  ====================================================================
Run             Cases added
==============  ====================================================================
``exceptions``  ADD -500 + -500, SUB -500 - +500, SUB -3000 - -3000 (end-around
                carry), SUB +2000 - +3000 and ADD +2000 + -3000 (complement), MUL
                -500 x 2 and -25 x 40, SRP -1 left by 3, SRP -9995 right by 1
                rounded (carry out of the field) and MOVE -1000, each with both
                signs into three packed and three zoned digits, with ``mask_ovf``
                clear and then set (80 operations)
``exceptions``  the same ten operations into five digits, without an overflow
``exceptions``  zero results without an overflow under plus code A and minus
                code B, both masks, packed and zoned (28 operations)
``exceptions``  results of two words with zero stored digits, both signs and
                both masks: SUB with and without the end-around carry into 15
                digits, a 31-digit zoned ADD, products of 16 and 17 digits into
                15, SRP and MOVE into 30 zoned digits (32 operations)
``exceptions``  data exceptions and descriptor errors on ADD, SUB, MUL, SRP and
                MOVE that would overflow to zero digits, which store nothing
``config``      packets that change the plus and minus codes and ``mask_ovf``
                while an overflowing ADD, SUB, MUL, SRP or MOVE is in flight,
                then the same operation and a zero SUB under the new codes, with
                the A line of the ADD, MUL and MOVE held back 150 cycles
==============  ====================================================================

The packet follows the operation that it must not change, and the queue of
four takes it long before the held line returns, so it is accepted while that
operation is in flight. The patched ``basic`` and ``random`` (seed 2) runs
also change, in the seven operations of ``basic`` and the one of ``random``
that already stored an overflowed zero field of a negative result. The size
of the two runs that gained cases is given in the following table, from the
bench's summary lines at 800 MHz.

==============  =============================  =============================
Run             Release 1.3 (run 30d)          Patched (run 30e)
==============  =============================  =============================
``exceptions``  684 operations, 6,312 cycles   859 operations, 8,351 cycles
``config``      100 operations, 858 cycles     121 operations, 1,352 cycles
==============  =============================  =============================

The bench check of sign-off took 10.4 s for all twelve runs at 800 MHz
(run 30e) and 12.0 s at 900 MHz (run 30f), against 11.8 s for release 1.3's
files (run 30d) and a limit of 40 s. With coverage it took 19.7 s (run 30g).

Results
=======

The test commands were the following, each sign-off run in its own output
folder::

    python3 -m pytest -q model/test_model.py
    signoff run signoff/dsu.toml --only design,bench --out build/signoff/release13 -j 4
    signoff run signoff/dsu.toml --only design,bench --out build/signoff/patched -j 4
    signoff run signoff/dsu_900.toml --only design,bench --out build/signoff/patched900 -j 4
    signoff run signoff/dsu.toml --only design,bench,coverage --out build/signoff/patchedcov -j 4
    signoff run signoff/dsu.toml --only design,bench --out build/signoff/fault13 -j 4
    signoff run signoff/dsu.toml --only design,bench,coverage --out build/signoff/release13cov -j 4
    make sims
    make sim-lanes8 LANES8_TESTS="exceptions config"
    make test-units
    patch -p1 --dry-run < eco/overflow_sign.patch

Their results are given in the following table.

======================  ==========================================  ==========================================
Run or command          Files                                       Result
======================  ==========================================  ==========================================
model tests             patched                                     87 passed, and 15 fail on release 1.3's
                                                                    model
run 30d, 800 MHz bench  release 1.3's                               PASS, 12 of 12 runs
run 30e, 800 MHz bench  patched                                     PASS, 12 of 12 runs
run 30f, 900 MHz bench  patched                                     PASS, 12 of 12 runs at 1.112 ns
run 30g, coverage       patched                                     PASS, lines 99.598 %, branches 98.879 %
run 30h, 800 MHz bench  patched, with release 1.3's ``dsu_pack``    FAIL, 4 of 12 runs fail
run 30i, coverage       release 1.3's                               PASS, the same figures as run 30g
``make sims``           patched                                     four-state pass, eight lanes pass on
                                                                    workload, offsets, basic and stalls
eight lanes, more runs  patched                                     exceptions and config pass
``make test-units``     patched                                     12 passed, 0 failed
patch dry run           a fresh copy of the three folders           applies, and the applied copy equals
                                                                    the tested files
======================  ==========================================  ==========================================

Every run used ``-j 4``. The planted faults of the sign-off configuration
(``tests/faults``) all apply on top of the patch.

Release 1.3's packer
====================

With the patched case files and model and release 1.3's ``dsu_pack.sv`` put
back alone (run 30h), four runs fail. Each stores the plus code where the
model expects the minus code, as the first error of each run shows::

    fail run/test=basic: ERROR cycle 1361 op 155 tag 9b: store beat 1 of 2:
         data 000000000c00... expected data 000000000d00...
    fail run/test=random,seed=2: ERROR cycle 1222 op 105 tag 69: store beat 0 of 1:
         data 0000000003... expected data 000000000b...
    fail run/test=exceptions: ERROR cycle 1439 op 200 tag c8: store beat 0 of 1:
         data 000c... expected data 000d...
    fail run/test=config: ERROR cycle 887 op 100 tag 64: store beat 0 of 1:
         data ...0c00 expected data ...0d00

The failures per run are given in the following table.

==================  ========  ===========================================================
Run                 Errors    First failing operation
==================  ========  ===========================================================
``basic``           7         ADD of -(10^31 - 1) and -1 into 31 digits
``random``, seed 2  1         SRP of -4324 left by 4 into one digit under minus code B
``exceptions``      20        ADD -500 + -500 into three digits, the bench's limit
                              of 20 errors, 711 of 859 completions
``config``          10        ADD -500 + -500 with its A line held, the packet behind it
==================  ========  ===========================================================

The other eight runs pass, because they hold no overflowed zero field of a
negative result.

Coverage
========

Sign-off's coverage of the patched RTL is the same as that of release 1.3's
(run 30g against run 30i on the unpatched worktree): lines 99.598 %
(1,240 of 1,245) and branches 98.879 % (529 of 535), with the same points
uncovered. The changed select is an expression and adds no line or branch.
Both of its new terms are exercised, because the fault of run 30h fails
where ``final_overflow`` sets the minus code, and the zero results without an
overflow pass with the plus code.

Not checked
===========

The patched RTL was not synthesized here. The nets of release 1.3's routed
netlist that carry the old select, the spares that take the new term, and
the timing of the changed path are left to the ECO's layout stage. Note that
the sign is the latest input of the result write, and the new term adds
``final_overflow`` to its cone. Mutants, the gate-level bench and the
equivalence proof were not run on the patch.

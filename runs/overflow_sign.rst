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
with ``patch -p1 -F0`` (no fuzz) to a copy holding ``rtl/``, ``model/`` and
``tests/cases/``. The sign-off runs below are development runs 30d to 30l.
Runs 30d and 30i are of release 1.3's files, and runs 30e to 30h of the
first version of the patch. Runs 30j to 30l are of the present patch,
applied by ``make eco-source`` and run with the ECO's configurations.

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
the case files back, works out each operation's true result from its
operands, and fails unless the files hold each of these cases (section 7
lists what it asks for). On release 1.3's model, 15 of the 88 tests fail.

Case files
==========

The case generator appends the new cases to the end of two runs, so the
cases before them and the other eight runs keep their bytes. Their content is
given in the following table.

==============  ====================================================================
Run             Cases added
==============  ====================================================================
``exceptions``  ADD -500 + -500, SUB -500 - +500, SUB -3000 - -2000 and ADD
                -3000 + +2000 (end-around carry), SUB +2000 - +3000 and ADD
                +2000 + -3000 (complement), MUL -500 x 2 and -25 x 40, SRP -1
                left by 3, SRP -9995 right by 1 rounded (carry out of the field)
                and MOVE -1000, each with both signs into three packed and three
                zoned digits, with ``mask_ovf`` clear and then set
                (88 operations)
``exceptions``  the same eleven operations into five digits, without an overflow
``exceptions``  zero results without an overflow under plus code A and minus
                code B, both masks, packed and zoned (28 operations)
``exceptions``  results of two words with zero stored digits, both signs and
                both masks: SUB with and without the end-around carry into 15
                digits, a 31-digit zoned ADD, products of 16 and 17 digits into
                15, SRP and MOVE into 30 zoned digits (32 operations)
``exceptions``  a data exception and a descriptor error on each of ADD, SUB,
                MUL, SRP and MOVE whose operands would overflow a three-digit
                destination, which store nothing (a bad digit or zone for the
                data exceptions, a source longer than its limit for the
                descriptor errors)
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
Run             Release 1.3 (run 30d)          Patched (run 30j)
==============  =============================  =============================
``exceptions``  684 operations, 6,312 cycles   873 operations, 8,444 cycles
``config``      100 operations, 858 cycles     121 operations, 1,352 cycles
==============  =============================  =============================

The bench check of sign-off took 11.0 s for all its runs at 800 MHz
(run 30j) and 11.0 s at 900 MHz (run 30k), against 11.8 s for release 1.3's
files (run 30d) and a limit of 40 s. Runs 30e to 30h were of the first
version of the patch (section 7), whose figures were 10.4 s and 12.0 s, and
19.7 s with coverage (run 30g).

Results
=======

The present patch was tested with the following commands, each sign-off run
in its own output folder::

    make eco-source && make eco-test-model
    signoff run signoff/dsu_eco.toml --only design,bench --out build/signoff/p2 -j 4
    signoff run signoff/dsu_eco_900.toml --only design,bench --out build/signoff/p2-900 -j 4
    make eco-sims
    cp rtl/dsu_pack.sv build/eco/source/rtl/
    signoff run signoff/dsu_eco.toml --only design,bench --out build/signoff/p2-fault -j 4
    patch -p1 -F0 --dry-run < eco/overflow_sign.patch
    git apply --check eco/overflow_sign.patch

Their results are given in the following table.

======================  ==========================================  ==========================================
Run or command          Files                                       Result
======================  ==========================================  ==========================================
model tests             patched                                     88 passed, and 15 fail on release 1.3's
                                                                    model
run 30j, 800 MHz bench  patched                                     PASS, design 14 of 14, bench 15 of 15
run 30k, 900 MHz bench  patched                                     PASS, design 14 of 14, bench 15 of 15
run 30l, 800 MHz bench  patched, with release 1.3's ``dsu_pack``    FAIL, 4 of the bench's runs fail
``make eco-sims``       patched                                     four-state pass, eight lanes pass on
                                                                    workload, offsets, basic and stalls,
                                                                    freeing pass on all 13 runs
strict apply            a fresh ``git archive`` of main             both apply with no fuzz
``make cases``          patched generator                           ``freeing`` keeps main's bytes
======================  ==========================================  ==========================================

Every run used ``-j 4``. Runs 30e to 30i of the first version of the patch
also ran coverage (run 30g) and ``make test-units`` (12 passed), and were not
repeated on the present patch.

Release 1.3's packer
====================

With the patched case files and model and release 1.3's ``dsu_pack.sv`` put
back alone (run 30l), four runs fail. Each stores the plus code where the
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
                              of 20 errors, 711 of 873 completions
``config``          10        ADD -500 + -500 with its A line held, the packet behind it
==================  ========  ===========================================================

The other runs pass, because they hold no overflowed zero field of a negative
result.

Coverage
========

Sign-off's coverage of the patched RTL is the same as that of release 1.3's
(run 30g against run 30i on release 1.3's files): lines 99.598 %
(1,240 of 1,245) and branches 98.879 % (529 of 535), with the same points
uncovered. The changed select is an expression and adds no line or branch.
Both of its new terms are exercised, because the fault of run 30h fails
where ``final_overflow`` sets the minus code, and the zero results without an
overflow pass with the plus code.

Review findings H2 to H6
========================

The design review of release 1.4's sign rule found no fault in the RTL
change. Its findings H2 to H6 concern the patch, its tests and this record,
and are fixed as the following table shows.

====  ==============================================  ==============================================
Item  Failing case                                    Fix
====  ==============================================  ==============================================
H2    The patch was made before ``freeing`` joined    Regenerated against main. ``make eco-source``
      the model's tests, so ``git apply --check``     applies it with ``patch -p1 -F0``, so a patch
      and ``patch -F0`` failed on main, and plain     that needs fuzz stops the build.
      ``patch`` applied it with fuzz 1.
H3    The case-file test still passed on a            The test now works out each operation's true
      generator without the packet in flight, the     result from its operands and asks the files
      complement cases, the rounded SRP and the       for each case listed below.
      error cases.
H4    No ADD through the end-around carry             ADD -3000 + +2000 into three digits (000 with
      overflowed to zero digits.                      the minus code, condition code 3) is added
                                                      with its negation.
H5    Two descriptor errors would not have            Every descriptor error comes from a source
      overflowed (a 17-byte destination, and 32       length with a three-digit destination, and a
      destination digits), and no MOVE had an         MOVE with a bad digit and one with a bad zone
      error with an overflow.                         are added. The model test takes the same cases.
H6    Section Case files named SUB -3000 - -3000      Corrected to SUB -3000 - -2000.
      as the end-around carry case.
====  ==============================================  ==============================================

The case-file test reads ``exceptions`` and ``config`` back through the model
and fails unless they hold the following cases, counting only stored fields
whose digits are all zero:

- an overflowed ADD and SUB with the minus code, both through the end-around
  carry and from the complement, packed and zoned, under both masks
- an SRP whose unrounded result fits and whose rounded result overflows, with
  each code, packed and zoned, under both masks
- a held overflowing ADD, MUL and MOVE with the minus code, followed by a
  packet that changes the minus code
- a data exception and a descriptor error on each of ADD, SUB, MUL, SRP and
  MOVE whose operands would overflow, each with one zero-mask store beat

It also keeps the earlier checks of every operation, format and mask. An
operand with a bad digit is read with that digit as 0 and a bad sign as plus
to decide whether it would overflow. The test was seen to fail on
copies of the patched generator with cases removed, as the following table
shows. The other case-file tests pass on each copy.

===============================================  ==================================
Cases removed from the generator                 Case-file test
===============================================  ==================================
all of the five below                            fails
the packet behind the in-flight operation        fails
SUB +2000 - +3000 and ADD +2000 + -3000          fails
ADD -3000 + +2000                                fails
the data exception and descriptor error block    fails
SRP -9995 right by 1 rounded                     passes
===============================================  ==================================

The last copy passes because the files still hold rounded SRPs that carry out
of the field in every format, mask and code, from the SRP in flight in
``config``, the two-word SRP into 30 zoned digits and the earlier overflow
cases.

Not checked
===========

The patched RTL was not synthesized here. The nets of release 1.3's routed
netlist that carry the old select, the spares that take the new term, and
the timing of the changed path are left to the ECO's layout stage. Note that
the sign is the latest input of the result write, and the new term adds
``final_overflow`` to its cone. Mutants, the gate-level bench and the
equivalence proof were not run on the patch.

Coverage (runs 30g and 30i) and ``make test-units`` were run on the first
version of the patch only. Its RTL hunk is the same as the present one, but
the added cases were not measured for coverage. Removing the rounded SRP of
the zero-overflow list alone is not caught by the case-file test, for the
reason given in section Review findings H2 to H6.

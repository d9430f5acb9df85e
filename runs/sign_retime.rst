.. =============================================================================
.. sign_retime.rst  Run record: sign rule in the RTL, retimed
.. =============================================================================

===============================
Sign rule in the RTL, retimed
===============================

.. sectnum::

Cause
=====

Release 1.4 stores an overflowed result whose stored digits are all zero with
the sign of the true result, and made that change in metal. Its select
``final_minus & (~final_zero | final_overflow)`` missed setup at both grades
(run 31). The overflow term is formed from the stored digit count
(``u_seq.word_stored``), which masks the sum digits into stored and higher
digits, and the sign of the last word is bypassed into the first word's
write in the same cycle (specification, section Pipeline). Release 1.5
carries the rule in the RTL, so the select could be built afresh.

Fix
===

A result's true value is zero exactly when its stored digits are zero and it
does not overflow. Both halves can be had from flags of whole words, which do
not wait for the stored count.

* A difference is zero when every word's sum is all nines. The adder already
  registers that flag for each word (``out_nines``), and the packer already
  keeps it for the lower words (``lower_nines``). This holds with and without
  the end-around carry.
* A sum or a product is zero when every word's sum is zero and the last word
  has no carry out. The packer forms the zero flag of the whole word from the
  registered sum, and keeps it for the lower words in one new register,
  ``running_all_zero``.

The packer writes the minus code when the result is minus and ``true_zero``
is clear. ``final_zero`` and ``final_overflow`` keep driving the condition
code and the overflow exception, which reach no memory in the same cycle. An
assertion in ``dsu_pack`` holds ``true_zero`` equal to ``final_zero &
~final_overflow`` at every stored result, in every bench run and simulation.

The unused store-register flag ``u_rbuf.st_empty`` is removed. Its two
assertions now check the empty and line beats as they are loaded into the
store register, from ``pending_empty``, ``pending_last`` and
``pending_mask``. Two fault patches that named the flag in their context
(release 1.1's reads and release 1.2's freeing) were regenerated against the
new file, and release 1.2's freeing puts the flag back, since its freeing
reads it.

Runs
====

The runs are development runs 32e to 32h on the commit that carries the
change. Run 32e is ``make synth`` at the 900 MHz grade's period. Run 32f is
``signoff run signoff/dsu_900.toml --only design,bench`` on the RTL and on
three copies with a fault. Run 32g reports the worst setup slack from each
class of start point to the result SRAMs' write data in each synthesized
netlist, with OpenSTA, the layout SDC and no wires. Run 32h is the layout to
GDS at 4 threads and the timing ECO.

Synthesis gives two figures at 1.111 ns. Its estimate of the layout (wires,
clock tree and port buffers) and its slack by ideal clocks and wires by
fan-out alone, before any repair, are given in the following table. Note that
the metal-only ECO's record compared the second figure of the patch
(-121.5 ps) with the first of release 1.3 (+1 ps). The figures of like kind
are shown here.

===========================  ===============  ====================  ======  ==========
RTL                          Layout estimate  Ideal, before repair  Cells   Registers
===========================  ===============  ====================  ======  ==========
release 1.3                  +1 ps            -107.5 ps             27,439  5,705
release 1.4's patch          +3 ps            -121.5 ps             27,866  5,705
release 1.5, retimed         +1 ps            -117.2 ps             27,561  5,706
===========================  ===============  ====================  ======  ==========

The retimed RTL's estimate equals release 1.3's. The worst path by ideal
clocks is the same in all three netlists, from ``cpl_ready`` to
``u_seq.stores_done`` (a port path that the layout's port buffers repair),
and its figure moves with the netlist's structure, not with the packer.

The worst slack from each class of start point to the result SRAMs' write
data in the synthesized netlists is given in the following table. In the
retimed netlist the stored count reaches no write data pin in the same
cycle.

=============================  ===========  ===============  ===========
Start points                   Release 1.3  Release 1.4      Release 1.5
                                            patch            retimed
=============================  ===========  ===============  ===========
``u_seq.word_stored``          +271.2 ps    +228.9 ps        no path
``u_add.out_sum``              +314.3 ps    +290.8 ps        +332.5 ps
``u_add.out_carry``            +299.0 ps    +283.2 ps        +300.5 ps
``u_add.out_nines``            no path      no path          +610.8 ps
=============================  ===========  ===============  ===========

The bench runs of run 32f are given in the following table.

=======================================  ======================================================
RTL                                      Bench at 1.111 ns
=======================================  ======================================================
release 1.5                              15 of 15 items pass
fault ``release_1_3_sign``               fails ``basic``, ``random`` seed 2, ``exceptions``
                                         and ``config``, on the sign nibble of overflowed
                                         zero fields
``true_zero`` of a difference without    fails 10 of 15 bench items on the ``dsu_pack``
``word_nines``                           assertion, which is so seen to fail on a bad input
``true_zero`` of a sum without           passed every run; fails ``exceptions`` with the
``~word_carry``                          cases of design review finding J2
=======================================  ======================================================

The last mutant survived the bench of run 32f. It was first taken to
change no port, on the argument that operands of at most 31 digits leave the
top lane of their last word zero, so a carry out of that word always leaves
a digit 1 in the sum. The argument holds for packed operands only. A zoned
operand of 16 digits fills one whole word, and -5000000000000000 +
-5000000000000000 into 16 zoned digits sums to all zeros with a carry out,
which the mutant stores with the plus code (design review, finding J2). The
case files now hold such sums and an SRP that rounds 17 nines to 10^16, and
bench run ``exceptions`` fails on the mutant, on the stored data alone.

Run 32h, the layout of the retimed RTL to GDS at 4 threads with release
1.3's settings, reached +28.1 ps of setup at SS by the flow's extraction
(release 1.3's own build: +28.6 ps at 8 threads). Its worst path runs from
the packer's hold read pointer to the low result SRAM's write data, as in
release 1.3, and no path from the stored count is among the worst.

Port budgets in the timing ECO
==============================

Sign-off timed run 32h's released layout at +33.9 ps of setup at 900 MHz,
on the ``cpl_ready`` port into ``u_seq.entry_complete[4]``, where the timing
ECO had reported +39.6 ps. The port budgets count from the register nearest
the tree's mean clock arrival, and the constraints pick that register when
they are read. The ECO read them before the extraction, so it picked the
register on estimated wires and timed the ports about 3 ps better than
sign-off, and stopped repairing below the margin that it aimed at. The ECO
now reads the constraints again after the extraction. The figures of run
32h before and after the fix are given in the following table.

=====================================  ==========  ==========
Setup at SS, 900 MHz                   Before fix  After fix
=====================================  ==========  ==========
ECO's report, before its repair        +37.0 ps    +33.9 ps
ECO's report, after its repair         +39.6 ps    +39.6 ps
sign-off, released layout              +33.9 ps    +42.3 ps
=====================================  ==========  ==========

Not checked
===========

The run 32g figures come from a short OpenSTA session that is not part of
the build. No formal proof covers the equality of ``true_zero`` and the rule
on reachable states. The assertion covers it in every simulation, and the
case files of design review findings J2 and J3 exercise each term of it.

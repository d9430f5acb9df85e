.. =============================================================================
.. design_review.rst  Findings of the architecture review and their fixes
.. =============================================================================

=========================
Manacor-DSU Design Review
=========================

.. sectnum::

Review of the architecture
==========================

The architecture was reviewed once before design work, against the
requirements and the sign-off limits, by reviewers who had no part in it. They
worked concrete cases through it step by step and recomputed its budgets, and
they reported only the faults that they could show with a failing case. Every
fix below is part of the Manacor-DSU Specification and the Manacor-DSU
Interface Specification. Later work that changes the architecture is reviewed
in the same way, and its findings are added to the table of findings.

A second review of the plan worked six more cases through it. They are
findings R14 to R19, and each has a directed test or an assertion that was run
on the design.

The decision on finding R13, which moves the MUL multiplier, product and
EDIT source words into the register file, changed the architecture and was
reviewed in the same way. Its findings are F1 to F5, each with a test.

Release 1.2 changes how the SRAMs are read. Finding S1 was found after
release 1.1 in the kit's model of the memory. The change that answers it was
reviewed before it was laid out, by a reviewer with no part in it, who
worked the freeze of either stream and of both, the drain, a reset of each
domain in mid-traffic, pauses in the cycle of a descriptor's last word, and
store pauses with the result buffer being read through the specification
and the change. Its findings are S2 to S6.

Release 1.3 adds the 900 MHz grade and keeps release 1.2's change in the RTL.
Before any layout of the grade was taken as final, the RTL was reviewed again
by a reviewer with no part in it, who worked the same cases and completion
back-pressure through the specification and the RTL, with a checker of its
own bound into the design and sweeps of store-ready, completion-ready and
operand timing. Its findings are G1 to G3. G1 changed the RTL, and the
change was reviewed by a second reviewer with no part in it, whose findings
are G4 to G9.

Release 1.4 changes one rule of the Interface Specification: an overflowed
result keeps the sign of the true result, also when its stored digits are
all zero (finding H1), and is made as a metal-only ECO on release 1.3's
layout. Before the netlist was edited, the specification and the patch were
reviewed by a reviewer with no part in them, who worked each operation that
can overflow with all stored digits zero (packed and zoned), a SUB through
the end-around carry and one from the complement, MUL and SRP overflows, a
configuration packet in flight, errors together with an overflow and the
same operations without overflow, by hand, with the patched model and RTL
and with random files of its own. It found no fault in the RTL change. Its
findings are H2 to H7.

Release 1.5 puts release 1.4's rule into the RTL and retimes it. The packer
takes the sign from whole-word flags (every word's sum all nines for a
difference, every word's sum zero without a carry out for a sum), and an
assertion holds them equal to the stored-digit flags and the overflow. The
store register's flag ``st_empty`` is removed and its assertions move to the
load. Before the layout, the specification and the RTL change were reviewed
by a reviewer with no part in it, who worked an overflow to zero digits in
each operation that can overflow, packed and zoned, a two-word SUB at the
8-cycle latency, a store pause and a stream freeze in the cycle of the final
flags, a configuration packet in flight and a reset in mid-result through
them, cycle by cycle where the bypass of the final flags is concerned. The
cases ran on the bench with directed case files and with mutants of the new
logic, and a monitor bound into the bench for the review only counted the
packer's events. Its findings are J1 to J10. J1 is a fault of the new
assertion, J2 to J5 are gaps in the tests and documents, and J6 to J10 are
cases that were worked without a fault. All are fixed.

Release 1.6 passes the clock of every SRAM port through a clock gate and
stops the sequencer, the packer, the drain, the operand select, the adder
and the stream line counters while no operation is in flight (Manacor-DSU
Specification, sections SRAM clocks and Idle unit). Before the layout, the
specification and the RTL change were reviewed by a reviewer with no part in
it, who worked an SRAM access in the first cycle after idle, the reads again
of a freeze and of a waiting drain with gated read clocks, a write and a
read of one line in consecutive cycles after a wake, a configuration packet
while idle, a reset in mid-traffic with gates closed, scan shift and
capture through the new gates and hold at the SRAM clock pins with a gate in
their path. The cases ran in a review testbench (``make review-sims``),
which adds what the locked bench cannot express: idle gaps counted from the
last completion, lines returned before or after their descriptor, store and
completion pauses and resets at a given cycle. Each run goes on release
1.5's RTL and on the changed RTL, and every port is compared in every cycle,
while a monitor on the changed RTL counts the gate events reached. Seven
mutants of the gate enables ran through it and through ``make port-compare``,
and the changed RTL was laid out and timed (development run 34k1). Its
findings are K1 to K9. K1 is a fault of the layout step that takes the
stream SRAM clocks ahead, K2 is a hazard of release 1.5 that the change
keeps, K3 is a gap in the new assertions, and K4 to K9 are cases that were
worked without a fault. K2 and K3 were fixed before release 1.6's layout,
and K1 in part, since one stream SRAM gained only half of its lead. Release
1.10 fixes K1 with the split SRAM clock taps in every layout.

Release 1.7 adds the compact derivative, a second layout of release 1.6's
netlist in four fifths of the die (Manacor-DSU Specification, section Compact
derivative). Its floorplan plan was reviewed before its layout by a reviewer
with no part in it, who worked through the outline and utilization from
release 1.6's routed area, the pin counts against the tracks of each edge and
the fitted pin plan, the macro places with their halos and the channels for
the SRAM pins, the register file's fence against its cells, the straps over
every SRAM and the chip feed, the spare lattice's reach, each SRAM's clock
lead and the keep-out's corner. The figures were computed again from the
kit's views and the derivative's settings, and the logs, reports and placed
layout of development run c1a were read where they show a case. Its findings
are L1 to L12. L1 to L4 are faults of the plan, which were fixed before the
derivative's released layout, and L5 to L12 are cases that were worked
without a fault. The fix that L1 proposed missed the lead in development
run c4, and another took its place.

Release 1.8 adds the 1 GHz grade, a third layout of release 1.6's RTL
synthesized at 1.0 ns in release 1.6's place in the chip (Manacor-DSU
Specification, section 1 GHz grade). Its plan was reviewed before its
released layout by a reviewer with no part in it, who worked through every
path class of release 1.6's routed layout at 1.0 ns against what the plan
claims to win back, the same layout with every cell SLVT and with the
failing paths swapped to SLVT, the 1.0 ns synthesis with ideal clocks, the
Liberty delays and leakage of the three flavors, the SLVT count, hold at FF
with faster cells, the port paths and their reference register, the scan
enable's layout budget, the split SRAM clock taps with their new fallback,
the MAC loop and the power and drop estimates. The figures were computed
again from release 1.6's layout, sign-off's extraction of it, the 1.0 ns
synthesis and the kit's views. The grade's own layout runs were not read.
Its findings are M1 to M13. M1 to M4 are faults of the plan. M2 and M4 were
fixed in the plan. M1 and M3 are kept as planned and are closed by the
released layout's sign-off figures, and the run record lists what they
leave open. M5 to M13 are cases that were worked without a fault.

Release 1.9 adds manufacturing test: stuck-at patterns for each layout from
the project's own pattern generator (Manacor-DSU Specification, section
Manufacturing test). The plan was reviewed before any coverage was claimed,
by a reviewer with no part in it, who worked the fault count and collapsing
on real cells of release 1.6's routed netlist (an inverter, an AO32x1 with
two inputs on one net, a scan flip-flop, a clock gate, a tie cell and a full
adder), the coverage arithmetic and the classes, the proof behind each
undetectable class, capture through the gated clocks against the clock
gate's Liberty, the SRAM shadow from the RTL and the netlist, and the STIL
conventions. Its findings are T1 to T12. T1 and T2 are faults of the plan,
and the others gaps in it. Each was fixed in the plan before the released
patterns, and T2 by a stronger fix than the one proposed.

Findings
========

The findings are listed in the following table. The bench runs named in the
last column are runs of the self-checking testbench (``+test=NAME``, with
``+seed=N`` for the random runs). All ten bench runs passed on release 1.1's
RTL at 16 lanes in the bench check of sign-off, and the twelve of release
1.2 (the ten with ``stalls`` and ``pauses`` with seed 3) on its patched RTL
with the strict SRAM model. The twelve runs of release 1.3, whose ``pauses``
run starts with store pauses at a full result buffer, pass on its RTL at
both grades' periods, and so do those of release 1.5 with the case files
of J2, J3 and J9. A finding is closed when its covering
test or run passes. R10 and R11 rest on layout runs, which the full sign-off
run confirms. R13 was found in the RTL after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - ADD n-1 writes field X, and ADD n reads X as operand A. The LSU
       returns X only after the store of n-1. The words of n-1 are in
       alignment stages 1 and 2 when a line of n is found missing, so a freeze
       of the whole pipe keeps n-1 from storing, and X never arrives.
     - Serious
     - An operation starts its reads when all of its lines are present. It
       starts earlier (cut-through) only when no older operation is in the
       alignment pipes. A freeze then holds only the operation that starves,
       and the units after the pipes run on. The store-to-load rule is part of
       the LSU contract.
     - Bench run ``order``, with an LSU model that returns an overlapping load
       only after the older store is accepted. Bench run ``random`` (seeds 1
       and 2) with paused returns. All pass.
   * - R2
     - A MUL of 17 digits, over its limit, has 2 A lines and 1 B line
       returned. It completes with an error and reads nothing. The next ADD
       then takes the lines of the MUL as its own and gives a wrong sum, or
       the buffer never moves past them and the pause holds forever.
     - Serious
     - Each descriptor's lines are counted per stream at acceptance, by the
       line count of the LSU contract. An unused stream, a zero length and a
       configuration packet take none. A descriptor that completes with an
       error waits until all its lines have arrived and releases them unread.
     - Bench run ``exceptions``, with an over-length MUL followed by an ADD,
       and the same with a zero-length operand. Passes.
   * - R3
     - With ``st_ready`` held low and the operands delivered, eight EDITs of
       256-byte patterns at destination offset 8 need 8 x 17 = 136 result
       lines against 128. The eighth overwrites unstored lines of the first.
     - Serious
     - Before its first read, an operation reserves its result lines (at most
       17) and its completion entry. The drain frees lines as store beats are
       accepted.
     - Bench run ``long``, with ten such EDITs and ``st_ready`` low for 1,000
       cycles, then the same with ``cpl_ready`` low. Every beat and completion
       is checked. Passes.
   * - R4
     - ``rst_n`` falls in cycle t. A registered reset reaches the ready and
       valid flip-flops one edge late, so beats transfer at edge t+2 and are
       lost. After the reset the LSU returns the remaining lines of old
       descriptors, which the first new ADD takes as its own.
     - Serious
     - The ready and valid flip-flops take ``rst_n`` straight from the port.
       The channel partners are reset with the unit and drop every outstanding
       descriptor and return.
     - Bench run ``reset``, with a one-cycle reset while every channel is
       busy, then a descriptor in the first cycle after the reset sequence.
       Passes.
   * - R5
     - An ADD is frozen on a missing B line, and ``rst_n`` is low for one
       cycle. The clock gates of the frozen stages pass no edge, so those
       stages keep valid words while the rest resets. They later emit a store
       beat that belongs to no descriptor. At power-up the same reset leaves
       them unknown.
     - Moderate
     - The internal reset is ORed into the enable of every clock gate and lasts
       at least two cycles.
     - The project's own four-state simulation with a one-cycle reset, which
       exists and passes. Bench run ``reset``, with the reset applied during a
       freeze, which passes.
   * - R6
     - Operand A is at byte offset 5. Its least significant word and the sign
       lie in bytes 12 to 20, across lines 0 and 1. With one read a cycle, the
       write of that word slips to cycle 8 and the next to cycle 9. For SUB the
       sign of the word also depends on the next word's carry in the cycle in
       which it is formatted.
     - Serious
     - Each SRAM of a pair has its own read address, so any nine-byte window
       is one read. Both candidates are formatted in stage 5, and the
       selection, complement and sign follow in stage 6.
     - Bench run ``offsets``, with ADD and SUB at every offset from 0 to 15
       and the eight-cycle assertion of the RTL. Passes, with a measured
       latency of eight cycles.
   * - R7
     - At ``LANES`` = 8 a 31-digit SUB is four words. The end-around carry
       exists only in cycle 8, the first word is written in cycle 9, and the
       two-word hold must keep three words with no path to stall.
     - Serious
     - 16 lanes is the design point. The RTL stays correct for every even
       ``LANES`` from 8 to 16, with the hold sized ceil(32 / ``LANES``) words.
       A smaller value is used only if the add latency is shown again for it.
       A cell count far from 48,000 at 16 lanes corrects the planned size
       instead. Synthesis gave 25,973 cells at 16 lanes, so the
       planned size is now about 26,000 cells.
     - The project's own simulation at ``LANES`` = 8, with back-to-back SUBs
       and an assertion that the hold never overflows, which exists and
       passes. It measures an add latency of 12 cycles and a rate of 0.5
       words a cycle, so 16 lanes stays.
   * - R8
     - +5 - +5 gives all nines with no end-around carry, and the result was
       written as minus zero with condition code 1. +10000000000000005 - +3
       took the sum plus one in both words and gave 20000000000000002.
     - Serious
     - Word k takes its sum plus one only when the end-around carry is 1 and
       the sum of every lower word is all nines. A zero result is written with
       the plus code and gives condition code 0.
     - Bench run ``basic``, with equal magnitudes and a carry out of the least
       significant word only. Bench run ``random`` (seeds 1 and 2) against the
       reference model. All pass.
   * - R9
     - 31-digit MOVEs into alternating 16-byte and 8-byte destinations give
       three result words in four cycles. A figure that counts result words
       reads 0.75 with a perfect pipe.
     - Moderate
     - Both throughput figures count two words for every 31-digit operation
       (those of its longest source operand), whatever the destination length.
     - Bench run ``workload``, with destinations of both lengths in its MOVE
       burst. Passes, with a move figure of 1.000.
   * - R10
     - All 210 pins of ``fakeregfile_128x64`` lie on one 33.6 um edge on M4,
       and about 80 driven inputs each want up to five hold buffers. With the
       two SRAMs of a pair side by side, one of them faces the core edge or
       the blocked back of its partner.
     - Moderate
     - Each A and B pair is split around its line logic. The low SRAM is
       mirrored with its pins east, the high SRAM has its pins west, and every
       pin edge faces rows at least 5 um wide. The planned 50 ps clock lead
       of the SRAMs was not built by hand. The clock tree puts the A and B
       SRAM clocks 20 to 40 ps ahead of their drivers at FF, and the result
       pair level with them.
     - The layout run through global route and hold repair at FF (the
       run record on global route and hold) found every SRAM pin reached and
       26 hold buffers at the memory inputs. The routed layout has no router
       violation, and sign-off's routing, DRC and hold checks pass on it.
       Closed.
   * - R11
     - An outline sized for 50% at first placement reaches about 52 to 59%
       once hold buffers (about 4,600 cells), the clock tree and the taps are
       added, and the utilization of the routed design counts them all.
     - Moderate
     - Utilization is judged on the routed design at 50% within two points.
       The frozen outline is sized from the routed area of the first full
       pass, and the first floorplans use a core of about 160 x 100 um.
     - The outline run record compares placed and routed utilization. On
       the frozen core of 141.48 x 89.1 um the design was 48.4% placed and
       50.4% routed at RTL freeze, and is 49.7% placed and 51.5% routed
       with the fixes of R14 and R15, within the window. Closed.
   * - R12
     - The sign-off setting ``cells`` is 96,000 against about 48,000 planned,
       which reads as a relaxed target.
     - Minor
     - No change to the setting. It is the basis of the size check, which
       fails a netlist above 1.5 times it, and it stays the ceiling. The first
       synthesis gave 25,973 cells at 16 lanes, so the planned size is
       corrected from 48,000 to about 26,000.
     - The first synthesis at 8, 12 and 16 lanes, recorded in the
       specification's section Size. The run records report later counts
       against 26,000.
   * - R13
     - Found in the RTL after the review. The register file keeps the 16
       entries of the requirements, but the multiply schedule writes only
       entries 1 to 9 with the multiples, because add operands bypass the
       file and the product words go to the packer directly. Entries 10 to
       15 are read only for an invalid multiplier digit, whose MUL completes
       with a data exception, so 384 flip-flops and their gates serve no
       result. Two sign-off mutants in those entries survive for that reason.
     - Moderate
     - The register file now holds the aligned multiplier words and the
       product words of a MUL and the aligned source words of an EDIT in
       entries 10 to 15, one word an entry, and the zero multiple in entry 0
       (Manacor-DSU Specification, section Register file). ADD, SUB, CMP, SRP
       and MOVE keep bypassing the file for the eight-cycle add latency. At
       16 lanes entries 13 to 15 have no use and stay unused. MUL takes 36
       cycles in place of 34. The review of this change gave F1 to F5.
     - The register file's unit test, every port to every entry. Bench runs
       ``basic``, ``exceptions``, ``reset`` and ``random`` with MUL and EDIT
       cases. The two sign-off mutants in entries 10 and 11 that survived
       before are now caught.

   * - R14
     - MUL X, over its limit, completes with a descriptor error and sends no
       store beat. ADD Y follows with destination Q. The store channel has no
       tag, so the LSU pairs beats with descriptors by order and ``st_last``,
       and writes Y's result to X's destination. If Y instead reads X's
       destination, the LSU waits for X's last store beat, which never comes.
     - Serious
     - Every descriptor whose code has a destination ends its store stream
       with a ``st_last`` beat. One that stores nothing sends a single beat
       with a zero byte mask, and its completion follows that beat.
     - Bench run ``exceptions``, with that MUL followed by an ADD, every
       destination code failing ahead of a storing one, and loads that wait
       for a zero-mask beat. Every bench run checks, from the descriptors
       alone, one stream for each destination code and none for the others.
       All pass.
   * - R15
     - A 31-digit zoned SUB with operands and destination at byte offset 4
       spans five 8-byte SRAM words, three of them in the low SRAM. It needs
       three reads and three writes, and with the packed stage map its last
       write comes in cycle 10, over the eight-cycle add latency. The RTL,
       which read a zoned word in two halves, took up to 12 cycles, the most
       for a short zoned A into a zoned destination of over 16 digits.
     - Serious
     - A zoned operand is read in aligned 16-byte regions through a region
       register, and its words are unpacked as they are formed. In ADD, SUB,
       CMP and MOVE with a zoned field they go from the rotate register
       straight to the adder. The packer writes zoned results as aligned
       regions with a carry. The last write comes in cycle 8 (specification,
       section Zoned operands).
     - The RTL's latency assertion, which now covers zoned and mixed
       operations, in every bench run. Bench runs ``basic`` and ``offsets``
       hold zoned fields at every offset, every mix of formats, and short
       zoned sources into long zoned destinations. All pass, with a worst
       latency of 8 cycles.
   * - R16
     - An in-place ADD finds an invalid digit in A. The plan says only that
       the completion reports it, so the packer could store a meaningless sum
       over A, and a 256-byte EDIT could store early lines before a late
       invalid digit is found.
     - Moderate
     - The Interface Specification states for each exception, masked and
       unmasked, what is stored. A data exception or a descriptor error stores
       nothing, a masked zone check reads the digits from the low nibbles, and
       an overflow stores the low digits. The drain starts an operation's
       beats only after the operation is done and checked.
     - Bench run ``exceptions``, with in-place ADD and SUB on an invalid
       digit, zone checks masked and unmasked, a 256-byte EDIT with an invalid
       source nibble, and overflows masked and unmasked. The model's tests
       hold each outcome to typed values. All pass.
   * - R17
     - An EDIT with a 256-byte pattern at 1000 hex and its destination at
       1010 hex starts by cut-through, and line 1 of the pattern is late. If
       the drain stored the first result line at 1010 before line 1 was
       loaded, the LSU would return result bytes as pattern.
     - Serious
     - None needed in the design. The drain starts an operation's beats only
       after its last pattern group has been written, which is after its
       last operand line was accepted. The rule is now stated in the
       Interface Specification.
     - Bench run ``long``, with that EDIT and pattern line 1 held back 600
       cycles. Every bench run checks that no store beat of a descriptor
       leaves before all of its operand lines were accepted. All pass.
   * - R18
     - An EDIT with an 8-byte source (15 digits) and a pattern of 20
       selectors. With a digit queue fed by cut-through, the sixteenth
       selector would wait for a digit that never comes, and in-order
       completion would block every later descriptor.
     - Serious
     - None needed in the design. The edit unit holds the whole source
       before it edits, and a selector after the last digit takes 0, as the
       Interface Specification defines. The specification now states that
       the operation completes.
     - Bench run ``basic``, with that EDIT and with a one-byte source under
       a long pattern, and the model's tests with typed results. All pass.
   * - R19
     - -500 + -500 into a three-digit destination with the overflow masked
       stores 000. One rule gives condition code 3 for the overflow, and the
       zero rule gives condition code 0 and the plus code, which hides the
       overflow.
     - Moderate
     - Overflow takes precedence over a zero result, and the condition code
       is 3, with ``ovf_exc`` set unless the overflow is masked. Releases 1.1
       to 1.3 stored the digits 000 with the plus code. From release 1.4
       they keep the sign of the true result (finding H1).
     - Bench run ``exceptions`` and the model's tests, with both signs, ADD
       and SUB, and the mask set and clear. All pass.
   * - F1
     - An ADD leaves its last aligned A word (...0123) in the alignment
       pipe's output registers, and a reset of one cycle opens every entry's
       clock gate, so entry 0 would load that word. A later MUL 7 x 105 would
       index entry 0 for its multiplier digit 0 and store 1965.
     - Serious
     - No entry's contents are assumed from reset or from an earlier
       operation. Every MUL writes entry 0 with zero before it reads it, and
       an invalid multiplier digit also reads the zero multiple.
     - Bench run ``reset``, with MUL 7 x 105 as the first transfer after a
       one-cycle reset in the middle of an ADD, at nine different stages, and
       MULs with zero digits in several positions. The four-state simulation
       with that MUL after the power-up reset and after a reset on an idle
       unit. An RTL assertion, in every simulation, that each entry that a MUL
       or EDIT reads was written by the same operation. All pass. Note that
       port 0's write data is zero during reset, so without the zero write
       the ports would still see 735; only the assertion sees its absence.
   * - F2
     - EDIT 1 has a 16-byte source, written to two entries. EDIT 2 has the
       3-byte source 00000C and writes only the first, so its zero test sees
       the upper digits of EDIT 1 and gives condition code 2 in place of 0.
     - Serious
     - Every MUL and EDIT reads all of its multiplier or source words,
       whatever its operand's length, and the alignment pipes give zero words
       past the operand's digits, so every entry that is read was written by
       the same operation.
     - Bench run ``basic``, with that EDIT pair and short MULs before and
       after 15 x 15 MULs, bench run ``exceptions`` with ``00000C`` after a
       faulted EDIT, and the RTL assertion above. All pass.
   * - F3
     - At 8 lanes the 15-digit multiplier arrives as two words, and writing
       the second into the multiplier's entry replaces the first, so the
       product is wrong. At 12 lanes a word would straddle two entries.
     - Moderate
     - Each aligned word takes an entry of its own at every lane count
       (specification, section Register file, entry map for 8, 12 and 16
       lanes).
     - The eight-lane simulation (runs ``workload``, ``offsets`` and
       ``basic``) passes, with a MUL of 45 cycles. The unit tests run at 8, 12
       and 16 lanes. All pass.
   * - F4
     - The schedule writes some entries through one write port only, so a
       mutant in the other port's path to such an entry changes nothing at
       the macro's ports and survives every bench run.
     - Moderate
     - The claim that the bench catches a mutant in any entry is withdrawn,
       and the design is not changed for such mutants. At 16 lanes the
       ports' paths that no MUL or EDIT uses are port 0's to entries 0, 1, 3,
       5, 6 and 13 to 15, and port 1's to entries 2, 4, 7 to 10, 12 and
       13 to 15. A sign-off mutant there is listed in the specification's
       section Mutants that survive with that reason.
     - The register file's unit test, which writes every entry through each
       write port and reads it through each read port, with a double write
       and reset through the gates, at 8, 12 and 16 lanes. It catches both
       former survivors. It passes.
   * - F5
     - A second MUL issued early would have its multiplier in a spare entry
       but no place for its multiplicand, and its 1x write and build would
       take the adder and the write ports from the first MUL.
     - Moderate
     - A MUL or EDIT starts only on an idle unit, as built. The unused
       entries stay unused.
     - Bench runs ``basic`` and ``random``, with three runs of five MULs
       issued without a gap, checked against the model. The workload run
       measures the MUL on an idle unit at 36 cycles, which the review
       estimated at about 36. All pass.

   * - S1
     - The freeze and the drain hold a read word by holding the SRAM's read
       enable low, and rely on its read data staying unchanged. The kit's
       behavioural model of the memory sets the data unknown at such an edge.
       Under a bench model that does so, release 1.1 fails runs ``random``
       (seeds 1 and 2) and ``long``: the drain loads a store beat from a line
       read while the store channel paused, and pipe B's read stage leaves a
       freeze with an invalid word.
     - Serious
     - Every held word is read again in each cycle that it is held, from a
       copy of the last cycle's SRAM addresses (specification, section SRAM
       reads), by an ECO on release 1.1's routed layout.
     - The bench's strict SRAM model from release 1.2 on. Every bench run
       passes on the patched RTL in both simulators, and sign-off's fault
       ``release_1_1_reads`` sees release 1.1's read logic fail the bench.
   * - S2
     - The first form of the change took 50 flip-flops, and the chosen one
       still takes 35 with 35 selects. The spare cells hold 6 flip-flops and
       6 AO32 selects in each group, and the stream SRAMs' addresses alone
       need 14 registers each beside their SRAMs. The specification did not
       say which kind of ECO this is.
     - Moderate
     - The ECO adds cells to the routed layout, with every cell of release
       1.1 left in place, and leaves the spares for later metal-only fixes.
       Its sign-off configuration holds the placement, pins and outline
       frozen, and counts the cells added and removed against goals set
       before the run.
     - Sign-off's frozen and goals checks of the ECO's layout, and the
       floorplan check's spare groups.
   * - S3
     - No bench run froze with a word of pipe A in the read stage, so a
       change that drops pipe A's reads again passed every run. Such a freeze
       comes with a zoned A operand beside a packed B operand whose last line
       is late: the first slot reads A alone, and the next waits for B.
     - Moderate
     - Bench run ``stalls`` gained that case at eight freeze lengths and
       three offsets, and its mirror with a zoned B.
     - ``stalls`` fails on copies without pipe A's or pipe B's address
       select and without pipe A's read enable, and passes on the fix.
   * - S4
     - The first form released a stream's lines only when the last slot left
       the read stage, to protect lines read again. A freeze never begins
       while that slot is in the read stage, because the next slot belongs
       to an operation whose lines are all present, or reads nothing. The
       later release protected nothing and made a ready rise a cycle later.
     - Minor
     - The release stays where release 1.1 had it, and the ports behave as in
       release 1.1. The specification gives the reason.
     - Bench runs ``stalls`` (freezes with the other buffer full) and
       ``pauses`` with seed 3 pass.
   * - S5
     - The specification called the bench's SRAM model strict while release
       1.1's configuration keeps the model that holds its data, and the
       integration notes and README still said that the freeze and the drain
       rely on held data.
     - Minor
     - The strict model is tied to the ECO's patched copy, and the
       integration notes' known limits and the README describe release 1.2.
     - Reading of the specification, integration notes and README.
   * - S6
     - ``st_ready`` now steers the result SRAMs' read addresses and enables,
       so its path ends at SRAM input pins with their setup and clock lead,
       which the timing budgets did not list.
     - Minor
     - The budget of that path, 610 ps, is added to the specification's
       timing budgets.
     - Sign-off's setup timing of the ECO's layout at SS.
   * - G1
     - A two-line result is followed in drain order by a data exception
       that reserved two lines, with the result buffer full and the store
       channel paused right after the first result's last line was read.
       Release 1.2 freed the exception's lines by count in the cycle after
       its job was taken, while that last line still waited for the store
       register and was read again in every cycle. A new operation reserved
       the waiting line and the packer overwrote it, so the store beat left
       with the new data. The bench as locked fails on a case of hold and
       pause records alone. Release 1.1 did not fail, because its waiting
       word stayed at the SRAM's output.
     - Serious
     - Each beat carries the number of lines that its acceptance frees, one
       for a line beat and the job's lines for an empty beat, through the
       drain's pending and store registers, and the sequencer adds it when
       the beat is accepted (specification, section SRAM reads). 10
       flip-flops.
     - The ``pauses`` run, whose first part fills the result buffer under
       store pauses with an exception after a two-line result. Sign-off's
       fault ``release_1_2_freeing`` sees release 1.2's freeing fail it, on
       the collision assertion of G5 when the waiting line is overwritten.
       Without that assertion the run fails on the wrong store beat.
   * - G2
     - The packer writes both result SRAMs with one enable. The memory whose
       mask is zero was written, with no bit enabled, at the line that the
       drain read at the same edge, in 9 of the 12 runs. The design then
       rests on a same-address read and write returning the old word, which
       the kit's views do not state. The stream SRAMs see such collisions
       too, where the read word is not used.
     - Minor
     - Each result SRAM's write enable is the packer's enable and the OR of
       that memory's mask. The specification states the assumption for the
       stream SRAMs' unused reads.
     - The assertion of G5.
   * - G3
     - The specification gave the budgets of the 1.25 ns grade only. At
       1.111 ns the descriptor and completion inputs keep 396 ps and
       ``st_ready`` to the drain's SRAM inputs 471 ps.
     - Minor
     - The specification's timing budgets give both grades.
     - Reading of the specification. Sign-off's timing of both grades.
   * - G4
     - The gated write enable of G2 waits for the packer's whole mask and an
       OR tree, 17 cells in place of 6. Placed at SS and 1.111 ns its slack
       fell from 628 ps to 66 ps.
     - Moderate
     - None to the RTL. The enables are a path class of their own in the
       path-class report, and the class keeps its margin after routing.
     - Path classes of the routed layout (run records, 900 MHz grade) and
       sign-off's setup timing at both grades.
   * - G5
     - No bench run failed without the gating of G2, because the bench's
       model returns the old word at a collision.
     - Minor
     - An assertion in the result buffer: no SRAM of the pair is written,
       with its enable, at the address that it reads at the same edge.
     - Sign-off's fault ``write_enable_shared`` (release 1.2's shared
       enable) fails 9 of the 12 runs on the assertion.
   * - G6
     - Only the ``pauses`` run catches release 1.2's freeing, since the early
       free corrupts data only at a full buffer. A checker of the freed
       pointer against each accepted beat's line fired in five runs.
     - Minor
     - None in the RTL. From release 1.4 a project simulation checks the
       freed pointer against every accepted beat, reading the sequencer and
       the drain by hierarchical reference.
     - ``make sim-freeing`` (in ``make sims``) over the twelve case files
       and ``freeing``. Release 1.2's freeing fails 6 of its 13 runs
       (run record "Simulations of the result line freeing").
   * - G7
     - ``st_ready`` reaches the sequencer's free count through one gate more
       than before. Placed at 1.111 ns the path lost 41 ps.
     - Minor
     - None. The class keeps its margin at both grades.
     - Path classes of the routed layout and sign-off's setup timing.
   * - G8
     - The documents gave no finding for G1 and G2, no rule for an empty
       job's lines and no new content of the ``pauses`` run.
     - Minor
     - The specification, the design review and the README describe the
       change.
     - Reading of the documents.
   * - G9
     - No bench run paused the store channel in the cycle of an empty beat,
       reset the unit while an empty beat was held, or accepted more than
       one empty beat of 17 lines.
     - Minor
     - The ``pauses`` run's full-buffer part pauses two of its empty beats.
       The reset and the 17-line cases ran only in the reviewer's directed
       runs, which passed.
     - ``pauses``, and from release 1.4 the case file ``freeing`` of
       ``make sim-freeing``: a store pause as an empty beat is issued,
       resets with an empty beat held or pending and a descriptor in the
       first cycle after, and 17-line empty beats one after another. Its
       faults ``reset_pending_empty`` and ``empty_lines_4bit`` fail it.
   * - H1
     - Under R19's fix, -500 + -500 into three digits with the overflow
       masked stores 000 with the plus code. Once the condition code is
       overwritten, the stored field is all that software keeps, and it
       hides that the true result was -1000.
     - Moderate
     - Release 1.4 stores an overflowed result with the sign of the true
       result, also when every stored digit is zero, for ADD, SUB, MUL, SRP
       and MOVE. A zero without overflow keeps the plus code. The packer
       takes the minus code when the result is minus and either not zero or
       overflowed. It is a metal-only ECO on release 1.3's layout with two
       spare cells, and its RTL and case files are the patch
       ``eco/overflow_sign.patch``.
     - Patched bench runs ``exceptions`` and ``config`` with every case of
       the review, ``basic``, ``random`` seed 2 and the model's tests. All
       pass at both grades, and fault ``release_1_3_sign`` (release 1.3's
       packer in the patched copy) fails four runs. The ECO's netlist is
       proved equal to the patched RTL.
   * - H2
     - The patch was made before the freeing simulation's change of the
       model's tests and applied to main only with fuzz.
     - Minor
     - The patch is made against main, and make applies it with no fuzz.
     - ``make eco-source`` at every landing.
   * - H3
     - The model's test of the case files passed on a generator from which
       the packet in flight, the SRP carry-out, the complement cases and
       the errors with an overflow had been removed.
     - Minor
     - The test asserts on the case files' content for each of those cases.
     - The test, seen failing on that generator (run record "Sign of an
       overflowed zero result").
   * - H4
     - No case file held an ADD of unlike signs through the end-around carry
       that overflows to zero digits (-3000 + +2000 into three digits, 000
       with the minus code).
     - Minor
     - The case is added. The SUB case covered the same logic.
     - Bench run ``exceptions``.
   * - H5
     - Two of three descriptor errors meant to come with an overflow did not
       overflow, and no MOVE had an error together with an overflow.
     - Minor
     - The errors now come with a three-digit destination, and a MOVE with
       an invalid digit and an overflow is added. Nothing is stored.
     - Bench run ``exceptions``, the model's tests.
   * - H6
     - The run record named a SUB -3000 - -3000 where the case is
       -3000 - -2000.
     - Minor
     - The record is corrected.
     - Reading of the record.
   * - H7
     - Finding R19 still stated the plus code for 000.
     - Minor
     - R19 now states both releases' rules.
     - Reading of this table.
   * - J1
     - SUB of A = ``08AC`` (digits 0, 8 and the invalid digit A) and
       B = ``090C`` into two bytes. The digit sums 19, 8 plus the carry and 9
       leave a sum of all nines without a carry out, so the stored-digit rule
       gives a zero result, while the adder's all-nines flag, formed from the
       digit sums, is 0. The new assertion of the packer stops the simulation,
       although the operation completes with a data exception and stores
       nothing. Five such cases (an invalid digit in A or B, an ADD of unlike
       signs, zoned operands and a two-word SUB) each fire it.
     - Minor
     - The assertion does not apply to a word with a data exception (the
       term ``!word_error`` in its antecedent). The stored result and the
       completion are right without it, so the sign select needs no change.
     - The five cases and two valid controls are in bench run
       ``exceptions``, which fails on the assertion without the term and
       passes with it.
   * - J2
     - The mutant of the zero true result without its carry term
       (``lower_zero & word_all_zero``) passed all twelve bench runs,
       assertion included. No case carried out of the most significant word
       with every word zero. With it, -5000000000000000 + -5000000000000000
       in 16 zoned digits stores zeros with the plus code.
     - Minor
     - Cases are added for both signs, packed and zoned destinations and
       both masks: 16-digit zoned ADD and SUB that sum to 10^16, and an SRP
       that rounds 17 nines to 10^16. The case-file test requires them.
     - Bench run ``exceptions`` fails on the mutant, on the data with the
       assertion removed. The case-file test fails on the earlier file.
   * - J3
     - The mutant that keeps only the last lower word's zero flag
       (``running_all_zero <= word_all_zero``) failed only on the assertion,
       in runs ``random`` seed 2 and ``pauses`` seed 3 with plus results. No
       minus case had three or more words with the overflow below two zero
       upper words. With it, SRP of -5 in 31 digits by +3 into three digits
       stores 000 with the plus code.
     - Minor
     - SRP cases of -5 in 31 digits shifted by 3 and by 31 (three and four
       words) are added with the cases of J2, and the case-file test
       requires them.
     - Bench run ``exceptions`` fails on the mutant, on the data with the
       assertion removed.
   * - J4
     - The eight-lane runs of ``make sims`` held no overflow of the sign rule,
       although at eight lanes most results have two to four words.
     - Minor
     - ``make sims`` also runs ``exceptions`` and ``config`` at eight lanes.
       Both pass, and the mutants of J2 and J3 fail ``exceptions`` there.
     - ``make sims``.
   * - J5
     - The specification (section Size) and the README's list of open items
       still describe ``u_rbuf.st_empty`` as present and open.
     - Minor
     - The specification's section Size and the README say that release
       1.5 removes it.
     - Reading of the documents.
   * - J6
     - Worked without a fault: a two-word SUB at the 8-cycle latency,
       -30000000000000000 - -20000000000000000 into 15 digits (end-around
       carry, stored zeros, minus) and +20000000000000000 -
       +30000000000000000 (complement). Word 0 forms its flags in cycle 5
       and writes the running flags. Word 1 forms the final flags in cycle
       6 from registers only (the running flags, the adder's all-nines flag
       and carry, the configured codes), and the sign reaches word 0's
       write through the bypass in the same cycle. Word 0 is written at the
       start of cycle 7 and word 1 at the start of cycle 8. The stored count
       is no longer on that path.
     - None
     - No fault.
     - The RTL's latency assertion in every bench run. Bench run
       ``exceptions`` (two-word cases of both paths, each sign and mask).
   * - J7
     - Worked without a fault: a store pause or a freeze in the cycle of the
       final flags. The packer never waits for the store channel. A freeze
       holds only a cut-through operation, which starts once the shift
       stages are empty, when the last word of every older operation is
       already in the packer's flag stage, and the freeze flop is set a
       cycle later at the earliest. The words of one operation are never
       split by a freeze, since its first word read needs its last line and
       lines arrive in order. The review's monitor saw no freeze in a final
       flag cycle over the twelve runs and 30 directed variants.
     - None
     - No fault.
     - Bench run ``exceptions``, whose store channel is held while the cases
       of J2 form their flags. Runs ``stalls`` and ``pauses``.
   * - J8
     - Worked without a fault: a configuration packet that changes the minus
       code behind a held overflowing operation. The sign takes the codes
       from the operation's own entry, read with its last word's
       destination lookup.
     - None
     - No fault.
     - Bench run ``config`` (ADD, SUB, MUL, SRP and MOVE with a held line),
       required by the case-file test.
   * - J9
     - Worked without a fault: a reset in mid-result. The running zero flag
       has no reset. It is read only through ``word_first``, which is set on
       every operation's first word (result word 0, or product word 0), and
       every word writes it. The adder's assertion covers the first word
       after a reset.
     - None
     - Cases are added: resets while two-word results that overflow to zero
       digits are in the packer, each followed by two-word sums whose sign
       needs the lower word's flag.
     - Bench run ``reset``. Fault ``release_1_3_sign`` now also fails it.
   * - J10
     - Worked without a fault: the removal of ``st_empty``. The moved
       assertions check at the load the values that the store register
       takes at that edge. The old ones also watched the beat while it
       waited, which the bench's check of every beat's mask and last covers.
       An empty beat that keeps its mask, or is not marked last, fails the
       bench, and an empty job read as a line job fails the moved assertion.
       Nothing else read the flag. The fault patch ``release_1_2_freeing``
       restores it with release 1.2's freeing.
     - None
     - No fault.
     - Bench runs ``random``, ``exceptions``, ``reset``, ``stalls`` and
       ``pauses`` on those three mutants. Fault ``release_1_2_freeing`` and
       its freeing simulation.
   * - K1
     - Hold at the stream SRAM clock pins with the gate in their path. The
       layout step that drives those pins from an earlier tap now moves each
       gate's clock pin, behind a buffer of the tree's smallest kind, so the
       path from the tap is that buffer, the gate and the buffers below it
       (B high SRAM's ``wclk`` at FF: BUFx4 24.8 ps, gate 21.9 ps, BUFx16f
       18.0 ps, against BUFx12f 14.8 ps and one end buffer of 24.6 ps in
       release 1.5). The tap is chosen 35 ps ahead of the gate's clock pin,
       which that path uses up. In development run 34k1 (the flow to GDS on
       the changed RTL, whose worst setup of +17.5 ps equals that of the
       change's first layout) the move takes six of the eight pins only 5.3
       to 10.3 ps ahead of where the tree put them, and the A low SRAM's two
       pins 32 ps, against 16.7 to 52.7 ps in release 1.5's flow. Hold
       repair then puts 58 cells at the stream SRAMs' inputs (25 at A, 33
       at B, nearly all on the high SRAMs' write data) against 2 in release
       1.5's flow, and the layout has 1,336 hold cells against 1,047. The
       result SRAMs' fell from 11 to 1, because their gated branch now
       clocks them 20 to 30 ps ahead of the flip-flops. Hold is met after
       repair (+14.0 ps at the memory inputs at FF, and sign-off's slack and
       clock checks pass on that layout before the ECO), so no port is
       affected, but the early tap no longer keeps hold cells off the
       stream SRAMs' inputs.
     - Moderate
     - Fixed in part in the layout step. After each move the pin's advance
       at FF is measured, and while it is short of the lead the new buffer
       is moved to a tap earlier by the shortfall, up to three times. The
       new buffer keeps the tree's smallest kind. In development run 34a2
       the eight stream SRAM clock pins moved 15.1 to 32.7 ps ahead and the
       stream SRAMs' inputs kept 2 hold cells. In the release's layout the
       only tap early enough for the B stream's high SRAM is the root's net,
       139 um away. Fixed in release 1.10: every layout takes the split
       taps of the compact derivative (specification, section SRAM clock
       taps), whose buffer stands halfway to the gate, and release 1.6's
       layout gives each stream SRAM clock pin 20.4 to 24.0 ps of lead at FF
       (development run 39f).
     - The clock tree step's report of each pin's advance, and ``make
       memory-hold`` on each layout's final netlist: no hold cell at the
       stream SRAMs' inputs in any of the three layouts of release run 40
       (run record "SRAM check derate and finals").
   * - K2
     - A descriptor error's empty beat waits while the next result is
       written. ``st_ready`` is held low, an ADD stores one line (line 2),
       an ADD with a zero A length follows (a descriptor error with a store
       stream, whose job reserves no line and takes the next free line,
       line 3, as its base) and an ADD writes line 3. In cycle u the drain
       issues the first ADD's line read. In cycle u+1 that word is loaded
       into the store register, and the empty beat is issued at address 3
       while the packer writes line 3. In cycle u+2 the empty beat waits
       (``pending`` without ``load``), so the drain reads line 3 again while
       the packer writes it again. The result buffer's assertion ``low SRAM read
       and written at one address`` fires and the run exits with an error,
       although every completion and store beat is right. The read word is
       the empty beat's, whose mask is 0, so no port sees it. The
       specification's claim that the result SRAMs see no collision is
       wrong, in release 1.5 as well. The change makes the collision
       neither more nor less likely: the read again and the write are
       decided by logic that the gates do not touch, the read gate is open
       through ``pending``, and both RTLs fire the assertion at the same
       four edges of the run with equal port traces.
     - Minor
     - The two assertions leave out the read again of a waiting empty
       beat, and the specification (section Memories) and the integration
       notes (section Known limits) state that the result SRAMs can meet
       such a collision where the read word is not used. Removing the read
       again was not taken: an empty beat would then store other data bits
       under its zero mask than release 1.5, which the port comparison
       counts as a change at the ports.
     - Review run ``collision`` (``make review-sims``) passes on the
       changed RTL, and release 1.5's run stops on its own assertion, which
       the comparison accepts by name for that run only.
   * - K3
     - The new assertions do not cover every gate. The stream line counters'
       gate has none, and the drain's is covered only through the
       sequencer's job valid. A stream buffer whose counter gate misses the
       release term fails the bench and the port comparison (8 of the 12
       bench runs) but no assertion. A drain gate without the internal
       reset passes every run of the bench, of the port comparison and of
       the review: a gate with an unknown enable passes an edge in
       simulation, so the registers behind it reset at power-up, while in
       silicon an in-flight flag that powers up at 0 leaves ``active`` and
       ``pending`` at random after reset. The specification says that each
       gated unit asserts that nothing loads its registers while its gate
       is closed.
     - Minor
     - Fixed. The stream line counters' gate asserts that its enable is 1
       while ``rst`` and whenever a counter changes, and the drain's gate
       that its enable is 1 while ``rst`` and in every cycle with a read
       issue, a load or ``pending``. The RTL was right as it stood, so
       this guards later changes only.
     - The mutants without the release term and without the drain's reset
       term each fail the new assertion in the port comparison's bench
       runs (``line counter loaded with its gate closed``, ``drain register
       loaded with its gate closed``).
   * - K4
     - Worked without a fault: an SRAM access in the first cycle after idle,
       read and write, stream and result buffers, and a write and a read of
       one line in consecutive cycles after a wake. An ADD whose two A lines
       are returned only after its descriptor follows three idle cycles, in
       which every idle gate is closed and the in-flight flag is 0. The
       descriptor is taken at the edge that ends cycle t. In cycle t+1 the
       capture valid opens the sequencer's gate. Cycle t+2 starts the ADD on
       empty pipes and allocates it, and the freeze is set for the missing
       line. In cycle t+3 the in-flight flag is 1 and the first A line is in
       the capture register, whose valid bit is both the write enable and
       the write gate's enable, so line 1 is written at that edge. Line 2 is
       written in cycle t+4 and read in cycle t+5 with line 1, when the
       freeze ends. A stream read gate opens on the read
       enable itself (a stage 0 read or the freeze), and the result write
       gate on a word in the hold or an edit group, so each opens in the
       cycle of its first access.
     - None
     - No fault.
     - Review runs ``wake``, ``config``, ``drain``, ``reset``, ``soak_1``
       and ``soak_2``, equal to release 1.5 at every port over 22,094
       cycles, with 380 wakes of the sequencer, 269 stream writes while
       idle, 218 lines written and read in consecutive cycles within 16
       cycles of a wake, and 900 result writes and 841 result reads in the
       first cycle of their gate (development run 34k2).
   * - K5
     - Worked without a fault: the reads again of a freeze and of a waiting
       drain with gated read clocks. A stream read gate's enable is
       ``stage0.read | freeze_q``, the read enable itself, so every read
       again gets an edge with the read enable high and valid data. The
       result read gate opens on ``pending``, which holds while a read word
       waits for the store register, and with ``active`` or ``job_valid``
       for a new read, so every drain read has its edge. Where the gate is
       closed the data hold and nothing reads them. The strict model's
       unknown data after an edge without a read therefore never meet a
       used word.
     - None
     - No fault. Because gated data hold, a bench that relies on the
       strict model no longer catches a read that uses held data behind a
       closed gate, as the fault patch of release 1.1's reads shows.
     - The six review runs of K4, with 313 frozen reads and 213 drain reads
       again, and ``make port-compare``. The mutant whose result
       read gate misses ``job_valid`` fails the wrapper's assertion 1,690
       times and every run of the port comparison.
   * - K6
     - Worked without a fault: a configuration packet while idle. After
       three idle cycles the packet is taken at the edge that ends cycle t
       and a zoned SUB at the next. The capture valid opens the sequencer's
       gate in cycle t+1, so the packet enters the queue. In cycle t+2 the
       head's valid keeps the gate open, the packet is taken and allocated,
       and the configuration registers load at that edge. The SUB starts in
       cycle t+3 with the new codes and the in-flight flag at 1, and the
       packet's completion is offered in cycle t+5.
     - None
     - No fault.
     - Review run ``config``, with 40 packets taken while no operation was
       in flight, each followed at 0 to 6 cycles by operations that use the
       new codes, their completions checked against the reference model.
   * - K7
     - Worked without a fault: a reset in mid-traffic with gates closed,
       and the port reset path. ``rst`` is ORed into the enable of every
       gate, the 19 new ones included (each SRAM wrapper's two), and it
       lasts two cycles. The channel ready and valid flip-flops,
       ``st_last`` and the capture valid bits stay on the free-running
       clock and take ``rst_n`` at the edge that samples it low. No
       gated register reads ``rst_n`` or the first reset register
       directly.
     - None
     - No fault. K3 covers the reset term's test.
     - Review run ``reset``: resets of one and two cycles while idle (26)
       and in flight (52), at 0 to 50 cycles into a 256-byte EDIT, a 15 by
       15 MUL, a freeze of 60 cycles and store and completion pauses of 80
       cycles, each followed at once by traffic.
   * - K8
     - Worked without a fault: scan shift and capture through every new
       gate. Each of the 46 gates of the layout netlist has its test enable
       driven from ``scan_en`` through buffers and pairs of inverters only,
       so shift clocks every flip-flop, and in capture (``scan_en`` low)
       each gate follows its functional enable, which comes from scan
       flip-flops.
     - None
     - No fault.
     - The scan flush of development run 34k1's netlist: 5,707 of 5,707
       flip-flops in 16 chains over 1,071 shift cycles, no mismatch.
   * - K9
     - Worked without a fault: every enable covers the cycles in which its
       registers must load, and comes from registers. The in-flight flag
       is set from the cycle after an allocation, which is before any word,
       job or beat of the operation, and held to the cycle after the last
       completion, which follows the last store beat. A descriptor error or
       a packet has its job at the earliest in the cycle after its
       allocation, when the flag is already 1. OpenSTA finds no path from
       any input to a gate's enable in the functional mode of run 34k1's
       netlist (0 of 46 gates). The slow-operation term of the sequencer's
       enable is never needed: a mutant without it equals release 1.5 at
       every port, because the isolation flag clears while the operation is
       still in flight.
     - None
     - No fault.
     - Mutants of run 34k2: an in-flight flag without the allocation term
       fails the sequencer's assertions and the port comparison, a
       sequencer gate without the capture valid and stream counters
       without the internal reset fail both comparisons.
   * - L1
     - Each stream SRAM's clock lead with the new buffer beside the memory's
       gate (``DSU_SRAM_CLOCK_TAP = gate``). The step still takes the nearest
       tap at least 20 ps and one buffer (15 ps) ahead of the gate's clock
       pin at FF, and the free-running part of the tree is short, so the
       root's net is the only such tap for all eight pins, as in release 1.6.
       In development run c1a the eight taps lie 63.2 to 123.5 um from their
       gates, not beside them. Seven pins gain 31.0 to 35.2 ps at FF, but the
       B stream's high SRAM's ``rclk`` gains 16.5 ps, 3.5 ps short of the
       lead, and the step can find no earlier tap to correct it. A shortfall
       is only reported, so the flow goes on and hold repair pays for it at
       the memory inputs. The root's net also takes eight stubs (720 um of
       Manhattan distance in all) beside its one other sink, the tree's
       first buffer, through which every flip-flop is clocked. In c1a's
       global route it carries 28.0 fF at SS, and that buffer's input sees
       91.7 ps of slew and 29.1 ps of wire delay at SS (24.1 ps at FF). That
       path is common to every register, so the skew at the port registers
       does not change, and the slew is far under the library's 320 ps. Any
       change of the stubs in routing or in the timing ECO moves the whole
       tree with them, however. The result SRAMs keep their place in the
       tree, because ``st_ready`` reaches their read inputs (reported for both
       in c1a), so their target stays release 1.5's 11 hold cells.
     - Serious
     - The step that takes the stream SRAM clocks ahead now stops the flow
       with an error on a pin that gains less than the lead. One buffer of
       the strongest kind for each pair, at the centre of its gates, was
       tried in development run c4 and left the B high SRAM's ``rclk`` 0.1
       ps short. Placed a half, a third or two thirds of the way from the
       root's driver, it left the B low SRAM's ``wclk`` 2.0 ps short, since
       the pair's gates differ in their own leaf arrivals. The derivative
       therefore keeps a buffer for each pin, halfway from the root's driver
       to the gate, so that the two drive the wire in halves and the root's
       net carries half of the wire that it carried in c1a. A pin still short
       of the lead tries a third and two thirds of the way and then the
       tree's stronger kinds (specification, section Compact derivative).
       The specification now says what is built.
     - The clock tree step of development run c4: every pin 21.7 to 26.3 ps
       ahead, one ``BUFx8`` (run record "Compact derivative"). ``make
       memory-hold LAYOUT=compact`` on sign-off's final netlist of run 36w:
       0 hold cells at the stream SRAMs' inputs and 7 at the result SRAMs'.
   * - L2
     - The low result SRAM's channel. Of its 210 pins, the 108 above
       46.27 um (60 nets: the write mask, 26 bits of write data, both
       addresses, both enables and both clocks) face the high result SRAM's
       back across 6.66 um. With the halos of 1.08 um on both sides the rows
       in that channel are 4.48 um wide (74 rows from 114.372 to 118.854 um in
       c1a), under the 5 um of rows that the specification's rule asks for
       before every pin edge. The plan states the room as the width of rows
       and gives 6.7 um, and the floorplan check measures from one memory's
       edge to the other's, so it passes at 6.66 um. Wires that leave the
       channel westward cross the high result SRAM on M6 alone, since its
       blockage takes M2 and M4, and the first global route of c1a's repair
       overflowed there (7 tracks on 6 at (112.3, 55.3) um) before its last
       pass cleared it.
     - Minor
     - The high result SRAM moves 0.576 um west, to x = 104.328 um, which
       keeps release 1.6's offset from the M5 tracks (0.54 um would not).
       The channel is 7.26 um with 5.10 um of rows, and the SRAM keeps
       15.8 um of rows before its own pins. The grid's phase becomes VSS
       0.92 um and VDD 3.62 um from the core's edge, and the chip-feed
       configuration follows it. The floorplan check now measures rows
       between the halos.
     - ``make check-floorplan LAYOUT=compact``, which fails on run c3's
       placement (``macro_pin_room FAIL u_rbuf.u_sram_low.u_sram 4.5 um``)
       and passes on run c4's.
   * - L3
     - West pins behind the A low SRAM. The fitted plan scales the whole
       west edge (81.0 um against 91.26 um), but the A low SRAM now stands
       against the west edge from 46.27 um up, with its back 1.08 um from
       the die's edge. The 34 pins of the completion channel (``cpl_valid``,
       ``cpl_ready`` and ``cpl_data[31:0]``) lie between 46.27 and 49.46 um,
       behind the memory with no row within 10.5 um east of them, and 5
       ``desc_data`` pins lie in its halo. The M4 shapes of these 39 pins can
       run only 1.1 um in before the memory's M4 blockage, so each must rise
       to M5 within that margin (25 M5 tracks for 39 pins) and turn south to
       rows below 45.73 um or cross the memory on M5 to M7. In release 1.6
       the highest west pin ended at 54.55 um, 2.0 um below that SRAM.
     - Minor
     - The plan's generator (``scripts/pin_plan.py --free``) ends the west
       edge's free length 1 um below the A low SRAM's halo, at 44.732 um,
       against 55.004 um in release 1.6, and scales the places by the ratio
       of the two. The 166 west pins keep their order at 5.6 tracks a pin,
       between 1.63 and 44.66 um, and every one faces rows.
     - ``make pin-plan-compact``, ``make pin-plan-check LAYOUT=compact`` and
       sign-off's frozen check of the pin order. Development run c4 routed
       without a violation.
   * - L4
     - Three figures of the plan's section Pins are off. The west edge holds
       1,688 M4 tracks from 0.012 um (1,687 in the plan), and the south edge
       2,696 M5 tracks (2,695), as the placed layout of c1a has them. The
       ``st_*`` pins end with ``st_data[32]`` at 113.304 um, 1.080 um from the
       keep-out (1.07 um in the plan).
     - Minor
     - The figures are corrected. With L3's fix the west edge holds 932
       tracks within its free length, 5.6 a pin.
     - The specification against ``flow/pin_plan_compact.csv``.
   * - L5
     - Worked without a fault: the outline and utilization. The die of
       129.384 x 81.0 um takes 10,480.1 um2, 6.7 um2 under the limit of
       10,486.8 um2, at 1.597:1 (the core 127.224 x 78.84 um at 1.614:1). The
       core is 2,356 sites by 292 rows, and the margin of 1.08 um is four rows
       and 20 sites on every side, so the rows and the M2 tracks keep release
       1.6's grid. At exactly 1.6:1 the die could be at most 80.96 um high,
       less than the 81.0 um of 292 rows and the margins, so the limit sets
       the width as the plan says (2,357 sites would also fit, at
       10,484.5 um2). Release 1.6's 51.8 % of 12,605.9 um2 is 6,530 um2, which
       is 65.1 % of the compact core. The derivative's 216 spares and their
       ties (41.3 um2 against 47.5 um2) and its taps (49.5 um2) move that by
       less than 0.1 point. Development run c1a placed at 63.3 % by the
       floorplan check's measure (4,610 um2 of cells, the taps and the SRAMs).
     - None
     - No fault.
     - Sign-off's die-area goal at both grades, and
       ``make check-floorplan-routed LAYOUT=compact`` (routed utilization 62 to
       68 %).
   * - L6
     - Worked without a fault: the pin counts against the edges and the
       fitted plan. A comparison of the two plans finds each edge in release
       1.6's order (166 west, 407 north, 33 south, none east), every port with
       release 1.6's layer, direction and shape, every pin centre on a track
       of 0.048 um from 0.012 um, no two pins of an edge closer than 0.096 um
       between centres (0.072 um between shapes), and no pin in or touching the
       keep-out. The north edge's free length of 113.384 um holds 2,362 M5
       tracks, 5.8 a pin against 6.5 in release 1.6. ``make pin-plan-compact``
       writes the committed plan again exactly. Note that 132 north pins now
       lie above SRAMs, 88 ``st_*`` pins above the high result SRAM and 44
       ``opa_*`` and ``opb_*`` pins above the stream SRAMs, where release 1.6
       had none. Their wires reach the rows on M5 to M7, which the memories
       leave free, and c1a's last global route found no overflow near them.
     - None
     - No fault.
     - ``make pin-plan-check LAYOUT=compact``, sign-off's frozen check of the
       ports and pin order, and ``make check-floorplan LAYOUT=compact`` (pin
       sides).
   * - L7
     - Worked without a fault, L2 aside: the macro places. No two memories
       overlap. Both lower-left y values (46.272 and 31.296 um) are multiples
       of 0.048 um, so the memories' M4 pins, at 0.060 um and multiples of
       0.048 um above it inside the macro, sit on the M4 tracks from 0.012 um
       in either orientation. The
       north row's top is 0.048 um under the core's, the high result SRAM
       stands 1.102 um west of the keep-out and the low one 1.104 um below it.
       Each stream SRAM drives 210 nets and the high result SRAM 163 from its
       pin edge, into rooms of 20.26 um (A pair), 29.17 um (B pair) and
       18.53 um (high result SRAM, to the B high SRAM's back), with rows of
       16.4 um or more. The rows are cut at the halos of 1.08 and 0.54 um as
       planned (621 rows in c1a), and all six corners were placed exactly.
     - None
     - No fault.
     - ``make check-floorplan LAYOUT=compact`` (macro places, orientation and
       room).
   * - L8
     - Worked without a fault: the register file's fence. The fence script
       takes 3,863 ``u_rf`` cells of 730 um2 at 46 %, 0.85 times a core
       density of about 54 % over the rows at floorplan, and gives 61.992 x
       25.92 um at (33.696, 17.82) um. Its top lies 36.18 um under the core's
       top and 1.99 um under the north row's halo, and it leaves 16.74 um of
       rows below it, where release 1.6's aspect of 1.25 would leave 6.9 um.
       In c1a's placement it holds 768 um2 (48 %) against 57.4 % for the core
       by the floorplan check's measure, five spare places among them. The
       band below holds 1,290 um2 of cells at 61 % of its rows. The last
       global route of c1a still reports an overflow of 20 on M6 and M4, all in
       gcells between x = 42.8 and 92.3 um and y = 6.3 and 25.1 um (the band
       and the fence's lower rows), with free tracks left in each. This is
       the block's known hot spot, and it must be cleared at global route
       before the derivative is routed.
     - None
     - No fault.
     - ``make check-floorplan LAYOUT=compact`` (``rf_fence`` and
       ``rf_density``), and development run c2 at global route.
   * - L9
     - Worked without a fault: the straps over every SRAM and the chip feed.
       The grid script's search over 100 phases of the 5.4 um pitch, run on
       the six compact centres, puts VSS at 2.106 um and VDD at 4.806 um from
       the core's edge, with every SRAM centre within 2.14 um of a strap of
       each net. The placed straps of c1a are at x = 3.186 + 5.4 k um (VSS, 24)
       and 5.886 + 5.4 k um (VDD, 23), and so are the 94 feed points of
       ``signoff/dsu_compact_chipfeed.toml``, at y = 17.7 and 63.3 um. Every
       SRAM has a whole strap of each net over its stripes, and the A low and
       both result SRAMs two of VSS. The M8 straps lie at 6.6, 28.2, 49.8 and
       71.4 um (VSS) and 17.67, 39.27 and 60.87 um (VDD), between the same
       rails as in release 1.6, since the core starts at 1.08 um in both. The
       feed at 63.3 um lies 17.0 um above the north row's bottom, so about 18
       stripes a strap lie within 7 um of it, as in the Power grid section.
       The low result SRAM's nearest feed lies 1.6 um inside its top, which
       leaves about 11, and its nearest VSS strap is 2.14 um from its centre,
       so a stripe's M4 run grows from 1.5 to about 1.9 um and its path from
       about 15 to about 17 ohm. By the section's figures its VSS still comes
       to about 0.9 ohm through its two VSS straps, and its VDD, 0.56 um from
       the centre, to about 0.8 ohm, both under the 1.07 ohm of the budget.
       The SRAM point farthest from a feed is 22.8 um away, as for release
       1.6's high result SRAM.
     - None
     - No fault. The drop near the SRAMs rests on the assumed SRAM power and
       is an estimate.
     - ``make ir-chipfeed LAYOUT=compact`` (at most 2.0 % a rail), and
       sign-off's drop check at both grades.
   * - L10
     - Worked without a fault: the spare lattice's reach. The lattice of 26 x
       20 um centred at (64.692, 40.5) um gives 27 places after the moves to
       the nearest row spot, which agree with c1a's report. Five lie in the
       fence, and one (p22) on the single row of 13.9 um left between the low
       result SRAM and the keep-out, where the legalizer put all 16 of its
       cells. The
       script's search over every row spot at 1 um, repeated on the compact
       rows, finds the farthest spot 17.8 um from a place, in the channel
       beside the low result SRAM at (118.9, 56.3) um, under the reach of
       18.5 um, so no pocket place is added, as the plan says.
     - None
     - No fault.
     - ``make check-floorplan LAYOUT=compact`` and
       ``make check-floorplan-routed LAYOUT=compact`` (``spare_places`` and
       ``spare_distance``).
   * - L11
     - Worked without a fault: the keep-out's corner. In c1a's placed layout
       the keep-out, from (114.384, 66.0) um to the die's corner, carries a
       placement blockage and obstructions on M1 to M3. No row reaches into
       it (the nearest, from 65.61 to 65.88 um, ends 0.12 um below it) and no
       cell overlaps it. The north pins end with ``st_data[32]`` 1.08 um west
       of it, and the east edge has no pin. The M1 and M2 rails end with the
       rows, so no supply wire below M4 enters it, and the M9 straps and the
       M8 VSS strap at 71.4 um that cross it are on layers that the rule
       allows. The high result SRAM stands beside it on the west and the low
       one below it, each 1.10 um clear.
     - None
     - No fault.
     - ``make check-floorplan LAYOUT=compact`` and
       ``make check-floorplan-routed LAYOUT=compact`` (``keepout_cells``,
       ``keepout_rows``, ``keepout_blockage``, ``keepout_obstructions`` and
       ``keepout_wires``).
   * - L12
     - Worked without a fault: the floorplan check's settings. The check reads
       ``flow/config.mk`` and then ``flow/compact.mk``, so the memory places
       (continued lines joined), the utilization window and the pin plan are
       the derivative's, and the keep-out, fence density, spare and layer
       settings are release 1.6's. The window of 62 to 68 % leaves 3 points
       on each side of the planned 65.1 %, and c1a's placed 63.3 % is within
       the placed stage's bound of 68 %. The outline's ratio of 1.597 is
       within the check's 1.5 to 1.7. The die-area limit is held by
       sign-off's goal, not by the check.
     - None
     - No fault.
     - ``make check-floorplan LAYOUT=compact`` in the continuous integration
       suite (``compact-place``).
   * - M1
     - The ``cpl_ready`` class at 1.0 ns with the RTL unchanged. On release
       1.6's routed layout at 1.0 ns the path from ``cpl_ready`` to
       ``u_seq.stores_done[4]`` has -71.0 ps, and -52.7 ps with every cell of
       that layout SLVT. The 1.0 ns synthesis keeps a ripple of four full
       adders behind ``cpl_ready`` and misses by 81.4 ps with ideal clocks and
       no wires, and by 5.9 ps with every cell SLVT. The routed layout adds
       about 53 ps of clock variation against the reference register and
       25 ps for the pin and the input buffer, so the class would end 60 to
       80 ps short of zero. ``stores_done`` is a port register, so useful
       skew is bounded by sign-off's 50 ps at port registers.
     - Serious
     - No change of the RTL. The repair after the clock tree rebuilt 135
       cones of logic in development run g3, that behind ``cpl_ready``
       among them, so that the port reaches ``stores_done`` through eight
       cells, a majority gate and two XORs among them, in place of the
       ripple. The routed netlist is proved equal to the RTL. On sign-off's extraction of run 37w the class has +27.2 ps
       and the whole layout +20.2 ps. The case stands as the reason why the
       grade's setup margin rests on the repair's restructuring (run record
       "1 GHz grade").
     - ``make path-classes LAYOUT=fast`` at placement, after the tree and at
       global route in development runs g3 and g4, sign-off's setup in run
       37w, and ``make equivalence-routed LAYOUT=fast``.
   * - M2
     - SLVT flip-flops in the plan. Synthesis, the scan swap and every repair
       of the flow bar them (``DONT_USE_CELLS`` bars every scan flip-flop
       master and ``DFF*_SL``), and the first round of the ECO reads the same
       list, so the plan's row could be met only by the ECO's second round.
       The plan gave an SLVT flip-flop 2.7 times its LVT leakage, where the
       kit's SS Liberty gives ``SDFHx1`` 80.8 against 12.7 nW, 6.4 times.
     - Minor
     - The row now says what the flow does: the second round of the ECO,
       which changes thresholds only and sets no list of barred cells, may
       give a flip-flop SLVT where its setup repair needs it. In run 37w it
       gave one (``SDFHx1_ASAP7_75t_SL``). The leakage factor is corrected to
       6.4.
     - ``make check-floorplan-routed LAYOUT=fast`` (``flops_vt``) and ``make
       vt-mix LAYOUT=fast``.
   * - M3
     - The reference register that ``ECO_VT_KEEP_REFERENCE`` keeps. The
       ECO picks the port delays' reference register in its own session with
       both corners loaded, and sign-off picks it again on the final layout,
       one corner a session. On release 1.6's layout the picks differ
       (``u_seq.entries[7][14]`` in the ECO, ``u_rf.g_entry[13].value_q[11]``
       at SS and ``u_rf.g_entry[15].value_q[20]`` at FF in sign-off's
       reading), and 24 registers at SS lie within 0.1 ps of the mean. The
       router's timer also reads the worst port class 2.4 ps better than
       sign-off's on the same data, more than the second round's guard band,
       then 2 ps.
     - Minor
     - Kept as planned. The keep makes the ECO's own timing of the port
       paths stable through the swaps, which is what its take-backs need,
       and sign-off's figures decide. Since release 1.10 the second round's
       swaps keep a guard band of 5 ps, the 2 ps and the 2.4 ps of this
       difference, and since release 1.11 the 1 GHz grade's repair aims
       23 ps for its margin of 20 ps. The difference of the two readings is listed in the run
       record as a weakness of the ECO margin, which sign-off's figure, not
       the ECO's, must show.
     - Sign-off's ``setup_slack_ns`` and ``hold_slack_ns`` of ``dsu_1000``
       in run 37w and in the release run.
   * - M4
     - The section's text against its table. The table's slacks are -32.3 to
       -71.0 ps, where the text said 70 to 110 ps, and 91 ps must be won
       back on the worst class with the ECO margin, not 111 ps. "MAC, other",
       the result SRAM outputs and ``rst_n`` (-42.2 ps at 1.0 ns) were
       missing, and the section cited development runs and a run record that
       did not exist yet.
     - Minor
     - The text and the table are corrected, and the path classes now have
       a class for ``rst_n``. The run record "1 GHz grade" holds every run
       that the section cites.
     - ``make path-classes`` (run g0 again with the ``rst_n`` class).
   * - M5
     - Worked without a fault: the other classes. With every logic cell of
       release 1.6's layout SLVT the MAC loop has +124.9 ps and the west
       outputs +185.8 ps. The 1.0 ns synthesis gives ``desc_*`` +44.8 ps,
       the adder +192.7 ps and the result SRAM inputs +98.0 ps with ideal
       clocks. ``st_ready`` to the drain's SRAM read inputs (-55.9 ps on
       release 1.6's layout) closes by thresholds. The port registers lie
       within 16.6 ps of the mean arrival at SS, and every value of the
       1,000 MHz column of the budgets was computed again.
     - None
     - No fault.
     - ``make path-classes LAYOUT=fast`` and sign-off's setup.
   * - M6
     - Worked without a fault: the table of Liberty delays. All 24 values
       were computed again from the kit's SS Liberty and agree within 0.1 ps.
     - None
     - No fault.
     - None needed.
   * - M7
     - Worked without a fault: the SLVT share and leakage. A greedy swap of
       every cell on paths under 20 ps to SLVT on release 1.6's layout needs
       16.0 % SLVT, against the limit of 32 %. About 4,800 more SLVT cells at
       75 nW and half of the flip-flops LVT would add about 0.42 mW of
       leakage, within the plan's estimate of up to 0.5 mW.
     - None
     - No fault.
     - ``make vt-mix LAYOUT=fast`` (held to 32 %) and ``make
       check-floorplan-routed LAYOUT=fast``.
   * - M8
     - Worked without a fault: hold at FF with faster cells. With every
       logic cell of release 1.6's layout SLVT and the flip-flops LVT, hold
       at FF is +6.6 ps with 16 endpoints under 10 ps, the stream SRAM inputs
       +13.5 ps and the result SRAM inputs +6.6 ps, all above the repair
       margin of 5 ps. The hold repair's setup margin of 105 ps matches
       release 1.6's 125 ps less the smaller ECO margin.
     - None
     - No fault.
     - Sign-off's hold at FF and SS and ``make memory-hold LAYOUT=fast``.
   * - M9
     - Worked without a fault shown: the earlier tap of a short SRAM clock
       pin. The fallback moves the buffer to the nearest tap earlier by the
       shortfall and 2 ps, halfway to its gate, and stops the flow where none
       is left. A tap that also clocks flip-flops takes half a wire and a
       buffer's input after the tree was balanced, which delays those
       flip-flops before hold repair.
     - None
     - No fault. The FLW 966 lines of the tree's log give each pin's tap and
       advance, and the run record lists them.
     - The log of the tree in runs g3 and g4 and ``make memory-hold
       LAYOUT=fast``.
   * - M10
     - Worked without a fault: the scan enable's layout budget. The 1 GHz
       constraints change only the ``-max`` input delay of ``scan_en``, to
       569 ps, so that its tree keeps 396 ps after the uncertainty, as in
       release 1.6's layout. Both sign-off modes hold ``scan_en`` constant, so
       no sign-off check times it, and the shift mode's 5,965 ps cover it.
     - None
     - No fault.
     - Sign-off's ``sdc`` and ``constrained`` checks of ``dsu_1000``.
   * - M11
     - Worked without a fault: the MAC accumulation loop. It has -65.0 ps on
       release 1.6's layout at 1.0 ns, +124.9 ps with every logic cell SLVT,
       and +205.2 ps in the 1.0 ns synthesis with ideal clocks.
     - None
     - No fault.
     - ``make mac-loop-slack LAYOUT=fast`` at 1,000 ps in the grade's own
       checks.
   * - M12
     - Worked without a fault: the power and drop estimates. The kit's SRAM
       model scales with the clock (1.124 from 800 to 900 MHz), so the
       scaling to 45.3 mW holds, and the total stays under 49 mW even with
       the standard cells 30 % higher. The idle estimate leaves out the extra
       leakage and is about 2.2 mW with it, under 6.90 mW. The drop scales to
       0.80 % and 1.20 %, and to 0.96 % and 1.43 % if the worst spot followed
       a 31 % rise of the cells' current.
     - None
     - No fault. The idle estimate now counts the extra leakage.
     - ``make power-targets LAYOUT=fast`` and ``make ir-chipfeed
       LAYOUT=fast``.
   * - M13
     - Worked without a fault: the limits and configuration. The grade's
       limits differ from the 900 MHz grade's in the period only, the port
       budgets stay absolute, and the configuration passes 1000 ps to the
       functional constraints and names the 1.0 ns synthesis and the grade's
       layout.
     - None
     - No fault.
     - Sign-off's lock and ``sdc`` checks of ``dsu_1000``.
   * - T1
     - The SRAM shadow keeps one capture per pattern far below the target.
       The read data of the six SRAMs reach 404 flip-flops through 1,475
       cells (the alignment units' region and rotate registers, the result
       buffer's ``st_data``, the sign nibbles), and the write data, address
       and enable cones end at the SRAM inputs. With the read data unknown,
       about 20,200 faults of release 1.6's routed netlist have no test, and
       test coverage can't exceed about 92 %.
     - Serious
     - Memory patterns of three captures (write a line, read it, capture
       the data), with the generator's model of the memory. The structural
       shadow is counted by ``make patterns``.
     - ``make patterns`` on each layout (runs/test.rst): the memory patterns
       detect 17,633 faults of release 1.6's, and test coverage is
       98.31 %, 98.46 % and 98.27 %.
   * - T2
     - A clock-path fault stops its flip-flops, which stay unknown in a
       chain test simulated from an unknown start, so it is never DC, and
       crediting it in a capture frame assumes a load that never happened
       (``clkbuf_leaf_31__05068_`` output stuck at 0 stops 32
       ``u_seq.entries`` flip-flops).
     - Moderate
     - A flip-flop without a clock holds one unknown constant, which the
       chain-test simulation tracks as a symbol. The fault is DC only where
       the unload differs for either value of every such constant, and no
       clock-path fault is credited by a capture pattern. The review's fix
       (runs with every flip-flop at 0 and at 1) was not taken, because a
       fault that stops flip-flops on two chains can escape both runs.
     - The generator's test of a clock buffer and a clock pin (DC, and no
       capture credit), and ``make pattern-faults``, whose four clock
       faults each fail the chain test.
   * - T3
     - A line seen only through ``SI`` pins (13,122 faults) or an SRAM clock
       gate's enable has no capture test even with the SRAMs free, so the
       search would call it redundant.
     - Moderate
     - No line with a path to an ``SI`` pin, in the fanout of ``scan_en`` or
       on a clock path is called redundant; the SRAM clock pins count among
       the observed SRAM inputs of that search.
     - The generator's tests of a shift-only line (AU, never UR); 13,122 such
       faults of release 1.6 end DC.
   * - T4
     - A net whose loads are two or three pins of one cell
       (``net1071`` to ``_24498_`` ``A1``, ``A2``, ``A3``) has more than one
       load. Counting loads by instance would merge a redundant pin fault
       with the driver's detectable one.
     - Moderate
     - Loads are counted by pin, and each pin's fault sits ahead of the
       fanout inside the cell.
     - The front end's test of a net with two loads on one cell.
   * - T5
     - 16,513 faults are redundant only because two inputs of one cell share
       a net (``A2`` and ``A3`` of 5,129 AO32x1 cells). A search stopped at
       its limit would leave them aborted.
     - Moderate
     - They are classed UR from the cell's truth table with the shared
       inputs merged, before any search, and reported apart.
     - The front end's test of shared inputs; 16,513 faults of release 1.6 are
       UR by shared inputs, as the review counted.
   * - T6
     - The scan enable tree holds 244 inverters, in pairs, and the spares
       take their clock and enables from tie cells, so a rule of buffers only
       rejects the real netlist.
     - Moderate
     - The rule allows inverters with an even count on every path, and
       exempts the named spares.
     - ``make test-rules`` on the three routed netlists and the placed one,
       and ``make test-rules-bad``.
   * - T7
     - The two-state simulation gives the SRAM read data real values, so a
       pattern that wrongly expects a known value there can pass by chance,
       and 20 faults drawn at random seldom include clock, scan enable,
       ``SI`` or clock gate faults.
     - Moderate
     - The pattern simulation runs twice with different random starts, and
       the injected faults are drawn by kind.
     - ``make pattern-sim`` from two random starts and ``make pattern-faults``
       with 4 clock, 4 scan enable, 4 scan path, 2 clock gate enable
       and 6 other faults, on each layout.
   * - T8
     - The second unload of the chain test is strobed during the first
       capture pattern's load, outside the cycles that the generator
       simulates.
     - Minor
     - The chain test credits DC from its first unload only.
     - The generator's chain test, which counts strobes of the first unload
       only.
   * - T9
     - A chain of 356 in a loop of 357 leaves the padding to the reader, and
       ScanCells marks no inversion.
     - Minor
     - Every scan string has 357 characters, and ScanCells marks the
       inversion of every cell with ``!``.
     - The STIL writer's test, and the pattern simulation's reader, which
       rejects a scan string of another length.
   * - T10
     - 23,201 of 32,020 instances have flat names, so the report by unit would
       mostly say ``top``.
     - Minor
     - A cell takes the unit of the first named flip-flop in its fanout, or
       else its fanin.
     - The coverage report: 2,308 faults of release 1.6 keep the unit ``top``,
       2,232 of them on spare cells.
   * - T11
     - The spare flip-flops' pins would end ATPG-untestable, and the open
       spare outputs (496 faults) were not defined as listed or not.
     - Minor
     - Every Liberty signal pin is listed; an open output is UU, and a spare's
       input is TI at its tie value and UU at the other.
     - The front end's test of a spare flip-flop, and the check in ``make
       patterns`` that every spare's fault ends TI or UU.
   * - T12
     - A fault can meet two classes (a spare tie's output is tied and
       unused), and a possible detection had no class.
     - Minor
     - A fault takes the first class in the order TI, UU, UR by shared
       inputs, detected, UR by search, AU, AB; a possible detection is not a
       detection. The class totals must sum to all faults.
     - The check in ``make patterns`` that the class totals sum to all faults.

The bench run ``config`` covers the rules for configuration packets in
flight, which no finding before J8 concerned.

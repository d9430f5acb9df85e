.. =============================================================================
.. spec.rst  Architecture, floorplan and budgets of the DSU
.. =============================================================================

=========================
Manacor-DSU Specification
=========================

.. sectnum::

Design
======

Manacor-DSU is the decimal string unit of a sixteen-core server processor.
Every core has one unit beside its load-store unit (LSU), so the macro is
placed sixteen times on the chip. The unit is one flat hard macro on ASAP7. It
runs on one clock, ``clk``, and has a scan shift mode at 100 MHz. It comes in
two speed grades from one layout: 800 MHz (1.25 ns), the grade of the
requirements, and 900 MHz (1.111 ns). The layout is built at the 900 MHz
grade's period and signed off at both. A 1 GHz grade (1.0 ns) is a layout of
its own in the same place (section 1 GHz grade). Sign-off has one level,
``dsu``, whose top module is ``dsu``.

The unit executes descriptors for packed and zoned decimal add, subtract,
compare, multiply, shift and round, numeric move and edit. Operands A and B
arrive as 128-bit memory lines on two return channels, and each operand is up
to 256 bytes long. The result leaves as one stream of 128-bit store beats with
byte masks. The streams and their pause handshake follow the byte streams of
the CYBER 170/180 Central Processor and Central Memory Theory of Operation
(section Stream Pausing), widened from one byte pair to one word a cycle.

The ports, the descriptor and completion encodings, the results and the
ordering rules are specified in the Manacor-DSU Interface Specification and
are not repeated here.

The targets that the macro is signed off against are listed in the following
table.

==========================  ====================================================
Target                      Value
==========================  ====================================================
Functional mode ``func``    ``clk`` at 1.25 ns (800 MHz grade), 1.111 ns
                            (900 MHz grade) or 1.0 ns (1 GHz grade),
                            ``scan_en`` held at 0
Shift mode ``shift``        ``clk`` at 10 ns, ``scan_en`` held at 1
Clock uncertainty           35 ps for setup and 10 ps for hold, in both modes
On-chip variation           5% early and late, on cells and nets
Setup corner                SS, 0.63 V, 100 C
Hold corners                SS and FF
Outline                     about 1.6:1, wide side horizontal (frozen die
                            of 143.64 x 91.26 um)
Utilization                 50% within two points, on the routed design
Signal routing              M1 to M7
Supply routing              M8 and M9, with the supply pins on M9
Keep-out                    15 x 15 um at the north-east corner
Static IR drop              3% of the supply on each rail at SS
Port budgets                the same in picoseconds at every grade
Threshold voltage mix       SLVT at most 32% of cells, LVT unrestricted
Planned size                about 26,000 cells at 16 lanes and six SRAM
                            macros
==========================  ====================================================

The outline is frozen at RTL freeze. The port budgets are derived in the
section Timing budgets, and the throughput figures are given in the section
Performance.

Operations
==========

The operations are summarized in the following table. Their codes, length
limits and results are defined in the Manacor-DSU Interface Specification,
sections Descriptor and Operations.

=========  ===============  =====================================  ===============================
Operation  Streams read     Result                                 Main units
=========  ===============  =====================================  ===============================
ADD, SUB   A and B          destination field and condition code   alignment pipes, adder, packer
CMP        A and B          condition code only                    alignment pipes, adder
MUL        A and B          destination field and condition code   register file, adder, MAC
SRP        A                destination field and condition code   alignment pipe A, adder, packer
MOVE       A                destination field in its own format    alignment pipe A, packer
EDIT       A and B          edited pattern and condition code      edit unit, result buffer
CONFIG     none             completion only                        sequencer
=========  ===============  =====================================  ===============================

Every result and condition code must equal the reference model bit for bit.

Effective subtraction adds the nine's complement of the subtrahend. The adder
gives both the sum and the sum plus one of every word, and the packer holds the
words of one operation until the carry out of its most significant word (the
end-around carry) is known. With an end-around carry of 1, word ``k`` takes its
sum plus one only when the sum of every lower word is all nines. With no
end-around carry the magnitude is the digit-wise nine's complement of the sums
and the sign of the result is inverted. An all-nines total leaves every
stored digit zero. Without an overflow it is a zero result, which is written
with the plus code and gives condition code 0. With an overflow the stored
zeros keep the sign of the true result and the condition code is 3, the rule
of releases 1.4 and 1.5 (Manacor-DSU Interface Specification, section
Condition codes and completion). No operation needs a second pass, so mixed signs keep the
sustained rate.

SRP rounds a right shift by adding five to the first digit below the cut, as
the Decimal Scale Rounded instruction does in the CYBER 170/180 Central
Processor and Central Memory Theory of Operation. EDIT applies the
significance-flag rules of the same manual's section Edit, with the pattern
byte codes of the Manacor-DSU Interface Specification.

A configuration packet is executed by the sequencer alone. It applies to every
descriptor accepted after it, so each descriptor carries a copy of the zone
code, sign codes and masks that were in force at its acceptance.

A descriptor that breaks a limit completes with a descriptor error. It
reserves no result lines and reads nothing. It waits at the head of the
descriptor queue until every line that it was counted (up to 33 a stream) has
arrived, and then releases them unread, in order behind the reads of older
operations.

An invalid digit, sign or zone is found in the unpack and check stage. An
operation with a data exception still writes its words into its reserved
result lines. The drain starts the store beats of an operation only after the
operation is done and its checks are complete, so for such an operation it
frees the lines unread and nothing is stored.

Every descriptor whose code has a destination ends its store stream with a
beat that has ``st_last`` set, because the store channel carries no tag and
the LSU pairs streams with descriptors by order. Where a data exception or a
descriptor error leaves nothing to store, the drain sends a single beat with
a zero byte mask in its place, and the completion follows that beat.

Units
=====

The units, their instance and module names and their main storage are listed
in the following table. Instance names are fixed, because the floorplan and the
project's own scripts find cells by them. The storage is that of the RTL at
16 lanes.

======================  ==================  ==================  ==========================================
Unit                    Instance            Module              Main storage
======================  ==================  ==================  ==========================================
Descriptor sequencer    ``u_seq``           ``dsu_seq``         descriptor queue of 4 and a capture
                                                                register, completion queue of 16
A stream buffer         ``u_abuf``          ``dsu_stream_buf``  two SRAMs (2 KB), one-line capture register
B stream buffer         ``u_bbuf``          ``dsu_stream_buf``  two SRAMs (2 KB), one-line capture register
A alignment pipe        ``u_align_a``       ``dsu_align``       four registered stages, zoned region
                                                                register
B alignment pipe        ``u_align_b``       ``dsu_align``       four registered stages, zoned region
                                                                register
Operand clock gate      ``u_operand_gate``  ``dsu_clock_gate``  none
Operand select          ``u_operand``       ``dsu_operand``     multiplier digit register, product
                                                                register, EDIT source register
Register file           ``u_rf``            ``dsu_rf``          16 entries of 64 bits (1,024 flip-flops)
Adder clock gate        ``u_add_gate``      ``dsu_clock_gate``  none
Decimal adder           ``u_add``           ``dsu_add``         sum, sum plus one and carry registers
MAC clock gate          ``u_mac_gate``      ``dsu_clock_gate``  none
Multiply-accumulate     ``u_mac``           ``dsu_mac``         17-digit accumulator, 64-bit product,
                                                                multiple register, build adder output
Edit clock gate         ``u_edit_gate``     ``dsu_clock_gate``  none
Edit unit               ``u_edit``          ``dsu_edit``        31-digit source, significance flag, fill
                                                                byte
Result packer           ``u_pack``          ``dsu_pack``        two-word hold for the end-around carry,
                                                                zoned region carry
Result buffer           ``u_rbuf``          ``dsu_result_buf``  two SRAMs (2 KB), drain registers
======================  ==================  ==================  ==========================================

Two more modules carry no function of their own. Every SRAM sits behind the
wrapper ``dsu_sram_2p``, which also holds the clock gates of its two ports,
and every clock gate is an instance of ``dsu_clock_gate``, at the top
(``u_mac_gate``, ``u_edit_gate``, ``u_add_gate``, ``u_operand_gate``) or
inside the unit that it clocks. The package ``dsu_pkg`` holds the operation codes and
the field positions of the descriptor and the completion.

Descriptor sequencer
--------------------

The sequencer owns the descriptor queue, the configuration, the control of
every operation, the line accounting of all three buffers, the pause, the
freeze and the completion queue. It is the one control-heavy unit.

An accepted descriptor is held one cycle in a capture register, where its
lines are counted, and then enters a queue of four. The queue shifts toward
its head, so the head is a register. ``desc_ready`` is registered and falls
once the capture register and the queue hold four descriptors, one short of
their five places, so that a descriptor taken in that cycle still fits. The completion queue
holds 16 operations from their start to their completion.

At acceptance the sequencer counts the lines that each descriptor takes in each
stream buffer, using the line count of the LSU contract in the Manacor-DSU
Interface Specification. Before the first read of an operation it reserves the
result lines of the operation (at most 17) in ``u_rbuf`` and its entry in the
completion queue. The drain frees result lines as store beats are accepted.

An operation starts its reads when all of its lines are present. Any
operation may start earlier (cut-through) when the alignment pipes are empty,
that is, when no older operation is still in stage 0 or in either pipe. When
either stream buffer lacks the next line that a cut-through operation needs,
every alignment stage of both pipes freezes in the same cycle, and the units
after the pipes run on. The freeze therefore never holds an older operation,
whose store a later load may be waiting for.

Some operations need the unit to themselves. The start rules are given in the
following table. An idle unit has no operation in stage 0, the alignment
pipes, the adder, the packer, the MAC or the edit unit, and its result buffer
drain may still be busy. A zoned operation is one with any zoned source or
destination.

=========================================  ===============================  ==============================
Operation                                  Starts                           Next operation starts
=========================================  ===============================  ==============================
ADD, SUB, CMP, SRP, MOVE, all packed       behind packed ADD, SUB, CMP,     at once
                                           SRP and MOVE, else on an idle
                                           unit
MUL                                        as above                         on an idle unit
zoned operation                            on an idle unit                  on an idle unit
EDIT                                       on an idle unit                  on an idle unit
=========================================  ===============================  ==============================

A zoned operation takes one read slot more than it has words, and its words
take a shorter path to the adder than packed words do (section Zoned
operands). It starts only on an idle unit, so that the two pipe depths never
meet in the adder.

The freeze is a flip-flop in ``u_seq`` that is computed one cycle ahead from
the write pointers. It drives the enables of the clock gates of the alignment
stages, so its fanout is a few gates instead of every pipe register.

Alignment pipes
---------------

Each pipe takes one window of a stream line, rotates it by the byte offset,
unpacks it into digits, checks digits, signs and zones, and shifts the word to
the digit position common to both operands. Its four registered stages are
the read control captured with the SRAM read, the rotate, the unpack and the
shift, and each has its own clock gate. Arithmetic runs right to left, so the
sequencer reads the last word of an operand first. A zoned operand is read
in aligned regions of 16 bytes (section Zoned operands).

Register file, adder and multiply-accumulate
--------------------------------------------

The register file has four read ports and two write ports and is built from
standard cells. It holds the zero multiple and the nine multiples of a MUL,
the aligned multiplier and product words of a MUL and the aligned source words
of an EDIT (section Register file). The words of ADD, SUB, CMP, SRP and MOVE go
from the alignment pipes straight to the adder and bypass the register file.
The two write ports are never issued to one entry in the same cycle.

The adder adds one word a cycle with a carry in and a carry out, and gives the
sum and the sum plus one. The MAC adds one multiple a cycle into its
accumulator. Its own build adder also makes multiples. The register file and
the MAC are 16 digits wide whatever the value of ``LANES``.

Operand select
--------------

The operand select unit (``u_operand``) holds the muxes in front of the adder,
the build adder and the register file write ports, and the multiple register
input of the MAC. It also holds the multiplier digit register, which is loaded
from read port 0 and addresses read port 3, and the product register, which is
loaded from read port 1, and the EDIT source register, which is loaded from
the read ports and feeds the edit unit. A mux at the packer input takes the
product register in place of the adder's sum. Below 16 lanes the 15-digit multiplicand arrives
as two words, and a collect register assembles it, because the build adder
takes the whole 1x multiple at once.

Edit unit and result packer
---------------------------

The edit unit takes four pattern bytes a cycle and keeps the significance flag
and the source sign. An EDIT leaves one read slot empty between its source and
its pattern. In that slot's cycle the source words are read from the register
file into the EDIT source register, and the edit unit starts in the next
cycle, in which the first pattern group can already arrive. The register
keeps the read muxes off the edit unit's path from its start to its output
bytes. The packer turns digits into packed or zoned bytes,
inserts the sign, places the bytes at the destination offset and builds the
byte masks.

The sign goes into the first word of a result, but it depends on the last
word, whose flags reach the first word's write by the bypass of section
Pipeline in the same cycle. The packer therefore chooses the code from flags
of whole words, which are ready early, and not from the flags of the stored
digits and the overflow, which wait for the stored digit count. The true
result is zero when the sum of every word is all nines in a subtraction
(the adder's nines flag of each word), and when the sum of every word is
zero with no carry out in an addition or a product. The minus code is
written when the result is minus and the true result is not zero. An
assertion holds this equal to the rule on the stored digits and the
overflow at every stored result, in every simulation.

Pipeline
========

The add path is the reference for the pipeline. Its stage map at 16 lanes is
given in the following table, for the first word that an operation reads.
Cycle 0 is the stream buffer read of that word.

=====  ============================================================  ============================
Cycle  Stage                                                         Unit
=====  ============================================================  ============================
-1     issue, the read slot is computed and loaded into stage 0      ``u_seq``
0      stream buffer SRAM read, one address for each SRAM            ``u_abuf``, ``u_bbuf``
1      byte rotate by the offset                                     ``u_align_a``, ``u_align_b``
2      unpack, digit, sign and zone check                            ``u_align_a``, ``u_align_b``
3      digit shift to the common position                            ``u_align_a``, ``u_align_b``
4      add, with the operands straight from the alignment pipes,     ``u_add``, ``u_seq``
       and destination lookup
5      word flags, push into the hold                                ``u_pack``
6      selection of sum, sum plus one or nine's complement, sign     ``u_pack``
       insertion, placement and write mask
7      result buffer SRAM write at its start                         ``u_rbuf``
=====  ============================================================  ============================

Each SRAM of a pair has its own read address, so any window of up to nine
bytes (one word and its sign) comes out of one read even where it crosses a
line. The second word of an operation follows one cycle behind the first. Its
carry out is the end-around carry, and it reaches the selection of the first
word in cycle 6 by a bypass around the hold. The second word is written at the
start of cycle 8, which meets the bound of eight cycles from the stream buffer
read of the first word to the result buffer write of the last word, without
pauses. The bound is an assertion in the RTL, which covers every ADD and SUB
in every bench run, packed, zoned and mixed. Operations follow one another
without a bubble.

Two loops are held to one cycle. One is the carry from one word's add into the
next word's add in ``u_add``. The other is the accumulation in ``u_mac``, which
adds a multiple already read from the register file into the accumulator. Both
loops are kept free of the register file's read muxes, and the setup slack of
the MAC loop is reported from extracted timing at sign-off.

Zoned operands
--------------

A zoned word of 16 digits is 16 bytes, so at an odd placement it spans three
8-byte SRAM words, two of them in one SRAM. A 31-digit zoned operand at byte
offset 4 spans five, and needs three reads. The zoned path is therefore
shorter than the packed one, as follows.

* A zoned operand is read in aligned regions of 16 bytes, one 8-byte word
  from each SRAM of the pair, last region first. Where the field ends ``r``
  bytes short of an 8-byte boundary, word ``j`` is the lower 16 - ``r`` bytes
  of region ``j`` and the upper ``r`` bytes of region ``j`` + 1. The pipe
  keeps the previous region in a region register and forms word ``j`` when
  region ``j`` + 1 is read, so an operand of ``n`` words takes ``n`` + 1
  slots. The zones of each region are checked as it is read.
* A zoned word is unpacked and masked to its digit count as it is formed,
  because zoned unpacking takes only the low nibbles. In ADD, SUB, CMP and
  MOVE with any zoned field, the rotate register feeds the adder directly and
  the unpack and shift registers are bypassed. A packed operand of such an
  operation is read one slot later and takes the same short path, so both
  operands reach the adder together. SRP and MUL keep the four-stage path.
* The packer writes a zoned result as aligned regions of 16 bytes. The bytes
  of a word that belong to the next region wait in a carry register and are
  written with the next word, and a spill write follows the last word when
  its carry holds bytes of the field. The sign nibble is inserted after the
  byte placement.

The stage map of a 31-digit zoned SUB with a zoned destination is given in
the following table. Cycle 0 is the first stream buffer read.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
-1     issue, the first slot is loaded into stage 0
0      region 0 read from both SRAMs of each zoned stream
1      region 0 into the region register, region 1 read (a packed operand
       reads its word 0)
2      word 0 formed, unpacked and masked into the rotate register, region 2
       read (a packed operand reads its word 1)
3      word 0 added, word 1 formed
4      word 0 flags and push into the hold, word 1 added
5      word 0 selected with the end-around carry, its first region placed
6      result region 0 written at its start, word 1 selected and placed with
       the carry of word 0
7      result region 1 written at its start, spill placed
8      result region 2 (the spill) written at its start
=====  ====================================================================

The last write is at the start of cycle 8, as for a packed operation. The
worst latencies seen by the assertion over the bench runs are 8 cycles for
packed operations and for zoned ones with a zoned destination, and 7 cycles
where only the sources or only the destination are zoned.

Multiply
--------

MUL reads the multiplicand (A) and the multiplier (B) through the alignment
pipes. Both leave the pipes in cycle ``t0``, in which the multiplier word is
written into entry 10 and the multiplicand into entry 1 as the 1x multiple.
The adder and the MAC's build adder then make the 2x to 9x multiples and write
them through both write ports, and entry 0 is written with zero. The MAC takes
one multiplier digit a cycle, least significant first. Each digit is read from
entry 10 into the digit register, which addresses the digit's multiple one
cycle later, and the multiple is read into the MAC's multiple register. The
loop adds that register into the accumulator and shifts one digit into the
product word. In the cycle after the last step both write ports write the
two product words into entries 11 and 12, and read port 1 then reads them
into the product register, one a cycle, for the packer.

The schedule of the longest MUL (15 by 15 digits) is given in the following
table. Cycle 0 is the cycle that ends with the edge at which the descriptor
transfers to an idle unit, with both operands already in the stream buffers
and a 16-byte destination at offset 0, which takes one store beat, and ``t0``
is cycle 7. The completion is presented in cycle 36, the first cycle with
``cpl_valid`` = 1, so 36 cycles follow the transfer edge up to and including
it. A second store beat presents the completion one cycle later: a 16-byte
destination at offsets 1 to 15 completes in cycle 37. A shorter destination,
whose product is written in fewer words, completes no later.

================================================================  ==========  ===========
Step                                                              Cycle       From ``t0``
================================================================  ==========  ===========
descriptor accepted                                               0
capture, line count                                               1
start, result line and completion reservation, issue (stage -1)   2
stream read and alignment of both operands (stages 0 to 3)        3 to 6
multiplier and 1x written, 2x to 9x built, zero multiple written  7 to 11     t0 to t4
9x written                                                        12          t5
multiple loaded, one for each multiplier digit                    12 to 26    t5 to t19
accumulation, 15 steps                                            13 to 27    t6 to t20
product words written into the register file                      28          t21
product words read into the product register                      29, 30      t22, t23
product words into the packer                                     30, 31      t23, t24
last result buffer write                                          32          t25
drain, store beats and completion                                 33 to 36
================================================================  ==========  ===========

The workload run of the bench measures 36 cycles, which is 4 cycles inside the
goal of 40. The write and read of the product words through the register file
take 2 of them.

Performance
-----------

The rates at 16 lanes and the figures of the workload run that measure them
are given in the following table. The sustained rates hold for packed
operands. An ADD, SUB or MOVE takes one cycle for each word of the longest of
its sources and its destination, and a CMP one for each word of its longer
source, so a 15-digit ADD into a 31-digit destination takes two cycles. A
zoned operation takes one slot more than it has words and starts only on an
idle unit, and it has no rate target.

===============  ============================================  ========================  ============
Operation        Rate or latency                               Figure                    Goal
===============  ============================================  ========================  ============
ADD, SUB         one word (16 digits) a cycle sustained,       ``add_words_per_cycle``   at least 1.0
                 mixed signs included
MOVE             one word a cycle sustained                    ``move_words_per_cycle``  at least 1.0
MUL, 15 by 15    cycles from descriptor to completion          ``mul_cycles``            at most 40
CMP              one word a cycle                              none
SRP              one cycle for each word of its shifted        none
                 window: a 31-digit SRP takes 2 cycles with a
                 shift of 0 or +1, 3 with -16 to -1 or +2 to
                 +17, and 4 with any other shift, rounding or
                 not
EDIT             four pattern bytes a cycle (64 cycles for a   none
                 256-byte pattern)
===============  ============================================  ========================  ============

The testbench prints each figure as a line ``FIGURE name value``, and
sign-off holds the goals. The add burst is back-to-back ADD and SUB of
31-digit packed operands with mixed signs and offsets. The move burst is
back-to-back MOVE of 31-digit packed sources, with destination lengths and
offsets varied. In both bursts a 31-digit operation counts two words (those
of its longest source operand) whatever its destination length, and the
figure is the words of all operations but the first, divided by the cycles
between the first and the last completion of the burst. The store beats of
the first and the last operation move those completions, so the figure is the
sustained rate where the two have one destination length and offset. In the
workload run the first and the last operation of each burst store two beats
each, and both figures are 1.000. The MUL
figure counts the cycles after the edge at which the descriptor of the longest
MUL transfers, with both operands already accepted on the return channels and
a 16-byte destination at offset 0, up to and including the first cycle with
``cpl_valid`` = 1 (section Multiply).
Operands are delivered beforehand, and the store
and completion channels are never paused during a measured burst. The
workload run of the RTL at 16 lanes prints 1.000 for both rates and 36 for
``mul_cycles``.

Memories
========

The six SRAMs are instances of the kit's two-port ``fakeregfile_128x64``. The
properties of this macro that this specification rests on are listed in the
following table.

==========================  ===================================================
Property                    Value
==========================  ===================================================
Organization                128 words of 64 bits, one read and one write port
Write mask                  one bit per data bit
Size                        8.36 x 33.6 um (280.9 um2)
Signal pins                 210, all on the left edge on M4
Blockage                    M1 to M4 over the whole body
Read                        registered, data valid after the ``rclk`` edge
Read data, read enable low  not valid after the next ``rclk`` edge
Clock to output             218 ps typical, 240 ps with the 10% derate
Setup and hold              50 ps typical, 55 ps with the 10% derate
Timing views                typical only
==========================  ===================================================

Every timing and power figure that rests on the typical-only view is an
estimate. Sign-off derates the view by 10%.

Each SRAM is instantiated through the wrapper ``dsu_sram_2p``, which holds a
clock gate for each port (``u_read_gate`` on ``rclk``, ``u_write_gate`` on
``wclk``) and the SRAM itself (``u_sram``). Its ports are listed in the
following table.

======================  =========  ==================================================
Port                    Direction  Function
======================  =========  ==================================================
``clk``                 in         the unit clock, before the gates
``scan_en``             in         test enable of both gates
``read_clock_enable``   in         opens the read gate, a superset of the read enable
``read_enable``         in         ``ren_in``
``read_address``        in         ``raddr_in``
``read_data``           out        ``rdata_out``
``write_clock_enable``  in         opens the write gate, a superset of the write
                                   enable
``write_enable``        in         ``wen_in``
``write_address``       in         ``waddr_in``
``write_data``          in         ``wdata_in``
``write_mask``          in         ``wmask_in``
======================  =========  ==================================================

Read data are valid only in the cycle after a read. The kit's behavioural
model of the register file sets its read data unknown at every read clock edge
at which the read enable is low, and states that a read fails then. That model
has one port and pin names that differ from the kit's LEF and Liberty, so it
does not describe this macro fully, but it is the kit's only statement of read
behaviour. Release 1.1 relied on the data holding while the read enable was
low, in the freeze and in the drain. Release 1.2 removed that reliance
(section SRAM reads).

The bench's model of the macro is strict. After a read clock edge with the
read enable low, its read data are unknown in the four-state simulator and
the complement of the last word read in the two-state one, so that a read
that relies on held data fails in both.

A read and a write of the same address at one edge are assumed to return the
old word, as the bench's model does. The kit's views do not state it. Such a
collision reaches a stream SRAM only where the read word is not used, at the
tail of a read window or in a read repeated for the other stream in a
freeze. The packer writes each memory of a result pair only when its mask
enables a bit, and the line that the drain reads again for a waiting line
beat is never written. A waiting empty beat (the beat of a job that
completed with an error) reads its address again too, and that address can
be the next job's first line while the packer writes it. The word of an
empty beat is never stored, so that collision is harmless, and the result
buffer's collision assertions leave it out (design review, K2).

SRAM reads
----------

Every read word is used in the cycle after its read, or read again. Two places
hold a read word for longer, and both read it again in every cycle that they
hold it.

* Freeze. While the pipes are frozen, the alignment read stage holds the word
  read at the last edge before the freeze. ``u_seq`` keeps the line addresses
  of each cycle's reads, and while frozen presents them again with the read
  enables high, so that each frozen cycle repeats the reads of the cycle before
  the freeze and the word is valid when the freeze ends. A stream that the
  read stage's slot does not read is read again too, which is harmless.
* Drain. A line read by the drain waits while the store register is full and
  ``st_ready`` is low. ``u_rbuf`` keeps the address of each cycle's read, and
  reads it again in every cycle that the word waits, in place of a new read.

A line that is read again must not be overwritten in the meantime. The drain's
lines are freed only when their store beat is accepted. An empty job, the one
beat of an operation that reserved result lines and completed with an
exception or error, frees all of its lines when that beat is accepted, so
lines are freed in order. Release 1.2 freed them in the cycle after the job
was taken, while the line ahead of them could still wait for the store
register. With the result buffer full, a new operation then reserved that
line and the packer overwrote it before the store beat left (design review,
finding G1). A stream's lines are
released when the operation's last slot enters the read stage, and a freeze
never begins while that slot is in the read stage: the next slot either
belongs to an operation whose lines are all present, because a cut-through
start needs empty pipes, or reads nothing. The earliest write into a released
line comes three edges after its release, when the slot has left the read
stage.

Two forms of the fix were considered. A capture register on the read data
would take 128 flip-flops and 128 selects for each pipe and 128 more for the
drain. Reading again takes 35 flip-flops (14 for each stream's two line
addresses and 7 for the drain's), a 2:1 select on each SRAM address pin and
an OR on each read enable. The address registers load the SRAM pins'
addresses in every cycle, so they need no enable. Reading again was chosen as
the smaller change for an ECO on release 1.1's routed database, and release
1.3 keeps it in the RTL. Freeing an empty job's lines with its beat takes 10
flip-flops, which carry the number of lines that each beat frees through the
drain's pending and store registers, in place of the sequencer's 5-bit free
count. Rates and latencies are unchanged: no
cycle is added to the add path, a freeze or a store pause ends in the same
cycle as before, and the ports behave exactly as in release 1.1.

The extra reads occur only in frozen cycles and in cycles in which the drain
waits, at most one read of each SRAM of a pair per cycle, which is the rate of
normal streaming, so a frozen or waiting cycle takes no more SRAM power than
a cycle of an unpaused stream. From release 1.6 the read clocks are gated
(section SRAM clocks), and the read gates stay open in every frozen and
waiting cycle, so each read again costs the kit model's clock energy of one
read. A freeze also reads again the stream that the read stage's slot does
not read. No read enable is narrowed, because the workload of the power
record (runs/power.rst) has no freeze and no store pause, so these reads cost
nothing there. The drop budget adds the specification's 3 mW for each SRAM,
whatever its read rate, to the power at the workload (section Power grid).

Stream and result buffers
-------------------------

Each buffer pairs two SRAMs into 128 lines of 128 bits (2 KB). The low SRAM
holds bytes 0 to 7 of a line and the high SRAM bytes 8 to 15. A line is read
only from the cycle after the one in which it was written, because a read of
the address written at the same edge returns the old data.

The longest operand that a valid descriptor reads is 256 bytes at byte
offset 15, which takes ceil(271 / 16) = 17 lines. A stream buffer therefore
holds seven such operands with 9 lines to spare, and many more of the 2 lines
that a 31-digit packed operand takes. A descriptor that completes with an error
can take up to ceil((15 + 511) / 16) = 33 lines, which the sequencer releases
unread and which also fit.

``opa_ready`` and ``opb_ready`` are registered and are computed from the free
line count of the next cycle, so no beat is lost when a ready falls.

The result buffer is written by the packer with a write mask of one bit per
data bit, set four bits at a time for every nibble of the word, because packed
words meet in the middle of a byte. It is drained to the store channel in
address order. The drain
recomputes the mask of each beat from the destination offset and length. With
at most 17 lines reserved for each operation, at least seven results of the
longest kind fit in the buffer at once.

Register file
-------------

The register file holds 16 entries of 64 bits in standard-cell flip-flops,
whatever the value of ``LANES``. Each entry has its own clock gate, which a write of
either port opens. The internal reset opens every gate, and the entry then
takes the data of port 0, so no entry content is assumed from a reset. The
read ports are combinational. Below 16 lanes a word fills the low
4 x ``LANES`` bits of its entry.

The entry map is given in the following table. A MUL has ceil(15 / ``LANES``)
multiplier words and ceil(32 / ``LANES``) product words, and an EDIT has
ceil(31 / ``LANES``) source words. Each aligned word takes an entry of its own,
because a write replaces a whole entry.

=============================  ==========  ==========  ==========
Content                        16 lanes    12 lanes    8 lanes
=============================  ==========  ==========  ==========
zero multiple (MUL)            0           0           0
multiples 1x to 9x (MUL)       1 to 9      1 to 9      1 to 9
multiplier words (MUL)         10          10, 11      10, 11
product words (MUL)            11, 12      12 to 14    12 to 15
source words (EDIT)            10, 11      10 to 12    10 to 13
unused                         13 to 15    15          none
=============================  ==========  ==========  ==========

A MUL or an EDIT starts only when no other MUL or EDIT is in flight (section
Descriptor sequencer), so the two share entries 10 to 15. The unused entries
are left unwritten and are never read, because no other value of either
operation needs an entry.

An operation writes every entry that it reads before it reads it. Every MUL
writes entry 0 with zero, and every MUL and EDIT reads all of its multiplier or
source words whatever the length of its operand, so that a short operand never
meets a word of an earlier operation. The alignment pipes give zero words past
the operand's digits, as for the shorter operand of an ADD. This costs a short
EDIT source one read slot at 16 lanes. An invalid multiplier digit (above 9)
is replaced by zero and indexes the zero multiple, and its MUL completes with
a data exception and stores nothing. The RTL asserts in every simulation that
each entry that a MUL or an EDIT reads was written by the same operation.

The port use of a MUL at 16 lanes is given in the following table, from the
cycle ``t0`` in which both operand words leave the alignment pipes (section
Multiply). Only the reads whose data is used are listed. Read port 2 is held on
entry 1, and read port 3 is addressed by the digit register.

=========  ===========  ======  =======  ==========  ================  ================
Cycle      Read 0       Read 1  Read 2   Read 3      Write 0           Write 1
=========  ===========  ======  =======  ==========  ================  ================
t0                                                   10 <- multiplier  1 <- 1x
t1                              1                    2 <- 2x           0 <- zero
t2                              1                    4 <- 4x           3 <- 3x
t3         4            4       1                    7 <- 7x           5 <- 5x
t4         10, digit 0  1                            8 <- 8x           6 <- 6x
t5         10, digit 1                   digit 0     9 <- 9x
t6 to t18  10, digits                    digits 1
           2 to 14                       to 13
t19                                      digit 14
t21                                                  12 <- product 1   11 <- product 0
t22                     11
t23                     12
=========  ===========  ======  =======  ==========  ================  ================

The multiple of digit 0 is taken from the adder's output register where the
digit is 9, because 9x is written in the same cycle. Below 16 lanes each
multiplier word is written into its entry through port 0 as it leaves the
alignment pipe, port 0 writes the zero multiple in the first build cycle, port 1
writes 1x to 9x, and the product words are written two a cycle, the even word
through port 1 and the odd word through port 0.

An EDIT writes each source word into its entry through port 0 as the word
leaves the alignment pipe. In the next cycle read ports 0 to
ceil(31 / ``LANES``) - 1 carry the source words into the EDIT source register
and to the zero test of the condition code (section Edit unit and result
packer).

The ports need no arbitration between operations. A MUL and an EDIT never
overlap, and the words of ADD, SUB, CMP, SRP and MOVE never use the file. A
write and a read through the file would put at least one cycle into the add
path, which has no cycle to spare within its eight (section Pipeline). Within a
MUL, write port 0 takes an operand word only in a cycle that the schedule
leaves free, and the RTL asserts this and that the two write ports never
address one entry in the same cycle.

Clocking
========

There is one clock domain and no divided clock. Every clock gate is an
instance of ``dsu_clock_gate`` around the kit's integrated clock gate cell,
with its test enable tied to ``scan_en``. The gated groups are listed in the
following table. The SRAM gates sit in the wrapper ``dsu_sram_2p``
(``u_read_gate`` and ``u_write_gate`` of each SRAM), and the idle gates are
named ``u_idle_gate`` inside their unit or ``u_add_gate`` and
``u_operand_gate`` at the top.

=====================================  =====  ============================================
Group                                  Gates  Enable
=====================================  =====  ============================================
register file entry                    16     a write of either port to the entry
alignment stage (four per pipe)        8      not frozen, and a valid word entering or
                                              held
MAC (``u_mac_gate``)                   1      MUL in progress
edit unit (``u_edit_gate``)            1      EDIT in progress
packer hold                            1      a word pushed into the hold
stream SRAM read port                  4      the stream's read enable from the
                                              sequencer, a read in stage 0 or a freeze
stream SRAM write port                 4      a beat in the stream's capture register
result SRAM read port                  2      a drain walking a job, a job waiting, or
                                              a read word waiting for the store register
result SRAM write port                 2      a word in the packer's hold, or an edit
                                              group
sequencer (``u_seq``)                  1      a descriptor captured or queued, an
                                              operation in flight, or a slow operation
                                              holding the unit
packer outside the hold (``u_pack``)   1      an operation in flight
drain (``u_rbuf``)                     1      an operation in flight
adder (``u_add_gate``)                 1      an operation in flight
operand select (``u_operand_gate``)    1      an operation in flight
stream line counters (``u_abuf``,      2      a beat in the capture register, or a
``u_bbuf``)                                   release of lines
=====================================  =====  ============================================

The internal reset is ORed into the enable of every gate. Each enable is
taken from registers, with no port on its path, because a gate's clock pin is
early in the tree and its enable loses that advance. All but the result SRAMs'
read enables pass one or two gates after their registers (section Timing
budgets).

SRAM clocks
-----------

The kit's SRAM model charges internal power at every edge of ``rclk`` and
``wclk``, whatever the read and write enables do, so each port's clock passes
a gate that opens only in cycles that may access it. The gate's enable is an
input of the wrapper apart from the port's own enable, and it is a superset of
that enable: the gate may open in a cycle without an access, and it must never
be closed in a cycle with one. The wrapper asserts this in every simulation.

A stream SRAM's write gate opens on the capture register's valid bit, which
is also its write enable. Its read gate opens on the sequencer's read enable
of the stream, a read in stage 0 or a freeze, which is also the SRAM's read
enable, so the reads again of a freeze keep their clock (section SRAM reads).

The result SRAMs' write enable comes late, through the hold's read mux and
the final of the operation's last word, and release 1.5's worst path ends
there (+42.8 ps at 900 MHz). A clock gate checks its enable at its own clock
pin, which is earlier than the SRAM's, so the write gate takes an earlier
enable instead: a word in the packer's hold (the hold count, one gate after
its registers) or the edit unit's output valid. A decimal write needs a word
in the hold, so the gate may open early but never misses a write. The read
gate opens while the drain walks a job (``active``), while a job waits at the
head of the drain (``job_valid``) or while a read word waits for the store
register (``pending``). A read needs a job, and the reads again of a waiting
drain happen only while a word is pending, so the gate covers every read
without ``st_ready`` on its path.

The SRAM clock gates are part of the register clock tree, not of a separate
macro tree, and each drives one SRAM clock pin. The A and B stream SRAMs are
clocked ahead of the registers that drive their inputs, so that their hold
needs no delay cells. The clock pins of their gates take an early tap of the
tree, through a buffer on the way from the tap's driver to the gate (section
SRAM clock taps of the compact derivative), and lead their drivers by 20 ps at
FF, 25 ps in the 1 GHz grade. The result SRAMs and their gates level with
their drivers (section Timing budgets).

Idle unit
---------

An operation is in flight from the cycle after its allocation in the
completion queue to its completion. The sequencer keeps a flag for this,
registered from the allocation and the queue's pointers of the cycle before,
which stays set until the cycle after the last completion. Every word, job,
beat, hold entry and product belongs to an operation in flight, so the
adder, the operand select, the packer outside its hold and the drain load
their registers only while the flag is set, and their gates open on it. The
sequencer's gate also opens on a captured or queued descriptor, and while a
slow operation still holds the unit, because a descriptor is counted and a
configuration packet is taken before any operation is in flight. The stream
buffers' line counters change only with a captured beat or a release of
lines.

The wake logic stays on the free-running clock. Its registers are listed in
the following table. With nothing in flight (after reset, no transfer on any
channel, ``st_ready`` and ``cpl_ready`` high), these are the only flip-flops
clocked, besides the clock gates themselves.

======================================  =====  ======================================
Registers                               Flops  Reason
======================================  =====  ======================================
descriptor capture and its valid bit    62     a beat is taken in the cycle it is
                                               offered
operand capture and valid bits          258    as above, for each return channel
``desc_ready``, ``opa_ready``,          3      take ``rst_n`` from the port
``opb_ready``
``cpl_valid``, ``st_valid``,            3      take ``rst_n`` from the port
``st_last``
in-flight flag                          1      drives the idle gates
reset registers                         2      drive the internal reset
======================================  =====  ======================================

The descriptor capture keeps 61 bits after synthesis, the fields that the
unit reads. Each idle gate's enable covers every cycle in which a register
behind it would load, so every register changes at the same edge as in
release 1.5 and no cycle is added at any port. Each gated unit asserts in
every simulation that nothing that loads its registers happens while its gate
is closed. Three groups of registers load in every cycle without a
condition: the line addresses that the freeze and the drain read again, and
the fields of stage 0 other than its valid, read and release flags. They may
keep an older value while their gate is closed, and they are read only behind
a flag that needs the gate open, so no port sees it.

Power plan
----------

Release 1.5's power on the workload at SS at 900 MHz is sign-off's
56.41 mW of run 33. Its parts by class are given in the following table.

============================================  ==========
Class                                         Power
============================================  ==========
standard cells                                8.48 mW
the specification's fixed 3 mW for each SRAM  18.0 mW
the kit's SRAM model                          29.93 mW
============================================  ==========

The largest units by sign-off's instance powers are given in the following
table. The three buffers' figures are almost all at their SRAM clock pins.

=============  ==========
Unit           Power
=============  ==========
``u_rbuf``     10.27 mW
``u_abuf``     10.16 mW
``u_bbuf``     10.12 mW
``u_seq``      2.14 mW
``u_align_a``  0.44 mW
=============  ==========

Release 1.5 tied every SRAM clock pin to the free-running clock, so nearly
all of the kit's model figure is paid in cycles without an access, and all
of it while the unit is idle. Its routed layout had 3,063 flip-flops on no
clock gate (2,125 in ``u_seq``, 205 in ``u_rbuf``, 192 in ``u_operand``, 150
in each stream buffer, 130 in ``u_add``, 109 in ``u_pack`` and the two reset
registers) and 2,643 behind one. These figures, from the power record
(runs/power.rst), are the reason for the RTL change of release 1.6, which
gates each SRAM port's clock and stops the free-running registers while no
operation is in flight. Synthesis of the changed RTL (development run 34r3)
leaves 329 flip-flops on no clock gate, the wake logic of section Idle unit,
and has 46 clock gates against 27.

Reset
=====

``rst_n`` is synchronous and active low, because the kit's scan flip-flops
have no asynchronous reset. The unit has one clock domain, so a reset of that
domain resets the whole unit. The channel partners are reset by the same
signal and drop every outstanding descriptor and return. The sequence seen at
the ports is specified in the Manacor-DSU Interface Specification, section
Reset.

The ready and valid flip-flops of the channels take ``rst_n`` straight from
the port, and they are low from the first edge that samples ``rst_n`` low.
Every other flip-flop takes the internal reset. ``rst_n`` is registered twice,
and the internal reset is the OR of the two registers, so it
lasts two cycles after a one-cycle pulse and ends one cycle after the last
edge that samples ``rst_n`` low. The readies are also held low by the first
register. They rise at the edge after the first edge that samples ``rst_n``
high, and the earliest transfer is at the third edge that samples it high,
when the internal reset has ended. No port therefore accepts a transfer while
the logic behind it is in reset.

The internal reset opens every clock gate, the SRAM and idle gates
included. A stage that is frozen or idle therefore resets with the rest of
the unit, even after a reset of one cycle. The ready and valid flip-flops of
the channels, ``st_last`` and the reset registers stay on the free-running
clock (section Idle unit), so they act on ``rst_n`` at the same edge as
before.

Scan and test
=============

The macro is full scan with 16 chains. The scan flip-flops replace the
functional ones after the floorplan, and the chains are stitched by location
after a first global placement, each up the west half of a stripe of the
core and down its east half. The chains are balanced by flop count, so each
holds the flop count divided by 16, within one. The 5,705 flip-flops of
release 1.3 give nine chains of 357 and seven of 356, and the 5,707 of
release 1.6 eleven of 357 and five of 356. The 31 spare
flip-flops are on no chain (section Spare cells). Once the clock tree is built, the flops of
each chain are put in order by clock leaf, so that two neighbours on a chain
share a leaf wherever the chain allows. A link between two leaves takes the
skew and the OCV of their uncommon clock paths into its hold check, and a
link within one leaf kept at least +10.9 ps of hold at FF before any repair
(run record "Scan order by clock leaf and hold delay cells"). Hold repair
uses the kit's delay cells where they give more delay for the area than
buffers.

``scan_en`` selects the shift path of every scan flip-flop and the test enable
of every clock gate. It gets its own buffer tree. In the RTL the chains do not
exist and ``scan_out`` is tied to 0. Every chain end drives its ``scan_out``
port through a buffer.

The project's own tests add the following to sign-off. Each runs in
``make signoff`` on the RTL and the released layout, and their state in run
29 of the run records is given in the table.

==============================================================  ===============================
Test                                                            State
==============================================================  ===============================
four-state simulation, no control output unknown after a        passes
reset of one cycle, and a MUL 7 x 105 after the power-up
reset and after a reset of one cycle stores known and
correct bytes
testbench build at ``LANES`` = 8 with back-to-back SUBs and     passes
the hold assertion (section Sizing parameter), with the zoned
and mixed cases of the bench runs ``basic`` and ``stalls``
scan shift simulation through every chain                       passes on the final netlist,
                                                                16 chains of 356 and 357 flops
the final netlist against the RTL, equivalence proof            equivalent
floorplan and scan targets of the routed layout                 22 of 22 checks pass
setup slack of the multiply-accumulate loop, extracted, at SS   +74.6 ps at 900 MHz,
                                                                +213.6 ps at 800 MHz
macro's own drop with the chip's feed at the 900 MHz grade's    1.35% on VSS, 1.08% on VDD
power, at most 2.0%
==============================================================  ===============================

Each of these tests has a planted fault in the sign-off configuration, on
which it must fail, and the faults of the layout's tests are planted only at a
release. Release 1.9 adds three tests of each layout's routed netlist to
``make signoff``: the test rule check, the scan patterns against their
coverage target and the simulation of those patterns (section Manufacturing
test). Each has its own bad input, run by hand (``make test-rules-bad``,
``make pattern-sim-bad`` and ``make pattern-faults``).

Mutants that survive
--------------------

Sign-off draws 50 mutants of the RTL, and the testbench catches 29 of the
30 drawn over all modules and 19 of the 20 drawn in control logic (sign-off's
mutant check on the RTL of the register file change). The two mutants in
register file entries 10 and 11 that survived before that change now alter
the product of every MUL, and the bench catches them. A survivor in the zone
check of the zoned path, drawn after the review fixes, led to the cases of
invalid zones below the sign at every position, which catch it.

The two survivors are in the adder, and the reasons why no port sequence
shows them are given in the following table.

==============================================  ==============================================
Mutant                                          Reason it changes no port
==============================================  ==============================================
``u_add``, one digit of the sum plus one        A word's sum plus one is used only when its
inverted where the lower digits are nines       lower words are all nines and the end-around
                                                carry is 1. A word whose lower words sum to
                                                all nines has no carry in, so its sum plus one
                                                comes from the adder's first candidate and the
                                                mutated one is never selected. Word 0 of a
                                                subtraction has no carry in at all, and the
                                                zoned path enters the adder in the same way.
``u_add``, the sum register loaded in every     The sum is read only in the cycle after a valid
cycle                                           word, so the extra loads are never read.
==============================================  ==============================================

Both are proved. Each mutated adder is placed in a wrapper that shows the
adder's outputs only where the design reads them, and is proved equal from
reset to the original adder in the same wrapper (``make mutant-proofs``, run
record "Adder mutants in their context"). Both proofs pass, and both fail
once the wrapper shows every output. The context of each proof and the
assertions that hold it in the design, in every simulation, are given in the
following table.

==================================  =========================  ==============================
Mutant                              Context of the proof       Assertions
==================================  =========================  ==============================
``u_add``, one digit of the sum     The sum plus one is read   ``dsu_pack``: a subtraction's
plus one inverted where the lower   only after a word whose    word after lower words of all
digits are nines                    carry in was 0.            nines follows a word that did
                                                               not carry. ``dsu``: word 0 of
                                                               a subtraction has no carry in.
``u_add``, the sum register loaded  The sum, the sum plus one  ``dsu``: the packer takes an
in every cycle                      and the nines flag are     adder word, and the multiply
                                    read only in the cycle     schedule reads the sum, only
                                    after a valid word.        with a valid sum, and a product
                                                               word is never a subtraction.
==================================  =========================  ==============================

Each assertion was seen to fail on a copy of the RTL with its context broken.
The register file's ports have paths that no MUL or EDIT uses at 16 lanes
(design review finding F4). A mutant drawn there would change no port. None
was drawn, and the register file's unit test covers every entry through each
port.

The RTL of release 1.6 draws another set (development run 34r4, sign-off's
mutant check at 800 MHz). The testbench catches 29 of the 30 drawn over all
modules and 18 of the 20 drawn in control logic. Two survivors are the adder
mutants above. The third holds the result SRAMs' read clock enable at 1. A
clock gate that opens in more cycles changes only power, because the strict
model leaves the read data unknown after an edge without a read, and the
design reads SRAM data only in the cycle after a read (section SRAM reads).
No port shows it, so no bench can catch it.

Manufacturing test
==================

The macro is tested on the tester through its scan ports alone. The
patterns target single stuck-at faults of the routed netlist and are
generated by the project's own pattern generator (``dft/``), because no
ATPG tool is installed. Every layout of the release (release 1.6, the
compact derivative and the 1 GHz grade) has its own routed netlist and so
its own patterns, built by ``make patterns`` as a hand-off view.

Fault model
-----------

A fault is a stuck-at 0 or a stuck-at 1 on one signal pin, input or
output, of one standard-cell instance of the routed netlist. Every signal
pin of the cell's Liberty counts, connected or not, and an unconnected
output's faults are unused. The SRAM macros, the fill, tap and decap cells
and the supply pins carry no faults. This uncollapsed list is the base of
every coverage figure. Release 1.6's routed netlist has 140,996 signal pins,
so 281,992 faults.

The generator works on a collapsed list. Each cell's Liberty function is
broken into AND, OR, NOT and XOR nodes, and every input pin on a net with
more than one load pin gets a node of its own, ahead of any fanout inside
the cell, so that a fault on that pin differs from one on the driver. Loads
are counted by pin, so two pins of one cell on the same net are two loads.
On a net with exactly one load pin, that pin's faults are the driver's and
collapse onto them. Faults that map to the same
node and value are equivalent and are simulated once. The collapsed count
is reported beside the uncollapsed one.

A fault on a clock-path pin (a clock buffer or inverter, a clock gate's
``CLK`` or ``GCLK``, a flip-flop's ``CLK``) of either value removes the clock
edges below it. It is modelled as a flip-flop that neither shifts nor
captures.

Test protocol
-------------

Shift and capture both run at 100 MHz on ``clk``. Inputs change at the start
of each 10 ns cycle, outputs are strobed at 4 ns and ``clk`` rises at 5 ns.

1. The load and unload procedure holds ``scan_en`` at 1, ``rst_n`` at 1 and
   every other functional input at 0, and shifts 357 cycles, the longest
   chain. A chain of 356 takes 0 on its ``scan_in`` in the first cycle. Each
   cycle strobes ``scan_out`` before the edge, so the cell nearest the
   output is read first, and a chain of 356 is not compared in the last
   cycle.
2. The capture procedure is one cycle with ``scan_en`` at 0, every other
   input (``rst_n`` and ``scan_in`` included) forced to the pattern's value,
   every output strobed and one ``clk`` pulse. A memory pattern (section
   SRAM shadow) calls it three times in a row, each with its own values.
3. The chain test comes first: two loads of ``0011`` repeated on every chain,
   the second unloading the first, with no capture. Each capture pattern
   then loads its state while the previous pattern's capture is unloaded,
   and a last unload follows the last capture.

Every scan data string in the STIL file has the loop's 357 characters. A
chain of 356 has a leading 0 in its scan-in string and a trailing X in its
scan-out string. The first character of a scan-in string is shifted in
first, and the first character of a scan-out string is strobed first.

``rst_n`` is synchronous, so it is an ordinary input in capture and the
patterns use it as one. With ``scan_en`` at 1 the clock gates' test enable
keeps every gated clock running through the shift. In capture the gate's
latch is open while ``clk`` is low, so a gated flip-flop captures only when
its enable is 1 in that cycle and holds otherwise. The generator models
exactly that, from the flip-flop's clock path and the gates on it.

The SRAMs are clocked during the shift and may be written with whatever the
chains hold. Their read data is taken as unknown in every capture, and no
strobe that depends on it is compared.

Scan cells
----------

The kit's scan flip-flop has only the ``QN`` output. Its Liberty stores the
complement of the selected input (``SI`` in shift, ``D`` in capture) and
drives it on ``QN``, so every position of a chain inverts. A chain of 357
flip-flops inverts between ``scan_in`` and ``scan_out`` and a chain of 356
does not. The STIL file gives each chain's inversion and its cells in order
from ``scan_in``, and the generator converts state values to port levels
position by position.

Fault classes
-------------

Every fault ends in one class of the following table.

=======  ========================  ==============================================================
Class    Name                      Meaning
=======  ========================  ==============================================================
DS       detected by capture       a capture pattern's strobe differs, both values known
DC       detected by chain test    the chain test's unload differs, from a sequential simulation
                                   of the two loads
TI       tied                      the stuck value is the value that a tie cell forces on the line
UU       unused                    no path from the line to an output, a flip-flop, a clock
                                   enable or an SRAM input
UR       redundant                 no test exists even with the SRAM outputs free as inputs and
                                   the SRAM inputs observed, proved by a complete search
AU       ATPG-untestable           no test in the capture model with the SRAM outputs unknown,
                                   but not proved redundant
AB       aborted                   the search stopped at its limit
=======  ========================  ==============================================================

TI, UU and UR are undetectable. A line in the fanout of ``scan_en``, on a
clock path or with a path to a scan flip-flop's ``SI`` is never called
redundant, because the capture model fixes ``scan_en`` at 0 and the clock
at one pulse, and such a line may show only in shift. The SRAM clock pins
count among the SRAM inputs that the search for redundancy observes.

A pin whose net also drives another input of the same cell can be
redundant inside the cell. In 5,129 of release 1.6's 6,341 AO32x1 cells, for
example, ``A2`` and ``A3`` share a net, so ``A2`` stuck at 1 never changes
the output. The generator finds such faults from the cell's Liberty truth
table with the shared inputs merged, classes them UR before any search, and
reports them apart from the redundancies that the search proves.

A fault takes the first class that it meets in the order TI, UU, UR by
shared inputs, detected (DS or DC, by the generator's first detecting step),
UR by search, AU and AB. A strobe that is unknown in the faulty machine and
known in the good one is not a detection. The coverage figures are:

- test coverage = (DS + DC) / (all faults - TI - UU - UR)
- fault coverage = (DS + DC) / all faults

AU and AB faults count as not detected. The target is a test coverage of at
least 98.0 % for each routed netlist. Fault coverage is always lower,
because its base keeps the undetectable faults.

The chain test credits DC only from its first unload, which the generator
simulates in full from an unknown start. A clock-path fault leaves its
flip-flops at an unknown value in that simulation, so one that the first
run misses is simulated twice more, with every flip-flop starting at 0 and
then at 1, and is DC only if both runs see it. A flip-flop without a clock
holds one constant, and the chain test's ``0011`` data put both values
through every later cell, so either constant is seen.

SRAM shadow
-----------

The SRAMs are black boxes for test. A fault whose every path to a strobe
ends at an SRAM input can't be observed, and a line whose every source is
an SRAM output can't be controlled. Both groups are counted from the
netlist's structure before any pattern is generated (``make patterns``
writes the count). In release 1.6's routed netlist they hold 7,258 and
1,678 faults, 8,936 in all. With the SRAM read data unknown, a further
group is lost wherever the data meet other logic: the read data reach
404 flip-flops through 1,475 cells (the alignment units' region and rotate
registers, the result buffer's store register and the sign nibbles), and
a one-frame analysis with the read data unknown loses about 21,700 faults,
against about 1,800 with them free. The shadow is thus about 20,000 faults,
near 8 % of the base, and one capture per pattern can't reach the target.

The patterns therefore include memory patterns of three captures. The
first capture writes a line of an SRAM, the second reads the same line
(never at the write's own edge, whose read returns the old contents), and
the third captures the read data in the registers that take them. The
generator models each SRAM as a two-port memory with registered read data,
unknown until written within the pattern, and unknown after a read-clock
edge with the read enable low, as the testbench's model of the memory
behaves. The address buses, clocks and data buses come from the macro's
Liberty, and the read enable, write enable and write mask, which have no
Liberty function, follow that model. A memory pattern is found by a PODEM
search on three copies of the capture model, in which the third frame's
read data equal the first frame's write data where the line matches, and
its faults are simulated with each faulty machine's own memory contents.

The macro has no memory built-in self-test and no bypass of the SRAMs, so
the arrays themselves are not tested. A test point or bypass on the read
data would change the RTL and is left to a later release.

Test rule check
---------------

``make test-rules`` checks the netlist before any pattern is generated. Every
flip-flop must lie on a chain from a ``scan_in`` port to the ``scan_out``
port of the same index, or be one of the 31 spares. Every flip-flop's clock
must come from ``clk`` through buffers, inverters and clock gates alone,
with no flip-flop on the falling edge, and each gate's test enable and each
flip-flop's scan enable must be driven from ``scan_en`` through buffers and
an even number of inverters, so that every flip-flop shifts with ``scan_en``
at 1. The router's repair puts inverter pairs into the ``scan_en`` tree (up
to ten on a path), which is why inverters are allowed there. The
spares take their clock and enables from tie cells and are exempt. The netlist may hold no combinational loop, and the only sources of
unknown values are the SRAM outputs and the unused spare flip-flops. The
check must fail on a copy of the netlist with one flip-flop cut from its
chain.

Pattern generation
------------------

The generator reads the routed netlist and the cell functions from the
kit's Liberty. It first classes tied, unused and shared-input faults from
the structure. Random patterns then run with parallel fault simulation
until their yield falls, the chain test is simulated against the faults
still left, and a PODEM search targets the rest, with dynamic compaction
and a random fill of the unassigned inputs. Every fault that PODEM aborts
or calls untestable goes to a SAT search of the generator's own, whose
three-valued encoding keeps the SRAM read data unknown, so that a test it
finds is a test in the generator's simulation. A fault that the search
proves untestable is searched again with the SRAM outputs free and the
SRAM inputs observed, which separates UR from AU. The memory patterns
follow (section SRAM shadow), and a last pass drops the patterns that
detect nothing new in reverse order. The seed and thread count are fixed,
so a rerun gives the same patterns.

Each pattern file is proved on the routed netlist by a simulation that
shares no code with the generator (``make pattern-sim``). It reads the STIL
file, applies every pattern through the ports with the protocol above and
the testbench's SRAM and clock gate models, and compares every expected bit.
It must fail with one expected bit flipped and with each of 20 detected
faults, drawn at random, injected into a copy of the netlist.

Transition faults
-----------------

Transition-delay patterns (launch on capture at the functional period) are
not generated in this release. The generator has one capture frame, and a
launch-on-capture test needs two frames and a capture pulse at the
functional period, which the tester's 100 MHz protocol above does not give.

Floorplan
=========

Outline
-------

The outline is sized for 50% utilization of the routed design, which counts
the cells with their hold, clock and repair buffers, the taps and the macros
over the core area. The first floorplans used a core of 160 x 100 um, sized
from the planned 48,000 cells, and reached only 38.8% at global route. The
core was then resized from the first placement and global route of the
complete RTL, and widened once more when the RTL grew. The outline was frozen
at RTL freeze (commit 924229f) with the figures of the first full routed
pass, as derived in the following table.

==========================================================  ==================
Item                                                        Value
==========================================================  ==================
standard cells of the routed design, without taps           4,621.2 um2
six SRAMs, 6 x 8.36 x 33.6 um                               1,685.4 um2
taps                                                        52.8 um2
cells, taps and macros                                      6,359.4 um2
core area for 50%, 6,359.4 / 0.50                           12,719 um2
frozen core, 141.48 x 89.1 um (2,620 sites by 330 rows)     12,605.9 um2
utilization of the routed design, 6,359.4 / 12,605.9        50.4%
margin on every side, four rows of 0.27 um                  1.08 um
frozen die, 143.64 x 91.26 um, ratio 1.574                  13,108.6 um2
==========================================================  ==================

The core width of 141.48 um is the widest at which the M9 grid still places
a VDD and a VSS strap over each SRAM of the result pair against the east
edge, so the die is 1.574:1 and not exactly 1.6:1. The synthesized netlist
takes 5,395 um2 of cells, and the routed design 4,621.2 um2 after sizing,
with about 2,400 hold buffers, mostly on scan shift paths. The placed
utilization was 48.4%, so the clock tree, routing and repair added 2.0
points. The figures are those of the sign-off run of the layout that
``make signoff`` built at RTL freeze (run 11 of the run records).

The fixes of design review findings R14 and R15 came after RTL freeze and
kept the outline. They raised the routed cells to 4,760.0 um2, and the
routed design took 51.5% of the frozen core (49.7% placed, run 14 of the run
records). The register file change of finding R13 came next, with the chain
order by clock leaf and the kit's delay cells for hold repair, which cut the
hold cells from 2,579 to 1,277. The routed cells take 4,683.1 um2, and the
routed design is 50.9% of the frozen core (49.6% placed), inside the window
of 48 to 52% (run 20). Release 1.1 adds the spare cells (section Spare
cells) and its power grid, and its routed cells take 4,722.1 um2, 51.2% of
the frozen core (run 25).

Release 1.3 keeps the die, the pin sides, the SRAMs' places and
orientations, the keep-out, the register file's fence, the power grid, the
spare groups and the scan chains, because no path of the grade's timing
called for a change (run record "The 900 MHz grade"). Built at 1.111 ns,
its routed cells take 4,738.6 um2, and the routed design is 51.4% of the
frozen core (run 29). The pins stay on their sides, but the placer sets
their places anew on each build, so they moved along their edges from
release 1.2's. Every later layout keeps release 1.3's pins (section Pins)
and places its SRAMs on release 1.3's places in release 1.3's orientations,
which the floorplan check holds. Release 1.5, with the retimed sign select,
the spares spread over the rows and the stream SRAMs clocked ahead, routes
to 4,764.1 um2 of cells, 51.6% of the frozen core (run 33b).

Placement
---------

The placement follows the data flow from the north and west edges inward and
back out through the north-east, as sketched below.

.. code-block:: text

    north:    opa_* pins               opb_* pins           st_* pins  +-------+
    +------------------------------------------------------------------+ keep- |
    | A-lo |  A line logic | A-hi | B-lo |  B line logic | B-hi | drain | out   |
    | (MY) |               | (R0) | (MY) |               | (R0) |       +-------|
    |------+---------------+------+------+---------------+------+       | R-hi  |
    | seq, desc  | align A |   RF region    | align B | edit | packer    | (R0)  |
    | and cpl    |         |   (fenced)     |         |      |           |-------|
    | registers  |         |  adder   MAC   |         |      |           | R-lo  |
    |            |         |                |         |      |           | (R0)  |
    +-------------------------------------------------------------------------+
    west: desc_*, cpl_*, clk, rst_n             south: scan_*

The SRAM placement is given in the following table. Every SRAM pin edge faces
a row area at least 5 um wide for pin escape and hold buffers.

================  ===========  ===========  ===================================
SRAM              Orientation  Pins face    Position
================  ===========  ===========  ===================================
A low, B low      MY           east         against the north edge, west of
                                            their line logic
A high, B high    R0           west         against the north edge, east of
                                            their line logic
result high       R0           west         against the east edge, directly
                                            below the keep-out
result low        R0           west         against the east edge, below the
                                            result high SRAM
================  ===========  ===========  ===================================

Release 1.3 placed the SRAMs with their lower left corners at the points of
the following table, and every later layout keeps them there.

================  ===================
SRAM              Lower left (um)
================  ===================
A low             (1.080, 56.544)
A high            (33.480, 56.544)
B low             (44.280, 56.544)
B high            (87.480, 56.544)
result low        (134.200, 6.912)
result high       (134.200, 41.616)
================  ===================

Splitting each A and B pair around its line logic gives every SRAM its own
pin area. Placed side by side, one SRAM of a pair would face the core edge or
the blocked back of its partner. The pin areas are sized for the case without
the SRAM clock lead, in which about 80 driven inputs of an SRAM each take up
to five hold buffers. The 80 x 5 = 400 hold buffers of 0.058 um2 take 23 um2,
which is 14% of the 5 x 33.6 um = 168 um2 area in front of the pin edge.

The heights fit the core. An SRAM against the north edge takes 33.6 um of the
89.1 um height and leaves 55.5 um of rows below it. The keep-out reaches
15 - 1.08 = 13.92 um into the core. On the east edge the keep-out and the
result pair take 13.92 + 2 x 33.6 = 81.1 um and leave 5.8 um of rows in the
south-east corner. Along the north edge the four A and B SRAMs take
4 x 8.36 = 33.4 um and the keep-out 13.9 um, so 94.2 um of the 141.48 um remain
for the line logic, the pin areas and the drain.

The register file sits in a fenced region in the middle of the core, with the
adder and the MAC on its south side. Every register file cell is held inside
this region. The region is given a lower utilization than the core, because
the read muxes and the write broadcast make it the most congested part of the
block. Its 1,024 scan flip-flops alone take 1,024 x 1.35 x 0.27 um = 373 um2.
The fence is sized from the placed area of ``u_rf``, at 0.85 times the density
of the standard cells over the rows that the SRAMs leave, with a width of
about 1.25 times its height.

The sequencer and the descriptor and completion registers sit against the
west edge, next to their pins.

Spare cells
-----------

The macro is placed sixteen times, so a logic fix after tape-out must change
only metal and via masks. Spare cells for such a fix are spread over the
standard-cell rows, so that every logic cell has a free spare of each kind
within 20 um. The distance is measured along x and y between cell centres,
which is the shortest wire that can join them.

Release 1.4's metal-only ECO showed why the distance matters. Release 1.3
held its spares in six groups of 45, one in each of six units, and no group
lay within 14 um of the loads of the sign that the ECO changed. Every
structure that was tried drove 15 to 30 um of wire from x1 spares, and each
mux on the path cost about 80 ps (run record "Metal-only ECO with spare
cells"). By the floorplan check's measure (below), release 1.3's layout left
cells 54 to 60 um from the nearest spare of a kind.

The distance is derived from the timing ECO's setup margin of 40 ps at SS
(section Threshold voltage plan). A quarter of it, 10 ps, is allowed for the
wire that a spare drives. Routed signal nets carry 0.152 fF per um in
sign-off's extraction at SS (8,351 nets longer than 5 um in release 1.3's
layout, run record "Spare cells spread over the rows"). The following
table gives the delay that one um of that wire adds to a spare's output at
SS, from the Liberty model's load slope between 1 and 4 fF, and the wire
that 10 ps pays for.

================================  ==============  ===========  ============
Spare                             Load slope      Wire delay   Wire for
                                                               10 ps
================================  ==============  ===========  ============
x1 NOR2, AOI21 and flip-flop      6.4 to 6.6      1.0 ps/um    10 um
                                  ps/fF
x2 inverter and NAND2             3.3 ps/fF       0.50 ps/um   20 um
x2 XOR2                           3.6 ps/fF       0.54 ps/um   18 um
x2 AO32                           4.0 ps/fF       0.60 ps/um   17 um
x4 buffer                         1.6 ps/fF       0.24 ps/um   42 um
================================  ==============  ===========  ============

The area of release 1.3's spares pays for about 31 places that hold one
spare of each kind. A staggered lattice of such places over the rows, with
the few pockets that it leaves beside the memories and the keep-out filled,
reaches every cell within about 18.5 um. The distance is therefore set at
20 um, and the kinds that an ECO most often puts in series with a path take
x2 or x4 drive, which carries that wire within about a quarter of the
margin. An x1 spare at the full distance takes about half of it.

The kinds and their cells are given in the following table. Each function
is the one that the design uses most in its class, as in release 1.3, and
the drive is raised for the inverter, the buffer, the NAND2 and the AO32.
The OAI22 of release 1.3 is left out, since an AOI21 or an AO32 with
inverters serves its function and its place pays for the drive of the
others. The counts and areas are those of run 32n of the run record "Spare
cells spread over the rows".

================  ========================  =====  ======  ==========
Kind              Cell                      Drive  Spares  Area
================  ========================  =====  ======  ==========
scan flip-flop    ``SDFHx1_ASAP7_75t_R``    x1     31      11.30 um2
inverter          ``INVx2_ASAP7_75t_R``     x2     31      1.81 um2
buffer            ``BUFx4f_ASAP7_75t_R``    x4     31      3.62 um2
NAND2             ``NAND2x2_ASAP7_75t_R``   x2     31      4.52 um2
NOR2              ``NOR2x1_ASAP7_75t_R``    x1     31      2.71 um2
AOI               ``AOI21x1_ASAP7_75t_R``   x1     31      3.62 um2
XOR2              ``XOR2x2_ASAP7_75t_R``    x2     31      4.97 um2
2:1 mux           ``AO32x2_ASAP7_75t_R``    x2     31      4.07 um2
tie to 0          ``TIELOx1_ASAP7_75t_L``   x1     248     10.85 um2
all                                                        47.46 um2
================  ========================  =====  ======  ==========

The kit has no 2:1 mux cell, and synthesis builds the design's muxes from
AO32x1, its most used cell. A spare AO32 with a spare inverter on the
select is a 2:1 mux, with its third A input joined to another or used as a
qualifier. The spares are RVT, the flavour of most of the design's logic,
the flip-flop included (section Threshold voltage plan). The
248 spares and their ties take 47.46 um2, against 46.9 um2 for release
1.3's 270, and add 47.46 / 12,605.9 = 0.38 points to the utilization of the
frozen core.

The places are found by query after global placement. A lattice of 26 x
20 um is centred on the core, with every other lattice row shifted east by
13 um, so that the areas nearest to each place tile the core with little
waste at a Manhattan distance. A place that falls on a memory, a halo or the
keep-out, where there are no rows, or up to a quarter pitch outside the
core, moves to the nearest spot on a row. The 27 places of the lattice leave
corners beside the memories and the keep-out beyond the reach. The row spot
farthest from every place then takes a new place, until every row spot lies
within 18.5 um. That is the distance less 1.5 um for the spread of a
place's cells in legalization, which was 1.1 um on average in run 32n. Run
32n added four such places, at the south-west and south-east corners of the
core, on the west edge below the A low SRAM and on the east edge between
the result high SRAM and the keep-out.

The 16 cells of a place, each spare beside its tie, are dealt onto the row
of the place and the rows above and below it, about 1.9 um long each, and
the legalizer puts them on free sites. Three places of run 32n lie inside
the register file's fence. Their cells join the fence's group, which the
fence requires of every cell inside it, so that the register file's own
cells have spares within the distance too. They add 0.2 points to the
fence's density.

Places are numbered from south to north and from west to east, and every
spare is named ``spare_PLACE_KIND_N`` (``spare_p17_nand2x2_0``, say). Each
has a tie cell of its own, named with ``_tie`` added, which holds every
input low through the net named with ``_low``, the clock, scan enable and
scan input of a flip-flop included. Every output is open. With a tie of its
own, an ECO that takes a spare changes that spare's nets alone. The flow's
report ``3_spares.txt`` lists each place and where it lies.

The combinational spares and the ties are dont_touch, so that no repair step
removes or resizes them. The spare flip-flops are left free, because a
dont_touch flip-flop stops the clock tree builder. Nothing changes them all
the same. Their clock is tied low, so they are no sink of the tree, no timing
path starts or ends at them, and their output drives nothing.

The 31 spare flip-flops are on no scan chain. With its clock tied low, a
spare on a chain would never shift and would cut the chain. The chains are
stitched before the spares exist, so that the stitching cannot take one, and
the chain order, the scan trace and the floorplan check fail on a spare
flip-flop that lies on a chain. A spare flip-flop that an ECO takes gets its
clock from a leaf of the tree and stays off the chains, with its scan enable
and scan input still tied, unless the ECO also links it into a chain. Its
state is then not scanned, which the test coverage of that ECO allows for.

The floorplan check finds the spares by name and judges them on the placed
and on the routed layout. It fails where a place holds other kinds than the
planned ones, where a spare is half taken (some inputs on its tie net, or
inputs free with an open output), or where the largest distance from any
logic cell to the nearest free spare of a kind exceeds 20 um. Logic cells
are all standard cells but taps, fill, decaps, free spares and ties, so that
a taken spare counts as logic. The check counts free and taken spares and
gives the largest distance of each kind, with the cell at which it occurs.

Pins
----

The pin sides and their layers are given in the following table. The
pin count of each edge is set against the tracks available on it.

======  ============================================  =====  =====  ================
Edge    Ports                                         Pins   Layer  Tracks per pin
======  ============================================  =====  =====  ================
north   ``opa_*``, ``opb_*``, ``st_*``                407    M5     6.5
west    ``desc_*``, ``cpl_*``, ``clk``, ``rst_n``     166    M4     11.2
south   ``scan_*``                                    33     M5     about 90
======  ============================================  =====  =====  ================

The north edge of the die offers 143.64 - 15 = 128.64 um outside the keep-out,
which is 2,680 tracks of 0.048 um on M5. The west edge offers 91.26 um, which is
1,901 tracks of 0.048 um on M4. The ``opa_*`` pins lie above the A SRAMs, the ``opb_*`` pins
above the B SRAMs and the ``st_*`` pins just west of the keep-out. No pin is
placed on the parts of the north and east edges that the keep-out covers.

The pins are release 1.3's. The chip routes to release 1.3's LEF, so every
signal pin keeps that release's layer, rectangle and place in every later
layout, and the pin placer chooses no place. The places are an input of the
flow: the pin plan (``flow/pin_plan.csv``) gives each port's direction, edge,
layer and rectangle, and the pin hook of the placement stage places and
fixes every port of the design on its rectangle. The hook fails on a port
that the plan lacks, on a planned port that the design lacks, on a changed
direction and on a pin whose shape differs from the plan. The plan is
generated by ``make pin-plan`` (``scripts/pin_plan.py``) from the LEF of
release 1.3's commit, and it is committed with its generator.

Three checks hold the pins. ``make pin-plan-check`` writes the plan of the
LEF that ``make views`` builds and compares it with the committed plan and
with the plan of release 1.5's LEF, pin by pin. Sign-off's frozen check at
both grades compares the ports, the pin shapes, the pin order along each
edge and the outline with release 1.5's routed layout, whose pins are
release 1.3's, and which ``make release-1-5-layout`` rebuilds from release
1.5's commit at that release's 8 threads. The floorplan check holds the pin
sides.

Keep-out
--------

The keep-out is a 15 x 15 um square (225 um2) at the north-east corner of the
die, reserved for the core's thermal sensor and process monitor. It has no
rows and no cells. It carries a placement blockage and routing obstructions on
M1 to M3, so no wire below M4 enters it. The result buffer and the drain, which
would take that corner, sit just below and just west of it.

Routing layers
--------------

Signals route on M1 to M7. The power grid uses M1 and M2 for the rails and M8
and M9 for the straps.

Power grid
==========

The grid has M1 and M2 rails under the rows and straps on M8 and M9. Via
stacks join the M9 straps to the rails where they cross, and join the straps
to the M4 supply stripes of each SRAM. The supply pins of the macro are its M9
straps, and the chip feeds them where its own straps cross them.

The static drop budget is derived in the following table. The drop of the
chip's grid up to the macro's pins adds to the macro's own, so the limit is
shared between the two levels. The SRAM current is counted as sign-off counts
it, the kit model's power at the workload (4.45 mW) with the specification's
3 mW added.

==================================================  ==================
Item                                                Value
==================================================  ==================
supply at SS                                        0.63 V
limit on each rail, 3% of 0.63 V                    18.9 mV
share of the macro, fed at the chip's crossings     2.0%, 12.6 mV
share left to the chip's grid                       1.0 point, 6.3 mV
power of one SRAM as sign-off counts it             7.45 mW
current of one SRAM, 7.45 mW / 0.63 V               11.8 mA
largest resistance from one SRAM to the feed        12.6 / 11.8 = 1.07 ohm
==================================================  ==================

An SRAM draws its current through its 44 M4 stripes of each net, each
0.096 um tall (5.1 ohm per um), which reach the grid only where an M9 strap
crosses them. The path of one stripe is its M4 run to the stack, the stack's
five via levels up to M9, and the strap to the nearest feed point. The grid's
figures are given in the following table.

=================================  ===========================================
Item                               Value
=================================  ===========================================
M9 straps, each net                1.6 um wide, 5.4 um pitch
VDD to VSS strap                   2.7 um between centres, 1.1 um gap
nearest strap to an SRAM centre    0.94 um for one net, 1.76 um for the other
M4 run from an SRAM centre         at most 1.5 um, 7.6 ohm
SRAM stack, V4 to V8               six cuts a level, 7.7 ohm
rail stack, V2 to V8               two cuts a level, 0.1 um apart
M8 straps, each net                0.08 um wide, 21.6 um pitch
=================================  ===========================================

A 5.4 um pitch puts a whole strap of each net over every SRAM, which is
8.36 um wide, and the phase of the pattern is chosen by the grid script from
the SRAM positions. Six cuts on every level keep a stripe's path to about
15 ohm, of which the M4 run is half, so 14 stripes in parallel meet the
1.07 ohm. Along a 1.6 um M9 strap (0.25 ohm per um) a stripe still carries
its share up to about 7 um from a feed point, which gives some 18 stripes to
each strap that crosses an SRAM near a feed point. The straps are kept within
the deck's 2.0 um largest M9 width and 1.0 um spacing of wide lines. The rail
stacks have two cuts a level so that the straps, twice as many as at a
10.8 um pitch, block about as many M3, M5 and M7 tracks as before. A cell
draws through at most 2.7 um of M2 rail to a strap of either net, except
beside an SRAM, where the rails end. The SRAM power is an assumed figure, so
the drop near the SRAMs is an estimate. The drop map that these sizes were
derived from is given in the run record "Power grid for the chip feed".

Fed at the 106 points where chip straps 45.6 um apart cross the M9 straps,
sign-off measured 8.53 mV (1.35%) on VSS and 6.79 mV (1.08%) on VDD at the
900 MHz grade's power, both at an SRAM. Fed over the whole M9 pins, it
measured 2.92 mV (0.46%) on VSS and 3.95 mV (0.63%) on VDD at 900 MHz, and
2.72 mV (0.43%) and 3.52 mV (0.56%) at 800 MHz (run 29 of the run records).
Release 1.1 gave 1.26% and 1.01% with the chip feed at 800 MHz (runs 25 and
26).

Compact derivative
==================

The compact derivative is a second layout of release 1.6's netlist for a
chip whose floorplan is bound by area. It takes at most four fifths of the
frozen die, which is the limit of its sign-off configurations
(``dsu_compact`` at 800 MHz and ``dsu_compact_900`` at 900 MHz). The RTL, the
synthesis at 1.111 ns, the constraints, the scan chains and every flow script
are release 1.6's. Its own settings are in ``flow/compact.mk``, which
includes release 1.6's and changes the outline, the memory places, the
register file's fence, the pin plan, the placement density, the utilization
window of the floorplan check and the place of the SRAM clock buffers. The
power grid, the keep-out and the spare lattice are computed by the same
scripts from the new outline. ``make`` builds it with ``LAYOUT=compact``.

Outline
-------

The outline is derived from release 1.6's routed area (run 35 of the run
records), as given in the following table.

==========================================================  ==================
Item                                                        Value
==========================================================  ==================
routed standard cells of release 1.6                        4,795.9 um2
cells, taps and SRAMs, 51.8% of the frozen core             6,530 um2
die limit, four fifths of 13,108.6 um2                      10,486.8 um2
core height at 1.6:1 within the limit, 292 rows of 0.27 um  78.84 um
core width, 2,356 sites of 0.054 um                         127.224 um
core area                                                   10,030.3 um2
utilization of the routed design, 6,530 / 10,030.3          65.1%
margin on every side, four rows of 0.27 um                  1.08 um
die, 129.384 x 81.0 um, ratio 1.597                         10,480.1 um2
==========================================================  ==================

A die of exactly 1.6:1 and 81.0 um height would be 129.6 um wide and exceed
the limit, so the width is set by the limit: the core takes the largest even
number of sites that keeps the die within it, 6.7 um2 below. The core keeps
release 1.6's four-row margin. The floorplan check holds the routed
utilization between 62% and 68%. The derivative's layout routes to
4,736.9 um2 of standard cells, and its routed design takes 64.5% of the
core (run 36w of the run records).

Placement
---------

The placement keeps release 1.6's data flow, as sketched below. The
compact core is 10.3 um lower, so the result pair no longer fits stacked
below the keep-out on the east edge: the keep-out reaches 13.92 um into the
core and leaves 64.9 um below it, against the pair's 2 x 33.6 = 67.2 um.
The high result SRAM therefore joins the north row directly below the store
pins, and the low result SRAM stays against the east edge directly below the
keep-out. Both face west toward the packer and the drain.

.. code-block:: text

    north:  opa_* pins       opb_* pins              st_* pins   +-------+
    +-----------------------------------------------------------+ keep- |
    | A-lo | A line | A-hi | B-lo | B line logic | B-hi | drain  | R-hi  | out   |
    | (MY) | logic  | (R0) | (MY) |              | (R0) |        | (R0)  +-------|
    |------+--------+------+------+--------------+------+--------+-------|  R-lo |
    | seq, desc   | align A |     RF region     | align B | edit, packer | (R0)  |
    | and cpl     |         |     (fenced)      |         |              |-------|
    | registers   |         |   adder    MAC    |         |              |       |
    +---------------------------------------------------------------------------+
    west: desc_*, cpl_*, clk, rst_n                south: scan_*

The SRAM places are given in the following table. Each lower left corner is
on a track of the memory's M4 pins, as ``place_macro`` puts it, and the
floorplan check compares the placed corners with ``DSU_MACRO_PLACES``. The
room before the pins is the width of rows in front of the pin edge, up to
the core's edge or the next memory, less the halos of 1.08 um that the rows
keep beside each memory.

================  ===========  ===========  ======================  ==================
SRAM              Orientation  Pins face    Lower left (um)         Rows before pins
================  ===========  ===========  ======================  ==================
A low             MY           east         (1.080, 46.272)         18.1 um
A high            R0           west         (29.688, 46.272)        18.1 um
B low             MY           east         (40.488, 46.272)        27.0 um
B high            R0           west         (78.024, 46.272)        27.0 um
result high       R0           west         (104.328, 46.272)       15.8 um
result low        R0           west         (119.944, 31.296)       5.1 um
================  ===========  ===========  ======================  ==================

The north row's top edge lies 0.05 um under the core's, as in release 1.6.
The backs of A high and B low stand 2.44 um apart, as in release 1.6, and
result low keeps 1.10 um from the keep-out's south side. The low result
SRAM's pins face the channel between the high result SRAM's back and its own
pin edge, 7.26 um wide between the memories and 5.10 um of rows, which is
open to the south below 46.27 um. Every x keeps the offset of release 1.6's
places from the 0.048 um M5 tracks (0.024 um past a track pitch for the
stream SRAMs and result high, 0.040 um for result low). At 29.700 um, 0.036
um past, the router's M4 access to the A high SRAM's pins came within the
spacing rules of the memory's own supply stripes and left 216 violations
(development run c2, run record "Compact derivative").

Along the north edge the five SRAMs take 5 x 8.36 = 41.8 um and the
keep-out 13.92 um of the core's 127.224 um, so 71.5 um remain for the line
logic of both streams, the drain and the pin areas, against 94.2 um in
release 1.6. Between the memories the A line logic gets 20.3 um (24.0 in
release 1.6), the B line logic 29.2 um (34.8), and the drain and the
packer's write side 17.9 um.

Register file fence
-------------------

The fence is sized as in release 1.6, at 0.85 times the density of the
standard cells over the rows that the SRAMs leave, but 2.4 times as wide as
high, in place of 1.25 times. Its top stays 36 um under the core's top
edge, under the north row. At the compact core's density a fence of
release 1.6's shape would come within about 7 um of the core's bottom edge,
too narrow a band for the adder and the MAC, which sit on its south side.
The shape was judged at global route, where the region beside the adder and
the MAC is the most crowded of the block, as given in the following table
(run record "Compact derivative").

===========================  ======================  ==========  ========  ===========
Fence shape, run             Fence (um)              Rows below  Overflow  Setup (ps)
===========================  ======================  ==========  ========  ===========
2.0 : 1, run c1              56.6 x 28.4 at (36.4,   14.3 um     57        +10.6
                             15.4)
2.4 : 1, run c1a             62.0 x 25.9 at (33.7,   16.7 um     20        +16.4
                             17.8)
===========================  ======================  ==========  ========  ===========

The fence holds 3,863 cells of 730 um2 at 46% density against the core's
57.5% at placement.

Pins
----

Each port keeps its release 1.6 edge, layer and shape, and each edge keeps
its pins in release 1.6's order. ``make pin-plan-compact`` writes the plan
``flow/pin_plan_compact.csv`` from release 1.6's plan: the places along an
edge scale with the free length of the edge, each pin moves to the nearest
M4 or M5 track, and a pin that comes within two tracks of the one before it
moves on, so that no two pins of an edge are closer than 0.096 um, as in
release 1.6. The free length of the north edge stops 1 um short of the
keep-out. The west edge's stops 1 um below the halo of the A low SRAM, whose
back faces that edge, at 44.732 um, against 55.004 um in release 1.6, so
that no west pin lies behind a memory. The counts against the tracks are
given in the following table.

======  =====  =====  ===================  ======================  ================
Edge    Pins   Layer  Free length          Tracks of 0.048 um      Tracks per pin
======  =====  =====  ===================  ======================  ================
north   407    M5     113.384 um           2,362                   5.8
west    166    M4     44.732 um            932                     5.6
south   33     M5     129.384 um           2,696                   about 80
======  =====  =====  ===================  ======================  ================

The ``opa_*`` pins lie above the A line logic, the ``opb_*`` pins above the B
line logic and the ``st_*`` pins above the high result SRAM. The ``st_*``
pins stood 0.096 um apart in release 1.6 already, so they keep that pitch
and end 1.08 um from the keep-out. Sign-off's frozen check of the
derivative compares its ports and the pin order of each edge with release
1.6's routed layout, ``make pin-plan-check LAYOUT=compact`` compares the
LEF's pins with the plan, and the floorplan check holds the sides.

Keep-out and layers
-------------------

The keep-out is release 1.6's: a 15 x 15 um square at the north-east corner
of the die, at (114.384, 66.0), with no rows, a placement blockage and
routing obstructions on M1 to M3. Signals route on M1 to M7 and the grid
uses M1, M2, M8 and M9, as in release 1.6.

Power grid
----------

The grid script is release 1.6's. It takes the phase of the M9 straps from
the SRAM places: VSS at 0.92 um and VDD at 3.62 um from the core's west
edge, every 5.4 um, so that no SRAM centre is more than 2.17 um from a strap
of either net (1.76 um in release 1.6). An SRAM is 8.36 um wide, wider than
the 5.4 um pitch and a 1.6 um strap, so a whole strap of each net lies over
every SRAM, whatever its place. The M8 straps keep their 21.6 um pitch. The
chip feeds the macro where its own straps, 45.6 um apart, cross the M9
straps. On the compact die they are taken at 17.7 and 63.3 um, centred on
its height, in the chip-feed configuration
``signoff/dsu_compact_chipfeed.toml``.

Spare cells
-----------

The spares keep release 1.6's kinds, distance and lattice of 26 x 20 um
centred on the core. On the compact core the lattice gives 27 places, and
no pocket is farther than the reach, so no place is added (development run
c1: 216 spares, largest distance 19.0 um at placement).

SRAM clock taps
---------------

Each stream SRAM clock pin is driven from a tap of the free-running tree
that is earlier than its own leaf by the lead of 20 ps at FF and a buffer's
delay (section SRAM clocks). With the memories' gates the free-running part
of the tree is short, and the only tap early enough for every pin is often
the root's net, up to 140 um from the gates. A buffer beside the tap would
drive the whole wire with the tree's smallest kind, which gained only half
of the lead (design review, K1).

The tap structure is therefore built for the distance, in every layout
(``DSU_SRAM_CLOCK_TAP = split``). Each pin's buffer stands halfway from the
root's driver to the memory's gate, so that the two drive the wire in two
halves, whose delay is half that of one. Where a pin still gains less than
the lead, the buffer is tried a third and two thirds of the way and stays
where the pin gains most, and then takes the tree's stronger kinds in turn.
A pin that gains less than the lead at the end stops the flow. The result
SRAMs keep their place in the tree, since ``st_ready`` reaches their read
inputs. The memory inputs are held to release 1.5's hold cells, at most 2
at the stream SRAMs and 11 at the result SRAMs, by ``make memory-hold
LAYOUT=compact`` on the final netlist.

1 GHz grade
===========

The 1 GHz grade is a third layout of release 1.6's RTL for a chip that
clocks the unit at 1.0 ns. It takes release 1.6's place in the chip: the
outline, the memory places, the register file's fence, the keep-out, the
grid, the spare lattice, the ports, the pins and their order are release
1.6's, and sign-off's frozen check compares them with release 1.6's routed
layout. Its configuration is ``dsu_1000``, with the functional mode at
1.0 ns and the shift mode. The RTL is unchanged. The netlist is synthesized
again at 1.0 ns, beside release 1.6's synthesis at 1.111 ns, which the other
two layouts keep. Its settings are in ``flow/fast.mk``, which includes
release 1.6's, and its layout constraints in ``constraints/flow_1000.sdc``.
``make`` builds it with ``LAYOUT=fast``.

Starting point
--------------

Release 1.6's routed layout, timed at 1.0 ns on sign-off's extraction of
its 900 MHz build, gives the slack of each class of paths in the following
table (``make path-classes``, development run g0 of the run records).
Nearly every class misses by 60 to 70 ps, because the timing ECO raised the
threshold of every cell that had more slack than 40 ps at 900 MHz.

===================================  ==========  =================================================
Class                                Slack (ps)  Worst path
===================================  ==========  =================================================
``cpl_ready`` into the sequencer     -71.0       ``cpl_ready`` to ``u_seq.stores_done``
``desc_*`` into the sequencer        -32.3       ``desc_valid`` to ``u_seq.capture``
``st_ready`` into the result buffer  -67.5       ``st_ready`` to ``u_seq.result_freed``
``rst_n`` into the registers         -39.9       ``rst_n`` to ``u_rbuf.st_last``
operand returns                      +60.0       ``opb_valid`` to ``u_bbuf.capture_data``
registers to output ports            +57.8       ``u_seq.cpl_data`` to ``cpl_data``
sequencer                            -69.1       ``u_seq.capture`` to ``u_seq.queue``
MAC accumulation loop                -65.0       ``u_mac.acc_q`` to ``u_mac.acc_q``
MAC, other                           -67.4       ``u_mac.mult_q`` to ``u_mac.acc_q``
adder word carry                     -69.0       ``u_seq.schedule_q`` to ``u_add.out_sum``
register file read ports             -57.9       ``u_rf.g_entry.value_q`` to ``u_mac.build_sum``
into SRAM address and enables        -68.9       ``u_pack.hold_read`` to the result SRAM's ``wen_in``
edit unit                            -69.0       ``u_seq.edit_start_q`` to ``u_edit.out_bytes``
pack unit                            -60.0       ``u_seq.word_stored`` to ``u_pack.final_queue``
stream SRAM outputs                  +163.2      stream SRAM read data into the alignment pipes
result SRAM outputs                  +614.7      result SRAM read data into the store register
===================================  ==========  =================================================

The classes miss by up to 71 ps, so with the grade's ECO margin of 20 ps up
to 91 ps must be won back, by synthesis at the new period, by the repairs of
the layout with all three thresholds and by the timing ECO. The
``cpl_ready`` class is the hardest. Synthesis at 1.0 ns keeps a ripple of
four full adders in the store count behind it, which misses by 5.9 ps with
every cell SLVT and ideal clocks (design review, M1), so that class closes
only if the repair after the tree restructures the cone. The plan keeps the
RTL and judges the class at placement, after the tree and at global route.

Budgets
-------

The port delays are absolute, so at 1.0 ns the descriptor inputs keep 320 ps
and the completion outputs 350 ps inside the macro, 285 and 315 ps after the
setup uncertainty of 35 ps. These are the tightest budgets of the grade. The
1,000 MHz column of section Timing budgets gives the rest. ``cpl_ready``
reaches the sequencer's store count through about ten gates, and at 900 MHz
it had 396 ps, so the grade takes it from 111 ps of logic that synthesis
at 1.0 ns and the repairs must shorten.

The scan enable is held at 0 in the functional mode and timed at 100 MHz in
the shift mode. The layout constraints of release 1.6 time it at full speed
with the 680 ps of the other ports, so that the layout buffers it for speed.
At 1.0 ns that leaves 285 ps for its tree to 5,753 scan enable pins, which
the repair after the clock tree cannot reach. Its full-speed budget in the
1 GHz grade's layout constraints is therefore 431 ps, as in release 1.6's
layout at 900 MHz (an input delay of 569 ps). Sign-off's modes are
unchanged.

Threshold voltage plan
----------------------

The kit's SS libraries give the delays in the following table, at an input
slew of 20 ps and the third load of each table. SLVT takes about 18 % off
LVT, and LVT about 24 % off RVT.

==========================  ========  ========  ========
Arc at SS                   RVT (ps)  LVT (ps)  SLVT (ps)
==========================  ========  ========  ========
``SDFHx1`` clock to ``QN``  97.7      72.6      58.0
``DFFHQNx1`` clock to QN    95.2      70.9      56.7
``NAND2x1``                 29.5      23.1      19.1
``INVx2``                   26.3      21.2      17.9
``XOR2x1``                  45.7      34.5      27.8
``AO22x1``                  51.1      38.9      31.6
``BUFx4f``                  43.7      34.3      28.6
``HB1xp67``                 39.5      30.8      25.5
==========================  ========  ========  ========

The plan gives each class the flavor in the following table. It differs
from release 1.6's plan (section Threshold voltage plan) in the flip-flops,
which may take SLVT in the ECO's second round, whose setup repair changes
thresholds only and bars no cell, and in the ECO's setup margin of 20 ps.

===================  ==================================  ==========================================
Class                Flavor                              Reason
===================  ==================================  ==========================================
Flip-flops           LVT as built, RVT where the ECO     A flip-flop in SLVT gains 15 ps on every
                     finds slack, SLVT where the ECO's   path that starts there, for about 6.4
                     threshold-only repair needs it      times its LVT leakage. Synthesis and the
                                                         flow's repairs bar SLVT flip-flops.
Clock tree and       LVT                                 The tree delays both ends of every path
gates                                                    alike, and it is built and balanced in
                                                         LVT. The port budgets count from its mean
                                                         arrival.
Logic and buffers    as synthesis at 1.0 ns and the      Synthesis and every repair take all three
                     repairs pick them, then RVT or LVT  thresholds. The ECO then raises each cell
                     where the slack allows              as far as its slack allows.
Hold cells           RVT                                 Their delay is their function.
Spare cells          RVT                                 As in release 1.6.
===================  ==================================  ==========================================

Synthesis at 1.0 ns gives 27,460 cells, 44 more than at 1.111 ns, with
2,105 SLVT cells (7.7 %) against 1,212. The layout's repairs raise the
share, and the ECO's swaps lower it again. The requirements' limit of 32 %
is held by the floorplan check on the placed and the routed layout and by
``make vt-mix LAYOUT=fast``.

The ECO's swaps of release 1.6 (section Threshold voltage plan) are kept
with one change. The input and output delays count from the clock arrival
at one reference register, which the constraints pick when they are read.
A swap on that register's clock leaf changes the load of the leaf's buffer,
so it moves the slack of every port path while no cell of those paths
changes, and the take-backs can't trace it. In development run g3, the
descriptor inputs' hold at FF fell from 10.1 to 9.7 ps in this way, under
the margin of 10 ps, and every swap of both rounds was taken back. The
cells on that leaf therefore keep their flavor
(``ECO_VT_KEEP_REFERENCE``).

Hold
----

The faster cells shorten the short paths too. Hold is repaired after the
tree and on the global routes with a margin of 5 ps at FF, and the repair
keeps 105 ps of setup slack on the paths through its cells, the grade's
ECO margin and the SS delay of one delay cell at a memory input. On the
global routes it pads only the endpoints that miss the margin, since
padding those that met it took the routed utilization over 52 %. The ECO
repairs hold to 10 ps at FF, as in release 1.6, since sign-off's extraction
and flat timing at the chip read a block's hold a few picoseconds worse,
and it repairs setup to 23 ps at SS, the grade's ECO margin of 20 ps and
the 2.4 ps by which its timer reads the worst port paths better than
sign-off (design review, M3).

SRAM clock taps
---------------

The stream SRAM clock pins take the split taps of every layout (section
Compact derivative), with a lead of 25 ps at FF. With 20 ps the A pair's read
addresses took 14 delay cells, since the SRAMs' hold check is 55 ps with the
derate. On release 1.6's floorplan the B pair's nearest early tap can be a
leaf of the tree. There a pin gained 17.3 ps of the 20 ps lead with the strongest
buffer in development run g1, and the flow stopped. A pin that is still
short after the stronger buffers now takes the nearest tap that is earlier
by the shortfall, halfway to its gate, up to three times, before the flow
stops. The memory inputs are held to at most 2 hold cells at the stream
SRAMs and 11 at the result SRAMs by ``make memory-hold LAYOUT=fast``.

Power and drop
--------------

Release 1.6 takes 42.69 mW on the workload at SS at 900 MHz, of which the
six SRAMs' fixed 18 mW and 0.89 mW of leakage do not scale with the
frequency. The rest, 23.80 mW, scales to 26.44 mW at 1 GHz, so the estimate
is 45.3 mW before the grade's own cells. The faster cells, more repair
buffers and a higher SLVT share add an estimated 1 mW of switching and up to
0.5 mW of leakage, about 47 mW against the grade's limit of 56.4 mW, release
1.6's 900 MHz target of 50.8 mW scaled by the frequency. The idle unit's
power scales with the free-running clock tree and the 329 flip-flops of
its wake logic, about 1.8 mW, and about 2.2 mW with the extra leakage,
against the limit of 6.90 mW.

The static drop scales with the current. Release 1.6 dropped 0.73 % on VDD
fed over its straps and 1.09 % on VSS with the chip feed, so the estimate at
about 47 mW is 0.8 % and 1.2 %, within the locked 3 % and the chip-feed
share of 2.0 %.

Results
-------

The grade's layout of release 1.11 is signed off in release run 42 (run
record "Sign-off of the rebuilt layouts"). Its figures against the
estimates above are given in the following table.

=======================================  ====================  ===================
Figure                                   Estimate              Run 42
=======================================  ====================  ===================
setup at SS                              at least +20 ps       +23.7 ps
hold at FF                               at least +10 ps       +10.2 ps
``cpl_ready`` class on sign-off's        at least +20 ps       +23.7 ps
extraction
MAC loop                                 reported              +32.7 ps
workload power at SS                     about 47 mW           45.41 mW
idle power at SS                         about 2.2 mW          1.77 mW
standard-cell leakage at SS              up to 0.62 mW         0.133 mW
SLVT share                               at most 32 %          1.4 %
drop, fed over the straps                0.8 %                 0.67 %
drop with the chip feed                  1.2 %                 1.16 % VSS
memory-input hold cells                  at most 2 and 11      0 and 0
=======================================  ====================  ===================

The ECO's swaps raised all but 463 cells from SLVT and all but 633 of
the 5,707 flip-flops to RVT, so the leakage stays far under the estimate.

Timing budgets
==============

The budgets of one cycle at SS with on-chip variation are derived in the
following table for the paths that bind, with the period T of each grade.
Port budgets count from the mean clock arrival at the registers in the
functional mode, and the delays outside the macro stay the same in
picoseconds at both grades. A budget for an input covers the wire, the logic
and the setup of the first register. A budget for an output covers the clock
to output of the last register and the wire.

===========================================  =========================================  ==============  ==============  ==============
Path                                         Derivation                                 800 MHz         900 MHz         1,000 MHz
===========================================  =========================================  ==============  ==============  ==============
register to register                         (T - 35 - setup of about 30) / 1.05        about 1,130 ps  about 996 ps    about 890 ps
``desc_*``, ``cpl_ready``, ``rst_n`` in      T - 680 - 35                               535 ps          396 ps          285 ps
``desc_ready``, ``cpl_*`` out                T - 650 - 35                               565 ps          426 ps          315 ps
``opa_*``, ``opb_*``, ``st_ready`` in        T - 500 - 35                               715 ps          576 ps          465 ps
``opa_ready``, ``opb_ready``, ``st_*`` out   T - 500 - 35                               715 ps          576 ps          465 ps
``st_ready`` to drain SRAM read inputs       T - 500 - 35 - 55                          660 ps          521 ps          410 ps
``scan_*`` in shift mode                     10,000 - 4,000 - 35                        5,965 ps        5,965 ps        5,965 ps
SRAM read to first register                  T - 240 - 35 - setup and derate of 45      about 930 ps    about 791 ps    about 680 ps
register to SRAM input, setup                (T - 35 - 55 - 50 lead) / 1.05             about 1,060 ps  about 925 ps    about 819 ps
register to SRAM input, hold                 55 + 10 - lead                             65 ps - lead    65 ps - lead    65 ps - lead
register to clock gate enable                T - 35 - gate setup - gate clock advance   under 1,215 ps  under 1,076 ps  under 965 ps
===========================================  =========================================  ==============  ==============  ==============

The register-to-register budget covers the clock to output of the launching
register. It bounds the two one-cycle loops of section Pipeline. The 900 MHz
grade takes 139 ps from every path that ends inside the macro. The port
paths bear it in full, because their outside delays do not shrink, so
``cpl_ready`` into the sequencer's store count and ``st_ready`` into the
drain's SRAM inputs are the tightest at that grade.

The descriptor and completion channels take 680 ps in and 650 ps out,
because the issue logic sits across the core. The memory channels take 500 ps
both ways, because the LSU is adjacent. The other ports (``rst_n`` and, in the
functional mode, ``scan_*``) take 680 ps in and 650 ps out. ``rst_n`` enters on the west edge and reaches the ready and valid
flip-flops of the north edge across the die, so its 535 ps include a buffered
wire of up to about 150 um.

From release 1.2, ``st_ready`` steers the result SRAMs' read enables and
read addresses through the drain's wait, so that path ends at SRAM input pins,
whose setup leaves it 660 ps in place of 715 at 800 MHz, and 521 ps at
900 MHz. The result SRAMs take no clock lead.

A clock lead at an SRAM moves time from the write side to the read side. The
read path gains it as margin on top of its 930 ps, and the write path loses
it, which the setup row above takes at 50 ps. The A and B stream SRAMs are
clocked ahead of their drivers. In release 1.5 the layout flow drove the end
buffer of each of their clock pins from an earlier tap of the tree, through a
buffer of its own beside that tap, which added 13 to 39 ps at FF to the 20 ps
or so by which the tree clocked them ahead (run 32d), and their inputs kept
over 470 ps of setup slack at SS. From release 1.6 each of those clock pins
is driven by its port's clock gate (section SRAM clocks), and the gate's
clock pin takes that earlier tap, so that the lead is kept with the gate's
delay in the path. The result SRAMs stay level with their drivers, because
``st_ready`` reaches their read inputs, which makes them port registers under
sign-off's port skew limit, and because their write data ends the packer's
long paths.

On the hold side a path into an SRAM input must take 65 ps less the lead at
FF, since the memories' view holds every input 50 ps at every corner, and a
driving flip-flop gives its output about 32 ps after its clock. The stream
SRAMs' inputs keep at least 24.9 ps of hold slack at FF with no hold cell.
The result SRAMs' inputs need delay on their short paths. Hold repair after
the tree and on the global routes keeps 125 ps of setup slack on every path
through a cell that it adds: the ECO's setup margin of 40 ps and the 85 ps
that the kit's smallest delay cell takes at SS at a memory input. The delay
then goes on the short path's own branch, and not where a long path shares
the pin. Release 1.3 had 66 hold cells at the memory inputs, 59 of them that
delay cell, and one of them cost the worst setup path into the result SRAMs'
write data 84 ps. Run 32d has one, and the worst setup path into that write
data passes none (run record "Hold delay on the memory inputs").

The freeze flip-flop drives the enables of the alignment stages' clock gates.
A gate is clocked earlier than the registers below it by the insertion delay of
its gated branch, which the enable path loses. The path is one flip-flop and a
few gates, so it keeps a large margin. The SRAM gates' clock pins are earlier
still, by the stream SRAMs' lead. Their enables and those of the idle gates
are also a register and one or two gates, except the result SRAMs' read gate,
which takes the drain's job valid through the completion queue's read mux.
In the synthesized netlist of development run 34r3, by ideal clocks, every
enable of these gates keeps at least 521 ps of setup slack at 900 MHz, and
the result SRAMs' read gates are the worst of them.

No multicycle or false path is planned inside ``clk``. Any that is added needs
a proof or a testbench assertion and a written reason.

Size
====

Cell budget
-----------

The architecture was planned at about 48,000 cells at 16 lanes, before hold
and repair buffers.
Synthesis of the complete RTL (commit 924229f) at SS with the flow's synthesis
script gave the counts in the following table. The six SRAMs are not counted.

=====  ======  =========  ====================
Lanes  Cells   Registers  Cell area (um2)
=====  ======  =========  ====================
8      22,412  5,265      4,923
12     23,686  5,438      5,109
16     25,973  5,492      5,395
=====  ======  =========  ====================

Most of the logic is sized by the 128-bit lines and not by the digit lanes, so
the count changes little with ``LANES``. The count at 16 lanes is about half of
the planned size, so the planned size is corrected to about 26,000 cells at 16 lanes.
No function was cut and nothing was padded to reach it. The fixes of design
review findings R14 and R15 raised the count at 16 lanes to 27,146 cells with
5,650 registers, and the register file change of finding R13 to 27,309 cells
with 5,666 registers (run 20 of the run records). The patched RTL of release
1.2 synthesizes to 27,071 cells with 5,701 registers (run 27), and the RTL of
release 1.3 at the 900 MHz grade's period to 27,439 cells with 5,705
registers (run 29). The fix of finding G1 adds 10 flip-flops and removes 5,
which makes 5,706 of the RTL, and synthesis's record of registers lists the
one that it drops as unused: ``u_rbuf.st_empty``, which marks an empty beat
in the store register. After that fix only the result buffer's assertions
read it, and no logic, so it served no function in the netlist. Release 1.4
keeps release 1.3's netlist with the change of finding H1 in metal, so its
count is the same. Release 1.5 removes the register, and its two assertions
check the same beats as they are loaded into the store register. It adds
one register, the packer's flag that every lower word of a result summed to
zero, so its RTL counts 5,706 registers, and synthesis keeps all of them. The sign-off setting
``cells`` is 52,000, twice the corrected size. The size check of sign-off fails
a synthesized netlist above 1.5 times the setting (78,000 cells), so it is a
ceiling and not a target. The run records report every count against 26,000.

At most 32% of the cells are SLVT, to keep within the leakage budget of the
core. LVT cells are unrestricted.

Threshold voltage plan
----------------------

Synthesis and the layout's repairs take LVT first, give SLVT to the paths
that need it and build every flip-flop and the clock tree in LVT. Most cells
of the routed layout then have far more setup slack at the 900 MHz grade
than they need. In the kit's SS libraries an LVT cell leaks about 6.7 times
its RVT twin and an SLVT cell about 6.7 times its LVT twin (``BUFx2`` leaks
1.4, 9.6 and 63.8 nW as RVT, LVT and SLVT on the workload). Release 1.5
left 0.2487 mW of standard-cell leakage at SS, of 1.022 mW with the six
SRAMs. The flavor of each class of cell is therefore set from the slack of
release 1.5's routed
layout, on sign-off's extraction at the 900 MHz grade (``make vt-mix``). The
following table gives release 1.5's cells by class, flavor and worst setup
slack on any of their pins, with their leakage at SS (run 33).

===================  ======  ======  ======  =========  ========  =======  ==========
Class                Flavor  Cells   Under   60 to      100 to    200 ps   Leakage
                                     60 ps   100 ps     200 ps    or more  (uW)
===================  ======  ======  ======  =========  ========  =======  ==========
Flip-flops           LVT     5,706   22      714        1,877     3,093    133.8
Clock tree           LVT     317     18      65         69        165      13.8
Clock gates          LVT     27      0       10         8         9        0.7
Logic and buffers    SLVT    531     126     381        0         24       39.7
Logic and buffers    LVT     2,705   140     1,823      567       175      31.3
Logic and buffers    RVT     21,284  100     2,612      5,641     12,931   28.0
Hold cells           RVT     648     0       4          247       397      0.3
===================  ======  ======  ======  =========  ========  =======  ==========

The cells without a timed path in the functional mode (12 of the clock tree,
and 24 SLVT, 73 LVT and 202 RVT buffers) are counted in the column of 200 ps
or more. The spares and ties, which leak 1.1 uW, are left out. The plan
gives each class the flavor in the following table.

===================  ==============================  ==========================================
Class                Flavor                          Reason
===================  ==============================  ==========================================
Flip-flops, scan     RVT, or LVT where a path        They gave 54 % of the leakage as LVT, and
flip-flops included  through the flop needs it       nearly all of them have 60 ps of slack or
                                                     more. Never SLVT, which synthesis does not
                                                     offer for them.
Clock tree           LVT                             The tree is built and balanced in LVT. A
                                                     change of flavor moves its insertion delay,
                                                     its skew and the lead of the stream SRAMs'
                                                     clocks, for 12 uW at most.
Clock gates          ``ICGx1_ASAP7_75t_L``           The testbench models only this cell, and
                                                     the gates leak 0.7 uW.
Logic and buffers    RVT, or LVT and then SLVT       RVT is the flavor of most of the logic
                     where setup needs them          already. SLVT stays only on the tight
                                                     paths of the 900 MHz grade.
Hold cells           RVT, as hold repair places      Their delay is their function.
                     them
Spare cells          RVT, the flip-flop included     They have no timing until a metal change
                                                     takes one, which can then swap it to the
                                                     flavor of its path without new routing.
Ties                 LVT                             They leak nothing in the kit's model.
===================  ==============================  ==========================================

The plan is applied after routing, by the timing ECO (``flow/eco.tcl``), once
its setup and hold repair is done and the nets that the repair changed are
routed again. The R, L and SL twins of a cell share its footprint and pins,
so a change of master moves no wire and needs only a new GDS. The swaps come
after the routing, because an incremental routing session takes every net
of a swapped cell for a changed one and routes it again. Every cell outside
the clock network is tried, the one with the most slack first, in two
passes: SLVT cells take their LVT twin, which saves six sevenths of their
leakage for the least delay, and then every LVT cell takes its RVT twin. A
swap is kept where the setup slack at SS on every pin of the cell stays at
the limit or more, and a flip-flop's hold slack at FF and SS at the hold
margin of 10 ps or more. Setup is timed with ``scan_en`` held at 0, as in
the functional mode, because the shift mode runs at 100 MHz, and hold with
``scan_en`` free, which covers the shift paths. A swap can also cost a path
that it is not on, through the load on a shared net, the slew at a side
input or a flip-flop's clock leaf. Every path under either limit that has
lost slack therefore takes back the swaps on its cells, and where it has
none, those on the nets of its cells and on its clock leaves, until no such
path is left. The passes repeat while they keep more swaps, and a cell that
was taken back is not tried again. If the worst setup or hold slack still
falls below both its limit and the slack that the repair left, every swap
is taken back.

The ECO runs twice. The first round times the swaps on sign-off's
extraction of the layout before the ECO, whose repaired nets it has routed
again since, so its limit is the ECO's setup margin of 40 ps and a guard
band of 10 ps. Between the stage's timing and sign-off's, the slack of
7,350 endpoints under 150 ps changed by -9.0 ps at worst and by -2.7 ps or
less at 99 % of them (run 34v5). The second round reads sign-off's
extraction of the first round's layout and changes thresholds only, also in
its setup repair, so it moves no wire and times the very wires that
sign-off reads. Its guard band is 2 ps.

Synthesis keeps building every flip-flop in LVT. Flip-flops of both flavors
there would move the timing of the whole layout, since placement, the clock
tree and every repair would see the slower clock-to-output, and the spare
slack that the routed layout shows would be spent before it is known. The
swap after routing changes only cells with slack and keeps the placement,
the routing and the tree.

The stage was developed on release 1.5's routed layout and then run on
release 1.6's (run record "Threshold voltage plan"). The following table
compares sign-off's figures for release 1.5 (run 33) and for release 1.6's
layout with the plan (development run 34a12). Leakage is that of the
standard cells at SS on the workload, from sign-off's instance list.

=================================  ==============  ==============
Figure at the 900 MHz grade        Release 1.5     With the plan
=================================  ==============  ==============
Standard-cell leakage at SS        0.2487 mW       0.1175 mW
Leakage at SS with the SRAMs       1.022 mW        0.891 mW
Flip-flops RVT                     0 of 5,706      5,500 of 5,707
Setup at SS                        +42.8 ps        +41.7 ps
Hold at FF                         +10.1 ps        +10.7 ps
=================================  ==============  ==============

The target of at most half of release 1.5's standard-cell leakage
(0.12435 mW) is met with 6.8 uW to spare in that run. The release's own
figure is that of its sign-off run (README). The floorplan check holds
every routed layout to the plan: no flip-flop SLVT, and the clock tree and
its gates LVT.

Sizing parameter
----------------

The parameter ``LANES`` sets the digit lanes of a word, and the word is
4 x ``LANES`` bits wide. The RTL must be correct for every even value from 8
to 16, and the design point is 16. The register file and the MAC are 16 digits
wide at every value, so below 16 lanes a 15-digit multiplicand is collected
from two words, each multiplier word takes an entry of its own, and the build
adder alone makes the multiples in eight cycles.

Below 16 lanes a 31-digit operand and its sign take more than two words, and
the eight-cycle add no longer holds. The hold in the packer is sized
ceil(32 / ``LANES``) words, which is two words at 16 lanes and four at 8, and
its queue of finals (sign, condition code and exceptions) holds as many
operations, at least two, since each final waits there until its operation's
last stored word leaves the hold. The
RTL asserts an add latency of at most 4 + 2 x ceil(32 / ``LANES``) cycles
below 16 lanes, and 4 + 4 x ceil(32 / ``LANES``) for zoned operations, whose
words keep two reads of half a word each below 16 lanes. The simulations at fewer lanes give the figures in the
following table, ``mul_cycles`` with the destination of section Multiply
(16 bytes at offset 0, one store beat at 16 lanes).

=====  =========================  ===================  ==============
Lanes  Add latency, 31 digits     Add and move rate    ``mul_cycles``
=====  =========================  ===================  ==============
8      12 cycles                  0.5 words a cycle    45
12     at most 10 (asserted)      0.667 words a cycle  43
16     8 cycles                   1.0 words a cycle    36
=====  =========================  ===================  ==============

A smaller ``LANES`` therefore misses the eight-cycle add and the rate of one
word a cycle, and 16 lanes stays the design point. The 2,491 cells that
8 lanes would save do not justify it.

Verification
============

The self-checking testbench is written from this document and the Manacor-DSU
Interface Specification by someone other than the author of the RTL, and it
compares every result with the reference model. It has the strict SRAM
model and twelve runs: the ten of release 1.1, ``stalls`` (freezes of either
stream and of both with the other buffer full, store pauses at chosen beats,
and resets in a freeze and in a store pause) and ``pauses`` with seed 3.
From release 1.3 the ``pauses`` run begins with three groups that fill the
result buffer while the store channel is held, then pause it after a
two-line result that an exception with reserved lines follows, two of them
with the empty beat paused too (design review, finding G1). The testbench
itself is unchanged from release 1.2, and sign-off runs the twelve runs at
each grade's period. The project's own scripts measure
utilization, the outline ratio, the keep-out, the pin sides, the macro
orientations and places, the scan chains, the routing layers, the SLVT
share, the register file region and the spares' distance, because sign-off
does not.

Each leaf unit (``dsu_add``, ``dsu_rf``, ``dsu_mac``, ``dsu_edit``) has its
own self-checking testbench, built at 8, 12 and 16 lanes by ``make
test-units``. The register file testbench writes every entry through each
write port alone, with a tagged word and then its complement, and reads every
entry back through all four read ports after each write. It also writes both
ports to two entries and to one entry in one cycle (port 1 wins), applies
resets of one and two cycles over distinct contents (every entry takes the
data of port 0), and ends with random traffic against a model. It fails on a
copy of ``dsu_rf`` with one bit of port 0's write data to entry 10 inverted,
and on one with port 1's address compare for entry 11 inverted.

MUL and EDIT share register file entries, and an entry holds whatever an
earlier operation or a reset left in it. The cases that cover this are listed
in the following table. Every result is compared with the reference model.

=====================================================================  ===========================
Case                                                                   Run
=====================================================================  ===========================
EDIT of the 3-byte source 00000C (condition code 0) after an EDIT of   ``basic``, also at
a 16-byte source, short MULs of 1 to 3 digits after and before 15 by   ``LANES`` = 8
15 MULs, and MUL and EDIT after each other
runs of five MULs without a gap, and MUL and EDIT among ADD, SUB and   ``basic``, ``random``
MOVE, with MUL operands of 1 to 15 digits and EDIT sources of 1 to     (seeds 1 and 2)
16 bytes
MUL 7 x 105 in the first cycle after a reset of one cycle that meets   ``reset``
an ADD of ...0123 at each of its stages, then MULs with zero
multiplier digits in several positions, also after resets on an idle
unit, during a 15 by 15 MUL and during an EDIT
a MUL 7 x 105 and an EDIT of 00000C after MULs with invalid            ``exceptions``
multiplier digits or multiplicand signs and after EDITs with an
invalid source nibble in either word
MUL 7 x 105 after the power-up reset and after a reset of one cycle,   four-state simulation
with every stored bit and the completion known
=====================================================================  ===========================

Releases 1.4 and 1.5 store an overflowed result of zero digits with the sign
of the true result. Release 1.4 made the change in metal, with the RTL and
case files as a patch on a copy. Release 1.5 carries it in the RTL, the
reference model, its tests and the case files, which add the cases in the
following table to two of the twelve runs. Every result is compared with the
reference model. The runs ``basic`` and ``random`` with seed 2 already held
overflowed zero fields of a negative result, so release 1.3's sign rule (the
fault ``release_1_3_sign``) fails those two runs as well as ``exceptions``
and ``config``.

==============  =====================================================================
Run             Case
==============  =====================================================================
``exceptions``  ADD, SUB, MUL, SRP and MOVE whose true result leaves three stored
                digits zero, with each sign, into packed and zoned destinations, with
                ``mask_ovf`` clear and set
``exceptions``  SUB and ADD through the end-around carry and from the complement, a
                MUL of -25 x 40, an SRP left shift and an SRP of -9995 whose rounding
                carries out of the field
``exceptions``  the same operations into five digits, where they do not overflow, and
                zero results without an overflow under the codes A and B
``exceptions``  results of two words with zero stored digits: SUB with and without
                the end-around carry into 15 digits, a 31-digit zoned ADD, products
                of 16 and 17 digits into 15, SRP and MOVE into 30 zoned digits
``exceptions``  data exceptions and descriptor errors on operations that would
                overflow to zero digits, which store nothing
``config``      a packet that changes the plus and minus codes and ``mask_ovf`` while
                an overflowing ADD, SUB, MUL, SRP or MOVE is in flight, the ADD, MUL
                and MOVE with their A line held back 150 cycles
==============  =====================================================================

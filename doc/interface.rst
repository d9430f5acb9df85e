.. =============================================================================
.. interface.rst  Ports, encodings and ordering rules of the DSU
.. =============================================================================

===================================
Manacor-DSU Interface Specification
===================================

.. sectnum::

Design
======

The decimal string unit (DSU) executes packed and zoned decimal descriptors
beside one core's load-store unit (LSU). Every port is synchronous to the
rising edge of ``clk`` and is registered at the macro's edge. Every output is
driven straight from a flip-flop. A transfer on a valid/ready channel takes
place at a rising edge at which both valid and ready are 1. A sender holds
valid and its data unchanged until the transfer, and ready may change at any
edge. This page gives all that is visible at the ports, so that the unit can be
verified from it alone.

Ports
=====

The ports are listed in the following table. Their timing budgets are given in
the Manacor-DSU Specification, section Timing budgets.

==================  =====  =====  ====  ===========================================
Port                Dir    Width  Edge  Function
==================  =====  =====  ====  ===========================================
``clk``             in     1      W     clock, 800 or 900 MHz, 100 MHz in shift
``rst_n``           in     1      W     synchronous reset, active low
``desc_valid``      in     1      W     descriptor channel valid
``desc_data``       in     128    W     descriptor or configuration packet
``desc_ready``      out    1      W     descriptor channel ready
``cpl_valid``       out    1      W     completion valid
``cpl_data``        out    32     W     completion word
``cpl_ready``       in     1      W     completion ready
``opa_valid``       in     1      N     operand A return valid
``opa_data``        in     128    N     operand A line
``opa_ready``       out    1      N     operand A ready (the A pause)
``opb_valid``       in     1      N     operand B return valid
``opb_data``        in     128    N     operand B line
``opb_ready``       out    1      N     operand B ready (the B pause)
``st_valid``        out    1      N     store beat valid
``st_data``         out    128    N     store line
``st_mask``         out    16     N     byte mask of the store line
``st_last``         out    1      N     last beat of one result
``st_ready``        in     1      N     store ready
``scan_en``         in     1      S     scan shift enable
``scan_in``         in     16     S     scan chain inputs
``scan_out``        out    16     S     scan chain outputs
==================  =====  =====  ====  ===========================================

Byte ``i`` of a 128-bit line is ``data[8*i+7:8*i]``, and byte 0 has the lowest
address. Within a byte the high nibble (bits 7 to 4) is the more significant
digit. A decimal field is stored with its most significant byte at the lowest
address.

Reset
=====

``rst_n`` resets the whole unit. It is sampled at every rising edge, and the
channel partners (issue logic and LSU) are reset by the same signal.

* At the first edge that samples ``rst_n`` low, ``desc_ready``, ``opa_ready``,
  ``opb_ready``, ``st_valid`` and ``cpl_valid`` fall, because their flip-flops
  take ``rst_n`` from the port without a register between.
* A transfer at an edge that samples ``rst_n`` low is void on both sides.
* Every descriptor, line, result and completion held by the unit is dropped.
  The configuration returns to its reset values.
* The reset sequence ends at the edge after the first edge that samples
  ``rst_n`` high, and ``desc_ready``, ``opa_ready`` and ``opb_ready`` rise at
  that edge. The earliest transfer after a reset is therefore at the third edge
  that samples ``rst_n`` high. Inside the unit the registered reset is high for
  at least two cycles, even after a one-cycle pulse of ``rst_n``.
* A line returned after a reset belongs to a descriptor accepted after it.

Descriptor
==========

A descriptor is one beat of ``desc_data``. Its fields are given in the
following table. Bits that the table leaves out are reserved and are ignored.
Bits 127 to 64 carry the LSU's addressing and are ignored by the unit.

===========  ============  ======================================================
Bits         Field         Meaning
===========  ============  ======================================================
3:0          ``op``        operation code, see the next table
11:4         ``tag``       returned in the completion
12           ``a_zoned``   operand A is zoned (0 packed)
13           ``b_zoned``   operand B is zoned (0 packed)
14           ``d_zoned``   destination is zoned (0 packed)
15           ``round``     SRP rounds a right shift
24:16        ``a_len``     length of A in bytes, 0 to 511
28:25        ``a_off``     byte offset of A in its first line
37:29        ``b_len``     length of B in bytes
41:38        ``b_off``     byte offset of B in its first line
50:42        ``d_len``     length of the destination in bytes
54:51        ``d_off``     byte offset of the destination in its first line
60:55        ``shift``     SRP shift count, two's complement, -32 to +31
===========  ============  ======================================================

The operation codes, the streams that each one reads and its length limits are
listed in the following table. A packed field of ``L`` bytes holds ``2L-1``
digits and a zoned field of ``L`` bytes holds ``L`` digits.

====  ========  ========  =====================  ====================  ====================
Code  Name      Streams   A limit                B limit               Destination limit
====  ========  ========  =====================  ====================  ====================
0     CONFIG    none      not used               not used              not used
1     ADD       A, B      31 digits              31 digits             31 digits
2     SUB       A, B      31 digits              31 digits             31 digits
3     CMP       A, B      31 digits              31 digits             not used
4     MUL       A, B      15 digits              15 digits             31 digits
5     SRP       A         31 digits              not used              31 digits
6     MOVE      A         31 digits              not used              31 digits
7     EDIT      A, B      packed, 1 to 16 bytes  1 to 256 bytes        equal to ``b_len``
====  ========  ========  =====================  ====================  ====================

A used operand or destination must be at least one byte long. Codes 8 to 15
are reserved. A descriptor that breaks a limit of this table, or has a reserved
code, completes with a descriptor error and stores nothing. An EDIT source
must be packed, so ``a_zoned`` = 1 is a descriptor error for EDIT. The length,
offset and format bits of a field that the operation does not use are ignored
(the CMP destination, B of SRP and MOVE, and the format bits of the EDIT
pattern and destination). Sign codes written from the configuration may be
values that are invalid as source signs.

Configuration packet
====================

A descriptor with ``op`` = 0 is a configuration packet. It applies to every
descriptor accepted after it and to none accepted before it, including those
still in flight. It reads no stream and stores nothing, and it returns a
completion with the tag in bits 11 to 4, as a descriptor does. Its fields and reset values are given in the
following table.

======  ===============  =====  ==========================================================
Bits    Field            Reset  Meaning
======  ===============  =====  ==========================================================
19:16   ``zone``         F      zone nibble written in zoned results and edited digits
23:20   ``plus``         C      sign nibble written for a plus result
27:24   ``minus``        D      sign nibble written for a minus result
28      ``mask_ovf``     0      1: overflow sets condition code 3 without an exception
29      ``mask_zone``    0      1: zone nibbles of zoned sources are not checked
======  ===============  =====  ==========================================================

Any nibble value is accepted for ``zone``, ``plus`` and ``minus`` and is
written as given.

Data formats
============

A packed field holds two digits a byte and a sign in the low nibble of its
last byte. A zoned field holds one digit a byte in the low nibble. In a zoned
source every byte but the last has its zone in the high nibble, and the last
byte has the sign in the high nibble.

The source nibbles are checked as shown in the following table. A nibble that
fails makes the operation complete with a data exception.

==================  ==============  =========================================
Nibble              Valid values    Read as
==================  ==============  =========================================
digit               0 to 9          its value
sign                A to F          A, C, E, F plus; B, D minus
zone of a source    ``zone``        ignored when ``mask_zone`` = 1
==================  ==============  =========================================

The zone is compared with the ``zone`` in force when the descriptor was
accepted. The last byte of a zoned field holds the sign, so it is never
zone-checked. ``mask_zone`` never masks digits or signs.

A result of ``D`` digits is written with the plus or minus code of the
configuration, as the sign of the true result gives it. A result that does not
overflow and whose stored digits are all zero is written with the plus code,
whatever the sign of the operation. From release 1.4 a result that overflows
keeps the sign of the true result, also when its stored digits are all zero
(section Condition codes and completion). Release 1.5 carries that rule in
its RTL and in every layer of its layout. In a zoned result every byte but the
last carries ``zone`` in its high nibble, and the last carries the sign.

Operations
==========

ADD, SUB, CMP
-------------

ADD writes A + B and SUB writes A - B to the destination. CMP compares A with
B as signed values and stores nothing. Plus zero and minus zero are equal.

MUL
---

MUL writes A x B. The sign is plus when the signs of A and B agree, and a
zero product is written with the plus code.

SRP
---

SRP writes A x 10^n, where ``n`` is the signed ``shift`` field. A negative
``n`` shifts right by ``r`` = -n digits and drops them. With ``round`` = 1 a
right shift writes floor((\|A\| + 5 x 10^(r-1)) / 10^r), which adds five to the
first digit below the cut. The result keeps the sign of A. ``round`` has no
effect on a left shift or a shift of 0. A right shift past every digit gives
0, or 1 when rounding carries into it. ``shift`` and ``round`` are ignored by
every other operation.

MOVE
----

MOVE writes the value of A to the destination in the destination's format and
length, with the configured sign and zone codes.

EDIT
----

EDIT reads a packed source (A) and a pattern (B), and writes an edited field
of the pattern's length. Byte 0 of the pattern is the fill byte and is written
unchanged. The significance flag starts at 0, and the source digits are taken
from the most significant one on. Each later pattern byte ``p`` is handled as
given in the following table, where ``d`` is the next source digit (0 once
every digit has been taken).

=============  ==========================  ===========================  ==================
``p``          Written byte                Significance after           Source digit
=============  ==========================  ===========================  ==================
0x20 (select)  ``{zone, d}`` if flag or    1 if flag or d > 0           taken
               d > 0, else fill
0x21 (start)   as for 0x20                 1                            taken
0x22 (field)   fill                        0                            not taken
other          ``p`` if flag, else fill    unchanged                    not taken
=============  ==========================  ===========================  ==================

When 0x20 or 0x21 takes the source's last digit and the source sign nibble is
a plus code, the significance flag is set to 0 after that byte. Message bytes
after the number, such as ``CR``, are so written only for a minus source, and
a minus zero source writes them too once significance is on. Once the source is
used up, 0x21 still sets the flag, and later selectors write ``{zone, 0}``.
A pattern may hold more selectors than the source has digits, and no
exception is reported for it. The extra selectors take the digit 0 as above,
and the operation completes in the usual time.
Every source nibble is checked, including digits that the pattern never takes.
Pattern bytes are never checked.

Condition codes and completion
==============================

A completion is one beat of ``cpl_data``, laid out as in the following table.

========  ===============  ==============================================
Bits      Field            Meaning
========  ===============  ==============================================
7:0       ``tag``          the descriptor's tag
9:8       ``cc``           condition code, see below
10        ``data_exc``     invalid digit, sign or zone; nothing stored
11        ``ovf_exc``      overflow with ``mask_ovf`` = 0
12        ``desc_err``     descriptor error; nothing stored
31:13     reserved         0
========  ===============  ==============================================

Bits 10 and 11 both report a data exception, bit 10 for invalid source data
and bit 11 for overflow. The condition codes are given in the following table. With ``data_exc`` or
``desc_err`` set the condition code is 0.

==========================  ====================  ===============  ===============  ===============
Operation                   0                     1                2                3
==========================  ====================  ===============  ===============  ===============
ADD, SUB, MUL, SRP, MOVE    result zero           result minus     result plus      overflow
CMP                         equal                 A low            A high           not used
EDIT                        source zero, either   source minus     source plus      not used
                            sign
CONFIG                      always                not used         not used         not used
==========================  ====================  ===============  ===============  ===============

An overflow is a result with more significant digits than the destination
holds. The low digits are stored with the sign of the true result, also when
they are all zero, the condition code is 3, and ``ovf_exc`` is set unless
``mask_ovf`` is 1. Overflow takes precedence over a zero result, so
-500 + -500 into a three-digit field stores 000 with the minus code and gives
condition code 3. This is the rule of releases 1.4 and 1.5, for ADD, SUB, MUL,
SRP and MOVE, in packed and zoned destinations and with any configured sign
codes.
Release 1.3 stored the plus code when the stored digits were all zero. The
sign is kept because, with the overflow masked, the stored field is all that
software keeps of the result once the condition code is overwritten, and the
plus code would hide that the true result was negative.

A data exception takes precedence over an overflow, and a descriptor error
over a data exception, so invalid data in a rejected descriptor is not
reported. A configuration packet completes with condition code 0 and no flags,
whatever its reserved bits hold.

What each exception stores is given in the following table. Only the zone
check and the overflow exception can be masked.

=========================  ==========  ==================================  =========================================
Condition                  Mask bit    Completion                          Stored
=========================  ==========  ==================================  =========================================
invalid digit or sign      none        ``data_exc``, condition code 0      nothing (one beat with a zero mask)
invalid zone               0           ``data_exc``, condition code 0      nothing (one beat with a zero mask)
invalid zone               1           as without the exception            the result, digits read from the low
                                                                           nibbles and zones ignored
overflow                   0           ``ovf_exc``, condition code 3       the low digits, as described above
overflow                   1           condition code 3                    the low digits, as described above
descriptor error           none        ``desc_err``, condition code 0      nothing (one beat with a zero mask)
=========================  ==========  ==================================  =========================================

An operation whose destination is one of its own operands (an in-place ADD,
for example) therefore leaves that operand unchanged when it completes with a
data exception. An EDIT checks every source nibble before its result is
stored, so a 256-byte EDIT with one invalid source digit stores no line.

Load-store unit contract
========================

For every accepted descriptor, and for every stream that its operation code
reads, the LSU returns ``ceil((off + len) / 16)`` lines of that stream, from the
line that holds the field's first byte on. A stream that the code does not
read, a length of 0, a reserved code and a configuration packet take no lines.
Lines are counted this way for a descriptor that completes with an error too,
and the unit releases them unread. Such a descriptor can take up to 33 lines of
a stream (a 511-byte length at offset 15).

* Each return channel carries its own stream's lines in descriptor order.
  Lines may arrive before their descriptor is accepted.
* A load that overlaps the destination of an older descriptor is returned only
  after that descriptor's last store beat has been accepted.
* ``opa_ready`` and ``opb_ready`` are the pauses. They are low while the
  stream buffer could not take a line in the next cycle. A descriptor's lines
  are freed at its last stream buffer read, or when its error releases them,
  and a ready falls only when the buffer holds 128 lines.

Store stream
============

ADD, SUB, MUL, SRP, MOVE and EDIT have a destination. Every descriptor with
one of these codes sends exactly one store stream, whatever its outcome, and
the last beat of that stream has ``st_last`` = 1. CMP, CONFIG and the reserved
codes send no beat. The LSU can therefore pair store streams with descriptors
by their order and codes alone.

An operation that stores writes ``ceil((d_off + d_len) / 16)`` beats, in line
order. Beat ``k`` carries line ``k`` of the destination field, and
``st_mask[i]`` is 1 for every byte ``i`` of that line that belongs to the
field. Bytes with a mask bit of 0 are unspecified.

A descriptor with a destination that completes with a data exception or a
descriptor error stores nothing. Its stream is one beat with ``st_mask`` = 0
and ``st_last`` = 1, whose data are unspecified, and memory is left unchanged.
The LSU writes no byte for it, and a load that waits for this descriptor's
stores (section Load-store unit contract) is released when the beat is
accepted.

The beats of an operation start only after its last word or pattern group has
been written into the result buffer and all of its checks are complete. A
partial result is therefore never stored, and no beat of a descriptor leaves
before every operand line that it takes has been accepted, even where its
destination overlaps its own operands.

Order and shared resources
==========================

The outcome wherever two requests can meet is given in the following table.

===========================================  ===================================================
Case                                         Outcome
===========================================  ===================================================
configuration packet and older descriptors   older descriptors use the configuration they were
in flight                                    accepted under
two descriptors' stores                      beats leave in descriptor order, never interleaved
completion and store of one descriptor       the completion is presented only after the last
                                             store beat of its result has been accepted
two descriptors' completions                 presented in descriptor order
stream buffer line written while it is read  a line is read only from the cycle after the one in
                                             which it was written, so no read sees a partly
                                             written line
both register file write ports on one entry  write port 1 wins; the sequencer never issues it
result buffer line freed and reserved in     the freed line can be reserved from the next cycle
one cycle
===========================================  ===================================================

Scan
====

``scan_en`` = 1 shifts the 16 chains from ``scan_in`` to ``scan_out`` at the
shift clock of 100 MHz. In the functional mode ``scan_en`` is held at 0.
``scan_out`` is 0 in the RTL, where the chains do not exist yet.

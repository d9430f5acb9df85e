#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Testbench case files from the reference model
# =============================================================================

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dsu_model import (                                          # noqa: E402
    DsuModel, OP_NAMES, OP_ADD, OP_SUB, OP_CMP, OP_MUL, OP_SRP,
    OP_MOVE, OP_EDIT, PLUS_SIGNS, MINUS_SIGNS, STREAMS, EDIT_SELECT,
    EDIT_START, EDIT_FIELD, LINE_BYTES, decode_descriptor, decode_completion,
    encode_config, encode_descriptor, field_digits, lines_for, lines_from_bytes)

# =============================================================================
# Record format
# =============================================================================

# A case file holds one 128-bit word a line, in hex for $readmemh. It is a list
# of records, and each record opens with a header word:
#
#   Bits     Field
#   7:0      kind (KIND_*)
#   15:8     flags of an operation (FLAG_*)
#   23:16    burst of a measured operation (BURST_*)
#   31:24    words that a measured operation adds to its burst's rate
#   47:32    A lines of an operation
#   63:48    B lines of an operation
#   79:64    store beats of an operation
#   95:80    cycles of a reset or a hold, or the hold-back of a delayed line
#   96       hold: st_ready low
#   97       hold: cpl_ready low
#   103:98   index of the delayed B line, where both streams are delayed
#   111:104  index of the delayed line of an operation, or the beat of a pause
#   127:112  hold-back of the delayed B line, where both streams are delayed
#
# An operation record goes on with its descriptor, its completion in bits 31:0,
# its A lines and its B lines, and two words for each store beat: the data
# (bytes outside the mask written as 0) and {st_last, st_mask} in bits 16:0.
#
# A reset record drives rst_n low for its cycles once every earlier descriptor
# has been presented, and voids every operation that has not completed. A hold
# record holds st_ready or cpl_ready low for its cycles, beside the traffic.
#
# The line of a delayed stream (FLAG_DELAY_A or FLAG_DELAY_B) is returned no
# earlier than its cycles after the descriptor was accepted, and the later
# lines of that stream wait behind it. Where both flags are set, the B line
# takes its index and cycles from bits 103:98 and 127:112.
#
# A pause record holds st_ready low for its cycles from the edge at which the
# given beat of the next operation with store beats is accepted, so that the
# next beat waits while the drain has read the line after it.

KIND_OPERATION = 0x01
KIND_RESET     = 0x02
KIND_HOLD      = 0x03
KIND_PAUSE     = 0x04
KIND_END       = 0xFF

FLAG_WAIT_STORE     = 1 << 0   # lines returned after every older store beat
FLAG_OPERANDS_FIRST = 1 << 1   # descriptor presented after its lines were accepted
FLAG_MEASURE        = 1 << 2   # part of a measured burst
FLAG_STARVE         = 1 << 3   # first line of each stream only, a reset follows
FLAG_DELAY_A        = 1 << 4   # one A line held back
FLAG_DELAY_B        = 1 << 5   # one B line held back

BURST_ADD  = 1
BURST_MOVE = 2
BURST_MUL  = 3

MAX_WORDS = 262144

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def header(kind, flags=0, burst=0, credit=0, a_lines=0, b_lines=0, beats=0,
           cycles=0, hold_store=0, hold_completion=0, line=0, b_line=0, b_cycles=0):
    return (kind
            | (flags << 8)
            | (burst << 16)
            | (credit << 24)
            | (a_lines << 32)
            | (b_lines << 48)
            | (beats << 64)
            | (cycles << 80)
            | (hold_store << 96)
            | (hold_completion << 97)
            | (b_line << 98)
            | (line << 104)
            | (b_cycles << 112))


def signed(value):
    """Return (minus, magnitude) of an int or of a text such as '-0'."""
    if isinstance(value, str):
        text = value.strip()
        minus = text.startswith("-")
        return minus, int(text.lstrip("+-"))
    return value < 0, abs(value)


# =============================================================================
# Case file builder
# =============================================================================

class CaseFile:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = DsuModel()
        self.words = []
        self.tag = 0
        self.stats = Counter()

        # When set, zoned and mixed ADD and SUB get their lines before their
        # descriptor, so they run without a freeze and the RTL's add latency
        # bound applies to each of them
        self.zoned_adds_first = False

    # ---- operand fields ----------------------------------------------------

    def field(self, value, length, zoned=0, sign=None):
        """Source field with a random valid sign code and the configured zone."""
        minus, magnitude = signed(value)
        count = field_digits(length, zoned)
        if magnitude >= 10 ** count:
            raise ValueError(f"{value} does not fit {length} bytes")
        if sign is None:
            sign = self.rng.choice(MINUS_SIGNS if minus else PLUS_SIGNS)
        digits = [int(c) for c in str(magnitude).rjust(count, "0")]
        if zoned:
            config = self.model.config
            out = []
            for digit in digits[:-1]:
                zone = config.zone
                if config.mask_zone and self.rng.random() < 0.5:
                    zone = self.rng.randrange(16)
                out.append((zone << 4) | digit)
            out.append((sign << 4) | digits[-1])
            return bytes(out)
        nibbles = digits + [sign]
        return bytes((nibbles[i] << 4) | nibbles[i + 1] for i in range(0, len(nibbles), 2))

    def magnitude(self, digits):
        """Random magnitude of up to the given digits, biased to the edges."""
        pick = self.rng.random()
        if digits <= 0:
            return 0
        if pick < 0.05:
            return 0
        if pick < 0.10:
            return 10 ** digits - 1
        if pick < 0.40:
            count = digits
        else:
            count = self.rng.randint(1, digits)
        return self.rng.randrange(10 ** (count - 1), 10 ** count)

    def value(self, digits):
        magnitude = self.magnitude(digits)
        minus = self.rng.random() < 0.5
        return f"-{magnitude}" if minus else magnitude

    def random_field(self, length, zoned):
        return self.field(self.value(field_digits(length, zoned)), length, zoned)

    def corrupt(self, data, zoned):
        """Break one digit, sign or zone nibble of a valid source field."""
        data = bytearray(data)
        last = len(data) - 1
        choices = ["digit", "sign"] + (["zone"] if zoned and last > 0 else [])
        kind = self.rng.choice(choices)
        if kind == "sign":
            if zoned:
                data[last] = (self.rng.randrange(10) << 4) | (data[last] & 0xF)
            else:
                data[last] = (data[last] & 0xF0) | self.rng.randrange(10)
        elif kind == "zone":
            index = self.rng.randrange(last)
            zone = self.rng.choice([z for z in range(16) if z != self.model.config.zone])
            data[index] = (zone << 4) | (data[index] & 0xF)
        elif zoned:
            index = self.rng.randrange(len(data))
            data[index] = (data[index] & 0xF0) | self.rng.randint(10, 15)
        else:
            nibble = self.rng.randrange(2 * len(data) - 1)
            index, high = divmod(nibble, 2)
            bad = self.rng.randint(10, 15)
            if high == 0:
                data[index] = (bad << 4) | (data[index] & 0xF)
            else:
                data[index] = (data[index] & 0xF0) | bad
        return bytes(data)

    def pattern(self, length, digit_share=0.45):
        """Edit pattern: fill byte, then selectors, separators and message bytes."""
        fill = self.rng.choice([0x2A, 0x40, 0x30, 0x5F, self.rng.randrange(256)])
        out = [fill]
        for _ in range(length - 1):
            pick = self.rng.random()
            if pick < digit_share:
                out.append(EDIT_SELECT)
            elif pick < digit_share + 0.06:
                out.append(EDIT_START)
            elif pick < digit_share + 0.11:
                out.append(EDIT_FIELD)
            else:
                out.append(self.rng.choice([0x2C, 0x2E, 0x43, 0x52, 0x2D,
                                            self.rng.randrange(256)]))
        return bytes(out)

    # ---- records -----------------------------------------------------------

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFF
        return tag

    def line_words(self, offset, length, data, pad=None):
        count = lines_for(offset, length)
        if pad is None:
            image = bytearray(self.rng.randbytes(count * LINE_BYTES))
        else:
            image = bytearray([pad] * (count * LINE_BYTES))
        if len(data) > length:
            raise ValueError("field bytes longer than the descriptor length")
        data = bytes(data) + self.rng.randbytes(length - len(data))
        image[offset:offset + length] = data
        return lines_from_bytes(bytes(image))

    def operation(self, op, a=b"", b=b"", flags=0, burst=0, credit=0, reserved=0, delay=None,
                  pad=None, **fields):
        """Append one operation record and return its model outcome.

        delay is (stream, line, cycles), with stream "A" or "B", to hold one line back,
        or a list of two such delays, one for each stream.
        pad fills the line bytes outside the fields in place of random bytes.
        """
        fields.setdefault("a_len", len(a))
        fields.setdefault("b_len", len(b))
        zoned = fields.get("a_zoned", 0) or fields.get("b_zoned", 0) or fields.get("d_zoned", 0)
        if self.zoned_adds_first and op in (OP_ADD, OP_SUB) and zoned and not delay:
            flags |= FLAG_OPERANDS_FIRST
        word = encode_descriptor(op, self.next_tag(), reserved, **fields)
        d = decode_descriptor(word)
        use_a, use_b = STREAMS.get(op, (False, False))
        a_lines = self.line_words(d.a_off, d.a_len, a, pad) if use_a else []
        b_lines = self.line_words(d.b_off, d.b_len, b, pad) if use_b else []
        outcome = self.model.execute_lines(word, a_lines, b_lines)

        held = {}
        for stream, line, cycles in ([delay] if isinstance(delay, tuple) else delay or []):
            count = len(a_lines) if stream == "A" else len(b_lines)
            if not 0 <= line < min(count, 64) or not 0 < cycles < (1 << 16) or flags & FLAG_OPERANDS_FIRST:
                raise ValueError(f"delayed {stream} line {line} of {count} for {cycles} cycles")
            held[stream] = (line, cycles)
            flags |= FLAG_DELAY_A if stream == "A" else FLAG_DELAY_B
        line, cycles = held.get("A", held.get("B", (0, 0)))
        b_line, b_cycles = held["B"] if len(held) == 2 else (0, 0)
        self.words.append(header(KIND_OPERATION, flags, burst, credit,
                                 len(a_lines), len(b_lines), len(outcome.beats),
                                 cycles=cycles, line=line, b_line=b_line, b_cycles=b_cycles))
        self.words.append(word)
        self.words.append(outcome.completion)
        self.words.extend(a_lines)
        self.words.extend(b_lines)
        for beat in outcome.beats:
            self.words.append(beat.data)
            self.words.append(beat.mask | (beat.last << 16))

        status = decode_completion(outcome.completion)
        self.stats[OP_NAMES.get(op, "reserved")] += 1
        for name in ("desc_err", "data_exc", "ovf_exc"):
            self.stats[name] += status[name]
        if status["cc"] == 3:
            self.stats["cc3"] += 1
        self.stats["beats"] += len(outcome.beats)
        self.stats["empty"] += sum(beat.mask == 0 for beat in outcome.beats)
        if flags & FLAG_OPERANDS_FIRST:
            self.stats["first"] += 1
        return outcome

    def config(self, zone=0xF, plus=0xC, minus=0xD, mask_ovf=0, mask_zone=0, reserved=0):
        word = encode_config(self.next_tag(), zone, plus, minus, mask_ovf, mask_zone, reserved)
        outcome = self.model.execute(word)
        self.words.append(header(KIND_OPERATION))
        self.words.append(word)
        self.words.append(outcome.completion)
        self.stats["CONFIG"] += 1
        return outcome

    def reset(self, cycles):
        self.words.append(header(KIND_RESET, cycles=cycles))
        self.model.reset()
        self.stats["reset"] += 1

    def hold(self, cycles, store=0, completion=0):
        self.words.append(header(KIND_HOLD, cycles=cycles, hold_store=store,
                                 hold_completion=completion))
        self.stats["hold"] += 1

    def pause(self, beat, cycles):
        self.words.append(header(KIND_PAUSE, cycles=cycles, line=beat))
        self.stats["pause"] += 1

    def render(self):
        words = self.words + [header(KIND_END)]
        if len(words) >= MAX_WORDS:
            raise ValueError(f"{self.name}: {len(words)} words exceed the bench memory")
        rule = "// " + "=" * 77
        lines = [
            rule,
            f"// {self.name}.hex  {self.title}",
            rule,
            "// Generated by model/gen_cases.py from the reference model (seed "
            f"{self.seed}). Do not edit by hand.",
        ]
        lines.extend(f"{word:032x}" for word in words)
        return "\n".join(lines) + "\n"


def stored_field(outcome, d_off, d_len):
    """Bytes of the destination field from an outcome's store beats."""
    raw = b"".join(beat.data.to_bytes(LINE_BYTES, "little") for beat in outcome.beats)
    return raw[d_off:d_off + d_len]


# =============================================================================
# basic: every operation and format, directed values
# =============================================================================

def gen_basic(f):
    Z = 1
    f.zoned_adds_first = True

    # packed add and subtract
    f.operation(OP_ADD, f.field("+999", 2), f.field("+1", 1), d_len=3)
    f.operation(OP_ADD, f.field("+123", 2), f.field("-456", 2), d_len=2)
    f.operation(OP_SUB, f.field("+3", 1), f.field("+8", 1), d_len=2)
    f.operation(OP_SUB, f.field("-3", 1), f.field("-8", 1), d_len=1)
    f.operation(OP_ADD, f.field("+1", 1), f.field("+2", 1), d_len=1)
    f.operation(OP_SUB, f.field("-12345", 3), f.field("+67890", 3), d_len=4, d_off=6)

    # zero results
    f.operation(OP_ADD, f.field("-0", 1), f.field("-0", 1), d_len=1)
    f.operation(OP_SUB, f.field("-0", 2), f.field("+0", 3), d_len=2)
    f.operation(OP_SUB, f.field("-250", 2), f.field("-250", 3), d_len=3)
    f.operation(OP_MUL, f.field("-3", 1), f.field("+0", 1), d_len=2)
    f.operation(OP_SRP, f.field("-4", 1), d_len=1, shift=-1)
    f.operation(OP_MOVE, f.field("-0", 5, Z), a_zoned=Z, d_len=3, d_zoned=Z)

    # equal magnitudes and a carry out of word 0 only
    big = 1234567890123456789012345678901
    equal_cases = [
        (OP_SUB, "+5", "+5"),
        (OP_ADD, "-7", "+7"),
        (OP_SUB, "+10000000000000005", "+3"),
        (OP_SUB, "-10000000000000005", "-3"),
        (OP_ADD, "+10000000000000005", "-3"),
        (OP_SUB, "+3", "+10000000000000005"),
        (OP_SUB, "+10000000000000000", "+1"),
        (OP_SUB, "+1", "+10000000000000000"),
        (OP_ADD, "+9999999999999999", "+1"),
        (OP_SUB, "+20000000000000000", "+10000000000000001"),
        (OP_SUB, f"+{10 ** 30 + 5}", "+3"),
        (OP_SUB, f"+{10 ** 30}", "+1"),
        (OP_ADD, f"-{10 ** 30 + 10 ** 16 + 5}", "+7"),
        (OP_SUB, f"+{big}", f"+{big}"),
        (OP_ADD, f"-{big}", f"+{big}"),
        (OP_SUB, f"+{10 ** 31 - 1}", f"+{10 ** 31 - 1}"),
    ]
    for index, (op, a, b) in enumerate(equal_cases):
        offset = (index * 5) % 16
        f.operation(op, f.field(a, 16), f.field(b, 16), d_len=16,
                    a_off=offset, b_off=(offset + 3) % 16, d_off=(offset + 7) % 16)
    for op, a, b in equal_cases[:6]:
        f.operation(op, f.field(a, 31, Z), f.field(b, 31, Z), d_len=31, a_zoned=Z, b_zoned=Z, d_zoned=Z)
    for a, b in [("+5", "+5"), ("-7", "+7"), ("+0", "-0"), ("-0", "+0"),
                 ("-10000000000000005", "-10000000000000005"),
                 ("+10000000000000005", "+3"), (f"+{big}", f"+{big}"),
                 (f"-{big}", f"+{big}"), ("-3", "-10000000000000005")]:
        f.operation(OP_CMP, f.field(a, 16), f.field(b, 16))
    f.operation(OP_CMP, f.field("-0", 4, Z), f.field("+0", 1), a_zoned=Z)

    # every format combination
    for op in (OP_ADD, OP_SUB, OP_MUL):
        limit = 15 if op == OP_MUL else 31
        for combo in range(8):
            a_zoned, b_zoned, d_zoned = combo & 1, (combo >> 1) & 1, (combo >> 2) & 1
            a_len = f.rng.randint(1, limit if a_zoned else (limit + 1) // 2)
            b_len = f.rng.randint(1, limit if b_zoned else (limit + 1) // 2)
            d_len = 31 if d_zoned else 16
            f.operation(op, f.random_field(a_len, a_zoned), f.random_field(b_len, b_zoned),
                        d_len=d_len, a_zoned=a_zoned, b_zoned=b_zoned, d_zoned=d_zoned,
                        a_off=f.rng.randrange(16), b_off=f.rng.randrange(16),
                        d_off=f.rng.randrange(16))
    for combo in range(4):
        a_zoned, b_zoned = combo & 1, combo >> 1
        f.operation(OP_CMP, f.random_field(9, a_zoned), f.random_field(12, b_zoned),
                    a_zoned=a_zoned, b_zoned=b_zoned, a_off=3, b_off=14)
    for op in (OP_SRP, OP_MOVE):
        for combo in range(4):
            a_zoned, d_zoned = combo & 1, combo >> 1
            a_len = 20 if a_zoned else 10
            d_len = 31 if d_zoned else 16
            f.operation(op, f.random_field(a_len, a_zoned), d_len=d_len,
                        a_zoned=a_zoned, d_zoned=d_zoned, a_off=combo * 4, d_off=15 - combo,
                        shift=(combo - 2) * 3 if op == OP_SRP else 0, round=combo & 1)

    # multiply
    f.operation(OP_MUL, f.field(f"+{10 ** 15 - 1}", 8), f.field("-123456789012345", 8), d_len=16)
    f.operation(OP_MUL, f.field(f"-{10 ** 15 - 1}", 15, Z), f.field(f"-{10 ** 15 - 1}", 15, Z),
                d_len=31, a_zoned=Z, b_zoned=Z, d_zoned=Z, a_off=1, b_off=15, d_off=9)
    f.operation(OP_MUL, f.field("+12", 2), f.field("+12", 2, Z), d_len=2, b_zoned=Z)
    f.operation(OP_MUL, f.field("-7", 1), f.field("+8", 1), d_len=2)

    # shift and round
    srp_cases = [
        ("+12345", 3, 4, 2, 0),
        ("+12345", 3, 3, -2, 0),
        ("-12355", 3, 3, -2, 1),
        ("+999", 2, 2, -1, 1),
        ("-5", 1, 1, -1, 1),
        ("+4", 1, 1, -1, 1),
        ("+1", 1, 16, 30, 0),
        ("+0", 1, 16, 31, 0),
        (f"+{10 ** 31 - 1}", 16, 16, -31, 0),
        (f"+{10 ** 31 - 1}", 16, 16, -31, 1),
        (f"-{10 ** 31 - 1}", 16, 16, -32, 1),
        ("+77", 2, 2, 0, 1),
        ("-4999", 3, 3, -3, 1),
        ("-5000", 3, 3, -4, 1),
    ]
    for value, a_len, d_len, shift, rnd in srp_cases:
        f.operation(OP_SRP, f.field(value, a_len), d_len=d_len, shift=shift, round=rnd,
                    a_off=f.rng.randrange(16), d_off=f.rng.randrange(16))

    # numeric move
    f.operation(OP_MOVE, f.field("-1234567", 4), d_len=9, d_zoned=Z)
    f.operation(OP_MOVE, f.field("+98765", 5, Z), d_len=3, a_zoned=Z)
    f.operation(OP_MOVE, f.field("+42", 16), d_len=1, d_zoned=Z, a_off=15, d_off=15)
    f.operation(OP_MOVE, f.field(f"-{10 ** 31 - 1}", 31, Z), d_len=16, a_zoned=Z, a_off=15, d_off=15)

    # edit
    cr = bytes([0x2A, EDIT_SELECT, EDIT_START, EDIT_SELECT, 0x2E, EDIT_SELECT, EDIT_SELECT, 0x43, 0x52])
    for value in ("+123", "-123", "-0", "+0"):
        f.operation(OP_EDIT, f.field(value, 3), cr, d_len=len(cr))
    two = bytes([0x40, EDIT_SELECT, EDIT_SELECT, EDIT_FIELD, EDIT_SELECT, 0x4B])
    f.operation(OP_EDIT, f.field("+5", 1), two, d_len=len(two), d_off=12)
    tail = bytes([0x40, EDIT_SELECT, EDIT_START, EDIT_SELECT, 0x4B])
    f.operation(OP_EDIT, f.field("-5", 1), tail, d_len=len(tail))
    money = bytes([0x40] + [EDIT_SELECT, EDIT_SELECT, EDIT_SELECT, 0x2C] * 7
                  + [EDIT_SELECT, EDIT_START, EDIT_SELECT, 0x2E, EDIT_SELECT, EDIT_SELECT, 0x43, 0x52])
    for value in (f"-{10 ** 31 - 1}", "+1000000", "-1234567890123456789012345678901", "+0"):
        f.operation(OP_EDIT, f.field(value, 16), money, d_len=len(money), a_off=9, b_off=5, d_off=2)

    # move burst with 16- and 8-byte destinations
    for index in range(8):
        d_len = 16 if index % 2 == 0 else 8
        f.operation(OP_MOVE, f.field(f.value(15), 16), d_len=d_len,
                    a_off=index, d_off=(3 * index) % 16)

    # default configuration packet, then one non-default
    f.config()
    f.operation(OP_ADD, f.field("+1", 2, Z), f.field("-22", 2, Z), d_len=3, a_zoned=Z, b_zoned=Z, d_zoned=Z)
    f.config(zone=0x3, plus=0xA, minus=0xB)
    f.operation(OP_ADD, f.field("+1", 2, Z), f.field("-22", 2, Z), d_len=3, a_zoned=Z, b_zoned=Z, d_zoned=Z)
    f.operation(OP_EDIT, f.field("-1204", 3), bytes([0x2A, 0x20, 0x20, 0x20, 0x20, 0x20, 0x43, 0x52]), d_len=8)

    # end-around carry with equal low words
    low = 1234567890123456
    eac_cases = [
        (OP_SUB, f"+{2 * 10 ** 16}", f"+{10 ** 16}"),
        (OP_ADD, f"+{2 * 10 ** 16}", f"-{10 ** 16}"),
        (OP_ADD, f"-{2 * 10 ** 16}", f"+{10 ** 16}"),
        (OP_SUB, f"+{10 ** 16}", f"+{2 * 10 ** 16}"),
        (OP_SUB, f"+{5 * 10 ** 16 + low}", f"+{3 * 10 ** 16 + low}"),
        (OP_ADD, f"-{5 * 10 ** 16 + low}", f"+{3 * 10 ** 16 + low}"),
        (OP_SUB, f"-{3 * 10 ** 16 + low}", f"-{5 * 10 ** 16 + low}"),
        (OP_SUB, f"+{9 * 10 ** 30 + low}", f"+{10 ** 30 + low}"),
        (OP_ADD, f"+{10 ** 30 + 10 ** 16 + low}", f"-{10 ** 30 + low}"),
        (OP_SUB, f"+{2 * 10 ** 16 + 5}", f"+{10 ** 16 + 6}"),
        (OP_SUB, f"+{2 * 10 ** 16 + 7}", f"+{10 ** 16 + 6}"),
        (OP_SUB, f"+{10 ** 31 - 1}", f"+{10 ** 16 - 1}"),
    ]
    for index, (op, a, b) in enumerate(eac_cases):
        f.operation(op, f.field(a, 16), f.field(b, 16), d_len=16,
                    a_off=index % 16, b_off=(index * 3) % 16, d_off=(index * 7) % 16)
    for op, a, b in eac_cases[:3]:
        f.operation(op, f.field(a, 31, Z), f.field(b, 31, Z), d_len=31, a_zoned=Z, b_zoned=Z, d_zoned=Z)
    f.operation(OP_SUB, f.field(f"+{2 * 10 ** 16}", 16), f.field(f"+{10 ** 16}", 16), d_len=8)
    f.operation(OP_SUB, f.field(f"+{2 * 10 ** 16 + low}", 16), f.field(f"+{10 ** 16 + low}", 16), d_len=9)
    f.operation(OP_CMP, f.field(f"+{2 * 10 ** 16 + low}", 16), f.field(f"+{10 ** 16 + low}", 16))
    f.operation(OP_CMP, f.field(f"-{2 * 10 ** 16 + low}", 16), f.field(f"-{10 ** 16 + low}", 16))

    # B = 11 adds A to A shifted down one digit, so the accumulator plus the
    # multiple holds runs of nines at every group boundary of the carry prefix
    for a in ("+909090909090954", "-909272545454546", "+909063636354575"):
        f.operation(OP_MUL, f.field(a, 8), f.field("+11", 2), d_len=16)

    # 31-digit zoned and mixed ADD and SUB, with both end-around carry
    # outcomes, at the offsets that spread each field over the most lines
    f.config()
    larger = 9876543210987654321098765432109
    smaller = 1234567890123456789012345678901
    wide_cases = [
        (OP_SUB, f"+{larger}", f"+{smaller}"),
        (OP_SUB, f"+{smaller}", f"+{larger}"),
        (OP_ADD, f"-{larger}", f"+{smaller}"),
        (OP_ADD, f"+{smaller}", f"-{larger}"),
        (OP_ADD, f"+{4 * 10 ** 30 + 1}", f"+{5 * 10 ** 30 - 2}"),
        (OP_SUB, f"-{5 * 10 ** 16 + low}", f"-{3 * 10 ** 16 + low}"),
        (OP_SUB, f"+{larger}", f"+{larger}"),
        (OP_ADD, f"-{10 ** 31 - 1}", "-1"),
    ]
    triples = [(4, 4, 4), (15, 15, 15), (0, 0, 0), (4, 15, 0), (15, 0, 4), (0, 4, 15),
               (15, 4, 0), (8, 8, 8), (3, 9, 12), (1, 14, 7)]
    for combo in range(1, 8):
        a_zoned, b_zoned, d_zoned = combo & 1, (combo >> 1) & 1, (combo >> 2) & 1
        for index, (op, a, b) in enumerate(wide_cases):
            a_off, b_off, d_off = triples[(combo + index) % len(triples)]
            f.operation(op, f.field(a, 31 if a_zoned else 16, a_zoned),
                        f.field(b, 31 if b_zoned else 16, b_zoned), d_len=31 if d_zoned else 16,
                        a_zoned=a_zoned, b_zoned=b_zoned, d_zoned=d_zoned,
                        a_off=a_off, b_off=b_off, d_off=d_off)
    for a_off, b_off, d_off in triples:
        for op, a, b in wide_cases[:2]:
            f.operation(op, f.field(a, 31, Z), f.field(b, 31, Z), d_len=31, a_zoned=Z, b_zoned=Z,
                        d_zoned=Z, a_off=a_off, b_off=b_off, d_off=d_off)

    # zoned A of one read into a zoned destination of two words
    for index, (a_off, b_off, d_off) in enumerate(triples):
        a_len = 1 + (7 * index) % 8
        for op, b_zoned in ((OP_ADD, Z), (OP_SUB, Z), (OP_SUB, 0), (OP_ADD, 0)):
            a = f.value(a_len)
            b = f"+{larger}" if op == OP_SUB else f"-{smaller}"
            f.operation(op, f.field(a, a_len, Z), f.field(b, 31 if b_zoned else 16, b_zoned),
                        d_len=31 - index, a_zoned=Z, b_zoned=b_zoned, d_zoned=Z,
                        a_off=a_off, b_off=b_off, d_off=d_off)

    # edit patterns with more selectors than source digits
    twenty = bytes([0x40] + [EDIT_SELECT] * 20)
    grouped = bytes([0x2A] + ([EDIT_SELECT] * 4 + [0x6B]) * 5 + [0x43, 0x52])
    for value in ("+123456789012345", "-123456789012345", "+42", "-0"):
        f.operation(OP_EDIT, f.field(value, 8), twenty, d_len=len(twenty), a_off=9, b_off=14, d_off=3)
        f.operation(OP_EDIT, f.field(value, 8), grouped, d_len=len(grouped))
    late_start = bytes([0x2A] + [EDIT_SELECT] * 6 + [EDIT_START] + [EDIT_SELECT] * 4
                       + [0x2E, EDIT_SELECT, EDIT_SELECT, 0x43, 0x52])
    for value in ("+7", "-7", "-0", "+0"):
        f.operation(OP_EDIT, f.field(value, 1), late_start, d_len=len(late_start),
                    a_off=15, b_off=7, d_off=11)
    crowded = bytes([0x40] + [EDIT_SELECT] * 100 + [EDIT_START] + [EDIT_SELECT] * 100 + [0x43, 0x52])
    f.operation(OP_EDIT, f.field("+3", 1), crowded, d_len=len(crowded), b_off=15, d_off=1)

    shared_entries(f)
    back_to_back_muls(f)
    mul_edit_mix(f, range(1, 17))


# =============================================================================
# MUL and EDIT operands in the register file
# =============================================================================

# MUL and EDIT keep their multiplier, product and source words in the same
# register file entries. A short operand after a long one must not see the
# words that the long one left there, and a zero source must give condition
# code 0.
CR_PATTERN = bytes([0x40, EDIT_SELECT, EDIT_SELECT, EDIT_START, EDIT_SELECT, 0x4B,
                    EDIT_SELECT, EDIT_SELECT, 0x43, 0x52])
SELECTORS = bytes([0x40] + [EDIT_SELECT] * 33)


def exact_magnitude(rng, digits, zeros=False):
    """Magnitude of exactly the given digits, optionally with inner zero digits."""
    text = [str(rng.randint(1, 9))] + [str(rng.randrange(10)) for _ in range(digits - 1)]
    if zeros:
        for index in range(1, digits):
            if rng.random() < 0.4:
                text[index] = "0"
    return int("".join(text))


def zero_source(f):
    return f.field("+0", 3, sign=0xC)


def shared_entries(f):
    Z = 1
    nines = f"{10 ** 15 - 1}"
    long_source = f.field("-9876543210987654321098765432109", 16)

    # short EDIT source after a 16-byte one
    for pattern in (CR_PATTERN, SELECTORS):
        f.operation(OP_EDIT, long_source, pattern, d_len=len(pattern), a_off=9, b_off=3, d_off=5)
        f.operation(OP_EDIT, zero_source(f), pattern, d_len=len(pattern))
    f.operation(OP_EDIT, long_source, SELECTORS, d_len=len(SELECTORS))
    f.operation(OP_EDIT, f.field("-0", 1, sign=0xD), CR_PATTERN, d_len=len(CR_PATTERN), a_off=15)
    f.operation(OP_EDIT, f.field("+1234567890123456789012345678901", 16), SELECTORS, d_len=len(SELECTORS))
    f.operation(OP_EDIT, f.field("+7", 1), SELECTORS, d_len=len(SELECTORS), a_off=4)

    # short MUL after a 15 by 15 MUL, and the other way round
    for a, b in (("+7", "+105"), ("-12", "+3"), ("+999", "-999"), ("+5", "+0")):
        a_len, b_len = (len(a) + 1) // 2, (len(b) + 1) // 2
        f.operation(OP_MUL, f.field(f"+{nines}", 8), f.field(f"-{nines}", 8), d_len=16)
        f.operation(OP_MUL, f.field(a, a_len), f.field(b, b_len), d_len=4)
        f.operation(OP_MUL, f.field(a, a_len), f.field(b, b_len), d_len=4, a_off=11, b_off=15)
        f.operation(OP_MUL, f.field(f"-{nines}", 8), f.field(f"-{nines}", 8), d_len=16, a_off=3, b_off=12)
    f.operation(OP_MUL, f.field(f"+{nines}", 15, Z), f.field(f"+{nines}", 15, Z), d_len=31,
                a_zoned=Z, b_zoned=Z, d_zoned=Z)
    f.operation(OP_MUL, f.field("+4", 1, Z), f.field("+6", 1, Z), d_len=2, a_zoned=Z, b_zoned=Z)

    # MUL and EDIT after each other
    f.operation(OP_MUL, f.field(f"+{nines}", 8), f.field(f"+{nines}", 8), d_len=16)
    f.operation(OP_EDIT, zero_source(f), SELECTORS, d_len=len(SELECTORS))
    f.operation(OP_EDIT, long_source, CR_PATTERN, d_len=len(CR_PATTERN))
    f.operation(OP_MUL, f.field("+3", 1), f.field("+2", 1), d_len=1)
    f.operation(OP_EDIT, long_source, CR_PATTERN, d_len=len(CR_PATTERN))
    f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)


def back_to_back_muls(f):
    rng = f.rng
    shapes = ((15, 15), (1, 1), (15, 3), (2, 15), (8, 8), (15, 1), (1, 15), (3, 2), (15, 15))
    for run in range(3):
        for a_digits, b_digits in shapes[run:run + 5]:
            a_zoned, b_zoned = rng.randrange(2), rng.randrange(2)
            a = exact_magnitude(rng, a_digits, zeros=run == 1)
            b = exact_magnitude(rng, b_digits, zeros=True)
            a_len = a_digits if a_zoned else a_digits // 2 + 1
            b_len = b_digits if b_zoned else b_digits // 2 + 1
            f.operation(OP_MUL, f.field(-a if rng.random() < 0.5 else a, a_len, a_zoned),
                        f.field(-b if rng.random() < 0.5 else b, b_len, b_zoned),
                        d_len=16, a_zoned=a_zoned, b_zoned=b_zoned,
                        a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))


def mul_edit_mix(f, lengths):
    """MUL and EDIT among ADD, SUB and MOVE, with operands of the given lengths."""
    P, Z = 0, 1
    rng = f.rng
    for length in lengths:
        op = rng.choice([OP_ADD, OP_SUB, OP_MOVE])
        zoned = rng.randrange(2)
        f.operation(op, f.random_field(31 if zoned else 16, zoned), f.random_field(rng.randint(1, 16), P),
                    a_zoned=zoned, d_len=16, a_off=rng.randrange(16), b_off=rng.randrange(16),
                    d_off=rng.randrange(16))

        a_digits = min(length, 15)
        b_digits = min(max(16 - length, 1), 15)
        a_zoned, b_zoned = length % 2, (length // 2) % 2
        a = exact_magnitude(rng, a_digits, zeros=length % 3 == 0)
        b = exact_magnitude(rng, b_digits, zeros=True)
        f.operation(OP_MUL, f.field(-a if rng.random() < 0.5 else a, a_digits if a_zoned else a_digits // 2 + 1,
                                    a_zoned),
                    f.field(-b if rng.random() < 0.5 else b, b_digits if b_zoned else b_digits // 2 + 1,
                            b_zoned),
                    d_len=31, d_zoned=Z, a_zoned=a_zoned, b_zoned=b_zoned,
                    a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))

        op = rng.choice([OP_ADD, OP_SUB])
        f.operation(op, f.random_field(16, P), f.random_field(rng.randint(1, 16), P), d_len=16,
                    a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))

        source_bytes = min(length, 16)
        digits = 2 * source_bytes - 1
        value = exact_magnitude(rng, digits, zeros=True) if rng.random() < 0.8 else 0
        pattern = f.pattern(rng.randint(digits + 2, 2 * digits + 8))
        f.operation(OP_EDIT, f.field(-value if rng.random() < 0.5 else value, source_bytes), pattern,
                    d_len=len(pattern), a_off=rng.randrange(16), b_off=rng.randrange(16),
                    d_off=rng.randrange(16))


# =============================================================================
# exceptions: data exceptions, overflow, descriptor errors
# =============================================================================

def gen_exceptions(f):
    P, Z = 0, 1

    # invalid digit, sign and zone in every source position
    def bad_nibble(data, index, high, value):
        data = bytearray(data)
        if high:
            data[index] = (value << 4) | (data[index] & 0xF)
        else:
            data[index] = (data[index] & 0xF0) | value
        return bytes(data)

    good_p = f.field("+1234567", 4)
    good_z = f.field("-1234567", 7, Z)
    bad_digit_p = bad_nibble(good_p, 1, 1, 0xA)
    bad_sign_p = bad_nibble(good_p, 3, 0, 0x9)
    bad_digit_z = bad_nibble(good_z, 2, 0, 0xF)
    bad_sign_z = bad_nibble(good_z, 6, 1, 0x5)
    bad_zone_z = bad_nibble(good_z, 0, 1, 0xE)
    for op in (OP_ADD, OP_SUB, OP_CMP, OP_MUL):
        for bad, zoned in ((bad_digit_p, P), (bad_sign_p, P), (bad_digit_z, Z),
                           (bad_sign_z, Z), (bad_zone_z, Z)):
            other = f.field("+5", 2)
            f.operation(op, bad, other, d_len=8, a_zoned=zoned)
            f.operation(op, other, bad, d_len=8, b_zoned=zoned, b_off=11)
    for op in (OP_SRP, OP_MOVE):
        for bad, zoned in ((bad_digit_p, P), (bad_sign_p, P), (bad_digit_z, Z),
                           (bad_sign_z, Z), (bad_zone_z, Z)):
            f.operation(op, bad, d_len=8, a_zoned=zoned, shift=-1, round=1)
    f.operation(OP_EDIT, bad_digit_p, bytes([0x40] + [EDIT_SELECT] * 7), d_len=8)
    f.operation(OP_EDIT, bad_sign_p, bytes([0x40] + [EDIT_SELECT] * 7), d_len=8)
    f.operation(OP_ADD, f.field("+5", 1), bytes([0x5C, 0x5C]), d_len=4)
    f.operation(OP_ADD, bytes([0xF5]), f.field("+5", 1), d_len=4)
    f.operation(OP_ADD, bytes([0x0A, 0x1C]), f.field("+5", 1), d_len=4)
    f.operation(OP_ADD, bytes([0xF0, 0xF1]), f.field("+5", 1), d_len=4, a_zoned=Z)

    # a data exception wins over an overflow
    f.operation(OP_ADD, bad_nibble(f.field("+999", 2), 0, 1, 0xB), f.field("+999", 2), d_len=1)
    f.operation(OP_MUL, f.field(f"+{10 ** 15 - 1}", 8), bad_sign_p, d_len=1)

    # overflow, then masked
    overflow_cases = [
        (OP_ADD, f.field("+999", 2), f.field("+1", 1), dict(d_len=2)),
        (OP_SUB, f.field("-999", 2), f.field("+2", 1), dict(d_len=2)),
        (OP_ADD, f.field("+500", 2), f.field("+500", 2), dict(d_len=2)),
        (OP_ADD, f.field(f"+{10 ** 31 - 1}", 16), f.field("+1", 1), dict(d_len=16, d_off=15)),
        (OP_MUL, f.field(f"+{10 ** 15 - 1}", 8), f.field("-99", 2), dict(d_len=8)),
        (OP_SRP, f.field("+12345", 3), b"", dict(d_len=3, shift=1)),
        (OP_SRP, f.field("+9999", 3), b"", dict(d_len=2, shift=-1, round=1)),
        (OP_MOVE, f.field("-1234567", 4), b"", dict(d_len=3, d_zoned=Z)),
        (OP_MOVE, f.field(f"-{10 ** 31 - 1}", 16), b"", dict(d_len=30, d_zoned=Z)),
    ]
    for op, a, b, fields in overflow_cases:
        f.operation(op, a, b, **fields)
    f.config(mask_ovf=1)
    for op, a, b, fields in overflow_cases:
        f.operation(op, a, b, **fields)
    f.operation(OP_ADD, bad_nibble(f.field("+999", 2), 0, 1, 0xB), f.field("+999", 2), d_len=1)

    # zones ignored under mask_zone
    f.config(mask_zone=1)
    f.operation(OP_ADD, bad_zone_z, f.field("+5", 2), d_len=8, a_zoned=Z)
    f.operation(OP_MOVE, bytes([0x01, 0x52, 0xA3, 0xC4]), d_len=4, a_zoned=Z)
    f.operation(OP_ADD, bad_sign_z, f.field("+5", 2), d_len=8, a_zoned=Z)
    f.operation(OP_ADD, bad_digit_z, f.field("+5", 2), d_len=8, a_zoned=Z)
    f.config()

    # descriptor errors by rule
    a16, b16 = f.field("+1", 16), f.field("+2", 16)
    errors = [
        (OP_ADD, b"", b16, dict(a_len=0, d_len=16)),
        (OP_SUB, a16, b"", dict(b_len=0, d_len=16)),
        (OP_ADD, a16, b16, dict(d_len=0)),
        (OP_ADD, a16 + b"\x0c", b16, dict(d_len=16)),
        (OP_SUB, a16, b16, dict(b_len=32, b_zoned=Z, d_len=16)),
        (OP_ADD, a16, b16, dict(d_len=17)),
        (OP_ADD, a16, b16, dict(d_len=32, d_zoned=Z)),
        (OP_CMP, a16, b16, dict(a_len=17, a_off=15)),
        (OP_CMP, b"", b16, dict(a_len=0)),
        (OP_MUL, f.field("+1", 9), f.field("+1", 8), dict(d_len=16)),
        (OP_MUL, f.field("+1", 8), f.field("+1", 16, Z), dict(b_zoned=Z, d_len=16)),
        (OP_MUL, f.field("+1", 8), f.field("+1", 8), dict(d_len=17)),
        (OP_SRP, f.field("+1", 16, Z), b"", dict(a_len=32, a_zoned=Z, d_len=16)),
        (OP_SRP, f.field("+1", 16), b"", dict(d_len=0)),
        (OP_MOVE, b"", b"", dict(a_len=0, d_len=16)),
        (OP_MOVE, f.field("+1", 16), b"", dict(d_len=300)),
        (OP_EDIT, f.field("+1", 16, Z), bytes([0x40, 0x20]), dict(a_zoned=Z, d_len=2)),
        (OP_EDIT, f.field("+1", 16) + b"\x00", bytes([0x40, 0x20]), dict(d_len=2)),
        (OP_EDIT, b"", bytes([0x40, 0x20]), dict(a_len=0, d_len=2)),
        (OP_EDIT, f.field("+1", 2), b"", dict(b_len=0, d_len=0)),
        (OP_EDIT, f.field("+1", 2), f.pattern(257), dict(d_len=257, b_off=15)),
        (OP_EDIT, f.field("+1", 2), bytes([0x40, 0x20, 0x20]), dict(d_len=2)),
        (OP_EDIT, f.field("+1", 2), bytes([0x40, 0x20, 0x20]), dict(d_len=4)),
        (OP_ADD, b"", b"", dict(a_len=300, a_zoned=Z, b_len=16, d_len=16)),
        (OP_ADD, b"", b"", dict(a_len=511, a_off=15, b_len=511, b_off=15, d_len=511)),
        (OP_MUL, bytes([0xAA] * 9), bytes([0xBB] * 8), dict(d_len=16)),
    ]
    for op, a, b, fields in errors:
        f.operation(op, a, b, **fields)
    for op in range(8, 16):
        f.operation(op, b"", b"", a_len=16, b_len=16, d_len=16, a_off=op, b_off=op)

    # unused fields are ignored
    f.operation(OP_CMP, f.field("+3", 2), f.field("+3", 2, Z), b_zoned=Z, d_len=0, d_off=15, d_zoned=Z)
    f.operation(OP_CMP, f.field("+3", 2), f.field("+4", 2), d_len=511)
    f.operation(OP_SRP, f.field("+3", 2), b_len=0, d_len=2, shift=1)
    f.operation(OP_MOVE, f.field("+3", 2), b_len=300, b_zoned=Z, d_len=2, shift=-5, round=1)

    # rejected descriptors release their lines
    f.operation(OP_MUL, f.field("+12345678901234567", 9), f.field("+5", 5), d_len=16, a_off=10, b_off=0)
    f.operation(OP_ADD, f.field("+11", 2), f.field("+22", 2), d_len=2, a_off=3, b_off=4)
    f.operation(OP_MUL, f.field("+7", 8), b"", b_len=0, d_len=16, a_off=12)
    f.operation(OP_ADD, f.field("+33", 2), f.field("+44", 2), d_len=2, a_off=5, b_off=6)
    f.operation(OP_ADD, f.field("+7", 16), b"", b_len=0, d_len=16, a_off=12)
    f.operation(OP_SUB, f.field("+55", 2), f.field("+66", 2), d_len=2)
    f.operation(OP_EDIT, f.field("+7", 4), f.pattern(40), d_len=41, a_off=14, b_off=9)
    f.operation(OP_ADD, f.field("+77", 2), f.field("+88", 2), d_len=2, a_off=15, b_off=15)

    # Every descriptor with a destination ends exactly one store stream, so
    # the next result's beats are never taken for one that stores nothing
    f.operation(OP_MUL, f.field("+12", 9), f.field("+3", 1), d_len=16)
    f.operation(OP_ADD, f.field("+9876", 3), f.field("+1", 1), d_len=3, d_off=14)
    failing = [
        (OP_ADD,  bad_digit_p, f.field("+5", 2), dict(d_len=8)),
        (OP_SUB,  f.field("+5", 2), bad_sign_z, dict(b_zoned=Z, d_len=8, d_off=9)),
        (OP_MUL,  bad_digit_z, f.field("+5", 2), dict(a_zoned=Z, d_len=8)),
        (OP_SRP,  bad_sign_p, b"", dict(d_len=8, shift=2)),
        (OP_MOVE, bad_zone_z, b"", dict(a_zoned=Z, d_len=8, d_zoned=Z, d_off=12)),
        (OP_EDIT, bad_digit_p, bytes([0x40] + [EDIT_SELECT] * 7), dict(d_len=8, d_off=10)),
        (OP_ADD,  a16, b16, dict(d_len=17)),
        (OP_SUB,  b"", b16, dict(a_len=0, d_len=16)),
        (OP_MUL,  f.field("+1", 8), f.field("+1", 8), dict(d_len=17)),
        (OP_SRP,  f.field("+1", 16), b"", dict(d_len=0, d_off=3)),
        (OP_MOVE, f.field("+1", 16), b"", dict(d_len=300)),
        (OP_EDIT, f.field("+1", 16, Z), bytes([0x40, 0x20]), dict(a_zoned=Z, d_len=2)),
    ]
    for op, a, b, fields in failing:
        f.operation(op, a, b, **fields)
        f.operation(OP_MOVE, f.field(f.value(9), 5), d_len=5, a_off=f.rng.randrange(16),
                    d_off=f.rng.randrange(16))
    for op, a, b, fields in failing:
        f.operation(op, a, b, **fields)
    f.operation(OP_SUB, f.field("+5", 1), f.field("+7", 1), d_len=2)

    # a reserved code, CMP and a configuration packet end no stream
    f.operation(13, b"", b"", a_len=16, b_len=16, d_len=16)
    f.operation(OP_ADD, f.field("+1", 1), f.field("+2", 1), d_len=1, d_off=15)
    f.operation(OP_CMP, f.field("+5", 2), f.field("+6", 2), d_len=2)
    f.operation(OP_MOVE, f.field("-61", 2), d_len=2, d_zoned=Z)
    f.operation(OP_CMP, bad_digit_p, f.field("+6", 2))
    f.operation(OP_ADD, bad_sign_p, f.field("+6", 2), d_len=4)
    f.config()
    f.operation(OP_SUB, f.field("+1", 1), f.field("+2", 1), d_len=1, d_off=15)

    # An in-place ADD that fails leaves its field unchanged, so the load that
    # waits for its stream reads the original bytes
    broken = bad_nibble(f.field("+123456789", 5), 2, 1, 0xC)
    f.operation(OP_ADD, broken, f.field("+1", 1), d_len=5, a_off=6, d_off=6)
    f.operation(OP_MOVE, broken, d_len=5, a_off=6, flags=FLAG_WAIT_STORE)
    whole = f.field("+123456789", 5)
    f.operation(OP_ADD, whole, bad_sign_p, d_len=5, a_off=6, d_off=6)
    f.operation(OP_ADD, whole, f.field("+1", 1), d_len=5, a_off=6, flags=FLAG_WAIT_STORE)
    zoned_broken = bad_nibble(f.field("-7654321", 8, Z), 7, 0, 0xD)
    f.operation(OP_SUB, zoned_broken, f.field("+2", 1), a_zoned=Z, d_zoned=Z, d_len=8, a_off=12, d_off=12)
    f.operation(OP_MOVE, zoned_broken, a_zoned=Z, d_len=8, a_off=12, flags=FLAG_WAIT_STORE)

    # an invalid zone fails the operation unless mask_zone is 1, and then the
    # digit is read from the low nibble alone
    a_zone = bytes([0xF1, 0xF2, 0x73, 0xF4, 0xC5])
    b_zone = bytes([0xF9, 0x08, 0xD7])
    for mask in (0, 1):
        f.config(mask_zone=mask)
        f.operation(OP_ADD, a_zone, f.field("+5", 1), a_zoned=Z, d_len=5, d_zoned=Z, d_off=13)
        f.operation(OP_SUB, f.field("+100", 2), b_zone, b_zoned=Z, d_len=3)
        f.operation(OP_MOVE, a_zone, a_zoned=Z, d_len=3)
        f.operation(OP_CMP, a_zone, b_zone, a_zoned=Z, b_zoned=Z)
        f.operation(OP_ADD, a_zone, b_zone, a_zoned=Z, b_zoned=Z, d_zoned=Z, d_len=5, a_off=9, d_off=9)
    f.config()

    # every source nibble of an EDIT is checked, so a 256-byte EDIT with an
    # invalid last nibble stores no line
    source = f.field("+1234567890123456789012345678901", 16)
    sparse = bytes([0x40] + [EDIT_SELECT] * 10 + [0x4B] * 245)
    f.operation(OP_EDIT, bad_nibble(source, 15, 0, 0x7), f.pattern(256), d_len=256,
                a_off=15, b_off=15, d_off=15)
    f.operation(OP_EDIT, bad_nibble(source, 15, 1, 0xB), sparse, d_len=256, a_off=3)
    f.operation(OP_EDIT, source, sparse, d_len=256, a_off=3)

    # Overflow stores the same low digits masked or not, with the sign of the
    # true result when they are all zero
    overflow_pairs = [
        (OP_ADD, "-500", "-500", 2, P),
        (OP_ADD, "+500", "+500", 2, P),
        (OP_SUB, "-500", "+500", 2, P),
        (OP_SUB, "+500", "-500", 2, P),
        (OP_ADD, "-500", "-500", 3, Z),
        (OP_ADD, "+99999", "+12", 2, P),
        (OP_SUB, "-99999", "+12", 2, P),
        (OP_MUL, "-999", "+999", 2, P),
    ]
    for mask in (0, 1):
        f.config(mask_ovf=mask)
        for op, a, b, d_len, d_zoned in overflow_pairs:
            f.operation(op, f.field(a, (len(a) + 1) // 2), f.field(b, (len(b) + 1) // 2),
                        d_len=d_len, d_zoned=d_zoned, d_off=15 - d_len)
    f.config()

    # Zones are checked a region of 16 bytes at a time, and the region that
    # holds the sign checks only the bytes below it. Every sign position in a
    # region gets an invalid zone at each byte below the sign, in A and in B,
    # and two valid fields whose lines hold neither zones nor digits outside
    # the field.
    checks = {"A": (OP_ADD, OP_SUB, OP_CMP, OP_MOVE, OP_SRP), "B": (OP_ADD, OP_SUB, OP_CMP)}
    for stream, ops in checks.items():
        count = 0
        for end in range(16):
            sign_byte = 8 + end % 8
            short = 2 + (7 * end) % (sign_byte - 1)
            for length in (31, short):
                good = f.field(f.value(length), length, Z)
                other = f.field(f.value(15), 8)
                offset = (end + 1 - length) % 16
                if stream == "A":
                    f.operation(OP_SUB, good, other, a_zoned=Z, d_len=31, d_zoned=Z, a_off=offset,
                                b_off=end, pad=0xAA)
                else:
                    f.operation(OP_ADD, other, good, b_zoned=Z, d_len=16, a_off=end, b_off=offset,
                                pad=0xAA)
            good = f.field(f.value(31), 31, Z)
            offset = (end - 30) % 16
            for below in range(1, sign_byte + 1):
                bad = bad_nibble(good, 30 - below, 1, (end + below) % 15)
                op = ops[count % len(ops)]
                count += 1
                other = f.field(f.value(15), 8) if op in (OP_ADD, OP_SUB, OP_CMP) else b""
                if stream == "A":
                    f.operation(op, bad, other, a_zoned=Z, d_len=16, a_off=offset, shift=-2)
                else:
                    f.operation(op, other, bad, b_zoned=Z, d_len=16, b_off=offset)

    # A MUL or EDIT that stops on invalid data has written part of its
    # register file entries. The normal MUL and EDIT after it have a zero
    # multiplier digit and a zero source, and must not see those words.
    def normal_pair():
        f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)
        f.operation(OP_EDIT, zero_source(f), SELECTORS, d_len=len(SELECTORS))

    multiplicand = f.field(f"-{10 ** 15 - 1}", 8)
    multiplier = f.field("+123456789012345", 8)
    for nibble, value in ((14, 0xA), (7, 0xF), (0, 0xC)):
        f.operation(OP_MUL, multiplicand, bad_nibble(multiplier, nibble // 2, 1 - nibble % 2, value),
                    d_len=16)
        normal_pair()
    zoned_multiplier = f.field("+102030405060708", 15, Z)
    f.operation(OP_MUL, multiplicand, bad_nibble(zoned_multiplier, 9, 0, 0xB), d_len=16, b_zoned=Z)
    normal_pair()
    f.operation(OP_MUL, bad_nibble(multiplicand, 7, 0, 0x3), multiplier, d_len=16)
    normal_pair()
    f.operation(OP_MUL, bad_nibble(multiplicand, 0, 1, 0xE), f.field("+99", 2), d_len=16)
    normal_pair()
    source = f.field("-1234567890123456789012345678901", 16)
    for index, high, value in ((0, 1, 0xB), (4, 0, 0xA), (8, 1, 0xD), (15, 0, 0x2)):
        f.operation(OP_EDIT, bad_nibble(source, index, high, value), SELECTORS, d_len=len(SELECTORS),
                    a_off=index)
        normal_pair()
        f.operation(OP_EDIT, zero_source(f), CR_PATTERN, d_len=len(CR_PATTERN))

    zero_overflows(f, bad_nibble)
    invalid_nines(f)


def packed_length(value):
    return len(value.lstrip("+-")) // 2 + 1


def negated(value):
    return value[1:] if value.startswith("-") else "-" + value.lstrip("+")


# Every operation that can overflow, into three digits that the true result
# leaves all zero, with each sign of the result
ZERO_OVERFLOWS = [
    (OP_ADD,  "-500",  "-500",  {}),
    (OP_SUB,  "-500",  "+500",  {}),
    (OP_SUB,  "-3000", "-2000", {}),
    (OP_ADD,  "-3000", "+2000", {}),
    (OP_SUB,  "+2000", "+3000", {}),
    (OP_ADD,  "+2000", "-3000", {}),
    (OP_MUL,  "-500",  "+2",    {}),
    (OP_MUL,  "-25",   "+40",   {}),
    (OP_SRP,  "-1",    "",      dict(shift=3)),
    (OP_SRP,  "-9995", "",      dict(shift=-1, round=1)),
    (OP_MOVE, "-1000", "",      {}),
]


def zero_overflows(f, bad_nibble):
    P, Z = 0, 1

    def source(value, zoned):
        digits = len(value.lstrip("+-"))
        return f.field(value, digits if zoned else packed_length(value), zoned)

    def run_case(op, a, b, fields, d_len, d_zoned, d_off):
        a_zoned = d_zoned if op in (OP_SRP, OP_MOVE) else P
        a_field = source(a, a_zoned)
        b_field = source(b, 1 - d_zoned) if b else b""
        f.operation(op, a_field, b_field, d_len=d_len, d_zoned=d_zoned, a_zoned=a_zoned,
                    b_zoned=1 - d_zoned if b else 0, d_off=d_off, **fields)

    # Three digits of zeros, each sign, packed and zoned, mask clear and set
    for mask in (0, 1):
        f.config(mask_ovf=mask)
        for d_zoned in (P, Z):
            for index, (op, a, b, fields) in enumerate(ZERO_OVERFLOWS):
                d_len = 3 if d_zoned else 2
                d_off = (5 * index + 3 * d_zoned + mask) % 16
                for sign in (0, 1):
                    a_value = negated(a) if sign else a
                    b_value = negated(b) if sign and b and op in (OP_ADD, OP_SUB) else b
                    run_case(op, a_value, b_value, fields, d_len, d_zoned, d_off)

    # The same operations into five digits, which hold the result
    for d_zoned in (P, Z):
        for index, (op, a, b, fields) in enumerate(ZERO_OVERFLOWS):
            run_case(op, a, b, fields, 5 if d_zoned else 3, d_zoned, (7 * index + d_zoned) % 16)

    # Zero results without an overflow keep the plus code, under both masks
    zero_results = [
        (OP_ADD,  "-500", "+500", {}),
        (OP_SUB,  "-500", "-500", {}),
        (OP_SUB,  "-3000", "-3000", {}),
        (OP_MUL,  "-500", "+0", {}),
        (OP_SRP,  "-4", "", dict(shift=-1, round=1)),
        (OP_SRP,  "-4000", "", dict(shift=-4)),
        (OP_MOVE, "-0", "", {}),
    ]
    for mask in (0, 1):
        f.config(plus=0xA, minus=0xB, mask_ovf=mask)
        for d_zoned in (P, Z):
            for index, (op, a, b, fields) in enumerate(zero_results):
                run_case(op, a, b, fields, 3 if d_zoned else 2, d_zoned, (3 * index + mask) % 16)

    # Results of two words whose stored digits are all zero: a SUB through the
    # end-around carry and one from the complement, a 31-digit zoned ADD, a
    # two-word product, and an SRP and a MOVE into 30 zoned digits
    wide = 10 ** 16
    wide_cases = [
        (OP_SUB,  f"-{3 * wide}", f"-{2 * wide}", dict(d_len=8)),
        (OP_SUB,  f"+{2 * wide}", f"+{3 * wide}", dict(d_len=8)),
        (OP_ADD,  f"-{2 * wide}", f"+{3 * wide}", dict(d_len=15, d_zoned=Z)),
        (OP_ADD,  f"-{10 ** 31 - 1}", "-1", dict(d_len=31, d_zoned=Z)),
        (OP_MUL,  "-500000000000000", "+2", dict(d_len=8)),
        (OP_MUL,  "-500000000000000", "+20", dict(d_len=15, d_zoned=Z)),
        (OP_SRP,  f"-{10 ** 31 - 1}", "", dict(d_len=30, d_zoned=Z, shift=-1, round=1)),
        (OP_MOVE, f"-{10 ** 30}", "", dict(d_len=30, d_zoned=Z)),
    ]
    for mask in (0, 1):
        f.config(mask_ovf=mask)
        for index, (op, a, b, fields) in enumerate(wide_cases):
            for sign in (0, 1):
                a_value = negated(a) if sign else a
                b_value = negated(b) if sign and op in (OP_ADD, OP_SUB) else b
                f.operation(op, f.field(a_value, packed_length(a_value)),
                            f.field(b_value, packed_length(b_value)) if b else b"",
                            d_off=(9 * index + sign) % 16, **fields)

    # Sums that carry out of the most significant word and leave every word
    # zero: 16-digit zoned operands, and 17 nines rounded to 10^16 by SRP.
    # Then SRP results of three and four words in which a lower word holds
    # the overflow and the upper words are zero.
    top_carries = [
        (OP_ADD, f.field("-5000000000000000", 16, Z), f.field("-5000000000000000", 16, Z), {}),
        (OP_SUB, f.field("-9999999999999999", 16, Z), f.field("+1", 16, Z), {}),
        (OP_SRP, f.field("-99999999999999999", 9), b"", dict(shift=-1, round=1)),
        (OP_SRP, f.field("-5", 16), b"", dict(shift=3)),
        (OP_SRP, f.field("-5", 16), b"", dict(shift=31)),
    ]
    # The store channel is held while the first of them form their flags
    for mask in (0, 1):
        f.config(plus=0xF, minus=0xB, mask_ovf=mask)
        f.hold(40, store=1)
        for d_len, d_zoned in ((2, P), (8, P), (3, Z), (16, Z)):
            for index, (op, a, b, fields) in enumerate(top_carries):
                zoned = dict(a_zoned=Z, b_zoned=Z) if b else {}
                f.operation(op, a, b, d_len=d_len, d_zoned=d_zoned,
                            d_off=(5 * index + d_len + mask) % 16, **zoned, **fields)

    # A data exception or a descriptor error stores nothing, also where the
    # operands would overflow three digits. Each descriptor error comes from a
    # source length.
    f.config()
    f.operation(OP_ADD, bad_nibble(f.field("-500", 2), 0, 1, 0xA), f.field("-500", 2), d_len=2)
    f.operation(OP_SUB, f.field("-3000", 3), bad_nibble(f.field("-2000", 3), 2, 0, 0x7), d_len=2)
    f.operation(OP_MUL, f.field("-500", 2), bad_nibble(f.field("+2", 4, Z), 1, 1, 0x3), d_len=3,
                b_zoned=Z, d_zoned=Z)
    f.operation(OP_SRP, bad_nibble(f.field("-9995", 3), 0, 1, 0xC), d_len=2, shift=-1, round=1)
    f.operation(OP_MOVE, bad_nibble(f.field("-1000", 3), 1, 1, 0xB), d_len=2)
    f.operation(OP_MOVE, bad_nibble(f.field("-1000", 4, Z), 1, 1, 0x3), a_zoned=Z, d_len=3, d_zoned=Z)
    f.operation(OP_ADD, f.field("-500", 32, Z), f.field("-500", 2), a_zoned=Z, d_len=2)
    f.operation(OP_SUB, f.field("-3000", 17), f.field("-2000", 3), d_len=2)
    f.operation(OP_MUL, f.field("-500", 9), f.field("+2", 1), d_len=2)
    f.operation(OP_SRP, f.field("-1", 17), d_len=3, d_zoned=Z, shift=3)
    f.operation(OP_MOVE, f.field("-1000", 17), d_len=2)
    f.operation(OP_ADD, f.field("-500", 2), f.field("-500", 2), d_len=2)


# =============================================================================
# config: packets between descriptors in flight
# =============================================================================

def gen_config(f):
    P, Z = 0, 1

    def mix(count):
        for _ in range(count):
            op = f.rng.choice([OP_ADD, OP_SUB, OP_MOVE, OP_SRP, OP_MUL, OP_EDIT])
            a_zoned = f.rng.randrange(2)
            d_zoned = f.rng.randrange(2)
            if op == OP_MUL:
                f.operation(op, f.random_field(8 if not a_zoned else 15, a_zoned),
                            f.random_field(5, 1), d_len=16, a_zoned=a_zoned, b_zoned=1,
                            d_zoned=d_zoned)
            elif op == OP_EDIT:
                f.operation(op, f.random_field(6, P), f.pattern(24), d_len=24,
                            b_off=f.rng.randrange(16))
            else:
                f.operation(op, f.random_field(9, a_zoned), f.random_field(7, Z),
                            a_zoned=a_zoned, b_zoned=Z, d_zoned=d_zoned,
                            d_len=f.rng.choice([5, 9, 16]) if not d_zoned else f.rng.choice([5, 20, 31]),
                            a_off=f.rng.randrange(16), b_off=f.rng.randrange(16),
                            d_off=f.rng.randrange(16), shift=f.rng.randint(-5, 5),
                            round=f.rng.randrange(2))

    mix(4)
    f.config(zone=0x3, plus=0xA, minus=0xB)
    mix(6)
    f.operation(OP_ADD, f.field("+5", 3, Z), f.field("-17", 2, Z), d_len=4, a_zoned=Z, b_zoned=Z, d_zoned=Z)
    f.operation(OP_EDIT, f.field("-40", 2), bytes([0x2A, 0x21, 0x20, 0x20, 0x43, 0x52]), d_len=6)

    # source zones follow the configured zone
    f.operation(OP_ADD, bytes([0xF1, 0xF2, 0xC3]), f.field("+5", 1), d_len=3, a_zoned=Z)
    f.operation(OP_ADD, bytes([0x31, 0x32, 0xC3]), f.field("+5", 1), d_len=3, a_zoned=Z)

    # back-to-back packets, the last one wins
    f.config(zone=0x0, plus=0x0, minus=0x0)
    f.config(zone=0x5, plus=0x1, minus=0xE, mask_ovf=1)
    f.config(zone=0x7, plus=0xF, minus=0x9, mask_ovf=1, mask_zone=1)
    mix(5)
    f.operation(OP_ADD, f.field("+999", 3, Z), f.field("+1", 1), d_len=3, a_zoned=Z, d_zoned=Z)
    f.operation(OP_SUB, f.field("+5", 1), f.field("+5", 1), d_len=2, d_zoned=Z)
    f.operation(OP_MOVE, bytes([0x91, 0x02, 0xD3]), d_len=2, a_zoned=Z)

    # any nibble is written as given
    for code in range(16):
        f.config(zone=code, plus=(code + 5) % 16, minus=(15 - code), mask_ovf=code & 1,
                 mask_zone=(code >> 1) & 1)
        f.operation(OP_SUB, f.field(f.value(6), 4), f.field(f.value(4), 4, Z), d_len=5,
                    b_zoned=Z, d_zoned=code & 1, d_off=code)
        f.operation(OP_ADD, f.field("+9999", 3), f.field("+1", 1), d_len=2, d_zoned=(code >> 2) & 1)
        f.operation(OP_EDIT, f.field(f.value(5), 3), bytes([0x40, 0x21, 0x20, 0x20, 0x20, 0x20, 0x43, 0x52]),
                    d_len=8, d_off=15 - code)

    # zero result takes the plus code whatever the codes are
    f.config(zone=0xF, plus=0xD, minus=0xC)
    f.operation(OP_SUB, f.field("-8", 1), f.field("-8", 1), d_len=1)
    f.operation(OP_ADD, f.field("-8", 1), f.field("+1", 1), d_len=1)
    f.config()
    mix(6)

    # A packet that changes the sign codes while an overflowing operation is
    # in flight applies only to the operations after it. A held A line keeps
    # every other first operation in the unit long after the packet.
    in_flight = [
        (OP_ADD,  f.field("-500", 2), f.field("-500", 2), dict(d_len=2)),
        (OP_SUB,  f.field("+2000", 3), f.field("+3000", 4, Z), dict(b_zoned=Z, d_len=3, d_zoned=Z)),
        (OP_MUL,  f.field("-25", 2), f.field("+40", 2), dict(d_len=3, d_zoned=Z)),
        (OP_SRP,  f.field("-9995", 3), b"", dict(d_len=2, shift=-1, round=1)),
        (OP_MOVE, f.field("-1000", 4, Z), b"", dict(a_zoned=Z, d_len=2)),
    ]
    codes = [(0xA, 0xB), (0x1, 0x9), (0xF, 0x0), (0x7, 0xE), (0xC, 0x3)]
    for index, (op, a, b, fields) in enumerate(in_flight):
        plus, minus = codes[index]
        held = ("A", 0, 150) if index % 2 == 0 else None
        f.operation(op, a, b, delay=held, **fields)
        f.config(plus=plus, minus=minus, mask_ovf=index & 1)
        f.operation(op, a, b, **fields)
        f.operation(OP_SUB, f.field("-500", 2), f.field("-500", 2), d_len=2, d_zoned=index & 1)
    f.config()


# =============================================================================
# offsets: ADD and SUB at every byte offset
# =============================================================================

def gen_offsets(f):
    f.zoned_adds_first = True
    for op in (OP_ADD, OP_SUB):
        for a_off in range(16):
            for step in range(16):
                b_off = (a_off + step) % 16
                d_off = (a_off + 5 * step + op) % 16
                a = f.value(30)
                b = f.value(30)
                f.operation(op, f.field(a, 16), f.field(b, 16), d_len=16,
                            a_off=a_off, b_off=b_off, d_off=d_off)
    for _ in range(128):
        op = f.rng.choice([OP_ADD, OP_SUB])
        a_zoned, b_zoned, d_zoned = (f.rng.randrange(2) for _ in range(3))
        a_len = f.rng.randint(1, 31 if a_zoned else 16)
        b_len = f.rng.randint(1, 31 if b_zoned else 16)
        d_len = f.rng.randint(1, 31 if d_zoned else 16)
        f.operation(op, f.random_field(a_len, a_zoned), f.random_field(b_len, b_zoned),
                    a_zoned=a_zoned, b_zoned=b_zoned, d_zoned=d_zoned, d_len=d_len,
                    a_off=f.rng.randrange(16), b_off=f.rng.randrange(16), d_off=f.rng.randrange(16))

    # 31-digit pair whose magnitudes add (kind 0), subtract with an end-around
    # carry (kind 1) or subtract without one (kind 2), or a random pair
    def wide_pair(op, kind):
        if kind == 3:
            return f.value(31), f.value(31)
        x = f.rng.randrange(10 ** 29, 5 * 10 ** 30)
        y = f.rng.randrange(10 ** 29, 5 * 10 ** 30)
        if kind == 1:
            x, y = max(x, y), min(x, y)
        elif kind == 2:
            x, y = min(x, y), max(x, y)
        a_minus = f.rng.random() < 0.5
        b_minus = a_minus != ((kind != 0) == (op == OP_ADD))
        return -x if a_minus else x, -y if b_minus else y

    # zoned fields at every offset of A, B and the destination
    Z = 1
    for op in (OP_ADD, OP_SUB):
        for a_off in range(16):
            for step in range(16):
                b_off = (a_off + step) % 16
                d_off = (a_off + 5 * step + op) % 16
                a, b = wide_pair(op, (a_off + step) % 4)
                f.operation(op, f.field(a, 31, Z), f.field(b, 31, Z), d_len=31,
                            a_zoned=Z, b_zoned=Z, d_zoned=Z, a_off=a_off, b_off=b_off, d_off=d_off)

    # every mixed format at every offset of A
    for combo in range(1, 7):
        a_zoned, b_zoned, d_zoned = combo & 1, (combo >> 1) & 1, (combo >> 2) & 1
        for op in (OP_ADD, OP_SUB):
            for a_off in range(16):
                a, b = wide_pair(op, (a_off + combo) % 4)
                f.operation(op, f.field(a, 31 if a_zoned else 16, a_zoned),
                            f.field(b, 31 if b_zoned else 16, b_zoned), d_len=31 if d_zoned else 16,
                            a_zoned=a_zoned, b_zoned=b_zoned, d_zoned=d_zoned, a_off=a_off,
                            b_off=(3 * a_off + combo) % 16, d_off=(7 * a_off + 2 * combo + op) % 16)

    # zoned A of one read into a zoned destination of two words
    for b_zoned in (0, 1):
        for op in (OP_ADD, OP_SUB):
            for a_off in range(16):
                a_len = 1 + (a_off + op) % 8
                b_len = f.rng.randint(1, 31 if b_zoned else 16)
                f.operation(op, f.random_field(a_len, Z), f.random_field(b_len, b_zoned),
                            d_len=31 - (a_off + 5 * b_zoned) % 15, a_zoned=Z, b_zoned=b_zoned,
                            d_zoned=Z, a_off=a_off, b_off=(5 * a_off + op) % 16,
                            d_off=(11 * a_off + 3 * b_zoned) % 16)


# =============================================================================
# long: 256-byte edits and channel holds
# =============================================================================

def gen_long(f):
    P, Z = 0, 1
    f.zoned_adds_first = True

    for b_off, d_off in ((15, 15), (15, 8), (1, 15), (8, 8), (0, 1), (15, 0)):
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                    a_off=15, b_off=b_off, d_off=d_off)
    f.operation(OP_EDIT, f.field("-1234567890123456789012345678901", 16), f.pattern(256, 0.12),
                d_len=256, a_off=15, b_off=15, d_off=15)
    for _ in range(4):
        f.operation(OP_ADD, f.random_field(31, Z), f.random_field(31, Z), d_len=31,
                    a_zoned=Z, b_zoned=Z, d_zoned=Z, a_off=15, b_off=15, d_off=15)

    f.hold(1000, store=1)
    for _ in range(10):
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                    a_off=f.rng.randrange(16), b_off=f.rng.randrange(16), d_off=8)
    f.operation(OP_ADD, f.field("+1", 1), f.field("+2", 1), d_len=1)

    f.config(zone=0x3)
    f.hold(1000, completion=1)
    for _ in range(10):
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                    a_off=f.rng.randrange(16), b_off=f.rng.randrange(16), d_off=8)
    f.operation(OP_SUB, f.field("+1", 1), f.field("+2", 1), d_len=1)

    # No beat may leave before the last operand line is in. The destination
    # lies one line after the pattern, so beat 0 would overwrite pattern line
    # 1, which the LSU holds back.
    f.config()
    f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                a_off=15, b_off=5, d_off=5, delay=("B", 1, 600))
    f.operation(OP_ADD, f.field("+1", 1), f.field("+2", 1), d_len=1)
    f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                b_off=0, d_off=0, delay=("B", 15, 600))
    f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                a_off=15, b_off=9, d_off=9, delay=("A", 1, 600))
    f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16,
                a_off=12, b_off=3, d_off=12, delay=("A", 1, 400))
    f.operation(OP_SUB, f.random_field(31, Z), f.random_field(31, Z), d_len=31,
                a_zoned=Z, b_zoned=Z, d_zoned=Z, a_off=4, b_off=15, d_off=15, delay=("B", 2, 400))
    f.operation(OP_MOVE, f.random_field(16, P), d_len=16, a_off=7, d_off=7, delay=("A", 0, 300))
    f.operation(OP_SUB, f.field("+1", 1), f.field("+2", 1), d_len=1)


# =============================================================================
# order: store-to-load dependencies
# =============================================================================

def gen_order(f):
    P, Z = 0, 1

    def producer(op, d_len, d_zoned, d_off):
        if op == OP_MOVE:
            a_len = 16
            return f.operation(OP_MOVE, f.field(f.value(min(field_digits(d_len, d_zoned), 31)), a_len),
                               d_len=d_len, d_zoned=d_zoned, d_off=d_off, a_off=f.rng.randrange(16))
        digits = field_digits(d_len, d_zoned) - 1
        a_len = max(1, (digits + 2) // 2)
        return f.operation(op, f.field(f.value(min(digits, 2 * a_len - 1)), a_len),
                           f.field(f.value(min(digits, 15)), 8), d_len=d_len, d_zoned=d_zoned,
                           d_off=d_off, a_off=f.rng.randrange(16), b_off=f.rng.randrange(16))

    # pairs: the consumer reads the producer's field as A
    for index in range(16):
        d_zoned = index % 3 == 2
        d_len = f.rng.randint(8, 31) if d_zoned else f.rng.randint(4, 16)
        d_off = f.rng.randrange(16)
        op = (OP_ADD, OP_SUB, OP_MOVE)[index % 3]
        first = producer(op, d_len, d_zoned, d_off)
        x = stored_field(first, d_off, d_len)
        f.operation(OP_ADD, x, f.random_field(8, P), a_zoned=d_zoned, d_len=16, a_off=d_off,
                    b_off=f.rng.randrange(16), d_off=f.rng.randrange(16), flags=FLAG_WAIT_STORE)

    # consumer reads the field as B, and as both operands
    for index in range(6):
        d_off = f.rng.randrange(16)
        first = producer(OP_ADD, 16, 0, d_off)
        x = stored_field(first, d_off, 16)
        if index % 2:
            f.operation(OP_SUB, x, x, d_len=16, a_off=d_off, b_off=d_off, flags=FLAG_WAIT_STORE)
        else:
            f.operation(OP_SUB, f.random_field(16, P), x, d_len=16, b_off=d_off,
                        a_off=f.rng.randrange(16), flags=FLAG_WAIT_STORE)

    # chain of every storing operation
    d_off = 7
    out = f.operation(OP_ADD, f.field(f"+{10 ** 14 + 5}", 16), f.field("-6", 1), d_len=8, d_off=d_off)
    x = stored_field(out, d_off, 8)
    out = f.operation(OP_MUL, x, f.field("-12", 2), d_len=16, a_off=d_off, d_off=3, flags=FLAG_WAIT_STORE)
    x = stored_field(out, 3, 16)
    out = f.operation(OP_SRP, x, d_len=31, d_zoned=Z, a_off=3, d_off=12, shift=-2, round=1,
                      flags=FLAG_WAIT_STORE)
    x = stored_field(out, 12, 31)
    out = f.operation(OP_MOVE, x, a_zoned=Z, d_len=16, a_off=12, d_off=0, flags=FLAG_WAIT_STORE)
    x = stored_field(out, 0, 16)
    money = bytes([0x2A] + [EDIT_SELECT] * 27 + [EDIT_START, 0x2E, EDIT_SELECT, EDIT_SELECT, 0x43, 0x52])
    out = f.operation(OP_EDIT, x, money, d_len=len(money), a_off=0, b_off=9, d_off=9,
                      flags=FLAG_WAIT_STORE)
    f.operation(OP_CMP, x, f.field("-1", 1), a_off=0, flags=FLAG_WAIT_STORE)

    # long chain of dependent adds
    value_bytes = f.field("+1", 16)
    d_off = 0
    for index in range(20):
        new_off = (index * 7 + 3) % 16
        out = f.operation(OP_ADD, value_bytes, f.field(f.value(29), 16), d_len=16,
                          a_off=d_off, b_off=f.rng.randrange(16), d_off=new_off,
                          flags=FLAG_WAIT_STORE if index else 0)
        value_bytes = stored_field(out, new_off, 16)
        d_off = new_off


# =============================================================================
# reset: resets alone, in mid-traffic and during a freeze
# =============================================================================

def gen_reset(f):
    P, Z = 0, 1

    def traffic(count):
        for _ in range(count):
            op = f.rng.choice([OP_ADD, OP_SUB, OP_MOVE, OP_EDIT, OP_MUL])
            if op == OP_EDIT:
                pattern = f.pattern(f.rng.choice([64, 256]))
                f.operation(op, f.random_field(16, P), pattern, d_len=len(pattern),
                            a_off=f.rng.randrange(16), b_off=f.rng.randrange(16),
                            d_off=f.rng.randrange(16))
            elif op == OP_MUL:
                f.operation(op, f.random_field(8, P), f.random_field(8, P), d_len=16,
                            a_off=f.rng.randrange(16), b_off=f.rng.randrange(16))
            else:
                f.operation(op, f.random_field(31, Z), f.random_field(16, P), d_len=16,
                            a_zoned=Z, a_off=f.rng.randrange(16), b_off=f.rng.randrange(16),
                            d_off=f.rng.randrange(16))

    # reset alone, then an access in the first cycle
    f.reset(1)
    f.operation(OP_ADD, f.field("+1", 1), f.field("+1", 1), d_len=1)
    traffic(4)

    # reset in mid-traffic drops a non-default configuration
    f.config(zone=0x3, plus=0xA, minus=0xB, mask_ovf=1)
    traffic(6)
    f.reset(3)
    f.operation(OP_SUB, f.field("+1", 2, Z), f.field("+3", 1), d_len=3, a_zoned=Z, d_zoned=Z)
    f.operation(OP_ADD, f.field("+999", 2), f.field("+1", 1), d_len=2)
    traffic(4)

    # one-cycle reset with every channel busy
    for _ in range(3):
        traffic(8)
        f.reset(1)
        f.operation(OP_ADD, f.field("+12", 2), f.field("-3", 1), d_len=2, a_off=15, b_off=15, d_off=15)
        traffic(2)

    # one-cycle reset during a freeze
    for op in (OP_ADD, OP_MOVE, OP_EDIT):
        f.reset(2)
        if op == OP_ADD:
            f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16,
                        a_off=5, b_off=9, flags=FLAG_STARVE)
        elif op == OP_MOVE:
            f.operation(OP_MOVE, f.random_field(31, Z), a_zoned=Z, d_len=16, a_off=15, flags=FLAG_STARVE)
        else:
            f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256,
                        a_off=3, b_off=3, flags=FLAG_STARVE)
        f.reset(1)
        f.operation(OP_ADD, f.field("+5", 1), f.field("+6", 1), d_len=2)
        traffic(2)

    # starved behind older traffic
    traffic(3)
    f.operation(OP_SUB, f.random_field(16, P), f.random_field(16, P), d_len=16,
                a_off=1, b_off=2, flags=FLAG_STARVE)
    f.reset(1)
    f.operation(OP_MOVE, f.field("-42", 2), d_len=2, d_zoned=Z)
    traffic(4)

    # The consumer freezes in its last slot until its producer's store leaves,
    # then a rejected descriptor holds 33 A lines at once. A stream buffer that
    # released the frozen slot's lines more than once cannot take them all.
    f.reset(1)
    out = f.operation(OP_ADD, f.field("+123", 2), f.field("+4", 1), d_len=8, d_off=3)
    x = stored_field(out, 3, 8)
    f.operation(OP_ADD, x, f.field("+5", 1), d_len=8, a_off=3, flags=FLAG_WAIT_STORE)
    f.operation(OP_ADD, b"", b"", a_len=511, a_off=15, b_len=16, d_len=16)
    f.operation(OP_SUB, f.field("+1", 1), f.field("+2", 1), d_len=1)

    # The zero multiple after a reset. An ADD leaves its last aligned words
    # (...0123) in the alignment pipes, and a one-cycle reset opens every
    # register file gate. The configuration packets after the ADD move the
    # reset through the ADD's stages, and the MUL 7 x 105 in the first cycle
    # after the reset reads the zero multiple for its middle digit.
    zero_digit_muls = [("-123456789012345", "+100000000000005"), ("+999999999999999", "-500000000000000"),
                       ("+31", "+102030405060708"), ("-4", "+10"), ("+8", "+0"),
                       ("+987654321", "+900000000000009")]
    for configs in range(9):
        traffic(2)
        a = "+123" if configs % 2 else "+9876543210123"
        f.operation(OP_ADD, f.field(a, 8), f.field("-4560123", 4), d_len=16)
        for _ in range(configs):
            f.config()
        f.reset(1)
        f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)
        a, b = zero_digit_muls[configs % len(zero_digit_muls)]
        f.operation(OP_MUL, f.field(a, 8), f.field(b, 8), d_len=16, a_off=configs, b_off=15 - configs)

    # A reset while two-word results that overflow to zero digits are in the
    # packer, then two-word sums whose sign needs the lower word's flag
    wide = 10 ** 16
    for burst in (2, 5):
        for index in range(burst):
            f.operation(OP_SUB, f.field(f"-{3 * wide}", 9), f.field(f"-{2 * wide}", 9), d_len=8, d_off=index)
        f.reset(1)
        f.operation(OP_ADD, f.field("-5000", 9), f.field("-5000", 9), d_len=2)
        f.operation(OP_ADD, f.field("-0", 9), f.field("-0", 9), d_len=9)

    # The ADD completes and the unit is idle when the reset comes
    f.operation(OP_ADD, f.field("+123", 16), f.field("+4560123", 16), d_len=16, flags=FLAG_STARVE)
    f.reset(1)
    f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)
    for a, b in zero_digit_muls:
        f.operation(OP_MUL, f.field(a, 8), f.field(b, 8), d_len=16)

    # A reset during a 15 by 15 MUL and during an EDIT of a 16-byte source
    f.operation(OP_MUL, f.field(f"+{10 ** 15 - 1}", 8), f.field(f"+{10 ** 15 - 1}", 8), d_len=16)
    f.reset(1)
    f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)
    f.operation(OP_EDIT, f.field("-9876543210987654321098765432109", 16), SELECTORS, d_len=len(SELECTORS))
    f.reset(1)
    f.operation(OP_EDIT, zero_source(f), SELECTORS, d_len=len(SELECTORS))
    f.operation(OP_MUL, f.field("+7", 1), f.field("+105", 2), d_len=2)


# =============================================================================
# workload: measured bursts
# =============================================================================

def gen_workload(f):
    flags = FLAG_MEASURE
    for index in range(64):
        op = OP_ADD if index % 2 == 0 else OP_SUB
        a = f.rng.randrange(10 ** 30, 5 * 10 ** 30)
        b = f.rng.randrange(10 ** 29, 5 * 10 ** 30)
        a = -a if f.rng.random() < 0.5 else a
        b = -b if f.rng.random() < 0.5 else b
        f.operation(op, f.field(a, 16), f.field(b, 16), d_len=16,
                    a_off=f.rng.randrange(16), b_off=f.rng.randrange(16), d_off=f.rng.randrange(16),
                    flags=flags, burst=BURST_ADD, credit=2)
    for index in range(64):
        d_len = 16 if index % 2 == 0 else 8
        magnitude = f.rng.randrange(10 ** (field_digits(d_len, 0) - 1), 10 ** field_digits(d_len, 0))
        value = -magnitude if f.rng.random() < 0.5 else magnitude
        f.operation(OP_MOVE, f.field(value, 16), d_len=d_len,
                    a_off=f.rng.randrange(16), d_off=f.rng.randrange(16),
                    flags=flags, burst=BURST_MOVE, credit=2)
    f.operation(OP_MUL, f.field(f"+{10 ** 15 - 1}", 8), f.field(f"-{10 ** 15 - 2}", 8), d_len=16,
                a_off=8, b_off=8, flags=flags | FLAG_OPERANDS_FIRST, burst=BURST_MUL)


# =============================================================================
# random: every operation and format, lengths within and past the limits
# =============================================================================

def gen_random(f):
    rng = f.rng
    arith_limits = {OP_ADD: (31, 31, 31), OP_SUB: (31, 31, 31), OP_CMP: (31, 31, None),
                    OP_MUL: (15, 15, 31), OP_SRP: (31, None, 31), OP_MOVE: (31, None, 31)}

    def length(limit, zoned):
        top = limit if zoned else (limit + 1) // 2
        pick = rng.random()
        if pick < 0.95:
            return rng.randint(1, top)
        if pick < 0.975:
            return top + rng.randint(1, 2)
        if pick < 0.9875:
            return 0
        return rng.randint(top + 1, 511)

    def maybe_corrupt(data, zoned):
        if data and rng.random() < 0.035:
            return f.corrupt(data, zoned)
        return data

    def reserved():
        return rng.getrandbits(128)

    for _ in range(320):
        pick = rng.random()
        if pick < 0.04:
            f.config(zone=rng.randrange(16), plus=rng.choice([0xC, 0xA, 0xF, rng.randrange(16)]),
                     minus=rng.choice([0xD, 0xB, rng.randrange(16)]), mask_ovf=rng.randrange(2),
                     mask_zone=rng.randrange(2), reserved=reserved())
            continue
        if pick < 0.05:
            f.operation(rng.randint(8, 15), b"", b"", a_len=rng.randrange(512), b_len=rng.randrange(512),
                        d_len=rng.randrange(512), a_off=rng.randrange(16), b_off=rng.randrange(16),
                        reserved=reserved())
            continue
        op = rng.choice([OP_ADD, OP_SUB, OP_CMP, OP_MUL, OP_SRP, OP_MOVE, OP_EDIT])
        offsets = dict(a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))
        extra = dict(shift=rng.randint(-32, 31) if rng.random() < 0.3 else rng.randint(-6, 6),
                     round=rng.randrange(2))

        if op == OP_EDIT:
            a_len = length(31, 0) if rng.random() < 0.95 else rng.randint(1, 16)
            a_zoned = 1 if rng.random() < 0.03 else 0
            b_len = rng.randint(1, 32) if rng.random() < 0.7 else rng.randint(1, 258)
            d_len = b_len if rng.random() < 0.96 else rng.randrange(512)
            a = f.random_field(a_len, 0) if 1 <= a_len <= 16 else b""
            f.operation(op, maybe_corrupt(a, 0), f.pattern(b_len) if b_len else b"",
                        a_len=a_len, b_len=b_len, d_len=d_len, a_zoned=a_zoned,
                        b_zoned=rng.randrange(2), d_zoned=rng.randrange(2),
                        reserved=reserved(), **offsets, **extra)
            continue

        a_limit, b_limit, d_limit = arith_limits[op]
        zoned = [rng.randrange(2) for _ in range(3)]
        lengths = [length(limit, z) if limit else rng.randrange(512)
                   for limit, z in zip((a_limit, b_limit, d_limit), zoned)]
        if d_limit and rng.random() < 0.5:
            lengths[2] = 31 if zoned[2] else 16
        fields = []
        for limit, len_, z in zip((a_limit, b_limit), lengths[:2], zoned[:2]):
            if limit and 1 <= len_ <= 256 and field_digits(len_, z) <= 31:
                fields.append(maybe_corrupt(f.random_field(len_, z), z))
            else:
                fields.append(b"")
        if op in (OP_ADD, OP_SUB, OP_CMP) and all(fields) and rng.random() < 0.12:
            digits = min(field_digits(lengths[0], zoned[0]), field_digits(lengths[1], zoned[1]), 31)
            magnitude = f.magnitude(digits)
            fields = [f.field(-magnitude if rng.random() < 0.5 else magnitude, len_, z)
                      for len_, z in zip(lengths[:2], zoned[:2])]
        f.operation(op, fields[0], fields[1], a_len=lengths[0], b_len=lengths[1], d_len=lengths[2],
                    a_zoned=zoned[0], b_zoned=zoned[1], d_zoned=zoned[2],
                    reserved=reserved(), **offsets, **extra)

    # MUL and EDIT among adds, then back to back, under the random pauses
    mul_edit_mix(f, [rng.randint(1, 16) for _ in range(6)])
    back_to_back_muls(f)
    f.operation(OP_EDIT, f.random_field(16, 0), SELECTORS, d_len=len(SELECTORS))
    f.operation(OP_EDIT, zero_source(f), CR_PATTERN, d_len=len(CR_PATTERN))


# =============================================================================
# stalls: freezes and store pauses while a read word is held
# =============================================================================

# Descriptor errors that take 33 lines of one stream each. Four of them
# behind a frozen operation fill that stream's buffer, so that any line
# released too early would be written again while the freeze holds.
def fill_stream(f, stream, count=4):
    for _ in range(count):
        if stream == "A":
            f.operation(OP_MOVE, b"", a_len=511, a_off=15, d_len=16)
        else:
            f.operation(OP_ADD, b"", b"", a_len=0, b_len=511, b_off=15, d_len=16)


# Hold-backs of the late line, set from the bench's timing so that the
# freezes last from 1 to 20 cycles, and about 50 at lines 8 and 16
SWEEP_B = [(2, 1, 223 + length) for length in (1, 2, 3, 4, 5, 6, 8, 12, 20)] + [(0, 8, 300), (15, 16, 330)]
SWEEP_A = [148 + 2 * step for step in range(14)]


def gen_stalls(f):
    P, Z = 0, 1

    def check():
        f.operation(OP_SUB, f.random_field(16, P), f.random_field(16, P), d_len=16,
                    a_off=f.rng.randrange(16), b_off=f.rng.randrange(16), d_off=f.rng.randrange(16))

    # A long freeze of one stream lets the other stream's lines of later
    # descriptors fill its buffer. The next operation then freezes on the
    # first stream again while the other buffer is full.
    def blocker(stream):
        if stream == "B":
            f.operation(OP_EDIT, f.random_field(8, P), f.pattern(256), d_len=256, b_off=2,
                        delay=("B", 1, 150))
        else:
            f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16,
                        a_off=5, b_off=14, delay=("A", 1, 150))

    # B alone in the middle of an EDIT pattern, with the A buffer full
    for b_off, line, cycles in SWEEP_B:
        blocker("B")
        f.operation(OP_EDIT, f.random_field(8, P), f.pattern(256), d_len=256,
                    b_off=b_off, d_off=f.rng.randrange(16), delay=("B", line, cycles))
        fill_stream(f, "A")
        check()

    # A alone at the first slot of every kind, with the B buffer full
    a_kinds = [
        lambda delay: f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16,
                                  a_off=9, b_off=4, d_off=2, delay=delay(1)),
        lambda delay: f.operation(OP_SUB, f.random_field(31, Z), f.random_field(16, P), d_len=31,
                                  d_zoned=Z, a_zoned=Z, a_off=4, b_off=12, d_off=7, delay=delay(2)),
        lambda delay: f.operation(OP_MOVE, f.random_field(16, P), d_len=31, d_zoned=Z, a_off=15,
                                  d_off=1, delay=delay(0)),
        lambda delay: f.operation(OP_SRP, f.random_field(16, P), d_len=16, a_off=6, d_off=6, shift=-3,
                                  round=1, delay=delay(1)),
        lambda delay: f.operation(OP_MUL, f.random_field(8, P), f.random_field(8, P), d_len=16,
                                  a_off=12, b_off=3, delay=delay(1)),
        lambda delay: f.operation(OP_EDIT, f.random_field(16, P), f.pattern(64), d_len=64, a_off=11,
                                  b_off=2, delay=delay(1)),
        lambda delay: f.operation(OP_CMP, f.random_field(16, P), f.random_field(16, P), a_off=3,
                                  b_off=3, delay=delay(0)),
    ]
    for index, cycles in enumerate(SWEEP_A):
        blocker("A")
        a_kinds[index % len(a_kinds)](lambda line: ("A", line, cycles))
        fill_stream(f, "B")
        check()

    # both streams, each ending first or together
    for a_cycles, b_cycles in ((20, 20), (20, 28), (28, 20), (40, 70), (70, 40)):
        f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16,
                    a_off=7, b_off=11, d_off=5, delay=[("A", 1, a_cycles), ("B", 1, b_cycles)])
        check()
        f.operation(OP_MUL, f.random_field(8, P), f.random_field(15, Z), d_len=31, d_zoned=Z,
                    a_off=10, b_off=6, b_zoned=Z, delay=[("A", 1, a_cycles), ("B", 1, b_cycles)])
        check()
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(200), d_len=200, a_off=15, b_off=1,
                    delay=[("A", 1, a_cycles), ("B", 6, b_cycles + 40)])
        check()

    # The freeze starts and ends on the last word: the last pattern line
    # is late, and a one-line ADD waits for its only A line
    for cycles in (70, 74, 78, 82, 90):
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256, a_off=0, b_off=4,
                    delay=("B", 16, cycles))
        fill_stream(f, "A")
    for cycles in (4, 5, 6, 7):
        f.operation(OP_ADD, f.random_field(8, P), f.random_field(8, P), d_len=16, d_off=15,
                    delay=("A", 0, cycles))
        fill_stream(f, "B", 1)
        f.operation(OP_ADD, f.random_field(8, P), f.random_field(8, P), d_len=8, d_off=8,
                    delay=("B", 0, cycles))
        fill_stream(f, "A", 1)
    check()

    # Store pauses at chosen beats of a 17-beat result, the last one included
    for beat, cycles in ((0, 1), (3, 2), (7, 3), (10, 5), (14, 17), (15, 4), (16, 6), (1, 60)):
        f.pause(beat, cycles)
        f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256, a_off=3, b_off=9, d_off=8)

    # pauses at the last beat of short results, so the next result's first
    # line waits at the SRAM output
    for cycles in (1, 2, 3, 8):
        f.pause(1, cycles)
        f.operation(OP_MOVE, f.random_field(16, P), d_len=16, a_off=2, d_off=15)
        f.pause(2, cycles)
        f.operation(OP_ADD, f.random_field(31, Z), f.random_field(31, Z), d_len=31, a_zoned=Z,
                    b_zoned=Z, d_zoned=Z, a_off=6, b_off=13, d_off=15)
        f.operation(OP_MOVE, f.random_field(16, P), d_len=16, a_off=8, d_off=9)

    # a store pause and a completion hold beside a freeze of B
    f.hold(300, completion=1)
    f.pause(4, 40)
    f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256, a_off=1, b_off=1, d_off=1)
    f.operation(OP_EDIT, f.random_field(8, P), f.pattern(128), d_len=128, b_off=6, d_off=3,
                delay=("B", 3, 50))
    fill_stream(f, "A")
    check()

    # Resets in a freeze with a pattern word held, and in a store pause
    # with a line read, each followed by an access in its first cycle
    for cycles in (1, 3):
        f.operation(OP_EDIT, f.random_field(8, P), f.pattern(256), d_len=256, b_off=3,
                    flags=FLAG_STARVE)
        f.reset(cycles)
        f.operation(OP_ADD, f.field("+12", 2), f.field("-3", 1), d_len=2, d_off=15)
        fill_stream(f, "A")
        check()
    for cycles in (1, 2):
        f.pause(0, 90)
        f.operation(OP_MOVE, f.random_field(16, P), d_len=31, d_zoned=Z, d_off=15, flags=FLAG_STARVE)
        f.reset(cycles)
        f.operation(OP_MOVE, f.field("-42", 2), d_len=31, d_zoned=Z, d_off=15)
        check()

    # reset in a freeze while the A lines of later descriptors fill the A buffer
    f.operation(OP_EDIT, f.random_field(8, P), f.pattern(256), d_len=256, b_off=11, flags=FLAG_STARVE)
    f.reset(2)
    fill_stream(f, "A")
    f.operation(OP_ADD, f.field("+5", 1), f.field("+6", 1), d_len=2)
    check()

    # A zoned operand beside a packed one. The first slot reads the zoned
    # stream alone, and the next one waits for the packed operand's last
    # line, so the zoned stream's word is held through the freeze.
    for cycles in (8, 9, 10, 12, 16, 24, 39, 60):
        for a_off in (0, 4, 15):
            b_off = (a_off * 7) % 16
            f.operation(OP_ADD, f.random_field(31, Z), f.random_field(16, P), d_len=16,
                        a_zoned=Z, a_off=a_off, b_off=b_off, d_off=3,
                        delay=("B", lines_for(b_off, 16) - 1, cycles))
            f.operation(OP_ADD, f.field("+1", 1), f.field("+2", 1), d_len=1)
        f.operation(OP_SUB, f.random_field(16, P), f.random_field(31, Z), d_len=31,
                    b_zoned=Z, d_zoned=Z, a_off=5, b_off=9, d_off=1,
                    delay=("A", lines_for(5, 16) - 1, cycles))
        f.operation(OP_SUB, f.field("+1", 1), f.field("+2", 1), d_len=1)


# =============================================================================
# A full result buffer under a store pause
# =============================================================================

# A two-line result whose last line waits for the store register while the
# buffer is full, followed by a data exception that reserved lines. The
# exception's lines must stay reserved until its own empty beat is accepted,
# or a new operation takes the waiting line and overwrites it. After the
# first group, the empty beat is paused as well.
def full_buffer_pauses(f):
    P = 0
    two_lines = dict(d_len=16, d_off=8)
    for pause, empty_pause in ((20, 0), (12, 16), (40, 3)):
        f.hold(900, store=1)
        f.pause(1, pause)
        for _ in range(2):
            f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), **two_lines)
        if empty_pause:
            f.pause(0, empty_pause)
        f.operation(OP_ADD, f.corrupt(f.random_field(16, P), P), f.random_field(16, P), **two_lines)
        for _ in range(7):
            f.operation(OP_EDIT, f.random_field(16, P), f.pattern(256), d_len=256, a_off=15, b_off=3, d_off=8)
        f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), d_len=16, d_off=0)
        for _ in range(12):
            f.operation(OP_ADD, f.random_field(16, P), f.random_field(16, P), **two_lines)


# =============================================================================
# pauses: store pauses at a full result buffer, then random ones
# =============================================================================

def gen_pauses(f):
    P, Z = 0, 1
    rng = f.rng
    full_buffer_pauses(f)
    for _ in range(150):
        pick = rng.random()
        if pick < 0.3:
            length = rng.choice([17, 48, 100, 256, rng.randint(2, 256)])
            f.operation(OP_EDIT, f.random_field(rng.randint(1, 16), P), f.pattern(length), d_len=length,
                        a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))
        elif pick < 0.55:
            zoned = rng.randrange(2)
            f.operation(OP_MOVE, f.random_field(16, P), d_len=31 if zoned else 16, d_zoned=zoned,
                        a_off=rng.randrange(16), d_off=rng.randint(8, 15))
        elif pick < 0.8:
            f.operation(rng.choice([OP_ADD, OP_SUB]), f.random_field(31, Z), f.random_field(16, P), d_len=31,
                        a_zoned=Z, d_zoned=Z, a_off=rng.randrange(16), b_off=rng.randrange(16),
                        d_off=rng.randrange(16))
        elif pick < 0.9:
            f.operation(OP_MUL, f.random_field(8, P), f.random_field(rng.randint(1, 8), P), d_len=31, d_zoned=Z,
                        a_off=rng.randrange(16), b_off=rng.randrange(16), d_off=rng.randrange(16))
        else:
            f.pause(rng.randrange(2), rng.choice([1, 2, 3, rng.randint(16, 60)]))
            f.operation(OP_SRP, f.random_field(16, P), d_len=31, d_zoned=Z, shift=rng.randint(-4, 4),
                        a_off=rng.randrange(16), d_off=rng.randint(2, 15))


# =============================================================================
# freeing: empty beats in store pauses, resets and full buffers
# =============================================================================

# Operands have at most 12 digits in 8-byte fields. No result overflows, so
# the file does not depend on the sign that an overflowed result keeps.
def gen_freeing(f):
    P = 0

    def operand():
        return f.field(f.value(12), 8)

    def one_line():
        f.operation(OP_ADD, operand(), operand(), d_len=8)

    def two_lines():
        f.operation(OP_ADD, operand(), operand(), d_len=16, d_off=8)

    def exception(delay=None):
        f.operation(OP_ADD, f.corrupt(operand(), P), operand(), d_len=16, d_off=8, delay=delay)

    def descriptor_error():
        f.operation(OP_ADD, operand(), operand(), d_len=17)

    # A 256-byte EDIT destination at offset 15 reserves 17 lines
    def edit(bad=False):
        source = f.field(f.value(31), 16)
        if bad:
            source = f.corrupt(source, P)
        f.operation(OP_EDIT, source, f.pattern(256), d_len=256, a_off=5, b_off=9, d_off=15)

    # The reset waits for the starved operation's first lines, which come
    # late enough for a 256-byte EDIT ahead of it to be done
    def starved():
        f.operation(OP_ADD, operand(), operand(), d_len=16, a_off=12, b_off=11, flags=FLAG_STARVE,
                    delay=("A", 0, 120))

    # Every older store beat is accepted before this one's descriptor
    def fence():
        f.operation(OP_CMP, operand(), operand(), flags=FLAG_WAIT_STORE | FLAG_OPERANDS_FIRST)

    # A store pause that starts in the cycle in which the drain takes an
    # empty job. The pause starts at the first beat of a result, and the
    # exception's late A line sets the cycle in which it is done. A two-line
    # result leaves its second beat waiting in the store register.
    for result in (two_lines, one_line):
        for pause in (1, 3):
            for cycles in (1, 2, 3, 4):
                fence()
                f.pause(0, pause)
                result()
                exception(delay=("A", 0, cycles))

    # Resets while an empty beat waits in the store register or in the
    # pending register, each followed by a descriptor in its first cycle
    for pending in (False, True):
        for kind in ("exception", "edit", "error"):
            for cycles in (1, 2):
                fence()
                f.hold(250, store=1)
                if pending:
                    one_line()
                if kind == "exception":
                    exception()
                elif kind == "edit":
                    edit(bad=True)
                else:
                    descriptor_error()
                one_line()
                starved()
                f.reset(cycles)
                one_line()
                exception()
                two_lines()

    # Empty beats of 17 lines, one after another: with the store channel
    # open, queued behind a store hold, and at a full result buffer
    for _ in range(3):
        edit(bad=True)
        edit(bad=True)
        one_line()
    f.hold(200, store=1)
    edit()
    for _ in range(3):
        edit(bad=True)
    one_line()
    f.hold(600, store=1)
    for _ in range(7):
        edit()
    edit(bad=True)
    edit(bad=True)
    descriptor_error()
    edit(bad=True)
    for _ in range(4):
        two_lines()
    f.pause(0, 5)
    edit(bad=True)
    edit(bad=True)
    one_line()


# Data exceptions whose digit sums read as all nines
def invalid_nines(f):
    P, Z = 0, 1

    # An invalid digit of 10 against 0, or 4 against 10, sums to 19 and leaves
    # a stored 9 with a carry, and 8 against 9 takes that carry to a 9. The
    # sum is then all nines without a carry out, although the digit sums are
    # not, so the stored-digit flags and the whole-word flags disagree.
    # Nothing is stored, and the operation completes with a data exception.
    f.operation(OP_SUB, bytes([0x08, 0xAC]), bytes([0x09, 0x0C]), d_len=2)
    f.operation(OP_SUB, bytes([0x08, 0x4C]), bytes([0x09, 0xAC]), d_len=2)
    f.operation(OP_ADD, bytes([0x08, 0xAD]), bytes([0x09, 0x0C]), d_len=2, d_zoned=Z)
    f.operation(OP_SUB, bytes([0xF0, 0xF8, 0xCA]), bytes([0xF0, 0xF9, 0xC0]), a_zoned=Z, b_zoned=Z,
                d_len=3, d_zoned=Z)
    f.operation(OP_SUB, f.field("+50000000000000080", 9)[:-1] + bytes([0xAC]),
                f.field("+50000000000000090", 9), d_len=9)

    # The same sums without the invalid digit are ordinary results
    f.operation(OP_SUB, bytes([0x08, 0x9C]), bytes([0x09, 0x0C]), d_len=2)
    f.operation(OP_SUB, f.field("+5", 1), f.field("+5", 1), d_len=1)


# =============================================================================
# finals: one-word results behind a result of four words at eight lanes
# =============================================================================

# At eight lanes a packed destination of 13 to 16 bytes takes four words, and
# its final waits in the packer until its last word leaves the end-around
# carry hold. Packed results of one word that follow it back to back push
# their finals meanwhile, so the packer must keep three or more finals. Every
# descriptor gets its lines first, so that the three transfer at consecutive
# edges with nothing paused.
def gen_finals(f):
    F = FLAG_OPERANDS_FIRST
    plus, minus = 0xC, 0xD

    def group(first, d_len=16, op=OP_ADD, followers=2):
        if op == OP_SRP:
            f.operation(OP_SRP, first, flags=F, d_len=d_len, shift=1)
        else:
            f.operation(op, first, f.field("+2", 1, sign=plus), flags=F, d_len=d_len)
        pairs = [("+9", "+9"), ("-1", "-2"), ("+4", "-1")]
        for a, b in pairs[:followers]:
            sign_a = minus if a.startswith("-") else plus
            sign_b = minus if b.startswith("-") else plus
            f.operation(OP_ADD, f.field(a, 1, sign=sign_a), f.field(b, 1, sign=sign_b), flags=F, d_len=1)

    # The three ADDs of tags 1 to 3: 1C + 2C into 16 bytes, 9C + 9C into one
    # byte (overflow, stored 8C) and 1D + 2D into one byte (3D)
    f.tag = 1
    group(f.field("+1", 1, sign=plus))

    # Every destination length of four words, an SRP of four words, and three
    # one-word results behind one of four words
    for d_len in (13, 14, 15):
        group(f.field("+1", 1, sign=plus), d_len=d_len)
    group(f.field("+12345", 3, sign=plus), d_len=16, op=OP_SRP)
    group(f.field("-7", 1, sign=minus), d_len=16, followers=3)
    group(f.field("+1", 1, sign=plus), d_len=16, op=OP_SUB, followers=3)


# =============================================================================
# Run list
# =============================================================================

RUNS = (
    ("basic",      "Every operation and format with directed values",          gen_basic,      101),
    ("random_1",   "Random operations, formats and lengths, seed 1",           gen_random,     1),
    ("random_2",   "Random operations, formats and lengths, seed 2",           gen_random,     2),
    ("exceptions", "Data exceptions, overflow and descriptor errors",          gen_exceptions, 103),
    ("config",     "Configuration packets between descriptors in flight",      gen_config,     104),
    ("offsets",    "ADD and SUB at every byte offset",                         gen_offsets,    105),
    ("long",       "256-byte edits and held store and completion channels",    gen_long,       106),
    ("order",      "Loads that depend on older stores",                        gen_order,      107),
    ("reset",      "Resets alone, in mid-traffic and during a freeze",         gen_reset,      108),
    ("workload",   "Measured add, move and multiply bursts",                   gen_workload,   109),
    ("stalls",     "Freezes and store pauses while a read word is held",       gen_stalls,     110),
    ("pauses_3",   "Store pauses at a full result buffer, then random ones",   gen_pauses,     3),
    ("freeing",    "Empty beats in store pauses, resets and full buffers",     gen_freeing,    111),
    ("finals",     "One-word results behind a result of four words",           gen_finals,     112),
)


def build(name):
    for run, title, generator, seed in RUNS:
        if run == name:
            case = CaseFile(run, title, seed)
            generator(case)
            return case
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"),
                        help="output directory (default: tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for run, _, _, _ in RUNS:
        case = build(run)
        path = os.path.join(args.out, f"{run}.hex")
        with open(path, "w", encoding="ascii", newline="\n") as handle:
            handle.write(case.render())
        if not args.quiet:
            summary = ", ".join(f"{key} {value}" for key, value in sorted(case.stats.items()))
            print(f"{run:11s} {len(case.words) + 1:6d} words  {summary}")


if __name__ == "__main__":
    main()

# =============================================================================
# dsu_model.py  Descriptor-level reference model of the DSU
# =============================================================================

from dataclasses import dataclass, field

# =============================================================================
# Encodings
# =============================================================================

OP_CONFIG = 0
OP_ADD    = 1
OP_SUB    = 2
OP_CMP    = 3
OP_MUL    = 4
OP_SRP    = 5
OP_MOVE   = 6
OP_EDIT   = 7

OP_NAMES = {
    OP_CONFIG: "CONFIG",
    OP_ADD:    "ADD",
    OP_SUB:    "SUB",
    OP_CMP:    "CMP",
    OP_MUL:    "MUL",
    OP_SRP:    "SRP",
    OP_MOVE:   "MOVE",
    OP_EDIT:   "EDIT",
}

PLUS_SIGNS  = (0xA, 0xC, 0xE, 0xF)
MINUS_SIGNS = (0xB, 0xD)

EDIT_SELECT = 0x20
EDIT_START  = 0x21
EDIT_FIELD  = 0x22

LINE_BYTES = 16

# descriptor fields: name, low bit, width
DESCRIPTOR_FIELDS = (
    ("op",      0,  4),
    ("tag",     4,  8),
    ("a_zoned", 12, 1),
    ("b_zoned", 13, 1),
    ("d_zoned", 14, 1),
    ("round",   15, 1),
    ("a_len",   16, 9),
    ("a_off",   25, 4),
    ("b_len",   29, 9),
    ("b_off",   38, 4),
    ("d_len",   42, 9),
    ("d_off",   51, 4),
    ("shift",   55, 6),
)

# configuration packet fields: name, low bit, width, reset value
CONFIG_FIELDS = (
    ("zone",      16, 4, 0xF),
    ("plus",      20, 4, 0xC),
    ("minus",     24, 4, 0xD),
    ("mask_ovf",  28, 1, 0),
    ("mask_zone", 29, 1, 0),
)

# completion word
CPL_CC_LSB       = 8
CPL_DATA_EXC_BIT = 10
CPL_OVF_EXC_BIT  = 11
CPL_DESC_ERR_BIT = 12

# digit limits of A, B and the destination (None: not used)
DIGIT_LIMITS = {
    OP_ADD:  (31, 31,   31),
    OP_SUB:  (31, 31,   31),
    OP_CMP:  (31, 31,   None),
    OP_MUL:  (15, 15,   31),
    OP_SRP:  (31, None, 31),
    OP_MOVE: (31, None, 31),
}

# streams read: A, B
STREAMS = {
    OP_ADD:  (True, True),
    OP_SUB:  (True, True),
    OP_CMP:  (True, True),
    OP_MUL:  (True, True),
    OP_SRP:  (True, False),
    OP_MOVE: (True, False),
    OP_EDIT: (True, True),
}

STORING_OPS = (OP_ADD, OP_SUB, OP_MUL, OP_SRP, OP_MOVE, OP_EDIT)

EDIT_SOURCE_MAX_BYTES  = 16
EDIT_PATTERN_MAX_BYTES = 256
FIELD_MAX_BYTES        = 256


# =============================================================================
# Descriptor and configuration packing
# =============================================================================

@dataclass
class Descriptor:
    op:      int = 0
    tag:     int = 0
    a_zoned: int = 0
    b_zoned: int = 0
    d_zoned: int = 0
    round:   int = 0
    a_len:   int = 0
    a_off:   int = 0
    b_len:   int = 0
    b_off:   int = 0
    d_len:   int = 0
    d_off:   int = 0
    shift:   int = 0


def decode_descriptor(word):
    values = {}
    for name, lsb, width in DESCRIPTOR_FIELDS:
        values[name] = (word >> lsb) & ((1 << width) - 1)
    if values["shift"] >= 32:
        values["shift"] -= 64
    return Descriptor(**values)


def encode_descriptor(op, tag=0, reserved=0, **fields):
    """Pack a descriptor, taking bits 127 to 61 from reserved."""
    word = reserved & ~((1 << 61) - 1)
    fields["op"] = op
    fields["tag"] = tag
    for name, lsb, width in DESCRIPTOR_FIELDS:
        value = fields.pop(name, 0)
        if name == "shift":
            if not -32 <= value <= 31:
                raise ValueError(f"shift {value} out of range")
            value &= 0x3F
        elif not 0 <= value < (1 << width):
            raise ValueError(f"{name} {value} does not fit {width} bits")
        word |= value << lsb
    if fields:
        raise ValueError(f"unknown descriptor fields {sorted(fields)}")
    return word


def encode_config(tag=0, zone=0xF, plus=0xC, minus=0xD, mask_ovf=0,
                  mask_zone=0, reserved=0):
    """Pack a configuration packet, taking every free bit from reserved."""
    values = {"zone": zone, "plus": plus, "minus": minus,
              "mask_ovf": mask_ovf, "mask_zone": mask_zone}
    used = 0xF | (0xFF << 4)
    word = (OP_CONFIG) | ((tag & 0xFF) << 4)
    for name, lsb, width, _ in CONFIG_FIELDS:
        if not 0 <= values[name] < (1 << width):
            raise ValueError(f"{name} {values[name]} does not fit {width} bits")
        word |= values[name] << lsb
        used |= ((1 << width) - 1) << lsb
    return word | (reserved & ~used & ((1 << 128) - 1))


def encode_completion(tag, cc=0, data_exc=0, ovf_exc=0, desc_err=0):
    return ((tag & 0xFF)
            | (cc << CPL_CC_LSB)
            | (data_exc << CPL_DATA_EXC_BIT)
            | (ovf_exc << CPL_OVF_EXC_BIT)
            | (desc_err << CPL_DESC_ERR_BIT))


def decode_completion(word):
    return {
        "tag":      word & 0xFF,
        "cc":       (word >> CPL_CC_LSB) & 3,
        "data_exc": (word >> CPL_DATA_EXC_BIT) & 1,
        "ovf_exc":  (word >> CPL_OVF_EXC_BIT) & 1,
        "desc_err": (word >> CPL_DESC_ERR_BIT) & 1,
        "reserved": word >> 13,
    }


# =============================================================================
# Line accounting
# =============================================================================

def lines_for(offset, length):
    if length == 0:
        return 0
    return (offset + length + LINE_BYTES - 1) // LINE_BYTES


def line_counts(word):
    """Lines that the LSU returns on the A and B channels for one descriptor."""
    d = decode_descriptor(word)
    use_a, use_b = STREAMS.get(d.op, (False, False))
    a_lines = lines_for(d.a_off, d.a_len) if use_a else 0
    b_lines = lines_for(d.b_off, d.b_len) if use_b else 0
    return a_lines, b_lines


def field_from_lines(lines, offset, length):
    """Bytes of a field taken from its returned lines (128-bit integers)."""
    raw = b"".join(line.to_bytes(LINE_BYTES, "little") for line in lines)
    if offset + length > len(raw):
        raise ValueError("field runs past its lines")
    return raw[offset:offset + length]


def lines_from_bytes(raw):
    if len(raw) % LINE_BYTES:
        raise ValueError("line image is not a whole number of lines")
    return [int.from_bytes(raw[i:i + LINE_BYTES], "little")
            for i in range(0, len(raw), LINE_BYTES)]


# =============================================================================
# Field formats
# =============================================================================

def field_digits(length, zoned):
    return length if zoned else 2 * length - 1


class DataException(Exception):
    pass


def read_field(data, zoned, zone, mask_zone):
    """Return (minus, magnitude, digits) of a source field, most significant digit first."""
    digits = []
    if zoned:
        for index, byte in enumerate(data):
            high, low = byte >> 4, byte & 0xF
            digits.append(low)
            if index < len(data) - 1 and not mask_zone and high != zone:
                raise DataException("zone")
        sign = data[-1] >> 4
    else:
        for byte in data:
            digits.extend((byte >> 4, byte & 0xF))
        sign = digits.pop()
    if any(digit > 9 for digit in digits):
        raise DataException("digit")
    if sign < 0xA:
        raise DataException("sign")
    magnitude = 0
    for digit in digits:
        magnitude = magnitude * 10 + digit
    return sign in MINUS_SIGNS, magnitude, digits


def write_field(minus, magnitude, length, zoned, config, overflow=False):
    """Encode a magnitude that fits the field. A zero takes the plus code unless it overflowed."""
    count = field_digits(length, zoned)
    if magnitude >= 10 ** count:
        raise ValueError("magnitude does not fit the field")
    sign = config.minus if (minus and (magnitude != 0 or overflow)) else config.plus
    digits = [int(c) for c in str(magnitude).rjust(count, "0")]
    if zoned:
        out = [(config.zone << 4) | digit for digit in digits]
        out[-1] = (sign << 4) | digits[-1]
        return bytes(out)
    nibbles = digits + [sign]
    return bytes((nibbles[i] << 4) | nibbles[i + 1] for i in range(0, len(nibbles), 2))


# =============================================================================
# Edit
# =============================================================================

def edit_pattern(pattern, digits, source_minus, zone):
    fill = pattern[0]
    out = bytearray([fill])
    significant = False
    taken = 0
    for byte in pattern[1:]:
        if byte in (EDIT_SELECT, EDIT_START):
            last = False
            if taken < len(digits):
                digit = digits[taken]
                taken += 1
                last = taken == len(digits)
            else:
                digit = 0
            out.append((zone << 4) | digit if (significant or digit > 0) else fill)
            significant = significant or digit > 0 or byte == EDIT_START
            if last and not source_minus:
                significant = False
        elif byte == EDIT_FIELD:
            out.append(fill)
            significant = False
        else:
            out.append(byte if significant else fill)
    return bytes(out)


# =============================================================================
# Unit model
# =============================================================================

@dataclass
class Config:
    zone:      int = 0xF
    plus:      int = 0xC
    minus:     int = 0xD
    mask_ovf:  int = 0
    mask_zone: int = 0


@dataclass
class Beat:
    data: int
    mask: int
    last: int


@dataclass
class Outcome:
    completion: int
    beats:      list = field(default_factory=list)

    @property
    def cc(self):
        return (self.completion >> CPL_CC_LSB) & 3


def store_beats(d_off, data):
    count = lines_for(d_off, len(data))
    image = bytearray(count * LINE_BYTES)
    image[d_off:d_off + len(data)] = data
    beats = []
    for k in range(count):
        mask = 0
        for i in range(LINE_BYTES):
            if d_off <= k * LINE_BYTES + i < d_off + len(data):
                mask |= 1 << i
        line = int.from_bytes(image[k * LINE_BYTES:(k + 1) * LINE_BYTES], "little")
        beats.append(Beat(line, mask, int(k == count - 1)))
    return beats


def empty_stream(op):
    """Stream of a descriptor that stores nothing: one zero-mask last beat if it has a destination."""
    return [Beat(0, 0, 1)] if op in STORING_OPS else []


def descriptor_error(d):
    if d.op == OP_EDIT:
        return (d.a_zoned == 1
                or not 1 <= d.a_len <= EDIT_SOURCE_MAX_BYTES
                or not 1 <= d.b_len <= EDIT_PATTERN_MAX_BYTES
                or d.d_len != d.b_len)
    if d.op not in DIGIT_LIMITS:
        return True
    fields = ((d.a_len, d.a_zoned), (d.b_len, d.b_zoned), (d.d_len, d.d_zoned))
    for (length, zoned), limit in zip(fields, DIGIT_LIMITS[d.op]):
        if limit is None:
            continue
        if not 1 <= length <= FIELD_MAX_BYTES or field_digits(length, zoned) > limit:
            return True
    return False


class DsuModel:
    def __init__(self):
        self.config = Config()

    def reset(self):
        self.config = Config()

    def execute(self, word, a_field=b"", b_field=b""):
        """Run one descriptor in acceptance order, given its A and B field bytes."""
        d = decode_descriptor(word)

        # configuration packet
        if d.op == OP_CONFIG:
            values = {name: (word >> lsb) & ((1 << width) - 1)
                      for name, lsb, width, _ in CONFIG_FIELDS}
            self.config = Config(**values)
            return Outcome(encode_completion(d.tag))

        # descriptor error
        if d.op > OP_EDIT or descriptor_error(d):
            return Outcome(encode_completion(d.tag, desc_err=1), empty_stream(d.op))

        use_b = STREAMS[d.op][1]
        if len(a_field) != d.a_len or (use_b and len(b_field) != d.b_len):
            raise ValueError("field bytes do not match the descriptor lengths")

        # source check
        config = self.config
        try:
            a_minus, a_mag, a_digits = read_field(a_field, d.a_zoned, config.zone, config.mask_zone)
            if d.op == OP_EDIT:
                b_minus, b_mag = False, 0
            elif use_b:
                b_minus, b_mag, _ = read_field(b_field, d.b_zoned, config.zone, config.mask_zone)
        except DataException:
            return Outcome(encode_completion(d.tag, data_exc=1), empty_stream(d.op))
        a_value = -a_mag if a_minus else a_mag

        # compare
        if d.op == OP_CMP:
            b_value = -b_mag if b_minus else b_mag
            cc = 0 if a_value == b_value else (1 if a_value < b_value else 2)
            return Outcome(encode_completion(d.tag, cc=cc))

        # edit
        if d.op == OP_EDIT:
            edited = edit_pattern(b_field, a_digits, a_minus, config.zone)
            cc = 0 if a_mag == 0 else (1 if a_minus else 2)
            return Outcome(encode_completion(d.tag, cc=cc), store_beats(d.d_off, edited))

        # arithmetic result as sign and magnitude
        if d.op in (OP_ADD, OP_SUB):
            b_value = -b_mag if b_minus else b_mag
            total = a_value + b_value if d.op == OP_ADD else a_value - b_value
            minus, magnitude = total < 0, abs(total)
        elif d.op == OP_MUL:
            minus, magnitude = a_minus != b_minus, a_mag * b_mag
        elif d.op == OP_SRP:
            minus = a_minus
            if d.shift >= 0:
                magnitude = a_mag * 10 ** d.shift
            else:
                cut = -d.shift
                bias = 5 * 10 ** (cut - 1) if d.round else 0
                magnitude = (a_mag + bias) // 10 ** cut
        else:
            minus, magnitude = a_minus, a_mag

        # store the low digits
        capacity = 10 ** field_digits(d.d_len, d.d_zoned)
        overflow = magnitude >= capacity
        stored = magnitude % capacity
        if overflow:
            cc = 3
        elif stored == 0:
            cc = 0
        else:
            cc = 1 if minus else 2
        data = write_field(minus, stored, d.d_len, d.d_zoned, config, overflow)
        ovf_exc = int(overflow and not config.mask_ovf)
        return Outcome(encode_completion(d.tag, cc=cc, ovf_exc=ovf_exc),
                       store_beats(d.d_off, data))

    def execute_lines(self, word, a_lines=(), b_lines=()):
        """Run one descriptor given the lines returned on both channels."""
        d = decode_descriptor(word)
        use_a, use_b = STREAMS.get(d.op, (False, False))
        a_field = field_from_lines(a_lines, d.a_off, d.a_len) if (use_a and a_lines) else b""
        b_field = field_from_lines(b_lines, d.b_off, d.b_len) if (use_b and b_lines) else b""
        return self.execute(word, a_field, b_field)

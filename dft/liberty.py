# ==============================================================================
# liberty.py  Cell functions and pins from Liberty
# ==============================================================================

import gzip
import itertools
import re
from dataclasses import dataclass, field


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Boolean expressions
# ------------------------------------------------------------------------------

# Expressions are tuples: ("var", name), ("const", 0 | 1), ("not", e),
# ("and", [e, ...]), ("or", [e, ...]), ("xor", [e, ...]).

_EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])\b|(!|'|\*|&|\+|\||\^|\(|\)))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip().strip('"')
    while position < len(text):
        match = _EXPR_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"unparsed function '{text}' at '{text[position:]}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    parser = _ExpressionParser(tokens, text)
    expression = parser.parse_or()
    if parser.index != len(tokens):
        raise LibertyError(f"unparsed function '{text}'")
    return expression


class _ExpressionParser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.index = 0
        self.text = text

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, op):
        if self.peek() == ("op", op):
            self.index += 1
            return True
        return False

    def parse_or(self):
        terms = [self.parse_and()]
        while self.take("+") or self.take("|"):
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            if self.take("*") or self.take("&"):
                factors.append(self.parse_xor())
                continue
            kind, value = self.peek()
            # juxtaposition is an AND as well
            if kind in ("var", "const") or (kind, value) in (("op", "("), ("op", "!")):
                factors.append(self.parse_xor())
                continue
            break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.take("^"):
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_unary(self):
        if self.take("!"):
            return ("not", self.parse_unary())
        kind, value = self.peek()
        if kind in ("var", "const"):
            self.index += 1
            result = (kind, value)
        elif self.take("("):
            result = self.parse_or()
            if not self.take(")"):
                raise LibertyError(f"unbalanced parenthesis in function '{self.text}'")
        else:
            raise LibertyError(f"unparsed function '{self.text}'")
        while self.take("'"):
            result = ("not", result)
        return result


def variables(expression, found=None):
    found = [] if found is None else found
    kind = expression[0]
    if kind == "var":
        if expression[1] not in found:
            found.append(expression[1])
    elif kind == "not":
        variables(expression[1], found)
    elif kind in ("and", "or", "xor"):
        for operand in expression[1]:
            variables(operand, found)
    return found


def evaluate(expression, values):
    """Evaluate on integers used as bit vectors; values maps name -> int."""
    kind = expression[0]
    if kind == "var":
        return values[expression[1]]
    if kind == "const":
        return -1 if expression[1] else 0
    if kind == "not":
        return ~evaluate(expression[1], values)
    operands = [evaluate(operand, values) for operand in expression[1]]
    result = operands[0]
    for operand in operands[1:]:
        if kind == "and":
            result &= operand
        elif kind == "or":
            result |= operand
        else:
            result ^= operand
    return result


def truth_table(expression, names):
    """Bit i of the result is the value for input assignment i (bit k of i = names[k])."""
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for position, name in enumerate(names):
        pattern = 0
        for row in range(size):
            if row >> position & 1:
                pattern |= 1 << row
        values[name] = pattern
    return evaluate(expression, values) & mask


# ------------------------------------------------------------------------------
# Reading the group structure
# ------------------------------------------------------------------------------

_HEADER = re.compile(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*$")
_ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|\n|$)')
_KEPT = {"library": {"cell", "type"},
         "cell": {"pin", "bus", "bundle", "ff", "latch", "statetable", "memory", "pg_pin",
                  "ff_bank", "latch_bank"},
         "bus": {"pin", "memory_read", "memory_write"},
         "pin": {"memory_read", "memory_write"}}


@dataclass
class Group:
    kind: str
    arguments: list
    attributes: dict = field(default_factory=dict)
    children: list = field(default_factory=list)


def _split_arguments(text):
    return [part.strip().strip('"').strip() for part in text.split(",") if part.strip()]


def read_groups(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)

    root = Group("root", [])
    stack = [(root, True)]
    last = 0
    for match in re.finditer(r"[{}]", text):
        segment = text[last:match.start()]
        last = match.end()
        group, kept = stack[-1]
        if match.group() == "{":
            parsed = _HEADER.search(segment)
            if not parsed:
                raise LibertyError(f"{path}: unreadable group header '{segment.strip()[-60:]}'")
            if kept:
                _attributes_into(group, segment[:parsed.start()])
            kind = parsed.group(1)
            child = Group(kind, _split_arguments(parsed.group(2)))
            keep_child = kept and (group.kind == "root" or kind in _KEPT.get(group.kind, ()))
            if keep_child:
                group.children.append(child)
            stack.append((child, keep_child))
        else:
            if kept:
                _attributes_into(group, segment)
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces at end of file")
    return root.children


def _attributes_into(group, text):
    for match in _ATTRIBUTE.finditer(text):
        value = match.group(2)
        if value.startswith('"'):
            value = value[1:-1]
        group.attributes[match.group(1)] = value.strip()


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

@dataclass
class Pin:
    name: str
    direction: str
    function: object = None
    function_text: str = ""
    state_function: object = None
    clock: bool = False
    bits: list = None
    memory_read: dict = None
    memory_write: dict = None


@dataclass
class FlipFlop:
    state: str
    state_inverse: str
    next_state: object
    clocked_on: object
    clear: object = None
    preset: object = None


@dataclass
class StateTable:
    inputs: list
    internals: list
    rows: list


@dataclass
class Cell:
    name: str
    pins: dict
    kind: str = "combinational"
    flops: list = field(default_factory=list)
    statetable: StateTable = None
    latch_function: object = None
    memory: dict = None
    source: str = ""

    def signal_pins(self):
        """Signal pins in file order, bus pins expanded to their bits."""
        result = []
        for pin in self.pins.values():
            if pin.direction not in ("input", "output", "inout"):
                continue
            if pin.bits:
                result.extend((bit, pin) for bit in pin.bits)
            else:
                result.append((pin.name, pin))
        return result


def _bus_bits(name, type_group):
    if type_group is None:
        raise LibertyError(f"bus {name} has no known bus_type")
    first = int(type_group.attributes["bit_from"])
    last = int(type_group.attributes["bit_to"])
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def _cell_from_group(group, types, source):
    name = group.arguments[0]
    pins = {}
    has_memory = False
    memory = None
    flops = []
    statetable = None
    latches = []
    for child in group.children:
        if child.kind in ("pin", "bus", "bundle"):
            for pin_name in child.arguments:
                direction = child.attributes.get("direction", "")
                pin = Pin(pin_name, direction)
                pin.clock = child.attributes.get("clock", "") == "true"
                if child.kind == "bus":
                    pin.bits = _bus_bits(pin_name, types.get(child.attributes.get("bus_type")))
                text = child.attributes.get("function")
                if text is not None:
                    pin.function_text = text
                    pin.function = parse_function(text)
                state_text = child.attributes.get("state_function")
                if state_text is not None:
                    pin.state_function = parse_function(state_text)
                for access in child.children:
                    if access.kind in ("memory_read", "memory_write"):
                        setattr(pin, access.kind, dict(access.attributes))
                pins[pin_name] = pin
        elif child.kind == "memory":
            has_memory = True
            memory = dict(child.attributes)
        elif child.kind == "ff":
            if len(child.arguments) != 2:
                raise LibertyError(f"{name}: ff group without two state names")
            next_text = child.attributes.get("next_state")
            clock_text = child.attributes.get("clocked_on")
            if next_text is None or clock_text is None:
                raise LibertyError(f"{name}: ff group without next_state or clocked_on")
            flops.append(FlipFlop(child.arguments[0], child.arguments[1],
                                  parse_function(next_text), parse_function(clock_text),
                                  parse_function(child.attributes["clear"]) if "clear" in child.attributes else None,
                                  parse_function(child.attributes["preset"]) if "preset" in child.attributes else None))
        elif child.kind in ("ff_bank", "latch_bank"):
            raise LibertyError(f"{name}: {child.kind} groups are not supported")
        elif child.kind == "latch":
            latches.append(child)
        elif child.kind == "statetable":
            if len(child.arguments) != 2:
                raise LibertyError(f"{name}: statetable without input and internal lists")
            rows = []
            for row in child.attributes.get("table", "").split(","):
                if not row.strip():
                    continue
                fields = [part.split() for part in row.split(":")]
                if len(fields) != 3:
                    raise LibertyError(f"{name}: unreadable statetable row '{row.strip()}'")
                rows.append(tuple(fields))
            statetable = StateTable(child.arguments[0].split(), child.arguments[1].split(), rows)

    cell = Cell(name, pins, flops=flops, statetable=statetable, memory=memory, source=source)
    signal = [pin for pin in pins.values() if pin.direction in ("input", "output", "inout")]
    outputs = [pin for pin in signal if pin.direction != "input"]
    if has_memory or (outputs and all(pin.function is None and pin.state_function is None for pin in outputs)
                      and not flops and not statetable and not latches):
        cell.kind = "macro"
    elif not signal:
        cell.kind = "physical"
    elif statetable is not None:
        cell.kind = "clock_gate"
        cell.latch_function = _latch_function(cell)
    elif flops:
        cell.kind = "flop"
    elif latches:
        cell.kind = "latch"
    elif outputs and all(pin.function is not None and pin.function[0] == "const" for pin in outputs):
        cell.kind = "tie"
    return cell


def _latch_function(cell):
    """Value the clock gate's latch holds while CLK is low, from the statetable."""
    table = cell.statetable
    if len(table.internals) != 1:
        raise LibertyError(f"{cell.name}: statetable with {len(table.internals)} internal nodes")
    clock_pins = [pin.name for pin in cell.pins.values()
                  if pin.direction == "input" and is_gate_clock(cell, pin.name)]
    if len(clock_pins) != 1:
        raise LibertyError(f"{cell.name}: no single clock input found for the statetable")
    clock = clock_pins[0]
    others = [name for name in table.inputs if name != clock]
    values = {}
    for inputs, _current, next_values in table.rows:
        if len(inputs) != len(table.inputs) or len(next_values) != 1:
            raise LibertyError(f"{cell.name}: statetable row of the wrong width")
        settings = dict(zip(table.inputs, inputs))
        if settings[clock] not in ("L", "-"):
            continue
        value = next_values[0]
        for assignment in _expand(others, settings):
            if value not in ("L", "H"):
                raise LibertyError(f"{cell.name}: latch value '{value}' with the clock low")
            bit = 1 if value == "H" else 0
            if values.setdefault(assignment, bit) != bit:
                raise LibertyError(f"{cell.name}: statetable rows disagree")
    if len(values) != 1 << len(others):
        raise LibertyError(f"{cell.name}: statetable leaves latch values undefined with the clock low")
    return minimal_sum(others, [assignment for assignment, bit in values.items() if bit])


def minimal_sum(names, minterms):
    """Smallest sum of prime implicants covering the minterms (few inputs only)."""
    count = len(names)
    ones = set(minterms)
    if not ones:
        return ("const", 0)
    if len(ones) == 1 << count:
        return ("const", 1)

    def covered(cube):
        return [row for row in _expand(names, dict(zip(names, cube)))]

    cubes = [cube for cube in _expand_levels(count) if all(row in ones for row in covered(cube))]
    primes = [cube for cube in cubes
              if not any(other != cube and all(a == b or a == "-" for a, b in zip(other, cube)) for other in cubes)]
    best = None
    for size in range(1, len(primes) + 1):
        for choice in itertools.combinations(primes, size):
            if set(row for cube in choice for row in covered(cube)) == ones:
                best = choice
                break
        if best:
            break
    terms = []
    for cube in best:
        literals = [("var", name) if level == "H" else ("not", ("var", name))
                    for name, level in zip(names, cube) if level != "-"]
        terms.append(literals[0] if len(literals) == 1 else ("and", literals))
    return terms[0] if len(terms) == 1 else ("or", terms)


def _expand_levels(count):
    cubes = [()]
    for _ in range(count):
        cubes = [cube + (level,) for cube in cubes for level in ("L", "H", "-")]
    return cubes


def is_gate_clock(cell, name):
    for pin in cell.pins.values():
        if pin.state_function is not None and name in variables(pin.state_function):
            if pin.direction == "output" and cell.statetable and name not in cell.statetable.internals:
                return True
    return False


def _expand(names, settings):
    assignments = [()]
    for name in names:
        level = settings[name]
        if level == "L":
            choices = (0,)
        elif level == "H":
            choices = (1,)
        elif level == "-":
            choices = (0, 1)
        else:
            raise LibertyError(f"statetable input level '{level}'")
        assignments = [prefix + (choice,) for prefix in assignments for choice in choices]
    return assignments


# ------------------------------------------------------------------------------
# Library set
# ------------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.cells = {}
        self.paths = list(paths)
        for path in self.paths:
            for library in read_groups(path):
                if library.kind != "library":
                    raise LibertyError(f"{path}: top group is '{library.kind}', not library")
                types = {group.arguments[0]: group for group in library.children if group.kind == "type"}
                for group in library.children:
                    if group.kind == "cell":
                        cell = _cell_from_group(group, types, path)
                        self.cells.setdefault(cell.name, cell)

    def cell(self, name):
        if name not in self.cells:
            raise LibertyError(f"unknown cell {name}")
        return self.cells[name]


def load(paths):
    return Library(paths)

# ==============================================================================
# liberty.py  Cell kinds and pin roles from Liberty views
# ==============================================================================

import gzip
import itertools
import re

HEADER = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$", re.S)
SIMPLE = re.compile(r"^([A-Za-z_][\w.]*)\s*:\s*(.*)$", re.S)
COMPLEX = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$", re.S)
BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")

# Only these groups have their attributes read; the rest (timing, power,
# tables) are checked for balanced braces and skipped.
READ_GROUPS = {"library", "cell", "pin", "bus", "bundle", "ff", "latch", "statetable",
               "type", "memory", "test_cell"}


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


class Function:
    """A Liberty function compiled to a Python expression."""

    def __init__(self, text):
        self.text = text
        self.names = []
        self.tokens = self._tokens(text)
        self.position = 0
        code = self._or()
        if self.position != len(self.tokens):
            raise LibertyError(f"can't read function \"{text}\"")
        self.code = compile(code, "<function>", "eval")

    def _tokens(self, text):
        tokens = []
        for match in FUNCTION_TOKEN.finditer(text.strip()):
            name, constant, other = match.groups()
            if name:
                tokens.append(("name", name))
                if name not in self.names:
                    self.names.append(name)
            elif constant:
                tokens.append(("const", constant))
            elif other:
                tokens.append(("op", other))
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def _or(self):
        terms = [self._xor()]
        while self._peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def _xor(self):
        terms = [self._and()]
        while self._peek() == ("op", "^"):
            self.position += 1
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def _and(self):
        terms = [self._unary()]
        while True:
            kind, value = self._peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.position += 1
                terms.append(self._unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(self._unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def _unary(self):
        kind, value = self._peek()
        if (kind, value) == ("op", "!"):
            self.position += 1
            term = f"(1 ^ {self._unary()})"
        elif (kind, value) == ("op", "("):
            self.position += 1
            term = self._or()
            if self._peek() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in \"{self.text}\"")
            self.position += 1
        elif kind == "name":
            self.position += 1
            term = f"v[{value!r}]"
        elif kind == "const":
            self.position += 1
            term = value
        else:
            raise LibertyError(f"can't read function \"{self.text}\"")
        while self._peek() == ("op", "'"):
            self.position += 1
            term = f"(1 ^ {term})"
        return term

    def __call__(self, values):
        return eval(self.code, {}, {"v": values})



def assignments(names):
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))


# ------------------------------------------------------------------------------
# Group tree
# ------------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "name", "attributes", "children")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_statements(group, text, path):
    for piece in text.split(";"):
        piece = piece.strip()
        if not piece:
            continue
        match = SIMPLE.match(piece) or COMPLEX.match(piece)
        statements = [match] if match and "\n" not in piece else []

        # Some views end a simple attribute with the line instead of a semicolon.
        if not statements:
            for line in piece.split("\n"):
                line = line.strip()
                if line:
                    statements.append(SIMPLE.match(line) or COMPLEX.match(line))
                    if not statements[-1]:
                        raise LibertyError(f"{path}: can't read \"{line[:60]}\" in {group.kind} {group.name}")
        for statement in statements:
            group.attributes[statement.group(1)] = statement.group(2).strip()


def parse_text(text, path="<text>"):
    text = CONTINUATION.sub(" ", COMMENT.sub(" ", text))
    root = Group("file", path)
    stack = [(root, True, [])]
    last = 0
    for match in BRACE.finditer(text):
        position = match.start()
        parent, reading, pieces = stack[-1]
        if match.group() == "{":
            end = len(text[last:position].rstrip()) + last
            start = max(text.rfind(";", last, end), text.rfind("\n", last, end), last - 1) + 1
            header = text[start:position].strip()
            found = HEADER.match(header)
            if not found:
                raise LibertyError(f"{path}: can't read group header \"{header[:60]}\"")
            kind = found.group(1)
            child = Group(kind, unquote(found.group(2)))
            if reading:
                pieces.append(text[last:start])
                parent.children.append(child)
            stack.append((child, reading and kind in READ_GROUPS, []))
        else:
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced closing brace")
            group, group_reading, group_pieces = stack.pop()
            if group_reading:
                group_pieces.append(text[last:position])
                read_statements(group, "".join(group_pieces), path)
        last = position + 1
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    if text[last:].strip():
        raise LibertyError(f"{path}: text after the last group")
    return root


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

class Pin:
    __slots__ = ("name", "direction", "function", "clock", "gate_role")

    def __init__(self, name, direction, function=None, clock=False, gate_role=None):
        self.name = name
        self.direction = direction
        self.function = function
        self.clock = clock
        self.gate_role = gate_role


class Cell:
    """One library cell, reduced to what the test rules need.

    kind: empty, tie, buffer, inverter, logic, flop, clock_gate, latch,
    macro (memory or other black box) or sequential (any other state)."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.kind = None
        self.tie_value = None
        self.memory = False
        self.clock_pin = None
        self.falling = False
        self.scan_enable = None
        self.scan_in = None
        self.shift_inversion = None
        self.asynchronous = []
        self.output_inversion = {}
        self.gate_pins = {}
        self.gate_inverts = None
        self.gate_test_opens = None
        self.problem = None

    @property
    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def support(self, output):
        """Input pins that an output of a combinational cell depends on."""
        function = self.pins[output].function
        return [name for name in function.names if name in self.pins]


def bus_bits(group, types):
    bus_type = unquote(group.attributes.get("bus_type", ""))
    if bus_type not in types:
        raise LibertyError(f"bus {group.name} has no known bus_type")
    first, last = types[bus_type]
    step = 1 if last >= first else -1
    return [f"{group.name}[{index}]" for index in range(first, last + step, step)]


def pin_of(group, inherited=None):
    attributes = dict(inherited or {})
    attributes.update(group.attributes)
    direction = attributes.get("direction", "").strip('"')
    function = attributes.get("function") or attributes.get("state_function")
    role = None
    for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                "clock_gate_out_pin"):
        if attributes.get(key, "false").strip('"') == "true":
            role = key.split("_")[2]
    return direction, unquote(function) if function else None, \
        attributes.get("clock", "false").strip('"') == "true", role


def build_cell(group, types):
    cell = Cell(group.name)
    for child in group.children:
        if child.kind == "pin":
            for name in [part.strip() for part in child.name.split(",")]:
                direction, function, clock, role = pin_of(child)
                cell.pins[name] = Pin(name, direction, function, clock, role)
        elif child.kind == "bus":
            bits = bus_bits(child, types)
            cell.buses[child.name] = bits
            direction, function, clock, role = pin_of(child)
            for bit in bits:
                cell.pins[bit] = Pin(bit, direction, None, clock, role)
        elif child.kind == "memory":
            cell.memory = True
    if any(pin.direction not in ("input", "output", "internal") for pin in cell.pins.values()):
        odd = [pin.name for pin in cell.pins.values() if pin.direction not in ("input", "output", "internal")]
        cell.problem = f"pins of direction other than input or output: {', '.join(odd)}"
    internal = {pin.name for pin in cell.pins.values() if pin.direction == "internal"}
    for name in internal:
        del cell.pins[name]

    flops = group.find("ff") + group.find("ff_bank")
    latches = group.find("latch") + group.find("latch_bank")
    tables = group.find("statetable")
    gating = "clock_gating_integrated_cell" in group.attributes or \
        any(pin.gate_role for pin in cell.pins.values())

    if not cell.pins:
        cell.kind = "empty"
    elif gating:
        classify_clock_gate(cell, latches, tables, internal)
    elif flops:
        classify_flop(cell, flops)
    elif latches:
        cell.kind = "latch"
    elif tables:
        cell.kind = "sequential"
    elif cell.memory or any(pin.function is None for pin in cell.outputs):
        cell.kind = "macro"
    else:
        classify_logic(cell)
    return cell


def compile_functions(cell, names=()):
    for pin in cell.outputs:
        if pin.function is not None and not isinstance(pin.function, Function):
            pin.function = Function(pin.function)
            unknown = [name for name in pin.function.names if name not in cell.pins and name not in names]
            if unknown:
                raise LibertyError(f"{cell.name}: function of {pin.name} names {', '.join(unknown)}")


def classify_logic(cell):
    compile_functions(cell)
    inputs = cell.inputs
    outputs = cell.outputs
    if not inputs and all(not pin.function.names for pin in outputs):
        values = {pin.function({}) for pin in outputs}
        if len(values) == 1:
            cell.kind = "tie"
            cell.tie_value = values.pop()
            return
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0].function
        name = inputs[0].name
        table = [function({name: bit}) for bit in (0, 1)]
        if table == [0, 1]:
            cell.kind = "buffer"
            return
        if table == [1, 0]:
            cell.kind = "inverter"
            return
    cell.kind = "logic"


def polarity(function, variable, others):
    """0 or 1 when function == variable ^ result for every value of others, else None."""
    result = None
    for values in assignments(others):
        for bit in (0, 1):
            values[variable] = bit
            value = function(values) ^ bit
            if result is None:
                result = value
            elif value != result:
                return None
    return result


def classify_flop(cell, flops):
    cell.kind = "flop"
    if len(flops) != 1 or flops[0].kind != "ff":
        cell.kind = "sequential"
        return
    flop = flops[0]
    state, complement = [part.strip() for part in flop.name.split(",")]
    compile_functions(cell, (state, complement))
    clocked = Function(unquote(flop.attributes.get("clocked_on", "")))
    next_state = Function(unquote(flop.attributes.get("next_state", "")))
    if len(clocked.names) != 1 or clocked.names[0] not in cell.pins:
        cell.kind = "sequential"
        return
    cell.clock_pin = clocked.names[0]
    cell.falling = clocked({cell.clock_pin: 0}) == 1
    for key in ("clear", "preset"):
        if key in flop.attributes:
            cell.asynchronous.append(unquote(flop.attributes[key]))

    # scan pins from next_state
    variables = next_state.names
    for enable, data in itertools.permutations(variables, 2):
        others = [name for name in variables if name not in (enable, data)]
        selected = polarity(_Fixed(next_state, {enable: 1}), data, others)
        if selected is None:
            continue
        free = all(
            next_state({**values, enable: 0, data: 0}) == next_state({**values, enable: 0, data: 1})
            for values in assignments(others))
        if free:
            cell.scan_enable = enable
            cell.scan_in = data
            cell.shift_inversion = selected
            break

    # output polarity against the stored state
    for pin in cell.outputs:
        values = [pin.function({state: bit, complement: 1 - bit}) for bit in (0, 1)]
        if values == [0, 1]:
            cell.output_inversion[pin.name] = 0
        elif values == [1, 0]:
            cell.output_inversion[pin.name] = 1


class _Fixed:
    """A function with some variables held at constants."""

    def __init__(self, function, fixed):
        self.function = function
        self.fixed = fixed

    def __call__(self, values):
        return self.function({**values, **self.fixed})


def classify_clock_gate(cell, latches, tables, internal):
    cell.kind = "clock_gate"
    for pin in cell.pins.values():
        if pin.gate_role:
            cell.gate_pins[pin.gate_role] = pin.name
    if set(cell.gate_pins) != {"clock", "enable", "test", "out"}:
        cell.problem = "clock gate without clock, enable, test and output pins"
        return
    clock, enable, test, out = (cell.gate_pins[key] for key in ("clock", "enable", "test", "out"))
    compile_functions(cell, internal)
    function = cell.pins[out].function
    if function is None:
        cell.problem = "clock gate output has no function"
        return
    state = [name for name in function.names if name != clock]
    values = [function({clock: bit, **{name: 1 for name in state}}) for bit in (0, 1)]
    cell.gate_inverts = {(0, 1): 0, (1, 0): 1}.get(tuple(values))

    # latch value with the clock low, the enable low and the test pin high
    if tables:
        cell.gate_test_opens = statetable_opens(tables[0], clock, enable, test)
    elif latches:
        data = Function(unquote(latches[0].attributes.get("data_in", "0")))
        cell.gate_test_opens = data({enable: 0, test: 1}) == 1


def statetable_opens(table, clock, enable, test):
    header = [part.strip().strip('"').split() for part in table.name.split(",")]
    if len(header) != 2:
        return False
    inputs = header[0]
    rows = unquote(table.attributes.get("table", "")).split(",")
    wanted = {clock: "L", enable: "L", test: "H"}
    for row in rows:
        fields = row.split(":")
        if len(fields) != 3:
            continue
        levels = fields[0].split()
        if len(levels) != len(inputs):
            continue
        if all(level in (wanted.get(name, level), "-") for name, level in zip(inputs, levels)):
            return fields[2].strip() == "H"
    return False


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise LibertyError(f"can't read {path}: {error}")


def cells_of(text, path="<text>", cells=None):
    cells = {} if cells is None else cells
    root = parse_text(text, path)
    libraries = root.find("library")
    if len(libraries) != 1 or len(root.children) != 1:
        raise LibertyError(f"{path}: not one library group")
    library = libraries[0]
    types = {}
    for group in library.find("type"):
        try:
            types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise LibertyError(f"{path}: type {group.name} without bit_from and bit_to")
    for group in library.find("cell"):
        if group.name not in cells:
            try:
                cells[group.name] = build_cell(group, types)
            except LibertyError as error:
                raise LibertyError(f"{path}: cell {group.name}: {error}")
    return cells


def read_libraries(paths):
    cells = {}
    for path in paths:
        cells_of(read_text(path), path, cells)
    return cells

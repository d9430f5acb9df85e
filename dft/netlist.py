# ==============================================================================
# netlist.py  Flat gate-level Verilog reader
# ==============================================================================

import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.S | re.X)

CONST0 = "1'b0"
CONST1 = "1'b1"


@dataclass
class Port:
    name: str
    direction: str
    bits: list


@dataclass
class Instance:
    name: str
    cell: str
    connections: dict = field(default_factory=dict)
    line: int = 0


@dataclass
class Netlist:
    module: str
    ports: list
    instances: list
    assigns: list
    buses: dict

    def port_bits(self, direction=None):
        return [(bit, port.direction) for port in self.ports for bit in port.bits
                if direction is None or port.direction == direction]


def _tokenize(text):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = _TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unreadable text '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "skip":
            tokens.append((kind, value, line))
        line += text.count("\n", position, match.end())
        position = match.end()
    return tokens


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [CONST1 if value >> index & 1 else CONST0 for index in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"constant {text} holds x or z")
    value = int(digits, base)
    return [CONST1 if value >> index & 1 else CONST0 for index in reversed(range(width))]


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.buses = {}

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise NetlistError(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        return token

    def identifier(self):
        kind, value, line = self.next()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value, line = self.next()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {line}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # Expressions, as bit lists, most significant bit first

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.next()
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            self.next()
            return _constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.next()
            high = self.number()
            if self.peek()[1] == ":":
                self.next()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def module(self):
        self.expect("module")
        module_name = self.identifier()
        header = []
        directions = {}
        ranges = {}
        if self.peek()[1] == "(":
            self.next()
            current = None
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    direction = self.next()[1]
                    if self.peek()[1] == "wire":
                        self.next()
                    current = (direction, self.range())
                elif self.peek()[1] == ",":
                    self.next()
                else:
                    name = self.identifier()
                    header.append(name)
                    if current:
                        directions[name], ranges[name] = current
            self.next()
        self.expect(";")

        instances = []
        assigns = []
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.next()
                break
            if kind == "end":
                raise NetlistError("missing endmodule")
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.next()
                if self.peek()[1] == "wire":
                    self.next()
                bus_range = self.range()
                while True:
                    name = self.identifier()
                    if value in ("input", "output", "inout"):
                        directions[name] = value
                        ranges[name] = bus_range
                    if bus_range:
                        self.buses[name] = bus_range
                    if self.peek()[1] == ",":
                        self.next()
                        continue
                    self.expect(";")
                    break
                continue
            if value == "assign":
                self.next()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                assigns.extend(zip(left, right))
                continue
            cell = self.identifier()
            if self.peek()[1] == "#":
                raise NetlistError(f"line {line}: parameters on instance of {cell}")
            name = self.identifier()
            instance = Instance(name, cell, line=line)
            self.expect("(")
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.next()
                    continue
                self.expect(".")
                pin = self.identifier()
                self.expect("(")
                if self.peek()[1] == ")":
                    bits = []
                else:
                    bits = self.expression()
                self.expect(")")
                if pin in instance.connections:
                    raise NetlistError(f"line {line}: pin {pin} of {name} connected twice")
                instance.connections[pin] = bits
            self.next()
            self.expect(";")
            instances.append(instance)

        ports = []
        for name in header:
            if name not in directions:
                raise NetlistError(f"port {name} has no direction")
            bus_range = ranges.get(name)
            if bus_range:
                self.buses[name] = bus_range
                high, low = bus_range
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [name]
            ports.append(Port(name, directions[name], bits))
        return Netlist(module_name, ports, instances, assigns, dict(self.buses))


def read(path):
    with open(path, encoding="latin-1") as handle:
        text = handle.read()
    parser = _Parser(_tokenize(text))
    modules = []
    while parser.peek()[0] != "end":
        modules.append(parser.module())
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist holds one")
    return modules[0]

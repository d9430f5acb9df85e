# ==============================================================================
# verilog.py  Flat structural Verilog reader
# ==============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class VerilogError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "raw")

    def __init__(self, name, cell, raw):
        self.name = name
        self.cell = cell
        self.pins = []
        self.raw = raw


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.escaped = set()

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 4):self.position + 4])
        raise VerilogError(f"{self.path}: {message} near \"{context}\"")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected \"{expected}\"")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            if "[" in token:
                self.escaped.add(token[1:])
            return token[1:]
        if not IDENTIFIER.match(token) or token in KEYWORDS:
            self.error(f"expected a name, not \"{token}\"")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, not \"{token}\"")
        return int(token)

    # --------------------------------------------------------------------------
    # Module structure
    # --------------------------------------------------------------------------

    def modules(self):
        modules = []
        while self.peek() is not None:
            if self.take() != "module":
                self.error("expected module")
            modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif token in ("supply0", "supply1", "reg", "always", "initial", "parameter", "localparam"):
                self.error(f"\"{token}\" is not structural netlist syntax")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            bits = (first, last)
        while True:
            name = self.name()
            if bits is not None:
                if name in module.ranges and module.ranges[name] != bits:
                    self.error(f"{name} declared with two ranges")
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def instance(self, module):
        cell_token = self.peek()
        cell = self.name()
        if self.peek() == "#":
            self.error("parameterized instances are not read")
        raw = self.peek()
        instance = Instance(self.name(), cell, raw)
        if cell_token.startswith("\\"):
            self.error("escaped cell names are not read")
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            expression = [] if self.peek() == ")" else self.expression()
            self.take(")")
            instance.pins.append((pin, expression))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # --------------------------------------------------------------------------
    # Net expressions, as lists of bit terms (most significant first)
    # --------------------------------------------------------------------------

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                if self.peek() and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take()
            self.take("}")
            return bits
        if token is not None and "'" in token:
            return self.constant(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                return [("select", name, first, last)]
            self.take("]")
            return [("bit", name, first)]
        return [("name", name)]

    def constant(self, token):
        width, _, value = token.partition("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "").lower()
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = []
            for digit in digits:
                bits.extend(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b"))
        elif base == "o":
            bits = []
            for digit in digits:
                bits.extend(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b"))
        else:
            if not digits.isdigit():
                self.error(f"can't read constant {token}")
            bits = list(format(int(digits), "b"))
        width = int(width) if width else len(bits)
        bits = (["0"] * width + bits)[-width:]
        return [("const", "x" if bit in "xz?" else bit) for bit in bits]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise VerilogError(f"can't read {path}: {error.strerror}")
    return parse_netlist(text, path)


def parse_netlist(text, path="<text>"):
    parser = Parser(text, path)
    modules = parser.modules()
    if not modules:
        raise VerilogError(f"{path}: no module")
    names = {module.name for module in modules}
    used = {instance.cell for module in modules for instance in module.instances}
    if len(modules) > 1 or used & names:
        raise VerilogError(f"{path}: hierarchical netlists are not read ({', '.join(sorted(names))})")
    module = modules[0]

    # An escaped name such as "\bus[3] " is a net of its own, which the bit
    # names used here could not tell apart from bit 3 of a bus.
    for name in parser.escaped:
        if name.split("[")[0] in module.ranges:
            raise VerilogError(f"{path}: escaped name {name} looks like a bit of bus {name.split('[')[0]}")
    return module


def expand(module, term):
    """Bit names of one term of an expression."""
    kind = term[0]
    if kind == "const":
        return [term]
    if kind == "bit":
        return [f"{term[1]}[{term[2]}]"]
    if kind == "select":
        _, name, first, last = term
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]
    name = term[1]
    if name in module.ranges:
        first, last = module.ranges[name]
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]
    return [name]


def bits_of(module, expression):
    bits = []
    for term in expression:
        bits.extend(expand(module, term))
    return bits

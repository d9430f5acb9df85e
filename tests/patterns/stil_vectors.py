#!/usr/bin/env python3
# ==============================================================================
# stil_vectors.py  STIL scan patterns expanded into tester cycles
# ==============================================================================

import argparse
import re
import sys

PERIOD_PS = 10000
STROBE_PS = 4000
RISE_PS = 5000
FALL_PS = 9000

TIME_UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}


class StilError(Exception):
    pass


# ==============================================================================
# Lexer
# ==============================================================================

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<str>"[^"\n]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.VERBOSE | re.DOTALL)

SKIP = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)*", re.DOTALL)


class Lexer:
    def __init__(self, text):
        self.text = text
        self.pos = 0
        self.counted = (0, 1)

    def line(self, pos=None):
        pos = self.pos if pos is None else pos
        start, line = self.counted
        if pos < start:
            start, line = 0, 1
        line += self.text.count("\n", start, pos)
        self.counted = (pos, line)
        return line

    def fail(self, message):
        raise StilError(f"line {self.line()}: {message}")

    def _scan(self, pos):
        while pos < len(self.text):
            match = TOKEN.match(self.text, pos)
            if match is None:
                raise StilError(f"line {self.line(pos)}: unreadable text {self.text[pos:pos + 20]!r}")
            pos = match.end()
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            if kind in ("str", "expr"):
                value = value[1:-1]
            elif kind == "ann":
                value = value[2:-2]
            return kind, value, pos
        return "end", None, pos

    def peek(self):
        kind, value, _ = self._scan(self.pos)
        return kind, value

    def next(self):
        kind, value, self.pos = self._scan(self.pos)
        return kind, value

    def expect(self, kind, value=None):
        got_kind, got_value = self.next()
        if got_kind != kind or (value is not None and got_value != value):
            wanted = value if value is not None else kind
            self.fail(f"expected {wanted!r}, found {got_value if got_value is not None else got_kind!r}")
        return got_value

    def name(self):
        kind, value = self.next()
        if kind not in ("str", "word"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def accept(self, kind, value=None):
        got_kind, got_value = self.peek()
        if got_kind == kind and (value is None or got_value == value):
            self.next()
            return True
        return False

    def annotation(self):
        """Skip an Ann {* ... *} statement."""
        if self.peek() != ("word", "Ann"):
            return False
        self.next()
        if self.next()[0] != "ann":
            self.fail("Ann without {* *}")
        return True

    def raw_statement(self):
        """Text up to the next semicolon, comments removed; the semicolon is consumed."""
        self.pos = SKIP.match(self.text, self.pos).end()
        end = self.text.find(";", self.pos)
        if end < 0:
            self.fail("statement without a semicolon")
        raw = self.text[self.pos:end]
        if "{" in raw or "}" in raw or '"' in raw:
            self.fail(f"unexpected text in data {raw.strip()[:40]!r}")
        self.pos = end + 1
        return re.sub(r"//[^\n]*|/\*.*?\*/", " ", raw, flags=re.DOTALL)

    def skip_block(self):
        self.expect("punct", "{")
        depth = 1
        while depth:
            kind, value = self.next()
            if kind == "end":
                self.fail("file ends inside a block")
            if kind == "punct" and value == "{":
                depth += 1
            elif kind == "punct" and value == "}":
                depth -= 1


# ==============================================================================
# Data strings and time expressions
# ==============================================================================

WFC_RUN = re.compile(r"^[A-Za-z0-9#%]+$")


def expand_data(raw, lexer):
    """WFC characters of one assignment, with \\r repeats expanded."""
    parts = raw.split()
    data = []
    index = 0
    while index < len(parts):
        part = parts[index]
        repeat = re.fullmatch(r"\\r(\d+)", part)
        if repeat:
            if index + 1 >= len(parts) or not WFC_RUN.match(parts[index + 1]):
                lexer.fail(f"repeat {part} without data")
            data.append(parts[index + 1] * int(repeat.group(1)))
            index += 2
            continue
        if not WFC_RUN.match(part):
            lexer.fail(f"data {part[:30]!r} not understood (only WFC characters and \\r repeats)")
        data.append(part)
        index += 1
    return "".join(data)


def time_ps(text, lexer):
    match = re.fullmatch(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*(s|ms|us|ns|ps|fs)?\s*", text)
    if match is None:
        lexer.fail(f"time expression '{text}' not understood")
    value = float(match.group(1)) * TIME_UNITS[match.group(2) or "s"]
    if abs(value - round(value)) > 1e-6:
        lexer.fail(f"time '{text}' is not a whole number of picoseconds")
    return int(round(value))


# ==============================================================================
# Parser
# ==============================================================================

class Assignment:
    def __init__(self, signals, data):
        self.signals = signals
        self.data = data


class Statement:
    def __init__(self, kind, line, **fields):
        self.kind = kind
        self.line = line
        self.__dict__.update(fields)


class Stil:
    def __init__(self):
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.group_attributes = {}
        self.chains = {}
        self.tables = {}
        self.bursts = {}
        self.execs = []
        self.procedures = {}
        self.patterns = {}


class Parser:
    def __init__(self, text):
        self.lexer = Lexer(text)
        self.stil = Stil()

    def fail(self, message):
        self.lexer.fail(message)

    # --------------------------------------------------------------------------
    # File level
    # --------------------------------------------------------------------------

    def parse(self):
        lexer = self.lexer
        lexer.expect("word", "STIL")
        version = lexer.expect("word")
        if version not in ("1.0",):
            self.fail(f"STIL version {version} not supported")
        if lexer.peek() == ("punct", "{"):
            self.fail("STIL extension blocks are not supported")
        lexer.expect("punct", ";")

        blocks = {
            "Header": self.header,
            "Signals": self.signals,
            "SignalGroups": self.signal_groups,
            "ScanStructures": self.scan_structures,
            "Timing": self.timing,
            "PatternBurst": self.pattern_burst,
            "PatternExec": self.pattern_exec,
            "Procedures": self.procedures,
            "Pattern": self.pattern,
        }
        while True:
            if lexer.annotation():
                continue
            kind, value = lexer.next()
            if kind == "end":
                break
            if kind != "word" or value not in blocks:
                self.fail(f"block {value!r} not supported")
            blocks[value]()
        return self.stil

    def header(self):
        self.lexer.skip_block()

    def unnamed_block(self, keyword):
        if self.lexer.peek()[0] in ("str", "word"):
            self.fail(f"named {keyword} blocks are not supported")
        self.lexer.expect("punct", "{")

    # --------------------------------------------------------------------------
    # Signals and groups
    # --------------------------------------------------------------------------

    def signals(self):
        lexer = self.lexer
        self.unnamed_block("Signals")
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            name = lexer.name()
            if ".." in name:
                self.fail(f"bus range {name} not supported, each bit must be its own signal")
            direction = lexer.expect("word")
            if direction not in ("In", "Out"):
                self.fail(f"signal {name}: type {direction} not supported")
            if name in self.stil.signals or name in self.stil.groups:
                self.fail(f"signal {name} defined twice")
            self.stil.signals[name] = direction
            self.stil.signal_order.append(name)
            if lexer.accept("punct", "{"):
                while not lexer.accept("punct", "}"):
                    attribute = lexer.expect("word")
                    if attribute not in ("ScanIn", "ScanOut"):
                        self.fail(f"signal {name}: attribute {attribute} not supported")
                    if lexer.peek()[0] == "word":
                        lexer.next()
                    lexer.expect("punct", ";")
            else:
                lexer.expect("punct", ";")

    def sigref(self, text):
        """Signals of a name or a quoted expression of names joined by +."""
        if "'" in text:
            self.fail(f"nested expression {text}")
        names = []
        for item in re.split(r"\+(?=(?:[^\"]*\"[^\"]*\")*[^\"]*$)", text):
            item = item.strip()
            if item.startswith('"') and item.endswith('"'):
                item = item[1:-1]
            if not item or '"' in item:
                self.fail(f"signal expression '{text}' not supported")
            names.extend(self.resolve(item))
        return names

    def resolve(self, name):
        if name in self.stil.signals:
            return [name]
        if name in self.stil.groups:
            return list(self.stil.groups[name])
        self.fail(f"no signal or group {name}")

    def signal_groups(self):
        lexer = self.lexer
        self.unnamed_block("SignalGroups")
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            name = lexer.name()
            lexer.expect("punct", "=")
            members = self.sigref(lexer.expect("expr"))
            if name in self.stil.signals or name in self.stil.groups:
                self.fail(f"group {name} defined twice")
            if len(set(members)) != len(members):
                self.fail(f"group {name} holds a signal twice")
            self.stil.groups[name] = members
            attributes = set()
            if lexer.accept("punct", "{"):
                while not lexer.accept("punct", "}"):
                    attribute = lexer.expect("word")
                    if attribute not in ("ScanIn", "ScanOut"):
                        self.fail(f"group {name}: attribute {attribute} not supported")
                    if lexer.peek()[0] == "word":
                        lexer.next()
                    lexer.expect("punct", ";")
                    attributes.add(attribute)
            else:
                lexer.expect("punct", ";")
            self.stil.group_attributes[name] = attributes

    # --------------------------------------------------------------------------
    # Scan structures
    # --------------------------------------------------------------------------

    def scan_structures(self):
        lexer = self.lexer
        self.unnamed_block("ScanStructures")
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            lexer.expect("word", "ScanChain")
            name = lexer.name()
            if name in self.stil.chains:
                self.fail(f"scan chain {name} defined twice")
            chain = {"cells": []}
            lexer.expect("punct", "{")
            while not lexer.accept("punct", "}"):
                keyword = lexer.expect("word")
                if keyword == "ScanLength":
                    chain["length"] = int(lexer.expect("word"))
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[keyword] = lexer.name()
                    if chain[keyword] not in self.stil.signals:
                        self.fail(f"scan chain {name}: {keyword} {chain[keyword]} is no signal")
                elif keyword == "ScanInversion":
                    value = lexer.expect("word")
                    if value not in ("0", "1"):
                        self.fail(f"scan chain {name}: ScanInversion {value}")
                    chain["inversion"] = int(value)
                elif keyword == "ScanCells":
                    while lexer.peek() != ("punct", ";"):
                        kind, value = lexer.next()
                        if kind == "word" and value == "!":
                            continue
                        if kind not in ("str", "word"):
                            self.fail(f"scan chain {name}: cell {value!r} not understood")
                        chain["cells"].append(value)
                    lexer.next()
                    continue
                else:
                    self.fail(f"scan chain {name}: {keyword} not supported")
                lexer.expect("punct", ";")
            for key in ("length", "ScanIn", "ScanOut"):
                if key not in chain:
                    self.fail(f"scan chain {name} has no {key}")
            if chain["cells"] and len(chain["cells"]) != chain["length"]:
                self.fail(f"scan chain {name}: {len(chain['cells'])} cells, ScanLength {chain['length']}")
            self.stil.chains[name] = chain

    # --------------------------------------------------------------------------
    # Timing
    # --------------------------------------------------------------------------

    def timing(self):
        lexer = self.lexer
        self.unnamed_block("Timing")
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            lexer.expect("word", "WaveformTable")
            name = lexer.name()
            if name in self.stil.tables:
                self.fail(f"WaveformTable {name} defined twice")
            table = {"period": None, "waveforms": {}}
            lexer.expect("punct", "{")
            while not lexer.accept("punct", "}"):
                keyword = lexer.expect("word")
                if keyword == "Period":
                    table["period"] = time_ps(lexer.expect("expr"), lexer)
                    lexer.expect("punct", ";")
                elif keyword == "Waveforms":
                    self.waveforms(table["waveforms"])
                else:
                    self.fail(f"WaveformTable {name}: {keyword} not supported")
            if table["period"] != PERIOD_PS:
                self.fail(f"WaveformTable {name}: period {table['period']} ps, the protocol's is {PERIOD_PS} ps")
            self.stil.tables[name] = table

    def waveforms(self, waveforms):
        lexer = self.lexer
        lexer.expect("punct", "{")
        while not lexer.accept("punct", "}"):
            kind, value = lexer.next()
            if kind in ("str", "word"):
                signals = self.resolve(value)
            elif kind == "expr":
                signals = self.sigref(value)
            else:
                self.fail(f"waveform signal {value!r} not understood")
            lexer.expect("punct", "{")
            while not lexer.accept("punct", "}"):
                characters = lexer.expect("word")
                if not re.fullmatch(r"[A-Za-z0-9]+", characters):
                    self.fail(f"waveform characters {characters!r} not supported")
                events = {character: [] for character in characters}
                lexer.expect("punct", "{")
                while not lexer.accept("punct", "}"):
                    time = time_ps(lexer.expect("expr"), lexer)
                    names = lexer.expect("word").split("/")
                    lexer.expect("punct", ";")
                    if len(names) == 1:
                        names = names * len(characters)
                    if len(names) != len(characters):
                        self.fail(f"{len(names)} events for waveform characters {characters}")
                    for character, event in zip(characters, names):
                        events[character].append((time, event))
                for signal in signals:
                    for character, event_list in events.items():
                        key = (signal, character)
                        if key in waveforms:
                            self.fail(f"waveform {character} of {signal} defined twice")
                        waveforms[key] = self.classify(signal, character, event_list)

    def classify(self, signal, character, events):
        """('drive', level), ('pulse',), ('strobe', level) or ('ignore',)."""
        where = f"waveform {character} of {signal}"
        times = [time for time, _ in events]
        if times != sorted(times) or len(set(times)) != len(times) or any(t < 0 or t >= PERIOD_PS for t in times):
            self.fail(f"{where}: event times {times} not ordered within the period")
        direction = self.stil.signals[signal]
        if direction == "In":
            levels = []
            for time, event in events:
                if event not in ("D", "U"):
                    self.fail(f"{where}: drive event {event} not supported")
                level = 1 if event == "U" else 0
                if not levels or levels[-1][1] != level:
                    levels.append((time, level))
            if not levels or levels[0][0] != 0:
                self.fail(f"{where}: inputs must be driven from 0 ns")
            if len(levels) == 1:
                return ("drive", levels[0][1])
            if levels == [(0, 0), (RISE_PS, 1), (FALL_PS, 0)]:
                return ("pulse",)
            self.fail(f"{where}: events {events} are neither a level nor the clock pulse")
        strobes = [(time, event) for time, event in events if event not in ("X", "x")]
        for time, event in strobes:
            if event not in ("L", "H"):
                self.fail(f"{where}: compare event {event} not supported")
        if not strobes:
            return ("ignore",)
        if len(strobes) > 1 or strobes[0][0] != STROBE_PS:
            self.fail(f"{where}: outputs are strobed once at {STROBE_PS} ps, found {strobes}")
        return ("strobe", 1 if strobes[0][1] == "H" else 0)

    # --------------------------------------------------------------------------
    # Bursts and execution
    # --------------------------------------------------------------------------

    def pattern_burst(self):
        lexer = self.lexer
        name = lexer.name()
        lexer.expect("punct", "{")
        patterns = []
        while not lexer.accept("punct", "}"):
            lexer.expect("word", "PatList")
            lexer.expect("punct", "{")
            while not lexer.accept("punct", "}"):
                patterns.append(lexer.name())
                if lexer.peek() == ("punct", "{"):
                    self.fail(f"pattern list options of {patterns[-1]} not supported")
                lexer.expect("punct", ";")
        self.stil.bursts[name] = patterns

    def pattern_exec(self):
        lexer = self.lexer
        if lexer.peek()[0] in ("str", "word"):
            lexer.next()
        lexer.expect("punct", "{")
        entry = {}
        while not lexer.accept("punct", "}"):
            keyword = lexer.expect("word")
            if keyword not in ("PatternBurst", "Timing"):
                self.fail(f"PatternExec: {keyword} not supported")
            if keyword in entry:
                self.fail(f"PatternExec: {keyword} given twice")
            entry[keyword] = lexer.name()
            lexer.expect("punct", ";")
        if "PatternBurst" not in entry:
            self.fail("PatternExec without PatternBurst")
        self.stil.execs.append(entry)

    # --------------------------------------------------------------------------
    # Procedures and patterns
    # --------------------------------------------------------------------------

    def procedures(self):
        lexer = self.lexer
        self.unnamed_block("Procedures")
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            name = lexer.name()
            if name in self.stil.procedures:
                self.fail(f"procedure {name} defined twice")
            self.stil.procedures[name] = self.statements(in_procedure=True)

    def pattern(self):
        name = self.lexer.name()
        if name in self.stil.patterns:
            self.fail(f"pattern {name} defined twice")
        self.stil.patterns[name] = self.statements(in_procedure=False)

    def statements(self, in_procedure, in_shift=False):
        lexer = self.lexer
        lexer.expect("punct", "{")
        body = []
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            kind, value = lexer.next()
            if kind in ("str", "word") and lexer.peek() == ("punct", ":"):
                lexer.next()
                kind, value = lexer.next()
            line = lexer.line()
            if kind != "word":
                self.fail(f"statement {value!r} not understood")
            if value == "W" or value == "WaveformTable":
                body.append(Statement("W", line, table=lexer.name()))
                lexer.expect("punct", ";")
            elif value in ("V", "Vector", "C", "Condition"):
                body.append(Statement(value[0], line, assignments=self.assignments()))
            elif value == "Shift" and in_procedure and not in_shift:
                body.append(Statement("Shift", line, body=self.statements(True, in_shift=True)))
            elif value == "Call" and not in_procedure:
                name = lexer.name()
                parameters = {}
                if lexer.accept("punct", "{"):
                    while not lexer.accept("punct", "}"):
                        if lexer.annotation():
                            continue
                        parameter = lexer.name()
                        lexer.expect("punct", "=")
                        if parameter in parameters:
                            self.fail(f"parameter {parameter} given twice")
                        parameters[parameter] = expand_data(lexer.raw_statement(), lexer)
                else:
                    lexer.expect("punct", ";")
                body.append(Statement("Call", line, procedure=name, parameters=parameters))
            else:
                self.fail(f"statement {value} not supported here")
        return body

    def assignments(self):
        lexer = self.lexer
        lexer.expect("punct", "{")
        result = []
        while not lexer.accept("punct", "}"):
            if lexer.annotation():
                continue
            kind, value = lexer.next()
            if kind in ("str", "word"):
                signals = self.resolve(value)
            elif kind == "expr":
                signals = self.sigref(value)
            else:
                self.fail(f"assignment to {value!r} not understood")
            lexer.expect("punct", "=")
            data = expand_data(lexer.raw_statement(), lexer)
            if len(data) != len(signals):
                self.fail(f"{value} has {len(signals)} signals, its data {len(data)} characters")
            result.append(Assignment(signals, data))
        return result


# ==============================================================================
# Expansion into cycles
# ==============================================================================

class Expander:
    def __init__(self, stil, writer, flip):
        self.stil = stil
        self.writer = writer
        self.flip = flip
        self.cycle = 0
        self.compared = 0
        self.flipped = None
        self.captures = 0
        self.calls = 0
        self.check_design()

    def fail(self, line, message):
        raise StilError(f"line {line}: {message}" if line else message)

    def check_design(self):
        stil = self.stil
        self.inputs = [name for name in stil.signal_order if stil.signals[name] == "In"]
        self.outputs = [name for name in stil.signal_order if stil.signals[name] == "Out"]
        if len(stil.tables) != 1:
            self.fail(None, f"{len(stil.tables)} WaveformTables, the protocol has one")
        self.table_name, table = next(iter(stil.tables.items()))
        self.waveforms = table["waveforms"]

        clocks = sorted({signal for (signal, _), shape in self.waveforms.items() if shape == ("pulse",)})
        if len(clocks) != 1:
            self.fail(None, f"clock pulses defined on {clocks or 'no signal'}, the protocol has one clock")
        self.clock = clocks[0]
        self.data_inputs = [name for name in self.inputs if name != self.clock]
        self.input_index = {name: index for index, name in enumerate(self.data_inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}

        # Scan groups and chains
        scan_in = [g for g, a in stil.group_attributes.items() if "ScanIn" in a]
        scan_out = [g for g, a in stil.group_attributes.items() if "ScanOut" in a]
        if len(scan_in) != 1 or len(scan_out) != 1:
            self.fail(None, "exactly one ScanIn group and one ScanOut group are expected")
        self.shift_inputs = stil.groups[scan_in[0]]
        self.shift_outputs = stil.groups[scan_out[0]]
        if len(self.shift_inputs) != len(self.shift_outputs):
            self.fail(None, "ScanIn and ScanOut groups differ in width")
        if not stil.chains:
            self.fail(None, "no ScanStructures")
        self.chain_of = {}
        for name, chain in stil.chains.items():
            for key in ("ScanIn", "ScanOut"):
                signal = chain[key]
                if signal in self.chain_of:
                    self.fail(None, f"signal {signal} serves two chains")
                self.chain_of[signal] = name
            if chain["ScanIn"] not in self.shift_inputs or chain["ScanOut"] not in self.shift_outputs:
                self.fail(None, f"chain {name}: its ports are not in the scan groups")
            if chain.get("ScanMasterClock", self.clock) != self.clock:
                self.fail(None, f"chain {name}: scan clock {chain['ScanMasterClock']} is not {self.clock}")
        if len(stil.chains) != len(self.shift_inputs):
            self.fail(None, f"{len(stil.chains)} chains for {len(self.shift_inputs)} scan inputs")
        self.longest = max(chain["length"] for chain in stil.chains.values())
        self.shift_in_position = {name: k for k, name in enumerate(self.shift_inputs)}
        self.shift_out_position = {name: k for k, name in enumerate(self.shift_outputs)}

        # Burst order
        if len(stil.execs) != 1:
            self.fail(None, f"{len(stil.execs)} PatternExec blocks, one is expected")
        entry = stil.execs[0]
        if entry.get("Timing") not in (None, ""):
            self.fail(None, "named Timing blocks are not supported")
        burst = entry["PatternBurst"]
        if burst not in stil.bursts:
            self.fail(None, f"no PatternBurst {burst}")
        self.burst = stil.bursts[burst]
        for name in self.burst:
            if name not in stil.patterns:
                self.fail(None, f"no Pattern {name}")
        unused = set(stil.patterns) - set(self.burst)
        if unused:
            self.fail(None, f"patterns {sorted(unused)} are in no burst")

    # --------------------------------------------------------------------------
    # State and cycles
    # --------------------------------------------------------------------------

    def run(self):
        self.input_bits = [0] * len(self.data_inputs)
        self.expected = {}
        for name in self.burst:
            self.reset_state()
            self.table = None
            for statement in self.stil.patterns[name]:
                self.pattern_statement(statement)
        self.writer.end(self.cycle, self.compared)

    def reset_state(self):
        self.state = {}
        self.touched = set()
        self.full = True

    def assign(self, signal, character):
        self.state[signal] = character
        self.touched.add(signal)

    def pattern_statement(self, statement):
        if statement.kind == "W":
            self.set_table(statement)
        elif statement.kind in ("C", "V"):
            for assignment in statement.assignments:
                if "#" in assignment.data or "%" in assignment.data:
                    self.fail(statement.line, "parameter data outside a procedure")
                for signal, character in zip(assignment.signals, assignment.data):
                    self.assign(signal, character)
            if statement.kind == "V":
                self.emit(statement.line)
        elif statement.kind == "Call":
            self.call(statement)
            # A procedure leaves no signal state behind in the pattern
            self.reset_state()
        else:
            self.fail(statement.line, f"{statement.kind} not supported in a pattern")

    def set_table(self, statement):
        if statement.table != self.table_name:
            self.fail(statement.line, f"no WaveformTable {statement.table}")
        self.table = statement.table

    def call(self, statement):
        name = statement.procedure
        if name not in self.stil.procedures:
            self.fail(statement.line, f"no procedure {name}")
        body = self.stil.procedures[name]
        if not any(s.kind == "Shift" for s in body):
            self.captures += 1
        self.calls += 1
        self.writer.context(self.captures, self.calls, name)

        sources = {}
        for parameter, data in statement.parameters.items():
            if parameter in self.stil.signals:
                members = [parameter]
            elif parameter in self.stil.groups:
                members = self.stil.groups[parameter]
            else:
                self.fail(statement.line, f"parameter {parameter} is no signal or group")
            sources[parameter] = {"data": data, "used": 0, "members": members}
        source_of = {}
        for parameter, source in sources.items():
            for signal in source["members"]:
                if signal in source_of:
                    self.fail(statement.line, f"signal {signal} gets data from {source_of[signal]} and {parameter}")
                source_of[signal] = parameter

        outer_table = self.table
        self.reset_state()
        self.table = None
        for procedure_statement in body:
            self.procedure_statement(procedure_statement, sources, source_of, statement.line)
        for parameter, source in sources.items():
            left = len(source["data"]) - source["used"]
            if left:
                self.fail(statement.line, f"call of {name}: {left} characters of {parameter} are left over")
        self.table = outer_table

    def substitute(self, assignment, sources, source_of, line):
        state = self.state
        touched = self.touched
        for signal, character in zip(assignment.signals, assignment.data):
            if character == "#":
                parameter = source_of.get(signal)
                if parameter is None:
                    self.fail(line, f"no parameter data for {signal}")
                source = sources[parameter]
                used = source["used"]
                if used >= len(source["data"]):
                    self.fail(line, f"parameter {parameter} runs out of data")
                character = source["data"][used]
                source["used"] = used + 1
            elif character == "%":
                self.fail(line, "% substitution not supported")
            state[signal] = character
            touched.add(signal)

    def procedure_statement(self, statement, sources, source_of, call_line):
        if statement.kind == "W":
            self.set_table(statement)
        elif statement.kind in ("C", "V"):
            for assignment in statement.assignments:
                self.substitute(assignment, sources, source_of, call_line)
            if statement.kind == "V":
                self.emit(call_line)
        elif statement.kind == "Shift":
            self.shift(statement, sources, source_of, call_line)
        else:
            self.fail(statement.line, f"{statement.kind} not supported in a procedure")

    def shift(self, statement, sources, source_of, line):
        # Characters that each parameter gives to one pass of the loop
        per_pass = {}
        for inner in statement.body:
            if inner.kind not in ("V", "C", "W"):
                self.fail(inner.line, f"{inner.kind} not supported in Shift")
            for assignment in getattr(inner, "assignments", []):
                for signal, character in zip(assignment.signals, assignment.data):
                    if character == "#":
                        parameter = source_of.get(signal)
                        if parameter is None:
                            self.fail(line, f"no parameter data for {signal}")
                        per_pass[parameter] = per_pass.get(parameter, 0) + 1
        if not per_pass:
            self.fail(statement.line, "Shift consumes no parameter data")

        # Every chain's strings run the whole loop. A chain shorter than the
        # loop leads its scan-in string with 0 and ends its scan-out string
        # with X, so that its last cell is loaded on the last cycle.
        passes = self.longest
        for parameter, count in per_pass.items():
            source = sources[parameter]
            left = len(source["data"]) - source["used"]
            if left != passes * count:
                self.fail(line, f"{parameter} has {left} characters for the {passes} cycles of the loop")
            members = source["members"]
            if len(members) != 1 or members[0] not in self.chain_of:
                continue
            pad = passes - self.stil.chains[self.chain_of[members[0]]]["length"]
            data = source["data"][source["used"]:]
            if self.stil.signals[members[0]] == "In" and data[:pad] != "0" * pad:
                self.fail(line, f"{parameter} does not lead with {pad} pad characters 0")
            if self.stil.signals[members[0]] == "Out" and pad and data[-pad:] != "X" * pad:
                self.fail(line, f"{parameter} does not end with {pad} pad characters X")

        for _ in range(passes):
            for inner in statement.body:
                self.procedure_statement(inner, sources, source_of, line)

    def input_level(self, name, line):
        character = self.state.get(name)
        if character is None:
            self.fail(line, f"input {name} has no value in cycle {self.cycle}")
        shape = self.waveforms.get((name, character))
        if shape is None or shape[0] != "drive":
            self.fail(line, f"input {name}: waveform {character} is not a level in {self.table}")
        return shape[1]

    def output_compare(self, name, line):
        character = self.state.get(name)
        if character is None:
            return None
        shape = self.waveforms.get((name, character))
        if shape is None or shape[0] not in ("strobe", "ignore"):
            self.fail(line, f"output {name}: waveform {character} not defined in {self.table}")
        return shape[1] if shape[0] == "strobe" else None

    def update_output(self, name, line):
        level = self.output_compare(name, line)
        if level is None:
            self.expected.pop(name, None)
        else:
            self.expected[name] = level

    def emit(self, line):
        if self.table is None:
            self.fail(line, "vector before any W statement")

        # Only the signals assigned since the last cycle are looked up again
        if self.full:
            self.input_bits = [self.input_level(name, line) for name in self.data_inputs]
            self.expected = {}
            for name in self.outputs:
                self.update_output(name, line)
            other_inputs_changed = True
            self.full = False
        else:
            other_inputs_changed = False
            for name in self.touched:
                index = self.input_index.get(name)
                if index is not None:
                    level = self.input_level(name, line)
                    if level != self.input_bits[index]:
                        self.input_bits[index] = level
                        if name not in self.shift_in_position:
                            other_inputs_changed = True
                elif name in self.output_index:
                    self.update_output(name, line)
        self.touched.clear()

        character = self.state.get(self.clock)
        shape = self.waveforms.get((self.clock, character)) if character is not None else None
        if shape == ("pulse",):
            pulse = 1
        elif shape == ("drive", 0):
            pulse = 0
        else:
            self.fail(line, f"clock {self.clock} waveform {character} is neither off nor a pulse")

        # Bit flip for the bad-input run
        expected = self.expected
        count = len(expected)
        if self.flip is not None and self.compared < self.flip <= self.compared + count:
            expected = dict(expected)
            name = [n for n in self.outputs if n in expected][self.flip - self.compared - 1]
            expected[name] ^= 1
            self.flipped = (self.cycle, self.captures, self.calls, name, expected[name])
            other_inputs_changed = True
        self.compared += count

        self.writer.cycle(pulse, self.input_bits, expected, other_inputs_changed)
        self.cycle += 1


# ==============================================================================
# Vector file
# ==============================================================================

# One record per cycle. F gives every input, expected output and compare
# mask, S only the scan ports: the other inputs hold and the other outputs
# are not compared. P names the procedure call of the cycles that follow,
# and E closes the file with the cycle and compare counts.
class VectorWriter:
    def __init__(self, handle, inputs, outputs, shift_inputs, shift_outputs, clock, source):
        self.handle = handle
        self.inputs = inputs
        self.outputs = outputs
        self.output_index = {name: index for index, name in enumerate(outputs)}
        self.shift_input_index = [inputs.index(name) for name in shift_inputs]
        self.shift_outputs = shift_outputs
        self.shift_output_set = set(shift_outputs)
        self.buffer = []
        if handle is None:
            return
        self.write(f"# Vectors of {source}, written by tests/patterns/stil_vectors.py")
        self.write(f"clock {clock}")
        self.write(f"inputs {len(inputs)} " + " ".join(inputs))
        self.write(f"outputs {len(outputs)} " + " ".join(outputs))
        self.write(f"shift_inputs {len(shift_inputs)} " + " ".join(shift_inputs))
        self.write(f"shift_outputs {len(shift_outputs)} " + " ".join(shift_outputs))

    def write(self, text):
        self.buffer.append(text)
        if len(self.buffer) >= 4096:
            self.flush()

    def flush(self):
        if self.handle is not None and self.buffer:
            self.handle.write("\n".join(self.buffer) + "\n")
        self.buffer = []

    def context(self, pattern, call, procedure):
        if self.handle is not None:
            self.write(f"P {pattern} {call} {procedure}")

    def cycle(self, pulse, inputs, expected, full):
        if self.handle is None:
            return
        if not full and all(name in self.shift_output_set for name in expected):
            value = mask = data = 0
            for k, index in enumerate(self.shift_input_index):
                data |= inputs[index] << k
            for k, name in enumerate(self.shift_outputs):
                if name in expected:
                    mask |= 1 << k
                    value |= expected[name] << k
            self.write(f"S {pulse} {data:x} {value:x} {mask:x}")
            return
        data = value = mask = 0
        for index, bit in enumerate(inputs):
            data |= bit << index
        for name, bit in expected.items():
            index = self.output_index[name]
            mask |= 1 << index
            value |= bit << index
        self.write(f"F {pulse} {data:x} {value:x} {mask:x}")

    def end(self, cycles, compared):
        if self.handle is not None:
            self.write(f"E {cycles} {compared}")
            self.flush()


# ==============================================================================
# Main
# ==============================================================================

def expand(stil, handle, flip, source):
    expander = Expander(stil, None, flip)
    expander.writer = VectorWriter(handle, expander.data_inputs, expander.outputs, expander.shift_inputs,
                                   expander.shift_outputs, expander.clock, source)
    expander.run()
    return expander


def main():
    parser = argparse.ArgumentParser(description="Expand STIL scan patterns into tester cycles.")
    parser.add_argument("stil")
    parser.add_argument("vectors")
    parser.add_argument("--flip", type=int, help="invert the expected value of the N-th compared bit (-1: the last)")
    arguments = parser.parse_args()

    try:
        with open(arguments.stil) as handle:
            text = handle.read()
        stil = Parser(text).parse()

        flip = arguments.flip
        if flip is not None:
            if flip == 0:
                raise StilError("--flip counts from 1, or from -1 at the end")
            if flip < 0:
                total = expand(stil, None, None, arguments.stil).compared
                flip = total + 1 + flip
                if flip < 1:
                    raise StilError(f"--flip {arguments.flip}: only {total} bits are compared")

        with open(arguments.vectors, "w") as handle:
            expander = expand(stil, handle, flip, arguments.stil)
    except (StilError, OSError) as error:
        print(f"stil_vectors: ERROR, {arguments.stil}: {error}", file=sys.stderr)
        return 1

    if flip is not None and expander.flipped is None:
        print(f"stil_vectors: ERROR, --flip {arguments.flip}: only {expander.compared} bits are compared",
              file=sys.stderr)
        return 1

    chains = sorted(chain["length"] for chain in stil.chains.values())
    print(f"stil_vectors: {arguments.stil}: {len(expander.data_inputs) + 1} inputs, {len(expander.outputs)} outputs, "
          f"{len(stil.chains)} chains of {chains[0]} to {chains[-1]} cells")
    print(f"stil_vectors: {expander.calls} procedure calls, {expander.captures} captures, "
          f"{expander.cycle} cycles, {expander.compared} compared bits")
    if expander.flipped is not None:
        cycle, pattern, call, name, value = expander.flipped
        print(f"FLIP bit {flip} cycle {cycle} pattern {pattern} call {call} port {name} expected {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ==============================================================================
# checks.py  Scan, clock, loop and source rules of a netlist
# ==============================================================================

import re
from collections import Counter

from .liberty import Cell, Function, Pin
from .verilog import bits_of

PORT = -1


class DesignError(Exception):
    pass


def assign_cell():
    cell = Cell("assign")
    cell.pins = {"A": Pin("A", "input"), "Y": Pin("Y", "output", Function("A"))}
    cell.kind = "buffer"
    return cell


def constant_cell(value):
    cell = Cell(f"constant {value}")
    cell.pins = {"Y": Pin("Y", "output")}
    cell.kind = "tie" if value in "01" else "constant_x"
    cell.tie_value = int(value) if value in "01" else None
    return cell


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.net_ids = {}
        self.net_names = []
        self.drivers = []
        self.readers = []
        self.names = []
        self.cells = []
        self.connections = []
        self.unconnected = []
        self.inputs = {}
        self.outputs = {}

        for port in module.ports:
            direction = module.directions.get(port)
            if direction not in ("input", "output"):
                raise DesignError(f"port {port} is {direction or 'undeclared'}")
            for bit in bits_of(module, [("name", port)]):
                net = self.net(bit)
                if direction == "input":
                    self.inputs[bit] = net
                    self.drivers[net].append((PORT, bit))
                else:
                    self.outputs[bit] = net
                    self.readers[net].append((PORT, bit))

        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise DesignError(f"cell {instance.cell} of {instance.name} is in no Liberty view")
            connections = {}
            for pin, expression in instance.pins:
                bits = bits_of(module, expression)
                if pin in cell.buses:
                    names = cell.buses[pin]
                elif pin in cell.pins:
                    names = [pin]
                else:
                    raise DesignError(f"{instance.name}: {cell.name} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise DesignError(f"{instance.name}: pin {pin} takes {len(names)} bits, not {len(bits)}")
                for name, bit in zip(names, bits):
                    connections[name] = self.constant(bit[1]) if isinstance(bit, tuple) else self.net(bit)
            self.add(instance.name, cell, connections)

        buffer = assign_cell()
        for number, (left, right) in enumerate(module.assigns):
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits) or any(isinstance(bit, tuple) for bit in left_bits):
                raise DesignError(f"assign {number + 1} has unequal or constant sides")
            for target, source in zip(left_bits, right_bits):
                source_net = self.constant(source[1]) if isinstance(source, tuple) else self.net(source)
                self.add(f"assign {target}", buffer, {"A": source_net, "Y": self.net(target)})

    def net(self, name):
        net = self.net_ids.get(name)
        if net is None:
            net = self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
            self.drivers.append([])
            self.readers.append([])
        return net

    def constant(self, value):
        name = f"1'b{value}"
        if name not in self.net_ids:
            self.add(f"constant {value}", constant_cell(value), {"Y": self.net(name)})
        return self.net_ids[name]

    def add(self, name, cell, connections):
        index = len(self.names)
        self.names.append(name)
        self.cells.append(cell)
        self.connections.append(connections)
        for pin in cell.pins.values():
            net = connections.get(pin.name)
            if net is None:
                if pin.direction == "input":
                    self.unconnected.append((index, pin.name))
            elif pin.direction == "output":
                self.drivers[net].append((index, pin.name))
            else:
                self.readers[net].append((index, pin.name))

    def describe(self, endpoint):
        index, pin = endpoint
        if index == PORT:
            return f"port {pin}"
        return f"{self.names[index]}/{pin} ({self.cells[index].name})"

    def single_driver(self, net):
        drivers = self.drivers[net]
        return drivers[0] if len(drivers) == 1 else None

    def input_net(self, index):
        cell = self.cells[index]
        return self.connections[index].get(cell.inputs[0].name)

    def output_net(self, index):
        cell = self.cells[index]
        return self.connections[index].get(cell.outputs[0].name)


# ------------------------------------------------------------------------------
# Rule results
# ------------------------------------------------------------------------------

class Rule:
    def __init__(self, key, title):
        self.key = key
        self.title = title
        self.summary = ""
        self.offenders = []
        self.details = []

    @property
    def passed(self):
        return not self.offenders


def port_bits(design, name, ports):
    pattern = re.compile(rf"^{re.escape(name)}(?:\[(\d+)\])?$")
    bits = {}
    for bit in ports:
        match = pattern.match(bit)
        if match:
            bits[int(match.group(1) or 0)] = bit
    return bits


# ------------------------------------------------------------------------------
# R1 scan chains
# ------------------------------------------------------------------------------

def forward(design, net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    scan_inputs = []
    ports = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.readers[net]:
            if index == PORT:
                ports.append((pin, parity))
                continue
            cell = design.cells[index]
            if cell.kind in ("buffer", "inverter"):
                output = design.output_net(index)
                if output is not None:
                    stack.append((output, parity ^ (cell.kind == "inverter")))
            elif cell.kind == "flop" and pin == cell.scan_in:
                scan_inputs.append((index, parity))
    return scan_inputs, ports


def check_chains(design, scan_in, scan_out, spares):
    rule = Rule("R1", "scan chains")
    inputs = port_bits(design, scan_in, design.inputs)
    outputs = port_bits(design, scan_out, design.outputs)
    flops = [index for index, cell in enumerate(design.cells) if cell.kind == "flop"]
    spare = {index for index in flops if spares.search(design.names[index])}
    if not inputs:
        rule.offenders.append(f"no input port {scan_in}")
    if sorted(inputs) != sorted(outputs):
        rule.offenders.append(f"{scan_in} has bits {sorted(inputs)} but {scan_out} has {sorted(outputs)}")

    chained = {}
    chains = []
    for number in sorted(inputs):
        cells = []
        inversion = 0
        net = design.inputs[inputs[number]]
        problem = None
        end = None
        while problem is None and end is None:
            hits, ports = forward(design, net)
            scan_ports = [(name, parity) for name, parity in ports if name in outputs.values()]
            if len(hits) > 1:
                names = ", ".join(design.names[index] for index, _ in hits[:3])
                problem = f"fans out to {len(hits)} scan inputs ({names})"
            elif hits and scan_ports:
                problem = f"reaches both {design.names[hits[0][0]]} and {scan_ports[0][0]}"
            elif hits:
                index, parity = hits[0]
                if index in chained:
                    problem = f"reaches {design.names[index]}, already on chain {chained[index]}"
                    break
                cell = design.cells[index]
                chained[index] = number
                cells.append(index)
                inversion ^= parity ^ cell.shift_inversion
                outputs_known = [pin for pin in cell.output_inversion
                                 if design.connections[index].get(pin) is not None]
                if len(outputs_known) != 1:
                    problem = f"{design.names[index]} has {len(outputs_known)} connected outputs"
                    break
                inversion ^= cell.output_inversion[outputs_known[0]]
                net = design.connections[index][outputs_known[0]]
            elif len(scan_ports) == 1:
                end, parity = scan_ports[0]
                inversion ^= parity
            else:
                last = design.names[cells[-1]] if cells else inputs[number]
                problem = f"ends after {last} at neither a scan input nor a scan-out port"
        if end is not None and end != outputs.get(number):
            problem = f"ends at {end}, not {outputs.get(number)}"
        if problem:
            rule.offenders.append(f"chain {number}: {problem}")
        chains.append({"number": number, "scan_in": inputs[number], "scan_out": end,
                       "cells": cells, "inversion": inversion, "problem": problem})

    unchained = [index for index in flops if index not in chained and index not in spare]
    for index in unchained:
        cell = design.cells[index]
        reason = "has no scan input" if cell.scan_in is None else "is on no chain"
        rule.offenders.append(f"{design.names[index]} ({cell.name}) {reason}")
    spares_on_chains = [index for index in spare if index in chained]

    lengths = Counter(len(chain["cells"]) for chain in chains)
    rule.summary = (f"{len(chains)} chains, {len(chained)} flops on chains, "
                    f"{len(spare) - len(spares_on_chains)} spares, {len(unchained)} unchained, "
                    f"lengths {', '.join(f'{length} x{count}' for length, count in sorted(lengths.items(), reverse=True))}")
    rule.chains = chains
    rule.spares = sorted(index for index in spare if index not in chained)
    return rule


# ------------------------------------------------------------------------------
# R2 clocks and scan enable
# ------------------------------------------------------------------------------

class Sources:
    """Back traces of clock and scan enable nets, with memory."""

    def __init__(self, design, clock, scan_enable):
        self.design = design
        self.clock = clock
        self.scan_enable = scan_enable
        self.clock_memory = {}
        self.enable_memory = {}
        self.gates = {}

    def enable(self, net):
        """(inversions, fault) of the path from the scan enable port to a net.

        Inverters are let through: the router's repair pairs them on long
        nets, and only an odd count changes the level."""
        design = self.design
        path = []
        inversions = 0
        on_path = set()
        while net not in self.enable_memory:
            path.append((net, inversions))
            on_path.add(net)
            driver = design.single_driver(net)
            if driver is None:
                result = (0, f"net {design.net_names[net]} has {len(design.drivers[net])} drivers")
            elif driver[0] == PORT:
                result = (0, None) if driver[1] == self.scan_enable else (0, f"driven from port {driver[1]}")
            elif design.cells[driver[0]].kind in ("buffer", "inverter"):
                inversions += design.cells[driver[0]].kind == "inverter"
                net = design.input_net(driver[0])
                if net is not None and net not in on_path:
                    continue
                result = (0, f"{design.names[driver[0]]} has no input" if net is None
                          else f"loop through {design.names[driver[0]]}")
            else:
                result = (0, f"driven by {design.describe(driver)}")
            break
        else:
            upstream, fault = self.enable_memory[net]
            result = (upstream, fault)
        total = inversions + result[0]
        for visited, depth in path:
            self.enable_memory[visited] = (total - depth, result[1])
        return self.enable_memory[path[0][0]] if path else result

    def enable_fault(self, net):
        if net is None:
            return "unconnected"
        inversions, fault = self.enable(net)
        if fault is None and inversions % 2:
            fault = f"inverted from {self.scan_enable} ({inversions} inverters)"
        return fault

    def clock_source(self, net):
        """(inversions, fault) of the path from the clock port to a net."""
        if net in self.clock_memory:
            return self.clock_memory[net]
        design = self.design
        self.clock_memory[net] = (0, f"clock loop through {design.net_names[net]}")
        driver = design.single_driver(net)
        if driver is None:
            result = (0, f"clock net {design.net_names[net]} has {len(design.drivers[net])} drivers")
        elif driver[0] == PORT:
            result = (0, None) if driver[1] == self.clock else (0, f"clock from port {driver[1]}")
        else:
            index = driver[0]
            cell = design.cells[index]
            if cell.kind in ("buffer", "inverter"):
                inversions, fault = self.clock_source(design.input_net(index)) \
                    if design.input_net(index) is not None else (0, f"{design.names[index]} has no input")
                result = (inversions + (cell.kind == "inverter"), fault)
            elif cell.kind == "clock_gate" and driver[1] == cell.gate_pins.get("out"):
                inversions, fault = self.gate(index)
                result = (inversions + (cell.gate_inverts or 0), fault)
            else:
                result = (0, f"clock through {design.describe(driver)}")
        self.clock_memory[net] = result
        return result

    def gate(self, index):
        """(inversions, fault) of the clock path through a clock gate."""
        if index in self.gates:
            return self.gates[index]
        design = self.design
        cell = design.cells[index]
        name = design.names[index]
        self.gates[index] = (0, f"clock gate loop at {name}")
        clock_net = design.connections[index].get(cell.gate_pins.get("clock"))
        if cell.problem or cell.gate_inverts is None:
            result = (0, f"clock through {name} ({cell.name}), whose clock path is not known")
        elif clock_net is None:
            result = (0, f"clock gate {name} has no clock")
        else:
            result = self.clock_source(clock_net)
        self.gates[index] = result
        return result

    def gate_fault(self, index):
        """Faults of a clock gate itself: its kind, clock polarity and test pin."""
        design = self.design
        cell = design.cells[index]
        name = design.names[index]
        if cell.problem:
            return f"clock gate {name}: {cell.problem}"
        if cell.gate_inverts is None:
            return f"clock gate {name}: {cell.name} output is not its clock gated"
        if not cell.gate_test_opens:
            return f"clock gate {name}: {cell.name} does not open with its test pin high"
        inversions, fault = self.gate(index)
        if fault:
            return f"clock gate {name}: {fault}"
        if inversions % 2:
            return f"clock gate {name} is on the inverted clock"
        problem = self.enable_fault(design.connections[index].get(cell.gate_pins["test"]))
        if problem:
            return f"clock gate {name} test pin {problem}"
        return None


def check_clocks(design, clock, scan_enable, spares):
    rule = Rule("R2", "clocks and scan enable")
    if clock not in design.inputs:
        rule.offenders.append(f"no input port {clock}")
    if scan_enable not in design.inputs:
        rule.offenders.append(f"no input port {scan_enable}")
    sources = Sources(design, clock, scan_enable)

    gates = [index for index, cell in enumerate(design.cells) if cell.kind == "clock_gate"]
    for index in gates:
        fault = sources.gate_fault(index)
        if fault:
            rule.offenders.append(fault)

    inversion_counts = Counter()
    falling = []
    checked = 0
    for index, cell in enumerate(design.cells):
        if cell.kind != "flop" or spares.search(design.names[index]):
            continue
        checked += 1
        name = design.names[index]
        clock_net = design.connections[index].get(cell.clock_pin)
        if clock_net is None:
            rule.offenders.append(f"{name} has no clock")
            continue
        inversions, fault = sources.clock_source(clock_net)
        if fault:
            rule.offenders.append(f"{name}: {fault}")
            continue
        inversion_counts[inversions] += 1
        if (inversions % 2) ^ cell.falling:
            falling.append(name)
            rule.offenders.append(f"{name} is clocked on the falling edge")
        if cell.asynchronous:
            rule.offenders.append(f"{name} has an asynchronous set or reset")
        if cell.scan_enable is not None:
            problem = sources.enable_fault(design.connections[index].get(cell.scan_enable))
            if problem:
                rule.offenders.append(f"{name} scan enable {problem}")

    counts = ", ".join(f"{inversions} on {count}" for inversions, count in sorted(inversion_counts.items()))
    enable_inverters = max((inversions for inversions, fault in sources.enable_memory.values() if not fault),
                           default=0)
    rule.summary = (f"{checked} flops and {len(gates)} clock gates from {clock}, "
                    f"clock inversions {counts or 'none'}, {len(falling)} on the falling edge, "
                    f"{scan_enable} through at most {enable_inverters} inverters")
    return rule


# ------------------------------------------------------------------------------
# R3 combinational loops
# ------------------------------------------------------------------------------

COMBINATIONAL = ("buffer", "inverter", "logic")


def check_loops(design):
    rule = Rule("R3", "combinational loops")
    successors = [[] for _ in design.net_names]
    edges = 0
    for index, cell in enumerate(design.cells):
        if cell.kind not in COMBINATIONAL:
            continue
        connections = design.connections[index]
        for output in cell.outputs:
            target = connections.get(output.name)
            if target is None:
                continue
            for pin in cell.support(output.name):
                source = connections.get(pin)
                if source is not None:
                    successors[source].append(target)
                    edges += 1

    loops = strongly_connected(successors)
    for loop in loops:
        names = [design.net_names[net] for net in loop[:6]]
        more = f" and {len(loop) - 6} more" if len(loop) > 6 else ""
        rule.offenders.append(f"loop of {len(loop)} nets: {', '.join(names)}{more}")
    rule.summary = f"{edges} combinational arcs, {len(loops)} loops"
    return rule


def strongly_connected(successors):
    """Components of more than one net, or with an arc to themselves."""
    count = len(successors)
    order = [0] * count
    low = [0] * count
    visited = [False] * count
    on_stack = [False] * count
    stack = []
    loops = []
    counter = 1
    for root in range(count):
        if visited[root]:
            continue
        work = [(root, 0)]
        while work:
            node, position = work.pop()
            if position == 0:
                visited[node] = True
                order[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack[node] = True
            children = successors[node]
            recurse = False
            while position < len(children):
                child = children[position]
                position += 1
                if not visited[child]:
                    work.append((node, position))
                    work.append((child, 0))
                    recurse = True
                    break
                if on_stack[child]:
                    low[node] = min(low[node], order[child])
            if recurse:
                continue
            if low[node] == order[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack[member] = False
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in successors[node]:
                    loops.append(component)
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
    return loops


# ------------------------------------------------------------------------------
# R4 sources
# ------------------------------------------------------------------------------

def check_sources(design, spares):
    rule = Rule("R4", "sources")
    undriven = multiple = 0
    for net, name in enumerate(design.net_names):
        drivers = design.drivers[net]
        if len(drivers) > 1:
            multiple += 1
            rule.offenders.append(f"net {name} has {len(drivers)} drivers: "
                                  + ", ".join(design.describe(driver) for driver in drivers[:3]))
        elif not drivers and design.readers[net]:
            undriven += 1
            rule.offenders.append(f"net {name} is read by {design.describe(design.readers[net][0])} "
                                  "but driven by nothing")

    for index, pin in design.unconnected:
        rule.offenders.append(f"input {design.describe((index, pin))} is unconnected")

    kinds = Counter()
    memory_outputs = 0
    for index, cell in enumerate(design.cells):
        kinds[cell.kind] += 1
        name = design.names[index]
        if cell.problem:
            rule.offenders.append(f"{name} ({cell.name}): {cell.problem}")
        if cell.kind == "latch":
            rule.offenders.append(f"{name} ({cell.name}) is a latch")
        elif cell.kind == "sequential":
            rule.offenders.append(f"{name} ({cell.name}) holds state that is neither a flip-flop nor a clock gate")
        elif cell.kind == "constant_x":
            rule.offenders.append("an unknown constant is connected")
        elif cell.kind == "macro":
            if not cell.memory:
                rule.offenders.append(f"{name} ({cell.name}) is a black box other than a memory")
            memory_outputs += sum(1 for pin in cell.outputs
                                  if design.connections[index].get(pin.name) is not None
                                  and design.readers[design.connections[index][pin.name]])
        elif cell.kind == "flop" and spares.search(name):
            for pin in cell.outputs:
                net = design.connections[index].get(pin.name)
                if net is not None and design.readers[net]:
                    rule.offenders.append(f"spare {name} drives {design.describe(design.readers[net][0])}")

    ties = kinds["tie"]
    rule.summary = (f"{len(design.net_names)} nets, {undriven} undriven, {multiple} multiply driven, "
                    f"{len(design.unconnected)} unconnected inputs, {ties} tie cells, {kinds['latch']} latches, "
                    f"unknown sources {memory_outputs} memory output bits of {kinds['macro']} macros")
    return rule


def run_rules(design, scan_in="scan_in", scan_out="scan_out", clock="clk", scan_enable="scan_en",
              spares=r"^spare_"):
    pattern = re.compile(spares)
    return [check_chains(design, scan_in, scan_out, pattern),
            check_clocks(design, clock, scan_enable, pattern),
            check_loops(design),
            check_sources(design, pattern)]

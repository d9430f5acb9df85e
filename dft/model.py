# ==============================================================================
# model.py  Test model of a routed netlist for pattern generation
# ==============================================================================

import json
import sys
import time
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field

from . import liberty as lib_module
from . import netlist as net_module
from .liberty import truth_table, variables


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Design conventions
# ------------------------------------------------------------------------------

@dataclass
class Ports:
    clock: str = "clk"
    scan_enable: str = "scan_en"
    scan_in: str = "scan_in"
    scan_out: str = "scan_out"
    shift_high: tuple = ("rst_n",)


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    cells: list
    flops: list
    in_parity: list
    out_parity: list
    scan_in_node: int = -1
    scan_out_node: int = -1

    @property
    def inversion(self):
        return self.in_parity[0] ^ self.out_parity[0] if self.cells else 0


@dataclass
class Fault:
    node: int
    value: int
    instance: str
    pin: str
    unit: str
    stuck: int


@dataclass
class Model:
    design: str
    nodes: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    memins: list = field(default_factory=list)
    flops: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    faults: list = field(default_factory=list)
    spare_flops: list = field(default_factory=list)
    floating_pins: list = field(default_factory=list)
    sram_outputs: set = field(default_factory=set)
    preclasses: list = field(default_factory=list)
    memories: list = field(default_factory=list)
    memports: list = field(default_factory=list)
    shift_pins: list = field(default_factory=list)
    next_cones: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    counts: dict = field(default_factory=dict)

    def add(self, op, fanins=()):
        self.nodes.append([op, list(fanins)])
        return len(self.nodes) - 1


# ------------------------------------------------------------------------------
# Function structure
# ------------------------------------------------------------------------------

def _cubes(expression):
    """Sum of products as a list of literal sets, or None when not a plain SOP."""
    kind = expression[0]
    terms = expression[1] if kind == "or" else [expression]
    cubes = []
    for term in terms:
        factors = term[1] if term[0] == "and" else [term]
        cube = set()
        for factor in factors:
            if factor[0] == "var":
                cube.add((factor[1], 1))
            elif factor[0] == "not" and factor[1][0] == "var":
                cube.add((factor[1][1], 0))
            else:
                return None
        cubes.append(frozenset(cube))
    return cubes


def _literal(name, polarity):
    return ("var", name) if polarity else ("not", ("var", name))


def _factor(cubes):
    cubes = list(dict.fromkeys(cubes))
    if len(cubes) == 1:
        literals = [_literal(*literal) for literal in sorted(cubes[0])]
        return literals[0] if len(literals) == 1 else ("and", literals)

    # OR of groups with disjoint supports
    groups = _components(cubes, lambda cube: {name for name, _ in cube})
    if len(groups) > 1:
        return ("or", [_factor(group) for group in groups])

    # AND of factors: literals that never share a cube belong to one factor
    literals = sorted({literal for cube in cubes for literal in cube})
    together = defaultdict(set)
    for cube in cubes:
        for literal in cube:
            together[literal] |= cube
    parent = {literal: literal for literal in literals}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in literals:
        for second in literals:
            if first < second and second not in together[first]:
                parent[find(first)] = find(second)
    parts = defaultdict(set)
    for literal in literals:
        parts[find(literal)].add(literal)
    if len(parts) > 1:
        factors = []
        product = 1
        for part in parts.values():
            sub_cubes = list(dict.fromkeys(frozenset(cube & part) for cube in cubes))
            if any(not cube for cube in sub_cubes):
                return None
            product *= len(sub_cubes)
            factors.append(sub_cubes)
        if product == len(cubes):
            built = [_factor(sub_cubes) for sub_cubes in factors]
            if all(item is not None for item in built):
                return ("and", built)
    return None


def _components(cubes, support):
    owner = {}
    groups = []
    for cube in cubes:
        names = support(cube)
        joined = {owner[name] for name in names if name in owner}
        target = min(joined) if joined else len(groups)
        if not joined:
            groups.append([])
        for index in sorted(joined - {target}, reverse=True):
            groups[target].extend(groups[index])
            groups[index] = []
        groups[target].append(cube)
        for group_index, group in enumerate(groups):
            for member in group:
                for name in support(member):
                    owner[name] = group_index
    return [group for group in groups if group]


def _negations_pushed(expression):
    kind = expression[0]
    if kind in ("var", "const"):
        return expression
    if kind == "not":
        inner = _negations_pushed(expression[1])
        return inner[1] if inner[0] == "not" else ("not", inner)
    operands = [_negations_pushed(operand) for operand in expression[1]]
    if kind in ("and", "or") and all(operand[0] == "not" for operand in operands):
        dual = "or" if kind == "and" else "and"
        return ("not", (dual, [operand[1] for operand in operands]))
    return (kind, operands)


def structure(expression):
    """Factored form of a Liberty function, checked against its truth table."""
    names = variables(expression)
    if not names:
        return expression
    reference = truth_table(expression, names)
    candidates = []
    cubes = _cubes(expression)
    if cubes is not None:
        factored = _factor(cubes)
        if factored is not None:
            candidates.append(factored)
    if len(names) >= 2:
        parity = ("xor", [("var", name) for name in names])
        candidates.append(parity)
        candidates.append(("not", parity))
    for candidate in candidates:
        if truth_table(candidate, names) == reference:
            return _negations_pushed(candidate)
    return _negations_pushed(expression)


def _is_buffer(cell):
    """(input pin, inversion) for a one-input, one-output cell that copies or inverts."""
    if cell.kind != "combinational":
        return None
    inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
    outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0].function is None:
        return None
    function = outputs[0].function
    name = inputs[0].name
    table = truth_table(function, [name])
    if table == 0b10:
        return name, outputs[0].name, 0
    if table == 0b01:
        return name, outputs[0].name, 1
    return None


def _scan_pins(cell):
    """(scan enable, scan input, inversion) of a scan flop's next_state, or None."""
    flop = cell.flops[0]
    names = variables(flop.next_state)
    found = []
    for enable in names:
        for data in names:
            if enable == data:
                continue
            others = [name for name in names if name not in (enable, data)]
            order = [enable, data] + others
            table = truth_table(flop.next_state, order)
            rows = 1 << len(order)
            selected = {}
            ignored = True
            for row in range(rows):
                value = table >> row & 1
                if row & 1:
                    selected.setdefault(row >> 1 & 1, set()).add(value)
                else:
                    partner = row ^ 2
                    if value != (table >> partner & 1):
                        ignored = False
            if ignored and all(len(values) == 1 for values in selected.values()) and len(selected) == 2:
                if selected[0] != selected[1]:
                    found.append((enable, data, int(selected[0] == {1})))
    return found[0] if len(found) == 1 else None


# Liberty gives ren_in, wen_in and wmask_in no function, so their roles follow
# the testbench's model of the SRAM: read data are registered on rclk when
# ren_in is high and unknown after an rclk edge with ren_in low, and a write on
# wclk with wen_in high changes only the bits whose wmask_in bit is high.
MEMORY_CONTROLS = {"ren_in": "ren", "wen_in": "wen", "wmask_in": "wmask"}
MEMORY_ROLES = ("rclk", "ren", "raddr", "rdata", "wclk", "wen", "waddr", "wdata", "wmask")


def memory_roles(cell):
    """(words, bits, role of each pin) of an SRAM from its Liberty memory groups."""
    if not cell.memory:
        raise ModelError(f"macro {cell.name} has no memory group")
    try:
        address_width = int(cell.memory["address_width"])
        width = int(cell.memory["word_width"])
    except (KeyError, ValueError):
        raise ModelError(f"macro {cell.name}: memory group without address_width and word_width")

    roles = {}
    read_addresses, write_addresses, write_clocks = set(), set(), set()
    for pin in cell.pins.values():
        if pin.memory_read is not None:
            roles[pin.name] = "rdata"
            read_addresses.add(pin.memory_read.get("address"))
        if pin.memory_write is not None:
            write_addresses.add(pin.memory_write.get("address"))
            write_clocks.add(pin.memory_write.get("clocked_on"))
            if pin.name not in MEMORY_CONTROLS:
                roles[pin.name] = "wdata"
    if len(read_addresses) != 1 or len(write_addresses) != 1 or len(write_clocks) != 1 or \
            None in read_addresses | write_addresses | write_clocks:
        raise ModelError(f"macro {cell.name}: no single read address, write address and write clock")
    roles[read_addresses.pop()] = "raddr"
    roles[write_addresses.pop()] = "waddr"
    write_clock = write_clocks.pop()
    roles[write_clock] = "wclk"
    read_clocks = [pin.name for pin in cell.pins.values()
                   if pin.direction == "input" and pin.clock and pin.name != write_clock]
    if len(read_clocks) != 1:
        raise ModelError(f"macro {cell.name}: {len(read_clocks)} read clocks")
    roles[read_clocks[0]] = "rclk"
    for name, role in MEMORY_CONTROLS.items():
        if name in cell.pins:
            roles[name] = role

    # every signal pin takes exactly one role, and every role is taken
    signal = [pin for pin in cell.pins.values() if pin.direction in ("input", "output", "inout")]
    unknown = [pin.name for pin in signal if pin.name not in roles]
    if unknown or set(roles) - {pin.name for pin in signal} or sorted(roles.values()) != sorted(MEMORY_ROLES):
        raise ModelError(f"macro {cell.name}: pin roles {roles} (pins without a role: {unknown})")
    expected = {"raddr": address_width, "waddr": address_width, "rdata": width, "wdata": width, "wmask": width}
    for name, role in roles.items():
        size = len(cell.pins[name].bits or [name])
        if size != expected.get(role, 1):
            raise ModelError(f"macro {cell.name}: {role} pin {name} has {size} bits, expected "
                             f"{expected.get(role, 1)}")
    return 1 << address_width, width, roles


def _bit_index(bit):
    return int(bit.rsplit("[", 1)[1].rstrip("]")) if bit.endswith("]") else 0


# ------------------------------------------------------------------------------
# Builder
# ------------------------------------------------------------------------------

class _Builder:
    def __init__(self, netlist, library, ports):
        self.netlist = netlist
        self.library = library
        self.ports = ports
        self.model = Model(netlist.module)
        self.structures = {}

    # Nets

    def connect(self):
        parent = {}

        def find(key):
            parent.setdefault(key, key)
            while parent[key] != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for left, right in self.netlist.assigns:
            first, second = find(left), find(right)
            if first != second:
                # a constant or port stays the name of the joined net
                if second in (net_module.CONST0, net_module.CONST1):
                    parent[first] = second
                else:
                    parent[second] = first
        self.net_of = find

        self.cells = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        port_direction = dict(self.netlist.port_bits())
        for bit, direction in port_direction.items():
            net = find(bit)
            if direction == "input":
                self._drive(net, ("port", bit))
            elif direction == "output":
                self.loads[net].append(("port", bit))
            else:
                raise ModelError(f"inout port {bit} is not supported")
        for value, key in ((0, net_module.CONST0), (1, net_module.CONST1)):
            self.drivers[key] = ("const", value)

        for index, instance in enumerate(self.netlist.instances):
            try:
                cell = self.library.cell(instance.cell)
            except lib_module.LibertyError as error:
                raise ModelError(f"instance {instance.name}: {error}")
            self.cells.append(cell)
            if cell.kind == "latch":
                raise ModelError(f"instance {instance.name}: latch cell {cell.name} is not supported")
            bits = {}
            for pin_name, pin in cell.pins.items():
                if pin.direction not in ("input", "output", "inout"):
                    continue
                bits[pin_name] = pin.bits or [pin_name]
            for pin_name, connected in instance.connections.items():
                if pin_name not in bits:
                    raise ModelError(f"instance {instance.name}: cell {cell.name} has no signal pin {pin_name}")
                if not connected:
                    continue
                if len(connected) != len(bits[pin_name]):
                    raise ModelError(f"instance {instance.name}: pin {pin_name} has {len(connected)} bits, "
                                     f"the cell {len(bits[pin_name])}")
                direction = cell.pins[pin_name].direction
                for bit, key in zip(bits[pin_name], connected):
                    net = find(key)
                    self.pin_net[(index, bit)] = net
                    if direction == "output":
                        self._drive(net, ("pin", index, bit))
                    elif direction == "input":
                        self.loads[net].append(("pin", index, bit))
                    else:
                        raise ModelError(f"instance {instance.name}: inout pin {pin_name}")
            if cell.kind == "combinational":
                for pin in cell.pins.values():
                    if pin.direction == "output" and pin.function is None:
                        raise ModelError(f"cell {cell.name}: output {pin.name} has no function")

        for net, loads in self.loads.items():
            if net not in self.drivers:
                names = ", ".join(self._describe(load) for load in loads[:3])
                raise ModelError(f"net {net} has no driver (loads {names})")

    def _drive(self, net, driver):
        if net in self.drivers:
            raise ModelError(f"net {net} has two drivers: {self._describe(self.drivers[net])} "
                             f"and {self._describe(driver)}")
        self.drivers[net] = driver

    def _describe(self, item):
        if item[0] == "pin":
            return f"{self.netlist.instances[item[1]].name}/{item[2]}"
        return f"{item[0]} {item[1]}"

    def _follow(self, net, accept):
        """Endpoints reached from a net through buffers and inverters, with parity."""
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, parity = queue.popleft()
            for load in self.loads.get(current, ()):
                if load[0] == "port":
                    if accept(load):
                        found.append((load, parity))
                    continue
                _, index, bit = load
                if accept(load):
                    found.append((load, parity))
                    continue
                buffer = _is_buffer(self.cells[index])
                if buffer and bit == buffer[0]:
                    out_net = self.pin_net.get((index, buffer[1]))
                    if out_net is not None and out_net not in seen:
                        seen.add(out_net)
                        queue.append((out_net, parity ^ buffer[2]))
        return found

    def _source(self, net):
        """Driver reached backwards through buffers and inverters, with parity."""
        parity = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "pin":
                return driver, parity
            buffer = _is_buffer(self.cells[driver[1]])
            if not buffer:
                return driver, parity
            parity ^= buffer[2]
            net = self.pin_net.get((driver[1], buffer[0]))
            if net is None:
                return None, parity
        raise ModelError(f"buffer loop at net {net}")

    # Scan chains

    def trace_chains(self):
        instances = self.netlist.instances
        self.scan_pins = {}
        for index, cell in enumerate(self.cells):
            if cell.kind == "flop":
                if len(cell.flops) != 1:
                    raise ModelError(f"cell {cell.name}: {len(cell.flops)} ff groups")
                flop = cell.flops[0]
                if flop.clear is not None or flop.preset is not None:
                    raise ModelError(f"cell {cell.name}: clear and preset are not supported")
                if flop.clocked_on[0] != "var":
                    raise ModelError(f"cell {cell.name}: clocked_on '{flop.clocked_on}' is not a rising edge")
                pins = self.structures.get(("scan", cell.name))
                if pins is None:
                    pins = _scan_pins(cell)
                    self.structures[("scan", cell.name)] = pins
                if pins:
                    self.scan_pins[index] = pins

        def is_scan_input(load):
            if load[0] == "port":
                return self._port_name(load[1]) == self.ports.scan_out
            _, index, bit = load
            return index in self.scan_pins and self.scan_pins[index][1] == bit

        scan_in_bits = [bit for port in self.netlist.ports if port.name == self.ports.scan_in for bit in port.bits]
        scan_out_bits = {bit for port in self.netlist.ports if port.name == self.ports.scan_out for bit in port.bits}
        on_chain = {}
        chains = []
        for bit in sorted(scan_in_bits, key=_bit_index):
            chain_index = _bit_index(bit)
            net = self.net_of(bit)
            cells, flops, parities, outputs, paths = [], [], [], [], []
            parity = 0
            while True:
                found = self._follow(net, is_scan_input)
                if len(found) != 1:
                    where = cells[-1] if cells else bit
                    names = ", ".join(self._describe(item) for item, _ in found) or "nothing"
                    raise ModelError(f"chain {chain_index}: after {where} the scan path reaches {names}")
                endpoint, path_parity = found[0]
                if endpoint[0] == "port":
                    scan_out = endpoint[1]
                    out_tail = path_parity
                    break
                index = endpoint[1]
                if index in on_chain:
                    raise ModelError(f"chain {chain_index}: {instances[index].name} is already on chain "
                                     f"{on_chain[index]}")
                on_chain[index] = chain_index
                parity ^= path_parity ^ self.scan_pins[index][2]
                paths.append(path_parity)
                cells.append(instances[index].name)
                flops.append(index)
                parities.append(parity)
                output = self._chain_output(index)
                outputs.append(output)
                net = self.pin_net[(index, output[0])]
                parity ^= output[1]
            if scan_out not in scan_out_bits:
                raise ModelError(f"chain {chain_index} ends at {scan_out}")
            out_parity = [0] * len(cells)
            running = out_tail
            for position in reversed(range(len(cells))):
                running ^= outputs[position][1]
                out_parity[position] = running
                running ^= paths[position] ^ self.scan_pins[flops[position]][2]
            chains.append(Chain(chain_index, bit, scan_out, cells, flops, parities, out_parity))
        self.model.chains = chains
        self.on_chain = on_chain

        for index, chain_index in on_chain.items():
            enable_pin = self.scan_pins[index][0]
            source, _ = self._source(self.pin_net.get((index, enable_pin)))
            if source is None or source[0] != "port" or self._port_name(source[1]) != self.ports.scan_enable:
                raise ModelError(f"{instances[index].name}: scan enable pin {enable_pin} does not trace "
                                 f"to {self.ports.scan_enable}")

    def _chain_output(self, index):
        cell = self.cells[index]
        flop = cell.flops[0]
        for pin in cell.pins.values():
            if pin.direction != "output" or (index, pin.name) not in self.pin_net:
                continue
            if pin.function == ("var", flop.state):
                return pin.name, 0
            if pin.function == ("var", flop.state_inverse):
                return pin.name, 1
        raise ModelError(f"{self.netlist.instances[index].name}: no connected output copies the flop state")

    def _port_name(self, bit):
        return bit.split("[")[0]

    # Clock network

    def trace_clocks(self):
        instances = self.netlist.instances
        self.clock_cells = {}
        self.clock_nets = {}
        self.clocked = {}

        # Forward from the clock port through buffers, inverters and clock gates
        start = self.net_of(self.ports.clock)
        self.clock_nets[start] = 0
        queue = deque([start])
        while queue:
            net = queue.popleft()
            parity = self.clock_nets[net]
            for load in self.loads.get(net, ()):
                if load[0] == "port":
                    raise ModelError(f"clock net {net} drives port {load[1]}")
                _, index, bit = load
                cell = self.cells[index]
                buffer = _is_buffer(cell)
                if buffer:
                    outputs = [(buffer[1], parity ^ buffer[2])]
                elif cell.kind == "clock_gate" and bit == self._gate_clock_pin(cell):
                    outputs = [(pin.name, parity) for pin in cell.pins.values() if pin.direction == "output"]
                elif cell.kind == "flop" and bit == cell.flops[0].clocked_on[1]:
                    continue
                elif cell.kind == "macro" and cell.pins.get(bit.split("[")[0]) and \
                        cell.pins[bit.split("[")[0]].clock:
                    continue
                else:
                    raise ModelError(f"clock net {net} drives data pin {self._describe(load)}")
                self.clock_cells[index] = True
                for pin_name, out_parity in outputs:
                    out_net = self.pin_net.get((index, pin_name))
                    if out_net is not None and out_net not in self.clock_nets:
                        self.clock_nets[out_net] = out_parity
                        queue.append(out_net)

        unclocked = []
        for index, cell in enumerate(self.cells):
            if cell.kind == "flop":
                clock_pin = cell.flops[0].clocked_on[1]
                net = self.pin_net.get((index, clock_pin))
                if net not in self.clock_nets:
                    if index in self.on_chain or not self._is_constant(self.drivers.get(net)):
                        raise ModelError(f"flop {instances[index].name}: clock does not trace to "
                                         f"{self.ports.clock}")
                    unclocked.append(index)
                    continue
                if self.clock_nets[net] % 2:
                    raise ModelError(f"flop {instances[index].name}: clock inverted on its way from "
                                     f"{self.ports.clock}")
                self.clocked[index] = clock_pin
            elif cell.kind == "clock_gate":
                if self.pin_net.get((index, self._gate_clock_pin(cell))) not in self.clock_nets:
                    raise ModelError(f"clock gate {instances[index].name}: clock does not trace to "
                                     f"{self.ports.clock}")
            elif cell.kind == "macro":
                for bit, pin in cell.signal_pins():
                    if pin.direction == "input" and pin.clock and (index, bit) in self.pin_net:
                        if self.pin_net[(index, bit)] not in self.clock_nets:
                            raise ModelError(f"macro {instances[index].name}: clock pin {bit} does not "
                                             f"trace to {self.ports.clock}")
        self.unclocked = unclocked

    def _gate_clock_pin(self, cell):
        pins = [pin.name for pin in cell.pins.values()
                if pin.direction == "input" and lib_module.is_gate_clock(cell, pin.name)]
        return pins[0]

    def _is_constant(self, driver):
        if driver is None:
            return False
        if driver[0] == "const":
            return True
        return driver[0] == "pin" and self.cells[driver[1]].kind == "tie"

    # Nodes

    def build_nodes(self):
        model = self.model
        instances = self.netlist.instances
        self.driver_node = {}
        self.pin_node = {}
        self.alive_net = {}
        self.alive_pin = {}
        self.output_node = {}

        # Ports
        model.ports = [(bit, port.direction) for port in self.netlist.ports for bit in port.bits]
        for port in self.netlist.ports:
            if port.direction != "input":
                continue
            for bit in port.bits:
                node = model.add("INPUT")
                if port.name == self.ports.clock:
                    role, shift = "clock", "-"
                elif port.name == self.ports.scan_enable:
                    role, shift = "scan_enable", "1"
                elif port.name == self.ports.scan_in:
                    role, shift = "scan_in", "-"
                else:
                    role, shift = "data", "1" if port.name in self.ports.shift_high else "0"
                model.inputs.append((node, role, shift, bit))
                self.driver_node[self.net_of(bit)] = node
        for key, op in ((net_module.CONST0, "CONST0"), (net_module.CONST1, "CONST1")):
            if self.loads.get(key):
                self.driver_node[key] = model.add(op)

        # Sources: flop states, SRAM outputs, tie cells
        self.state_node = {}
        for index, cell in enumerate(self.cells):
            if cell.kind == "flop":
                op = "STATE" if index in self.on_chain else "MEMOUT"
                self.state_node[index] = model.add(op)
            elif cell.kind == "macro":
                for bit, pin in cell.signal_pins():
                    if pin.direction == "output":
                        node = model.add("MEMOUT")
                        model.sram_outputs.add(node)
                        self.output_node[(index, bit)] = node

        # Output pins get their ids first, so that fanins may point forward
        pending = []
        for index, cell in enumerate(self.cells):
            if cell.kind in ("combinational", "tie", "clock_gate"):
                for pin in cell.pins.values():
                    if pin.direction == "output":
                        node = model.add("PENDING")
                        self.output_node[(index, pin.name)] = node
                        pending.append((index, pin.name, node))
            elif cell.kind == "flop":
                state = self.state_node[index]
                flop = cell.flops[0]
                for pin in cell.pins.values():
                    if pin.direction != "output":
                        continue
                    if pin.function == ("var", flop.state):
                        self.output_node[(index, pin.name)] = state
                    elif pin.function == ("var", flop.state_inverse) or pin.function == ("not", ("var", flop.state)):
                        self.output_node[(index, pin.name)] = model.add("NOT", [state])
                    else:
                        raise ModelError(f"cell {cell.name}: output {pin.name} is not the flop state")
        for net, driver in self.drivers.items():
            if driver[0] == "pin":
                self.driver_node[net] = self.output_node[(driver[1], driver[2])]

        # Cell functions and the clock alive network
        for index, pin_name, node in pending:
            if index in self.clock_cells:
                self._build_clock_cell(index, pin_name, node)
            else:
                self._build_function(index, pin_name, node)

        # Flops
        flop_order = [index for chain in model.chains for index in chain.flops]
        for index in flop_order:
            cell = self.cells[index]
            flop = cell.flops[0]
            mapping = {name: self.input_node(index, name) for name in variables(flop.next_state)}
            first = len(model.nodes)
            next_node = self._emit(self._structure(("next", cell.name), flop.next_state), mapping, root=True)
            model.shift_pins.append(mapping[self.scan_pins[index][1]])
            model.next_cones.append(range(first, len(model.nodes)))
            enable = self.clock_pin_node(index, self.clocked[index])
            model.flops.append((self.state_node[index], next_node, enable, instances[index].name))
        self.flop_position = {index: position for position, index in enumerate(flop_order)}

        # SRAM pins
        for index, cell in enumerate(self.cells):
            if cell.kind != "macro":
                continue
            words, width, roles = memory_roles(cell)
            memory = len(model.memories)
            model.memories.append((memory, instances[index].name, words, width))
            for bit, pin in cell.signal_pins():
                if pin.direction == "output":
                    node = self.output_node[(index, bit)]
                elif (index, bit) not in self.pin_net:
                    node = self.input_node(index, bit)
                else:
                    node = self.clock_pin_node(index, bit) if pin.clock else self.input_node(index, bit)
                    model.memins.append((node, f"{instances[index].name}/{bit}"))
                model.memports.append((memory, roles[pin.name], _bit_index(bit), node))

        # Output ports
        for port in self.netlist.ports:
            if port.direction != "output":
                continue
            role = "scan_out" if port.name == self.ports.scan_out else "data"
            for bit in port.bits:
                net = self.net_of(bit)
                if net in self.clock_nets:
                    raise ModelError(f"output {bit} is driven by the clock network")
                model.outputs.append((self.driver_node[net], role, bit))

        for chain in model.chains:
            chain.scan_in_node = next(node for node, _, _, name in model.inputs if name == chain.scan_in)
            chain.scan_out_node = next(node for node, _, name in model.outputs if name == chain.scan_out)

        model.spare_flops = [instances[index].name for index, cell in enumerate(self.cells)
                             if cell.kind == "flop" and index not in self.on_chain]
        if any(op == "PENDING" for op, _ in model.nodes):
            raise ModelError("internal: nodes left undefined")

    def _structure(self, key, expression):
        if key not in self.structures:
            self.structures[key] = structure(expression)
        return self.structures[key]

    def input_node(self, index, bit):
        key = (index, bit)
        if key in self.pin_node:
            return self.pin_node[key]
        net = self.pin_net.get(key)
        model = self.model
        if net is None:
            node = model.add("MEMOUT")
            self.model.floating_pins.append(f"{self.netlist.instances[index].name}/{bit}")
        else:
            if net in self.clock_nets:
                raise ModelError(f"{self.netlist.instances[index].name}/{bit}: clock net {net} "
                                 f"used as data")
            driver = self.driver_node[net]
            node = model.add("BUF", [driver]) if len(self.loads[net]) > 1 else driver
        self.pin_node[key] = node
        return node

    def alive_of_net(self, net):
        if net in self.alive_net:
            return self.alive_net[net]
        driver = self.drivers[net]
        if driver[0] == "port":
            node = next(node for node, role, _, _ in self.model.inputs if role == "clock")
        else:
            node = self.output_node[(driver[1], driver[2])]
        self.alive_net[net] = node
        return node

    def clock_pin_node(self, index, bit):
        key = (index, bit)
        if key in self.alive_pin:
            return self.alive_pin[key]
        net = self.pin_net[key]
        if net not in self.clock_nets:
            raise ModelError(f"{self.netlist.instances[index].name}/{bit}: clock pin off the clock network")
        source = self.alive_of_net(net)
        node = self.model.add("BUF", [source]) if len(self.loads[net]) > 1 else source
        self.alive_pin[key] = node
        return node

    def _build_clock_cell(self, index, pin_name, node):
        cell = self.cells[index]
        buffer = _is_buffer(cell)
        if buffer:
            self.model.nodes[node] = ["BUF", [self.clock_pin_node(index, buffer[0])]]
            return
        pin = cell.pins[pin_name]
        internal = cell.statetable.internals[0]
        latch = self._structure(("latch", cell.name), cell.latch_function)
        mapping = {name: self.input_node(index, name) for name in variables(latch)}
        latch_node = self._emit(latch, mapping)
        clock_pin = self._gate_clock_pin(cell)
        mapping = {clock_pin: self.clock_pin_node(index, clock_pin), internal: latch_node}
        expression = self._structure(("gclk", cell.name, pin_name), pin.state_function)
        self._emit(expression, mapping, root=True, target=node)

    def _build_function(self, index, pin_name, node):
        cell = self.cells[index]
        pin = cell.pins[pin_name]
        if pin.function is None:
            raise ModelError(f"cell {cell.name}: output {pin_name} has no function")
        if cell.kind == "clock_gate":
            raise ModelError(f"clock gate {self.netlist.instances[index].name} is off the clock network")
        expression = self._structure(("function", cell.name, pin_name), pin.function)
        mapping = {name: self.input_node(index, name) for name in variables(expression)}
        self._emit(expression, mapping, root=True, target=node)

    def _emit(self, expression, mapping, root=False, target=None):
        model = self.model
        kind = expression[0]
        if kind == "var":
            if not root:
                return mapping[expression[1]]
            op, fanins = "BUF", [mapping[expression[1]]]
        elif kind == "const":
            op, fanins = ("CONST1" if expression[1] else "CONST0"), []
        elif kind == "not":
            inner = expression[1]
            if inner[0] in ("and", "or", "xor"):
                op = {"and": "NAND", "or": "NOR", "xor": "XNOR"}[inner[0]]
                fanins = [self._emit(operand, mapping) for operand in inner[1]]
            else:
                op, fanins = "NOT", [self._emit(inner, mapping)]
        else:
            op = kind.upper()
            fanins = [self._emit(operand, mapping) for operand in expression[1]]
        if target is None:
            return model.add(op, fanins)
        model.nodes[target] = [op, fanins]
        return target

    # Faults

    def build_faults(self):
        model = self.model
        instances = self.netlist.instances
        units = self._units()
        for index, cell in enumerate(self.cells):
            if cell.kind in ("macro", "physical"):
                continue
            name = instances[index].name
            unit = units[index]
            clock_pins = set()
            if index in self.clock_cells:
                buffer = _is_buffer(cell)
                if buffer:
                    clock_pins = {buffer[0], buffer[1]}
                else:
                    clock_pins = {self._gate_clock_pin(cell)} | {pin.name for pin in cell.pins.values()
                                                                 if pin.direction == "output"}
            elif cell.kind == "flop" and index in self.clocked:
                clock_pins = {self.clocked[index]}
            for bit, pin in cell.signal_pins():
                if bit in clock_pins:
                    if pin.direction == "input":
                        node = self.clock_pin_node(index, bit)
                    else:
                        node = self.output_node[(index, bit)]
                    model.faults.append(Fault(node, 0, name, bit, unit, 0))
                    model.faults.append(Fault(node, 0, name, bit, unit, 1))
                    continue
                if pin.direction == "input":
                    node = self.input_node(index, bit)
                else:
                    node = self.output_node[(index, bit)]
                model.faults.append(Fault(node, 0, name, bit, unit, 0))
                model.faults.append(Fault(node, 1, name, bit, unit, 1))

    # Classes known before the search

    def preclassify(self):
        model = self.model
        instances = self.netlist.instances
        order, fanout = _order(model)
        count = len(model.nodes)
        faults_at = defaultdict(list)
        for fault_id, fault in enumerate(model.faults):
            faults_at[(fault.node, fault.value)].append(fault_id)
        chosen = {}

        def claim(fault_id, name, reason):
            chosen.setdefault(fault_id, (name, reason))

        # Unconnected outputs, and the spare flops' own pins
        pin_faults = defaultdict(list)
        for fault_id, fault in enumerate(model.faults):
            pin_faults[(fault.instance, fault.pin)].append(fault_id)
        spares = set(model.spare_flops)
        for index, cell in enumerate(self.cells):
            if cell.kind in ("macro", "physical"):
                continue
            name = instances[index].name
            for bit, pin in cell.signal_pins():
                connected = (index, bit) in self.pin_net
                tie_value = None
                if pin.direction == "output" and cell.kind == "tie":
                    tie_value = pin.function[1]
                elif pin.direction == "input" and name in spares and connected:
                    source, parity = self._source(self.pin_net[(index, bit)])
                    if source is not None and source[0] == "const":
                        tie_value = source[1] ^ parity
                    elif source is not None and source[0] == "pin" and self.cells[source[1]].kind == "tie":
                        tie_value = self.cells[source[1]].pins[source[2]].function[1] ^ parity
                if pin.direction == "output" and not connected:
                    reason = "unconnected"
                elif pin.direction == "input" and name in spares:
                    reason = "spare"
                else:
                    continue
                for fault_id in pin_faults[(name, bit)]:
                    fault = model.faults[fault_id]
                    for equivalent in faults_at[(fault.node, fault.value)]:
                        claim(equivalent, "TI" if fault.stuck == tie_value else "UU", reason)

        # Lines that only shift can observe: every path to an output, a flop's
        # next state or enable, or an SRAM input runs through a scan input pin
        shift_edges = set()
        for shift_pin, cone in zip(model.shift_pins, model.next_cones):
            for target in fanout[shift_pin]:
                if target in cone:
                    shift_edges.add((shift_pin, target))
        observed = bytearray(count)
        for node, _, _ in model.outputs:
            observed[node] = 1
        for _, next_node, enable, _ in model.flops:
            observed[next_node] = 1
            observed[enable] = 1
        for node, _ in model.memins:
            observed[node] = 1
        shifted = bytearray(count)
        for node in model.shift_pins:
            shifted[node] = 1
        for node in reversed(order):
            for target in fanout[node]:
                if model.nodes[target][0] in SOURCE_OPS:
                    continue
                shifted[node] |= shifted[target]
                if (node, target) not in shift_edges:
                    observed[node] |= observed[target]

        # Fanout of scan enable and clock, where no line is called redundant
        test_mode = bytearray(count)
        for node, role, _, _ in model.inputs:
            if role in ("scan_enable", "clock"):
                test_mode[node] = 1
        for node in order:
            if test_mode[node]:
                for target in fanout[node]:
                    test_mode[target] = 1
        for node in self.alive_pin.values():
            test_mode[node] = 1
        for node in self.alive_net.values():
            test_mode[node] = 1

        # Pins that a shared net makes redundant inside their cell
        tied_skipped = 0
        for index, cell in enumerate(self.cells):
            if cell.kind != "combinational" or index in self.clock_cells:
                continue
            for bit, stuck in self._tied_pin_faults(index):
                node = self.pin_node[(index, bit)]
                if test_mode[node] or shifted[node]:
                    tied_skipped += 1
                    continue
                for fault_id in faults_at[(node, stuck)]:
                    claim(fault_id, "UR", "tied_pins")

        for fault_id, fault in enumerate(model.faults):
            if shifted[fault.node] and not observed[fault.node]:
                claim(fault_id, "AUSHIFT", "shift")
        model.preclasses = [(fault_id, name, reason) for fault_id, (name, reason) in sorted(chosen.items())]
        model.counts["preclass"] = dict(Counter(f"{name} {reason}" for _, name, reason in model.preclasses))
        model.counts["tied_pins_kept"] = tied_skipped

    def _tied_pin_faults(self, index):
        """Input pin faults that change no output once the pins on one net are merged."""
        cell = self.cells[index]
        inputs = [pin.name for pin in cell.pins.values() if pin.direction == "input"]
        nets = [self.pin_net.get((index, name)) for name in inputs]
        shared = Counter(net for net in nets if net is not None)
        if not shared or max(shared.values()) < 2:
            return []
        # one variable per net; an open pin is a variable of its own
        variable = {}
        groups = []
        for name, net in zip(inputs, nets):
            key = net if net is not None else ("open", name)
            if key not in variable:
                variable[key] = len(variable)
            groups.append(variable[key])
        key = (cell.name, tuple(groups))
        if key not in self.structures:
            names = [f"n{number}" for number in range(len(variable))]
            outputs = [pin.function for pin in cell.pins.values() if pin.direction == "output"]
            merged = {name: ("var", names[group]) for name, group in zip(inputs, groups)}

            def tables(substitute):
                return [truth_table(_substituted(function, substitute), names) for function in outputs]

            good = tables(merged)
            found = []
            for name in inputs:
                for stuck in (0, 1):
                    if tables({**merged, name: ("const", stuck)}) == good:
                        found.append((name, stuck))
            self.structures[key] = found
        return self.structures[key]

    def _units(self):
        instances = self.netlist.instances
        units = {}
        named_flop = {}
        for index, instance in enumerate(instances):
            if "." in instance.name:
                units[index] = instance.name.split(".")[0]
                if self.cells[index].kind == "flop":
                    named_flop[index] = units[index]
        fanout = defaultdict(set)
        fanin = defaultdict(set)
        for net, loads in self.loads.items():
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "pin":
                continue
            for load in loads:
                if load[0] == "pin":
                    fanout[driver[1]].add(load[1])
                    fanin[load[1]].add(driver[1])
        for index in range(len(instances)):
            if index in units:
                continue
            unit = self._nearest(index, fanout, named_flop) or self._nearest(index, fanin, named_flop)
            units[index] = unit or "top"
        return units

    def _nearest(self, start, graph, named_flop, limit=5000):
        frontier = [start]
        seen = {start}
        while frontier and len(seen) < limit:
            found = Counter()
            following = []
            for index in frontier:
                for neighbour in sorted(graph.get(index, ())):
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if neighbour in named_flop:
                        found[named_flop[neighbour]] += 1
                    elif self.cells[neighbour].kind not in ("flop", "macro"):
                        following.append(neighbour)
            if found:
                return min(found, key=lambda unit: (-found[unit], unit))
            frontier = following
        return None


# ------------------------------------------------------------------------------
# Structural reports
# ------------------------------------------------------------------------------

SOURCE_OPS = ("INPUT", "STATE", "MEMOUT", "CONST0", "CONST1")


def _substituted(expression, mapping):
    kind = expression[0]
    if kind == "var":
        return mapping[expression[1]]
    if kind == "const":
        return expression
    if kind == "not":
        return ("not", _substituted(expression[1], mapping))
    return (kind, [_substituted(operand, mapping) for operand in expression[1]])


def _order(model):
    count = len(model.nodes)
    fanout = [[] for _ in range(count)]
    pending = [0] * count
    for node, (op, fanins) in enumerate(model.nodes):
        if op in ("INPUT", "STATE", "MEMOUT", "CONST0", "CONST1"):
            continue
        pending[node] = len(fanins)
        for fanin in fanins:
            fanout[fanin].append(node)
    queue = deque(node for node in range(count) if pending[node] == 0)
    order = []
    while queue:
        node = queue.popleft()
        order.append(node)
        for target in fanout[node]:
            pending[target] -= 1
            if pending[target] == 0:
                queue.append(target)
    if len(order) != count:
        stuck = [node for node in range(count) if pending[node] > 0][:10]
        raise ModelError(f"combinational loop through nodes {stuck}")
    return order, fanout


def shadow(model):
    """Pin faults seen only through SRAM inputs, and pin faults fed only by SRAM outputs."""
    order, fanout = _order(model)
    count = len(model.nodes)
    observed = bytearray(count)
    memory_in = bytearray(count)
    for node, _, _ in model.outputs:
        observed[node] = 1
    for _, next_node, enable, _ in model.flops:
        observed[next_node] = 1
        observed[enable] = 1
    for node, _ in model.memins:
        memory_in[node] = 1
    for node in reversed(order):
        for target in fanout[node]:
            if model.nodes[target][0] in ("INPUT", "STATE", "MEMOUT", "CONST0", "CONST1"):
                continue
            observed[node] |= observed[target]
            memory_in[node] |= memory_in[target]

    # sources: bit 1 an SRAM output, bit 2 anything else that varies
    sources = bytearray(count)
    for node in order:
        op, fanins = model.nodes[node]
        if op in ("INPUT", "STATE", "MEMOUT"):
            sources[node] = 1 if node in model.sram_outputs else 2
        elif op in ("CONST0", "CONST1"):
            sources[node] = 0
        else:
            value = 0
            for fanin in fanins:
                value |= sources[fanin]
            sources[node] = value
    only_into = sum(1 for fault in model.faults if memory_in[fault.node] and not observed[fault.node])
    only_from = sum(1 for fault in model.faults if sources[fault.node] == 1)
    either = sum(1 for fault in model.faults
                 if (memory_in[fault.node] and not observed[fault.node]) or sources[fault.node] == 1)
    return {"into_sram_only": only_into, "from_sram_only": only_from, "either": either}


# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

def build(netlist_path, liberty_paths, ports=None, library=None):
    started = time.time()
    library = library or lib_module.load(liberty_paths)
    read_liberty = time.time()
    netlist = net_module.read(netlist_path)
    builder = _Builder(netlist, library, ports or Ports())
    builder.connect()
    builder.trace_chains()
    builder.trace_clocks()
    builder.build_nodes()
    builder.build_faults()
    builder.preclassify()
    model = builder.model
    cells = Counter(cell.kind for cell in builder.cells)
    model.counts.update({
        "instances": len(netlist.instances),
        "standard_cells": sum(count for kind, count in cells.items() if kind not in ("macro", "physical")),
        "macros": cells.get("macro", 0),
        "cell_kinds": dict(cells),
        "nodes": len(model.nodes),
        "flops": len(model.flops),
        "clock_cells": len(builder.clock_cells),
        "faults": len(model.faults),
        "collapsed": len({(fault.node, fault.value) for fault in model.faults}),
        "liberty_seconds": round(read_liberty - started, 1),
        "seconds": round(time.time() - started, 1),
        "top": sum(1 for fault in model.faults if fault.unit == "top"),
        "memory_ports": len(model.memports),
    })
    model.counts["shadow"] = shadow(model)
    return model


def write(model, path, records=True):
    """Write the model; records=False leaves out the preclass and memory records."""
    with open(path, "w") as handle:
        handle.write(f"# generated by dft/model.py\n")
        handle.write(f"model {model.design}\n")
        for node, (op, fanins) in enumerate(model.nodes):
            handle.write(f"node {node} {op}{''.join(' ' + str(fanin) for fanin in fanins)}\n")
        for node, role, shift, name in model.inputs:
            handle.write(f"input {node} {role} {shift} {name}\n")
        for node, role, name in model.outputs:
            handle.write(f"output {node} {role} {name}\n")
        for node, name in model.memins:
            handle.write(f"memin {node} {name}\n")
        for index, (state, next_node, enable, name) in enumerate(model.flops):
            handle.write(f"flop {index} {state} {next_node} {enable} {name}\n")
        for chain in model.chains:
            handle.write(f"chain {chain.index} {chain.scan_in_node} {chain.scan_out_node} "
                         f"{len(chain.cells)} {chain.inversion}\n")
        for index, fault in enumerate(model.faults):
            handle.write(f"fault {index} {fault.node} {fault.value} {fault.instance} {fault.pin} {fault.unit}\n")
        if not records:
            return
        for fault_id, name, reason in model.preclasses:
            handle.write(f"preclass {fault_id} {name} {reason}\n")
        for memory, instance, words, width in model.memories:
            handle.write(f"memory {memory} {instance} {words} {width}\n")
        for memory, role, bit, node in model.memports:
            handle.write(f"memport {memory} {role} {bit} {node}\n")


def write_scan(model, path):
    """Chain order and parities, and the port records, for the STIL writer."""
    data = {
        "design": model.design,
        "ports": model.ports,
        "inputs": [[name, role] for _, role, _, name in model.inputs],
        "shift_values": {name: shift if shift in ("0", "1") else "0" for _, _, shift, name in model.inputs},
        "outputs": [[name, role] for _, role, name in model.outputs],
        "chains": [{"index": chain.index, "scan_in": chain.scan_in, "scan_out": chain.scan_out,
                    "cells": chain.cells, "in_parity": chain.in_parity, "out_parity": chain.out_parity,
                    "inversion": chain.inversion} for chain in model.chains],
        "flops": [name for _, _, _, name in model.flops],
        "faults": [[fault.stuck, fault.instance, fault.pin, fault.unit] for fault in model.faults],
        "preclasses": model.preclasses,
        "memories": model.memories,
        "spare_flops": model.spare_flops,
        "floating_pins": model.floating_pins,
        "counts": model.counts,
    }
    with open(path, "w") as handle:
        json.dump(data, handle)


def summary(model):
    counts = model.counts
    lines = [
        f"design           {model.design}",
        f"instances        {counts['instances']}",
        f"standard cells   {counts['standard_cells']}",
        f"macros           {counts['macros']}",
        f"nodes            {counts['nodes']}",
        f"flops on chains  {counts['flops']}",
        f"flops off chains {len(model.spare_flops)}",
        f"clock cells      {counts['clock_cells']}",
        f"chains           {len(model.chains)}",
    ]
    for chain in model.chains:
        lines.append(f"  chain {chain.index:2d}  length {len(chain.cells):4d}  inversion {chain.inversion}"
                     f"  {chain.scan_in} -> {chain.scan_out}")
    lines += [
        f"faults           {counts['faults']} uncollapsed, {counts['collapsed']} collapsed",
        f"SRAM shadow      {counts['shadow']['into_sram_only']} seen only at SRAM inputs, "
        f"{counts['shadow']['from_sram_only']} fed only by SRAM outputs, {counts['shadow']['either']} in all",
        f"top-level faults {counts['top']} with unit top",
        f"preclassified    " + ", ".join(f"{key} {value}" for key, value in sorted(counts["preclass"].items())),
        f"tied pins kept   {counts['tied_pins_kept']} (scan enable, clock or scan-in cone)",
        f"SRAMs            {len(model.memories)}, {counts['memory_ports']} memory port bits",
        f"floating pins    {len(model.floating_pins)}",
        f"off-chain flops  {' '.join(model.spare_flops)}",
        f"run time         {counts['seconds']} s ({counts['liberty_seconds']} s reading Liberty)",
    ]
    return "\n".join(lines)


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(description="Write the test model of a routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--scan", help="chain and port file for the STIL writer")
    parser.add_argument("--no-new-records", action="store_true",
                        help="leave out the preclass, memory and memport records")
    arguments = parser.parse_args(argv)
    try:
        model = build(arguments.netlist, arguments.liberty)
    except (ModelError, lib_module.LibertyError, net_module.NetlistError) as error:
        sys.exit(f"model: {error}")
    write(model, arguments.model, records=not arguments.no_new_records)
    if arguments.scan:
        write_scan(model, arguments.scan)
    print(summary(model))


if __name__ == "__main__":
    main()

# ==============================================================================
# test_engine.py  Pattern generator engine on small hand-written models
# ==============================================================================

import glob
import os
import random
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = os.path.join(ROOT, "dft", "tests", "models")


# ------------------------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------------------------

@pytest.fixture(scope="session")
def engine(tmp_path_factory):
    # The sources are compiled side by side, since the build takes most of
    # the tests' time
    folder = tmp_path_factory.mktemp("engine")
    binary = str(folder / "atpg")
    sources = sorted(glob.glob(os.path.join(ROOT, "dft", "atpg", "*.cpp")))
    objects = [str(folder / (os.path.basename(source)[:-4] + ".o")) for source in sources]
    jobs = [subprocess.Popen(["g++", "-O2", "-std=c++17", "-pthread", "-c", source, "-o", target])
            for source, target in zip(sources, objects)]
    codes = [job.wait() for job in jobs]
    assert codes == [0] * len(jobs), "engine sources do not compile"
    subprocess.run(["g++", "-pthread"] + objects + ["-o", binary], check=True)
    return binary


def run(engine, model, folder, seed=1, threads=1, extra=()):
    patterns = os.path.join(folder, "patterns.txt")
    faults = os.path.join(folder, "faults.txt")
    command = [engine, "--model", model, "--patterns", patterns, "--faults", faults,
               "--seed", str(seed), "--threads", str(threads), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result, patterns, faults


def classes(engine, name, folder, **options):
    result, patterns, faults = run(engine, os.path.join(MODELS, name), str(folder), **options)
    assert result.returncode == 0, result.stderr
    found = {}
    with open(faults) as file:
        for line in file:
            if line.startswith("fault "):
                _, fault, kind = line.split()
                found[int(fault)] = kind
    return found, patterns


def records(path):
    with open(path) as file:
        return [line.split() for line in file]


# ------------------------------------------------------------------------------
# Fault classes
# ------------------------------------------------------------------------------

def test_consensus_term_is_redundant(engine, tmp_path):
    found, _ = classes(engine, "redundant.model", tmp_path)
    assert len(found) == 16
    for fault in (4, 6, 8):
        assert found[fault] == "UR"
    for fault in set(found) - {4, 6, 8}:
        assert found[fault] == "DS"


def test_memory_path_is_untestable_not_redundant(engine, tmp_path):
    found, _ = classes(engine, "memory.model", tmp_path)
    for fault in (0, 1, 2, 4, 5, 6):
        assert found[fault] == "AU"
    assert found[3] == "DS"


def test_tied_and_unused(engine, tmp_path):
    found, _ = classes(engine, "tied.model", tmp_path)
    assert found[0] == "TI"
    assert found[2] == "TI"
    assert found[3] == "UU"
    assert found[4] == "UU"
    assert found[1] == "DS"


def test_chain_test_catches_clock_and_scan_enable(engine, tmp_path):
    found, patterns = classes(engine, "chain.model", tmp_path, threads=2)

    # Gated clock and flop clock pins, behind a gate that only shift opens
    assert found[0] == "DC"
    assert found[1] == "DC"
    assert found[2] == "DC"

    # Scan enable pins stuck at 0 and the scan path
    for fault in (5, 6, 7, 10, 11, 21):
        assert found[fault] == "DC"

    # Capture through the ungated flop, tie cell and unused reset
    assert found[8] == "DS"
    assert found[19] == "TI"
    assert found[23] == "UU"

    # The gated flop never captures, so its D pin is redundant
    assert found[16] == "UR"
    assert found[9] == "AU"

    lines = records(patterns)
    assert lines[0] == ["patterns", "chain3", "inputs", "5", "outputs", "2", "flops", "3", "chains", "1"]
    assert ["chaintest", "3"] in lines
    assert ["unload1", "0", "110"] in lines
    assert ["unload2", "0", "110"] in lines
    for line in lines:
        if line[0] == "load":
            assert set(line[1]) <= {"0", "1"} and len(line[1]) == 3
        if line[0] == "force":
            assert len(line[1]) == 5 and line[1][0] == "1" and line[1][1] == "0"
    assert lines[-1] == ["end"]


# ------------------------------------------------------------------------------
# Scan models built in place
# ------------------------------------------------------------------------------

class ScanModel:
    """One chain of kit scan flops (IQN = !(SE ? SI : D)), clocked from clk."""

    def __init__(self, name):
        self.lines = [f"model {name}"]
        self.count = 0
        self.flops = []
        self.faults = []
        self.clock = self.node("INPUT")
        self.scan_enable = self.node("INPUT")
        self.scan_in = self.node("INPUT")
        self.lines.append(f"input {self.clock} clock - clk")
        self.lines.append(f"input {self.scan_enable} scan_enable 1 scan_en")
        self.lines.append(f"input {self.scan_in} scan_in - scan_in[0]")
        self.last = self.scan_in

    def node(self, op, *fanin):
        number = self.count
        self.count += 1
        self.lines.append(f"node {number} {op} " + " ".join(map(str, fanin)))
        return number

    def data_input(self, name):
        number = self.node("INPUT")
        self.lines.append(f"input {number} data 0 {name}")
        return number

    def flop(self, name, data, clock=None):
        state = self.node("STATE")
        scan_enable = self.node("BUF", self.scan_enable)
        scan_in = self.node("BUF", self.last)
        data_pin = self.node("BUF", data)
        not_data = self.node("NOT", data_pin)
        first = self.node("AND", not_data, self.node("NOT", scan_enable))
        second = self.node("AND", not_data, self.node("NOT", scan_in))
        third = self.node("AND", scan_enable, self.node("NOT", scan_in))
        next_state = self.node("OR", first, second, third)
        clock_pin = self.node("BUF", self.clock if clock is None else clock)
        self.lines.append(f"flop {len(self.flops)} {state} {next_state} {clock_pin} {name}")
        self.flops.append(name)
        self.last = state
        return {"state": state, "data": data_pin, "clock": clock_pin}

    def fault(self, node, value, instance, pin, unit="top"):
        self.faults.append(f"fault {len(self.faults)} {node} {value} {instance} {pin} {unit}")
        return len(self.faults) - 1

    def write(self, path, extra=()):
        scan_out = self.node("BUF", self.last)
        self.lines.append(f"output {scan_out} scan_out scan_out[0]")
        length = len(self.flops)
        self.lines.append(f"chain 0 {self.scan_in} {scan_out} {length} {length % 2}")
        path.write_text("\n".join(self.lines + self.faults + list(extra)) + "\n")
        return str(path)


def clock_model(path):
    """Two flops behind one clock buffer, a third on the root clock; the
    first's D is an SRAM bit, so the chain test sees the buffer only with
    the D input unknown."""
    model = ScanModel("clocks")
    read = model.node("MEMOUT")
    data = model.data_input("d")
    buffer = model.node("BUF", model.clock)
    first = model.flop("u_f0", read, clock=buffer)
    second = model.flop("u_f1", model.node("XOR", first["state"], data), clock=buffer)
    third = model.flop("u_f2", model.node("AND", second["state"], data))
    faults = {
        "buffer": model.fault(buffer, 0, "u_ckbuf", "Y"),
        "clock pin": model.fault(second["clock"], 0, "u_f1", "CLK"),
        "root pin": model.fault(third["clock"], 0, "u_f2", "CLK"),
        "xor": model.fault(second["data"], 1, "u_f1", "D"),
    }
    return model.write(path), faults


def memory_model(path):
    """One two-word SRAM of one bit: the write data come from a gate that
    nothing else reads, the read data go to a flop."""
    model = ScanModel("sram")
    write_enable = model.data_input("we")
    read_enable = model.data_input("re")
    read_address = model.data_input("ra")
    data = model.data_input("d")
    enable = model.data_input("e")
    address = model.flop("u_addr", model.data_input("a"))
    read = model.node("MEMOUT")
    model.flop("u_q", read)
    gate = model.node("AND", data, enable)
    ports = {
        "wclk": model.node("BUF", model.clock),
        "rclk": model.node("BUF", model.clock),
        "wen": model.node("BUF", write_enable),
        "ren": model.node("BUF", read_enable),
        "waddr": model.node("BUF", address["state"]),
        "raddr": model.node("BUF", read_address),
        "wdata": model.node("BUF", gate),
        "wmask": model.node("CONST1"),
    }
    extra = ["memory 0 u_ram 2 1", f"memport 0 rdata 0 {read}"]
    for role, node in ports.items():
        model.lines.append(f"memin {node} u_ram/{role}")
        extra.append(f"memport 0 {role} 0 {node}")
    faults = {
        "gate 0": model.fault(gate, 0, "u_and", "Y"),
        "gate 1": model.fault(gate, 1, "u_and", "Y"),
        "read": model.fault(read, 1, "u_q", "D", "u_q"),
    }
    return model.write(path, extra), faults


def test_dead_clock_is_chain_test_only(engine, tmp_path):
    model, faults = clock_model(tmp_path / "clocks.model")
    result, patterns, fault_file = run(engine, model, str(tmp_path))
    assert result.returncode == 0, result.stderr
    found = {int(line.split()[1]): line.split()[2] for line in open(fault_file) if line.startswith("fault ")}

    # Capture patterns would see a held flop, but a dead clock counts only
    # when the chain test proves it for every power-up value
    assert found[faults["buffer"]] == "DC"
    assert found[faults["clock pin"]] == "DC"
    assert found[faults["root pin"]] == "DC"
    assert found[faults["xor"]] == "DS"


def test_memory_pattern_detects_write_data(engine, tmp_path):
    model, faults = memory_model(tmp_path / "sram.model")
    without = tmp_path / "without"
    without.mkdir()
    result, _, fault_file = run(engine, model, str(without), extra=("--memory-patterns", "0"))
    assert result.returncode == 0, result.stderr
    found = {int(line.split()[1]): line.split()[2] for line in open(fault_file) if line.startswith("fault ")}
    assert found[faults["gate 0"]] == "AU"
    assert found[faults["gate 1"]] == "AU"
    assert found[faults["read"]] == "AU"

    result, patterns, fault_file = run(engine, model, str(tmp_path))
    assert result.returncode == 0, result.stderr
    found = {int(line.split()[1]): line.split()[2] for line in open(fault_file) if line.startswith("fault ")}
    assert found[faults["gate 0"]] == "DS"
    assert found[faults["gate 1"]] == "DS"
    assert found[faults["read"]] == "DS"

    # Three force and measure pairs per memory pattern, the read data known
    # in the last capture
    lines = records(patterns)
    starts = [k for k, line in enumerate(lines) if line[0] == "pattern" and line[2:] == ["captures", "3"]]
    assert starts
    for k in starts:
        assert [line[0] for line in lines[k + 1:k + 9]] == [
            "load", "force", "measure", "force", "measure", "force", "measure", "capture"]
        assert lines[k + 8][1][1] in "01"


def test_memory_patterns_are_deterministic(engine, tmp_path):
    model, _ = memory_model(tmp_path / "sram.model")
    outputs = []
    for name in ("first", "second"):
        folder = tmp_path / name
        folder.mkdir()
        result, patterns, faults = run(engine, model, str(folder), seed=3, threads=3)
        assert result.returncode == 0, result.stderr
        outputs.append((open(patterns, "rb").read(), open(faults, "rb").read()))
    assert outputs[0] == outputs[1]
    assert b" captures 3\n" in outputs[0][0]


# ------------------------------------------------------------------------------
# Preclassified faults
# ------------------------------------------------------------------------------

def with_records(tmp_path, name, extra):
    with open(os.path.join(MODELS, name)) as file:
        text = file.read()
    model = tmp_path / name
    model.write_text(text + "\n".join(extra) + "\n")
    return str(model)


def test_shift_only_line_is_never_redundant(engine, tmp_path):
    model = with_records(tmp_path, "redundant.model", ["preclass 4 AUSHIFT shift"])
    result, _, faults = run(engine, model, str(tmp_path))
    assert result.returncode == 0, result.stderr
    found = {int(line.split()[1]): line.split()[2] for line in open(faults) if line.startswith("fault ")}
    assert found[4] == "AU"
    assert found[6] == "UR"
    assert found[8] == "UR"


def test_preclass_is_final(engine, tmp_path):
    model = with_records(tmp_path, "tied.model", ["preclass 1 UR tied_pins", "preclass 5 UU unconnected",
                                                  "preclass 3 TI spare"])
    result, _, faults = run(engine, model, str(tmp_path))
    assert result.returncode == 0, result.stderr
    found = {int(line.split()[1]): line.split()[2] for line in open(faults) if line.startswith("fault ")}
    assert found[1] == "UR"
    assert found[5] == "UU"

    # Tied takes precedence over unused
    assert found[3] == "TI"
    assert found[6] == "DS"


@pytest.mark.parametrize("line", ["preclass 1 XX tied_pins", "preclass 99 UR tied_pins", "preclass 1 UR",
                                  "preclass 1 UR tied_pins;preclass 1 TI spare", "memory 0 u_ram 2 1",
                                  "memory 1 u_ram 2 1", "memport 0 rdata 0 3", "memroute 0 rdata 0 3"])
def test_bad_new_record_fails(engine, tmp_path, line):
    model = with_records(tmp_path, "tied.model", line.split(";"))
    result, _, _ = run(engine, model, str(tmp_path))
    assert result.returncode != 0
    assert "error" in result.stderr


def test_memory_port_on_plain_node_fails(engine, tmp_path):
    path, _ = memory_model(tmp_path / "sram.model")
    text = open(path).read().replace("memport 0 wen 0", "memport 0 wen 0 0 #", 1)
    bad = tmp_path / "bad.model"
    bad.write_text(text)
    result, _, _ = run(engine, str(bad), str(tmp_path))
    assert result.returncode != 0
    assert "memin" in result.stderr


# ------------------------------------------------------------------------------
# Bad models
# ------------------------------------------------------------------------------

def test_loop_is_reported(engine, tmp_path):
    result, _, _ = run(engine, os.path.join(MODELS, "loop.model"), str(tmp_path))
    assert result.returncode != 0
    assert "combinational loop through nodes 1 2" in result.stderr


def test_unknown_op_fails(engine, tmp_path):
    result, _, _ = run(engine, os.path.join(MODELS, "unknown_op.model"), str(tmp_path))
    assert result.returncode != 0
    assert "unknown op" in result.stderr


@pytest.mark.parametrize("line", ["nodes 9 BUF 0", "node 5 AND", "node 5 XOR 0", "fault 2 9 0 u_x Y top",
                                  "output 1 data", "flop 0 0 0 0 u_f"])
def test_bad_record_fails(engine, tmp_path, line):
    with open(os.path.join(MODELS, "tied.model")) as file:
        text = file.read()
    model = tmp_path / "bad.model"
    model.write_text(text + line + "\n")
    result, _, _ = run(engine, str(model), str(tmp_path))
    assert result.returncode != 0
    assert "error" in result.stderr


# ------------------------------------------------------------------------------
# Determinism
# ------------------------------------------------------------------------------

def write_random_model(path, seed):
    generator = random.Random(seed)
    lines = ["model random"]
    inputs = 12
    flops = 24
    gates = 400
    nodes = []
    for n in range(inputs):
        lines.append(f"node {n} INPUT")
        lines.append(f"input {n} data 0 in[{n}]")
        nodes.append(n)
    states = list(range(inputs, inputs + flops))
    for n in states:
        lines.append(f"node {n} STATE")
        nodes.append(n)
    ops = ["AND", "NAND", "OR", "NOR", "XOR", "NOT", "BUF"]
    for n in range(inputs + flops, inputs + flops + gates):
        op = generator.choice(ops)
        count = 1 if op in ("NOT", "BUF") else generator.choice([2, 2, 3])
        fanin = generator.sample(nodes[-80:], count)
        lines.append(f"node {n} {op} " + " ".join(map(str, fanin)))
        nodes.append(n)
    last = inputs + flops + gates
    for k in range(8):
        lines.append(f"output {last - 1 - k} data out[{k}]")
    for f, state in enumerate(states):
        lines.append(f"flop {f} {state} {last - 20 - f} {inputs - 1} u_f{f}")
    fault = 0
    for n in range(last):
        for value in (0, 1):
            lines.append(f"fault {fault} {n} {value} g{n} Y top")
            fault += 1
    path.write_text("\n".join(lines) + "\n")


def test_same_seed_same_files(engine, tmp_path):
    model = tmp_path / "random.model"
    write_random_model(model, 7)
    outputs = []
    for name in ("first", "second"):
        folder = tmp_path / name
        folder.mkdir()
        result, patterns, faults = run(engine, str(model), str(folder), seed=5, threads=3)
        assert result.returncode == 0, result.stderr
        with open(patterns, "rb") as file:
            pattern_bytes = file.read()
        with open(faults, "rb") as file:
            fault_bytes = file.read()
        outputs.append((pattern_bytes, fault_bytes))
    assert outputs[0] == outputs[1]
    assert outputs[0][0].count(b"\npattern ") > 0

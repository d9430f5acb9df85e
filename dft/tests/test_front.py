# ==============================================================================
# test_front.py  Pattern generator front end, STIL writer and reports
# ==============================================================================

import dataclasses
import json
import os
import random
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from dft import liberty, model, netlist, patterns, stil  # noqa: E402

NETLISTS = os.path.join(ROOT, "dft", "tests", "netlists")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
             "fakeregfile_128x64.lib"]


# ------------------------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------------------------

@pytest.fixture(scope="session")
def liberty_paths():
    paths = os.environ.get("DFT_LIBERTY", "").split() or [os.path.join(KIT, name) for name in KIT_FILES]
    missing = [path for path in paths if not os.path.exists(path)]
    assert not missing, f"kit Liberty not found: {missing}"
    return paths


@pytest.fixture(scope="session")
def library(liberty_paths):
    return liberty.load(liberty_paths)


@pytest.fixture(scope="session")
def engine(tmp_path_factory):
    given = os.environ.get("DFT_ATPG")
    if given:
        assert os.access(given, os.X_OK), f"DFT_ATPG={given} is not an executable"
        return given
    sources = sorted(os.path.join(ROOT, "dft", "atpg", name) for name in os.listdir(os.path.join(ROOT, "dft", "atpg"))
                     if name.endswith(".cpp"))
    assert sources, "no engine sources in dft/atpg"
    assert shutil.which("g++"), "g++ not found"
    target = str(tmp_path_factory.mktemp("engine") / "atpg")
    subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", *sources, "-o", target], check=True)
    return target


def build(name, library):
    return model.build(os.path.join(NETLISTS, name), [], library=library)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def test_clock_gate_latch_from_statetable(library):
    cell = library.cell("ICGx1_ASAP7_75t_L")
    assert cell.kind == "clock_gate"
    names = ["ENA", "SE"]
    expected = liberty.truth_table(("or", [("var", "ENA"), ("var", "SE")]), names)
    assert liberty.truth_table(cell.latch_function, names) == expected


def test_scan_flop_pins(library):
    cell = library.cell("SDFHx1_ASAP7_75t_R")
    assert cell.kind == "flop"
    assert model._scan_pins(cell) == ("SE", "SI", 1)
    assert cell.pins["QN"].function == ("var", cell.flops[0].state)


def test_tie_and_macro_cells(library):
    assert library.cell("TIELOx1_ASAP7_75t_R").kind == "tie"
    sram = library.cell("fakeregfile_128x64")
    assert sram.kind == "macro"
    bits = [name for name, _ in sram.signal_pins()]
    assert len(bits) == 2 + 64 * 3 + 7 * 2 + 2
    assert "rdata_out[63]" in bits and "waddr_in[0]" in bits


def test_unparsed_function_fails():
    for text in ("A * (B", "A ~ B", "A +"):
        with pytest.raises(liberty.LibertyError):
            liberty.parse_function(text)


def test_factored_functions_match(library):
    functions = [pin.function for name in ("FAx1_ASAP7_75t_R", "MAJx2_ASAP7_75t_R", "XNOR2x2_ASAP7_75t_R")
                 for pin in library.cell(name).pins.values() if pin.function is not None]
    functions.append(liberty.parse_function("(!A1 * !A2) + (!B1 * !B2)"))
    functions.append(liberty.parse_function("(A1 * B1 * C) + (A1 * B2 * C) + (A2 * B1 * C) + (A2 * B2 * C)"))
    for function in functions:
        names = liberty.variables(function)
        built = model.structure(function)
        assert liberty.truth_table(built, names) == liberty.truth_table(function, names)
    assert model.structure(functions[-2]) == \
        ("not", ("and", [("or", [("var", "A1"), ("var", "A2")]), ("or", [("var", "B1"), ("var", "B2")])]))
    assert model.structure(functions[-1])[0] == "and"


SMALL_LIBRARY = """
library (small) {
  cell (HALF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A" }
    pin (Z) { direction : output; }
  }
  cell (ODD) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A ~ A"; }
  }
}
"""


def test_output_without_function_fails(tmp_path, liberty_paths):
    path = tmp_path / "small.lib"
    path.write_text(SMALL_LIBRARY.replace('function : "A ~ A";', 'function : "A";'))
    design = tmp_path / "half.v"
    design.write_text("module half (a, y);\n input a;\n output y;\n HALF u0 (.A(a), .Y(y));\nendmodule\n")
    with pytest.raises(model.ModelError, match="no function"):
        model.build(str(design), [str(path)])
    path.write_text(SMALL_LIBRARY)
    with pytest.raises(liberty.LibertyError, match="unparsed"):
        liberty.load([str(path)])


# ------------------------------------------------------------------------------
# Netlist and model
# ------------------------------------------------------------------------------

def test_netlist_concatenations_and_constants():
    design = netlist.read(os.path.join(NETLISTS, "shadow.v"))
    sram = next(instance for instance in design.instances if instance.cell == "fakeregfile_128x64")
    assert sram.name == "u_buf.u_sram"
    assert sram.connections["wdata_in"][:61] == [netlist.CONST0] * 61
    assert sram.connections["wdata_in"][61:] == ["w2", "w1", "w0"]
    assert sram.connections["wmask_in"] == [netlist.CONST1] * 64
    assert sram.connections["rdata_out"][0] == "read_unused[61]"


def test_pair_model(library):
    built = build("pair.v", library)
    assert [len(chain.cells) for chain in built.chains] == [3, 4]
    assert [chain.inversion for chain in built.chains] == [1, 1]
    assert built.chains[1].cells[0] == "u_ctl.r2$_DFF_P_"
    assert len(built.flops) == 7 and not built.spare_flops
    assert len(built.faults) == 2 * 86
    clock = [fault for fault in built.faults if (fault.instance, fault.pin) in
             (("clkbuf_root", "Y"), ("u_core.u_gate", "GCLK"), ("u_core.r1$_DFF_P_", "CLK"))]
    assert len(clock) == 6 and all(fault.value == 0 for fault in clock)
    assert sorted(fault.stuck for fault in clock) == [0, 0, 0, 1, 1, 1]
    units = {fault.instance: fault.unit for fault in built.faults}
    assert units["dangling_inverter"] == "top"
    assert units["scan_in_1_inverter"] == "u_ctl"


def test_unknown_cell_fails(tmp_path, library):
    text = open(os.path.join(NETLISTS, "pair.v")).read().replace("OR3x1_ASAP7_75t_R", "OR3x9_ASAP7_75t_R")
    path = tmp_path / "unknown.v"
    path.write_text(text)
    with pytest.raises(model.ModelError, match="unknown cell OR3x9_ASAP7_75t_R"):
        model.build(str(path), [], library=library)


def test_untraced_clock_fails(tmp_path, library):
    text = open(os.path.join(NETLISTS, "pair.v")).read()
    text = text.replace("SDFHx1_ASAP7_75t_R \\u_ctl.r5$_DFF_P_  (.CLK(clk_root)",
                        "SDFHx1_ASAP7_75t_R \\u_ctl.r5$_DFF_P_  (.CLK(b)")
    path = tmp_path / "clock.v"
    path.write_text(text)
    with pytest.raises(model.ModelError, match="r5.*clock does not trace"):
        model.build(str(path), [], library=library)


def _read_model(path):
    nodes, inputs, outputs, flops = {}, [], [], []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "node":
            nodes[int(words[1])] = (words[2], [int(word) for word in words[3:]])
        elif words[0] == "input":
            inputs.append((int(words[1]), words[2], words[3], words[4]))
        elif words[0] == "output":
            outputs.append((int(words[1]), words[3]))
        elif words[0] == "flop":
            flops.append((int(words[2]), int(words[3]), int(words[4]), words[5]))
    return nodes, inputs, outputs, flops


def _evaluate(nodes, values, node):
    if node in values:
        return values[node]
    op, fanins = nodes[node]
    operands = [_evaluate(nodes, values, fanin) for fanin in fanins]
    if op in ("BUF", "NOT"):
        result = operands[0]
    elif op in ("AND", "NAND"):
        result = int(all(operands))
    elif op in ("OR", "NOR"):
        result = int(any(operands))
    elif op in ("XOR", "XNOR"):
        result = sum(operands) % 2
    elif op in ("CONST0", "CONST1"):
        result = int(op == "CONST1")
    else:
        raise AssertionError(f"node {node} {op} has no value")
    if op in ("NOT", "NAND", "NOR", "XNOR"):
        result ^= 1
    values[node] = result
    return result


def test_scan_strings_through_the_model(tmp_path, library):
    built = build("pair.v", library)
    model_path = tmp_path / "pair.model"
    scan_path = tmp_path / "pair.scan.json"
    model.write(built, str(model_path))
    model.write_scan(built, str(scan_path))
    scan = json.load(open(scan_path))
    nodes, inputs, outputs, flops = _read_model(model_path)
    flop_index = {name: index for index, name in enumerate(scan["flops"])}
    loop = max(len(chain["cells"]) for chain in scan["chains"])
    generator = random.Random(7)

    for _ in range(4):
        load = "".join(generator.choice("01") for _ in flops)
        strings = {chain["scan_in"]: stil.scan_in_string(chain, load, flop_index) for chain in scan["chains"]}
        expected_out = {chain["scan_out"]: stil.scan_out_string(chain, load, flop_index)
                        for chain in scan["chains"]}
        state = [generator.randint(0, 1) for _ in flops]
        for cycle in range(2 * loop):
            values = {}
            for node, role, shift, name in inputs:
                if role == "scan_in":
                    text = strings[name]
                    position = cycle - (loop - len(text))
                    values[node] = int(text[position]) if 0 <= position < len(text) else 0
                else:
                    values[node] = 1 if role in ("clock", "scan_enable") else int(shift)
            for index, (state_node, _, _, _) in enumerate(flops):
                values[state_node] = state[index]
            if cycle >= loop:
                for node, name in outputs:
                    position = cycle - loop
                    if name in expected_out and position < len(expected_out[name]):
                        level = "LH"[_evaluate(nodes, values, node)]
                        assert level == expected_out[name][position], (name, position)
            assert all(_evaluate(nodes, values, enable) == 1 for _, _, enable, _ in flops)
            state = [_evaluate(nodes, values, next_node) for _, next_node, _, _ in flops]
            if cycle == loop - 1:
                assert "".join(map(str, state)) == load
                # the second half unloads what the first half loaded
                strings = {name: "0" * len(text) for name, text in strings.items()}


# ------------------------------------------------------------------------------
# Pattern file and STIL
# ------------------------------------------------------------------------------

def _faults_by_pin(built):
    found = {}
    for fault_id, name, reason in built.preclasses:
        fault = built.faults[fault_id]
        found[(fault.instance, fault.pin, fault.stuck)] = (name, reason)
    return found


def test_classes_from_structure(library):
    built = build("amend.v", library)
    found = _faults_by_pin(built)
    assert found[("u_core.tied", "B", 1)] == ("UR", "tied_pins")
    assert found[("u_core.tied", "C", 1)] == ("UR", "tied_pins")
    for key in (("u_core.tied", "B", 0), ("u_core.tied", "A", 1), ("u_core.shared_driver", "Y", 1)):
        assert key not in found, key
    for value in (0, 1):
        assert found[("u_core.adder", "SN", value)] == ("UU", "unconnected")
        for instance, pin in (("scan_in_buffer", "A"), ("scan_in_buffer", "Y"), ("u_core.r0$_DFF_P_", "SI"),
                              ("u_core.r1$_DFF_P_", "SI")):
            assert found[(instance, pin, value)] == ("AUSHIFT", "shift")
        # q0 also feeds the adder, so its driver is seen in capture
        assert ("u_core.r0$_DFF_P_", "QN", value) not in found
    assert len(built.faults) == 2 * 25


def test_one_load_means_one_pin(library):
    built = build("amend.v", library)
    node = {(fault.instance, fault.pin): fault.node for fault in built.faults}
    # two pins of one cell on a net are two loads, each with a node of its own
    assert len({node[("u_core.tied", "B")], node[("u_core.tied", "C")], node[("u_core.shared_driver", "Y")]}) == 3
    # a net with one load pin shares the driver's node
    assert node[("u_core.tied", "Y")] == node[("u_core.r0$_DFF_P_", "D")]


def _with_spare(tmp_path, output=""):
    text = open(os.path.join(NETLISTS, "amend.v")).read()
    spare = (" TIELOx1_ASAP7_75t_R spare_tie (.L(low));\n"
             f" SDFHx1_ASAP7_75t_R spare_flop (.CLK(low), .D(low), .SE(low), .SI(low), .QN({output}));\n"
             "endmodule\n")
    text = text.replace(" wire q1;", " wire q1;\n wire low;").replace("endmodule\n", spare)
    if output:
        text = text.replace(" wire low;", f" wire low;\n wire {output};").replace(".A(q1),", f".A({output}),")
    path = tmp_path / "spare.v"
    path.write_text(text)
    return str(path)


def test_spare_flop_classes(tmp_path, library):
    built = model.build(_with_spare(tmp_path), [], library=library)
    assert built.spare_flops == ["spare_flop"]
    found = _faults_by_pin(built)
    for pin in ("CLK", "D", "SE", "SI"):
        assert found[("spare_flop", pin, 0)] == ("TI", "spare")
        assert found[("spare_flop", pin, 1)] == ("UU", "spare")
    assert found[("spare_flop", "QN", 0)] == ("UU", "unconnected")


def test_memory_records(tmp_path, library):
    built = build("shadow.v", library)
    assert built.memories == [(0, "u_buf.u_sram", 128, 64)]
    roles = {}
    for memory, role, bit, node in built.memports:
        assert memory == 0
        roles.setdefault(role, {})[bit] = node
    sizes = {role: len(bits) for role, bits in roles.items()}
    assert sizes == {"rclk": 1, "wclk": 1, "ren": 1, "wen": 1, "raddr": 7, "waddr": 7,
                     "rdata": 64, "wdata": 64, "wmask": 64}
    memins = {name.split("/", 1)[1]: node for node, name in built.memins}
    assert roles["rclk"][0] == memins["rclk"] and roles["wclk"][0] == memins["wclk"]
    assert roles["wen"][0] == memins["wen_in"] and roles["waddr"][6] == memins["waddr_in[6]"]
    assert roles["wdata"][0] == memins["wdata_in[0]"] and roles["wmask"][63] == memins["wmask_in[63]"]
    assert all(node in built.sram_outputs for node in roles["rdata"].values())
    # the read clock is the clock network's alive node, not a data input
    assert built.nodes[roles["rclk"][0]][0] in ("BUF", "INPUT")

    path = tmp_path / "shadow.model"
    model.write(built, str(path))
    records = [line.split() for line in open(path)]
    assert ["memory", "0", "u_buf.u_sram", "128", "64"] in records
    assert sum(1 for words in records if words[0] == "memport") == 210
    assert ["memport", "0", "rclk", "0", str(roles["rclk"][0])] in records
    model.write(built, str(path), records=False)
    assert not [line for line in open(path) if line.split()[0] in ("memory", "memport", "preclass")]


def test_memory_roles_need_the_liberty_groups(library):
    sram = library.cell("fakeregfile_128x64")
    words, width, roles = model.memory_roles(sram)
    assert (words, width, roles["wmask_in"], roles["wdata_in"], roles["rclk"]) == (128, 64, "wmask", "wdata", "rclk")
    with pytest.raises(model.ModelError, match="no memory group"):
        model.memory_roles(dataclasses.replace(sram, memory=None))
    pins = dict(sram.pins)
    pins["wdata_in"] = dataclasses.replace(pins["wdata_in"], memory_write=None)
    with pytest.raises(model.ModelError, match="pin roles"):
        model.memory_roles(dataclasses.replace(sram, pins=pins))


def test_pattern_reader_rejects_bad_lines(tmp_path):
    good = ["patterns pair inputs 8 outputs 4 flops 7 chains 2", "chaintest 4",
            "unload1 0 HHL", "unload1 1 0011", "unload2 0 001", "unload2 1 0011",
            "pattern 1", "load 0110011", "force 11010110", "measure X01X", "capture 01X1X01", "end"]
    path = tmp_path / "bad.patterns"
    path.write_text("\n".join(good) + "\n")
    with pytest.raises(stil.PatternError, match="unload1"):
        stil.read_patterns(str(path))
    good[2] = "unload1 0 001"
    path.write_text("\n".join(good) + "\n")
    stil.read_patterns(str(path))
    for index, line in ((7, "load 011001"), (10, "capture 01Z1X01"), (11, "ending")):
        broken = list(good)
        broken[index] = line
        path.write_text("\n".join(broken) + "\n")
        with pytest.raises(stil.PatternError):
            stil.read_patterns(str(path))


def _pair_scan(tmp_path, library):
    built = build("pair.v", library)
    path = tmp_path / "pair.scan.json"
    model.write_scan(built, str(path))
    return json.load(open(path))


def test_memory_pattern_in_stil(tmp_path, library):
    scan = _pair_scan(tmp_path, library)
    lines = ["patterns pair inputs 8 outputs 4 flops 7 chains 2", "chaintest 4",
             "unload1 0 001", "unload1 1 0011", "unload2 0 001", "unload2 1 0011",
             "pattern 1", "load 0110011", "force 11010110", "measure X01X", "capture 01X1X01",
             "pattern 2 captures 3", "load 1110000",
             "force 11010110", "measure X01X", "force 01010111", "measure 0XXX", "force 11110110", "measure 1100",
             "capture 0001X01", "end"]
    path = tmp_path / "memory.patterns"
    path.write_text("\n".join(lines) + "\n")
    pattern_set = stil.read_patterns(str(path))
    assert [pattern.captures for pattern in pattern_set.patterns] == [1, 3]
    assert stil.test_cycles(pattern_set, 4) == 5 * 4 + 4

    written = stil.write(scan, pattern_set, str(tmp_path / "memory.stil"))
    assert written == {"load_unload": 5, "capture": 4, "loop": 4}
    text = open(tmp_path / "memory.stil").read()
    body = text.split("Ann {* pattern 2, 3 captures *}")[1]
    calls = re.findall(r'Call "(\w+)"', body)
    assert calls == ["load_unload", "capture", "capture", "capture", "load_unload"]
    strobes = re.findall(r'"_po" = (\w+);', body)
    assert strobes == ["XLHX", "LXXX", "HHLL"]

    # every scan string runs the whole loop; the 3-cell chain pads its ends
    data = re.findall(r'"(scan_(?:in|out)\[\d\])" = (\w+);', text)
    assert data and all(len(value) == 4 for _, value in data)
    chain0 = [value for name, value in data if name == "scan_in[0]"]
    assert chain0[0] == "0001" and all(value[0] == "0" for value in chain0)
    assert all(value[-1] == "X" for name, value in data if name == "scan_out[0]")

    # ! marks each change of parity along the chain, as IEEE 1450 reads it
    marked = 0
    for chain in scan["chains"]:
        previous = 0
        for parity in chain["in_parity"]:
            marked += parity != previous
            previous = parity
    assert marked and text.count('! "') == marked
    assert "// A ! marks an inversion of the scan data" in text


def test_capture_lines_in_order(tmp_path):
    head = ["patterns pair inputs 8 outputs 4 flops 7 chains 2", "chaintest 4",
            "unload1 0 001", "unload1 1 0011", "unload2 0 001", "unload2 1 0011",
            "pattern 1 captures 2", "load 0110011"]
    path = tmp_path / "order.patterns"
    for body in (["force 11010110", "force 11010110", "measure X01X", "measure X01X"],
                 ["force 11010110", "measure X01X", "capture 01X1X01"],
                 ["force 11010110", "measure X01X", "force 11010110", "measure X01X", "force 11010110"],
                 ["measure X01X", "force 11010110", "measure X01X", "force 11010110", "capture 01X1X01"]):
        path.write_text("\n".join(head + body + ["end"]) + "\n")
        with pytest.raises(stil.PatternError):
            stil.read_patterns(str(path))
    head[6] = "pattern 1 captures 0"
    path.write_text("\n".join(head + ["end"]) + "\n")
    with pytest.raises(stil.PatternError):
        stil.read_patterns(str(path))


def test_class_totals_and_precedence():
    patterns.check_totals(["DS", "UR", "AU"], 3)
    for classes, count in ((["DS", "UR"], 3), (["DS", "UR", "XX"], 3)):
        with pytest.raises(patterns.FlowError):
            patterns.check_totals(classes, count)
    classes = ["UU", "AU", "UR", "UR", "UU", "AB"]
    preclasses = [(0, "TI", "spare"), (1, "UR", "tied_pins"), (2, "AUSHIFT", "shift"), (3, "UU", "unconnected"),
                  (4, "UR", "tied_pins"), (5, "UR", "tied_pins")]
    assert patterns.apply_preclasses(classes, preclasses) == 5
    assert classes == ["TI", "UR", "AU", "UU", "UU", "UR"]
    with pytest.raises(patterns.FlowError, match="by structure"):
        patterns.apply_preclasses(["DS"], [(0, "UR", "tied_pins")])


# ------------------------------------------------------------------------------
# Whole generator
# ------------------------------------------------------------------------------

def _generate(name, liberty_paths, engine, out):
    patterns.main(["--netlist", os.path.join(NETLISTS, name), "--liberty", *liberty_paths,
                   "--engine", engine, "--out", str(out), "--seed", "3", "--threads", "2"])
    classes = {}
    for line in open(out / "faults.txt"):
        name, value, instance, pin, _ = line.split()
        classes[(instance, pin, value)] = name
    return classes


def test_generator_on_pair(tmp_path, liberty_paths, engine):
    classes = _generate("pair.v", liberty_paths, engine, tmp_path)
    expected = {
        ("u_core.and_bc", "A", "sa0"): "UR", ("u_core.and_bc", "B", "sa0"): "UR",
        ("u_core.and_bc", "Y", "sa0"): "UR", ("u_core.or_f", "C", "sa0"): "UR",
        ("u_ctl.tie", "L", "sa0"): "TI", ("u_ctl.o3", "A", "sa0"): "TI",
        ("dangling_inverter", "A", "sa0"): "UU", ("dangling_inverter", "A", "sa1"): "UU",
        ("dangling_inverter", "Y", "sa0"): "UU", ("dangling_inverter", "Y", "sa1"): "UU",
    }
    for key, value in expected.items():
        assert classes[key] == value, key
    # a stopped clock is seen by a capture pattern as a held flop, or else by
    # the chain test
    for pin in ("CLK", "GCLK"):
        for value in ("sa0", "sa1"):
            assert classes[("u_core.u_gate", pin, value)] in ("DS", "DC")
            assert classes[("u_ctl.r2$_DFF_P_", "CLK", value)] in ("DS", "DC")
    # with scan enable stuck low the gate follows ENA in shift, which the
    # chain test may or may not see
    others = {key: value for key, value in classes.items()
              if key not in expected and key != ("u_core.u_gate", "SE", "sa0")}
    assert set(others.values()) <= {"DS", "DC"}, {key: value for key, value in others.items()
                                                  if value not in ("DS", "DC")}

    text = open(tmp_path / "pair.stil").read()
    assert text.startswith("STIL 1.0;")
    assert text.count("ScanChain ") == 2
    captures = text.count('Call "capture"')
    assert captures >= 1
    assert text.count('Call "load_unload"') == captures + 3
    assert patterns.check_verdict(str(tmp_path / "coverage.txt"))[0]


def test_generator_fails_below_target(tmp_path, liberty_paths, engine):
    classes = _generate("shadow.v", liberty_paths, engine, tmp_path)
    # memory patterns reach part of the shadow, and the rest stays AU
    assert classes[("u_buf.w0", "Y", "sa1")] in ("AU", "DS")
    assert list(classes.values()).count("AU") >= 10
    report = open(tmp_path / "coverage.txt").read()
    assert re.search(r"seen only at SRAM inputs +18$", report, re.M)
    assert re.search(r"fed only by SRAM outputs +10$", report, re.M)
    passed, line = patterns.check_verdict(str(tmp_path / "coverage.txt"))
    assert not passed and line.startswith("test coverage: FAIL ")


def test_generator_on_structural_classes(tmp_path, liberty_paths, engine):
    classes = _generate("amend.v", liberty_paths, engine, tmp_path)
    assert classes[("u_core.tied", "B", "sa1")] == "UR"
    assert classes[("u_core.tied", "C", "sa1")] == "UR"
    assert classes[("u_core.adder", "SN", "sa0")] == "UU"
    assert classes[("u_core.adder", "SN", "sa1")] == "UU"
    for instance, pin in (("scan_in_buffer", "A"), ("scan_in_buffer", "Y"), ("u_core.r0$_DFF_P_", "SI")):
        for value in ("sa0", "sa1"):
            assert classes[(instance, pin, value)] in ("DC", "DS", "AU")
    report = open(tmp_path / "coverage.txt").read()
    assert re.search(r"^ +2 +tied pins$", report, re.M)
    assert re.search(r"^  AUSHIFT shift +8$", report, re.M)
    assert re.search(r"^  single capture +\d+$", report, re.M)
    total = sum(int(match) for match in re.findall(r"^  [A-Z]{2} +(\d+) ", report, re.M))
    assert total == 50 and re.search(r"^  all +50$", report, re.M)


def test_generator_fails_on_an_observed_spare(tmp_path, liberty_paths, engine):
    netlist_path = _with_spare(tmp_path, "spare_q")
    with pytest.raises(SystemExit, match="spare flop faults end"):
        patterns.main(["--netlist", netlist_path, "--liberty", *liberty_paths, "--engine", engine,
                       "--out", str(tmp_path / "out"), "--seed", "3", "--threads", "2"])


def test_verdict_check_needs_one_verdict(tmp_path):
    path = tmp_path / "coverage.txt"
    assert not patterns.check_verdict(str(path))[0]
    path.write_text("test coverage: PASS 99.00 % against 98.0 %\ntest coverage: PASS 99.00 % against 98.0 %\n")
    assert not patterns.check_verdict(str(path))[0]
    path.write_text("test coverage: PASS 99.00 % against 98.0 %\n")
    assert patterns.check_verdict(str(path))[0]

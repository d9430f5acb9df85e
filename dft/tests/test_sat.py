# ==============================================================================
# test_sat.py  SAT search of the pattern generator and its solver
# ==============================================================================

import glob
import itertools
import os
import random
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ATPG = os.path.join(ROOT, "dft", "atpg")


# ------------------------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------------------------

@pytest.fixture(scope="session")
def engine(tmp_path_factory):
    binary = str(tmp_path_factory.mktemp("engine") / "atpg")
    sources = sorted(glob.glob(os.path.join(ATPG, "*.cpp")))
    subprocess.run(["g++", "-O2", "-std=c++17", "-pthread"] + sources + ["-o", binary], check=True)
    return binary


@pytest.fixture(scope="session")
def dimacs(tmp_path_factory):
    binary = str(tmp_path_factory.mktemp("dimacs") / "sat_dimacs")
    sources = [os.path.join(ROOT, "dft", "tests", "sat_dimacs.cpp"), os.path.join(ATPG, "sat_solver.cpp")]
    subprocess.run(["g++", "-O2", "-std=c++17", "-I", ATPG] + sources + ["-o", binary], check=True)
    return binary


def run(engine, model, folder, extra=()):
    patterns = os.path.join(folder, "patterns.txt")
    faults = os.path.join(folder, "faults.txt")
    command = [engine, "--model", str(model), "--patterns", patterns, "--faults", faults,
               "--seed", "1", "--threads", "2", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    found = {}
    with open(faults) as file:
        for line in file:
            if line.startswith("fault "):
                _, fault, kind = line.split()
                found[int(fault)] = kind
    return found, patterns, result.stdout


# ------------------------------------------------------------------------------
# Solver on small CNFs
# ------------------------------------------------------------------------------

def solve(dimacs, variables, clauses, limit=1000000):
    text = f"p cnf {variables} {len(clauses)}\n" + "".join(" ".join(map(str, c)) + " 0\n" for c in clauses)
    result = subprocess.run([dimacs, str(limit)], input=text, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    answer = lines[0].split()[1]
    if answer != "SATISFIABLE":
        return answer, None
    values = {int(word) for word in lines[1].split()[1:-1]}
    for clause in clauses:
        assert any(literal in values for literal in clause), f"model violates {clause}"
    return answer, values


def pigeonhole(holes):
    def variable(pigeon, hole):
        return pigeon * holes + hole + 1
    clauses = [[variable(p, h) for h in range(holes)] for p in range(holes + 1)]
    for h in range(holes):
        for a, b in itertools.combinations(range(holes + 1), 2):
            clauses.append([-variable(a, h), -variable(b, h)])
    return (holes + 1) * holes, clauses


def brute_force(variables, clauses):
    for values in itertools.product((False, True), repeat=variables):
        if all(any(values[abs(l) - 1] == (l > 0) for l in clause) for clause in clauses):
            return True
    return False


@pytest.mark.parametrize("holes", [3, 5, 7])
def test_pigeonhole_is_unsatisfiable(dimacs, holes):
    assert solve(dimacs, *pigeonhole(holes))[0] == "UNSATISFIABLE"


def test_conflict_limit_gives_unknown(dimacs):
    assert solve(dimacs, *pigeonhole(8), limit=10)[0] == "UNKNOWN"


def test_planted_instance_is_satisfied(dimacs):
    generator = random.Random(3)
    variables = 150
    hidden = [generator.random() < 0.5 for _ in range(variables)]
    clauses = []
    while len(clauses) < 600:
        clause = [generator.choice((-1, 1)) * generator.randint(1, variables) for _ in range(3)]
        if any(hidden[abs(l) - 1] == (l > 0) for l in clause):
            clauses.append(clause)
    answer, _ = solve(dimacs, variables, clauses)
    assert answer == "SATISFIABLE"


def test_small_instances_match_brute_force(dimacs):
    generator = random.Random(11)
    answers = set()
    for _ in range(60):
        variables = generator.randint(4, 9)
        clauses = [[generator.choice((-1, 1)) * generator.randint(1, variables) for _ in range(3)]
                   for _ in range(int(variables * 4.3))]
        answer, _ = solve(dimacs, variables, clauses)
        expected = "SATISFIABLE" if brute_force(variables, clauses) else "UNSATISFIABLE"
        assert answer == expected
        answers.add(answer)
    assert answers == {"SATISFIABLE", "UNSATISFIABLE"}


# ------------------------------------------------------------------------------
# Reference classes by exhaustive three-valued simulation
# ------------------------------------------------------------------------------

def read_model(path):
    nodes, inputs, outputs, memins, flops, faults = {}, [], [], [], [], []
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = words[0]
            if kind == "node":
                nodes[int(words[1])] = (words[2], [int(w) for w in words[3:]])
            elif kind == "input":
                inputs.append((int(words[1]), words[2]))
            elif kind == "output":
                outputs.append(int(words[1]))
            elif kind == "memin":
                memins.append(int(words[1]))
            elif kind == "flop":
                flops.append((int(words[2]), int(words[3]), int(words[4])))
            elif kind == "fault":
                faults.append((int(words[2]), int(words[3])))
    return nodes, inputs, outputs, memins, flops, faults


def evaluate(op, values, full):
    """Kleene evaluation on (one, zero) bit masks, as the engine evaluates"""
    if op == "BUF":
        return values[0]
    if op == "NOT":
        return values[0][1], values[0][0]
    if op in ("AND", "NAND", "OR", "NOR"):
        one, zero = (full, 0) if op in ("AND", "NAND") else (0, full)
        for a_one, a_zero in values:
            if op in ("AND", "NAND"):
                one, zero = one & a_one, zero | a_zero
            else:
                one, zero = one | a_one, zero & a_zero
        return (zero, one) if op in ("NAND", "NOR") else (one, zero)
    if op in ("XOR", "XNOR"):
        one, zero = values[0]
        for a_one, a_zero in values[1:]:
            one, zero = (one & a_zero) | (zero & a_one), (one & a_one) | (zero & a_zero)
        return (zero, one) if op == "XNOR" else (one, zero)
    if op == "CONST0":
        return 0, full
    if op == "CONST1":
        return full, 0
    raise ValueError(op)


def detectable(model, memory_free):
    """Per (node, value): some assignment of the free sources shows the fault"""
    nodes, inputs, outputs, memins, flops, faults = model
    free = [n for n, role in inputs if role in ("data", "scan_in")] + [state for state, _, _ in flops]
    if memory_free:
        free += [n for n, (op, _) in nodes.items() if op == "MEMOUT"]
    count = 1 << len(free)
    full = (1 << count) - 1
    source = {}
    for k, n in enumerate(free):
        period = 1 << (k + 1)
        block = ((1 << (1 << k)) - 1) << (1 << k)
        one = block * (full // ((1 << period) - 1))
        source[n] = (one, full ^ one)
    for n, role in inputs:
        if n not in source:
            source[n] = (full, 0) if role == "clock" else (0, full)
    order = sorted(nodes)

    def simulate(fault=None):
        values = {}
        for n in order:
            op, fanin = nodes[n]
            if fault and n == fault[0]:
                values[n] = (full, 0) if fault[1] else (0, full)
            elif n in source:
                values[n] = source[n]
            elif op in ("MEMOUT", "STATE", "INPUT"):
                values[n] = (0, 0)
            else:
                values[n] = evaluate(op, [values[i] for i in fanin], full)
        observed = [values[n] for n in outputs]
        for state, next_state, enable in flops:
            e, d, s = values[enable], values[next_state], values[state]
            observed.append(((e[0] & d[0]) | (e[1] & s[0]) | (d[0] & s[0]),
                             (e[0] & d[1]) | (e[1] & s[1]) | (d[1] & s[1])))
        if memory_free:
            observed += [values[n] for n in memins]
        return observed

    good = simulate()
    result = {}
    for fault in set(faults):
        bad = simulate(fault)
        result[fault] = any((g[0] & b[1]) | (g[1] & b[0]) for g, b in zip(good, bad))
    return result


def reference_classes(path):
    model = read_model(path)
    normal = detectable(model, False)
    free = detectable(model, True)
    return [("DS" if normal[f] else "AU" if free[f] else "UR") for f in model[5]]


# ------------------------------------------------------------------------------
# Test generation on models where PODEM aborts
# ------------------------------------------------------------------------------

def write_random_model(path, seed):
    generator = random.Random(seed)
    lines = ["model sat_random"]
    nodes = []
    for n in range(8):
        lines += [f"node {n} INPUT", f"input {n} data 0 in[{n}]"]
        nodes.append(n)
    for f, n in enumerate(range(8, 12)):
        lines.append(f"node {n} STATE")
        nodes.append(n)
    lines += ["node 12 MEMOUT", "node 13 MEMOUT"]
    nodes += [12, 13]
    ops = ["AND", "NAND", "OR", "NOR", "XOR", "XNOR", "NOT", "AND", "OR"]
    last = 14 + 90
    for n in range(14, last):
        op = generator.choice(ops)
        count = 1 if op == "NOT" else generator.choice([2, 2, 3])
        fanin = generator.sample(nodes[-24:], count)
        lines.append(f"node {n} {op} " + " ".join(map(str, fanin)))
        nodes.append(n)
    for k in range(4):
        lines.append(f"output {last - 1 - k} data out[{k}]")
    lines.append(f"memin {last - 5} u_ram/wdata[0]")
    for f, state in enumerate(range(8, 12)):
        lines.append(f"flop {f} {state} {last - 6 - f} {last - 10 - f} u_f{f}")
    fault = 0
    for n in range(last):
        for value in (0, 1):
            lines.append(f"fault {fault} {n} {value} g{n} Y top")
            fault += 1
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("seed", [4, 28])
def test_sat_decides_what_podem_aborts(engine, tmp_path, seed):
    model = tmp_path / "random.model"
    write_random_model(model, seed)
    expected = reference_classes(model)

    podem, _, _ = run(engine, model, str(tmp_path), ["--backtrack", "1", "--no-sat"])
    aborted = [f for f, kind in podem.items() if kind == "AB"]
    assert aborted, "PODEM decided every fault; the model does not exercise the SAT search"

    found, _, log = run(engine, model, str(tmp_path), ["--backtrack", "1"])
    assert "sat search" in log
    assert "AB" not in found.values()
    decided = {found[f] for f in aborted}
    assert "DS" in decided and ({"UR", "AU"} & decided)
    for fault, kind in found.items():
        if kind in ("TI", "UU"):
            continue
        assert kind == expected[fault], f"fault {fault}: engine {kind}, reference {expected[fault]}"


def simulate_pattern(model, load, force, fault=None):
    nodes, inputs, outputs, memins, flops, faults = model
    value = {}
    for (n, role), level in zip(inputs, force):
        value[n] = int(level)
    for (state, _, _), level in zip(flops, load):
        value[state] = int(level)
    for n in sorted(nodes):
        op, fanin = nodes[n]
        if fault and n == fault[0]:
            value[n] = fault[1]
        elif op in ("INPUT", "STATE"):
            pass
        elif op == "MEMOUT":
            value[n] = None
        else:
            bits = [value[i] for i in fanin]
            pair = evaluate(op, [(1, 0) if b == 1 else (0, 1) if b == 0 else (0, 0) for b in bits], 1)
            value[n] = 1 if pair[0] else 0 if pair[1] else None
    observed = [value[n] for n in outputs]
    for state, next_state, enable in flops:
        e, d, s = value[enable], value[next_state], value[state]
        observed.append(d if e == 1 else s if e == 0 else (d if d == s else None))
    return observed


def test_sat_tests_detect_in_simulation(engine, tmp_path):
    model_path = tmp_path / "random.model"
    write_random_model(model_path, 28)
    podem, _, _ = run(engine, model_path, str(tmp_path), ["--backtrack", "1", "--no-sat"])
    found, patterns, log = run(engine, model_path, str(tmp_path), ["--backtrack", "1"])
    assert "warning" not in log
    model = read_model(model_path)

    loaded = []
    with open(patterns) as file:
        for line in file:
            words = line.split()
            if words[0] == "load":
                load = words[1]
            elif words[0] == "force":
                loaded.append((load, words[1]))
    caught = [f for f, kind in podem.items() if kind == "AB" and found[f] == "DS"]
    assert caught
    for fault in caught:
        seen = False
        for load, force in loaded:
            good = simulate_pattern(model, load, force)
            bad = simulate_pattern(model, load, force, model[5][fault])
            if any(g is not None and b is not None and g != b for g, b in zip(good, bad)):
                seen = True
                break
        assert seen, f"fault {fault} is DS but no pattern shows it"


# ------------------------------------------------------------------------------
# Unknown values of the SRAM outputs
# ------------------------------------------------------------------------------

# y = a*m + a*!m is a in two-valued logic, but X for an unknown m, as the
# simulation evaluates it; z = b*m needs the SRAM bit
UNKNOWN_MODEL = """model unknown
node 0 INPUT
node 1 INPUT
node 2 MEMOUT
node 3 NOT 2
node 4 AND 0 2
node 5 AND 0 3
node 6 OR 4 5
node 7 AND 1 2
node 8 BUF 0
input 0 data 0 a
input 1 data 0 b
output 6 data y
output 7 data z
fault 0 8 0 u_a Y top
fault 1 1 0 u_b Y top
fault 2 0 0 a_port Y top
"""


def test_unknown_sram_bit_is_not_a_free_input(engine, tmp_path):
    model = tmp_path / "unknown.model"
    model.write_text(UNKNOWN_MODEL)
    found, _, _ = run(engine, model, str(tmp_path), ["--backtrack", "1"])
    assert found == {0: "UU", 1: "AU", 2: "AU"}
    assert reference_classes(model)[1:] == ["AU", "AU"]


def test_bad_conflict_limit_fails(engine, tmp_path):
    model = tmp_path / "unknown.model"
    model.write_text(UNKNOWN_MODEL)
    command = [engine, "--model", str(model), "--patterns", str(tmp_path / "p"), "--faults", str(tmp_path / "f"),
               "--seed", "1", "--threads", "1", "--sat-conflicts", "0"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "--sat-conflicts" in result.stderr

# ==============================================================================
# stil.py  STIL writer for the generated scan patterns
# ==============================================================================

import json
import sys
from dataclasses import dataclass, field

PERIOD_NS = 10
STROBE_NS = 4
CLOCK_RISE_NS = 5
CLOCK_FALL_NS = 9
LINE = 96


class PatternError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pattern file
# ------------------------------------------------------------------------------

@dataclass
class Pattern:
    number: int
    captures: int = 1
    load: str = ""
    forces: list = field(default_factory=list)
    measures: list = field(default_factory=list)
    capture: str = ""


@dataclass
class PatternSet:
    design: str
    inputs: int
    outputs: int
    flops: int
    chains: int
    loop: int = 0
    unload1: dict = field(default_factory=dict)
    unload2: dict = field(default_factory=dict)
    patterns: list = field(default_factory=list)


def read_patterns(path):
    with open(path) as handle:
        lines = [(number, line.split("#", 1)[0].split()) for number, line in enumerate(handle, 1)]
    lines = [(number, words) for number, words in lines if words]
    if not lines or lines[0][1][0] != "patterns" or len(lines[0][1]) != 10:
        raise PatternError(f"{path}: no 'patterns' header line")
    header = lines[0][1]
    try:
        fields = dict(zip(header[2::2], (int(value) for value in header[3::2])))
        result = PatternSet(header[1], fields["inputs"], fields["outputs"], fields["flops"], fields["chains"])
    except (KeyError, ValueError):
        raise PatternError(f"{path}: unreadable header {' '.join(header)}")

    lengths = {"load": result.flops, "force": result.inputs, "measure": result.outputs,
               "capture": result.flops}
    allowed = {"load": "01", "force": "01", "measure": "01X", "capture": "01X"}
    current = None
    ended = False
    for number, words in lines[1:]:
        keyword = words[0]
        if ended:
            raise PatternError(f"{path}:{number}: text after 'end'")
        if keyword == "chaintest" and len(words) == 2:
            result.loop = int(words[1])
        elif keyword in ("unload1", "unload2") and len(words) == 3:
            target = result.unload1 if keyword == "unload1" else result.unload2
            if set(words[2]) - set("01X"):
                raise PatternError(f"{path}:{number}: bad characters in {keyword}")
            target[int(words[1])] = words[2]
        elif keyword == "pattern" and (len(words) == 2 or (len(words) == 4 and words[2] == "captures")):
            try:
                current = Pattern(int(words[1]), int(words[3]) if len(words) == 4 else 1)
            except ValueError:
                raise PatternError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
            if current.number != len(result.patterns) + 1:
                raise PatternError(f"{path}:{number}: pattern {current.number} out of order")
            if current.captures < 1:
                raise PatternError(f"{path}:{number}: pattern {current.number} with {current.captures} captures")
            result.patterns.append(current)
        elif keyword in lengths and len(words) == 2:
            if current is None:
                raise PatternError(f"{path}:{number}: '{keyword}' outside a pattern")
            # load, then force and measure once per capture, then capture
            frames = len(current.measures)
            expected = ("load" if not current.load else
                        "force" if len(current.forces) == frames < current.captures else
                        "measure" if len(current.forces) > frames else
                        "capture" if not current.capture else None)
            if keyword != expected:
                raise PatternError(f"{path}:{number}: '{keyword}' out of order in pattern {current.number}")
            if len(words[1]) != lengths[keyword] or set(words[1]) - set(allowed[keyword]):
                raise PatternError(f"{path}:{number}: {keyword} string of {len(words[1])} characters, "
                                   f"expected {lengths[keyword]} of {allowed[keyword]}")
            if keyword == "force":
                current.forces.append(words[1])
            elif keyword == "measure":
                current.measures.append(words[1])
            else:
                setattr(current, keyword, words[1])
        elif keyword == "end" and len(words) == 1:
            ended = True
        else:
            raise PatternError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
    if not ended:
        raise PatternError(f"{path}: no 'end' line")
    for pattern in result.patterns:
        if not pattern.load or len(pattern.measures) != pattern.captures or not pattern.capture:
            raise PatternError(f"{path}: pattern {pattern.number} lacks load, capture or "
                               f"{pattern.captures} force and measure lines")
    if result.loop <= 0:
        raise PatternError(f"{path}: no chaintest line")
    for chain in range(result.chains):
        if chain not in result.unload1 or chain not in result.unload2:
            raise PatternError(f"{path}: chain {chain} has no unload1 or unload2 line")
    return result


# ------------------------------------------------------------------------------
# Scan data
# ------------------------------------------------------------------------------

def scan_in_string(chain, states, flop_index, loop=0):
    """Scan-in levels that leave the given states in a chain, first shifted first.

    A chain shorter than the loop takes leading 0s, so that its last level
    enters on the last shift cycle."""
    levels = []
    for position in reversed(range(len(chain["cells"]))):
        state = states[flop_index[chain["cells"][position]]]
        levels.append(str(int(state) ^ chain["in_parity"][position]))
    return "0" * (loop - len(levels)) + "".join(levels)


def scan_out_string(chain, states, flop_index, loop=0):
    """Expected scan-out levels (L/H/X) for the given states, first strobed first,
    with trailing Xs where the loop runs past the chain."""
    levels = []
    for position in reversed(range(len(chain["cells"]))):
        state = states[flop_index[chain["cells"][position]]]
        if state == "X":
            levels.append("X")
        else:
            levels.append("LH"[int(state) ^ chain["out_parity"][position]])
    return "".join(levels) + "X" * (loop - len(levels))


def output_levels(text):
    return text.replace("0", "L").replace("1", "H")


# ------------------------------------------------------------------------------
# Writer
# ------------------------------------------------------------------------------

def _quote(name):
    return '"' + name.replace('"', '\\"') + '"'


def _wrapped(text, indent):
    if len(text) <= LINE:
        return text
    pieces = [text[start:start + LINE] for start in range(0, len(text), LINE)]
    return ("\n" + indent).join(pieces)


def write(scan, patterns, path, title=None):
    inputs = [name for name, _ in scan["inputs"]]
    outputs = [name for name, _ in scan["outputs"]]
    chains = sorted(scan["chains"], key=lambda chain: chain["index"])
    clock = next(name for name, role in scan["inputs"] if role == "clock")
    enable = next(name for name, role in scan["inputs"] if role == "scan_enable")
    primary = [name for name in inputs if name not in (clock, enable)]
    scan_ins = [chain["scan_in"] for chain in chains]
    scan_outs = [chain["scan_out"] for chain in chains]
    flop_index = {name: index for index, name in enumerate(scan["flops"])}
    shift_values = scan["shift_values"]

    if patterns.inputs != len(inputs) or patterns.outputs != len(outputs) or \
            patterns.flops != len(flop_index) or patterns.chains != len(chains):
        raise PatternError("pattern file and model disagree on inputs, outputs, flops or chains")
    loop = max(len(chain["cells"]) for chain in chains)
    if patterns.loop != loop:
        raise PatternError(f"chain test loop of {patterns.loop} cycles, longest chain {loop}")
    for chain in chains:
        for target in (patterns.unload1, patterns.unload2):
            if len(target[chain["index"]]) != len(chain["cells"]):
                raise PatternError(f"chain {chain['index']}: unload string is not the chain's length")

    input_position = {name: position for position, name in enumerate(inputs)}
    lines = []
    add = lines.append

    add("STIL 1.0;")
    add("")
    add("Header {")
    add(f"    Title {_quote(title or scan['design'] + ' scan patterns')};")
    add('    Source "dft/patterns.py";')
    add("}")
    add("")

    # Signals
    add("Signals {")
    for name, direction in scan["ports"]:
        add(f"    {_quote(name)} {'In' if direction == 'input' else 'Out'};")
    add("}")
    add("")

    add("SignalGroups {")
    add(f"    \"_pi\" = '{' + '.join(_quote(name) for name in primary)}';")
    add(f"    \"_po\" = '{' + '.join(_quote(name) for name in outputs)}';")
    add(f"    \"_si\" = '{' + '.join(_quote(name) for name in scan_ins)}' {{ ScanIn; }}")
    add(f"    \"_so\" = '{' + '.join(_quote(name) for name in scan_outs)}' {{ ScanOut; }}")
    add("}")
    add("")

    add("ScanStructures {")
    add("    // A ! marks an inversion of the scan data between the cell before it (or")
    add("    // ScanIn) and the cell after it, which carries on down the chain. Every")
    add("    // scan cell of this kit stores the complement of its input.")
    for chain in chains:
        add(f"    ScanChain \"chain{chain['index']}\" {{")
        add(f"        ScanLength {len(chain['cells'])};")
        add(f"        ScanIn {_quote(chain['scan_in'])};")
        add(f"        ScanOut {_quote(chain['scan_out'])};")
        add(f"        ScanInversion {chain['inversion']};")
        add("        ScanCells")
        previous = 0
        for cell, parity in zip(chain["cells"], chain["in_parity"]):
            add(f"            {'! ' if parity != previous else ''}{_quote(cell)}")
            previous = parity
        add("        ;")
        add("    }")
    add("}")
    add("")

    add("Timing {")
    add('    WaveformTable "_default_WFT_" {')
    add(f"        Period '{PERIOD_NS}ns';")
    add("        Waveforms {")
    add("            \"_pi\" { 01 { '0ns' D/U; } }")
    add(f"            {_quote(enable)} {{ 01 {{ '0ns' D/U; }} }}")
    add(f"            {_quote(clock)} {{ 0P {{ '0ns' D; '{CLOCK_RISE_NS}ns' D/U; '{CLOCK_FALL_NS}ns' D; }} }}")
    add(f"            \"_po\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
    add("        }")
    add("    }")
    add("}")
    add("")

    add('PatternBurst "_burst" {')
    add('    PatList { "_pattern"; }')
    add("}")
    add("")
    add("PatternExec {")
    add('    PatternBurst "_burst";')
    add("}")
    add("")

    # Shift conditions: scan enable high, reset released, other inputs low
    shift_levels = "".join(shift_values[name] for name in primary)
    add("Procedures {")
    add('    "load_unload" {')
    add('        W "_default_WFT_";')
    add(f"        C {{ {_quote(enable)} = 1; {_quote(clock)} = 0;")
    add(f"            \"_pi\" = {_wrapped(shift_levels, '                ')};")
    add(f"            \"_po\" = {_wrapped('X' * len(outputs), '                ')}; }}")
    add(f"        Shift {{ V {{ \"_si\" = {'#' * len(scan_ins)}; \"_so\" = {'#' * len(scan_outs)}; "
        f"{_quote(clock)} = P; }} }}")
    add("    }")
    add('    "capture" {')
    add('        W "_default_WFT_";')
    add(f"        V {{ {_quote(enable)} = 0; {_quote(clock)} = P;")
    add(f"            \"_pi\" = {_wrapped('#' * len(primary), '                ')};")
    add(f"            \"_po\" = {_wrapped('#' * len(outputs), '                ')}; }}")
    add("    }")
    add("}")
    add("")

    # Pattern block
    add('Pattern "_pattern" {')
    add('    W "_default_WFT_";')

    def load_unload(scan_in_data, scan_out_data):
        add('    Call "load_unload" {')
        for chain in chains:
            text = scan_out_data[chain["index"]]
            add(f"        {_quote(chain['scan_out'])} = {_wrapped(text, '            ')};")
        for chain in chains:
            text = scan_in_data[chain["index"]]
            add(f"        {_quote(chain['scan_in'])} = {_wrapped(text, '            ')};")
        add("    }")

    # Every string runs the whole loop: a short chain's scan-in data lead with
    # 0 and its scan-out data end in X
    def padded_in(text):
        return "0" * (loop - len(text)) + text

    def padded_out(text):
        return text + "X" * (loop - len(text))

    chain_data = {}
    for chain in chains:
        text = "".join("0011"[position % 4] for position in range(len(chain["cells"])))
        chain_data[chain["index"]] = padded_in(text)
    nothing = {chain["index"]: "X" * loop for chain in chains}
    add("    Ann {* chain test *}")
    load_unload(chain_data, nothing)
    load_unload(chain_data, {index: padded_out(output_levels(text)) for index, text in patterns.unload1.items()})

    previous = {index: padded_out(output_levels(text)) for index, text in patterns.unload2.items()}
    for pattern in patterns.patterns:
        kind = f", {pattern.captures} captures" if pattern.captures > 1 else ""
        add(f"    Ann {{* pattern {pattern.number}{kind} *}}")
        load = {chain["index"]: scan_in_string(chain, pattern.load, flop_index, loop) for chain in chains}
        load_unload(load, previous)
        for force, measure in zip(pattern.forces, pattern.measures):
            forced = "".join(force[input_position[name]] for name in primary)
            add('    Call "capture" {')
            add(f"        \"_pi\" = {_wrapped(forced, '            ')};")
            add(f"        \"_po\" = {_wrapped(output_levels(measure), '            ')};")
            add("    }")
        previous = {chain["index"]: scan_out_string(chain, pattern.capture, flop_index, loop) for chain in chains}
    add("    Ann {* final unload *}")
    load_unload({chain["index"]: "0" * loop for chain in chains}, previous)
    add("}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"load_unload": len(patterns.patterns) + 3, "capture": capture_count(patterns), "loop": loop}


def capture_count(patterns):
    return sum(pattern.captures for pattern in patterns.patterns)


def test_cycles(patterns, loop):
    """Shift cycles of every load_unload and one cycle per capture."""
    load_unloads = len(patterns.patterns) + 3
    return load_unloads * loop + capture_count(patterns)


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(description="Write STIL from a pattern file and the scan description")
    parser.add_argument("--scan", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--stil", required=True)
    arguments = parser.parse_args(argv)
    with open(arguments.scan) as handle:
        scan = json.load(handle)
    try:
        write(scan, read_patterns(arguments.patterns), arguments.stil)
    except PatternError as error:
        sys.exit(f"stil: {error}")


if __name__ == "__main__":
    main()

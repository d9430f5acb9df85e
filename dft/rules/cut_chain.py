#!/usr/bin/env python3
# ==============================================================================
# cut_chain.py  Netlist copy with one flip-flop cut from its chain
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from rules.checks import Design, check_chains                   # noqa: E402
from rules.liberty import read_libraries                        # noqa: E402
from rules.verilog import read_netlist                          # noqa: E402

TIE_NET = "test_rules_cut_low"
TIE_INSTANCE = "test_rules_cut_tie"


def instance_span(text, raw):
    """Start and end of one instance statement, found by its name as written."""
    name = re.escape(raw) + (r"\s" if raw.startswith("\\") else r"\b")
    match = re.search(r"(?m)^\s*\S+\s+" + name + r"\s*\(", text)
    if not match:
        sys.exit(f"cut_chain: instance {raw} not found")
    end = text.find(");", match.end())
    return match.start(), end + 2


def connection(text, span, pin):
    start, end = span
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"cut_chain: pin {pin} not found")
    return match


def main():
    parser = argparse.ArgumentParser(description="Cut one flip-flop from a scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="FILE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    cells = read_libraries(args.liberty)
    module = read_netlist(args.netlist)
    design = Design(module, cells)
    chains = check_chains(design, "scan_in", "scan_out", re.compile(r"^spare_")).chains
    chain = next((chain for chain in chains if chain["number"] == args.chain), None)
    if chain is None or len(chain["cells"]) < 3:
        sys.exit(f"cut_chain: chain {args.chain} is not traced or has fewer than 3 cells")

    # the cell in the middle of the chain and its successor
    position = len(chain["cells"]) // 2
    cut, successor = chain["cells"][position], chain["cells"][position + 1]
    tie = sorted(name for name, cell in cells.items() if cell.kind == "tie" and cell.tie_value == 0
                 and cell.outputs)
    used = {instance.cell for instance in module.instances}
    tie = [name for name in tie if name in used] or tie
    if not tie:
        sys.exit("cut_chain: no tie-low cell in the Liberty views")
    tie_cell = cells[tie[0]]

    text = open(args.netlist).read()
    cut_span = instance_span(text, module.instances[cut].raw)
    successor_span = instance_span(text, module.instances[successor].raw)
    cut_pin = connection(text, cut_span, design.cells[cut].scan_in)
    successor_pin = connection(text, successor_span, design.cells[successor].scan_in)
    cut_net = cut_pin.group(1)

    # edits from the end of the file backwards, so positions stay valid
    edits = sorted([(cut_pin.start(1), cut_pin.end(1), TIE_NET),
                    (successor_pin.start(1), successor_pin.end(1), cut_net)], reverse=True)
    for start, end, value in edits:
        text = text[:start] + value + text[end:]
    close = text.rfind("endmodule")
    text = (text[:close] + f" wire {TIE_NET};\n {tie_cell.name} {TIE_INSTANCE} "
            f"(.{tie_cell.outputs[0].name}({TIE_NET}));\n" + text[close:])
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cut {design.names[cut]} from chain {args.chain} at position {position + 1} "
          f"of {len(chain['cells'])}; {design.names[successor]} takes its scan input {cut_net}")


if __name__ == "__main__":
    main()

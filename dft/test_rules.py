#!/usr/bin/env python3
# ==============================================================================
# test_rules.py  Test rule check of a scan netlist
# ==============================================================================

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rules.checks import DesignError, Design, run_rules          # noqa: E402
from rules.liberty import LibertyError, read_libraries           # noqa: E402
from rules.verilog import VerilogError, read_netlist             # noqa: E402

SHOWN = 10


def arguments():
    parser = argparse.ArgumentParser(description="Scan, clock, loop and source rules of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="FILE")
    parser.add_argument("--spares", default=r"^spare_", metavar="REGEX",
                        help="flip-flops on no chain (default ^spare_)")
    parser.add_argument("--report", metavar="FILE")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    return parser.parse_args()


def report_lines(netlist, design, rules, seconds):
    lines = [f"Test rules of {netlist}",
             f"{len(design.module.instances)} instances, {len(design.module.assigns)} assigns, "
             f"{len(design.net_names)} nets, checked in {seconds:.1f} s",
             ""]

    # rule table
    width = max(len(rule.title) for rule in rules)
    for rule in rules:
        verdict = "PASS" if rule.passed else "FAIL"
        lines.append(f"{rule.key}  {rule.title:<{width}}  {verdict}  {len(rule.offenders):>6}  {rule.summary}")

    # chains
    chains = rules[0].chains
    lines += ["", "Scan chains", "",
              f"{'chain':>5}  {'scan-in':<12}  {'scan-out':<12}  {'length':>6}  {'inversion':>9}  first cell",
              ]
    for chain in chains:
        first = design.names[chain["cells"][0]] if chain["cells"] else "-"
        lines.append(f"{chain['number']:>5}  {chain['scan_in']:<12}  {chain['scan_out'] or '-':<12}  "
                     f"{len(chain['cells']):>6}  {chain['inversion']:>9}  {first}")

    # offenders
    for rule in rules:
        if rule.offenders:
            lines += ["", f"{rule.key} {rule.title}: {len(rule.offenders)} offenders, first {SHOWN}", ""]
            lines += [f"  {offender}" for offender in rule.offenders[:SHOWN]]
    return lines


def verdict_line(rules):
    chains = rules[0].chains
    failed = [rule.key for rule in rules if not rule.passed]
    counts = (f"{len(chains)} chains, {sum(len(chain['cells']) for chain in chains)} chain flops, "
              f"{len(rules[0].spares)} spares")
    if failed:
        offenders = ", ".join(f"{rule.key} {len(rule.offenders)}" for rule in rules if not rule.passed)
        return f"test rules: FAIL {' '.join(failed)} ({offenders} offenders; {counts})"
    return f"test rules: PASS R1 R2 R3 R4 ({counts})"


def main():
    args = arguments()
    start = time.time()
    sys.setrecursionlimit(20000)
    try:
        spares = re.compile(args.spares)
        cells = read_libraries(args.liberty)
        module = read_netlist(args.netlist)
        design = Design(module, cells)
        rules = run_rules(design, args.scan_in, args.scan_out, args.clock, args.scan_enable, spares.pattern)
    except (LibertyError, VerilogError, DesignError, re.error) as error:
        print(f"test rules: FAIL cannot read: {error}")
        return 1

    lines = report_lines(args.netlist, design, rules, time.time() - start)
    verdict = verdict_line(rules)
    lines += ["", verdict]
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + len(rules)]))
    print(verdict)
    return 0 if verdict.startswith("test rules: PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"test rules: FAIL internal error: {type(error).__name__}: {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ==============================================================================
# power_targets.py  Power, idle and leakage against their targets
# ==============================================================================

import argparse
import json
import os
import re
import sys

MACRO = re.compile(r"^fake(regfile|ram)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Release 1.5's sign-off figures at SS on the workload (release run 33)
RELEASE_1_5_POWER_MW   = 56.41
RELEASE_1_5_LEAKAGE_MW = 0.2487

POWER_CUT   = 0.10
IDLE_CUT    = 0.80
LEAKAGE_CUT = 0.50


def fail(message):
    print(f"power_targets: FAIL, {message}")
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")


def figure(data, name, path):
    value = data.get("figures", data).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


# Sign-off's leakage less the SRAMs', from its instance list
def cell_leakage_mw(run):
    report = os.path.join(run, "report.json")
    table = os.path.join(run, "power", "instances.tsv")
    total = figure(read_json(report), "leakage_power_mw", report)
    if not os.path.isfile(table):
        fail(f"no instance table {table}")
    macros = 0.0
    count = 0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{table} line {number} can't be read")
            if MACRO.match(fields[1]):
                try:
                    macros += float(fields[4]) * 1e3
                except ValueError:
                    fail(f"{table} line {number} can't be read")
                count += 1
    if count == 0:
        fail(f"{table} holds no SRAM")
    return total - macros


# Leakage of the standard cells by threshold kind, from the instance list
def leakage_by_kind(run):
    table = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"no instance table {table}")
    kinds = {"SLVT": [0, 0.0], "LVT": [0, 0.0], "RVT": [0, 0.0]}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{table} line {number} can't be read")
            if MACRO.match(fields[1]) or PHYSICAL.match(fields[1]):
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", fields[1])
            if not match:
                fail(f"{table} line {number}: cell {fields[1]} has no threshold kind")
            kind = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
            try:
                kinds[kind][1] += float(fields[4]) * 1e3
            except ValueError:
                fail(f"{table} line {number} can't be read")
            kinds[kind][0] += 1
    return kinds


# One grade without a baseline: workload and idle power against their limits,
# and the leakage of each threshold kind stated
def single_grade(args):
    if args.power_limit is None or args.idle_limit is None or not args.idle:
        fail("--run needs --idle, --power-limit and --idle-limit")
    path = os.path.join(args.run, "report.json")
    power = figure(read_json(path), "power_mw", path)
    idle_data = read_json(args.idle)
    if idle_data.get("fixed_macro_included") is not False:
        fail(f"{args.idle} does not state that the fixed SRAM power is left out")
    idle = figure(idle_data, "power_mw", args.idle)
    leakage = cell_leakage_mw(args.run)
    kinds = leakage_by_kind(args.run)
    summed = sum(value for _, value in kinds.values())
    if abs(summed - leakage) > max(0.002, 0.01 * leakage):
        fail(f"the instances' leakage, {summed:.4f} mW, is not sign-off's {leakage:.4f} mW")

    print(f"{'target':32s} {'measured':>10s} {'limit':>10s}  verdict (mW)")
    missed = []
    for label, measured, limit in ((f"workload power, {args.grade}", power, args.power_limit),
                                   (f"idle power, {args.grade}", idle, args.idle_limit)):
        verdict = "pass" if measured <= limit else "FAIL"
        if verdict == "FAIL":
            missed.append(label)
        print(f"{label:32s} {measured:10.4f} {limit:10.4f}  {verdict}")
    print(f"{'standard-cell leakage, SS':32s} {leakage:10.4f} {'':>10s}  stated")
    for kind, (count, value) in kinds.items():
        share = 100 * value / summed if summed else 0.0
        print(f"  {kind:30s} {value:10.4f} {share:9.1f} %  of the leakage, {count} cells")
    print("Idle power leaves out the specification's fixed 3 mW per SRAM (18 mW for six).")
    print(f"Workload limit: {args.power_source}.")
    if missed:
        print(f"power_targets: FAIL, {', '.join(missed)}")
        sys.exit(1)
    print("power_targets: pass")


def main():
    parser = argparse.ArgumentParser(description="Power targets of a layout")
    parser.add_argument("--run-900", help="sign-off output folder at 900 MHz")
    parser.add_argument("--run-800", help="sign-off output folder at 800 MHz")
    parser.add_argument("--idle-900", help="idle figures at 900 MHz")
    parser.add_argument("--idle-800", help="idle figures at 800 MHz")
    parser.add_argument("--baseline-900", help="release 1.5's idle figures at 900 MHz")
    parser.add_argument("--baseline-800", help="release 1.5's idle figures at 800 MHz")
    parser.add_argument("--power-limit", type=float, metavar="MW",
                        help="workload limit at 900 MHz in place of 10 %% below release 1.5's")
    parser.add_argument("--power-source", default="release 1.5 less 10 %",
                        help="where the workload limit comes from, for the report")
    parser.add_argument("--run", help="sign-off output folder of a layout with one grade and no baseline")
    parser.add_argument("--idle", help="idle figures of that grade")
    parser.add_argument("--idle-limit", type=float, metavar="MW", help="idle limit of that grade")
    parser.add_argument("--grade", default="1 GHz", help="name of that grade, for the report")
    args = parser.parse_args()
    if args.run:
        single_grade(args)
        return
    for name in ("run_900", "run_800", "idle_900", "idle_800", "baseline_900", "baseline_800"):
        if not getattr(args, name):
            parser.error(f"--{name.replace('_', '-')} is needed without --run")

    power = {}
    for grade, run in (("900", args.run_900), ("800", args.run_800)):
        path = os.path.join(run, "report.json")
        power[grade] = figure(read_json(path), "power_mw", path)
    idle = {}
    baseline = {}
    for grade, path, base in (("900", args.idle_900, args.baseline_900), ("800", args.idle_800, args.baseline_800)):
        idle[grade] = figure(read_json(path), "power_mw", path)
        baseline[grade] = figure(read_json(base), "power_mw", base)
        for name, data in ((path, read_json(path)), (base, read_json(base))):
            if data.get("fixed_macro_included") is not False:
                fail(f"{name} does not state that the fixed SRAM power is left out")
    leakage = cell_leakage_mw(args.run_900)

    power_limit = args.power_limit if args.power_limit else RELEASE_1_5_POWER_MW * (1 - POWER_CUT)
    idle_limit = baseline["900"] * (1 - IDLE_CUT)
    leakage_limit = RELEASE_1_5_LEAKAGE_MW * (1 - LEAKAGE_CUT)

    rows = [
        ("workload power, 900 MHz", power["900"], power_limit, RELEASE_1_5_POWER_MW),
        ("idle power, 900 MHz", idle["900"], idle_limit, baseline["900"]),
        ("standard-cell leakage, SS", leakage, leakage_limit, RELEASE_1_5_LEAKAGE_MW),
    ]
    print(f"{'target':32s} {'measured':>10s} {'limit':>10s} {'release 1.5':>12s} {'change':>8s}  verdict (mW)")
    missed = []
    for label, measured, limit, before in rows:
        verdict = "pass" if measured <= limit else "FAIL"
        if verdict == "FAIL":
            missed.append(label)
        print(f"{label:32s} {measured:10.4f} {limit:10.4f} {before:12.4f} {100 * (measured / before - 1):7.1f} %  {verdict}")
    print(f"{'workload power, 800 MHz':32s} {power['800']:10.3f} {'':>10s} {'':>12s} {'':>8s}  stated")
    print(f"{'idle power, 800 MHz':32s} {idle['800']:10.3f} {'':>10s} {baseline['800']:12.3f} "
          f"{100 * (idle['800'] / baseline['800'] - 1):7.1f} %  stated")
    print("Idle power leaves out the specification's fixed 3 mW per SRAM (18 mW for six).")
    print(f"Workload limit: {args.power_source}.")

    if missed:
        print(f"power_targets: FAIL, {', '.join(missed)}")
        sys.exit(1)
    print("power_targets: pass")


if __name__ == "__main__":
    main()

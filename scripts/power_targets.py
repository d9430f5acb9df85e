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


def main():
    parser = argparse.ArgumentParser(description="Power targets of a layout")
    parser.add_argument("--run-900", required=True, help="sign-off output folder at 900 MHz")
    parser.add_argument("--run-800", required=True, help="sign-off output folder at 800 MHz")
    parser.add_argument("--idle-900", required=True, help="idle figures at 900 MHz")
    parser.add_argument("--idle-800", required=True, help="idle figures at 800 MHz")
    parser.add_argument("--baseline-900", required=True, help="release 1.5's idle figures at 900 MHz")
    parser.add_argument("--baseline-800", required=True, help="release 1.5's idle figures at 800 MHz")
    parser.add_argument("--power-limit", type=float, metavar="MW",
                        help="workload limit at 900 MHz in place of 10 %% below release 1.5's")
    parser.add_argument("--power-source", default="release 1.5 less 10 %",
                        help="where the workload limit comes from, for the report")
    args = parser.parse_args()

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

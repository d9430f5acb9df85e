#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py  Hold buffers of a netlist by what they drive
# ==============================================================================
#
# A hold buffer (an instance named hold*) is followed through any hold
# buffers behind it to the pins that it finally drives. It is a shift buffer
# when all of them are scan inputs, a memory buffer when all are memory
# inputs, functional when none is either, and mixed otherwise.

import argparse
import collections
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
MEMORY = re.compile(r"^fake(regfile|ram)")

parser = argparse.ArgumentParser(description="Hold buffers of a netlist by what they drive")
parser.add_argument("netlist")
parser.add_argument("lefs", nargs="*")
parser.add_argument("--memory-limit", nargs=2, type=int, metavar=("STREAM", "RESULT"),
                    help="fail where more memory buffers drive the stream or the result SRAMs")
arguments = parser.parse_args()

# Cell views
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lefs = arguments.lefs or sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")
                               + glob.glob(f"{flow_home}/platforms/asap7/lef/fakeregfile_128x64.lef"))
area = {}
outputs = collections.defaultdict(set)
for lef in lefs:
    macro = None
    pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            area[macro] = float(words[1]) * float(words[3])
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)

# Netlist
try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"hold_buffers: FAIL, {arguments.netlist} can't be read: {error.strerror}")
ports = set()
for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.replace(",", " ").split():
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)

cells = {}
loads = collections.defaultdict(list)
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
for master, name, body in statement.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (master, pins)
    for pin, nets in pins.items():
        if pin in outputs[master]:
            continue
        # A bus pin of a memory is joined to a list of nets
        for net in nets.strip("{}").split(","):
            if net.strip():
                loads[net.strip()].append((name, pin))


def is_hold(name):
    return name.lstrip("\\").startswith("hold")


def output_net(name):
    master, pins = cells[name]
    return next(pins[pin] for pin in pins if pin in outputs[master])


def kinds(name, memories=None):
    found = set()
    net = output_net(name)
    if net in ports:
        found.add("functional")
    for load, pin in loads[net]:
        master = cells[load][0]
        if is_hold(load):
            found |= kinds(load, memories)
        elif SCAN_FLOP.match(master) and pin == "SI":
            found.add("shift")
        elif MEMORY.match(master):
            found.add("memory")
            if memories is not None:
                memories.add(load.lstrip("\\"))
        else:
            found.add("functional")
    return found


# A memory buffer belongs to the stream SRAMs or to the result SRAMs by the
# buffer that holds the memories it drives.
def memory_group(memories):
    owners = {"result" if name.startswith("u_rbuf.") else "stream" for name in memories}
    return owners.pop() if len(owners) == 1 else "both"


# Classes
count = collections.Counter()
cell_area = collections.Counter()
masters = collections.defaultdict(collections.Counter)
memory_count = collections.Counter()
for name, (master, pins) in cells.items():
    if not is_hold(name):
        continue
    memories = set()
    found = kinds(name, memories)
    group = found.pop() if len(found) == 1 else ("mixed" if found else "unloaded")
    if group == "memory":
        memory_count[memory_group(memories)] += 1
    count[group] += 1
    cell_area[group] += area[master]
    masters[group][master] += 1

print(f"{'class':<12} {'buffers':>8} {'area um2':>9}  cells")
for group in ("shift", "functional", "memory", "mixed", "unloaded"):
    if group == "unloaded" and not count[group]:
        continue
    listing = ", ".join(f"{master} {number}" for master, number in masters[group].most_common())
    print(f"{group:<12} {count[group]:>8} {cell_area[group]:>9.2f}  {listing}")
print(f"{'total':<12} {sum(count.values()):>8} {sum(cell_area.values()):>9.2f}")
print(f"memory buffers: {memory_count['stream']} stream, {memory_count['result']} result, "
      f"{memory_count['both']} both")

if arguments.memory_limit:
    stream_limit, result_limit = arguments.memory_limit
    stream = memory_count["stream"] + memory_count["both"]
    result = memory_count["result"] + memory_count["both"]
    if stream > stream_limit or result > result_limit:
        print(f"hold_buffers: FAIL, {stream} stream and {result} result memory buffers, "
              f"at most {stream_limit} and {result_limit}")
        sys.exit(1)
    print(f"hold_buffers: pass, {stream} stream and {result} result memory buffers, "
          f"at most {stream_limit} and {result_limit}")

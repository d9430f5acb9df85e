#!/usr/bin/env python3
# ==============================================================================
# remove_port.py  Turn output ports of a netlist into inner wires
# ==============================================================================
"""Usage: remove_port.py PORT NETLIST > OUT

The scan outputs exist only in the layout, so they are taken off the copy of
the netlist that eqcheck compares with the RTL. Their drivers stay as wires.
"""

import re
import sys


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()

    head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"remove_port: no module header in {path}")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {path} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"remove_port: no single output declaration of {port} in {path}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()

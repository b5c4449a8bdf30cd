#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: remove_ports.py NETLIST COPY PORT..", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_ports: no module header in {source}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            print(f"remove_ports: {source} has no port {port}", file=sys.stderr)
            return 1
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            print(f"remove_ports: no output declaration of {port}", file=sys.stderr)
            return 1
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {target} without {' '.join(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

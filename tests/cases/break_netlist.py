#!/usr/bin/env python3
"""Broken netlist copies for the scan and reset checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]")


# Rewrite one pin of one instance in the text
def rewire(text, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else instance
    found = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not found:
        raise ValueError(f"instance {instance} not found in the text")
    start = found.start()
    end = text.index(");", start)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise ValueError(f"instance {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


# Pick the middle scan flop of the netlist
def middle_scan_flop(design):
    flops = [name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)]
    if not flops:
        raise ValueError("the netlist has no scan flop")
    return flops[len(flops) // 2]


# Find the register behind an output port
# A port gated by its domain's reset passes a gate whose other input comes from the reset synchronizer, so
# the search goes through any cell and leaves out the synchronizer's own flops.
def register_of(design, port):
    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins and len(pins[pin]) == 1:
                drivers[pins[pin][0]] = name
    found = set()
    seen = set()
    frontier = [port]
    for _ in range(16):
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master, pins = design.instances[name]
            if SCAN_FLOP.match(master) or master.startswith("DFF"):
                if "reset_gen." not in name:
                    found.add(name)
                continue
            following += [nets[0] for pin, nets in pins.items() if pin not in ("Y", "QN", "Q") and len(nets) == 1]
        frontier = following
    if len(found) != 1:
        raise ValueError(f"{port} is driven by {len(found)} registers within 16 cells: {sorted(found)}")
    return found.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut-scan-link", "hold-scan-enable", "float-output-register"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="store_mshr")
    parser.add_argument("--port", default="wr_valid", help="output whose register floats")
    args = parser.parse_args()

    design = netlist.read(args.netlist, args.top)
    with open(args.netlist) as handle:
        text = handle.read()

    # Break the copy
    if args.fault == "cut-scan-link":
        flop = middle_scan_flop(design)
        text = rewire(text, flop, "SI", "1'b0")
        print(f"break netlist: scan input of {flop} tied low")
    elif args.fault == "hold-scan-enable":
        flop = middle_scan_flop(design)
        text = rewire(text, flop, "SE", "1'b0")
        print(f"break netlist: scan enable of {flop} tied low")
    else:
        flop = register_of(design, args.port)
        text = rewire(text, flop, "D", "floating_d")
        print(f"break netlist: data input of {flop}, behind {args.port}, left open")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

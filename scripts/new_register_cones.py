#!/usr/bin/env python3
"""New register cones"""

import argparse
import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    cells = {}
    for kind, name, body in CELL.findall(open(path).read()):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = (kind, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells


def is_register(kind):
    return kind.startswith(("DFF", "SDF", "ICG", "fakeregfile"))


def register_name(cell):
    return re.sub(r"\$.*", "", cell.lstrip("\\"))


def fan_in(cells, drivers, register):
    seen = set()
    nets = [net for pin, net in cells[register][1].items() if pin not in OUTPUT_PINS]
    while nets:
        driver = drivers.get(nets.pop())
        if driver is None or driver in seen or is_register(cells[driver][0]):
            continue
        seen.add(driver)
        nets += [net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS]
    return seen


def main():
    parser = argparse.ArgumentParser(description="count the gates that feed only registers new in a revision")
    parser.add_argument("old", help="netlist of the earlier revision")
    parser.add_argument("new", help="netlist of the later revision")
    args = parser.parse_args()

    # Map both netlists
    old = read_netlist(args.old)
    new = read_netlist(args.new)
    drivers = {net: name for name, (kind, pins) in new.items() for pin, net in pins.items() if pin in OUTPUT_PINS}
    old_registers = {register_name(name) for name, (kind, pins) in old.items() if is_register(kind)}
    new_registers = [name for name, (kind, pins) in new.items() if is_register(kind)]

    # Split the new netlist's register cones
    added = [name for name in new_registers if register_name(name) not in old_registers]
    kept = [name for name in new_registers if register_name(name) in old_registers]
    added_cone = set().union(*(fan_in(new, drivers, name) for name in added)) if added else set()
    kept_cone = set().union(*(fan_in(new, drivers, name) for name in kept)) if kept else set()
    print(f"sequential cells: {len(old_registers)} before, {len(new_registers)} after, {len(added)} new")
    for name in sorted(register_name(name) for name in added):
        print(f"  new register {name}")
    print(f"gates feeding new registers: {len(added_cone)}, of which {len(added_cone - kept_cone)} feed no other register")


if __name__ == "__main__":
    main()

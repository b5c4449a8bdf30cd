#!/usr/bin/env python3
"""Pin plan of the compact derivative, generated from B0's pin order.

Every pin keeps B0's edge, order, name, direction and layer. West and east pins keep B0's distance
from the south edge and from their own edge. North pins keep their layer and order and are spread
along the shorter north edge: each aims at its B0 position scaled to the compact core, snapped to its
layer's slot (M5 on even, M7 on odd slots of 0.096 um), then pushed east past its predecessor, and
pulled west again where the edge runs out.
"""

import argparse
import re
import sys

SLOT_PITCH = 0.096
PAIR_PITCH = 0.192
SLOT_OFFSETS = {0: 0.012, 1: 0.080}
NORTH_LAYER_PARITY = {"M5": 0, "M7": 1}
EDGE_CLEARANCE = 1.0


def read_plan(path):
    """The outline settings of a plan file: fixed_core and core_margin."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    if "fixed_core" not in settings:
        raise ValueError(f"{path} sets no fixed_core")
    width, height = (float(value) for value in settings["fixed_core"].split())
    margin = float(settings.get("core_margin", "2.16"))
    return width, height, margin


def read_pins(path):
    header, rows, die = [], [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
                match = re.match(r"# Die ([\d.]+) x ([\d.]+) um", line)
                if match:
                    die = (float(match.group(1)), float(match.group(2)))
                continue
            words = line.split()
            if not words:
                continue
            if len(words) != 7:
                raise ValueError(f"{path}: unreadable row: {line.strip()}")
            edge, order, name, direction, layer, x, y = words
            rows.append({"edge": edge, "order": int(order), "name": name, "direction": direction,
                         "layer": layer, "x": float(x), "y": float(y)})
    if die is None:
        raise ValueError(f"{path} gives no die size")
    return die, rows


def slot_x(slot, low):
    base = int(-(-(low - 0.012) // PAIR_PITCH))
    return SLOT_OFFSETS[slot % 2] + PAIR_PITCH * (base + slot // 2)


def spread_north(rows, old_core, new_core):
    """Slots for the north pins in B0's order, each on its own layer's parity."""
    old_left, old_right = old_core
    new_left, new_right = new_core
    low, high = new_left + EDGE_CLEARANCE, new_right - EDGE_CLEARANCE
    slots = int((high - low) / SLOT_PITCH)
    scale = (new_right - new_left) / (old_right - old_left)
    taken, previous = [], -1
    for row in rows:
        parity = NORTH_LAYER_PARITY[row["layer"]]
        aim = new_left + (row["x"] - old_left) * scale
        slot = max(previous + 1, int(round((aim - low) / SLOT_PITCH)))
        if slot % 2 != parity:
            slot += 1
        taken.append(slot)
        previous = slot
    following = slots + 2
    for index in range(len(taken) - 1, -1, -1):
        slot = min(taken[index], following - 1)
        if slot % 2 != NORTH_LAYER_PARITY[rows[index]["layer"]]:
            slot -= 1
        if slot < 0:
            raise ValueError(f"{len(rows)} north pins do not fit the edge")
        taken[index] = slot
        following = slot
    if taken and taken[-1] >= slots + 1:
        raise ValueError("the north pins run past the edge")
    return [slot_x(slot, low) for slot in taken]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="B0's pin order (views/b0/store_mshr_pins.txt)")
    parser.add_argument("--plan", required=True, help="the compact's plan file, for fixed_core and core_margin")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", default="compact-pin-plan", help="the make target that writes the plan")
    arguments = parser.parse_args()
    try:
        core_width, core_height, margin = read_plan(arguments.plan)
        (old_die_width, old_die_height), rows = read_pins(arguments.reference)
    except (OSError, ValueError) as error:
        print(f"compact_pins: {error}", file=sys.stderr)
        return 2
    die_width = round(core_width + 2 * margin, 3)
    die_height = round(core_height + 2 * margin, 3)
    signal = [row for row in rows if row["edge"] in ("west", "east", "north", "south")]
    if any(row["edge"] == "south" for row in signal):
        print("compact_pins: B0 has south pins, which the compact does not place", file=sys.stderr)
        return 2
    placed = []
    for row in signal:
        new = dict(row)
        if row["edge"] == "east":
            new["x"] = die_width - (old_die_width - row["x"])
        if row["edge"] in ("west", "east"):
            if not margin + EDGE_CLEARANCE <= row["y"] <= die_height - margin - EDGE_CLEARANCE:
                print(f"compact_pins: {row['name']} at y {row['y']} lies outside the compact's edge", file=sys.stderr)
                return 1
        placed.append(new)
    north = [row for row in placed if row["edge"] == "north"]
    north.sort(key=lambda row: row["order"])
    try:
        positions = spread_north(north, (margin, old_die_width - margin), (margin, die_width - margin))
    except ValueError as error:
        print(f"compact_pins: {error}", file=sys.stderr)
        return 1
    for row, x in zip(north, positions):
        row["y"] = die_height - (old_die_height - row["y"])
        row["x"] = x
    with open(arguments.output, "w") as out:
        out.write("# Generated by scripts/compact_pins.py from B0's pin order (views/b0/store_mshr_pins.txt) and\n")
        out.write(f"# {arguments.plan}. Do not edit; make {arguments.target} writes it again.\n")
        out.write(f"# Die {die_width:.3f} x {die_height:.3f} um. Positions are pin centres in um from the die's south-west corner.\n")
        out.write("# edge   order  pin                      direction layer         x         y\n")
        for row in placed:
            out.write(f"{row['edge']:<8} {row['order']:>6}  {row['name']:<24} {row['direction']:<9} {row['layer']:<5} "
                      f"{row['x']:>9.3f} {row['y']:>9.3f}\n")
    print(f"compact_pins: {len(placed)} pins, {len(north)} on the north edge, die {die_width:.3f} x {die_height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

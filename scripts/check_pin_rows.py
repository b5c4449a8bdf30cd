#!/usr/bin/env python3
"""Pin rows against a reference pin order."""

import argparse
import re
import sys
from decimal import Decimal

ROW = re.compile(r"(west|north|east|south|area)\s+(\d+)\s+(\S+)\s+(input|output|inout)\s+(\w+)\s+"
                 r"(-?\d+\.\d+)\s+(-?\d+\.\d+)")
REVISION = re.compile(r"REV=(\S+)")
FIELDS = ("edge", "order", "direction", "layer", "x", "y")


class Unreadable(Exception):
    pass


# Read one pin-order file
# Positions are kept as printed decimals, so rows compare to the file's own precision.
def read_rows(path):
    rows = {}
    revision = "unnamed"
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                match = REVISION.search(text)
                if number == 1 and match:
                    revision = match.group(1)
                continue
            match = ROW.fullmatch(text.strip())
            if not match:
                raise Unreadable(f"{path} line {number} unparsed: '{text}'")
            edge, order, name, direction, layer, x, y = match.groups()
            if name in rows:
                raise Unreadable(f"{path} line {number} repeats pin {name}")
            rows[name] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                          "x": Decimal(x), "y": Decimal(y)}
    if not rows:
        raise Unreadable(f"{path} holds no pin row")
    return rows, revision


def describe(row):
    return f"{row['edge']} {row['order']} {row['direction']} {row['layer']} ({row['x']}, {row['y']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--built", required=True, help="pin-order file of the layout under check")
    parser.add_argument("--reference", required=True, help="committed pin-order file to match")
    parser.add_argument("--limit", type=int, default=20, help="FAIL lines printed, 0 for all")
    parser.add_argument("--positions", choices=("all", "sides"), default="all",
                        help="compare every pin's position, or only the distance from the south edge of the west and "
                             "east pins, for an outline of another size")
    args = parser.parse_args()

    # Read both files
    try:
        reference, reference_revision = read_rows(args.reference)
        print(f"check pin rows: reference {args.reference}, {len(reference)} rows of {reference_revision}",
              flush=True)
        built, built_revision = read_rows(args.built)
        print(f"check pin rows: built {args.built}, {len(built)} rows of {built_revision}", flush=True)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}", flush=True)
        print("PINS FAIL: a pin-order file could not be read", flush=True)
        return 1

    # Compare each reference row with the built row of the same pin
    failures = []
    equal_by_edge = {}
    for name, expected in reference.items():
        found = built.get(name)
        if found is None:
            failures.append(f"FAIL pin {name}: missing from the built file, reference {describe(expected)}")
            continue
        compared = FIELDS if args.positions == "all" else \
            ("edge", "order", "direction", "layer") + (("y",) if expected["edge"] in ("west", "east") else ())
        fields = [field for field in compared if found[field] != expected[field]]
        if fields:
            built_text = " ".join(f"{field} {found[field]}" for field in fields)
            reference_text = " ".join(f"{field} {expected[field]}" for field in fields)
            failures.append(f"FAIL pin {name}: built {built_text}, reference {reference_text}")
        else:
            equal_by_edge[expected["edge"]] = equal_by_edge.get(expected["edge"], 0) + 1
    for name, found in built.items():
        if name not in reference:
            failures.append(f"FAIL pin {name}: extra row in the built file, {describe(found)}")

    # Report
    for edge in ("west", "north", "east", "south", "area"):
        total = sum(1 for row in reference.values() if row["edge"] == edge)
        if total:
            print(f"check pin rows: {edge:<5} {equal_by_edge.get(edge, 0):>4} of {total} reference rows equal",
                  flush=True)
    shown = failures if args.limit <= 0 else failures[:args.limit]
    for line in shown:
        print(line, flush=True)
    if len(failures) > len(shown):
        print(f"check pin rows: {len(failures) - len(shown)} more differing rows not printed", flush=True)
    if failures:
        print(f"PINS FAIL: {len(failures)} rows differ", flush=True)
        return 1
    print("PINS PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

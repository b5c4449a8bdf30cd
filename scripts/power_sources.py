#!/usr/bin/env python3
"""Power feed points under the bumps."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--layer", default="M9", help="top strap layer, under the bumps")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--nets", default="VDD,VSS", help="rails in bump order")
    parser.add_argument("--along", type=float, nargs="+", default=[-6.0, -2.0, 2.0, 6.0],
                        help="feed points along each strap from the bump's centre, um")
    return parser.parse_args()


def read_straps(path, layer):
    """Return {net: [(x0, y0, x1, y1)]} in um for the straps of one layer."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        pattern = (rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / units / 2
            xs = sorted((float(x0) / units, float(x1) / units))
            ys = sorted((float(y0) / units, float(y1) / units))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.setdefault(net, []).append(box)
    return die, straps


def main():
    arguments = parse_arguments()
    die, straps = read_straps(arguments.def_file, arguments.layer)
    nets = arguments.nets.split(",")
    for net in nets:
        if not straps.get(net):
            sys.exit(f"power_sources: no {arguments.layer} straps of {net} in {arguments.def_file}")

    # Lay the bumps out
    # Each rail's bumps stand on a square grid of the given pitch, and the rails' grids are offset
    # by an equal share of the pitch in x and y, so the rails alternate. Where the chip's bump map
    # meets the block is not known here, so the grids are centred on the die. A bump counts when its
    # pad centre lies over the die.
    half_pad = arguments.pad / 2
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    steps = int(max(die[2] - die[0], die[3] - die[1]) / arguments.pitch) + 2
    lines = ["[power]", 'mode = "func"']
    for index, net in enumerate(nets):
        shift = ((index + 0.5) / len(nets) - 0.5) * arguments.pitch
        columns = [centre_x + shift + step * arguments.pitch for step in range(-steps, steps + 1)]
        rows = [centre_y + shift + step * arguments.pitch for step in range(-steps, steps + 1)]
        points = []
        bumps = 0
        for y in (row for row in rows if die[1] <= row <= die[3]):
            for x in (column for column in columns if die[0] <= column <= die[2]):
                # Feed each strap of the rail under the pad at points spread along the pad
                # A pad near the die's edge overhangs the strap's end, and its points past that end are
                # left out, since they lie on no wire.
                under = [box for box in straps[net]
                         if box[0] < x + half_pad and box[2] > x - half_pad and box[1] <= y <= box[3]]
                for box in sorted(under):
                    for offset in arguments.along:
                        if box[1] <= y + offset <= box[3]:
                            points.append((round((box[0] + box[2]) / 2, 3), round(y + offset, 3)))
                bumps += 1 if under else 0
        print(f"power_sources: {net} has {bumps} bumps and {len(points)} feed points", file=sys.stderr)
        if not points:
            sys.exit(f"power_sources: no {net} bump lies over a {net} strap")
        entries = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

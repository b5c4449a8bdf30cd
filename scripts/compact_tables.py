#!/usr/bin/env python3
"""Tables of the integration notes for the compact derivative.

Prints, as reStructuredText, the north pins of the compact's pin order beside B0's, and the spare clusters
from the spare check's cluster table. A missing row, a side pin away from B0's position or an unread line
is an error.

    python3 scripts/compact_tables.py --b0 views/b0/store_mshr_pins.txt --compact views/compact/store_mshr_pins.txt \\
        --clusters build/compact/checks/spares/clusters.txt
"""

import argparse
import sys


def read_pins(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                raise ValueError(f"{path}:{number}: unread line")
            rows[words[2]] = words
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b0", required=True)
    parser.add_argument("--compact", required=True)
    parser.add_argument("--clusters", required=True)
    arguments = parser.parse_args()
    try:
        b0, compact = read_pins(arguments.b0), read_pins(arguments.compact)
        if set(b0) != set(compact):
            raise ValueError(f"the pin orders differ in their pins: {sorted(set(b0) ^ set(compact))[:5]}")
        for name, row in b0.items():
            if row[0] in ("west", "east") and row[6] != compact[name][6]:
                raise ValueError(f"{name} lies at y {compact[name][6]}, B0 at {row[6]}")
        north = sorted((int(row[1]), name) for name, row in b0.items() if row[0] == "north")
        clusters = []
        with open(arguments.clusters) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) < 5:
                    raise ValueError(f"{arguments.clusters}:{number}: unread line")
                clusters.append(words)
    except (OSError, ValueError) as error:
        print(f"compact_tables: {error}", file=sys.stderr)
        return 1

    print("=====  ====================  =====  ========  ==========")
    print("order  pin                   layer  B0 x um   compact x")
    print("=====  ====================  =====  ========  ==========")
    for order, name in north:
        print(f"{order:<5}  {name:<20}  {b0[name][4]:<5}  "
              f"{float(b0[name][5]):8.3f}  {float(compact[name][5]):10.3f}")
    print("=====  ====================  =====  ========  ==========")
    print()
    kinds = {" ".join(words[4:]) for words in clusters}
    print("=======  =========  =========  ========")
    print("cluster  centre x   centre y   spread")
    print("=======  =========  =========  ========")
    for words in clusters:
        print(f"{int(words[0]):02d}       {float(words[1]):9.2f}  {float(words[2]):9.2f}  {float(words[3]):8.2f}")
    print("=======  =========  =========  ========")
    print()
    print(f"cells in every cluster: {' | '.join(sorted(kinds))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

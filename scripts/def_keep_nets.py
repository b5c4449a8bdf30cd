#!/usr/bin/env python3
"""Copy of a DEF that keeps the wires of the named nets alone, for a picture of an ECO's changed wiring."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="a file of net names, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}

    # Drop the special nets and every other net's wires
    kept = 0
    with open(args.def_path) as source, open(args.output, "w") as output:
        section = None
        net_lines = []
        for line in source:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = "special"
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                section = None
                continue
            if section == "special":
                continue
            if words[:1] == ["NETS"]:
                section = "nets"
                chosen = []
                continue
            if words[:2] == ["END", "NETS"]:
                section = None
                output.write(f"NETS {kept} ;\n")
                output.writelines(chosen)
                output.write(line)
                continue
            if section == "nets":
                net_lines.append(line)
                if line.rstrip().endswith(";"):
                    name = net_lines[0].split()[1].replace("\\", "")
                    if name in wanted:
                        chosen.extend(net_lines)
                        kept += 1
                    net_lines = []
                continue
            output.write(line)
    missing = len(wanted) - kept
    print(f"def keep nets: {kept} of {len(wanted)} nets kept")
    if missing:
        sys.exit(f"def keep nets: {missing} named nets are not in {args.def_path}")


if __name__ == "__main__":
    main()

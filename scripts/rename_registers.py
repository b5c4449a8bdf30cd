#!/usr/bin/env python3
"""Give the spare flops of a metal-only change the names of the registers they stand for."""

import argparse
import re
import sys


def read_flops(points_path):
    flops = {}
    with open(points_path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 5 and words[1] == "flop":
                flops[words[2]] = words[4]
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="the change's layout points, which name each flop's register")
    parser.add_argument("--synthesis", required=True, help="the synthesized netlist of the new RTL, for the registers' names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Name each flop as synthesis named its register
    with open(args.synthesis) as handle:
        synthesized = handle.read()
    names = {}
    for spare, register in read_flops(args.points).items():
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", synthesized)))
        if len(found) != 1:
            sys.exit(f"rename registers: {register} is {len(found)} registers in {args.synthesis}")
        names[spare] = found[0]

    # Rename the instances, and nothing else
    with open(args.netlist) as handle:
        text = handle.read()
    for spare, name in names.items():
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename registers: {spare} is instantiated {count} times in {args.netlist}")
        print(f"rename registers: {spare} -> {name}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

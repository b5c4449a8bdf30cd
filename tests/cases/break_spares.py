#!/usr/bin/env python3
"""Broken DEF copy for the spare-cell check.

Takes out the first spare cluster whole, cuts the second cluster's spare flop out of its chain, joins
one of the third cluster's gate outputs to its input net, and unties one input in the fourth cluster.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()

    clusters = sorted({int(index) for index in re.findall(r"^\s*- spare_(\d+)_\S+ ", text, re.M)})
    if len(clusters) < 4:
        print(f"break spares: {len(clusters)} spare clusters found, 4 needed")
        return 1
    gone, cut, joined, untied = (f"spare_{index:02d}_" for index in clusters[:4])

    # Take out a cluster: its components and every connection to them
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    section, removed = re.subn(rf"^\s*- {gone}\S+ [^;]*;\n", "", text[start:end], flags=re.M)
    text = text[:start] + section + text[end:]
    text = re.sub(rf" \( {gone}\S+ \S+ \)", "", text)
    print(f"break spares: {removed} cells of cluster {gone[:-1]} taken out")

    # Cut a spare flop out of its chain
    flop = re.search(rf"^\s*- ({cut}SDF\S+) ", text, re.M)
    if not flop:
        print(f"break spares: no spare flop in {cut[:-1]}")
        return 1
    text, count = re.subn(rf" \( {re.escape(flop.group(1))} SI \)", "", text)
    print(f"break spares: {flop.group(1)} SI cut from its chain ({count} connection)")

    # Join a gate's output to its own input net
    gate = re.search(rf"^\s*- ({joined}NAND2\S+) ", text, re.M)
    if not gate:
        print(f"break spares: no NAND2 in {joined[:-1]}")
        return 1
    name = re.escape(gate.group(1))
    text, count = re.subn(rf"( \( {name} A \))", rf"\1 ( {gate.group(1)} Y )", text, count=1)
    print(f"break spares: {gate.group(1)} Y joined to its A net ({count})")

    # Untie an input
    inverter = re.search(rf"^\s*- ({untied}INV\S+) ", text, re.M)
    if not inverter:
        print(f"break spares: no inverter in {untied[:-1]}")
        return 1
    text, count = re.subn(rf" \( {re.escape(inverter.group(1))} A \)", "", text)
    print(f"break spares: {inverter.group(1)} A untied ({count})")

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

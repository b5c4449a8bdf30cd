#!/usr/bin/env python3
"""Broken DEF copy for the spare-cell check.

Takes out the first spare cluster whole, cuts the second cluster's spare flop out of its chain, joins
one of the third cluster's gate outputs to its input net, and unties one input in the fourth cluster.
With --used, for a layout that uses spares, it swaps one input of a used spare gate with the same input
of an unused gate of its master: the used gate's input goes back on a tie net of its cluster, and the
unused gate's input takes the used gate's design net.
"""

import argparse
import collections
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def break_used(text):
    """Swap an input of a used spare gate with that of an unused gate, in the NETS section only."""
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    section = text[start:end]

    # Connections of the spare cells
    masters = dict(re.findall(r"^\s*- (spare_\d+_\S+) (\S+)", text[:start], re.M))
    pin_net, loads = {}, collections.Counter()
    for item in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        connections = CONNECTION.findall(re.split(r"\s\+\s", item.group(2), maxsplit=1)[0])
        loads[item.group(1)] = len(connections)
        for inst, pin in connections:
            if inst in masters:
                pin_net[(inst, pin)] = item.group(1)

    # Used and unused gates
    gates = sorted(name for name, master in masters.items()
                   if not master.startswith(("SDF", "TIE")) and not re.match(r"^spare_\d+_tie_", name))
    used = [name for name in gates if loads[pin_net.get((name, "Y"))] > 1]
    unused = [name for name in gates if name not in used]
    if not used or not unused:
        print(f"break spares: {len(used)} used and {len(unused)} unused spare gates, one of each needed")
        return None

    def cluster(name):
        return re.match(r"^spare_(\d+)_", name).group(1)

    # Pick a used gate with an unused twin in its own cluster, else any unused gate
    pairs = [(gate, twin) for gate in used for twin in unused
             if masters[twin] == masters[gate] and cluster(twin) == cluster(gate)]
    gate, twin = pairs[0] if pairs else (used[0], unused[0])
    pin = sorted(p for (inst, p) in pin_net if inst == gate and p != "Y")[0]
    twin_pin = pin if (twin, pin) in pin_net else sorted(p for (inst, p) in pin_net if inst == twin and p != "Y")[0]
    design_net, twin_tie = pin_net[(gate, pin)], pin_net[(twin, twin_pin)]
    ties = sorted(net for net in loads if re.match(rf"^spare_{cluster(gate)}_low_\d+$", net))
    if not ties:
        print(f"break spares: no tie net in cluster {cluster(gate)}")
        return None

    # Move a connection from one net to another
    def move(section, inst, pin, source, target):
        section, count = re.subn(rf"^(\s*- {re.escape(source)}\s.*?) \( {re.escape(inst)} {re.escape(pin)} \)",
                                 r"\1", section, count=1, flags=re.M | re.S)
        section, added = re.subn(rf"^(\s*- {re.escape(target)})(\s)", lambda match: f"{match.group(1)} ( {inst} {pin} )"
                                 f"{match.group(2)}", section, count=1, flags=re.M)
        if count != 1 or added != 1:
            raise ValueError(f"{inst} {pin} not moved from {source} to {target}")
        return section

    section = move(section, gate, pin, design_net, ties[0])
    print(f"break spares: used gate {gate} input {pin} moved from {design_net} to tie net {ties[0]}")
    section = move(section, twin, twin_pin, twin_tie, design_net)
    print(f"break spares: unused gate {twin} input {twin_pin} moved from tie net {twin_tie} to {design_net}")
    return text[:start] + section + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", action="store_true", help="break a layout that uses spares")
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()

    # Swap inputs of a used and an unused gate
    if args.used:
        try:
            text = break_used(text)
        except (ValueError, IndexError, AttributeError) as error:
            print(f"break spares: {error}")
            return 1
        if text is None:
            return 1
        with open(args.output, "w") as out:
            out.write(text)
        return 0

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

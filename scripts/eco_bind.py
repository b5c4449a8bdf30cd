#!/usr/bin/env python3
"""Bind revision B1's change to the spare cells of the compact's routed layout."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402
import eco_taps  # noqa: E402
import netlist  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
RELAX_ROUNDS = 40


def read_points(path):
    ports = {}
    cones = []
    kept = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "cone":
                split = words.index("clusters")
                cones.append((words[1], words[2:split], [int(word) for word in words[split + 1:]]))
            elif words[0] == "gates":
                split = words.index("clusters")
                for gate in words[1:split]:
                    kept[gate] = [int(word) for word in words[split + 1:]]
            else:
                ports[words[0]] = (words[1], words[2:])
    return ports, cones, kept


def read_taps(path):
    taps = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 8:
                continue
            name, polarity, net, driver, master, x, y = words[:7]
            instance, pin = driver.rsplit("/", 1)
            taps[(name, polarity)].append((net, instance, pin, float(x), float(y)))
    return taps


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="the change as a netlist of spare masters")
    parser.add_argument("--points", required=True, help="the layout points of the change's ports")
    parser.add_argument("--taps", required=True, help="the nets proven equal to the change's inputs")
    parser.add_argument("--changed", required=True, help="the changed points that the synthesis of the new RTL gives")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Read the change, the points and the layout
    directions = eco_diff.read_directions(args.lef)
    change = netlist.read(args.change)
    ports, cones, kept = read_points(args.points)
    taps = read_taps(args.taps)
    layout = eco_diff.Design(args.layout, directions)
    places = eco_taps.read_places(args.def_path)
    print(f"eco bind: {len(change.instances)} gates, {len(ports)} ports, {len(cones)} cones", flush=True)

    # Index the change's nets
    driver = {}
    loads = collections.defaultdict(list)
    gates = {}
    for name, (master, pins) in change.instances.items():
        gates[name] = master
        for pin, bits in pins.items():
            if directions[master].get(pin) == "output":
                driver[bits[0]] = (name, pin)
            else:
                loads[bits[0]].append((name, pin))
    # Every net that no gate drives is an input with a layout point, and every point is used
    for net in loads:
        if net not in driver and net not in ports:
            raise SystemExit(f"eco bind: net {net} has no driver and no layout point")
    for port, (kind, point) in ports.items():
        if port not in loads:
            raise SystemExit(f"eco bind: input {port} of the points is read by no gate")
        if kind in ("flop", "register") and point[1] not in driver:
            raise SystemExit(f"eco bind: output {point[1]} of the points is driven by no gate")

    # Free spares by cluster and master
    # A gate is free while its output is open and a flop while its data input is tied.
    free = collections.defaultdict(list)
    for instance, master in layout.masters.items():
        found = SPARE.match(instance)
        if not found or master.startswith("TIE"):
            continue
        pins = layout.instances[instance][1]
        if master.startswith("SDF"):
            data = pins.get("D", [None])[0]
            if data is None or not data.startswith(f"spare_{found.group(1)}_low"):
                continue
        elif any(directions[master].get(pin) == "output" for pin in pins):
            continue
        free[(int(found.group(1)), master)].append(instance)

    # Resolve the fixed points
    # A tap takes the equal net whose driver lies nearest to the registers of its cone.
    fixed = {}
    sources = {}
    targets = {}
    flops = {}
    for port, (kind, point) in ports.items():
        if kind == "flop":
            spare, next_port, _ = point
            flops[port] = (spare, next_port)
            sources[port] = (spare, "QN")
            targets[next_port] = (spare, "D")
            fixed[port] = places[spare]
            fixed[next_port] = places[spare]
        elif kind == "register":
            register, next_port = point
            # Walk back over buffers that serve this register alone
            instance, pin = register, "D"
            net = layout.net(instance, pin)
            while net in layout.driver:
                buffer, _ = layout.driver[net]
                if not BUFFER.match(layout.masters[buffer]) or len(layout.loads[net]) != 1:
                    break
                instance, pin = buffer, "A"
                net = layout.net(buffer, "A")
            sources[port] = layout.driver[net]
            targets[next_port] = (instance, pin)
            fixed[port] = places[sources[port][0]]
            fixed[next_port] = places[instance]
    # The change must reach exactly the registers whose inputs the new RTL changes
    changed = set()
    with open(args.changed) as handle:
        section = None
        for line in handle:
            if not line.startswith("  "):
                section = line.strip()
                continue
            if section in ("changed points", "added registers"):
                changed.add(line.split()[0].split("$")[0])
    reached = {point[2] if kind == "flop" else point[0].split("$")[0] for kind, point in ports.values() if kind != "tap"}
    if changed != reached:
        raise SystemExit(f"eco bind: the change reaches {sorted(reached - changed)} beyond the changed points, "
                         f"and misses {sorted(changed - reached)}")
    print(f"eco bind: the change reaches the {len(changed)} changed registers of the new RTL", flush=True)

    anchors = {}
    for cone, outputs, _ in cones:
        points = [fixed[output] for output in outputs for output in [output] if output in fixed]
        points += [fixed[key] for key in fixed if any(key.startswith(output + "[") for output in outputs)]
        anchors[cone] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Assign each gate and port to its cone
    cone_of = {}
    for cone, outputs, _ in cones:
        stack = [bit for bit in driver if any(bit == output or bit.startswith(output + "[") for output in outputs)]
        while stack:
            net = stack.pop()
            if net not in driver:
                continue
            gate = driver[net][0]
            if gate in cone_of:
                if cone_of[gate] != cone:
                    raise SystemExit(f"eco bind: gate {gate} lies in two cones")
                continue
            cone_of[gate] = cone
            stack.extend(bits[0] for pin, bits in change.instances[gate][1].items()
                         if directions[gates[gate]].get(pin) == "input")
    for port, (kind, point) in ports.items():
        if kind != "tap":
            continue
        name, polarity = point
        users = {cone_of[gate] for gate, _ in loads[port]}
        if len(users) != 1:
            raise SystemExit(f"eco bind: input {port} is read by cones {sorted(users)}")
        candidates = taps.get((name, polarity))
        if not candidates:
            raise SystemExit(f"eco bind: no net of the layout is {polarity} {name}")
        anchor = anchors[users.pop()]
        net, instance, pin, x, y = min(candidates, key=lambda tap: distance((tap[3], tap[4]), anchor))
        sources[port] = (instance, pin)
        fixed[port] = (x, y)

    # Place the gates at the centre of what they connect
    position = {gate: anchors[cone_of[gate]] for gate in gates}

    def neighbours(gate):
        found = []
        for pin, bits in change.instances[gate][1].items():
            net = bits[0]
            if net in fixed:
                found.append(fixed[net])
            if net in driver and driver[net][0] != gate:
                found.append(position[driver[net][0]])
            for other, _ in loads.get(net, []):
                if other != gate:
                    found.append(position[other])
        return found

    def relax(movable):
        for _ in range(RELAX_ROUNDS):
            for gate in movable:
                points = neighbours(gate)
                position[gate] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    relax(list(gates))

    # Order the gates by their depth from the registers
    # The gates next to the registers carry the latest signals, so they take the nearest spares first.
    depth = {}
    level = sorted({driver[port][0] for port in targets if port in driver})
    step = 0
    while level:
        for gate in level:
            depth.setdefault(gate, step)
        following = set()
        for gate in level:
            for pin, bits in change.instances[gate][1].items():
                if directions[gates[gate]].get(pin) == "input" and bits[0] in driver and driver[bits[0]][0] not in depth:
                    following.add(driver[bits[0]][0])
        level = sorted(following)
        step += 1

    # Bind each gate to the nearest free spare of its master, then pull the unbound ones after it
    # Gates that the points keep to named clusters go first, so that no other gate takes their spares.
    for gate in kept:
        if gate not in gates:
            raise SystemExit(f"eco bind: the points keep {gate}, which the change does not hold")
    cone_clusters = {cone: clusters for cone, _, clusters in cones}
    binding = {}
    order = sorted(gates, key=lambda gate: (gate not in kept, depth[gate],
                                            -sum(1 for bits in change.instances[gate][1].values() if bits[0] in fixed), gate))
    for gate in order:
        master = gates[gate]
        clusters = kept.get(gate, cone_clusters[cone_of[gate]])
        choices = [(distance(places[spare], position[gate]), spare) for cluster in clusters for spare in free[(cluster, master)]]
        if not choices:
            raise SystemExit(f"eco bind: no free {master} left in clusters {clusters} for {gate}")
        _, spare = min(choices)
        cluster = int(SPARE.match(spare).group(1))
        free[(cluster, master)].remove(spare)
        binding[gate] = spare
        position[gate] = places[spare]
        relax([other for other in gates if other not in binding])

    # Write the patch
    # Inputs first, while every source still has its net; the registers and spare flops take their new
    # data last.
    def reference(net):
        if net in driver:
            return ("pin", binding[driver[net][0]], driver[net][1])
        return ("pin",) + tuple(sources[net])

    def braced(words):
        return " ".join("{" + word + "}" for word in words)

    lines = []
    for gate in sorted(gates):
        for pin, bits in sorted(change.instances[gate][1].items()):
            if directions[gates[gate]].get(pin) == "input":
                lines.append(f"connect {{{binding[gate]}}} {pin} {braced(reference(bits[0]))}")
    for port in sorted(targets):
        instance, pin = targets[port]
        lines.append(f"connect {{{instance}}} {pin} {braced(reference(port))}")
    with open(args.patch, "w") as patch:
        patch.write("# Metal-only patch of revision B1, written by scripts/eco_bind.py\n")
        patch.write("\n".join(lines) + "\n")

    # Write the binding table
    with open(args.table, "w") as table:
        table.write("# Binding of revision B1's change, written by scripts/eco_bind.py\n")
        table.write(f"{'gate':<20s} {'master':<22s} {'spare':<22s} {'cluster':>7s} {'cone':<7s} {'x':>7s} {'y':>7s} {'to pins um':>10s}\n")
        for gate in sorted(gates, key=lambda gate: (cone_of[gate], binding[gate])):
            spare = binding[gate]
            x, y = places[spare]
            points = neighbours(gate)
            centre = (sum(px for px, _ in points) / len(points), sum(py for _, py in points) / len(points))
            table.write(f"{gate:<20s} {gates[gate]:<22s} {spare:<22s} {int(SPARE.match(spare).group(1)):7d} {cone_of[gate]:<7s} "
                        f"{x:7.2f} {y:7.2f} {distance((x, y), centre):10.1f}\n")
        for port, (spare, next_port) in sorted(flops.items()):
            x, y = places[spare]
            table.write(f"{port[:-2]:<20s} {layout.masters[spare]:<22s} {spare:<22s} {int(SPARE.match(spare).group(1)):7d} "
                        f"{'flop':<7s} {x:7.2f} {y:7.2f} {'':>10s}\n")
        used = collections.Counter(int(SPARE.match(spare).group(1)) for spare in binding.values())
        for port, (spare, _) in flops.items():
            used[int(SPARE.match(spare).group(1))] += 1
        table.write("\n# spares used per cluster: " + ", ".join(f"{cluster:02d}: {count}" for cluster, count in sorted(used.items())) + "\n")
        table.write("\n# taps\n")
        for port, (kind, point) in sorted(ports.items()):
            if kind == "tap":
                table.write(f"{port:<20s} {point[0]} ({point[1]}) from {sources[port][0]}/{sources[port][1]} "
                            f"at {fixed[port][0]:.2f} {fixed[port][1]:.2f}\n")
    print(f"eco bind: {len(binding)} gates and {len(flops)} flops bound, {len(lines)} connections; "
          f"clusters {dict(sorted(used.items()))}", flush=True)


if __name__ == "__main__":
    main()

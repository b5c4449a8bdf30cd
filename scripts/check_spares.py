#!/usr/bin/env python3
"""Spare-cell check of a placed or routed store MSHR unit.

Reads the layout's DEF and the cells' LEFs, finds the spare clusters by name (spare_NN_*), and checks:
the number of clusters and spare cells against the placed cells, the kinds in every cluster, the largest
distance from any standard-cell site to the nearest cluster, every spare gate's inputs tied to a tie
cell and its output open, and every spare flop clocked from the clk tree with its data input tied and on
a scan chain. It writes the cluster table that a metal-only change starts from.

With --used, for a layout made from that one by a metal-only change, a spare gate whose output drives a
net counts as used and a spare flop whose data input is off the tie nets counts as used. Used gates must
have every input driven and none on a spare tie net, spare tie cells that still have loads must drive
spare inputs alone, and the table lists the spares used and left in every cluster.
"""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\S+)$")
TIE_NET = re.compile(r"^spare_\d+_low_\d+$")
BOUND = re.compile(r"^spare_\d+_(?!tie_)\S+$")
KINDS = (("inverter", r"^INV"), ("buffer", r"^BUF"), ("NAND2", r"^NAND2"), ("NOR2", r"^NOR2"),
         ("AOI", r"^AOI"), ("OAI", r"^OAI"), ("XOR", r"^XOR"), ("scan flop", r"^SDF"))
NOT_PLACED_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")

failures = []


def report(ok, what, detail):
    print(f"{'PASS' if ok else 'FAIL'} {what}: {detail}", flush=True)
    if not ok:
        failures.append(what)


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "tie" if master.startswith("TIE") else "other"


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def counted(masters):
    return " ".join(f"{m}x{c}" if c > 1 else m for m, c in sorted(collections.Counter(masters).items()))


def read_binding(path):
    """Spare instances named in a binding table, one bound spare a line."""
    bound = set()
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            bound.update(word for word in line.split() if BOUND.match(word))
    if not bound:
        raise ValueError(f"no bound spare in {path}")
    return bound


def read_pins(paths):
    """Input and output signal pins of each cell."""
    inputs, outputs = collections.defaultdict(set), collections.defaultdict(set)
    for path in paths:
        macro = pin = direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if use == "SIGNAL" and direction == "INPUT":
                        inputs[macro].add(pin)
                    elif use == "SIGNAL" and direction == "OUTPUT":
                        outputs[macro].add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="more cell LEFs, such as the SLVT cells'")
    parser.add_argument("--clusters", type=int, nargs=2, default=(25, 35), metavar=("LOW", "HIGH"))
    parser.add_argument("--share", type=float, nargs=2, default=(0.0075, 0.0125), metavar=("LOW", "HIGH"),
                        help="spare cells, tie cells aside, as a share of the placed cells")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance from a site to a cluster, um")
    parser.add_argument("--table", help="write the cluster table here")
    parser.add_argument("--used", action="store_true", help="the layout may use spares, as after a metal-only change")
    parser.add_argument("--binding", help="with --used, the binding table whose spares must be the used ones")
    arguments = parser.parse_args()
    if arguments.binding and not arguments.used:
        parser.error("--binding needs --used")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                      "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")] + arguments.lef
    try:
        print(f"check_spares: reading {arguments.def_file}", flush=True)
        sizes, _ = floorplan.read_lef(lefs)
        inputs, outputs = read_pins(lefs)
        design = floorplan.read_def(arguments.def_file)
        components, nets = design["components"], design["nets"]
        unknown = {c["master"] for c in components.values()} - set(sizes)
        if unknown:
            raise ValueError(f"no LEF for {sorted(unknown)[:5]}")
        pin_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net

        def driver(net):
            for inst, pin in nets.get(net, []):
                if inst != "PIN" and pin in outputs.get(components[inst]["master"], ()):
                    return inst, pin
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    return inst, pin
            return None

        def tied(inst, pin):
            net = pin_net.get((inst, pin))
            source = driver(net) if net else None
            return source is not None and source[0] != "PIN" and components[source[0]]["master"].startswith("TIE")

        def clock_root(inst):
            """The port that clocks a flop, and the cells on the way, through buffers, inverters and gates."""
            net, cells = pin_net.get((inst, "CLK")), []
            for _ in range(64):
                source = driver(net) if net else None
                if source is None:
                    return None, cells
                name, pin = source
                if name == "PIN":
                    return pin, cells
                master = components[name]["master"]
                cells.append(master)
                if master.startswith("ICG"):
                    net = pin_net.get((name, "CLK"))
                elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                    net = pin_net.get((name, "A"))
                else:
                    return None, cells
            return None, cells

        # A scan link may pass the buffers and inverter pairs that repair adds; the chain check flushes
        # the data, so only the connection is traced here
        def through_buffers(net, wanted, backwards=False):
            found, todo, seen = [], [net], set()
            while todo:
                current = todo.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                if backwards:
                    source = driver(current)
                    if source is None:
                        continue
                    inst, pin = source
                    if wanted(inst, pin):
                        found.append(source)
                    elif inst != "PIN" and components[inst]["master"].startswith(("BUF", "HB", "INV")):
                        todo.append(pin_net.get((inst, "A")))
                    continue
                for inst, pin in nets.get(current, []):
                    if wanted(inst, pin):
                        found.append((inst, pin))
                    elif inst != "PIN" and components[inst]["master"].startswith(("BUF", "HB", "INV")) and pin == "A":
                        todo.append(pin_net.get((inst, "Y")))
            return found

        # Clusters
        clusters = collections.defaultdict(list)
        for name, component in components.items():
            match = SPARE.match(name)
            if match:
                clusters[int(match.group(1))].append(name)
        placed = [name for name, c in components.items()
                  if c["master"] not in floorplan.MACROS and not NOT_PLACED_CELLS.match(c["master"])]
        spares = [name for names in clusters.values() for name in names if kind_of(components[name]["master"]) != "tie"]
        ties = [name for names in clusters.values() for name in names if kind_of(components[name]["master"]) == "tie"]
        unplaced = [name for names in clusters.values() for name in names if components[name]["x"] is None]
        report(not unplaced, "spare placement", f"{len(unplaced)} spare cells unplaced {unplaced[:3]}")
        low, high = arguments.clusters
        report(low <= len(clusters) <= high, "spare clusters", f"{len(clusters)} clusters, plan {low} to {high}")
        share = len(spares) / len(placed) if placed else 0.0
        report(arguments.share[0] <= share <= arguments.share[1], "spare share",
               f"{len(spares)} spare cells and {len(ties)} tie cells among {len(placed)} placed cells: "
               f"{100 * share:.2f}% of them spares, plan {100 * arguments.share[0]:.2f} to {100 * arguments.share[1]:.2f}%")

        # Kinds and places
        centres, rows_out = {}, []
        for index in sorted(clusters):
            names = clusters[index]
            kinds = collections.Counter(kind_of(components[name]["master"]) for name in names)
            missing = [kind for kind, _ in KINDS if not kinds[kind]]
            report(not missing, "spare kinds", f"cluster {index:02d}: {dict(sorted(kinds.items()))}; missing {missing}")
            points = []
            for name in names:
                component = components[name]
                if component["x"] is None:
                    continue
                width, height = sizes[component["master"]]
                points.append((component["x"] + width / 2, component["y"] + height / 2))
            if points:
                centres[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                spread = max(math.hypot(p[0] - centres[index][0], p[1] - centres[index][1]) for p in points)
                rows_out.append((index, centres[index], spread, names))

        # Reach
        def farthest_site(points):
            worst, where = 0.0, None
            for x0, y0, x1, y1 in design["rows"]:
                y = (y0 + y1) / 2
                x = x0 + 0.027
                while x < x1:
                    nearest = min(math.hypot(x - cx, y - cy) for cx, cy in points)
                    if nearest > worst:
                        worst, where = nearest, (x, y)
                    x += 0.54
                x = x1 - 0.027
                nearest = min(math.hypot(x - cx, y - cy) for cx, cy in points)
                if nearest > worst:
                    worst, where = nearest, (x, y)
            return worst, where

        if not centres:
            report(False, "spare reach", "no placed cluster")
        else:
            worst, where = farthest_site(list(centres.values()))
            report(worst <= arguments.reach, "spare reach",
                   f"the farthest site, at x {where[0]:.1f} y {where[1]:.1f}, lies {worst:.1f} um from the nearest "
                   f"cluster's centre, plan at most {arguments.reach}")

        # Clock, scan enable and chain of a spare flop
        def scan_problems(name):
            problems = []
            root, cells = clock_root(name)
            if root != "clk" or not cells:
                problems.append(f"CLK from {root} through {len(cells)} tree cells")
            if pin_net.get((name, "SE")) is None or not through_buffers(
                    pin_net.get((name, "SE")), lambda inst, pin: inst == "PIN" and pin == "scan_en", backwards=True):
                problems.append("SE not on scan_en")
            before = through_buffers(pin_net.get((name, "SI")), lambda inst, pin: (inst == "PIN" and pin.startswith("scan_in[")) or
                                     (inst != "PIN" and pin == "QN" and components[inst]["master"].startswith("SDF")),
                                     backwards=True)
            after = through_buffers(pin_net.get((name, "QN")), lambda inst, pin: (inst == "PIN" and pin.startswith("scan_out[")) or
                                    (inst != "PIN" and pin == "SI"))
            if len(before) != 1 or len(after) != 1:
                problems.append(f"not on a chain ({len(before)} drivers of SI, {len(after)} loads of QN)")
            return problems

        flop_count = sum(1 for name in spares if kind_of(components[name]["master"]) == "scan flop")

        # Connections
        if not arguments.used:
            untied, driving, flops_bad = [], [], []
            for name in sorted(spares):
                master = components[name]["master"]
                if kind_of(master) == "scan flop":
                    problems = [] if tied(name, "D") else ["D not tied"]
                    problems += scan_problems(name)
                    if problems:
                        flops_bad.append(f"{name}: {', '.join(problems)}")
                    continue
                for pin in sorted(inputs[master]):
                    if not tied(name, pin):
                        untied.append(f"{name}/{pin}")
                for pin in sorted(outputs[master]):
                    net = pin_net.get((name, pin))
                    if net is not None and len(nets[net]) > 1:
                        driving.append(f"{name}/{pin} drives {net}")
            report(not untied, "spare inputs", f"{len(untied)} spare gate inputs not tied to a tie cell {untied[:3]}")
            report(not driving, "spare outputs", f"{len(driving)} spare gate outputs not open {driving[:3]}")
            report(not flops_bad, "spare flops", f"{flop_count} spare flops, {len(flops_bad)} not clocked from the clk tree "
                   f"with tied data on a chain {flops_bad[:3]}")

        # Used and unused spares
        else:
            spare_cells, spare_ties = set(spares), set(ties)

            def on_tie_net(net):
                source = driver(net) if net else None
                return net is not None and (TIE_NET.match(net) is not None or
                                            (source is not None and source[0] in spare_ties))

            def described(net):
                return "unconnected" if net is None else f"on {net}"

            def undriven(net):
                return "unconnected" if net is None else f"on {net} without a driver"

            used, used_inputs, unused_inputs, flops_bad = set(), [], [], []
            for name in sorted(spares):
                master = components[name]["master"]
                if kind_of(master) == "scan flop":
                    data = pin_net.get((name, "D"))
                    problems = []
                    if not on_tie_net(data):
                        used.add(name)
                        if driver(data) is None:
                            problems.append(f"D {undriven(data)}")
                    elif not tied(name, "D"):
                        problems.append("D not tied")
                    problems += scan_problems(name)
                    if problems:
                        flops_bad.append(f"{name}: {', '.join(problems)}")
                    continue
                loaded = [pin_net[(name, pin)] for pin in outputs[master]
                          if pin_net.get((name, pin)) is not None and len(nets[pin_net[(name, pin)]]) > 1]
                for pin in sorted(inputs[master]):
                    net = pin_net.get((name, pin))
                    if loaded and on_tie_net(net):
                        used_inputs.append(f"{name}/{pin} on {net}")
                    elif loaded and driver(net) is None:
                        used_inputs.append(f"{name}/{pin} {undriven(net)}")
                    elif not loaded and not tied(name, pin):
                        unused_inputs.append(f"{name}/{pin} {described(net)}")
                if loaded:
                    used.add(name)
            used_gates = sum(1 for name in used if kind_of(components[name]["master"]) != "scan flop")
            report(not used_inputs, "spare used gates", f"{used_gates} spare gates drive a net, {len(used_inputs)} of their "
                   f"inputs on a spare tie net or not driven {used_inputs[:5]}")
            report(not unused_inputs, "spare unused gates", f"{len(spares) - flop_count - used_gates} spare gates with open "
                   f"outputs, {len(unused_inputs)} of their inputs not tied to a tie cell {unused_inputs[:5]}")
            report(not flops_bad, "spare flops", f"{flop_count} spare flops, {len(used) - used_gates} with functional data, "
                   f"{len(flops_bad)} not clocked from the clk tree on a chain with tied or driven data {flops_bad[:3]}")

            # Tie cells
            # A tie net that lost every load to the change stays in place, so it is reported but passes.
            idle, stray = [], []
            for name in sorted(ties):
                master = components[name]["master"]
                for pin in sorted(outputs[master]):
                    net = pin_net.get((name, pin))
                    loads = [(inst, load) for inst, load in nets.get(net, []) if (inst, load) != (name, pin)]
                    if not loads:
                        idle.append(net or f"{name}/{pin}")
                    for inst, load in loads:
                        if inst not in spare_cells or load not in inputs[components[inst]["master"]]:
                            stray.append(f"{name}/{pin} drives {inst}/{load}")
            report(not stray, "spare ties", f"{len(ties)} tie cells, {len(idle)} left without a load {idle[:10]}, "
                   f"{len(stray)} loads other than spare inputs {stray[:3]}")

            # Binding
            if arguments.binding:
                bound = read_binding(arguments.binding)
                report(bound == used, "spare binding", f"{len(bound)} spares in {arguments.binding}, {len(used)} used; "
                       f"bound and unused {sorted(bound - used)[:3]}, used and unbound {sorted(used - bound)[:3]}")

            # Use per cluster
            print("check_spares: spares used and left per cluster", flush=True)
            use_rows, free_clusters = [], collections.defaultdict(set)
            for index in sorted(clusters):
                names = [name for name in clusters[index] if kind_of(components[name]["master"]) != "tie"]
                taken = [short(components[name]["master"]) for name in names if name in used]
                left = [short(components[name]["master"]) for name in names if name not in used]
                for master in left:
                    free_clusters[master].add(index)
                use_rows.append((index, taken, left))
                print(f"check_spares: cluster {index:02d}: {len(taken)} used ({counted(taken) or 'none'}), "
                      f"{len(left)} left ({counted(left) or 'none'})", flush=True)
            touched = [index for index, taken, _ in use_rows if taken]
            listed = f" ({' '.join(f'{index:02d}' for index in touched)})" if touched else ""
            print(f"check_spares: {len(used)} of {len(spares)} spares used in {len(touched)} clusters{listed}, "
                  f"{len(spares) - len(used)} left", flush=True)

            # Reach of the free spares
            # The reach rule above still counts every cluster. This is the reach left to a later change, master by master.
            masters = collections.Counter(short(components[name]["master"]) for name in spares)
            taken_count = collections.Counter(short(components[name]["master"]) for name in used)
            reach_of, master_rows = {}, []
            for master in sorted(masters):
                points = frozenset(index for index in free_clusters[master] if index in centres)
                if points and points not in reach_of:
                    reach_of[points] = farthest_site([centres[index] for index in sorted(points)])
                worst, place = reach_of.get(points, (None, None))
                master_rows.append((master, taken_count[master], masters[master] - taken_count[master], len(points), worst))
                print(f"check_spares: {master}: {taken_count[master]} used, {masters[master] - taken_count[master]} left "
                      f"in {len(points)} clusters, " + (f"farthest site at x {place[0]:.1f} y {place[1]:.1f} lies "
                                                        f"{worst:.1f} um from a free one" if points else "none free"),
                      flush=True)

        if arguments.table and not arguments.used:
            with open(arguments.table, "w") as table:
                table.write(f"# Spare clusters of {arguments.def_file}, written by scripts/check_spares.py\n")
                table.write("# cluster  centre x  centre y  spread  cells\n")
                for index, (cx, cy), spread, names in rows_out:
                    masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", components[n]["master"]) for n in names)
                    table.write(f"{index:7d} {cx:9.2f} {cy:9.2f} {spread:7.2f}  "
                                f"{' '.join(f'{m}x{c}' if c > 1 else m for m, c in sorted(masters.items()))}\n")

        # Table of spares used and left
        elif arguments.table:
            with open(arguments.table, "w") as table:
                table.write(f"# Spares used and left in {arguments.def_file}, written by scripts/check_spares.py\n")
                table.write("# cluster  centre x  centre y  used  left  spares used | spares left\n")
                for index, taken, left in use_rows:
                    cx, cy = centres.get(index, (math.nan, math.nan))
                    table.write(f"{index:9d} {cx:9.2f} {cy:9.2f} {len(taken):5d} {len(left):5d}  "
                                f"{counted(taken) or '-'} | {counted(left) or '-'}\n")
                table.write(f"#   total                     {len(used):5d} {len(spares) - len(used):5d}\n")
                table.write("#\n# master     used  left  clusters with one left  farthest site from one, um\n")
                for master, taken, left, count, worst in master_rows:
                    table.write(f"# {master:<9} {taken:5d} {left:5d} {count:23d}  "
                                f"{'-' if worst is None else f'{worst:.1f}'}\n")
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL unreadable: {error}", flush=True)
        print("SPARES FAIL", flush=True)
        return 2
    if failures:
        print(f"check_spares: {len(failures)} checks failed", flush=True)
        print("SPARES FAIL", flush=True)
        return 1
    print("SPARES PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

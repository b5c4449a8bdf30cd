#!/usr/bin/env python3
"""Timing view of the block against the block's own timing at its ports."""

import argparse
import bisect
import fnmatch
import math
import re
import sys

# Port groups by edge, as the specification's budgets name them
GROUPS = [
    ("west store request", "input", ["st_req_valid", "st_req_line_addr[*", "st_req_pc_hash[*"]),
    ("west store beat", "input", ["st_beat_*"]),
    ("west ready, credits, responses", "output", ["st_req_ready", "st_credit", "st_resp_*"]),
    ("east L2 request", "output", ["l2_req_*"]),
    ("east snoop", "input", ["snp_valid", "snp_line_addr[*", "snp_tag[*"]),
    ("east snoop response", "output", ["snp_resp_*"]),
    ("east snoop ready", "output", ["snp_ready"]),
    ("east fill", "input", ["fill_*"]),
    ("east line write", "output", ["wr_*"]),
    ("north AXI4-Lite in", "input", ["axi_*"]),
    ("north AXI4-Lite out", "output", ["axi_*"]),
    ("north scan in", "input", ["scan_in[*"]),
    ("north scan out", "output", ["scan_out[*"]),
]

# Reset ports, which the block bounds by a delay and not by its clocks
RESETS = ["rst_n", "cfg_rst_n"]

# Figures compared: name, direction, worst of the flat figures
FIGURES = [("setup", "input", max), ("hold", "input", max),
           ("clock to output, late", "output", max), ("clock to output, early", "output", min)]

# Derates of the level above on the view's delay arcs, set from the command line
DERATES = {}

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$]+)|(\S))', re.S)


# Liberty reader
def tokens(text):
    for match in TOKEN.finditer(text):
        string, word, mark = match.groups()
        if string is not None:
            yield string[1:-1]
        elif word is not None:
            yield word
        elif mark is not None:
            yield mark


def parse_body(stream):
    """A group's body up to its closing brace: (attributes, subgroups)."""
    attributes, groups = {}, []
    for token in stream:
        if token == "}":
            return attributes, groups
        if token == ";":
            continue
        mark = next(stream)
        if mark == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            attributes[token] = " ".join(value)
        elif mark == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item)
            after = next(stream)
            if after == "{":
                body = parse_body(stream)
                groups.append((token, arguments, body[0], body[1]))
            else:
                attributes[token] = arguments
                if after == "}":
                    return attributes, groups
        else:
            raise ValueError(f"unparsed Liberty near '{token} {mark}'")
    raise ValueError("Liberty ends inside a group")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    kind, name, brace = next(stream), next(stream), next(stream)
    arguments = []
    while brace != "{":
        if brace not in "()":
            arguments.append(brace)
        brace = next(stream)
    if kind != "library":
        raise ValueError(f"{path} is no Liberty library")
    attributes, groups = parse_body(stream)
    templates = {arguments[0]: body for kind, arguments, body, _ in groups if kind == "lu_table_template"}
    cells = [(arguments[0], subgroups) for kind, arguments, _, subgroups in groups if kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    return templates, cells[0][0], cells[0][1]


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def lookup(templates, table, conditions):
    """A table's value at the conditions, by linear interpolation on each axis, as a timer reads it."""
    kind, arguments, attributes, _ = table
    template = templates[arguments[0]]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = numbers(attributes.get(f"index_{number}", template.get(f"index_{number}", [])))
        axes.append((index, conditions[variable]))
    values = numbers(attributes["values"])
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    columns = len(axes[1][0])
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(axes[0][0]))]
    return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def view_figures(templates, pins, load):
    """{port: {figure: value}} and {port: clock} from the timing view."""
    figures, clocks = {}, {}
    conditions = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                  "constrained_pin_transition": 0.0, "total_output_net_capacitance": load}
    for kind, arguments, attributes, arcs in pins:
        if kind == "bus":
            inner, inner_clocks = view_figures(templates, arcs, load)
            figures.update(inner)
            clocks.update(inner_clocks)
            continue
        if kind != "pin":
            continue
        port = arguments[0]
        # The view's load axis counts the port's own wire, given as the pin's capacitance
        conditions["total_output_net_capacitance"] = load + float(attributes.get("capacitance", 0.0))
        for timing_kind, _, arc, tables in arcs:
            if timing_kind != "timing":
                continue
            timing_type = arc.get("timing_type", "combinational")
            figure = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock"}.get(timing_type)
            if figure is None:
                continue
            clocks.setdefault(port, set()).add(arc["related_pin"])
            delays = [lookup(templates, table, conditions) for table in tables
                      if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not delays:
                raise ValueError(f"{port}: a {timing_type} arc without tables")
            found = figures.setdefault(port, {})
            if figure == "clock":
                # The arc with an sdf_cond holds the early times
                if "sdf_cond" in arc:
                    figure, value = "clock to output, early", min(delays)
                    found[figure] = min(found.get(figure, value), value)
                else:
                    figure, value = "clock to output, late", max(delays)
                    found[figure] = max(found.get(figure, value), value)
            else:
                found[figure] = max(found.get(figure, max(delays)), max(delays))
    return figures, clocks


def flat_figures(path):
    """{port: (direction, clock, {figure: value})} from the block's own timing."""
    ports = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["port", "direction", "clock", "period", "slack_max", "slack_min"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            port, direction, clock, period, slack_max, slack_min = line.rstrip("\n").split("\t")[:6]
            period, slack_max, slack_min = float(period), float(slack_max), float(slack_min)
            found = {}
            # A port that no path reaches reads INF both ways
            if math.isinf(slack_max) != math.isinf(slack_min):
                raise ValueError(f"{path}: {port} is timed one way only")
            if not math.isinf(slack_max):
                if direction == "input":
                    found = {"setup": period - slack_max, "hold": -slack_min}
                else:
                    found = {"clock to output, late": period - slack_max, "clock to output, early": slack_min}
            ports[port] = (direction, clock, found)
    return ports


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))
                                                for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="table of the block's own timing at each port")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the block's timing, fF")
    parser.add_argument("--optimistic", type=float, required=True, help="most that the view may be optimistic, ps")
    parser.add_argument("--pessimistic", type=float, required=True, help="most that the view may be pessimistic, ps")
    parser.add_argument("--derate", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"),
                        help="cell delay derates that the level above applies to the view's delay arcs")
    args = parser.parse_args()
    DERATES["clock to output, early"], DERATES["clock to output, late"] = args.derate

    print(f"check abstract: {args.corner}: {args.liberty} against {args.ports}, optimistic by at most "
          f"{args.optimistic:g} ps and pessimistic by at most {args.pessimistic:g} ps")
    try:
        templates, cell, pins = read_liberty(args.liberty)
        view, view_clocks = view_figures(templates, pins, args.load)
        flat = flat_figures(args.ports)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL {args.corner} unreadable input: {error}")
        return 1

    failures = []
    results = {}
    for port, (direction, clock, found) in sorted(flat.items()):
        group = group_of(port, direction)
        if group is None:
            failures.append(f"FAIL {args.corner} {port} belongs to no port group")
            continue
        modelled = view.get(port, {})
        if found and view_clocks.get(port) != {clock}:
            failures.append(f"FAIL {args.corner} {port} arcs on {sorted(view_clocks.get(port, []))}, "
                            f"timed on {clock} in the block")
        for figure, _, _ in FIGURES:
            if (figure in found) != (figure in modelled):
                side = "the block's timing" if figure in found else "the view"
                failures.append(f"FAIL {args.corner} {port} {figure} only in {side}")
                continue
            if figure not in found:
                continue
            seen = modelled[figure] * DERATES.get(figure, 1.0)
            # Pessimism is positive where the view asks more of the neighbour than the block does
            pessimism = found[figure] - seen if figure.endswith("early") else seen - found[figure]
            results.setdefault((group, figure), []).append((port, seen, found[figure], pessimism))
            if not -args.optimistic <= pessimism <= args.pessimistic:
                failures.append(f"FAIL {args.corner} {port} {figure}: view {seen:.1f} ps, block {found[figure]:.1f} ps, "
                                f"{'pessimistic' if pessimism > 0 else 'optimistic'} by {abs(pessimism):.1f} ps")
    for port in sorted(set(view) - set(flat) - set(RESETS)):
        failures.append(f"FAIL {args.corner} {port} has arcs in the view and no timing in the block")

    # Report each group and figure
    for name, direction, _ in GROUPS:
        for figure, figure_direction, worst in FIGURES:
            if figure_direction != direction:
                continue
            rows = results.get((name, figure))
            if not rows:
                print(f"  {args.corner:<8} {name:<31} {figure:<23} no timed port")
                continue
            view_worst = worst(row[1] for row in rows)
            flat_worst = worst(row[2] for row in rows)
            optimistic = min(row[3] for row in rows)
            pessimistic = max(row[3] for row in rows)
            verdict = "pass" if -args.optimistic <= optimistic and pessimistic <= args.pessimistic else "FAIL"
            print(f"  {args.corner:<8} {name:<31} {figure:<23} {len(rows):>4} ports  view {view_worst:7.1f}  "
                  f"block {flat_worst:7.1f}  pessimism {optimistic:+5.1f} to {pessimistic:+5.1f} ps  {verdict}")

    print(f"  {args.corner:<8} not compared: {', '.join(RESETS)}, released through synchronizers and bounded by "
          "a delay alone in the block")
    untimed = sorted(port for port, (_, _, found) in flat.items() if not found)
    if untimed:
        print(f"  {args.corner:<8} no path in the block or the view: {', '.join(untimed)}")
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"FAIL {args.corner} and {len(failures) - 40} more")
    print(f"ABSTRACT {'FAIL' if failures else 'PASS'} {args.corner}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst paths of a timing report"""

import argparse
import re
import sys


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        lines = block.splitlines()
        arrival_index = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
        if arrival_index is None:
            raise ValueError(f"path {start.group(1)} to {end.group(1)} has no arrival time")
        stages = []
        data_begin = None
        for index, line in enumerate(lines[:arrival_index]):
            if "external delay" in line or (re.search(r"/CLK \(", line) and data_begin is None):
                data_begin = index
            match = re.match(r"^\s*(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s*(?:\((\S+)\))?", line)
            if match and data_begin is not None and index > data_begin:
                stages.append((float(match.group(1)), match.group(3), match.group(4) or ""))
        paths.append({
            "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "stages": stages,
        })
    return paths


def dominant(path):
    stages = [s for s in path["stages"] if s[2]]
    if not stages:
        return "port or clock path only"
    data = sum(s[0] for s in stages)
    macro = [s for s in stages if s[2].startswith("fakeregfile")]
    hold_cells = [s for s in stages if re.match(r"(HB|DLY|BUF)", s[2])]
    worst = max(stages, key=lambda s: s[0])
    if macro:
        return f"macro read {macro[0][0] * 1000:.0f} ps of {data * 1000:.0f} ps data path"
    if len(hold_cells) >= len(stages) / 2 and len(stages) > 1:
        return f"{len(hold_cells)} buffers of {len(stages)} cells, {data * 1000:.0f} ps"
    return f"{len(stages)} cells, {data * 1000:.0f} ps, largest {worst[2]} {worst[0] * 1000:.0f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    for item in args.report:
        label, _, name = item.partition("=")
        with open(name) as handle:
            paths = parse_paths(handle.read())
        if not paths:
            print(f"worst paths: no path in {name}", file=sys.stderr)
            return 1
        paths.sort(key=lambda p: p["slack"])
        print(f"{label} ({len(paths)} paths read from {name})")
        for path in paths[: args.count]:
            print(f"  {path['slack'] * 1000:+7.1f} ps  {path['start']} -> {path['end']}  [{dominant(path)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

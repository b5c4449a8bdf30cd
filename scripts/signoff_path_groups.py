#!/usr/bin/env python3
"""Entry-count path groups in a sign-off timing table"""

import argparse
import fnmatch
import re
import sys


def read_groups(path):
    text = open(path).read()
    body = re.search(r"set groups \{\n(.*?)\n\}", text, re.S)
    if not body:
        sys.exit(f"signoff_path_groups: no group list in {path}")
    groups = []
    for line in body.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        fields = re.fullmatch(r"\{(\S+)\s+(\{[^}]*\}|\*)\s+(\{[^}]*\}|\*)\}", line)
        if not fields:
            sys.exit(f"signoff_path_groups: cannot read group line: {line}")
        name, start, end = fields.groups()
        groups.append((name, start.strip("{}").split(), end.strip("{}").split()))
    return groups


def cell_of(point):
    return point.rsplit("/", 1)[0]


def matches(point, patterns):
    if patterns == ["*"]:
        return True
    cell = cell_of(point)
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--groups", default="flow/path_groups.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # Read the worst setup path of every endpoint
    rows = []
    for line in open(args.table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
            if len(fields) < 7:
                sys.exit(f"signoff_path_groups: short slack line: {line.strip()}")
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"signoff_path_groups: no setup slack in {args.table}")
    print(f"signoff_path_groups: {len(rows)} endpoints in {args.table}")

    # Take each group's worst endpoint whose worst path starts in the group
    print(f"{'group':<17} {'slack_ps':>9}  {'end':<50} start")
    for name, start, end in read_groups(args.groups):
        found = [row for row in rows if matches(row[1], end) and matches(row[2], start)]
        if not found:
            print(f"{name:<17} {'none':>9}  no endpoint whose worst path starts in the group")
            continue
        slack, end_point, start_point = min(found)
        print(f"{name:<17} {slack:9.1f}  {end_point:<50} {start_point}")


if __name__ == "__main__":
    main()

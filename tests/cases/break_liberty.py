#!/usr/bin/env python3
"""Damage a timing view: an optimistic setup arc and a missing hold arc."""

import argparse
import re
import sys


def pin_span(text, port):
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        sys.exit(f"break liberty: no pin {port}")
    depth, index = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
        index += 1


def arc_spans(text, start, end, timing_type):
    spans = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        begin = start + match.start()
        depth, index = 0, start + match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
            index += 1
        if f"timing_type : {timing_type};" in text[begin:index]:
            spans.append((begin, index + 1))
    if not spans:
        sys.exit(f"break liberty: no {timing_type} arc in the pin")
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--setup-port", default="st_req_valid")
    parser.add_argument("--setup-shift", type=float, default=-20.0, help="ps added to every setup value")
    parser.add_argument("--hold-port", default="snp_valid")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()

    # Make one setup arc optimistic
    start, end = pin_span(text, args.setup_port)
    begin, finish = arc_spans(text, start, end, "setup_rising")[0]
    number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
    arc = re.sub(r"values\((.*?)\);",
                 lambda table: number.sub(lambda value: f"{float(value.group()) + args.setup_shift:g}", table.group()),
                 text[begin:finish], flags=re.S)
    text = text[:begin] + arc + text[finish:]
    print(f"break liberty: setup of {args.setup_port} moved by {args.setup_shift:+g} ps")

    # Drop one hold arc
    start, end = pin_span(text, args.hold_port)
    for begin, finish in reversed(arc_spans(text, start, end, "hold_rising")):
        text = text[:begin] + text[finish:]
    print(f"break liberty: hold of {args.hold_port} removed")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

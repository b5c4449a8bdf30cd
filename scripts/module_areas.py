#!/usr/bin/env python3
"""Cell area of each module, summed by the floorplan region that holds its logic.

Reads the per-module cell report of a synthesis that kept the modules (make compact-module-areas) and
prints each module's cell and register area, the register area after the scan swap, and the sum for
each region of the plan. The macros' wrappers and the clock gates are left out; the top module's own
cells, which the synthesis moved out of the modules across their borders, are listed apart.
"""

import argparse
import os
import re
import sys

# Region of each module, as the specification's floorplan places its logic
REGIONS = {
    "store_intake": "west band",
    "mshr_file": "MSHR region",
    "line_match": "MSHR region",
    "request_slot": "MSHR region",
    "snoop_lookup": "MSHR region",
    "reset_sync": "MSHR region",
    "store_predictor": "predictor region",
    "config_regs": "predictor region",
    "event_counters": "predictor region",
    "line_merge": "merge channel",
    "line_writeout": "east band",
    "store_mshr": "top (spread)",
}
IGNORED = re.compile(r"^(sram_1r1w_|clock_gate)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cells_by_module.txt of a synthesis with MODULE_AREAS=1")
    parser.add_argument("--scan-factor", type=float, default=None,
                        help="area of a scan flop over that of its plain twin (default: from the cells' LEF)")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"module_areas: cannot read {arguments.report}: {error.strerror}")
        return 2
    entries = re.findall(r"Chip area for module '\\?([^']+)': ([\d.]+)\s*\n\s*of which used for sequential elements: "
                         r"([\d.]+)", text)
    if not entries:
        print(f"module_areas: {arguments.report} holds no module area")
        return 2
    factor = arguments.scan_factor
    if factor is None:
        # SDFHx1 against DFFHQNx1, both LVT, from the platform's cell sizes
        sizes = {}
        lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef")
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
        factor = sizes["SDFHx1_ASAP7_75t_L"] / sizes["DFFHQNx1_ASAP7_75t_L"]
    totals, modules = {}, []
    for name, area, sequential in entries:
        base = name.split("$")[0]
        if IGNORED.match(base):
            continue
        if base not in REGIONS:
            print(f"module_areas: module {name} has no region")
            return 1
        area, sequential = float(area), float(sequential)
        scanned = area + sequential * (factor - 1)
        modules.append((name, REGIONS[base], area, sequential, scanned))
        totals[REGIONS[base]] = totals.get(REGIONS[base], 0.0) + scanned
    print(f"# scan flop over plain flop area: {factor:.3f}")
    print(f"{'module':<20} {'region':<18} {'cells_um2':>10} {'registers':>10} {'with_scan':>10}")
    for name, region, area, sequential, scanned in sorted(modules, key=lambda m: (m[1], m[0])):
        print(f"{name:<20} {region:<18} {area:10.1f} {sequential:10.1f} {scanned:10.1f}")
    print()
    print(f"{'region':<18} {'with_scan_um2':>14}")
    for region in sorted(totals):
        print(f"{region:<18} {totals[region]:14.1f}")
    print(f"{'all':<18} {sum(totals.values()):14.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

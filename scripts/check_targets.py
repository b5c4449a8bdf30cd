#!/usr/bin/env python3
"""Targets of the store MSHR unit that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

SLVT_SHARE = 0.25
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
REGION_DENSITY = 0.60
ASPECT = 1.3
# The die and core edges snap to the 0.054 um site and the 0.27 um row, which moves the ratio by
# under 0.2%.
ASPECT_TOLERANCE = 0.005
# The outline is the die. The core's height is rounded to 2.16 um of rows and tracks, so its aspect is
# held to the floorplan check's tolerance.
CORE_ASPECT_TOLERANCE = 0.02
HALO_UM = 1.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_USES = {"POWER", "GROUND"}
INSERTION_SKEW_PS = 30.0
FIGURE_BOUNDS = {
    "store_gbps": (28.8, None),
    "miss_to_request_cycles": (None, 5),
    "full_line_write_cycles": (None, 6),
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(ok, what, detail):
    print(f"{'PASS' if ok else 'FAIL'} {what}: {detail}", flush=True)
    if not ok:
        failures.append(what)


def note(what, detail):
    print(f"NOTE {what}: {detail}", flush=True)


# Read the LEF views
def read_lef(paths):
    sizes, blocks, via_layers = {}, set(), {}
    for path in paths:
        macro = via = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    via_layers[via] = set()
                elif words[0] == "LAYER" and via and len(words) > 1:
                    via_layers[via].add(words[1])
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = None
    return sizes, blocks, via_layers


# Read the DEF sections that the targets need
def read_def(path, via_layers):
    design = {"components": [], "pins": [], "special": [], "nets_routed": 0, "signal_layers": {},
              "via_layers": dict(via_layers)}
    section = None
    statement = []

    def finish(words):
        if not words:
            return
        if section == "VIAS":
            name = words[1]
            layers = set()
            for i, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[i + 1:i + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[i + 1])
            design["via_layers"][name] = layers
        elif section == "COMPONENTS":
            component = {"name": words[1].replace("\\", ""), "master": words[2], "x": None, "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    component.update(x=int(words[i + 2]), y=int(words[i + 3]), orient=words[i + 5])
                elif word == "HALO":
                    offset = 2 if words[i + 1] == "SOFT" else 1
                    component["halo"] = [int(v) for v in words[i + offset:i + offset + 4]]
            design["components"].append(component)
        elif section == "PINS":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = {words[i + 1] for i, word in enumerate(words) if word == "LAYER"}
            design["pins"].append((words[1], use, layers))
        elif section in ("SPECIALNETS", "NETS"):
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = routing_layers(words, design["via_layers"])
            if section == "SPECIALNETS":
                design["special"].append((words[1], use, layers))
            elif layers:
                design["nets_routed"] += 1
                for layer in layers:
                    design["signal_layers"].setdefault(layer, words[1])

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design.setdefault("rows", []).append((words[2], int(words[3]), int(words[4]), words[5],
                                                          int(words[7]), int(words[11])))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                finish(statement)
                statement, section = [], None
                continue
            if words[0] == "-":
                finish(statement)
                statement = []
            statement.extend(words)
    for key in ("die", "dbu", "rows"):
        if key not in design:
            raise ValueError(f"{path} has no {key}")
    return design


# Collect the layers of a net's wiring, vias included
def routing_layers(words, via_layers):
    layers = set()
    skip_next = {"SHAPE", "MASK", "STYLE", "TAPERRULE", "SPECIAL"}
    i = 0
    while i < len(words):
        if words[i] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layers.add(words[i + 1])
            i += 2
            while i < len(words) and words[i] not in ("NEW", ";"):
                word = words[i]
                if word == "+":
                    if i + 1 < len(words) and words[i + 1] in skip_next:
                        i += 3
                        continue
                    break
                if word in skip_next:
                    i += 2
                    continue
                if word == "RECT":
                    i += 1
                    continue
                if word in ("(", ")", "*", "VIRTUAL", "TAPER") or re.fullmatch(r"-?\d+", word):
                    i += 1
                    continue
                if word not in via_layers:
                    raise ValueError(f"net {words[1]} uses via {word}, which no LEF or DEF defines")
                layers.update(via_layers[word])
                i += 1
            continue
        i += 1
    return layers


def metal_of(layer):
    # A cut layer V<n> joins M<n> and M<n+1>.
    match = re.fullmatch(r"V(\d+)", layer)
    return {f"M{match.group(1)}", f"M{int(match.group(1)) + 1}"} if match else {layer}


# Check the threshold voltage mix
def check_vt(design, blocks):
    cells = [c for c in design["components"] if c["master"] not in blocks and not PHYSICAL.match(c["master"])]
    if not cells:
        raise ValueError("the DEF has no standard cells")
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = slvt / len(cells)
    report(share <= SLVT_SHARE, "SLVT share",
           f"{slvt} of {len(cells)} standard cells, taps, fill and decap left out: {share:.1%}, at most {SLVT_SHARE:.0%}")


# Check the outline
def check_outline(design, die):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    if die is not None:
        width, height = (round(value * dbu) for value in die)
        report((x1 - x0, y1 - y0) == (width, height), "die size",
               f"die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, required {die[0]:.3f} x {die[1]:.3f} um")
    aspect = (y1 - y0) / (x1 - x0)
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT, "outline aspect",
           f"die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, north-south over east-west {aspect:.4f}, "
           f"target {ASPECT} within {ASPECT_TOLERANCE:.1%}")
    rows = design["rows"]
    heights = sorted({r[2] for r in rows})
    steps = [b - a for a, b in zip(heights, heights[1:])]
    if not steps:
        raise ValueError("the DEF has fewer than two row heights")
    core = (min(r[1] for r in rows), heights[0], max(r[1] + r[4] * r[5] for r in rows), heights[-1] + min(steps))
    core_aspect = (core[3] - core[1]) / (core[2] - core[0])
    report(abs(core_aspect - ASPECT) <= CORE_ASPECT_TOLERANCE * ASPECT, "core aspect",
           f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, {core_aspect:.4f}, "
           f"target {ASPECT} within {CORE_ASPECT_TOLERANCE:.0%}")
    return core


# Check utilization against the flow's reports
def check_utilization(design, core, sizes, blocks, reports, hold, target=UTILIZATION, tolerance=UTILIZATION_TOLERANCE,
                      region_limit=REGION_DENSITY):
    dbu = design["dbu"]
    floorplan = os.path.join(reports, "floorplan.txt")
    with open(floorplan) as handle:
        text = handle.read()
    start = re.search(r"^starting utilization\s+([\d.]+)\s*$", text, re.M)
    outline = re.search(r"^core\s+([\d.]+) x ([\d.]+) um", text, re.M)
    if not start or not outline:
        raise ValueError(f"{floorplan} has no starting utilization or core line")
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    same = abs(float(outline.group(1)) - width) < 0.01 and abs(float(outline.group(2)) - height) < 0.01
    report(same, "floorplan report", f"{floorplan} gives a core of {outline.group(1)} x {outline.group(2)} um, "
           f"the DEF {width:.3f} x {height:.3f} um")
    value = float(start.group(1))
    if hold:
        report(abs(value - target) <= tolerance, "starting utilization",
               f"{value:.3f} of synthesized cells with scan and macros over the core, target {target} within {tolerance}")
    else:
        note("starting utilization", f"{value:.3f} of synthesized cells with scan and macros over the core, "
             "recorded and not held, because the outline is given")

    regions_path = os.path.join(reports, "global_place_regions.txt")
    regions = []
    with open(regions_path) as handle:
        header = handle.readline().split()
        if "density" not in header:
            raise ValueError(f"{regions_path} has no density column")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != len(header):
                raise ValueError(f"{regions_path}: unparsed line '{line.strip()}'")
            bounds = tuple(float(words[header.index(key)]) for key in ("x0", "y0", "x1", "y1") if key in header)
            regions.append((words[0], float(words[header.index("density")]), bounds))
    if not regions:
        raise ValueError(f"{regions_path} lists no region")
    for name, density, _ in regions:
        report(density <= region_limit, "region density",
               f"{name} {density:.3f} at global placement, at most {region_limit}")

    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
               if not PHYSICAL.match(c["master"]) or c["master"].startswith("TAPCELL"))
    note("placed utilization", f"{area / (width * height):.3f} of cells, taps and macros over the core in this DEF")
    return regions


# Count SLVT cells in each floorplan region
# A cell belongs to the first region that holds its centre.
def note_vt_regions(design, sizes, blocks, regions):
    dbu = design["dbu"]
    counts = {name: [0, 0] for name, *_ in regions}
    outside = [0, 0]
    for c in design["components"]:
        if c["master"] in blocks or PHYSICAL.match(c["master"]) or c["x"] is None:
            continue
        width, height = sizes[c["master"]]
        x, y = c["x"] / dbu + width / 2, c["y"] / dbu + height / 2
        tally = next((counts[name] for name, _, bounds in regions
                      if len(bounds) == 4 and bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]), outside)
        tally[0] += 1
        tally[1] += c["master"].endswith("_SL")
    if not any(slvt for _, slvt in counts.values()) and not outside[1]:
        return
    for name, (cells, slvt) in list(counts.items()) + [("outside every region", outside)]:
        if cells:
            note("SLVT by region", f"{name} {slvt} of {cells} cells, {slvt / cells:.1%}")


# Check the macro halos
def check_halos(design, sizes, blocks):
    dbu = design["dbu"]
    keep = HALO_UM * dbu
    macros = []
    for c in design["components"]:
        if c["master"] not in blocks:
            continue
        if c["x"] is None:
            report(False, "macro halo", f"{c['name']} is not placed")
            continue
        width, height = (round(v * dbu) for v in sizes[c["master"]])
        if c["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((c["name"], c["x"], c["y"], c["x"] + width, c["y"] + height, c["halo"]))
    if not macros:
        raise ValueError("the DEF has no macro")
    intruders = {name: [] for name, *_ in macros}
    for c in design["components"]:
        if c["master"] in blocks or c["x"] is None:
            continue
        width, height = (round(v * dbu) for v in sizes[c["master"]])
        for name, x0, y0, x1, y1, _ in macros:
            if c["x"] < x1 + keep and x0 - keep < c["x"] + width and c["y"] < y1 + keep and y0 - keep < c["y"] + height:
                intruders[name].append(c["name"])
    for name, x0, y0, x1, y1, halo in macros:
        declared = "none declared" if halo is None else "declared " + " ".join(f"{v / dbu:g}" for v in halo) + " um"
        cells = intruders[name]
        detail = f"{len(cells)} cells within {HALO_UM:g} um" + (f", such as {cells[0]}" if cells else "")
        report(not cells, "macro halo", f"{name}: {detail} ({declared})")
    for i, (name, x0, y0, x1, y1, _) in enumerate(macros):
        for other, ox0, oy0, ox1, oy1, _ in macros[i + 1:]:
            gap = max(ox0 - x1, x0 - ox1, oy0 - y1, y0 - oy1)
            if gap < keep:
                report(False, "macro halo", f"{name} and {other} lie {gap / dbu:.2f} um apart")


# Check the layers
def check_layers(design, routed_required):
    signal_pins = [(name, layers) for name, use, layers in design["pins"] if use not in SUPPLY_USES]
    bad_pins = [(name, sorted(layers - SIGNAL_LAYERS)) for name, layers in signal_pins if layers - SIGNAL_LAYERS]
    report(not bad_pins, "signal pin layers",
           f"{len(signal_pins)} signal pins, {len(bad_pins)} off M1 to M7" + (f", such as {bad_pins[0]}" if bad_pins else ""))
    special_signals = [(name, sorted(layers)) for name, use, layers in design["special"]
                       if use not in SUPPLY_USES and any(metal_of(l) - SIGNAL_LAYERS for l in layers)]
    report(not special_signals, "special wiring on M8 and M9",
           f"{len(design['special'])} special nets, {len(special_signals)} of them not power or ground above M7"
           + (f", such as {special_signals[0]}" if special_signals else ""))
    if design["nets_routed"] == 0:
        if routed_required:
            report(False, "signal routing layers", "the DEF holds no signal routing, so the layers cannot be checked")
        else:
            note("signal routing layers", "not checked: the DEF holds no signal routing")
        return
    layers = design["signal_layers"]
    above = {layer: net for layer, net in layers.items() if metal_of(layer) - SIGNAL_LAYERS}
    report(not above, "signal routing layers",
           f"{design['nets_routed']} routed nets on {', '.join(sorted(layers))}"
           + (f"; above M7: {', '.join(f'{l} ({n})' for l, n in sorted(above.items()))}" if above else ""))


# Check cfg_clk insertion against clk
def check_insertion(path, required):
    if path is None or not os.path.exists(path):
        if required:
            report(False, "cfg_clk insertion", f"no insertion report {path or ''}".strip())
        else:
            note("cfg_clk insertion", "not checked: no insertion report given")
        return
    means = {}
    tree = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "tree":
                tree = words[1] == "yes"
            elif words[0] == "clock" and len(words) >= 6 and words[4] == "mean_ps":
                means[words[1]] = (float(words[5]), int(words[3]))
            elif words[0] == "error":
                raise ValueError(f"{path}: {line.strip()}")
    if tree is None:
        raise ValueError(f"{path} does not say whether a clock tree was found")
    if not tree:
        if required:
            report(False, "cfg_clk insertion", "the DEF has no clock tree yet, so insertion cannot be compared")
        else:
            note("cfg_clk insertion", "not checked: the DEF has no clock tree yet")
        return
    if "clk" not in means or "cfg_clk" not in means:
        raise ValueError(f"{path} lacks the mean arrival of clk or cfg_clk")
    difference = means["cfg_clk"][0] - means["clk"][0]
    report(abs(difference) <= INSERTION_SKEW_PS, "cfg_clk insertion",
           f"mean at {means['cfg_clk'][1]} cfg_clk flops {means['cfg_clk'][0]:.1f} ps, at {means['clk'][1]} clk flops "
           f"{means['clk'][0]:.1f} ps, difference {difference:+.1f} ps, at most {INSERTION_SKEW_PS:g}")


# Check the testbench figures
def check_figures(patterns, bounds):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    paths = [path for path in paths if not path.endswith(".cmd")]
    if not paths:
        report(False, "bench figures", f"no bench log matches {' '.join(patterns)}")
        return
    figures = {name: [] for name in bounds}
    for path in paths:
        with open(path, errors="replace") as handle:
            lines = [line.strip() for line in handle]
        passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        found = [line for line in lines if line.startswith("FIGURE ")]
        if not passed:
            report(False, "bench run", f"{path} did not pass, so its figures are not taken")
            continue
        for line in found:
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line)
            if not match:
                raise ValueError(f"{path}: unparsed figure line '{line}'")
            if match.group(1) in figures:
                figures[match.group(1)].append((float(match.group(2)), os.path.basename(path)))
    print(f"bench figures: read {len(paths)} logs", flush=True)
    for name, (low, high) in bounds.items():
        values = figures[name]
        if not values:
            report(False, f"figure {name}", "printed by no passing run")
            continue
        worst = min(values) if low is not None else max(values)
        bound = f"at least {low}" if low is not None else f"at most {high}"
        ok = (low is None or worst[0] >= low) and (high is None or worst[0] <= high)
        report(ok, f"figure {name}", f"{worst[0]:g} in {worst[1]}, worst of {len(values)} runs, {bound}")


# Check the entry count that the ID register reports in every bench log
def check_entries(patterns, required):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    paths = [path for path in paths if not path.endswith(".cmd")]
    counts = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            found = re.findall(r"unit out of reset with (\d+) entries", handle.read())
        if not found:
            report(False, "ID entries", f"{os.path.basename(path)} prints no entry count from the ID register")
            continue
        for value in found:
            counts.setdefault(int(value), []).append(os.path.basename(path))
    if not counts:
        report(False, "ID entries", f"no bench log matches {' '.join(patterns)}")
        return
    for value, names in sorted(counts.items()):
        report(value == required, "ID entries",
               f"ID reports {value} entries in {len(names)} resets of {len(set(names))} logs, required {required}")


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")])
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--insertion", help="clock insertion report of the DEF")
    parser.add_argument("--bench-logs", nargs="+", required=True, help="bench log paths or patterns")
    parser.add_argument("--final", action="store_true", help="require signal routing and a clock tree")
    parser.add_argument("--utilization", choices=("hold", "record"), default="hold",
                        help="hold the starting utilization to its target, or only record it where the outline is given")
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION,
                        help="starting utilization that --utilization hold holds, such as a given outline's")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--region-density", type=float, default=REGION_DENSITY,
                        help="highest region density at global placement")
    parser.add_argument("--store-gbps-min", type=float, default=FIGURE_BOUNDS["store_gbps"][0])
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="required die size in um")
    parser.add_argument("--entries", type=int, help="entry count that the ID register must report in every bench log")
    args = parser.parse_args()
    bounds = dict(FIGURE_BOUNDS, store_gbps=(args.store_gbps_min, None))

    try:
        print(f"check targets: reading {len(args.lef)} LEF files", flush=True)
        sizes, blocks, via_layers = read_lef(args.lef)
        print(f"check targets: reading {args.def_path}", flush=True)
        design = read_def(args.def_path, via_layers)
        print(f"check targets: {len(design['components'])} components, {len(design['pins'])} pins, "
              f"{design['nets_routed']} routed nets", flush=True)
        check_vt(design, blocks)
        core = check_outline(design, args.die)
        regions = check_utilization(design, core, sizes, blocks, args.reports, args.utilization == "hold",
                                    args.utilization_target, args.utilization_tolerance, args.region_density)
        note_vt_regions(design, sizes, blocks, regions)
        check_halos(design, sizes, blocks)
        check_layers(design, args.final)
        check_insertion(args.insertion, args.final)
        check_figures(args.bench_logs, bounds)
        if args.entries is not None:
            check_entries(args.bench_logs, args.entries)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL unreadable: {error}", flush=True)
        failures.append("unreadable")

    if failures:
        print(f"TARGETS FAIL: {len(failures)} misses", flush=True)
        return 1
    print("TARGETS PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

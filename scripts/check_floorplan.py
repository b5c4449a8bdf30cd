#!/usr/bin/env python3
"""Floorplan and scan check of the placed store MSHR unit."""

import argparse
import collections
import os
import re
import sys

# Targets of the specification's floorplan, power and test plan
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
HALO_UM = 1.0
REGION_DENSITY = 0.60
CORE_DENSITY = None
CHANNEL_UM = 19.0
MACROS = {"fakeregfile_64x64": 10, "fakeregfile_128x64": 4}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIDE_PIN_LAYERS = {"M4", "M6"}
NORTH_PIN_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
CHAINS = 32
CORE_CHAINS = 31
WEST_PORTS = re.compile(r"st_")
EAST_PORTS = re.compile(r"(l2_req_|snp_|fill_|wr_)")

failures = []
opened = []
PENDING = {}
PENDING_PREFIX = None


def report(ok, what, detail, key=None):
    # A miss that signoff/pending lists under the level's own key is reported open, not failed
    if not ok and key is not None and PENDING_PREFIX is not None and PENDING_PREFIX + key in PENDING:
        row = PENDING_PREFIX + key
        print(f"OPEN {what}: {detail} (signoff/pending row {row})", flush=True)
        opened.append(row)
        return
    print(f"{'PASS' if ok else 'FAIL'} {what}: {detail}", flush=True)
    if not ok:
        failures.append(what)


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def plain(name):
    return name.replace("\\", "")


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# Read the views
def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_plan(path):
    settings = {}
    with open(path) as plan:
        for line in plan:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"the DEF has no {name} section")
        found[name] = [item.strip() for item in match.group(1).split(";") if item.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError("the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, (y + 270) / scale))
    if not rows:
        raise ValueError("the DEF has no rows")
    design["rows"] = rows
    parts = sections(text)
    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        if not match:
            raise ValueError(f"unread component: {item[:80]}")
        components[plain(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components
    pins = {}
    for item in parts["PINS"]:
        name = re.match(r"- (\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins
    supply_layers = collections.defaultdict(set)
    for item in parts["SPECIALNETS"]:
        name = re.match(r"- (\S+)", item).group(1)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            supply_layers[plain(name)].add(layer)
    design["supply_layers"] = supply_layers
    nets, signal_layers = {}, set()
    for item in parts["NETS"]:
        name = plain(re.match(r"- (\S+)", item).group(1))
        # Connections come before the first '+'; routed wiring after it holds coordinates in brackets too
        connections = re.split(r"\s\+\s", item, maxsplit=1)[0]
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    return design


# Check the outline and utilization
def check_outline(design, settings, sizes, floorplan_report):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    design["core"] = core
    aspect = height / width
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT, "outline aspect",
           f"core {width:.2f} x {height:.2f} um, north-south over east-west {aspect:.3f}, plan {ASPECT}")
    die = design["die"]
    inside = die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]
    report(inside, "outline die", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um holds the core")
    for key, target in (("core_utilization", UTILIZATION), ("core_aspect", ASPECT),
                        ("region_density_limit", REGION_DENSITY)):
        value = float(settings.get(key, "nan"))
        report(abs(value - target) < 1e-9, f"setting {key}", f"flow {value}, plan {target}")
    halo = float(settings.get("macro_halo", "0"))
    report(halo >= HALO_UM, "setting macro_halo", f"flow {halo} um, plan at least {HALO_UM} um")
    with open(floorplan_report) as handle:
        text = handle.read()
    match = re.search(r"starting utilization\s+([\d.]+)", text)
    if not match:
        raise ValueError(f"{floorplan_report} has no starting utilization")
    start = float(match.group(1))
    report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
           f"{start:.3f} of synthesized cells with scan flops and macros over the core, plan {UTILIZATION}")
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    placed = cells / (width * height)
    bound = REGION_DENSITY if CORE_DENSITY is None else CORE_DENSITY
    report(placed <= bound, "placed utilization", f"{placed:.3f} of cells, taps and macros over the core, plan at most {bound}")


# Check the macros
def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(design, sizes):
    macros = {name: c for name, c in design["components"].items() if c["master"] in MACROS}
    counts = collections.Counter(c["master"] for c in macros.values())
    report(dict(counts) == MACROS, "macro count", ", ".join(f"{counts[m]} {m}" for m in sorted(MACROS)))
    boxes = {name: macro_box(c, sizes) for name, c in macros.items() if c["x"] is not None}
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            report(False, "macro placement", f"{name} is {component['status'] or 'unplaced'}")
            continue
        turned = component["orient"] not in MACRO_ORIENTATIONS
        report(not turned, "macro orientation",
               f"{name} is {MACRO_ORIENTATIONS.get(component['orient'], component['orient'])}")
        if turned:
            continue
        halo = component["halo"]
        report(halo is not None and min(halo) >= HALO_UM, "macro halo", f"{name} keeps {halo} um")
        # Look into the channel in front of the pins
        x0, y0, x1, y1 = boxes[name]
        facing_east = component["orient"] == "FN"
        limit = design["core"][2] if facing_east else design["core"][0]
        clear = abs(limit - (x1 if facing_east else x0))
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if facing_east and ox0 >= x1:
                clear = min(clear, ox0 - x1)
            if not facing_east and ox1 <= x0:
                clear = min(clear, x0 - ox1)
        report(clear >= CHANNEL_UM, "macro pins",
               f"{name} faces {'east' if facing_east else 'west'} onto {clear:.1f} um of channel")
    for name, box in boxes.items():
        for other, next_box in boxes.items():
            if name < other and box[0] < next_box[2] and next_box[0] < box[2] and box[1] < next_box[3] and next_box[1] < box[3]:
                report(False, "macro overlap", f"{name} overlaps {other}")
    return boxes


# Check the halos
def check_halos(design, sizes, boxes):
    keepouts = [(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM) for x0, y0, x1, y1 in boxes.values()]
    eps = 1e-6
    rows_in = sum(1 for row in design["rows"] for k in keepouts
                  if row[0] < k[2] - eps and k[0] < row[2] - eps and row[1] < k[3] - eps and k[1] < row[3] - eps)
    report(rows_in == 0, "halo rows", f"{rows_in} rows reach into a macro halo")
    cells_in = []
    for name, component in design["components"].items():
        if component["master"] in MACROS or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        for k in keepouts:
            if x0 < k[2] - eps and k[0] < x0 + width - eps and y0 < k[3] - eps and k[1] < y0 + height - eps:
                cells_in.append(name)
                break
    report(not cells_in, "halo cells", f"{len(cells_in)} cells inside a macro halo {cells_in[:3]}")


# Check the pins
def pin_side(pin, die):
    if abs(pin["x"] - die[0]) < 0.1:
        return "west"
    if abs(pin["x"] - die[2]) < 0.1:
        return "east"
    if abs(pin["y"] - die[3]) < 0.1:
        return "north"
    if abs(pin["y"] - die[1]) < 0.1:
        return "south"
    return "inside"


def check_pins(design, boxes, sizes):
    die = design["die"]
    wrong = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in SUPPLY_ONLY_LAYERS:
                wrong["supply pin layer"].append(name)
            continue
        if pin["x"] is None:
            wrong["unplaced"].append(name)
            continue
        side = pin_side(pin, die)
        expected = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "north"
        if side != expected:
            wrong[f"not on the {expected} edge"].append(f"{name} ({side})")
        layers = NORTH_PIN_LAYERS if side == "north" else SIDE_PIN_LAYERS
        if pin["layer"] not in layers:
            wrong["layer"].append(f"{name} on {pin['layer']}")
    signals = sum(1 for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND"))
    report(not wrong, "pins", f"{signals} signal pins: west st_*, east l2_req_* snp_* fill_* wr_*, north the rest, "
           f"none south; {dict((k, v[:3]) for k, v in wrong.items())}")
    # Follow the banks
    masters = {name: design["components"][name]["master"] for name in boxes}
    small = [boxes[name] for name in boxes if masters[name] == "fakeregfile_64x64"]
    rows = sorted({round(box[1], 1) for box in small})
    if len(rows) != 5:
        report(False, "pin order", f"the bank columns have {len(rows)} rows, the plan 5")
        return
    height = sizes["fakeregfile_64x64"][1]
    for bus, per_row in (("wr_data", lambda b: (b // 64) % 4), ("fill_data", lambda b: b // 64),
                         ("st_beat_data", lambda b: b // 64)):
        for row in range(4):
            ys = [p["y"] for n, p in design["pins"].items() if n.startswith(bus + "[") and per_row(bit(n)) == row]
            mean = sum(ys) / len(ys) if ys else float("nan")
            ok = bool(ys) and rows[row] <= mean <= rows[row] + height
            report(ok, "pin order", f"{bus} of bank row {row}: {len(ys)} pins centred at y {mean:.1f}, "
                   f"row spans {rows[row]:.1f} to {rows[row] + height:.1f}")


# Check the layers
def check_layers(design, settings):
    low, high = settings.get("signal_layers", "").split("-")
    top = int(high.lstrip("M"))
    report(top <= 7 and int(low.lstrip("M")) >= 1, "signal layers", f"flow routes signals on {low} to {high}")
    supply_only = set(settings.get("supply_only_layers", "").split())
    report(supply_only == SUPPLY_ONLY_LAYERS, "supply layers", f"flow keeps {sorted(supply_only)} for supplies")
    stray = design["signal_layers"] - SIGNAL_LAYERS
    report(not stray, "signal wires", f"signal wiring on {sorted(design['signal_layers']) or 'no layer yet'}")
    for net, layers in sorted(design["supply_layers"].items()):
        report(SUPPLY_ONLY_LAYERS <= layers, "supply mesh", f"{net} on {sorted(layers)}")
    others = [net for net, layers in design["supply_layers"].items()
              if net not in ("VDD", "VSS") and layers & SUPPLY_ONLY_LAYERS]
    report(not others, "supply-only layers", f"nets other than VDD and VSS on M8 or M9: {others}")


# Check the regions
def check_regions(design, settings, sizes, boxes):
    core = design["core"]
    west_band = float(settings["west_band"])
    columns = sorted({round(box[0], 3) for name, box in boxes.items()
                      if design["components"][name]["master"] == "fakeregfile_64x64"})
    if len(columns) != 2:
        report(False, "regions", f"the bank macros stand in {len(columns)} columns, the plan 2")
        return
    column = {x: [b for b in boxes.values() if round(b[0], 3) == x] for x in columns}
    west = (min(b[0] for b in column[columns[0]]) - HALO_UM, max(b[2] for b in column[columns[0]]) + HALO_UM)
    east = (min(b[0] for b in column[columns[1]]) - HALO_UM, max(b[2] for b in column[columns[1]]) + HALO_UM)
    predictor = min((box[1] for name, box in boxes.items()
                     if design["components"][name]["master"] == "fakeregfile_128x64"), default=core[3]) - HALO_UM
    inner = core[0] + west_band
    regions = [("west_interface", core[0], core[1], inner, core[3]),
               ("mshr_file", inner, core[1], west[0], predictor),
               ("predictor", inner, predictor, west[0], core[3]),
               ("west_column", west[0], core[1], west[1], core[3]),
               ("merge_channel", west[1], core[1], east[0], core[3]),
               ("east_column", east[0], core[1], east[1], core[3]),
               ("east_interface", east[1], core[1], core[2], core[3])]
    used = collections.Counter()
    for component in design["components"].values():
        if component["master"] in MACROS or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] + width / 2, component["y"] + height / 2
        for name, x0, y0, x1, y1 in regions:
            if x0 <= x < x1 and y0 <= y < y1:
                used[name] += width * height
                break
    for name, x0, y0, x1, y1 in regions:
        free = (x1 - x0) * (y1 - y0)
        for bx0, by0, bx1, by1 in boxes.values():
            dx = min(x1, bx1 + HALO_UM) - max(x0, bx0 - HALO_UM)
            dy = min(y1, by1 + HALO_UM) - max(y0, by0 - HALO_UM)
            if dx > 0 and dy > 0:
                free -= dx * dy
        density = used[name] / free if free > 0 else float("inf")
        report(density <= REGION_DENSITY, "region density",
               f"{name} {density:.3f} ({used[name]:.0f} of {free:.0f} um2), plan at most {REGION_DENSITY}",
               key=f"region_{name}")


# Check the scan chains
def check_chains(design, outputs):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        connections = nets.get(net, [])
        for inst, pin in connections:
            if inst != "PIN" and pin in outputs.get(components[inst]["master"], ()):
                return inst, pin
        for inst, pin in connections:
            if inst == "PIN":
                return inst, pin
        return None

    def through_buffers(net, wanted):
        """Loads of the wanted kind on a net, past buffers and inverter pairs."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if wanted(inst, pin):
                        found.append((inst, pin))
                    continue
                master = components[inst]["master"]
                if wanted(inst, pin):
                    found.append((inst, pin))
                elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    todo.append(pin_net.get((inst, "Y")))
        return found

    clock_of_net = {}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        trail = []
        clock = None
        for _ in range(64):
            if net in clock_of_net:
                clock = clock_of_net[net]
                break
            trail.append(net)
            source = driver(net)
            if source is None:
                break
            name, pin = source
            if name == "PIN":
                clock = pin
                break
            master = components[name]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((name, "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pin_net.get((name, "A"))
            else:
                break
        for visited in trail:
            clock_of_net[visited] = clock
        return clock

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    synchronizers = {name.rsplit(".", 1)[0] + "." for name, c in components.items()
                     if c["master"].startswith("DFFASRHQN") and "." in name}
    chained, lengths = collections.Counter(), {}
    problems = []
    for index in range(CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        net, flops, clocks = start, [], set()
        while True:
            loads = through_buffers(net, lambda inst, pin: (inst != "PIN" and pin == "SI") or
                                    (inst == "PIN" and pin == f"scan_out[{index}]"))
            if len(loads) != 1:
                problems.append(f"chain {index} branches or stops after {len(flops)} flops ({len(loads)} loads)")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                break
            if inst in flops:
                problems.append(f"chain {index} loops at {inst}")
                break
            flops.append(inst)
            clocks.add(clock_of(inst))
            net = pin_net.get((inst, "QN"))
        chained.update(flops)
        lengths[index] = (len(flops), clocks)
        for end in (flops[:1] + flops[-1:]):
            if any(end.startswith(prefix) for prefix in synchronizers):
                problems.append(f"chain {index} ends on the synchronizer register {end}")
    core_lengths = [lengths[i][0] for i in range(CORE_CHAINS) if i in lengths]
    core_clocks = set().union(*(lengths[i][1] for i in range(CORE_CHAINS) if i in lengths))
    last = lengths.get(CHAINS - 1, (0, set()))
    report(not problems, "scan chains", f"{len(lengths)} chains traced from scan_in to scan_out; {problems[:3]}")
    report(len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) <= 1 and core_clocks == {"clk"},
           "scan core chains", f"{len(core_lengths)} chains on {sorted(map(str, core_clocks))}, "
           f"{min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    report(last[1] == {"cfg_clk"} and last[0] > 0, "scan configuration chain",
           f"chain {CHAINS - 1} holds {last[0]} flops on {sorted(map(str, last[1]))}")
    missing = scan_flops - set(chained)
    twice = [name for name, count in chained.items() if count > 1]
    report(not missing and not twice, "scan coverage",
           f"{len(scan_flops)} scan flops, {len(missing)} outside every chain, {len(twice)} in two")


def main():
    global UTILIZATION, REGION_DENSITY, CORE_DENSITY, CHANNEL_UM, PENDING, PENDING_PREFIX
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, nargs="+",
                        help="the flow's plan settings (flow/plan.tcl), and a level's own plan after it, whose settings win")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the plan (the compact derivative's fixed outline gives its own)")
    parser.add_argument("--region-density", type=float, default=REGION_DENSITY,
                        help="highest region density of the plan before the clock tree")
    parser.add_argument("--core-density", type=float, default=None,
                        help="highest placed utilization of the whole core, macros included (default: the region density)")
    parser.add_argument("--pending", help="open items (signoff/pending); a region miss listed there under "
                        "PREFIX + region_NAME is reported open")
    parser.add_argument("--pending-prefix", help="the level's prefix of its pending keys, such as compact_floorplan_")
    parser.add_argument("--channel", type=float, default=CHANNEL_UM, help="least channel in front of a macro's pins, in um")
    parser.add_argument("--stage", choices=("floorplan", "placed"), required=True)
    parser.add_argument("--floorplan-report", help="default: reports/floorplan.txt beside the DEF")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                      "fakeregfile_64x64.lef", "fakeregfile_128x64.lef")]
    floorplan_report = arguments.floorplan_report or os.path.join(
        os.path.dirname(arguments.def_file), "reports", "floorplan.txt")
    try:
        print(f"check_floorplan: reading {arguments.def_file}", flush=True)
        sizes, outputs = read_lef(lefs)
        UTILIZATION, REGION_DENSITY, CHANNEL_UM = arguments.utilization, arguments.region_density, arguments.channel
        CORE_DENSITY = arguments.core_density
        if arguments.pending:
            PENDING = read_pending(arguments.pending)
            PENDING_PREFIX = arguments.pending_prefix or ""
        settings = {}
        for plan in arguments.plan:
            settings.update(read_plan(plan))
        design = read_def(arguments.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(sizes)
        if unknown:
            raise ValueError(f"no LEF size for {sorted(unknown)[:5]}")
        print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
              f"{len(design['nets'])} nets", flush=True)
        check_outline(design, settings, sizes, floorplan_report)
        boxes = check_macros(design, sizes)
        check_halos(design, sizes, boxes)
        check_pins(design, boxes, sizes)
        check_layers(design, settings)
        if arguments.stage == "placed":
            check_regions(design, settings, sizes, boxes)
            check_chains(design, outputs)
        else:
            print("NOTE region density and scan chains are judged on the placed design (--stage placed)", flush=True)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL unreadable: {error}", flush=True)
        return 2
    if failures:
        print(f"check_floorplan: {len(failures)} checks failed", flush=True)
        return 1
    if opened:
        print(f"check_floorplan: every check passed but {len(opened)} open, listed in signoff/pending", flush=True)
        return 0
    print("check_floorplan: every check passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

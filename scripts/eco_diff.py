#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists."""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import sys
import time

from pysat.solvers import Solver

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

sys.setrecursionlimit(200000)

CELL_SUFFIX = re.compile(r"x(\d+|p\d+)_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(S?DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fakeregfile_")
BUFFER = re.compile(r"^(BUF|HB\d)")
CONSTANT = re.compile(r"^\d+'[bB]([01])$")
ASYNC_PINS = ("SETN", "RESETN")
WIDTH = 2048
MASK = (1 << WIDTH) - 1
REUSE_TRIES = 8
EQUAL_TRIES = 256
INVERTER_CELL = "INVx1_ASAP7_75t_R"
TRIAL_LIMIT = 20000


def function_class(master):
    return CELL_SUFFIX.sub("", master)


def stem(name):
    return re.sub(r"\d+", "#", name.split("$")[0])


def read_directions(lef_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_paths):
    """Output functions of the combinational cells, as sums of products of (pin, inverted)."""
    functions = collections.defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    text = found.group(1).strip()
                    if text in ("0", "1"):
                        functions[cell][pin] = text
                        continue
                    products = []
                    for term in text.split("+"):
                        literals = []
                        for literal in term.replace("(", " ").replace(")", " ").split("*"):
                            literal = literal.strip()
                            if not re.fullmatch(r"!?[A-Za-z_][A-Za-z0-9_]*", literal):
                                products = None
                                break
                            literals.append((literal.lstrip("!"), literal.startswith("!")))
                        if products is None:
                            break
                        products.append(literals)
                    if products is not None:
                        functions[cell][pin] = products
    return functions


class Design:
    """A flat netlist with drivers and loads of every net."""

    def __init__(self, path, directions):
        self.path = path
        design = netlist.read(path)
        if design.aliases:
            raise ValueError(f"{path}: assign statements are not handled")
        self.ports = design.directions
        self.instances = {}
        for name, (master, pins) in design.instances.items():
            bit_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    bit_pins[pin] = bits
                else:
                    # A bus connection lists its most significant bit first
                    for position, bit in enumerate(bits):
                        bit_pins[f"{pin}[{len(bits) - 1 - position}]"] = [bit]
            self.instances[name] = (master, bit_pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise ValueError(f"{path}: no LEF for {master} ({name})")
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if bits[0] in self.driver:
                        raise ValueError(f"{path}: net {bits[0]} has two drivers")
                    self.driver[bits[0]] = (name, pin)
                elif direction == "input":
                    self.loads[bits[0]].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append((None, port))
        self.flops = sorted(name for name, (master, _) in self.instances.items() if FLOP.match(master))
        self.masters = {name: master for name, (master, _) in self.instances.items()}

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def clock(self, net):
        # Clock source: the port, or the clock gate by name
        while net is not None and net in self.driver:
            instance, _ = self.driver[net]
            master = self.masters[instance]
            if CLOCK_GATE.match(master):
                return ("gate", instance)
            if BUFFER.match(master):
                net = self.net(instance, "A")
                continue
            return ("cell", instance)
        return ("port", net)


class Logic:
    """Random simulation and CNF of a design's logic, with registers named by a token."""

    def __init__(self, design, functions, token, override=None):
        self.design = design
        self.functions = functions
        self.token = token
        self.override = override or {}
        self.memo = {}

    def leaf(self, net):
        """The name of a net that the logic does not compute, or None."""
        if net is None:
            return "open"
        constant = CONSTANT.match(net)
        if constant:
            return "C" + constant.group(1)
        if net in self.design.driver:
            instance, pin = self.design.driver[net]
            master = self.design.masters[instance]
            if FLOP.match(master):
                name = self.override.get(instance) or self.token(instance)
                return f"R:{name}:{pin}"
            if MACRO.match(master) or CLOCK_GATE.match(master):
                return f"M:{instance}:{pin}"
            if TIE.match(master):
                return "C1" if master.startswith("TIEHI") else "C0"
            if master not in self.functions or pin not in self.functions[master]:
                raise ValueError(f"{self.design.path}: no function for {master}/{pin}")
            return None
        if self.design.ports.get(net) == "input":
            return f"P:{net}"
        return f"U:{net}"

    def gate(self, net):
        instance, pin = self.design.driver[net]
        master, pins = self.design.instances[instance]
        return self.functions[master][pin], pins

    def value(self, net):
        found = self.memo.get(net)
        if found is not None:
            return found
        leaf = self.leaf(net)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            function, pins = self.gate(net)
            if function in ("0", "1"):
                result = MASK if function == "1" else 0
            else:
                result = 0
                for product in function:
                    term = MASK
                    for pin, inverted in product:
                        bit = self.value(pins[pin][0])
                        term &= (MASK ^ bit) if inverted else bit
                    result |= term
        self.memo[net] = result
        return result


LEAF_VALUES = {"C0": 0, "C1": MASK}


def leaf_value(leaf):
    if leaf not in LEAF_VALUES:
        seed = int.from_bytes(hashlib.blake2b(leaf.encode(), digest_size=8).digest(), "little")
        LEAF_VALUES[leaf] = random.Random(seed).getrandbits(WIDTH)
    return LEAF_VALUES[leaf]


class Prover:
    """Proves nets of the two designs equal, with leaves of the same name shared."""

    def __init__(self):
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.leaves = {}
        self.literals = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def literal(self, logic, net):
        key = (id(logic), net)
        if key in self.literals:
            return self.literals[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(logic), current) in self.literals:
                stack.pop()
                continue
            leaf = logic.leaf(current)
            if leaf is not None:
                if leaf == "C0":
                    found = -self.true
                elif leaf == "C1":
                    found = self.true
                else:
                    if leaf not in self.leaves:
                        self.leaves[leaf] = self.fresh()
                    found = self.leaves[leaf]
                self.literals[(id(logic), current)] = found
                stack.pop()
                continue
            function, pins = logic.gate(current)
            if function in ("0", "1"):
                self.literals[(id(logic), current)] = self.true if function == "1" else -self.true
                stack.pop()
                continue
            missing = [pins[pin][0] for product in function for pin, _ in product
                       if (id(logic), pins[pin][0]) not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            output = self.fresh()
            terms = []
            for product in function:
                term = self.fresh()
                literals = [-self.literals[(id(logic), pins[pin][0])] if inverted
                            else self.literals[(id(logic), pins[pin][0])] for pin, inverted in product]
                for item in literals:
                    self.solver.add_clause([-term, item])
                self.solver.add_clause([term] + [-item for item in literals])
                terms.append(term)
            for term in terms:
                self.solver.add_clause([-term, output])
            self.solver.add_clause([-output] + terms)
            self.literals[(id(logic), current)] = output
            stack.pop()
        return self.literals[key]

    def equal(self, first_logic, first_net, second_logic, second_net, inverted=False):
        first = self.literal(first_logic, first_net)
        second = self.literal(second_logic, second_net)
        if inverted:
            second = -second
        if first == second:
            return True
        select = self.fresh()
        self.solver.add_clause([-select, first, second])
        self.solver.add_clause([-select, -first, -second])
        found = self.solver.solve(assumptions=[select])
        self.solver.add_clause([-select])
        return not found


def register_key(design, logic, flop):
    master = design.masters[flop]
    parts = [function_class(master).lstrip("S"), design.clock(design.net(flop, "CLK"))]
    parts += [logic.value(design.net(flop, pin)) for pin in ("D",) + ASYNC_PINS
              if pin in design.instances[flop][1]]
    return parts


def register_pins(design, flop):
    return [pin for pin in ("D",) + ASYNC_PINS if pin in design.instances[flop][1]]


def correspond(old, new, functions, log):
    """Pair each new register with an old one of the same next-state function."""
    old_logic = Logic(old, functions, lambda name: name)
    old_key = {flop: register_key(old, old_logic, flop) for flop in old.flops}
    by_stem = collections.defaultdict(list)
    for flop in old.flops:
        by_stem[stem(flop)].append(flop)
    old_names = set(old.flops)
    pairs = {flop: flop for flop in new.flops if flop in old_names
             and function_class(old.masters[flop]) == function_class(new.masters[flop])
             and old.clock(old.net(flop, "CLK")) == new.clock(new.net(flop, "CLK"))}

    # Pair optimistically first
    # A register whose pairing by name fails takes a free old register of the same name pattern
    # whose function matches under the other pairings as they stand, even if those are still wrong.
    # Pairs whose inputs still differ keep their instance and get a new input.
    started = time.time()
    for sweep in range(1, 21):
        logic = Logic(new, functions, lambda name: pairs.get(name, "new:" + name))
        wrong = [flop for flop in new.flops if flop not in pairs or register_key(new, logic, flop) != old_key[pairs[flop]]]
        holder = {match: flop for flop, match in pairs.items()}
        settled = {pairs[flop] for flop in pairs} - {pairs[flop] for flop in wrong if flop in pairs}
        moved = trials = 0
        for flop in wrong:
            # A register that the old netlist has under its own name stays paired by name; where its input
            # differs it gets a new one. Cones of several bits of one array can look alike, and a trial
            # pairing then swaps bits that never moved.
            if flop in old_names:
                continue
            for match in by_stem.get(stem(flop), []):
                if match in settled or match == pairs.get(flop):
                    continue
                if old_key[match][:2] != register_key(new, logic, flop)[:2]:
                    continue
                trials += 1
                if trials > TRIAL_LIMIT:
                    break
                trial = Logic(new, functions, logic.token, {flop: match})
                if register_key(new, trial, flop) == old_key[match]:
                    if match in holder:
                        del pairs[holder[match]]
                    pairs[flop] = match
                    holder[match] = flop
                    settled.add(match)
                    moved += 1
                    break
        log(f"optimistic pairing {sweep}: {len(wrong)} wrong, {moved} moved, {trials} trials "
            f"({time.time() - started:.0f} s)")
        if not moved:
            break

    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=300, help="most cells that the patch may add")
    args = parser.parse_args()

    report_lines = []

    def log(text):
        print(f"eco diff: {text}", flush=True)
        report_lines.append(text)

    # Read the netlists
    started = time.time()
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    layout = Design(args.layout, directions)
    log(f"old {len(old.instances)} cells, {len(old.flops)} registers; "
        f"new {len(new.instances)} cells, {len(new.flops)} registers; layout {len(layout.instances)} cells")

    # Pair the registers
    # A paired register keeps its layout instance under the new name; its input is compared below.
    pairs = correspond(old, new, functions, log)
    # A register whose name differs only in the suffix that synthesis appends keeps its layout name
    renamed = {match: flop for flop, match in pairs.items() if match.split("$")[0] != flop.split("$")[0]}
    added_flops = [flop for flop in new.flops if flop not in pairs]
    removed_flops = [flop for flop in old.flops if flop not in set(pairs.values())]
    for flop in list(pairs.values()) + removed_flops:
        if flop not in layout.instances:
            raise RuntimeError(f"register {flop} of the old netlist is not in the layout")
    layout_name = {flop: (flop if match in renamed else match) for flop, match in pairs.items()}
    final_name = {match: layout_name[flop] for flop, match in pairs.items()}
    old_logic = Logic(old, functions, lambda name: final_name.get(name, "removed:" + name))
    new_logic = Logic(new, functions, lambda name: layout_name.get(name, name))
    prover = Prover()

    # Find the points whose function changed
    candidates = []
    for flop in new.flops:
        for pin in register_pins(new, flop):
            candidates.append((flop, pin, new.net(flop, pin), old.net(pairs[flop], pin) if flop in pairs else None))
    for instance, (master, pins) in new.instances.items():
        if not (MACRO.match(master) or CLOCK_GATE.match(master)):
            continue
        if instance not in old.instances or old.masters[instance] != master:
            raise RuntimeError(f"macro or clock gate {instance} is not in the old netlist")
        for pin, bits in pins.items():
            if directions[master].get(pin) != "input":
                continue
            candidates.append((instance, pin, bits[0], old.net(instance, pin)))
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            candidates.append((None, port, port, port))
    points = []
    for instance, pin, net, old_net in candidates:
        if old_net is not None and new_logic.value(net) == old_logic.value(old_net) \
                and prover.equal(new_logic, net, old_logic, old_net):
            continue
        points.append((instance, pin, net))
    log(f"changed points: {len(points)} of {len(candidates)} ({time.time() - started:.0f} s)")
    changed_flops = sorted({instance for instance, _, _ in points if instance in pairs})
    log(f"registers: {len(pairs) - len(renamed)} kept by name, {len(renamed)} renamed, "
        f"{len(changed_flops)} with a new input, {len(added_flops)} added, {len(removed_flops)} removed")

    # Index the nets of the layout's logic by their simulated value in the layout
    # Repair may rebuffer a net through a pair of inverters and leave the old name on the inverted side,
    # so a reused net is judged by the layout's own logic, never by the synthesized netlist's, and the
    # cells that repair added count as well. The old netlist's cells come first.
    layout_logic = Logic(layout, functions, lambda name: name)
    existing = collections.defaultdict(list)
    ordered = sorted(layout.instances, key=lambda name: (name not in old.instances, name))
    for instance in ordered:
        master, pins = layout.instances[instance]
        if FLOP.match(master) or MACRO.match(master) or CLOCK_GATE.match(master) or TIE.match(master):
            continue
        if master not in functions:
            continue
        for pin, bits in pins.items():
            if directions[master].get(pin) == "output" and pin in functions[master]:
                existing[layout_logic.value(bits[0])].append((instance, pin, bits[0]))

    # Copy the new cones, cut at nets that the layout already has
    cells = []
    ties = []
    source = {}
    reuse_count = 0
    inverted_count = 0

    def layout_port(port):
        # An input port reaches the logic through its input buffer
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(layout.masters[loads[0][0]]):
            return ("net", layout.net(loads[0][0], "Y"))
        return ("net", port)

    equal_drivers = {}

    def reference(net):
        nonlocal reuse_count, inverted_count
        if net in source:
            return source[net]
        constant = CONSTANT.match(net)
        if constant:
            name = f"eco_tie_{len(ties)}"
            master = "TIEHIx1_ASAP7_75t_L" if constant.group(1) == "1" else "TIELOx1_ASAP7_75t_L"
            ties.append((name, master))
            found = ("pin", name, "H" if constant.group(1) == "1" else "L")
        elif net in new.driver:
            instance, pin = new.driver[net]
            master = new.masters[instance]
            if FLOP.match(master):
                found = ("pin", layout_name.get(instance, instance), pin)
            elif MACRO.match(master):
                found = ("pin", instance, pin)
            elif TIE.match(master):
                name = f"eco_tie_{len(ties)}"
                ties.append((name, master))
                found = ("pin", name, pin)
            elif BUFFER.match(master):
                # Buffers of B0's netlist are left out; repair adds what the layout needs
                found = reference(new.net(instance, "A"))
            else:
                found = None
                value = new_logic.value(net)
                for old_instance, old_pin, layout_net in existing.get(value, [])[:REUSE_TRIES]:
                    if prover.equal(new_logic, net, layout_logic, layout_net):
                        found = ("pin", old_instance, old_pin)
                        reuse_count += 1
                        break
                if found is not None and (old_instance, old_pin) not in equal_drivers:
                    # The layout's other drivers of the same function, from which the layout stage
                    # feeds each new load from a driver near it
                    equal_drivers[(old_instance, old_pin)] = [
                        (other_instance, other_pin)
                        for other_instance, other_pin, other_net in existing.get(value, [])[:EQUAL_TRIES]
                        if other_net != layout_net and prover.equal(layout_logic, layout_net, layout_logic, other_net)]
                if found is None:
                    # Take the complement of an existing net through one inverter
                    for old_instance, old_pin, layout_net in existing.get(MASK ^ value, [])[:REUSE_TRIES]:
                        if prover.equal(new_logic, net, layout_logic, layout_net, inverted=True):
                            cell = f"eco_inv_{len(cells)}"
                            cells.append((cell, INVERTER_CELL, [("A", ("pin", old_instance, old_pin))]))
                            found = ("pin", cell, "Y")
                            inverted_count += 1
                            break
                if found is None:
                    cell = f"eco_{instance.strip('_')}"
                    found = ("pin", cell, pin)
                    source[net] = found
                    inputs = sorted((input_pin, bits[0]) for input_pin, bits in new.instances[instance][1].items()
                                    if directions[master].get(input_pin) == "input")
                    cells.append((cell, master, [(input_pin, reference(input_net)) for input_pin, input_net in inputs]))
        elif new.ports.get(net) == "input":
            found = layout_port(net)
        else:
            raise RuntimeError(f"net {net} of the new netlist has no driver")
        source[net] = found
        return found

    def attachment(instance, pin):
        # Walk back over the buffers that the layout added, which serve this load alone
        net = pin if instance is None else layout.net(instance, pin)
        while net in layout.driver:
            driver, _ = layout.driver[net]
            if driver in old.instances or not BUFFER.match(layout.masters[driver]):
                break
            if len(layout.loads[net]) != 1:
                break
            instance, pin = driver, "A"
            net = layout.net(driver, "A")
        return instance, pin

    rewires = []
    for instance, pin, net in points:
        target = reference(net)
        if instance in added_flops:
            rewires.append((instance, pin, target))
            continue
        if instance is None:
            load = attachment(None, pin)
            if load[0] is None:
                raise RuntimeError(f"output port {pin} has no buffer in the layout")
        else:
            old_instance = pairs.get(instance, instance)
            load = attachment(old_instance, pin)
        rewires.append((final_name.get(load[0], load[0]) if load[0] in old.flops else load[0], load[1], target))

    added = len(cells) + len(ties) + len(added_flops)
    log(f"cells: {len(cells)} logic, {len(ties)} ties and {len(added_flops)} registers to add, "
        f"{reuse_count} nets reused, {inverted_count} through an inverter; {len(removed_flops)} registers to remove; {len(rewires)} pins to reconnect")

    # Write the patch
    def text(ref):
        return " ".join("{" + part + "}" for part in ref)

    with open(args.patch, "w") as patch:
        patch.write("# Functional patch written by scripts/eco_diff.py\n")
        for old_flop, new_flop in sorted(renamed.items()):
            patch.write(f"rename {{{old_flop}}} {{{new_flop}}}\n")
        for flop in removed_flops:
            patch.write(f"remove {{{flop}}}\n")
        for flop in added_flops:
            kind, clock = new.clock(new.net(flop, "CLK"))
            patch.write(f"flop {{{flop}}} {new.masters[flop]} {kind} {{{clock}}}\n")
        for name, master in ties:
            patch.write(f"cell {{{name}}} {master}\n")
        for name, master, _ in cells:
            patch.write(f"cell {{{name}}} {master}\n")
        for name, _, connections in cells:
            for pin, ref in connections:
                patch.write(f"connect {{{name}}} {pin} {text(ref)}\n")
        for instance, pin, ref in rewires:
            if instance is None:
                patch.write(f"port {{{pin}}} {text(ref)}\n")
            else:
                patch.write(f"connect {{{instance}}} {pin} {text(ref)}\n")
        for (instance, pin), others in sorted(equal_drivers.items()):
            if others:
                patch.write(f"equal {{{instance}}} {pin} " + " ".join(f"{{{name}}} {other}" for name, other in others) + "\n")

    with open(args.report, "w") as report:
        report.write("\n".join(report_lines) + "\n\n")
        report.write("changed points\n")
        for instance, pin, _ in points:
            report.write(f"  {instance or 'port'} {pin}\n")
        report.write("registers with a new input\n")
        for name in changed_flops:
            report.write(f"  {name}\n")
        report.write("renamed registers\n")
        for old_flop, new_flop in sorted(renamed.items()):
            report.write(f"  {old_flop} -> {new_flop}\n")
        for title, names in (("added registers", added_flops), ("removed registers", removed_flops)):
            report.write(f"{title}\n")
            for name in names:
                report.write(f"  {name}\n")

    if added > args.limit:
        raise SystemExit(f"eco diff: the patch adds {added} cells, above the limit of {args.limit}")


if __name__ == "__main__":
    main()

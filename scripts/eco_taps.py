#!/usr/bin/env python3
"""Taps of revision B1's change in the compact's routed netlist."""

import argparse
import collections
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402
from eco_diff import MASK, WIDTH, Design, Logic, Prover, leaf_value  # noqa: E402

SEED = 20261222


class Signal:
    """A function of register and macro outputs: its simulated value and its literal in the prover."""

    def __init__(self, value, build):
        self.value = value & MASK
        self.build = build

    def __invert__(self):
        return Signal(MASK ^ self.value, lambda prover: -self.build(prover))

    def __and__(self, other):
        return Signal(self.value & other.value, lambda prover: gate_and(prover, [self.build(prover), other.build(prover)]))

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


def gate_and(prover, literals):
    output = prover.fresh()
    for literal in literals:
        prover.solver.add_clause([-output, literal])
    prover.solver.add_clause([output] + [-literal for literal in literals])
    return output


def leaf_signal(leaf):
    return Signal(leaf_value(leaf), lambda prover: leaf_literal(prover, leaf))


def leaf_literal(prover, leaf):
    if leaf not in prover.leaves:
        prover.leaves[leaf] = prover.fresh()
    return prover.leaves[leaf]


def mux(select, one, zero):
    return (select & one) | (~select & zero)


def all_of(signals):
    result = signals[0]
    for signal in signals[1:]:
        result = result & signal
    return result


class Names:
    """Register and macro leaves of the layout by their RTL names."""

    def __init__(self, design):
        self.flops = {}
        for flop in design.flops:
            self.flops[flop.split("$")[0]] = flop

    def leaf(self, rtl_name):
        flop = self.flops.get(rtl_name)
        if flop is None:
            raise KeyError(f"no register {rtl_name} in the layout")
        return f"R:{flop}:QN"

    def q(self, rtl_name):
        # The scan flops give QN; the register holds the RTL value
        return ~leaf_signal(self.leaf(rtl_name))


def macro_leaf(bank, bit):
    return f"M:predictor.bank[{bank}].sram.macro:rdata_out[{bit}]"


def bias_leaves(names, rng):
    """Make equality compares and address decodes true in about half of the patterns."""
    equal = rng.getrandbits(WIDTH)
    tag_bits = []
    for bit in range(11):
        tag_bits.append(leaf_value(names.leaf(f"predictor.t1_event[{10 + bit}]")))
    for base in (4, 36):
        for bit in range(11):
            event_tag = MASK ^ tag_bits[bit]
            for source in ("t2_row", "written_row"):
                flip = rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)
                true = (equal & (event_tag ^ flip)) | (~equal & rng.getrandbits(WIDTH))
                eco_diff.LEAF_VALUES[names.leaf(f"predictor.{source}[{base + bit}]")] = MASK ^ (true & MASK)
            for bank in range(4):
                flip = rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH) & rng.getrandbits(WIDTH)
                true = (equal & (event_tag ^ flip)) | (~equal & rng.getrandbits(WIDTH))
                eco_diff.LEAF_VALUES[macro_leaf(bank, base + bit)] = true & MASK
    for word in ("write_word", "read_word"):
        hit = rng.getrandbits(WIDTH)
        for bit in range(10):
            value = (MASK if bit == 0 else 0)
            true = (hit & value) | (~hit & rng.getrandbits(WIDTH))
            eco_diff.LEAF_VALUES[names.leaf(f"config_slave.{word}[{bit}]")] = MASK ^ (true & MASK)


def targets(names):
    """The functions that the change reads, as the RTL gives them."""
    q = names.q
    bank_select = [q("predictor.t1_event[1]"), q("predictor.t1_event[2]")]

    def bank_data(bit):
        values = [leaf_signal(macro_leaf(bank, bit)) for bank in range(4)]
        low = mux(bank_select[0], values[1], values[0])
        high = mux(bank_select[0], values[3], values[2])
        return mux(bank_select[1], high, low)

    def source(bit):
        return mux(q("predictor.t1_source_t2"), q(f"predictor.t2_row[{bit}]"),
                   mux(q("predictor.t1_source_written"), q(f"predictor.written_row[{bit}]"), bank_data(bit)))

    tag = [q(f"predictor.t1_event[{10 + bit}]") for bit in range(11)]

    def match(valid_bit, tag_base):
        return source(valid_bit) & all_of([~(source(tag_base + bit) ^ tag[bit]) for bit in range(11)])

    found = collections.OrderedDict()
    for way, base in ((0, 1), (1, 33)):
        for bit in range(3):
            found[f"confidence{way}[{bit}]"] = source(base + bit)
    found["match0"] = match(0, 4)
    found["match1"] = match(32, 36)
    found["match1_only"] = ~found["match0"] & found["match1"]
    found["up"] = q("predictor.t1_event[0]")
    found["t1_valid"] = q("predictor.t1_valid")
    core_reset = ~q("core_reset_gen.hold_second")
    found["core_reset"] = core_reset
    found["t1_update"] = found["t1_valid"] & ~core_reset
    found["t1_down_update"] = found["t1_update"] & ~found["up"]

    cfg_reset = ~q("cfg_reset_gen.hold_second")
    found["cfg_reset"] = cfg_reset
    write_word_ctrl = all_of([q("config_slave.write_word[0]")] +
                             [~q(f"config_slave.write_word[{bit}]") for bit in range(1, 10)])
    read_word_ctrl = all_of([q("config_slave.read_word[0]")] +
                            [~q(f"config_slave.read_word[{bit}]") for bit in range(1, 10)])
    write_ctrl = q("config_slave.write_due") & q("config_slave.write_apply") & write_word_ctrl
    found["write_word_ctrl"] = write_word_ctrl
    found["write_ctrl"] = write_ctrl
    found["write_ctrl_live"] = write_ctrl & ~cfg_reset
    found["write_value[2]"] = q("config_slave.write_value[2]")
    found["read_word_ctrl"] = read_word_ctrl
    found["read_fetch"] = q("config_slave.read_fetch")
    found["read_fetch_live"] = q("config_slave.read_fetch") & ~cfg_reset
    found["read_ctrl"] = q("config_slave.read_fetch") & read_word_ctrl
    found["read_ctrl_live"] = found["read_ctrl"] & ~cfg_reset
    return found


def read_places(def_path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = component.match(line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF, for the drivers' places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout
    started = time.time()
    directions = eco_diff.read_directions(args.lef)
    functions = eco_diff.read_functions(args.liberty)
    layout = Design(args.layout, directions)
    places = read_places(args.def_path)
    names = Names(layout)
    print(f"eco taps: layout {len(layout.instances)} cells, {len(layout.flops)} registers ({time.time() - started:.0f} s)", flush=True)

    # Simulate every net with biased leaves
    bias_leaves(names, random.Random(SEED))
    logic = Logic(layout, functions, lambda name: name)
    index = collections.defaultdict(list)
    for net in layout.driver:
        index[logic.value(net)].append(net)
    print(f"eco taps: {len(index)} distinct values over {len(layout.driver)} nets ({time.time() - started:.0f} s)", flush=True)

    # Prove each target against the nets of its value or its complement
    prover = Prover()
    rows = []
    missing = []
    for name, signal in targets(names).items():
        ones = bin(signal.value).count("1")
        if ones in (0, WIDTH):
            raise SystemExit(f"eco taps: {name} is constant in every pattern, the bias misses it")
        target = signal.build(prover)
        taps = []
        for inverted, value in ((False, signal.value), (True, MASK ^ signal.value)):
            for net in index.get(value, []):
                literal = prover.literal(logic, net)
                check = -literal if inverted else literal
                select = prover.fresh()
                prover.solver.add_clause([-select, target, check])
                prover.solver.add_clause([-select, -target, -check])
                differs = prover.solver.solve(assumptions=[select])
                prover.solver.add_clause([-select])
                if differs:
                    continue
                driver, pin = layout.driver[net]
                x, y = places.get(driver, (float("nan"), float("nan")))
                taps.append((inverted, net, driver, pin, layout.masters[driver], x, y, len(layout.loads.get(net, []))))
        if not taps:
            missing.append(name)
        for tap in taps:
            rows.append((name,) + tap)
        print(f"eco taps: {name:18s} {ones:5d} of {WIDTH} patterns true, {len(taps)} nets", flush=True)

    with open(args.output, "w") as report:
        report.write("# Nets of the routed layout equal to the change's inputs, written by scripts/eco_taps.py\n")
        report.write(f"# {'input':<18s} {'polarity':<8s} {'net':<40s} {'driver':<60s} {'master':<24s} {'x':>8s} {'y':>8s} loads\n")
        for name, inverted, net, driver, pin, master, x, y, loads in rows:
            report.write(f"{name:<20s} {'inverted' if inverted else 'true':<8s} {net:<40s} {driver + '/' + pin:<60s} "
                         f"{master:<24s} {x:8.2f} {y:8.2f} {loads}\n")
        for name in missing:
            report.write(f"{name:<20s} none\n")
    print(f"eco taps: {len(rows)} nets for {len({row[0] for row in rows})} inputs, none for {len(missing)}: "
          f"{' '.join(missing)} ({time.time() - started:.0f} s)", flush=True)


if __name__ == "__main__":
    main()

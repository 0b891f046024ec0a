#!/usr/bin/env python3
"""Gate map of release 1.5.1: the release 1.5 map, with the channels that missed setup mapped again."""

import argparse
import collections
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_minmax_map as base  # noqa: E402

fail = base.fail
DBU = 1000.0

# Delay in ps of each gate with a few um of wire at SS. The spare figures are release 1.5's; NOR2 and AND2x2 are
# the Liberty delays at 2.3 fF plus the same 15 ps of wire that the AO21 figure holds.
GATE_DELAY = {"AO21x1_ASAP7_75t_R": 45.0, "AO32x1_ASAP7_75t_R": 60.0, "NOR2x1_ASAP7_75t_R": 43.0,
              "OR2x2_ASAP7_75t_R": 45.0, "AND2x2_ASAP7_75t_R": 55.0}
OTHER_DELAY = 35.0

# Gates of each function, with the pins in the order of the operands, the latest operand last; LO and HI are the
# group's tie nets. A reused cell takes no tie.
FORMS = {
    "and2": [("AND2x2_ASAP7_75t_R", ("A", "B"), {}),
             ("AO21x1_ASAP7_75t_R", ("A2", "A1"), {"B": "LO"})],
    "or2": [("OR2x2_ASAP7_75t_R", ("B", "A"), {}),
            ("AO21x1_ASAP7_75t_R", ("A1", "B"), {"A2": "HI"})],
    "nor2": [("NOR2x1_ASAP7_75t_R", ("A", "B"), {})],
    "not": [("NOR2x1_ASAP7_75t_R", ("A",), {"B": "LO"})],
    "ao21": [("AO21x1_ASAP7_75t_R", ("A1", "A2", "B"), {})],
    "ao22": [("AO32x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), {"A3": "HI"})],
    "ao32": [("AO32x1_ASAP7_75t_R", ("A1", "A2", "A3", "B1", "B2"), {})],
}

# Ways to fix the select without a gate that takes the comparison's AND with a late "neither NaN". The comparison's
# input of the XOR gate gets A' = A held at a constant whenever an operand is NaN (by NOR2 with "either", AND2 with
# "neither" or OR2 with "either"), and the XOR's other input gets B' = B (or its complement, after the NOR2) when
# no operand is NaN and the constant that gives the other operand when one is. With two NaNs the NaN test forces
# the result. Each entry: the gates as (name, function, operands), + a signal and - its complement. The pattern
# simulation keeps the ways whose function is right.
COMPARE_WAYS = {
    "nor": [("E+", "or2", ("s+", "d+")), ("A'", "nor2", ("E+", "a"))],
    "and": [("N+", "nor2", ("s+", "d+")), ("A'", "and2", ("N+", "a"))],
    "and-": [("N+", "and2", ("s-", "d-")), ("A'", "and2", ("N+", "a"))],
    "or": [("E+", "or2", ("s+", "d+")), ("A'", "or2", ("E+", "a"))],
}
STEER_WAYS = {
    "d|~x~s": [("B'", "ao21", ("x-", "s-", "d+"))],
    "s|~x~d": [("B'", "ao21", ("x-", "d-", "s+"))],
    "d|x~s": [("B'", "ao21", ("x+", "s-", "d+"))],
    "s|x~d": [("B'", "ao21", ("x+", "d-", "s+"))],
    "d|~(x|s)": [("P+", "nor2", ("x+", "s+")), ("B'", "or2", ("P+", "d+"))],
    "s|~(x|d)": [("P+", "nor2", ("x+", "d+")), ("B'", "or2", ("P+", "s+"))],
    "s|x~dt": [("T-", "or2", ("d_e-", "d_m-")), ("B'", "ao21", ("x+", "T-", "s+"))],
    "s|~x~dt": [("T-", "or2", ("d_e-", "d_m-")), ("B'", "ao21", ("x-", "T-", "s+"))],
    "s|x~dm": [("W+", "ao21", ("x+", "d_e-", "s+")), ("B'", "ao21", ("x+", "d_m-", "W+"))],
    "s|~x~dm": [("W+", "ao21", ("x-", "d_e-", "s+")), ("B'", "ao21", ("x-", "d_m-", "W+"))],
    "dt|x~s": [("B'", "ao22", ("x+", "s-", "d_e+", "d_m+"))],
    "dt|~x~s": [("B'", "ao22", ("x-", "s-", "d_e+", "d_m+"))],
}

# Ways to hold the comparison's last gate at a constant through inputs that settle before its latest one: each held
# input net g gets g & N (level 0) or g | E (level 1), made in one level on the late path from the destination's
# exponent and fraction tests, which settle well before its NaN test
HOLD_WAYS = {
    0: {"ao32": lambda g, h: [(f"S{h}", "and2", (g, "s-")), (f"H{h}", "ao32", (g, "s-", "d_e-", f"S{h}", "d_m-"))],
        "and": lambda g, h: [("N+", "nor2", ("s+", "d+")), (f"H{h}", "and2", ("N+", g))]},
    1: {"ao21": lambda g, h: [(f"S{h}", "or2", (g, "s+")), (f"H{h}", "ao21", ("d_e+", "d_m+", f"S{h}"))],
        "or": lambda g, h: [("E+", "ao21", ("d_e+", "d_m+", "s+")), (f"H{h}", "or2", ("E+", g))]},
}
ROOT_WAYS = {
    "+": [("R", "and2", ("s+", "d+")), ("R", "nor2", ("s-", "d-"))],
    "-": [("R", "or2", ("s-", "d-"))],
}

# A released cell is taken before a spare up to 5 um nearer, to keep the spares for later changes
REUSE_BONUS = 5000


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_map(path):
    """Return the map's channels in order, each with its lines."""
    channels = collections.OrderedDict()
    key = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] == "channel":
            key = (int(words[1]), int(words[2]))
            channels[key] = []
        elif key is None:
            fail(f"{path}: line before the first channel: {line}")
        elif words[0] in ("repin", "redrive", "gate", "reuse"):
            channels[key].append(words)
        else:
            fail(f"{path}: cannot read {line}")
    return channels


class Estimate:
    """Arrival of the nets of a mapped channel at SS, from the 1.4 arrivals, the cells' places, a delay for each
    gate and a wire cost by the driver's strength."""

    def __init__(self, design, insts, places, arrivals):
        self.design, self.insts, self.places, self.arrivals = design, insts, places, arrivals

    def place(self, cell):
        return self.places[cell][1:]

    def channel(self, lines):
        gates = {}
        aliases = {}
        readers = collections.Counter()
        for words in lines:
            if words[0] in ("gate", "reuse"):
                pins = dict(word.split("=", 1) for word in words[3:])
                gates[pins["Y"]] = (words[1], words[2], {pin: net for pin, net in pins.items() if pin != "Y"})
                for pin, net in pins.items():
                    if pin != "Y":
                        readers[net] += 1
            elif words[0] == "repin":
                readers[words[4]] += 1
            elif words[0] == "redrive" and words[4] != "-":
                aliases[words[4]] = words[1]
        memo = {}

        def arrival(net, at):
            """Latest arrival of a net at a place, and its driver's place."""
            if net not in memo:
                if net in gates:
                    cell, master, pins = gates[net]
                    here = self.place(cell)
                    latest = max(arrival(other, here)[0] for other in pins.values())
                    memo[net] = (latest + GATE_DELAY.get(master, OTHER_DELAY) + 8.0 * max(0, readers[net] - 1), here,
                                 base.wire_cost(master))
                elif net.startswith("spare_"):
                    memo[net] = (0.0, at, 0.0)
                else:
                    # A kept NaN test driver gives the old root's arrival on its new net
                    source = aliases.get(net, net)
                    if source not in self.arrivals:
                        fail(f"no arrival for net {source}")
                    driver = self.design.driver[source][0]
                    memo[net] = (self.arrivals[source], self.place(driver), base.wire_cost(self.insts[driver][0]))
            time, where, cost = memo[net]
            return time + cost * distance(where, at) / DBU, where

        return gates, arrival


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--base-map", required=True, help="release 1.5 gate map")
    parser.add_argument("--remap", required=True, help="channels to map again, as lane.channel")
    parser.add_argument("--choose", default="", help="way of each remapped channel, as lane.channel=way; ...")
    parser.add_argument("--nets-out")
    parser.add_argument("--arrivals")
    parser.add_argument("--estimate", action="append", default=[], help="also estimate this map, as NAME=PATH")
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--patterns", type=int, default=20000)
    args = parser.parse_args()

    print(f"eco map: reading {args.netlist}")
    insts = base.read_netlist(args.netlist)
    functions, directions = base.read_liberty(args.liberty)
    design = base.Design(insts, functions, directions)
    places = base.read_places(args.def_file)
    kept_map = read_map(args.base_map)
    if len(kept_map) != base.LANES * base.CHANNELS:
        fail(f"{args.base_map} names {len(kept_map)} channels")
    remap = [tuple(int(part) for part in item.split(".")) for item in args.remap.replace(",", " ").split()]
    chosen_ways = dict((tuple(int(part) for part in key.split(".")), value)
                       for key, value in (item.strip().split("=", 1) for item in args.choose.split(";") if item.strip()))
    patterns = base.make_patterns(args.patterns, 15)
    mask = (1 << len(patterns)) - 1

    # Screen the ways on a short pattern set; the whole map is checked on the full set at the end
    screen = base.make_patterns(args.patterns // 5, 151)

    # Spare gates that the kept channels leave free, one by one from any group
    taken = {words[1] for key, lines in kept_map.items() if key not in remap for words in lines if words[0] == "gate"}
    free = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and master in base.SPARE_MIX and name not in taken:
            free[master].append(name)
    print(f"eco map: {sum(len(cells) for cells in free.values())} spare gates free for the channels mapped again")

    # Name the nets of each remapped channel's cone by their function
    plans = {}
    for lane, channel in remap:
        prefix = f"g_lane[{lane}].u_lane.gen_channel[{channel}].u_channel"
        targets = [f"{prefix}.u_stage2.g_gate[0].slice_q[{bit}]$_DFF_P_" for bit in range(40, 56)]
        targets.append(f"{prefix}.u_stage2.g_gate[1].slice_q[55]$_DFF_P_")
        order, leaves = design.cone(targets)
        values = design.simulate(order, leaves, patterns)
        if base.mismatches(design, targets, values, patterns, "1.4"):
            fail(f"{prefix}: the cone differs from release 1.4's select")
        signatures = {key: base.signature(patterns, predicate) for key, predicate in base.PREDICATES.items()}
        found = collections.defaultdict(list)
        for net in order:
            for key, word in signatures.items():
                if values[net] == word:
                    found[key + "+"].append(net)
                elif values[net] == mask ^ word:
                    found[key + "-"].append(net)
        roots = {}
        for key in ("sel", "either"):
            nets = found[key + "+"] + found[key + "-"]
            root = []
            for net in nets:
                master, pins = insts[design.driver[net][0]]
                inputs = [other for name, other in pins.items() if directions[master].get(name) == "input"]
                if not (len(inputs) == 1 and inputs[0] in nets):
                    root.append(net)
            if len(root) != 1:
                fail(f"{prefix}: {len(root)} roots of {key}")
            roots[key] = (root[0], "+" if root[0] in found[key + "+"] else "-")
        xor_inst = design.driver[roots["sel"][0]][0]
        xor_master, xor_pins = insts[xor_inst]
        inputs = {pin: net for pin, net in xor_pins.items() if directions[xor_master].get(pin) == "input"}
        below = [pin for pin, net in inputs.items() if net in found["below+"] + found["below-"]]
        if not xor_master.startswith(("XOR2", "XNOR2")) or len(below) != 1:
            fail(f"{prefix}: the select's root is not an XOR gate with one comparison input")
        compare_pin = below[0]
        other_pin = [pin for pin in inputs if pin != compare_pin][0]
        other_word = values[inputs[other_pin]]
        literals = {"a": [inputs[compare_pin]], "x+": [inputs[other_pin]]}
        literals["x-"] = [net for net in order if values[net] == mask ^ other_word]
        for key in ("s", "d", "s_e", "s_m", "d_e", "d_m"):
            for polarity in "+-":
                literals[key + polarity] = list(found[key + polarity])
        plans[(lane, channel)] = dict(prefix=prefix, targets=targets, roots=roots, xor=xor_inst, inputs=inputs,
                                      compare_pin=compare_pin, other_pin=other_pin, literals=literals,
                                      root_driver=design.driver[roots["either"][0]])

    if args.nets_out:
        nets = set()
        for plan in plans.values():
            for names in plan["literals"].values():
                nets.update(names)
            nets.update(plan["inputs"].values())
            nets.add(plan["roots"]["either"][0])
            compare_inst = design.driver[plan["inputs"][plan["compare_pin"]]][0]
            nets.update(net for pin, net in insts[compare_inst][1].items()
                        if directions[insts[compare_inst][0]].get(pin) == "input")
        for key, lines in kept_map.items():
            for words in lines:
                if words[0] == "gate":
                    nets.update(word.split("=", 1)[1] for word in words[3:])
                elif words[0] == "repin":
                    nets.update(words[3:5])
                    nets.update(net for pin, net in insts[words[1]][1].items()
                                if directions[insts[words[1]][0]].get(pin) == "input")
                elif words[0] == "redrive":
                    nets.add(words[1])
        for item in args.estimate:
            for key, lines in read_map(item.split("=", 1)[1]).items():
                for words in lines:
                    if words[0] == "gate":
                        nets.update(word.split("=", 1)[1] for word in words[3:])
                    elif words[0] == "repin":
                        nets.update(words[3:5])
                        nets.update(net for pin, net in insts[words[1]][1].items()
                                    if directions[insts[words[1]][0]].get(pin) == "input")
                    elif words[0] == "redrive":
                        nets.add(words[1])
        nets = sorted(net for net in nets if not net.startswith(("eco_minmax", "spare_")))
        with open(args.nets_out, "w") as handle:
            handle.write("\n".join(nets) + "\n")
        print(f"eco map: {len(nets)} nets written to {args.nets_out}")
        return
    if not (args.arrivals and args.out and args.report):
        fail("give --arrivals, --out and --report, or --nets-out")
    arrivals = {}
    for line in open(args.arrivals):
        name, value = line.split()
        arrivals[name] = float(value)
    estimator = Estimate(design, insts, places, arrivals)

    pin_times = {}

    def settle(key, lines):
        """Time at which the XOR gate's inputs settle and the NaN test's root arrives, by the estimate."""
        plan = plans.get(key)
        gates, arrival = estimator.channel(lines)
        xor_inst = plan["xor"] if plan else None
        if xor_inst is None:
            for words in lines:
                if words[0] == "repin" and insts[words[1]][0].startswith(("XOR2", "XNOR2")):
                    xor_inst = words[1]
        if xor_inst is None:
            master_counts = collections.Counter(words[1] for words in lines if words[0] == "repin")
            xor_inst = master_counts.most_common(1)[0][0]
        xor_place = estimator.place(xor_inst)
        pins = dict(insts[xor_inst][1])
        before = max(arrivals.get(net, 0.0) for pin, net in pins.items() if directions[insts[xor_inst][0]].get(pin) == "input")
        held = {}
        pin_times.clear()
        for words in lines:
            if words[0] == "repin":
                if words[1] == xor_inst:
                    pins[words[2]] = words[4]
                else:
                    held.setdefault(words[1], []).append(words[4])
        times = []
        for pin, net in pins.items():
            if directions[insts[xor_inst][0]].get(pin) != "input":
                continue
            time = arrival(net, xor_place)[0]
            driver = design.driver.get(net, (None,))[0]
            if driver in held:
                # The comparison's last gate, with gated inputs: late by what its gated inputs lose
                here = estimator.place(driver)
                gated = max(arrival(other, here)[0] for other in held[driver])
                time = max(time, gated + OTHER_DELAY)
            times.append(time)
            pin_times[pin] = time
        return before, max(times)

    # Map each remapped channel: every way, with the nearest free cells, kept if its function is right
    map_lines = ["# Generated by scripts/eco_minmax2_map.py from the routed release 1.4 netlist and the release 1.5 "
                 "map; regenerate, do not edit"]
    report = []
    changes = {}
    used_cells = set()
    for key, lines in kept_map.items():
        lane, channel = key
        if key not in remap:
            map_lines.append(f"channel {lane} {channel}")
            map_lines.extend(" ".join(words) for words in lines)
            changes[key] = lines
            continue
        plan = plans[key]
        tag = f"eco_minmax_l{lane}c{channel}"
        xor_place = estimator.place(plan["xor"])
        root_net, root_polarity = plan["roots"]["either"]
        root_cell = plan["root_driver"][0]
        root_place = estimator.place(root_cell)
        candidates = []
        for way, logic, repins in channel_ways(plan, insts, directions, design, root_polarity, arrivals):
            if chosen_ways.get(key) and chosen_ways[key] != way:
                continue
            wanted = {operand for _, _, operands in logic for operand in operands}
            for literal in sorted(wanted - {"a"} - {name for name, _, _ in logic}):
                if literal not in plan["literals"]:
                    continue
                if not plan["literals"][literal]:
                    logic = supply(literal, plan) + logic
            unique = []
            for gate in logic:
                if gate[0] not in [name for name, _, _ in unique]:
                    unique.append(gate)
            logic = unique
            result = map_way(key, plan, logic, repins, free, insts, places, estimator, root_cell, tag, root_net,
                             used_cells)
            if result is None:
                continue
            lines_out, cells = result
            design_copy = patched(insts, lines_out)
            patched_design = base.Design(design_copy, functions, directions)
            order, leaves = patched_design.cone(plan["targets"])
            values = patched_design.simulate(order, leaves, screen)
            new = base.mismatches(patched_design, plan["targets"], values, screen, "1.5")
            old = base.mismatches(patched_design, plan["targets"], values, screen, "1.4")
            if new or not old:
                continue
            before, after = settle(key, lines_out)
            arrival = estimator.channel(lines_out)[1]
            root_time = arrival(root_net, root_place)[0]
            parts = (pin_times[plan["compare_pin"]], pin_times[plan["other_pin"]])
            candidates.append((round(after, 1), len(cells), way, lines_out, cells, before, root_time, new, old, parts))
        if not candidates:
            fail(f"{plan['prefix']}: no way maps onto the free gates")
        candidates.sort(key=lambda item: item[:3])
        report.append(f"{plan['prefix']}: XOR gate {plan['xor']} ({insts[plan['xor']][0]}, comparison on "
                      f"{plan['compare_pin']}), NaN test root {root_net} ({root_polarity}, "
                      f"{insts[root_cell][0]} {root_cell}), {len(candidates)} ways with the right function")
        report.append(f"  inputs of the XOR gate settle at {candidates[0][5]:.1f} ps in release 1.4")
        for after, count, way, lines_out, cells, before, root_time, new, old, parts in candidates:
            report.append(f"  way {way:24s} settle {after:6.1f} ps ({after - before:+6.1f}; compare {parts[0]:6.1f}, "
                          f"steer {parts[1]:6.1f}), {count} gates, NaN test root at {root_time:6.1f} ps")
        after, count, way, lines_out, cells, before, root_time, new, old, parts = candidates[0]
        used_cells.update(cells)
        report.append(f"  chosen way {way}: {new} bits differ from release 1.5's select and {old} from release "
                      f"1.4's over {len(screen)} screening patterns")
        for words in lines_out:
            if words[0] in ("gate", "reuse"):
                here = estimator.place(words[1])
                report.append(f"    {words[0]:5s} {words[1]:22s} {words[2]:20s} {distance(here, xor_place) / DBU:5.2f} um "
                              f"from the XOR gate, {distance(here, root_place) / DBU:5.2f} um from the NaN test "
                              f"{' '.join(words[3:])}")
        map_lines.append(f"channel {lane} {channel}")
        map_lines.extend(" ".join(words) for words in lines_out)
        changes[key] = lines_out

    # Estimate every channel of this map and of the maps given for comparison
    report.append("")
    report.append("XOR inputs settle, by placement estimate (ps; release 1.4, map, change)")
    maps = [("release 1.5.1", changes)] + [(item.split("=", 1)[0], read_map(item.split("=", 1)[1]))
                                          for item in args.estimate]
    for name, channel_lines in maps:
        for key, lines in channel_lines.items():
            if key not in plans:
                plans[key] = None
            before, after = settle(key, lines)
            report.append(f"  {name:16s} lane {key[0]} channel {key[1]}  {before:7.1f}  {after:7.1f}  {after - before:+6.1f}")

    # Check the whole map on the netlist once more
    design_copy = patched(insts, [words for lines in changes.values() for words in lines])
    patched_design = base.Design(design_copy, functions, directions)
    checks = base.make_patterns(args.patterns, 151)
    for lane, channel in changes:
        prefix = f"g_lane[{lane}].u_lane.gen_channel[{channel}].u_channel"
        targets = [f"{prefix}.u_stage2.g_gate[0].slice_q[{bit}]$_DFF_P_" for bit in range(40, 56)]
        targets.append(f"{prefix}.u_stage2.g_gate[1].slice_q[55]$_DFF_P_")
        order, leaves = patched_design.cone(targets)
        values = patched_design.simulate(order, leaves, checks)
        new = base.mismatches(patched_design, targets, values, checks, "1.5")
        old = base.mismatches(patched_design, targets, values, checks, "1.4")
        line = f"lane {lane} channel {channel}: {new} bits differ from release 1.5's select, {old} from release 1.4's, over {len(checks)} patterns"
        print(f"eco map: {line}")
        report.append(line)
        if new or not old:
            fail(f"the patched cone of lane {lane} channel {channel} is wrong")

    with open(args.out, "w") as handle:
        handle.write("\n".join(map_lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    spares = sum(1 for lines in changes.values() for words in lines if words[0] == "gate")
    reused = sum(1 for lines in changes.values() for words in lines if words[0] == "reuse")
    print(f"eco map: {spares} spare gates and {reused} reused cells written to {args.out}")


def supply(literal, plan):
    """Return the gates that make a literal that the netlist lacks: from its complement, or an operand's NaN test
    from its exponent and fraction tests."""
    literals = plan["literals"]
    key, sign = literal[:-1], literal[-1]
    opposite = key + ("-" if sign == "+" else "+")
    if literals.get(opposite):
        return [(literal, "not", (opposite,))]
    exponent, fraction = f"{key}_e", f"{key}_m"
    if sign == "+" and literals.get(exponent + "+") and literals.get(fraction + "+"):
        return [(literal, "and2", (exponent + "+", fraction + "+"))]
    if sign == "+" and literals.get(exponent + "-") and literals.get(fraction + "-"):
        return [(literal, "nor2", (exponent + "-", fraction + "-"))]
    if sign == "-" and literals.get(exponent + "-") and literals.get(fraction + "-"):
        return [(literal, "or2", (exponent + "-", fraction + "-"))]
    if sign == "-" and (literals.get(exponent + "+") and literals.get(fraction + "+")
                              or literals.get(exponent + "-") and literals.get(fraction + "-")):
        return supply(opposite, plan) + [(literal, "not", (opposite,))]
    fail(f"{plan['prefix']}: no net for {literal}, its complement or its tests")


def patched(insts, lines):
    """Return a copy of the netlist with the map's lines applied."""
    copy = {name: (master, dict(pins)) for name, (master, pins) in insts.items()}
    for words in lines:
        if words[0] == "repin":
            copy[words[1]][1][words[2]] = words[4]
        elif words[0] == "redrive":
            if words[4] == "-":
                del copy[words[2]][1][words[3]]
            else:
                copy[words[2]][1][words[3]] = words[4]
        elif words[0] in ("gate", "reuse"):
            copy[words[1]] = (words[2], dict(word.split("=", 1) for word in words[3:]))
    return copy


def channel_ways(plan, insts, directions, design, root_polarity, arrivals):
    """Yield each way of a remapped channel: its name, gates, and the pins that move to its outputs."""
    xor_inst = plan["xor"]
    root_gates = ROOT_WAYS[root_polarity]
    for (compare_name, compare_gates), (steer_name, steer_gates), root_gate in itertools.product(
            COMPARE_WAYS.items(), STEER_WAYS.items(), root_gates):
        repins = [(xor_inst, plan["compare_pin"], plan["inputs"][plan["compare_pin"]], "A'"),
                  (xor_inst, plan["other_pin"], plan["inputs"][plan["other_pin"]], "B'")]
        yield f"{compare_name}/{steer_name}", list(compare_gates) + list(steer_gates) + [root_gate], repins

    # Hold the comparison's last gate at a constant through one or two of its input nets
    compare_inst = design.driver[plan["inputs"][plan["compare_pin"]]][0]
    master, pins = insts[compare_inst]
    inputs = {pin: net for pin, net in pins.items() if directions[master].get(pin) == "input"}
    function = design.function(master, "Y")
    nets = sorted(set(inputs.values()))
    latest = max(nets, key=lambda net: arrivals[net])
    holding = []
    for size in (1, 2):
        for held_nets in itertools.combinations([net for net in nets if net != latest], size):
            if any(set(earlier) <= set(held_nets) for earlier in holding):
                continue
            for levels in itertools.product((0, 1), repeat=size):
                held = dict(zip(held_nets, levels))
                free_nets = [net for net in nets if net not in held]
                results = set()
                for values in itertools.product((0, 1), repeat=len(free_nets)):
                    assignment = dict(zip(free_nets, values))
                    assignment.update(held)
                    results.add(function({pin: assignment[net] for pin, net in inputs.items()}, 1))
                if len(results) != 1:
                    continue
                holding.append(held_nets)
                options = [sorted(HOLD_WAYS[level].items()) for level in levels]
                for choice in itertools.product(*options):
                    logic = []
                    repins = [(xor_inst, plan["other_pin"], plan["inputs"][plan["other_pin"]], "B'")]
                    names = []
                    for index, ((net, level), (form, make)) in enumerate(zip(held.items(), choice)):
                        plan["literals"][f"g{index}"] = [net]
                        for gate in make(f"g{index}", index):
                            if gate[0] not in [name for name, _, _ in logic]:
                                logic.append(gate)
                        names.append(f"{form}{level}")
                        repins += [(compare_inst, pin, net, f"H{index}") for pin, other in sorted(inputs.items())
                                   if other == net]
                    for (steer_name, steer_gates), root_gate in itertools.product(STEER_WAYS.items(), root_gates):
                        yield (f"hold {'+'.join(names)} on {compare_inst} at {'&'.join(held)}/{steer_name}",
                               logic + list(steer_gates) + [root_gate], repins)


def map_way(key, plan, logic, repins, free, insts, places, estimator, root_cell, tag, root_net, used_cells):
    """Put a way's gates on free cells, each the nearest fitting one to the cell that reads it, the released NaN
    test driver among them, and return the map lines and the cells."""
    xor_inst = plan["xor"]
    root_place = estimator.place(root_cell)

    def net_of(name):
        special = {"A'": f"{tag}_compare", "B'": f"{tag}_steer", "R": root_net}
        if name in special:
            return special[name]
        return f"{tag}_{name.rstrip('+-')}" + ("_n" if name.endswith("-") else "")

    # Place the gates from their readers back: a gate on a moved pin goes near that pin's cell, the NaN test's
    # new driver near the old one, and a gate that feeds others near the first of them
    made = {name for name, _, _ in logic}
    readers = collections.defaultdict(list)
    for name, function, operands in logic:
        for operand in operands:
            if operand in made:
                readers[operand].append(name)
    target = {}
    for inst, pin, old_net, name in repins:
        target.setdefault(name, places[inst][1:])
    target["R"] = root_place
    order = []
    pending = [name for name, _, _ in logic]
    while pending:
        ready = [name for name in pending if name in target or all(reader in target for reader in readers[name])]
        if not ready:
            return None
        for name in ready:
            if name not in target:
                target[name] = target[readers[name][0]]
            pending.remove(name)
            order.append(name)
    by_name = {name: (function, operands) for name, function, operands in logic}
    taken = set(used_cells)
    choice = {}
    for name in order:
        function, operands = by_name[name]
        best = None
        for master, pins, ties in FORMS[function]:
            cells = [cell for cell in free.get(master, []) if cell not in taken]
            if insts[root_cell][0] == master and not ties and root_cell not in taken:
                cells.append(root_cell)
            for cell in cells:
                score = distance(places[cell][1:], target[name]) - (REUSE_BONUS if cell == root_cell else 0)
                if best is None or score < best[0]:
                    best = (score, cell, master, pins, ties)
        if best is None:
            return None
        taken.add(best[1])
        choice[name] = best[1:]
        target[name] = places[best[1]][1:]
        for operand in operands:
            if operand in made and operand not in choice:
                target[operand] = target[name]

    lines = [["repin", inst, pin, old_net, net_of(name)] for inst, pin, old_net, name in repins]
    lines.append(["redrive", root_net, root_cell, plan["root_driver"][1], "-"])
    gate_lines = []
    for name, function, operands in logic:
        cell, master, pins, ties = choice[name]
        here = places[cell][1:]
        connections = []
        for pin, operand in zip(pins, operands):
            if operand in made:
                net = net_of(operand)
            elif operand == "a":
                net = plan["literals"]["a"][0]
            else:
                candidates = plan["literals"][operand]
                net = min(candidates, key=lambda other: (estimator.channel([])[1](other, here)[0], other))
            connections.append(f"{pin}={net}")
        if ties:
            group = cell.split("_")[1]
            connections += [f"{pin}=spare_{group}_{level.lower()}" for pin, level in sorted(ties.items())]
        connections.append(f"Y={net_of(name)}")
        gate_lines.append(["reuse" if cell == root_cell else "gate", cell, master] + connections)
    lines += sorted(gate_lines, key=lambda words: (words[0] != "reuse", words[1]))
    return lines, [choice[name][0] for name in order]


if __name__ == "__main__":
    main()

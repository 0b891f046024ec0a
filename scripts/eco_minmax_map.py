#!/usr/bin/env python3
"""Gate map of the release 1.5 minimum and maximum change on the routed release 1.4 netlist."""

import argparse
import collections
import glob
import gzip
import itertools
import os
import random
import re
import sys

LANES = 2
CHANNELS = 4
SPARE_MIX = {"AO21x1_ASAP7_75t_R": ("ao21", 2), "AO32x1_ASAP7_75t_R": ("ao32", 1),
             "NOR2x1_ASAP7_75t_R": ("nor2", 1), "OR2x2_ASAP7_75t_R": ("or2", 1)}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "fakereg", "TIE")
NAN_VALUES = [0x7E00, 0xFE00, 0x7C01, 0xFC01, 0x7DFF, 0x7FFF, 0xFFFF, 0x7D00]
EDGE_VALUES = [0x0000, 0x8000, 0x7C00, 0xFC00, 0x0001, 0x8001, 0x03FF, 0x83FF, 0x3C00, 0xBC00]
BOP_MIN = 3
BOP_MAX = 4
FP16_NAN = 0x7E00


def fail(message):
    print(f"eco map: FAIL {message}")
    sys.exit(1)


# Netlist, Liberty and DEF readers

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    insts = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statement {statement[:60]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read {statement[:80]!r}")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)?\s*\)", connections):
            if pin.group(2) is not None:
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        insts[name.lstrip("\\")] = (master, pins)
    return insts


def read_liberty(folder):
    functions = collections.defaultdict(dict)
    directions = collections.defaultdict(dict)
    files = glob.glob(os.path.join(folder, "*_TT_*.lib*"))
    if not files:
        fail(f"no typical Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, directions


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f'v["{match.group(1)}"]', text)
    return eval(f"lambda v, mask: ({text}) & mask")


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"{path}: no components")
    return places


# Channel cones and their simulation

class Design:
    def __init__(self, insts, functions, directions):
        self.insts = insts
        self.functions = functions
        self.directions = directions
        self.compiled = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in insts.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def sequential(self, master):
        return master.startswith(SEQUENTIAL) or master not in self.functions

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]

    def cone(self, targets):
        order, seen, leaves = [], set(), {}
        stack = [(self.insts[target][1]["D"], False) for target in reversed(targets)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                fail(f"net {net} in the cone has no driver")
            inst, pin = self.driver[net]
            master, pins = self.insts[inst]
            if self.sequential(master):
                leaves[net] = (inst, pin)
                continue
            stack.append((net, True))
            for input_pin, input_net in pins.items():
                if self.directions[master].get(input_pin) == "input":
                    stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, leaves, patterns):
        mask = (1 << len(patterns)) - 1
        values = {}
        for net, (inst, pin) in leaves.items():
            master = self.insts[inst][0]
            if master.startswith(("TIELO", "TIEHI")):
                values[net] = mask if master.startswith("TIEHI") else 0
                continue
            word = 0
            for index, pattern in enumerate(patterns):
                word |= leaf_value(inst, pattern) << index
            values[net] = mask ^ word if pin == "QN" else word
        for net in order:
            inst, pin = self.driver[net]
            master, pins = self.insts[inst]
            inputs = {name: values[other] for name, other in pins.items() if self.directions[master].get(name) == "input"}
            values[net] = self.function(master, pin)(inputs, mask)
        return values

    def reached_registers(self, net):
        seen, stack, registers = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                master, pins = self.insts[inst]
                if self.sequential(master):
                    registers.add(inst)
                    continue
                for name, other in pins.items():
                    if self.directions[master].get(name) == "output":
                        stack.append(other)
        return registers


def leaf_value(inst, pattern):
    source, destination, operation, enable = pattern
    match = re.search(r"u_(color1|alpha1|control1)\.g_gate\[0\]\.slice_q\[(\d+)\]", inst)
    if not match:
        fail(f"register {inst} in the cone is not a stage 1 operand or control register")
    kind, bit = match.group(1), int(match.group(2))
    if kind == "control1":
        word = enable | (operation << 1)
    elif kind == "alpha1":
        word = destination | (source << 16)
    else:
        word = destination | (source << 16) | (enable << 32) | (operation << 33)
    return (word >> bit) & 1


def is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x3FF) != 0


def order_key(bits):
    return (~bits) & 0x7FFF if bits & 0x8000 else 0x8000 | bits


def expected(pattern, release):
    """Return term 0's operand and term 1's sign at stage 2, by release 1.4's or 1.5's rule."""
    source, destination, operation, enable = pattern
    if not enable:
        return source, source >> 15
    if operation not in (BOP_MIN, BOP_MAX):
        return source ^ (0x8000 if operation == 2 else 0), (destination >> 15) ^ (1 if operation == 1 else 0)
    source_nan, destination_nan = is_nan(source), is_nan(destination)
    pick_source = (operation == BOP_MIN) == (order_key(source) < order_key(destination))
    if release == "1.4" and (source_nan or destination_nan):
        chosen = FP16_NAN
    elif source_nan and destination_nan:
        chosen = FP16_NAN
    elif source_nan:
        chosen = destination
    elif destination_nan:
        chosen = source
    else:
        chosen = source if pick_source else destination
    return chosen, chosen >> 15


def make_patterns(count, seed):
    generator = random.Random(seed)

    def value():
        draw = generator.random()
        if draw < 0.3:
            if generator.random() < 0.5:
                return generator.choice(NAN_VALUES)
            return 0x7C00 | generator.randrange(1, 1024) | (generator.randrange(2) << 15)
        if draw < 0.4:
            return generator.choice(EDGE_VALUES)
        return generator.randrange(65536)

    return [(value(), value(), generator.choice([3, 4, 3, 4, 0, 1, 2, 5, 6, 7]),
             generator.randrange(2) if generator.random() < 0.3 else 1) for _ in range(count)]


def mismatches(design, targets, values, patterns, release):
    count = 0
    for bit, target in enumerate(targets):
        word = values[design.insts[target][1]["D"]]
        for index, pattern in enumerate(patterns):
            operand, sign = expected(pattern, release)
            want = (operand >> bit) & 1 if bit < 16 else sign
            count += ((word >> index) & 1) != want
    return count


# Functions that name a cone's nets: the operands' exponent and fraction tests, their NaN tests, the comparison,
# the release 1.4 select and its NaN test

def signature(patterns, predicate):
    word = 0
    for index, pattern in enumerate(patterns):
        if predicate(pattern):
            word |= 1 << index
    return word


PREDICATES = {
    "s_e": lambda p: (p[0] & 0x7C00) == 0x7C00,
    "s_m": lambda p: (p[0] & 0x3FF) != 0,
    "s": lambda p: is_nan(p[0]),
    "d_e": lambda p: (p[1] & 0x7C00) == 0x7C00,
    "d_m": lambda p: (p[1] & 0x3FF) != 0,
    "d": lambda p: is_nan(p[1]),
    "sel": lambda p: (p[2] == BOP_MIN) == (order_key(p[0]) < order_key(p[1])),
    "either": lambda p: is_nan(p[0]) or is_nan(p[1]),
    "below": lambda p: order_key(p[0]) < order_key(p[1]),
}


# Ways to make each signal, as a function of signals made before: + is the signal, - its complement. The
# select is fixed at the comparison's input of its XOR gate, which keeps driving the select's loads: the input
# A becomes A' = (A & N) | R, where N is "neither operand NaN" and R = (d & ~b) | (s & b), b being the XOR's other
# input in the select's polarity. With one NaN, A' then makes the XOR give the other operand; with two, the NaN
# test forces the result anyway.
RECIPES = {
    "s+": [("and2", "s_e+", "s_m+"), ("nor2", "s_e-", "s_m-"), ("not", "s-")],
    "s-": [("or2", "s_e-", "s_m-"), ("not", "s+")],
    "d+": [("and2", "d_e+", "d_m+"), ("nor2", "d_e-", "d_m-"), ("not", "d-")],
    "d-": [("or2", "d_e-", "d_m-"), ("not", "d+")],
    "b-": [("not", "b+")],
    "b+": [("not", "b-")],
    "E+": [("and2", "s+", "d+"), ("nor2", "s-", "d-"), ("and3", "s_e+", "s_m+", "d+"), ("and3", "s+", "d_e+", "d_m+")],
    "E-": [("or2", "s-", "d-"), ("not", "E+")],
    "N+": [("and2", "s-", "d-"), ("nor2", "s+", "d+")],
    "t+": [("nor2", "d-", "b+"), ("and2", "d+", "b-")],
    "u+": [("and2", "s+", "b+"), ("nor2", "s-", "b-")],
    "R+": [("ao21", "s+", "b+", "t+"), ("ao21", "d+", "b-", "u+"), ("ao22", "s+", "b+", "d+", "b-"), ("or2", "t+", "u+")],
    "A+": [("ao21", "a+", "N+", "R+"), ("ao31", "a+", "s-", "d-", "R+")],
    "N-": [("or2", "s+", "d+"), ("not", "N+")],
    "w+": [("and2", "s+", "d-"), ("nor2", "s-", "d+")],
}

# Spare gates for each function, with the pins in the order of the function's operands; LO and HI are the
# group's tie nets
CHANNEL_RECIPES = RECIPES

REALIZATIONS = {
    "and2": [("AO21x1_ASAP7_75t_R", ("A1", "A2"), {"B": "LO"}),
             ("AO32x1_ASAP7_75t_R", ("A1", "A2"), {"A3": "HI", "B1": "LO", "B2": "LO"})],
    "and3": [("AO32x1_ASAP7_75t_R", ("A1", "A2", "A3"), {"B1": "LO", "B2": "LO"})],
    "or2": [("OR2x2_ASAP7_75t_R", ("A", "B"), {}),
            ("AO21x1_ASAP7_75t_R", ("A1", "B"), {"A2": "HI"}),
            ("AO32x1_ASAP7_75t_R", ("A1", "B1"), {"A2": "HI", "A3": "HI", "B2": "HI"})],
    "nor2": [("NOR2x1_ASAP7_75t_R", ("A", "B"), {})],
    "not": [("NOR2x1_ASAP7_75t_R", ("A",), {"B": "LO"})],
    "ao21": [("AO21x1_ASAP7_75t_R", ("A1", "A2", "B"), {})],
    "ao22": [("AO32x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), {"A3": "HI"})],
    "ao31": [("AO32x1_ASAP7_75t_R", ("A1", "A2", "A3", "B1"), {"B2": "HI"})],
}


def with_recipes(extra):
    """Return the recipes with a channel's own entries added."""
    recipes = dict(RECIPES)
    recipes.update(extra)
    return recipes


def build(name, available, pool, made, active):
    """Yield (gates, pool, made) for each way to make a signal from the available nets and the pool."""
    if name in available or name in made:
        yield [], pool, made
        return
    if name in active:
        return
    for recipe in CHANNEL_RECIPES.get(name, []):
        kind, operands = recipe[0], recipe[1:]
        for gates, rest, known in build_all(list(operands), available, pool, made, active | {name}):
            for master, pins, ties in REALIZATIONS[kind]:
                if rest.get(master, 0) < 1:
                    continue
                left = dict(rest)
                left[master] -= 1
                gate = (name, master, list(zip(pins, operands)), ties, kind)
                yield gates + [gate], left, {**known, name: gate}


def build_all(names, available, pool, made, active):
    if not names:
        yield [], pool, made
        return
    for gates, rest, known in build(names[0], available, pool, made, active):
        for more, left, final in build_all(names[1:], available, rest, known, active):
            yield gates + more, left, final


# Spare groups

def spare_groups(places):
    groups = collections.defaultdict(dict)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(g\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = (name, master, x, y)
    centers = {}
    for group, cells in groups.items():
        xs = [cell[2] for cell in cells.values()]
        ys = [cell[3] for cell in cells.values()]
        centers[group] = ((min(xs) + max(xs)) / 2, sum(ys) / len(ys))
    return groups, centers


def assign_groups(gates, first, second, groups):
    """Return each gate's group and cell: the near group goes first to the gates on the XOR gate's inputs, then
    to the gates that feed them, then to the rest."""
    free = {}
    for group in (first, second):
        for short_name, (cell, master, x, y) in sorted(groups[group].items()):
            if master in SPARE_MIX:
                free.setdefault(master, []).append((group, cell))
    feeding = {operand for name, master, pins, tie_pins, kind in gates
               if name in ("A+", "Bp+") or name.startswith("G") for _, operand in pins}
    rank = lambda gate: (0 if gate[0] in ("A+", "Bp+") or gate[0].startswith("G") else 1 if gate[0] in feeding else 2)
    where = {}
    for name, master, pins, tie_pins, kind in sorted(gates, key=rank):
        where[name] = free[master].pop(0)
    return where


# Delay in ps of each spare gate with a few um of wire at SS, from the ECO runs' paths
GATE_DELAY = {"AO21x1_ASAP7_75t_R": 45.0, "AO32x1_ASAP7_75t_R": 60.0, "NOR2x1_ASAP7_75t_R": 40.0,
              "OR2x2_ASAP7_75t_R": 45.0}


def wire_cost(master):
    """Delay in ps of a um of added wire behind a driver of this master."""
    strength = re.search(r"x(\d+)(?:p\d+)?_ASAP7", master)
    if not strength or strength.group(1) == "1":
        return 1.5
    return 0.8 if strength.group(1) == "2" else 0.5


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--patterns", type=int, default=20000)
    parser.add_argument("--nets-out", help="write the nets that the gates may read, for their arrival times, and stop")
    parser.add_argument("--arrivals", help="latest arrival in ps of each net that the gates may read, at SS")
    args = parser.parse_args()

    print(f"eco map: reading {args.netlist}")
    insts = read_netlist(args.netlist)
    functions, directions = read_liberty(args.liberty)
    design = Design(insts, functions, directions)
    places = read_places(args.def_file)
    dbu = 1000.0
    groups, centers = spare_groups(places)
    print(f"eco map: {len(insts)} instances, {len(groups)} spare groups")

    patterns = make_patterns(args.patterns, 15)
    map_lines = [f"# Generated by scripts/eco_minmax_map.py from the routed release 1.4 netlist; regenerate, do not edit"]
    report = []
    used_groups = set()
    changes = {}
    plans = {}

    for lane, channel in itertools.product(range(LANES), range(CHANNELS)):
        prefix = f"g_lane[{lane}].u_lane.gen_channel[{channel}].u_channel"
        tag = f"eco_minmax_l{lane}c{channel}"
        targets = [f"{prefix}.u_stage2.g_gate[0].slice_q[{bit}]$_DFF_P_" for bit in range(40, 56)]
        targets.append(f"{prefix}.u_stage2.g_gate[1].slice_q[55]$_DFF_P_")
        for target in targets:
            if target not in insts:
                fail(f"no register {target}")

        # Simulate the cone and check it against release 1.4
        order, leaves = design.cone(targets)
        values = design.simulate(order, leaves, patterns)
        wrong = mismatches(design, targets, values, patterns, "1.4")
        if wrong:
            fail(f"{prefix}: the cone differs from release 1.4's select in {wrong} bits")
        mask = (1 << len(patterns)) - 1

        # Name the nets by their function
        signatures = {key: signature(patterns, predicate) for key, predicate in PREDICATES.items()}
        found = collections.defaultdict(list)
        for net in order:
            for key, word in signatures.items():
                if values[net] == word:
                    found[key + "+"].append(net)
                elif values[net] == mask ^ word:
                    found[key + "-"].append(net)

        # Find the root of the select and of the NaN test: the one net of each whose driver is not an inverter
        # or buffer of another
        roots = {}
        for key in ("sel", "either"):
            nets = found[key + "+"] + found[key + "-"]
            root = []
            for net in nets:
                inst, pin = design.driver[net]
                master, pins = insts[inst]
                inputs = [other for name, other in pins.items() if directions[master].get(name) == "input"]
                if not (len(inputs) == 1 and inputs[0] in nets):
                    root.append(net)
            if len(root) != 1:
                fail(f"{prefix}: {len(root)} roots of {key} ({root})")
            net = root[0]
            outside = design.reached_registers(net) - set(targets)
            if outside:
                fail(f"{prefix}: {key} net {net} also reaches {sorted(outside)[:2]}")
            roots[key] = (net, "+" if net in found[key + "+"] else "-")

        # Take the select's XOR gate apart: the comparison's input A and the other input B
        sel_root, sel_polarity = roots["sel"]
        xor_inst, xor_pin = design.driver[sel_root]
        xor_master, xor_pins = insts[xor_inst]
        if not xor_master.startswith(("XOR2", "XNOR2")):
            fail(f"{prefix}: the select's root {sel_root} comes from {xor_master}, not an XOR gate")
        inputs = {pin: net for pin, net in xor_pins.items() if directions[xor_master].get(pin) == "input"}
        below = [pin for pin, net in inputs.items() if net in found["below+"] + found["below-"]]
        if len(below) != 1:
            fail(f"{prefix}: {len(below)} inputs of {xor_inst} carry the comparison")
        compare_pin = below[0]
        other_pin = [pin for pin in inputs if pin != compare_pin][0]
        flip = (1 if xor_master.startswith("XNOR2") else 0) ^ (1 if sel_polarity == "-" else 0)
        other_word = values[inputs[other_pin]]

        # Collect the nets that the new gates may read
        # Keep the old NaN test's driver on a net of its own: it gives "neither operand NaN" (or its complement)
        # early and from a strong gate, and the new gates can read it
        available = {"a+": inputs[compare_pin]}
        kept_either = f"{tag}_none" if roots["either"][1] == "-" else f"{tag}_any"
        available["N+" if roots["either"][1] == "-" else "N-"] = kept_either
        for key in ("s_e", "s_m", "s", "d_e", "d_m", "d"):
            for polarity in "+-":
                if found[key + polarity]:
                    available[key + polarity] = found[key + polarity][0]
        for net in order:
            if values[net] == other_word:
                available.setdefault("b-" if flip else "b+", net)
            elif values[net] == mask ^ other_word:
                available.setdefault("b+" if flip else "b-", net)
        wanted = ["A+", "E" + roots["either"][1]]

        # Note where the gate on the comparison's path and the NaN test's gates should go
        near = places[xor_inst][1:]
        either_root = roots["either"][0]
        points = [places[design.driver[either_root][0]][1:]] + [places[inst][1:] for inst, _ in design.loads[either_root]]
        center = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        compare_inst = design.driver[inputs[compare_pin]][0]
        compare_master, compare_pins = insts[compare_inst]
        compare_inputs = {pin: net for pin, net in compare_pins.items() if directions[compare_master].get(pin) == "input"}
        plans[(lane, channel)] = dict(prefix=prefix, tag=tag, targets=targets, order=order, leaves=leaves, roots=roots,
                                      compare_gate=(compare_inst, compare_master, compare_inputs),
                                      extra_nets=list(compare_inputs.values()) + list(inputs.values()) + [roots["either"][0]],
                                      kept_either=kept_either,
                                      xor=(xor_inst, xor_master, compare_pin, inputs), available=available,
                                      wanted=wanted, near=near, center=center,
                                      compare=places[design.driver[inputs[compare_pin]][0]][1:])

    # Write the nets that the gates may read, or read their arrival times
    if args.nets_out:
        nets = sorted({net for plan in plans.values() for net in list(plan["available"].values()) + plan["extra_nets"]
                       if not net.startswith("eco_minmax")})
        with open(args.nets_out, "w") as handle:
            handle.write("\n".join(nets) + "\n")
        print(f"eco map: {len(nets)} nets written to {args.nets_out}")
        return
    if not args.arrivals or not args.out or not args.report:
        fail("give --arrivals, --out and --report, or --nets-out")
    arrivals = {}
    for line in open(args.arrivals):
        name, value = line.split()
        arrivals[name] = float(value)

    # Take the free group with the shortest way from each comparison to its XOR gate, shortest first, then the
    # free group nearest to it
    def way(group, key, plan, role):
        if role == "first":
            return distance(centers[group], plan["near"]) + distance(centers[group], plan["compare"])
        return distance(centers[group], centers[chosen[key]["first"]])

    chosen = {}
    for role in ("first", "second"):
        pairs = sorted((way(group, key, plan, role), key, group) for key, plan in plans.items() for group in centers)
        for length, key, group in pairs:
            if group in used_groups or role in chosen.get(key, {}):
                continue
            chosen.setdefault(key, {})[role] = group
            used_groups.add(group)

    for (lane, channel), plan in plans.items():
        prefix, tag, targets, roots, available, wanted = (plan[name] for name in ("prefix", "tag", "targets", "roots", "available", "wanted"))
        order, leaves, near, center = plan["order"], plan["leaves"], plan["near"], plan["center"]
        xor_inst, xor_master, compare_pin, inputs = plan["xor"]
        sel_root, sel_polarity = roots["sel"]
        either_root = roots["either"][0]
        first, second = chosen[(lane, channel)]["first"], chosen[(lane, channel)]["second"]
        # Two ways to fix the select. The first puts A' = (A & N) | R on the comparison's input of the XOR gate.
        # The second holds the comparison at a constant K when an operand is NaN, by gating early inputs of its last
        # gate with N (or with "any NaN" for an input held at 1), and steers the XOR's other input instead:
        # B' = (B & N) | d when the XOR then gives d's select, else (B & N) | (s & ~d).
        compare_inst, compare_master, compare_inputs = plan["compare_gate"]
        other_pin = [pin for pin in inputs if pin != compare_pin][0]

        # Read the old NaN test's driver only where it settles well ahead of the comparison. In the alpha channels
        # it settles with the comparison, and its longer wire made it later still.
        compare_arrival = arrivals[inputs[compare_pin]]
        if arrivals[either_root] > compare_arrival - 100.0:
            available = {name: net for name, net in available.items() if net != plan["kept_either"]}
        options = [("input", {}, dict(available), ["A+", "E" + roots["either"][1]], {})]
        function = design.function(compare_master, "Y")
        nets = sorted(set(compare_inputs.values()))
        for size in (1, 2):
            for chosen_nets in itertools.combinations(nets, size):
                for levels in itertools.product((0, 1), repeat=size):
                    held = dict(zip(chosen_nets, levels))
                    results = set()
                    free_nets = [net for net in nets if net not in held]
                    for values in itertools.product((0, 1), repeat=len(free_nets)):
                        assignment = dict(zip(free_nets, values))
                        assignment.update(held)
                        results.add(function({pin: assignment[net] for pin, net in compare_inputs.items()}, 1))
                    if len(results) != 1:
                        continue
                    constant = results.pop()
                    flip = (1 if sel_polarity == "-" else 0) ^ constant ^ (1 if xor_master.startswith("XNOR2") else 0)
                    recipes = {"Bp+": [("ao21", "bx+", "N+", "w+" if flip else "d+")]}
                    extra = dict(available)
                    extra["bx+"] = inputs[other_pin]
                    names = {}
                    for index, (net, level) in enumerate(held.items()):
                        extra[f"x{index}+"] = net
                        recipes[f"G{index}+"] = [("or2", f"x{index}+", "N-")] if level else [("and2", f"x{index}+", "N+")]
                        names[f"G{index}+"] = net
                    options.append(("steer", recipes, extra, ["Bp+", "E" + roots["either"][1]] + list(names), names))

        # Score each way by the time that the XOR gate's inputs settle, from the nets' arrival at SS in the
        # routed 1.4 layout, each spare gate's delay with 8 ps for each further gate that it drives, and 1.5, 0.8
        # or 0.5 ps a um of added wire by the strength of its driver (x1, x2, stronger), as the ECO runs' paths
        # showed, then by the number of gates. The gates next to the XOR gate or the
        # comparison's last gate sit in the near group, the rest in the second.
        global CHANNEL_RECIPES
        pool = {master: 2 * count for master, (short, count) in SPARE_MIX.items()}
        xor_place = places[xor_inst][1:]
        best = None
        best_key = None
        for way, recipes, extra, wanted_names, gated in options:
            CHANNEL_RECIPES = with_recipes(recipes)
            for gates, rest, made in build_all(wanted_names, extra, pool, {}, frozenset()):
                arrival = {}
                for name, net in extra.items():
                    source = either_root if net == plan["kept_either"] else net
                    if source in arrivals:
                        driver_master = insts[design.driver[source][0]][0]
                        arrival[name] = (arrivals[source], places[design.driver[source][0]][1:], wire_cost(driver_master))
                where = assign_groups(gates, first, second, groups)
                readers = collections.Counter(operand for _, _, pins, _, _ in gates for _, operand in pins)
                for name, master, pins, tie_pins, kind in gates:
                    here = centers[where[name][0]]
                    latest = max(arrival[operand][0] + arrival[operand][2] * distance(arrival[operand][1], here) / dbu
                                 for _, operand in pins if operand in arrival)
                    load = 8.0 * max(0, readers[name] - 1)
                    arrival[name] = (latest + GATE_DELAY[master] + load, here, wire_cost(master))
                if way == "input":
                    settle = arrival["A+"][0] + arrival["A+"][2] * distance(arrival["A+"][1], xor_place) / dbu
                else:
                    gate_place = places[compare_inst][1:]
                    late = max((arrivals[net] for pin, net in compare_inputs.items() if net not in gated.values()),
                               default=0.0)
                    gated_at = max(arrival[name][0] + arrival[name][2] * distance(arrival[name][1], gate_place) / dbu
                                   for name in gated)
                    steer = arrival["Bp+"][0] + arrival["Bp+"][2] * distance(arrival["Bp+"][1], xor_place) / dbu
                    settle = max(compare_arrival + max(0.0, gated_at - late), steer)
                key = (round(settle, 1), len(gates))
                if best is None or key < best_key:
                    best, best_key, best_way, best_gated, best_extra = gates, key, way, gated, extra
        CHANNEL_RECIPES = RECIPES
        if best is None:
            fail(f"{prefix}: no mapping onto two spare groups")
        available = best_extra
        plan["way"] = best_way
        plan["settle"] = best_key[0]

        # Give the gates on the XOR gate's inputs the near group first, then the gates that feed them
        where = assign_groups(best, first, second, groups)
        output_net = {}
        gate_lines = []
        for name, master, pins, tie_pins, kind in best:
            if name == "A+":
                output_net[name] = f"{tag}_compare"
            elif name == "Bp+":
                output_net[name] = f"{tag}_steer"
            elif name.startswith("G"):
                output_net[name] = f"{tag}_gated{name[1:-1]}"
            elif name.startswith("E"):
                output_net[name] = either_root
            else:
                output_net[name] = f"{tag}_{name[:-1]}" + ("_n" if name.endswith("-") else "")
        signal_net = dict(available)
        signal_net.update(output_net)
        for name, master, pins, tie_pins, kind in sorted(best, key=lambda gate: where[gate[0]][1]):
            group, cell = where[name]
            ties = {"LO": f"spare_{group}_lo", "HI": f"spare_{group}_hi"}
            connections = [f"{pin}={signal_net[operand]}" for pin, operand in pins]
            connections += [f"{pin}={ties[level]}" for pin, level in sorted(tie_pins.items())]
            connections.append(f"Y={output_net[name]}")
            gate_lines.append((cell, master, connections, name, kind))

        either_driver = design.driver[either_root]
        map_lines.append(f"channel {lane} {channel} {first} {near[0] / dbu:.2f} {near[1] / dbu:.2f} "
                         f"{second} {center[0] / dbu:.2f} {center[1] / dbu:.2f}")
        repins = []
        if best_way == "input":
            repins.append((xor_inst, compare_pin, inputs[compare_pin], f"{tag}_compare"))
        else:
            repins.append((xor_inst, other_pin, inputs[other_pin], f"{tag}_steer"))
            for name, net in sorted(best_gated.items()):
                for pin, other in sorted(compare_inputs.items()):
                    if other == net:
                        repins.append((compare_inst, pin, net, output_net[name]))
        for repin in repins:
            map_lines.append(f"repin {' '.join(repin)}")
        kept = plan["kept_either"] if any(signal_net[operand] == plan["kept_either"] for _, _, pins, _, _ in best
                                          for _, operand in pins) else "-"
        map_lines.append(f"redrive {either_root} {either_driver[0]} {either_driver[1]} {kept}")
        for cell, master, connections, name, kind in gate_lines:
            map_lines.append(f"gate {cell} {master} {' '.join(connections)}")
        changes[(lane, channel)] = (targets, repins, (either_driver, kept), gate_lines)

        report.append(f"{prefix}: cone of {len(order)} nets from {len(leaves)} stage 1 registers; select root "
                      f"{sel_root} ({sel_polarity}, {xor_master} {xor_inst}, comparison on {compare_pin}, fixed at "
                      f"{'the comparison input' if best_way == 'input' else 'the other input, comparison held by ' + compare_inst}, "
                      f"inputs settled by {best_key[0]:.1f} ps against {compare_arrival:.1f}), NaN root "
                      f"{either_root} ({roots['either'][1]}, {insts[either_driver[0]][0]} {either_driver[0]}); groups "
                      f"{first} ({distance(centers[first], near) / dbu:.2f} um from the XOR gate) and {second} "
                      f"({distance(centers[second], center) / dbu:.2f} um from the NaN test's cells)")
        for cell, master, connections, name, kind in gate_lines:
            report.append(f"  {cell:22s} {kind:5s} {name:4s} {' '.join(connections)}")

    # Apply the map to a copy of the netlist and check both releases' functions
    patched = {name: (master, dict(pins)) for name, (master, pins) in insts.items()}
    for (lane, channel), (targets, repins, either_driver, gate_lines) in changes.items():
        for inst, pin, old_net, new_net in repins:
            patched[inst][1][pin] = new_net
        (inst, pin), kept = either_driver
        if kept == "-":
            del patched[inst][1][pin]
        else:
            patched[inst][1][pin] = kept
        for cell, master, connections, name, kind in gate_lines:
            pins = dict(connection.split("=", 1) for connection in connections)
            patched[cell] = (master, pins)
    patched_design = Design(patched, functions, directions)
    checks = make_patterns(args.patterns, 151)
    for (lane, channel), (targets, repins, either_driver, gate_lines) in changes.items():
        order, leaves = patched_design.cone(targets)
        values = patched_design.simulate(order, leaves, checks)
        new = mismatches(patched_design, targets, values, checks, "1.5")
        old = mismatches(patched_design, targets, values, checks, "1.4")
        line = f"lane {lane} channel {channel}: {new} bits differ from release 1.5's select, {old} from release 1.4's, over {len(checks)} patterns"
        print(f"eco map: {line}")
        report.append(line)
        if new or not old:
            fail(f"the patched cone of lane {lane} channel {channel} is wrong")

    with open(args.out, "w") as handle:
        handle.write("\n".join(map_lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    gates = sum(len(change[3]) for change in changes.values())
    print(f"eco map: {gates} spare gates in {len(used_groups)} groups written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Nets rewired between two DEF releases"""

import argparse
import collections
import os
import re
import sys
import time


def fail(message):
    print(f"changed nets: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sections(path):
    # Keep only the statements of SPECIALNETS and NETS
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sections = {"SPECIALNETS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) >= 2:
                    current = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if statement:
                    fail(f"{path}: unterminated statement in {current}")
                current = None
                continue
            statement.extend(words)
            if line.rstrip().endswith(";"):
                sections[current].append(statement)
                statement = []
    if current is not None:
        fail(f"{path}: {current} has no END")
    if not sections["NETS"]:
        fail(f"{path} has no NETS")
    return sections


def parse_point(tokens, position, last):
    # Read ( x y [ext] ) and fill each * from the previous point
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) < 2:
        raise ValueError(f"bad point {' '.join(tokens[position:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), tuple(values[2:]), end + 1


def parse_path(tokens, special):
    # Split one ROUTED or NEW path into wires, vias and rectangles
    layer = tokens[0]
    position = 1
    header = []
    while position < len(tokens) and tokens[position] != "(":
        header.append(tokens[position])
        position += 1
    header = tuple(header)
    items = []
    length = 0
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            point, extension, position = parse_point(tokens, position, last or (0, 0))
            if last is not None:
                ends = tuple(sorted([(last, ()), (point, extension)]))
                items.append(("wire", layer, header, ends))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            elif position >= len(tokens) or tokens[position] != "(":
                items.append(("point", layer, header, point, extension))
            last = point
        elif token == "RECT":
            end = tokens.index(")", position)
            items.append(("rect", layer, last, tuple(tokens[position + 2:end])))
            position = end + 1
        elif token == "VIRTUAL":
            point, _, position = parse_point(tokens, position + 1, last or (0, 0))
            items.append(("virtual", layer, last, point))
            last = point
        elif token == "MASK":
            header = header + ("MASK", tokens[position + 1])
            position += 2
        elif token in ("DO", "BY", "STEP") and special:
            items.append(("repeat", token, tokens[position + 1]))
            position += 2
        else:
            items.append(("via", token, last))
            position += 1
    return items, length


def parse_net(statement, special):
    if statement[0] != "-":
        raise ValueError(f"statement starts with {statement[0]}")
    tokens = statement[:-1] if statement[-1] == ";" else statement
    if tokens[-1].endswith(";"):
        tokens = tokens[:-1] + [tokens[-1][:-1]]
    name = unescape(tokens[1])
    pins = set()
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        pins.add(tuple(tokens[position + 1:end]))
        position = end + 1
    use = "SIGNAL"
    routing = collections.Counter()
    length = 0
    path = None
    paths = []
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path = [keyword]
                paths.append(path)
                position += 2
                continue
            if keyword == "SHIELD":
                path = ["SHIELD", tokens[position + 2]]
                paths.append(path)
                position += 3
                continue
            if keyword == "USE":
                use = tokens[position + 2]
            if not (special and keyword == "SHAPE"):
                path = None
            if path is None:
                position += 2
                continue
            path.extend(["+", keyword])
            position += 2
            continue
        if token == "NEW" and path is not None:
            path = [path[0]]
            paths.append(path)
            position += 1
            continue
        if path is not None:
            path.append(token)
        position += 1
    for path in paths:
        kind = path[0]
        body = path[1:]
        if kind == "SHIELD":
            kind, body = f"SHIELD {body[0]}", body[1:]
        if not body:
            continue
        shape = ()
        while "+" in body:
            plus = body.index("+")
            shape = tuple(body[plus:plus + 3])
            body = body[:plus] + body[plus + 3:]
        items, wire = parse_path(body, special)
        for item in items:
            routing[(kind, shape) + item] += 1
        length += wire
    return name, {"pins": pins, "use": use, "routing": routing, "length": length,
                  "special": special}


def read_nets(path, label):
    start = time.time()
    sections = read_sections(path)
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in sections[section]:
            try:
                name, net = parse_net(statement, section == "SPECIALNETS")
            except (ValueError, IndexError) as error:
                fail(f"{path}: cannot parse {' '.join(statement[:4])} ({error})")
            nets[name] = net
    print(f"read {label} {path}: {len(sections['NETS'])} nets, "
          f"{len(sections['SPECIALNETS'])} special nets, {time.time() - start:.1f} s")
    return nets


def read_touched(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    touched = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                touched.add(words[0])
    if not touched:
        fail(f"{path} lists no nets")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--clock-ports", default="",
                        help="comma-separated clock ports, besides USE CLOCK and clknet_ nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    # Read the nets of both releases
    touched = read_touched(args.touched)
    print(f"touched list: {len(touched)} nets")
    old = read_nets(args.old, "old")
    new = read_nets(args.new, "new")
    clock_ports = {name for name in args.clock_ports.split(",") if name}

    def is_clock(name):
        uses = {net["use"] for net in (old.get(name), new.get(name)) if net}
        return "CLOCK" in uses or name.startswith("clknet_") or name in clock_ports

    # Sort every differing net into its class
    classes = {"a": [], "b": [], "c": [], "d": []}
    untouched_same = []
    for name in sorted(set(old) | set(new)):
        before, after = old.get(name), new.get(name)
        if before and after:
            if before["pins"] == after["pins"] and before["routing"] == after["routing"]:
                if name in touched:
                    untouched_same.append(name)
                continue
            if name in touched:
                classes["a"].append(name)
            elif is_clock(name):
                classes["c"].append(name)
            else:
                classes["b"].append(name)
        elif name in touched:
            classes["a"].append(name)
        else:
            classes["d"].append(name + (" (gone)" if before else " (new)"))
    missing = sorted(name for name in touched if name not in new)
    print(f"compared {len(set(old) | set(new))} nets, {time.time() - start:.1f} s")

    # Sum the regular wiring
    old_length = sum(net["length"] for net in old.values() if not net["special"]) / 1000
    new_length = sum(net["length"] for net in new.values() if not net["special"]) / 1000
    database_units = 1000
    with open(args.new) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                database_units = int(line.split()[3])
                break
    old_length *= 1000 / database_units
    new_length *= 1000 / database_units

    titles = {
        "a": "ECO nets (touched list)",
        "b": "other signal nets rewired",
        "c": "clock nets rewired",
        "d": "nets gone or new, not in the touched list",
    }
    with open(args.out, "w") as report:
        report.write(f"old {args.old}\nnew {args.new}\ntouched {args.touched}\n\n")
        report.write(f"{'class':<6} {'description':<44} {'nets':>6}\n")
        for key, title in titles.items():
            report.write(f"{key:<6} {title:<44} {len(classes[key]):>6}\n")
        report.write(f"{'-':<6} {'touched nets with the same wiring':<44} {len(untouched_same):>6}\n")
        report.write(f"{'-':<6} {'touched nets absent from the new DEF':<44} {len(missing):>6}\n")
        report.write(f"\nrouted wire length: {old_length:.3f} um -> {new_length:.3f} um "
                     f"({new_length - old_length:+.3f} um)\n")
        for key in ("b", "c", "d"):
            if classes[key]:
                report.write(f"\n{titles[key]} (first 50):\n")
                for name in classes[key][:50]:
                    report.write(f"  {name}\n")
        if missing:
            report.write("\ntouched nets absent from the new DEF:\n")
            for name in missing[:50]:
                report.write(f"  {name}\n")

    for key, title in titles.items():
        print(f"  {key} {title}: {len(classes[key])}")
        for name in classes[key][:5] if key != "a" else []:
            print(f"      {name}")
    print(f"  touched nets with the same wiring: {len(untouched_same)}, "
          f"absent from the new DEF: {len(missing)}")
    print(f"routed wire length {old_length:.3f} um -> {new_length:.3f} um "
          f"({new_length - old_length:+.3f} um)")
    print(f"report {args.out}, {time.time() - start:.1f} s")
    bad = {key: len(classes[key]) for key in ("b", "c", "d") if classes[key]}
    if bad:
        fail(" ".join(f"{key}={count}" for key, count in bad.items()))
    print("changed nets: PASS")


if __name__ == "__main__":
    main()

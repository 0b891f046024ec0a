#!/usr/bin/env python3
"""Pins of two LEF abstracts and timing arcs of two pairs of Liberty views, release against release"""

import argparse
import pathlib
import re
import sys

PIN_LEF = re.compile(r"^\s*PIN (\S+)\s*$")
PIN_LIB = re.compile(r'^\s*pin\("([^"]+)"\) \{')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(text):
    print(f"compare_views: FAIL {text}")
    sys.exit(1)


def lef_pins(path):
    """Return each pin's lines (direction, use, layers and shapes) from a LEF abstract"""
    pins = {}
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = PIN_LEF.match(line)
        if match:
            name = match.group(1)
            pins[name] = []
        elif name and line.strip() == f"END {name}":
            name = None
        elif name:
            pins[name].append(line.strip())
    if not pins:
        fail(f"{path} has no PIN")
    return pins


def lib_arcs(path):
    """Return the tables of a Liberty view keyed by pin, related pin, timing type and table, as lists of numbers"""
    arcs = {}
    pin = related = kind = table = None
    values = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = PIN_LIB.match(line)
        if match:
            pin, related, kind = match.group(1), "", ""
            continue
        stripped = line.strip()
        if stripped.startswith("related_pin :"):
            related = stripped.split(":", 1)[1].strip(' ";')
        elif stripped.startswith("timing_type :"):
            kind = stripped.split(":", 1)[1].strip(' ";')
        elif stripped.startswith("timing()"):
            related, kind = "", ""
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            values = []
            continue
        if values is not None:
            if stripped.startswith("values("):
                values.extend(float(number) for number in NUMBER.findall(stripped[len("values("):]))
            elif stripped.startswith('"'):
                values.extend(float(number) for number in NUMBER.findall(stripped))
            elif stripped == "}":
                key = (pin, related, kind, table)
                if pin is None or not values:
                    fail(f"{path}: a table outside a pin or without values near {key}")
                arcs[key] = values
                values = None
    if not arcs:
        fail(f"{path} has no timing table")
    return arcs


def compare_arcs(corner, old_path, new_path, threshold, listed, added_pins):
    old, new = lib_arcs(old_path), lib_arcs(new_path)
    added = sorted(key for key in set(new) - set(old) if key[0] in added_pins)
    if added:
        for pin in sorted({key[0] for key in added}):
            related = sorted({f"{key[1]} {key[2]}" for key in added if key[0] == pin})
            print(f"compare_views: {corner}: {pin} has new arcs, as expected: {', '.join(related)}")
        for key in added:
            del new[key]
    missing = sorted(pin for pin in added_pins if not any(key[0] == pin for key in added))
    if missing:
        fail(f"{corner}: no new arc on {missing}, which --added-pin names")
    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))[:5]
        only_new = sorted(set(new) - set(old))[:5]
        fail(f"{corner}: the views hold different arcs, only in the old {only_old}, only in the new {only_new}")
    moves = []
    regridded = 0
    for key in old:
        if len(old[key]) == len(new[key]):
            worst = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        else:
            # A table on another grid is compared at its smallest and largest entries
            regridded += 1
            worst = max((min(new[key]) - min(old[key]), max(new[key]) - max(old[key])), key=abs)
        moves.append((worst, key, new[key][0] - old[key][0]))
    moves.sort(key=lambda entry: -abs(entry[0]))
    moved = [entry for entry in moves if abs(entry[0]) > threshold]
    print(f"compare_views: {corner}: {len(moves)} tables ({regridded} on another grid, compared at their ends), "
          f"{len(moved)} moved more than {threshold} ps, largest {moves[0][0]:+.2f} ps")
    # Group the moved tables by bus, with the range of the largest change and of the change at the first entry,
    # the fastest input slew and the smallest load or slew of the other index
    groups = {}
    for worst, (pin, related, kind, table), first in moved:
        bus = re.sub(r"\[\d+\]", "[*]", pin)
        entry = groups.setdefault((bus, related, kind, table), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = min(entry[1], worst)
        entry[2] = max(entry[2], worst)
        entry[3] = min(entry[3], first)
        entry[4] = max(entry[4], first)
    rows = sorted(groups.items(), key=lambda item: -max(abs(item[1][1]), abs(item[1][2])))
    for (bus, related, kind, table), (count, low, high, first_low, first_high) in rows[:listed]:
        print(f"compare_views:   {bus:22s} {related:10s} {kind:22s} {table:16s} {count:5d} tables "
              f"{low:+8.2f} to {high:+8.2f} ps, first entry {first_low:+8.2f} to {first_high:+8.2f} ps")
    if len(rows) > listed:
        print(f"compare_views:   and {len(rows) - listed} more groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="folder with rop.lef, rop_ss.lib and rop_ff.lib")
    parser.add_argument("--new", required=True, help="folder with the same files of the later release")
    parser.add_argument("--threshold", type=float, default=1.0, help="list tables that moved more, in ps")
    parser.add_argument("--listed", type=int, default=20, help="most groups of moved tables to print")
    parser.add_argument("--added-pin", action="append", default=[],
                        help="a pin whose arcs only the later release has, such as an enable it now times")
    parser.add_argument("--new-outline", action="store_true",
                        help="the later release has another outline: compare pin names, directions and uses only")
    args = parser.parse_args()
    old, new = pathlib.Path(args.old), pathlib.Path(args.new)
    for folder in (old, new):
        for name in ("rop.lef", "rop_ss.lib", "rop_ff.lib"):
            if not (folder / name).is_file():
                fail(f"no {folder / name}")

    # Compare the abstracts' pins
    old_pins, new_pins = lef_pins(old / "rop.lef"), lef_pins(new / "rop.lef")
    if set(old_pins) != set(new_pins):
        fail(f"the abstracts have different pins: {sorted(set(old_pins) ^ set(new_pins))[:10]}")
    if args.new_outline:
        kinds = ("DIRECTION", "USE")
        changed = [name for name in old_pins
                   if [line for line in old_pins[name] if line.startswith(kinds)]
                   != [line for line in new_pins[name] if line.startswith(kinds)]]
        if changed:
            fail(f"{len(changed)} pins changed their direction or use, first {changed[:5]}")
        print(f"compare_views: {len(old_pins)} pins, each with the same direction and use, on a new outline")
    else:
        changed = [name for name in old_pins if old_pins[name] != new_pins[name]]
        if changed:
            fail(f"{len(changed)} pins changed their shapes or layers, first {changed[:5]}")
        print(f"compare_views: {len(old_pins)} pins, each with the same direction, layers and shapes")

    # Compare the timing models
    for corner in ("ss", "ff"):
        compare_arcs(corner.upper(), old / f"rop_{corner}.lib", new / f"rop_{corner}.lib", args.threshold,
                     args.listed, set(args.added_pin))
    print("compare_views: PASS the pins are equal; the tables above moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())

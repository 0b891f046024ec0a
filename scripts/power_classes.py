#!/usr/bin/env python3
"""Standard-cell power by class and Vt from the power runs' instance tables"""

import argparse
import math
import pathlib
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL)$")
VTS = ("R", "L", "SL")
SRAMS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x64")

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
FLOPS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
BUFFERS = ("BUF", "HB", "INV")

CLASSES = ("hold buffers", "clock tree", "clock gates", "SRAM clock buffers", "flops", "other logic", "fill, tap and decap")
CLOCK_NETWORK = ("clock tree", "clock gates", "SRAM clock buffers")

# A row's total is summed in single precision, so it is off its parts by up to 1.2e-7 of itself
SUM_TOLERANCE = 1e-6


class TableError(Exception):
    pass


def log(text):
    print(f"power_classes: {text}", flush=True)


def cell_class(instance, cell):
    """Return (class, Vt) of a standard cell; an SRAM or any other cell is for the caller"""
    match = CELL.match(cell)
    if not match:
        raise TableError(f"{instance} is a {cell}, which is neither an ASAP7 cell nor an SRAM")
    family, vt = match.groups()

    # Repair and the clock tree put in buffers alone, so another cell under their names is a naming clash
    named = None
    if instance.startswith("hold"):
        named = "hold buffers"
    elif instance.startswith("clkbuf_sram_"):
        named = "SRAM clock buffers"
    elif instance.startswith(("clkbuf_", "clkinv_")):
        named = "clock tree"
    if named:
        if not family.startswith(BUFFERS):
            raise TableError(f"{instance} is named as one of the {named} but is a {cell}")
        return named, vt

    if family.startswith("ICG"):
        return "clock gates", vt
    if family.startswith(PHYSICAL):
        return "fill, tap and decap", vt
    if family.startswith(FLOPS):
        return "flops", vt
    return "other logic", vt


def power_value(text, what, line_number):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"line {line_number}: {what} {text!r} is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"line {line_number}: {what} {text!r} is not finite")

    # Liberty's internal energy can be negative on some arcs, so only the other parts must be positive.
    if value < 0 and what in ("switching_w", "leakage_w"):
        raise TableError(f"line {line_number}: {what} {text!r} is negative")
    return value


def read_table(path):
    """Return the rows of an instances.tsv as (instance, cell, internal, switching, leakage) in W"""
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"header {header}, not {HEADER}")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise TableError(f"line {line_number}: cannot parse {line.strip()[:80]!r}")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (power_value(text, name, line_number)
                                                   for text, name in zip(fields[2:], HEADER[2:]))
            if abs(internal + switching + leakage - total) > SUM_TOLERANCE * max(total, 1e-12) + 1e-18:
                raise TableError(f"line {line_number}: the parts of {instance} do not add up to its total")
            if instance in seen:
                raise TableError(f"line {line_number}: {instance} comes twice")
            seen.add(instance)
            rows.append((instance, cell, internal, switching, leakage))
    if not rows:
        raise TableError("no instance rows")
    return rows


def add(sums, key, internal, switching, leakage):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += leakage
    entry[2] += internal
    entry[3] += switching


def power_header(label):
    return f"  {label:24s} {'cells':>7s} {'leakage':>11s} {'internal':>11s} {'switching':>11s} {'total':>11s}"


def power_row(label, entry):
    count, leakage, internal, switching = entry if entry else (0, 0.0, 0.0, 0.0)
    return (f"  {label:24s} {count:7d} {1e6 * leakage:11.3f} {1e6 * internal:11.3f} {1e6 * switching:11.3f} "
            f"{1e6 * (leakage + internal + switching):11.3f}")


def tally(rows):
    """Return the sums of a run by class, Vt, class and Vt, hold buffer cell and SRAM"""
    by_class, by_vt, by_both, holds, srams = {}, {}, {}, {}, {}
    for instance, cell, internal, switching, leakage in rows:
        if cell in SRAMS:
            add(srams, cell, internal, switching, leakage)
            continue
        group, vt = cell_class(instance, cell)
        add(by_class, group, internal, switching, leakage)
        add(by_vt, vt, internal, switching, leakage)
        add(by_both, (group, vt), internal, switching, leakage)
        if group == "hold buffers":
            add(holds, cell, internal, switching, leakage)
    return by_class, by_vt, by_both, holds, srams


def report(name, path, count, sums):
    """Print the power of one run by class, by Vt and by class and Vt"""
    by_class, by_vt, by_both, holds, srams = sums
    cells = [sum(entry[index] for entry in by_class.values()) for index in range(4)]
    clock = [sum(by_class[group][index] for group in CLOCK_NETWORK if group in by_class) for index in range(4)]
    log(f"{name}: {count} instances from {path}")

    print(f"{name} power by class (uW):")
    print(power_header("class"))
    for group in CLASSES:
        if group == "clock tree":
            print(power_row("clock network", clock))
        label = f"  {group}" if group in CLOCK_NETWORK else group
        print(power_row(label, by_class.get(group)))
    print(power_row("standard cells", cells))
    for cell in sorted(srams):
        print(power_row(f"SRAM {cell}", srams[cell]))

    print(f"{name} standard-cell power by Vt (uW):")
    print(power_header("Vt"))
    for vt in VTS:
        print(power_row(vt, by_vt.get(vt)))

    print(f"{name} hold buffers by cell (uW):")
    print(power_header("cell"))
    for cell in sorted(holds):
        print(power_row(cell, holds[cell]))

    print(f"{name} cells and leakage by class and Vt (leakage in uW):")
    print(f"  {'class':24s}" + "".join(f" {vt + ' cells':>9s} {vt + ' leakage':>11s}" for vt in VTS))
    for group in CLASSES:
        line = f"  {group:24s}"
        for vt in VTS:
            count, leakage, _, _ = by_both.get((group, vt), (0, 0.0, 0.0, 0.0))
            line += f" {count:9d} {1e6 * leakage:11.3f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", help="folder of the power runs, one RUN/power/instances.tsv each")
    parser.add_argument("--run", action="append", default=[], help="run under --runs, such as idle_SS; may repeat")
    parser.add_argument("--table", action="append", default=[], help="an instances.tsv of its own; may repeat")
    arguments = parser.parse_args()

    # Pick the tables
    tables = []
    if arguments.run and not arguments.runs:
        log("FAIL --run needs --runs")
        return 1
    for run in arguments.run:
        tables.append((run, pathlib.Path(arguments.runs) / run / "power" / "instances.tsv"))
    for table in arguments.table:
        tables.append((pathlib.Path(table).parent.parent.name or table, pathlib.Path(table)))
    if not tables:
        log("FAIL no table given: use --runs with --run, or --table")
        return 1

    for name, path in tables:
        try:
            rows = read_table(path)
            sums = tally(rows)
        except FileNotFoundError:
            log(f"FAIL no such file {path}")
            return 1
        except (TableError, UnicodeDecodeError, OSError) as error:
            log(f"FAIL cannot read {path}: {error}")
            return 1
        report(name, path, len(rows), sums)
    return 0


if __name__ == "__main__":
    sys.exit(main())

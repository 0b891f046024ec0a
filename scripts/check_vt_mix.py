#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells"""

import argparse
import collections
import gzip
import re
import sys

MAX_SLVT_PCT = 32.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\(", re.S)


class InputError(Exception):
    pass


def log(text):
    print(f"check_vt_mix: {text}", flush=True)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def netlist_cells(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    # Sort the statements into declarations and instances
    cells = []
    modules = 0
    ends = text.count("endmodule")
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match or not statement.endswith(")"):
            raise InputError(f"unreadable statement {' '.join(statement.split())[:80]!r}")
        cells.append(match.group(1))
    if modules != 1:
        raise InputError(f"expected one flat module, found {modules}")
    if ends != 1:
        raise InputError("the module has no endmodule, so the netlist is cut short")
    return cells


def def_cells(path):
    cells = []
    declared = None
    in_components = False
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if not in_components:
                if fields[0] == "COMPONENTS":
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise InputError(f"line {line_number}: unreadable COMPONENTS header")
                    declared = int(fields[1])
                    in_components = True
                continue
            if fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                break
            if fields[0] == "-":
                if len(fields) < 3:
                    raise InputError(f"line {line_number}: component without a cell")
                cells.append(fields[2])
            elif fields[0] != "+":
                raise InputError(f"line {line_number}: unexpected text in COMPONENTS {line.strip()[:60]!r}")
        else:
            raise InputError("no complete COMPONENTS section")
    if declared != len(cells):
        raise InputError(f"COMPONENTS declares {declared} cells but lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def), optionally gzipped")
    arguments = parser.parse_args()
    path = arguments.design

    try:
        kind = "DEF" if re.search(r"\.def(\.gz)?$", path) else "netlist"
        log(f"reading {path} as a {kind}")
        cells = def_cells(path) if kind == "DEF" else netlist_cells(path)
    except FileNotFoundError:
        log(f"FAIL no such file {path}")
        return 1
    except (InputError, UnicodeDecodeError, OSError) as error:
        log(f"FAIL cannot read {path}: {error}")
        return 1

    # Sort the instances into Vt flavors, physical-only cells and macros
    flavors = collections.Counter()
    physical = 0
    others = collections.Counter()
    for cell in cells:
        match = STANDARD_CELL.match(cell)
        if match and PHYSICAL_CELL.match(cell):
            physical += 1
        elif match:
            flavors[match.group(1)] += 1
        else:
            others[cell] += 1
    log(f"{len(cells)} instances, leaving out {physical} filler, decap and tap cells and {sum(others.values())} other cells")
    for cell, count in sorted(others.items()):
        log(f"  left out: {count} x {cell}")

    total = sum(flavors.values())
    if total == 0:
        log("FAIL no standard cells found")
        return 1
    shown = ["L", "R", "SL"] + (["SRAM"] if flavors["SRAM"] else [])
    for flavor in shown:
        log(f"  {FLAVOR_NAMES[flavor]:5s} {flavors[flavor]:7d}  {100.0 * flavors[flavor] / total:5.1f}%")

    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= MAX_SLVT_PCT else "FAIL"
    log(f"{verdict} SLVT {share:.1f}% of {total} standard cells (limit {MAX_SLVT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

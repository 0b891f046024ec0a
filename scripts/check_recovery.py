#!/usr/bin/env python3
"""Hold buffers and standard-cell power of a layout against the goals of its release"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_classes  # noqa: E402

CLASSES = ("scan links", "SRAM inputs", "from input ports", "to output ports", "between flops")
CLASS_LINE = re.compile(r"^  (.+?)\s+(\d+) buffers\s+(\d+) strings$")
TOTAL_LINE = re.compile(r"^hold buffers: (\d+) in (\d+) strings$")


def fail(text):
    print(f"check_recovery: FAIL {text}")
    sys.exit(1)


def hold_figures(path):
    """Return the hold buffer count of each class and the total from a make hold-buffers report"""
    figures = {}
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if TOTAL_LINE.match(line)), None)
    if start is None:
        fail(f"{path} has no line 'hold buffers: N in M strings'")
    figures["total"] = int(TOTAL_LINE.match(lines[start]).group(1))
    for line in lines[start + 1:start + 1 + len(CLASSES)]:
        match = CLASS_LINE.match(line)
        if not match or match.group(1) not in CLASSES:
            fail(f"{path}: cannot read the class line {line!r}")
        figures[match.group(1)] = int(match.group(2))
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    if sum(figures[name] for name in CLASSES) != figures["total"]:
        fail(f"{path}: the classes do not add up to the total")
    return figures


def power_figures(runs):
    """Return the standard-cell power at full load and the leakage at idle, both at SS, in mW"""
    figures = {}
    for run, figure, index in (("workload_SS", "full load SS mW", None), ("idle_SS", "idle leakage SS mW", 1)):
        path = pathlib.Path(runs) / run / "power" / "instances.tsv"
        if not path.is_file():
            fail(f"no power table {path}")
        try:
            by_class = power_classes.tally(power_classes.read_table(path))[0]
        except power_classes.TableError as error:
            fail(f"{path}: {error}")
        entries = by_class.values()
        if index is None:
            value = sum(entry[1] + entry[2] + entry[3] for entry in entries)
        else:
            value = sum(entry[index] for entry in entries)
        figures[figure] = 1e3 * value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold-report", required=True, help="output of make hold-buffers")
    parser.add_argument("--power-runs", required=True, help="folder of the power runs, with workload_SS and idle_SS")
    parser.add_argument("--max", action="append", default=[], metavar="FIGURE=LIMIT",
                        help="an upper bound on a figure: a hold class, total, 'full load SS mW' or 'idle leakage SS mW'")
    args = parser.parse_args()

    figures = hold_figures(args.hold_report)
    figures.update(power_figures(args.power_runs))
    if not args.max:
        fail("no goal given")

    # Compare each figure with its goal
    failed = 0
    for goal in args.max:
        name, _, limit = goal.partition("=")
        if name not in figures:
            fail(f"no figure named {name!r}; known: {', '.join(figures)}")
        try:
            limit = float(limit)
        except ValueError:
            fail(f"goal {goal!r} has no number")
        value = figures[name]
        verdict = "pass" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"check_recovery: {name:22s} {value:12.3f} goal at most {limit:12.3f} {verdict}")
    print(f"check_recovery: {'FAIL' if failed else 'PASS'}, {len(args.max) - failed} of {len(args.max)} goals met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

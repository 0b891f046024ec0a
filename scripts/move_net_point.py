#!/usr/bin/env python3
"""Copy of a DEF with one untouched net's wiring moved"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the touched nets, as the DEF escapes them
    touched = {line.split()[0].replace("[", "\\[").replace("]", "\\]") for line in open(args.touched) if line.strip()}

    # Shift the first routing point of the first routed net outside the list by 4 database units in x
    lines = open(args.source).read().split("\n")
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and net and net not in touched and "ROUTED" in line:
            point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", line)
            if point:
                moved = f"( {int(point.group(1)) + 4} {point.group(2)}"
                lines[index] = line[:point.start()] + moved + line[point.end():]
                open(args.out, "w").write("\n".join(lines))
                print(f"moved net point: {net} first point shifted by 4 units in x, written to {args.out}")
                return 0
    print("moved net point: FAIL no routed net outside the touched list")
    return 1


if __name__ == "__main__":
    sys.exit(main())

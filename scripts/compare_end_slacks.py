#!/usr/bin/env python3
"""Compare the slack of the same ends from two timers."""

import argparse
import re
import sys


def read_ends(paths):
    ends = {}
    for path in paths:
        count = 0
        with open(path) as report:
            for line in report:
                if not line.startswith("ends: "):
                    continue
                match = re.fullmatch(r"ends: (max|min) (\S+) (-?\d+\.\d+)\s*", line)
                if not match:
                    sys.exit(f"compare_end_slacks: FAIL unreadable line in {path}: {line.strip()}")
                ends[(match.group(1), match.group(2))] = float(match.group(3))
                count += 1
        if count == 0:
            sys.exit(f"compare_end_slacks: FAIL no end in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", nargs="+", required=True, help="end slacks from the flow's timer")
    parser.add_argument("--signoff", nargs="+", required=True, help="the same ends from the sign-off's timer")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    args = parser.parse_args()

    flow = read_ends(args.flow)
    signoff = read_ends(args.signoff)
    missing = sorted(set(flow) - set(signoff))
    if missing:
        sys.exit(f"compare_end_slacks: FAIL {len(missing)} ends not timed by the sign-off's timer, first {missing[0][1]}")

    # Print each end with both slacks
    worst = 0.0
    print(f"{'check':6} {'flow':>9} {'sign-off':>9} {'diff':>7}  end")
    for (side, name), slack in sorted(flow.items(), key=lambda item: (item[0][0], item[1])):
        other = signoff[(side, name)]
        difference = slack - other
        worst = max(worst, abs(difference))
        check = "setup" if side == "max" else "hold"
        print(f"{check:6} {slack:9.2f} {other:9.2f} {difference:+7.2f}  {name}")

    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"compare_end_slacks: {verdict} {len(flow)} ends, largest difference {worst:.2f} ps (limit {args.limit:g} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Put the routed wiring of the ECO's nets into the edited DEF."""

import argparse
import sys


def fail(message):
    print(f"splice: FAIL {message}")
    sys.exit(1)


def net_entries(path):
    """Return the NETS section's entries by net name, each as its lines, and the file's lines."""
    lines = open(path).read().split("\n")
    entries = {}
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail(f"{path}: no NETS section")
    index = start + 1
    while not lines[index].startswith("END NETS"):
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = lines[first].split()[1]
            entries[name] = (first, index)
        index += 1
    return lines, entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+")[0]
    return sorted(head.replace("(", " ( ").split("(")[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched_nets.txt of the edit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    edited_lines, edited = net_entries(args.edited)
    routed_lines, routed = net_entries(args.routed)
    replacement = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in edited or key not in routed:
            fail(f"net {name} missing from {'the edited' if key not in edited else 'the routed'} DEF")
        if pins(edited_lines, edited[key]) != pins(routed_lines, routed[key]):
            fail(f"net {name} has other pins in the routed DEF")
        first, last = routed[key]
        if "ROUTED" not in " ".join(routed_lines[first:last + 1]):
            fail(f"net {name} has no wiring in the routed DEF")
        replacement[edited[key][0]] = (edited[key][1], routed_lines[first:last + 1])

    out = []
    index = 0
    while index < len(edited_lines):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last + 1
            continue
        out.append(edited_lines[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replacement)} nets' wiring put into {args.out}")


if __name__ == "__main__":
    main()

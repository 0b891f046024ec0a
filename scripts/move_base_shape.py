#!/usr/bin/env python3
"""Copy of a GDS with one base-layer shape moved"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="7/0", help="layer/datatype to disturb (gate)")
    parser.add_argument("--shift", type=float, default=0.004, help="move in x, um")
    args = parser.parse_args()

    # Read the layout
    if not os.path.isfile(args.source):
        print(f"move base shape: FAIL {args.source} is missing")
        sys.exit(1)
    print(f"reading {args.source}")
    layout = db.Layout()
    layout.read(args.source)
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    if index is None:
        print(f"move base shape: FAIL no layer {args.layer} in {args.source}")
        sys.exit(1)

    # Pick the placed cell with the fewest instances that has a shape there
    top = layout.top_cell()
    candidates = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.shapes(index).is_empty():
            continue
        placements = sum(parent.inst().size() for parent in cell.each_parent_inst())
        if placements:
            candidates.append((placements, cell.name, cell))
    if not candidates:
        print(f"move base shape: FAIL no placed cell has shapes on {args.layer}")
        sys.exit(1)
    placements, name, cell = min(candidates, key=lambda item: (item[0], item[1]))

    # Move its first shape
    shape = next(iter(cell.shapes(index).each()))
    before = str(shape)
    shape.transform(db.DTrans(args.shift, 0.0))
    print(f"moved {args.layer} shape in cell {name} ({placements} placements) "
          f"by {args.shift * 1000:.0f} nm in x: {before} -> {shape}")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Masks changed between two GDS releases"""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db


def fail(message):
    print(f"changed masks: FAIL {message}")
    sys.exit(1)


def parse_map_entries(text):
    names = {}
    for entry in text.replace("layer_map(", "").rstrip(")").split(";"):
        entry = entry.strip().strip("'")
        if ":" not in entry:
            continue
        name, source = (part.strip() for part in entry.split(":", 1))
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = (name, name.split(".")[0])
    return names


def read_lyp(path):
    names = {}
    for props in ET.parse(path).getroot().iter("properties"):
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (props.findtext("name") or "").strip())
        source = (props.findtext("source") or "").split("@")[0].strip()
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = (name, name.split()[0])
    return names


def read_layer_map(path):
    # The technology's own DEF layer map wins, the display names fill the rest
    if path.endswith(".lyp"):
        return read_lyp(path)
    if not path.endswith(".lyt"):
        fail(f"layer map {path} is neither .lyt nor .lyp")
    root = ET.parse(path).getroot()
    names = {}
    lyp = root.findtext("layer-properties_file")
    if lyp:
        names.update(read_lyp(os.path.join(os.path.dirname(path), lyp)))
    for node in root.iter("lefdef"):
        names.update(parse_map_entries(node.findtext("layer-map") or ""))
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def shapes_of(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), set()
    iterator = layout.top_cell().begin_shapes_rec(index)
    region = db.Region(iterator)
    texts = set()
    has_texts = False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            has_texts = True
            break
        if has_texts:
            break
    if has_texts:
        for text in db.Texts(iterator).each():
            texts.add((text.string, text.x, text.y))
    return region, texts


LAYOUTS = {}


def compare_layer(key):
    start = time.time()
    old_region, old_texts = shapes_of(LAYOUTS["old"], key)
    new_region, new_texts = shapes_of(LAYOUTS["new"], key)
    difference = old_region ^ new_region
    dbu = LAYOUTS["old"].dbu
    return (key, difference.count(), difference.area() * dbu * dbu,
            len(old_texts ^ new_texts), old_region.count(), new_region.count(),
            time.time() - start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--name", action="append", default=[],
                        help="extra L/D=NAME for a layer that the map lacks")
    parser.add_argument("--jobs", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    # Name the layers
    if not os.path.isfile(args.map):
        fail(f"layer map {args.map} is missing")
    names = read_layer_map(args.map)
    for extra in args.name:
        source, name = extra.split("=", 1)
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = (name, name)
    print(f"layer map: {len(names)} layer/datatype names from {args.map}")
    allowed = {name.strip() for name in args.allowed.split(",") if name.strip()}
    known = {base for _, base in names.values()}
    if allowed - known:
        fail(f"allowed layers unknown to the map: {','.join(sorted(allowed - known))}")

    # Load both releases
    for label, path in (("old", args.old), ("new", args.new)):
        LAYOUTS[label] = read_gds(path)
        print(f"read {label} {path}: {LAYOUTS[label].cells()} cells, "
              f"{time.time() - start:.1f} s")
    old, new = LAYOUTS["old"], LAYOUTS["new"]
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ ({old.dbu} and {new.dbu})")

    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    unnamed = sorted(f"{key[0]}/{key[1]}" for key in keys if key not in names)

    # XOR every layer on the flattened top cell, one layer per worker
    jobs = args.jobs or len(os.sched_getaffinity(0))
    print(f"comparing {len(keys)} layer/datatypes on {jobs} workers")
    results = {}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for key, shapes, area, texts, before, after, seconds in pool.imap_unordered(
                compare_layer, sorted(keys)):
            full = names.get(key, ("?", "?"))[0]
            changed = shapes > 0 or texts > 0
            results[key] = (key, full, names.get(key, ("?", "?"))[1], changed, shapes, area, texts)
            state = "changed" if changed else "unchanged"
            print(f"  [{len(results)}/{len(keys)}] {key[0]}/{key[1]} {full}: {state}, "
                  f"{shapes} shapes, {area:.4f} um2, {texts} labels "
                  f"({before} -> {after} shapes, {seconds:.1f} s)", flush=True)
    rows = [results[key] for key in sorted(results)]

    # Judge the changed layers
    changed_bases = sorted({row[2] for row in rows if row[3]})
    forbidden = sorted({f"{row[1]} ({row[0][0]}/{row[0][1]})"
                        for row in rows if row[3] and row[2] not in allowed})

    with open(args.out, "w") as report:
        report.write(f"old {args.old}\nnew {args.new}\nmap {args.map}\n")
        report.write(f"allowed {','.join(sorted(allowed))}\n\n")
        report.write(f"{'GDS':<8} {'layer':<16} {'mask':<8} {'state':<10} "
                     f"{'xor shapes':>10} {'xor area um2':>14} {'labels':>7}\n")
        for key, full, base, changed, shapes, area, texts in rows:
            state = "changed" if changed else "unchanged"
            source = f"{key[0]}/{key[1]}"
            report.write(f"{source:<8} {full:<16} {base:<8} {state:<10} "
                         f"{shapes:>10} {area:>14.4f} {texts:>7}\n")
        report.write(f"\nchanged masks: {' '.join(changed_bases) or 'none'}\n")
        if unnamed:
            report.write(f"unnamed layers: {' '.join(unnamed)}\n")
        if forbidden:
            report.write(f"changed outside the allowed list: {'; '.join(forbidden)}\n")

    print(f"report {args.out}, {time.time() - start:.1f} s")
    if unnamed:
        fail(f"layers not in the map: {' '.join(unnamed)}")
    if forbidden:
        fail(f"changed outside the allowed list: {'; '.join(forbidden)}")
    print("changed masks: PASS")
    print(f"changed: {' '.join(changed_bases) or 'none'}")


if __name__ == "__main__":
    main()

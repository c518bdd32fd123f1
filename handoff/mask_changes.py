#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
COLUMNS = ["layer_name", "layer", "datatype", "status", "shapes_differing", "old_shapes", "new_shapes", "allowed"]
layouts = []  # old and new, shared with the forked processes


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name")
    return names


# A bare name (Metal3) takes every datatype of its GDS layer, a full name (Metal3.filler) or a
# pair (30/22) takes one.
def allowed_set(text, names):
    by_name = {name: key for key, name in names.items()}
    layers, pairs = set(), set()
    for item in filter(None, (word.strip() for word in text.split(","))):
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        bare = {key[0] for key, name in names.items() if name.split(".")[0] == item}
        if match:
            pairs.add((int(match.group(1)), int(match.group(2))))
        elif item in by_name:
            pairs.add(by_name[item])
        elif bare:
            layers |= bare
        else:
            raise ValueError(f"layer {item} is not in the layer map")
    return lambda key: key[0] in layers or key in pairs


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise ValueError(f"{path}: top cells {' '.join(tops) or 'none'}, not {top_name} alone")
    return layout


# Texts are compared as small boxes that carry their string, so a renamed label differs too.
def differences(key):
    store = db.DeepShapeStore()
    counts = []
    for layout in layouts:
        shapes = layout.top_cell().begin_shapes_rec(layout.layer(*key))
        counts.append((db.Region(shapes, store), db.Texts(shapes, store).polygons(1, "text")))
    (old_polygons, old_texts), (new_polygons, new_texts) = counts
    same = db.Region.SamePropertiesConstraint
    differing = (old_polygons ^ new_polygons).count()
    differing += old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()
    return differing, old_polygons.count() + old_texts.count(), new_polygons.count() + new_texts.count()


def main():
    parser = argparse.ArgumentParser(description="Compare two chip GDS files layer by layer with an XOR.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layer names or L/D pairs, comma separated")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_PROPERTIES))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # INPUTS
    names = layer_names(args.layer_map)
    allowed = allowed_set(args.allowed, names)
    layouts.extend([read_layout(args.old, args.top), read_layout(args.new, args.top)])
    if layouts[0].dbu != layouts[1].dbu:
        raise ValueError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    for layout in layouts:
        for key in keys:
            layout.layer(*key)

    # XOR BY LAYER
    # The deep mode keeps both hierarchies, so a cell placed thousands of times is compared once.
    # A deep XOR runs on one core, so the layers are shared among forked processes, which read
    # the layouts loaded above without a copy. A process pool from concurrent.futures is used
    # because it raises an error when a process dies, where multiprocessing's pool waits forever.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
        results = list(pool.map(differences, keys))
    rows = []
    for key, (differing, old_count, new_count) in zip(keys, results):
        rows.append({
            "layer_name": names.get(key, ""),
            "layer": key[0],
            "datatype": key[1],
            "status": "changed" if differing else "unchanged",
            "shapes_differing": differing,
            "old_shapes": old_count,
            "new_shapes": new_count,
            "allowed": "yes" if allowed(key) else "no",
        })

    # REPORT
    with open(args.output, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    changed = [row for row in rows if row["status"] == "changed"]
    refused = [row for row in changed if row["allowed"] == "no"]
    for row in changed:
        label = f"{row['layer_name'] or 'unnamed'} {row['layer']}/{row['datatype']}"
        if row["allowed"] == "yes":
            print(f"      {label} changed, {row['shapes_differing']} shapes differ, allowed")
        else:
            print(f"FAIL  {label} changed, {row['shapes_differing']} shapes differ, outside the allowed set")
    print(f"mask changes: {len(rows)} layers, {len(changed)} changed, {len(refused)} outside the allowed set")
    return 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {error}")
        sys.exit(1)

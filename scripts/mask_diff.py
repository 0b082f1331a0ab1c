#!/usr/bin/env python3
"""List the layers whose shapes differ between two GDS files.

Each layer and datatype that either file holds is flattened from the top cell and compared by an exclusive or
of the two regions, and its labels are compared by text and place. The table gives every layer compared, with
its name from the kit's layer properties, the area that differs and the labels found in one file alone.
"""
import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as db

LAYOUTS = {}


def fail(message):
    sys.exit(f"mask_diff: {message}")


def layer_names(path):
    """Names by (layer, datatype) from a KLayout layer properties file, as 'met1.drawing'."""
    names = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name, layer, datatype in re.findall(r"<name>(\S+) - (\d+)/(\d+)</name>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def compare_layer(key):
    """Area of the exclusive or of one layer, and the labels of one file alone."""
    store = db.DeepShapeStore()
    regions = []
    labels = []
    for path in ("first", "second"):
        layout = LAYOUTS[path]
        top = layout.top_cells()[0]
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            labels.append(set())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        found = set()
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.add((text.string, text.x, text.y))
            shapes.next()
        labels.append(found)
    difference = regions[0] ^ regions[1]
    return key, difference.area(), difference.count(), len(labels[0] ^ labels[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS file")
    parser.add_argument("second", help="GDS file")
    parser.add_argument("--names", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.tech/klayout/tech/sky130A.lyp"),
                        help="KLayout layer properties file that names the layers")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.names)
    LAYOUTS["first"] = read_layout(args.first)
    LAYOUTS["second"] = read_layout(args.second)
    units = [LAYOUTS[path].dbu for path in ("first", "second")]
    if units[0] != units[1]:
        fail(f"database units differ: {units[0]} and {units[1]} um")
    tops = [LAYOUTS[path].top_cells()[0].name for path in ("first", "second")]
    if tops[0] != tops[1]:
        fail(f"top cells differ: {tops[0]} and {tops[1]}")

    keys = set()
    for layout in LAYOUTS.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        fail("no layers in either file")

    # The layouts are read once, and the workers take them over by fork
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = sorted(pool.map(compare_layer, sorted(keys)))

    unit_area = units[0] * units[0]
    lines = [f"# {args.first} against {args.second}, top cell {tops[0]}",
             f"{'layer':>5} {'type':>4}  {'name':<20} {'area um2':>14} {'polygons':>9} {'labels':>7}"]
    differing = []
    for (layer, datatype), area, polygons, labels in results:
        name = names.get((layer, datatype), "-")
        lines.append(f"{layer:>5} {datatype:>4}  {name:<20} {area * unit_area:>14.3f} {polygons:>9} {labels:>7}")
        if area or polygons or labels:
            differing.append(name if name != "-" else f"{layer}/{datatype}")
    lines.append(f"# layers that differ: {len(differing)} of {len(results)}"
                 + (f" ({', '.join(differing)})" if differing else ""))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

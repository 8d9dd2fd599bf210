#!/usr/bin/env python3
"""XOR of two GDS files, layer by layer: the area that differs on each layer, and so the masks that a change
between them needs. Run with a Python that has the klayout module ($PYTHON_EXE)."""

import argparse
import re
import sys
import time

import klayout.db as db

def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"<name>([^<]*)</name>.*?<source>(\d+)/(\d+)@\d+</source>", text, re.S):
        words = match.group(1).split()
        names[(int(match.group(2)), int(match.group(3)))] = " ".join(words[3:]) if len(words) > 3 else match.group(1)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"gds_xor: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    lines = ["layer datatype name shapes_before shapes_after xor_area_um2 xor_polygons"]
    differ = []
    store = db.DeepShapeStore()
    start = time.time()
    for key in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            top = layout.top_cells()[0]
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            counts.append(regions[-1].count())
        xor = regions[0] ^ regions[1]
        area = xor.area() * layouts[0].dbu * layouts[0].dbu
        polygons = xor.count()
        name = names.get(key, "?")
        lines.append(f"{key[0]} {key[1]} {name} {counts[0]} {counts[1]} {area:.6f} {polygons}")
        if polygons:
            differ.append(name if name != "?" else f"{key[0]}/{key[1]}")
    lines.append(f"layers that differ: {' '.join(differ) if differ else 'none'}")
    lines.append(f"time {time.time() - start:.0f} s")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The flow's KLayout DRC deck on the windows that the change touched, in release 2.0's GDS and the changed
block's, and every marker that the changed block has and release 2.0 has not.

Usage: drc_windows_diff.py --before A.gds --after B.gds --results RESULTS --deck DECK --work DIR [--plant]
RESULTS is the change's results folder, from which eco/drc_touched.py takes the touched windows on sign-off's
grid of 22 by 22. Each window is clipped from both files with a border of 1 um, the deck runs on each clip,
and a marker counts when it lies in the window and no marker of the same rule has the same box in release
2.0's clip. --plant adds an M2 rectangle 10 nm wide (the width rule asks 18 nm) at the middle of the first
window of the changed block's clips, which must fail. Run with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_touched  # noqa: E402

SIDE = 22
BORDER_UM = 1.0
OUTLINE = (235, 0)


def die_box(layout):
    index = layout.find_layer(*OUTLINE)
    box = db.DBox() if index is None else layout.top_cell().dbbox_per_layer(index)
    if box.empty() or box.width() != box.height():
        sys.exit(f"drc_windows_diff: no square outline on layer {OUTLINE}")
    return box


def clip(layout, box, path, plant=False):
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    if plant:
        # the first place from the middle out with no M2 within 0.1 um, so that the narrow rectangle stands alone
        index = layout.layer(20, 0)
        cell = layout.cell(clipped)
        metal = db.Region(cell.begin_shapes_rec(index))
        centre = box.center()
        for step in range(400):
            x = centre.x + (step % 20 - 10) * 0.2
            y = centre.y + (step // 20 - 10) * 0.2
            keepout = db.DBox(x - 0.1, y - 0.1, x + 0.3, y + 0.11)
            if metal.interacting(db.Region(keepout.to_itype(layout.dbu))).is_empty():
                cell.shapes(index).insert(db.DBox(x, y, x + 0.2, y + 0.01))
                print(f"planted M2 0.2 by 0.01 um at {x:.3f} {y:.3f}")
                break
        else:
            sys.exit("drc_windows_diff: no free place for the planted rectangle")
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(path, options)
    layout.prune_cell(clipped, -1)


def markers(path, window):
    tree = ElementTree.parse(path)
    found = set()
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            text = (value.text or "").strip()
            box = parse_box(text)
            if box is None:
                continue
            if box.right < window.left or box.left > window.right or box.top < window.bottom or box.bottom > window.top:
                continue
            found.add((category, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
    return found


def parse_box(text):
    # markers are boxes, edge pairs, edges or polygons; each is reduced to its bounding box
    for kind, parser in (("box", db.DBox.from_s), ("edge-pair", db.DEdgePair.from_s), ("edge", db.DEdge.from_s),
                         ("polygon", db.DPolygon.from_s)):
        if text.startswith(kind + ":"):
            shape = parser(text[len(kind) + 1:].strip())
            return shape if isinstance(shape, db.DBox) else shape.bbox()
    if text.startswith(("float:", "text:", "string:")) or not text:
        return None
    sys.exit(f"drc_windows_diff: unread marker value {text[:60]}")


def run_deck(deck, gds, report, log):
    # the deck writes its report relative to the layout's folder, so both paths go in absolute
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"drc_windows_diff: the deck failed on {gds}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--only", nargs="*", default=[], help="windows COLUMN,ROW to run, of the touched ones")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    layouts = {}
    for name, path in (("before", arguments.before), ("after", arguments.after)):
        layouts[name] = db.Layout()
        layouts[name].read(path)
    die = die_box(layouts["after"])
    if die_box(layouts["before"]) != die:
        sys.exit("drc_windows_diff: the two dies differ")
    pitch = die.width() / SIDE
    windows, nets, used = drc_touched.changed_windows(arguments.results, SIDE, pitch)
    if arguments.only:
        wanted = {tuple(int(value) for value in item.split(",")) for item in arguments.only}
        if not wanted <= set(windows):
            sys.exit(f"drc_windows_diff: {sorted(wanted - set(windows))} are not touched windows")
        windows = {key: windows[key] for key in wanted}

    lines = []
    new_total = 0
    first = True
    for column, row in sorted(windows):
        window = db.DBox(die.left + column * pitch, die.bottom + row * pitch,
                         die.left + (column + 1) * pitch, die.bottom + (row + 1) * pitch)
        found = {}
        for name in ("before", "after"):
            stem = os.path.join(arguments.work, f"{name}_{column}_{row}")
            clip(layouts[name], window.enlarged(BORDER_UM, BORDER_UM), stem + ".gds", arguments.plant and first and name == "after")
            run_deck(arguments.deck, stem + ".gds", stem + ".lyrdb", stem + ".log")
            found[name] = markers(stem + ".lyrdb", window)
        first = False
        new = sorted(found["after"] - found["before"])
        new_total += len(new)
        lines.append(f"window {column} {row}: {len(found['before'])} markers in release 2.0, {len(found['after'])} after the change, "
                     f"{len(new)} new")
        lines += [f"  new {category} at {left} {bottom} {right} {top}" for category, left, bottom, right, top in new[:20]]
    lines.append(f"windows {len(windows)}, new markers {new_total}")
    print("\n".join(lines))
    if new_total:
        sys.exit(f"drc_windows_diff: {new_total} markers that release 2.0 does not have")
    print("drc_windows_diff: no marker that release 2.0 does not have, in every touched window")


if __name__ == "__main__":
    main()

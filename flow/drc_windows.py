"""Windows of the die that sign-off's DRC draws judged, from the window layouts that each draw leaves."""

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# A window keeps every shape of the routing layers (M2 to M9 and the vias from V1 up in the kit's layer map)
# that touches its square of the die's grid widened by a small halo (0.6 um on the third full pass),
# and every cell that touches it whole. The square is therefore the one that every routing shape touches
# once widened by up to HALO. A layout that leaves more or fewer squares than one is an error.
OUTLINE_LAYER = (235, 0)
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
HALO = 1.0


def window_of(path, pitch, side):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left = bottom = -math.inf
    right = top_edge = math.inf
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            left = max(left, box.left)
            right = min(right, box.right)
            bottom = max(bottom, box.bottom)
            top_edge = min(top_edge, box.top)
            shapes += 1
    if shapes == 0:
        raise SystemExit(f"{path}: no shapes")
    columns = [column for column in range(side) if column * pitch - HALO <= right and (column + 1) * pitch + HALO >= left]
    rows = [row for row in range(side) if row * pitch - HALO <= top_edge and (row + 1) * pitch + HALO >= bottom]
    if len(columns) != 1 or len(rows) != 1:
        raise SystemExit(f"{path}: the shapes leave columns {columns} and rows {rows}")
    return columns[0], rows[0]


# the die's window count from the draw's own note, and the die's side from the outline in its first window
def draw_facts(folder):
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    with open(report) as handle:
        notes = json.load(handle)["checks"]["drc"]["notes"]
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise SystemExit(f"{report}: no note of the windows judged")
    return int(counts[0].group(1)), int(counts[0].group(2))


def die_side(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*OUTLINE_LAYER)
    box = db.DBox() if index is None else layout.top_cell().dbbox_per_layer(index)
    if box.empty() or box.width() != box.height():
        raise SystemExit(f"{path}: no square outline on layer {OUTLINE_LAYER}")
    return box.width()


def main():
    covered = {}
    drawn = {}
    windows = None
    for folder in sys.argv[1:]:
        judged, total = draw_facts(folder)
        if windows not in (None, total):
            raise SystemExit(f"{folder}: {total} windows, where an earlier draw had {windows}")
        windows = total
        side = math.isqrt(windows)
        if side * side != windows:
            raise SystemExit(f"{windows} windows do not tile a square die")
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[-1]))
        if len(paths) != judged:
            raise SystemExit(f"{folder}: {len(paths)} window layouts, where the draw's note gives {judged}")
        pitch = die_side(paths[0]) / side
        places = [window_of(path, pitch, side) for path in paths]
        new = len(set(places) - set(covered))
        for place in places:
            covered.setdefault(place, folder)
            drawn[place] = drawn.get(place, 0) + 1
        print(f"{folder}: {len(places)} windows, {len(set(places))} distinct, {new} new, {len(covered)} of {windows} covered")
    if windows is None:
        raise SystemExit("no draw given")
    # the die's grid, North row first: how many draws judged each window (. for none, 9 for nine or more)
    print("draws per window, North at the top, West on the left:")
    for row in reversed(range(side)):
        print("  " + "".join(str(min(9, drawn[(column, row)])) if (column, row) in drawn else "." for column in range(side)))
    print(f"covered {len(covered)} of {windows} windows ({100.0 * len(covered) / windows:.1f}%)")


if __name__ == "__main__":
    main()

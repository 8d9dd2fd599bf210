"""Windows of sign-off's DRC grid that the change touched, and how many of them the given DRC draws judged.

Usage: drc_touched.py RESULTS DRAW_FOLDER [DRAW_FOLDER ...]
RESULTS is the change's results folder, and ECO_DRC_STEPS names the steps of the changes whose windows count
(12 for release 2.1's, 13 for release 2.2's; both by default). A window counts as touched when a wire of a
net that a step's route opened lies in it, as the route drew it (STEP_routed_route/all_routed.wires) or as
its start had it (STEP_routed_route/before.wires), by its points and extended points in database units,
joined in order within each path, or when a spare that the step uses (STEP_used_spares.txt, placed by
start_locations.json) lies in it. Each draw folder is a drc folder of `signoff run`, whose window layouts are placed on the grid by
flow/drc_windows.py. The script stops on a folder, file or wires line that it cannot read, and on wires that
lie outside the die.
"""

import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import drc_windows  # noqa: E402

DBU_PER_UM = 1000.0


def judged_windows(folder):
    judged, total = drc_windows.draw_facts(folder)
    side = math.isqrt(total)
    if side * side != total:
        raise SystemExit(f"{folder}: {total} windows do not tile a square die")
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if len(paths) != judged:
        raise SystemExit(f"{folder}: {len(paths)} window layouts, where the draw's note gives {judged}")
    pitch = drc_windows.die_side(paths[0]) / side
    return {drc_windows.window_of(path, pitch, side) for path in paths}, total, side, pitch


def changed_windows(results, side, pitch, steps=None):
    windows = {}
    steps = (steps or os.environ.get("ECO_DRC_STEPS", "12 13")).split()

    def mark(x, y, what):
        column, row = int(x // pitch), int(y // pitch)
        if not (0 <= column < side and 0 <= row < side):
            raise SystemExit(f"{what}: ({x:.3f}, {y:.3f}) lies outside the die")
        windows.setdefault((column, row), set()).add(what)

    def read_wires(path, wanted):
        found = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # a Tcl list of two: the net's name (braced when it holds brackets) and its decoded wire
                match = re.match(r"(?:\{([^{}]*)\}|([^\s{}]+)) \{(.*)\}\s*$", line)
                if not match:
                    if line.strip() and re.match(r"(?:\{[^{}]*\}|[^\s{}]+) \{\}\s*$", line):
                        continue
                    raise SystemExit(f"{path}:{number}: not a net and its wires")
                net = match.group(1) if match.group(1) is not None else match.group(2)
                if wanted is None or net in wanted:
                    found[net] = match.group(3)
        return found

    def mark_wire(net, body, path):
        for segment in body.split("{P ")[1:]:
            points = [(int(x) / DBU_PER_UM, int(y) / DBU_PER_UM) for x, y in re.findall(r"\{[pe] (-?\d+) (-?\d+)", segment)]
            if not points:
                raise SystemExit(f"{path}: a path of {net} without points")
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                # a path runs along one axis: step through every window between its ends
                for column in range(int(min(x0, x1) // pitch), int(max(x0, x1) // pitch) + 1):
                    for row in range(int(min(y0, y1) // pitch), int(max(y0, y1) // pitch) + 1):
                        mark(column * pitch + pitch / 2 if x0 != x1 else x0, row * pitch + pitch / 2 if y0 != y1 else y0, net)

    with open(os.path.join(results, "start_locations.json")) as handle:
        start = json.load(handle)
    nets = set()
    added = []
    for step in steps:
        route = os.path.join(results, f"{step}_routed_route")
        routed = read_wires(os.path.join(route, "all_routed.wires"), None)
        for net, body in routed.items():
            mark_wire(net, body, f"{step} all_routed.wires")
        before = read_wires(os.path.join(route, "before.wires"), set(routed))
        for net, body in before.items():
            mark_wire(net, body, f"{step} before.wires")
        nets |= set(routed)
        with open(os.path.join(results, f"{step}_used_spares.txt")) as handle:
            added += [line.strip() for line in handle if line.strip()]
    for name in added:
        if name not in start:
            raise SystemExit(f"used spare {name} has no place in start_locations.json")
        x, y = start[name]
        mark(x, y, name)
    return windows, len(nets), len(added)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    results, folders = sys.argv[1], sys.argv[2:]
    draws = []
    geometry = None
    for folder in folders:
        places, total, side, pitch = judged_windows(folder)
        if geometry not in (None, (total, side)):
            raise SystemExit(f"{folder}: a grid of {total} windows, where an earlier draw had {geometry[0]}")
        geometry = (total, side)
        draws.append((folder, places))
    total, side = geometry
    changed, nets, added = changed_windows(results, side, pitch)
    print(f"touched windows: {len(changed)} of {total} (old and new wires of {nets} routed nets, {added} used spares)")
    seen = set()
    for folder, places in draws:
        hit = places & changed.keys()
        new = hit - seen
        seen |= hit
        print(f"{folder}: {len(places)} windows judged, {len(hit)} of them touched, {len(new)} new, "
              f"{len(seen)} of {len(changed)} touched windows judged so far")
    judged = set().union(*(places for _, places in draws))
    print("North at the top, West on the left: # touched and judged, o touched and never judged, + judged only, . neither")
    for row in reversed(range(side)):
        print("  " + "".join("#" if (column, row) in changed and (column, row) in judged else
                              "o" if (column, row) in changed else "+" if (column, row) in judged else "."
                              for column in range(side)))
    print(f"touched windows judged: {len(seen)} of {len(changed)} ({100.0 * len(seen) / len(changed):.1f}%)")


if __name__ == "__main__":
    main()

"""Slack and clock arrivals of two sign-off runs, endpoint by endpoint, to trace a figure that moved.

Usage: compare_timing.py BASE CHANGED [MODE ...]
BASE and CHANGED are sign-off output folders (--out of `signoff run`), such as release 1.0's and the ECO's.
For each mode and corner, the timing folder's sta.tsv gives one line a record. Only three kinds of record are
read here: slack (a path group's slack at one endpoint), sink (a clock pin's arrival) and worst (the worst slack
of max and min); the other kinds (the constraints as read, ports, cells, widths) are not read. A missing
folder or file, a mode or corner present in one run only, or a read record of the wrong shape stops the script.
"""

import os
import sys

CORNERS = ("SS", "TT", "FF")
LOSSES = 5


def read(path):
    slack = {"max": {}, "min": {}}
    sinks = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slack:
                    raise SystemExit(f"{path}:{number}: a slack record of {len(fields)} fields")
                # one endpoint can end paths of several groups: keep its worst
                value = float(fields[4])
                endpoint = fields[5]
                if endpoint not in slack[fields[1]] or value < slack[fields[1]][endpoint][0]:
                    slack[fields[1]][endpoint] = (value, fields[6])
            elif kind == "sink":
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: a sink record of {len(fields)} fields")
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif kind == "worst":
                if len(fields) != 3:
                    raise SystemExit(f"{path}:{number}: a worst record of {len(fields)} fields")
                worst[fields[1]] = float(fields[2])
    if not slack["max"] or not slack["min"] or not sinks or set(worst) != {"max", "min"}:
        raise SystemExit(f"{path}: slack, sink or worst records missing")
    return slack, sinks, worst


def ps(value):
    return f"{1000.0 * value:+.1f}"


def compare(base_path, changed_path, label):
    base_slack, base_sinks, base_worst = read(base_path)
    slack, sinks, worst = read(changed_path)
    print(f"{label}")
    for kind, name in (("max", "setup"), ("min", "hold")):
        before, after = base_slack[kind], slack[kind]
        first = min(before, key=lambda endpoint: before[endpoint][0])
        second = min(after, key=lambda endpoint: after[endpoint][0])
        print(f"  {name}: worst {ps(base_worst[kind])} -> {ps(worst[kind])} ps")
        for tag, endpoint in (("base's worst", first), ("changed's worst", second)):
            old = ps(before[endpoint][0]) if endpoint in before else "none"
            new = ps(after[endpoint][0]) if endpoint in after else "none"
            print(f"    {tag}: {endpoint} from {after.get(endpoint, before.get(endpoint))[1]}: {old} -> {new} ps")
        common = sorted((after[e][0] - before[e][0], e) for e in before if e in after)
        print(f"    endpoints {len(before)} -> {len(after)}, {len(after.keys() - before.keys())} new, "
              f"{len(before.keys() - after.keys())} gone; largest losses:")
        for change, endpoint in common[:LOSSES]:
            print(f"      {ps(change)} ps {endpoint} ({ps(before[endpoint][0])} -> {ps(after[endpoint][0])}, from {after[endpoint][1]})")
    for clock in sorted(base_sinks):
        if clock not in sinks:
            raise SystemExit(f"{changed_path}: no sinks of {clock}")
        before, after = base_sinks[clock], sinks[clock]
        late_before = max(before, key=before.get)
        late_after = max(after, key=after.get)
        shifts = sorted((after[pin] - before[pin], pin) for pin in before if pin in after)
        print(f"  {clock}: {len(before)} -> {len(after)} sinks; latest {late_before} {ps(before[late_before])} -> "
              f"{late_after} {ps(after[late_after])} ps; arrivals moved {ps(shifts[0][0])} ({shifts[0][1]}) "
              f"to {ps(shifts[-1][0])} ps ({shifts[-1][1]})")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    base, changed = sys.argv[1:3]
    modes = sys.argv[3:] or ["func"]
    for mode in modes:
        for corner in CORNERS:
            paths = [os.path.join(folder, "timing", mode, corner, "sta.tsv") for folder in (base, changed)]
            for path in paths:
                if not os.path.isfile(path):
                    raise SystemExit(f"{path}: no such file")
            compare(paths[0], paths[1], f"{mode} {corner}")


if __name__ == "__main__":
    main()

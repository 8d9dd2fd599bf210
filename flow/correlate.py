"""Endpoint slack and clock arrival of estimated parasitics against extraction, by endpoint class.

usage: python3 flow/correlate.py FOLDER [CORNER ...]
FOLDER holds correlate_SOURCE_CORNER.tsv from flow/correlate.tcl for the sources placement, global_routing
and extraction.
"""
import csv
import statistics
import sys
from pathlib import Path

SOURCES = ("placement", "global_routing")
INFINITE = 1e6


def read(path):
    if not path.exists():
        sys.exit(f"CORRELATE FAIL missing {path}")
    rows = {}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"CORRELATE FAIL {path} is empty")
    return rows


def spread(values):
    if not values:
        return "n/a"
    return f"{statistics.mean(values):+7.1f} {min(values):+7.1f} {max(values):+7.1f}"


def compare(folder, corner):
    extracted = read(folder / f"correlate_extraction_{corner}.tsv")
    lines = [f"corner {corner}: estimate minus extraction, ps (mean, min, max)"]
    lines.append(f"{'source':<15} {'class':<12} {'count':>6}  {'hold slack':>23}  {'setup slack':>23}  {'clock arrival':>23}")
    sources = [source for source in SOURCES if (folder / f"correlate_{source}_{corner}.tsv").exists()]
    if not sources:
        sys.exit(f"CORRELATE FAIL no estimate for {corner} in {folder}")
    for source in sources:
        estimated = read(folder / f"correlate_{source}_{corner}.tsv")
        classes = {}
        for name, row in extracted.items():
            if row["class"] == "mean_arrival":
                continue
            other = estimated.get(name)
            if other is None:
                continue
            entry = classes.setdefault(row["class"], ([], [], []))
            hold = (float(other["hold_slack"]), float(row["hold_slack"]))
            setup = (float(other["setup_slack"]), float(row["setup_slack"]))
            if max(abs(value) for value in hold) < INFINITE:
                entry[0].append(hold[0] - hold[1])
            if max(abs(value) for value in setup) < INFINITE:
                entry[1].append(setup[0] - setup[1])
            if row["clock"] != "none":
                entry[2].append(float(other["clock_arrival"]) - float(row["clock_arrival"]))
        for name in sorted(classes):
            hold, setup, arrival = classes[name]
            lines.append(f"{source:<15} {name:<12} {len(hold):>6}  {spread(hold):>23}  {spread(setup):>23}  {spread(arrival):>23}")
        for clock in ("core_clk", "cfg_clk"):
            if clock in estimated and clock in extracted:
                shift = float(estimated[clock]["clock_arrival"]) - float(extracted[clock]["clock_arrival"])
                lines.append(f"{source:<15} {clock + ' mean':<12} {'':>6}  {'':>23}  {'':>23}  {shift:+7.1f}")
    return lines


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    corners = sys.argv[2:] or ["slow", "fast", "typical"]
    for corner in corners:
        print("\n".join(compare(folder, corner)))
        print()


if __name__ == "__main__":
    main()

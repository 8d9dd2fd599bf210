"""Per-layer wire resistance and capacitance fitted to an extraction, for signal and clock nets apart.

usage: python3 flow/layer_rc.py REPORTS/layer_rc.csv (from flow/layer_rc.tcl)
"""
import csv
import sys

import numpy

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"LAYER_RC FAIL {sys.argv[1]} is empty")
    print(f"{'nets':<7} {'count':>6} {'quantity':<12} " + " ".join(f"{layer:>7}" for layer in LAYERS) + f" {'via':>7}")
    for kind in ("signal", "clock"):
        chosen = [row for row in rows if row["type"] == kind and float(row["capacitance_ff"]) > 0]
        if len(chosen) < 2 * len(LAYERS):
            sys.exit(f"LAYER_RC FAIL only {len(chosen)} {kind} nets")
        lengths = numpy.array([[float(row[layer]) for layer in LAYERS] for row in chosen])
        vias = numpy.array([float(row["vias"]) for row in chosen])
        capacitance = numpy.array([float(row["capacitance_ff"]) for row in chosen])
        resistance = numpy.array([float(row["resistance_ohm"]) for row in chosen])
        per_length = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
        per_length_and_via = numpy.linalg.lstsq(numpy.column_stack([lengths, vias]), resistance, rcond=None)[0]
        print(f"{kind:<7} {len(chosen):>6} {'fF/um':<12} " + " ".join(f"{value:7.4f}" for value in per_length))
        print(f"{kind:<7} {len(chosen):>6} {'ohm/um, via':<12} " + " ".join(f"{value:7.2f}" for value in per_length_and_via))
        print(f"{kind:<7} {len(chosen):>6} {'length um':<12} " + " ".join(f"{value:7.0f}" for value in lengths.sum(axis=0)))


if __name__ == "__main__":
    main()

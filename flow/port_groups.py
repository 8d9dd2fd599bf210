#!/usr/bin/env python3
"""The input port registers' clock and slack after extraction, read from flow/correlate.tcl's tables.

The tables are timed on the flow's extraction (final.spef) by the flow's OpenSTA session, so their slacks can
differ by a few picoseconds from sign-off's, which extracts on its own.

The registers whose D comes straight from a port are the loader's data registers (ld_data) and the
sequencer's challenge registers (chal_data); no cfg_clk register takes its D straight from the AXI write
data or address. For each group and corner this prints the registers' clock arrival as an offset from the
mean register arrival, from which the port budgets count, and the worst hold and setup slack at their D
pins; then the worst setup slack of the clock gate enables in front of them and of the ld_valid and
chal_valid cones (the loader's count, the sequencer's round and phase), which fault D1 of the design review
asks to keep at release 1.1's margin. Sign-off's window for the clock of a port register is 5% of the
period about the mean. The report fails on a missing table, an unparsed line, a missing mean or an empty
group.

usage: port_groups.py REPORTS
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")
GROUPS = (
    ("ld_data registers", re.compile(r"^u_loader/(high|low)_data\[\d+\]\S*/D$")),
    ("chal_data registers", re.compile(r"^u_seq/challenge\[\d+\]\S*/D$")),
)
SETUP_ONLY = (
    ("loader gate enables", re.compile(r"^u_loader/[^/]+/ENA$")),
    ("sequencer gate enables", re.compile(r"^u_seq/[^/]+/ENA$")),
    ("ld_valid cone: u_loader/count", re.compile(r"^u_loader/count\[\d+\]\S*/D$")),
    ("chal_valid and ld_valid cone: u_seq/round, u_seq/phase", re.compile(r"^u_seq/(round|phase)\[\d+\]\S*/D$")),
)
PERIOD_PS = 941.0


def read_table(path):
    rows = []
    mean = None
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "class", "clock", "clock_arrival", "hold_slack", "setup_slack"]:
            raise SystemExit(f"ERROR: {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"ERROR: {path}:{number}: unparsed line {line!r}")
            try:
                arrival, hold, setup = (float(value) for value in fields[3:])
            except ValueError:
                raise SystemExit(f"ERROR: {path}:{number}: unparsed line {line!r}")
            if fields[1] == "mean_arrival":
                if fields[0] == "core_clk":
                    mean = arrival
                continue
            rows.append((fields[0], arrival, hold, setup))
    if mean is None:
        raise SystemExit(f"ERROR: {path}: no mean arrival of core_clk")
    return mean, rows


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    reports = sys.argv[1]
    window = 0.05 * PERIOD_PS
    lines = [f"input port registers on the flow's extraction (final.spef, func), offsets from the mean register arrival of core_clk; "
             f"sign-off's window is +-{window:.2f} ps about the mean",
             f"{'group':<55} {'corner':<8} {'count':>5} {'offset min':>10} {'offset max':>10} "
             f"{'hold WNS':>9} {'setup WNS':>9}"]
    for corner in CORNERS:
        mean, rows = read_table(f"{reports}/correlate_extraction_{corner}.tsv")
        for name, pattern in GROUPS:
            members = [row for row in rows if pattern.match(row[0])]
            if not members:
                raise SystemExit(f"ERROR: {corner}: no endpoint of group {name}")
            offsets = [row[1] - mean for row in members]
            lines.append(f"{name:<55} {corner:<8} {len(members):>5} {min(offsets):>+10.1f} {max(offsets):>+10.1f} "
                         f"{min(row[2] for row in members):>+9.1f} {min(row[3] for row in members):>+9.1f}")
        for name, pattern in SETUP_ONLY:
            members = [row for row in rows if pattern.match(row[0])]
            if not members:
                raise SystemExit(f"ERROR: {corner}: no endpoint of group {name}")
            worst = min(members, key=lambda row: row[3])
            lines.append(f"{name:<55} {corner:<8} {len(members):>5} {'':>10} {'':>10} {'':>9} {worst[3]:>+9.1f}"
                         f"  {worst[0]}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

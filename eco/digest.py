#!/usr/bin/env python3
"""Digest of a layout's cells and places, pins, supply wiring and routed wires, from its DEF.

With --check, compares each section with a committed digest and fails on a difference.
"""

import argparse
import hashlib
import re
import sys

SECTIONS = ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def digest(path):
    sections = {}
    current = None
    hashes = {}
    counts = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"(DIEAREA|COMPONENTS|PINS|SPECIALNETS|NETS)\b", stripped)
                if match:
                    name = match.group(1)
                    if name in hashes:
                        sys.exit(f"digest: {path} has two {name} sections")
                    hashes[name] = hashlib.sha256()
                    counts[name] = 0
                    if name == "DIEAREA":
                        hashes[name].update(stripped.encode())
                        counts[name] = 1
                        continue
                    current = name
                continue
            if stripped == f"END {current}":
                current = None
                continue
            hashes[current].update(stripped.encode() + b"\n")
            if stripped.startswith("- "):
                counts[current] += 1
    if current is not None:
        sys.exit(f"digest: {path} ends inside {current}")
    missing = [name for name in SECTIONS if name not in hashes]
    if missing:
        sys.exit(f"digest: {path} has no {', '.join(missing)} section")
    for name in SECTIONS:
        sections[name] = (counts[name], hashes[name].hexdigest())
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="committed digest to compare with")
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    arguments = parser.parse_args()

    lines = []
    for item in arguments.defs:
        label, path = item.split("=", 1)
        for name, (count, value) in digest(path).items():
            lines.append(f"{label} {name} {count} {value}")
    if not arguments.check:
        print("\n".join(lines))
        return

    with open(arguments.check) as handle:
        committed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    differ = [line for line in lines if line not in committed]
    absent = [line for line in committed if line not in lines]
    for line in lines:
        print(("same   " if line in committed else "DIFFER ") + line)
    if differ or absent:
        for line in absent:
            print("committed " + line)
        sys.exit(f"digest: {len(differ)} sections differ from {arguments.check}, so this is not the committed base")
    print(f"digest: every section equals {arguments.check}")


if __name__ == "__main__":
    main()

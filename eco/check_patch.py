#!/usr/bin/env python3
"""Proof that the patched netlist computes the new design at every register that the patch reaches.

Each register's next state in the patched netlist (written from the database after the change) and in the
netlist synthesized from the patched RTL is cut out as a combinational cone over the registers, ports and bank
outputs, and Yosys proves the two equal for every value of those sources. Registers of the units given, and
every register whose cone holds a new cell, are compared; the rest keep the start netlist's cells unchanged.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import zlib
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch as netlists  # noqa: E402


def identifier(key):
    return "s_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + f"_{zlib.crc32(key.encode()) % 1000000}"


def expression(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({expression(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], pins)} {operator} {expression(tree[2], pins)})"


class Cones:
    def __init__(self, netlist, sources, constants, tag):
        self.netlist = netlist
        self.sources = sources
        self.constants = constants
        self.tag = tag
        self.names = {}
        self.lines = []
        self.inputs = set()
        self.cells = set()

    def wire(self, net):
        net = self.netlist.resolve(net)
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if current in self.sources:
                self.names[current] = identifier(self.sources[current])
                self.inputs.add(self.sources[current])
                stack.pop()
                continue
            if current in self.constants:
                self.names[current] = "1'b1" if self.constants[current] else "1'b0"
                stack.pop()
                continue
            if current not in self.netlist.driver:
                netlists.fail(f"{self.tag}: net {current} has no driver")
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: self.netlist.resolve(n) for p, n in pins.items()
                      if self.netlist.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.names]
            if missing:
                stack.extend(missing)
                continue
            tree = netlists.parse_function(self.netlist.library[master]["pins"][pin][1])
            wire = f"{self.tag}_{len(self.names)}"
            self.lines.append(f"  wire {wire} = {expression(tree, {p: self.names[n] for p, n in inputs.items()})};")
            self.names[current] = wire
            self.cells.add(name)
            stack.pop()
        return self.names[net]

    def next_state(self, endpoint, key):
        data = self.wire(endpoint["net"])
        enables = [self.wire(net) for net in endpoint.get("enables", [])]
        if not enables:
            return f"~{data}"
        state = identifier(key)
        self.inputs.add(key)
        enable = " & ".join(enables)
        return f"(({enable}) ? ~{data} : {state})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--new-cells", default="*eco_*", help="pattern of the patch's cell names")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    library = netlists.read_liberty(arguments.liberty)
    buses = netlists.bus_pins(arguments.lef)
    for master in buses:
        library.setdefault(master, {"pins": {}, "sequential": True})
    patched = netlists.Netlist(arguments.patched, library, buses)
    new = netlists.Netlist(arguments.new, library, buses)
    fixed = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    patched_endpoints = netlists.endpoints_of(patched)
    new_endpoints = netlists.endpoints_of(new)
    missing = sorted(set(new_endpoints) - set(patched_endpoints))
    if missing:
        netlists.fail(f"registers of the new netlist missing after the patch: {missing[:10]}")

    patched_cones = Cones(patched, netlists.sources_of(patched, fixed), constants(patched, fixed), "p")
    new_cones = Cones(new, netlists.sources_of(new, fixed), constants(new, fixed), "n")
    # registers reached from a new cell through logic
    touched = set()
    work = [name for name in patched.cells if fnmatch.fnmatch(name, arguments.new_cells)]
    seen = set(work)
    while work:
        name = work.pop()
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) != "output":
                continue
            for load, load_pin in patched.loads[patched.resolve(net)]:
                if load is None or load in seen:
                    continue
                if patched.kind(load) == "logic":
                    seen.add(load)
                    work.append(load)
                elif patched.kind(load) == "flop" and load_pin == "D":
                    touched.add(f"reg:{netlists.register_key(load)}")

    compared = []
    lines = []
    for key in sorted(new_endpoints):
        if not key.startswith("reg:"):
            continue
        in_unit = any(key[4:].startswith(unit) for unit in arguments.units)
        if not (in_unit or key in touched):
            continue
        left = patched_cones.next_state(patched_endpoints[key], key)
        right = new_cones.next_state(new_endpoints[key], key)
        lines.append(f"{left} == {right}")
        compared.append(key)
    missed = sorted(touched - set(compared))
    if missed:
        netlists.fail(f"registers reached from the patch but not compared: {missed[:10]}")
    if not compared:
        netlists.fail("no register to compare")

    failed = prove(patched_cones, new_cones, lines, compared, arguments.work)
    if failed:
        netlists.fail(f"the patched netlist differs from the new one at {len(failed)} registers: {failed[:10]}")
    print(f"PATCH PROVED {len(compared)} registers, cones of {len(patched_cones.cells)} and "
          f"{len(new_cones.cells)} cells over {len(patched_cones.inputs | new_cones.inputs)} sources")


def prove(left_cones, right_cones, lines, compared, work, models=None):
    """Items of the miter whose two sides differ for some value of the sources.

    All items are proved together; a counterexample marks every item that it breaks, and the proof runs again
    without them until it holds. Each pass is one SAT call on the whole miter.
    """
    if not compared:
        netlists.fail("nothing to compare")
    inputs = sorted(left_cones.inputs | right_cones.inputs)
    os.makedirs(work, exist_ok=True)
    failed = set()
    for attempt in range(len(compared) + 1):
        kept = [index for index in range(len(compared)) if index not in failed]
        if not kept:
            break
        miter = os.path.join(work, "miter.v")
        with open(miter, "w") as handle:
            handle.write("module miter (\n")
            handle.write(",\n".join(f"  input {identifier(key)}" for key in inputs))
            handle.write(f",\n  output [{len(kept) - 1}:0] equal\n);\n")
            handle.write("\n".join(left_cones.lines + right_cones.lines))
            for position, index in enumerate(kept):
                handle.write(f"\n  assign equal[{position}] = {lines[index]};")
            handle.write("\nendmodule\n")
        script = f"read_verilog {miter}; hierarchy -top miter; proc; opt_clean; " \
                 f"sat -prove equal {len(kept)}'b{'1' * len(kept)} -show-ports -timeout 1200"
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(work, f"prove_{attempt}.log"), "w") as handle:
            handle.write(log)
        if "SAT proof finished - no model found: SUCCESS!" in log:
            break
        model = re.search(r"^\s*\\equal\s+\S+\s+\S+\s+([01]+)\s*$", log, re.M)
        if "SAT proof finished - model found: FAIL!" not in log or not model:
            netlists.fail(f"no verdict from the proof (see {work}/prove_{attempt}.log): a proof that did not "
                          "finish fails")
        bits = model.group(1)
        broken = [kept[len(bits) - 1 - position] for position, bit in enumerate(bits) if bit == "0"]
        if models is not None:
            names = {identifier(key): key for key in inputs}
            values = {}
            for name, value in re.findall(r"^\s*\\(s_\S+)\s+\S+\s+\S+\s+([01])\s*$", log, re.M):
                if name in names:
                    values[names[name]] = int(value)
            models.append(values)
        if not broken:
            netlists.fail(f"the proof failed with every item equal (see {work}/prove_{attempt}.log)")
        failed.update(broken)
    with open(os.path.join(work, "compared.txt"), "w") as handle:
        for index, key in enumerate(compared):
            handle.write(f"{'differs' if index in failed else 'equal'} {key}\n")
    return [compared[index] for index in sorted(failed)]


def constants(netlist, fixed):
    return netlists.constants_of(netlist, fixed)


if __name__ == "__main__":
    main()

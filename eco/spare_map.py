#!/usr/bin/env python3
"""Metal-only change on spare cells.

Synthesizes the change's logic (a module whose ports a bindings file binds to nets of the routed netlist)
with a Liberty of the spare cells' types alone, assigns each of its cells to a free spare instance near the
cells that it connects to, and its registers to spare flip-flops of their clock, and writes the edits as
connections only: Tcl for eco/apply_edits.tcl.
"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch as netlists  # noqa: E402


def fail(message):
    print(f"spare_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# the Liberty header of the first file that holds a wanted cell, and the cells' groups
def restricted_liberty(paths, cells, out):
    header = None
    groups = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in cells or name in groups:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            groups[name] = text[match.start():index + 1]
            if header is None:
                header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
    missing = sorted(set(cells) - set(groups))
    if missing:
        fail(f"no Liberty group for {', '.join(missing)}")
    with open(out, "w") as handle:
        handle.write(header)
        for name in sorted(groups):
            handle.write(groups[name])
        handle.write("\n}\n")


def synthesize(source, top, liberty, work):
    netlist = os.path.join(work, f"{top}_mapped.v")
    script = os.path.join(work, f"{top}.ys")
    with open(script, "w") as handle:
        # the spare types as black boxes, so that cells that the change instantiates stay as written
        handle.write(f"read_liberty -lib {liberty}\n"
                     f"read_verilog {source}\n"
                     f"synth -flatten -top {top}\n"
                     f"abc -liberty {liberty}\n"
                     "opt_clean -purge\n"
                     f"stat -liberty {liberty}\n"
                     f"write_verilog -noattr -noexpr {netlist}\n")
    log = os.path.join(work, f"{top}_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys failed on {source}, see {log}")
    return netlist


# cells and port connections of yosys's mapped netlist
def read_mapped(path):
    text = read_text(path)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    cells = []
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|wire)\b", statement):
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            aliases[assignment.group(1)] = assignment.group(2)
            continue
        instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement {statement[:80]}")
        pins = {pin.group(1): pin.group(2).strip() for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3))}
        cells.append((instance.group(2).lstrip("\\"), instance.group(1), pins))
    return cells, aliases


def read_bindings(path):
    inputs, registers, outputs, output_loads = {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "input" and len(fields) == 3:
                inputs[fields[1]] = fields[2]
            elif fields[0] == "register" and len(fields) == 5:
                # register NAME CLOCK D_PORT QN_PORT
                registers[fields[1]] = {"clock": fields[2], "d": fields[3], "qn": fields[4]}
            elif fields[0] == "output" and len(fields) == 3:
                outputs[fields[1]] = fields[2]
            elif fields[0] == "output" and len(fields) == 4:
                # output PORT NET CELL/PIN: the port's net takes that one load of the net
                outputs[fields[1]] = fields[2]
                output_loads[fields[1]] = tuple(fields[3].rsplit("/", 1))
            else:
                fail(f"{path}:{number}: unparsed line")
    return inputs, registers, outputs, output_loads


def read_spares(path):
    spares = []
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            spares.append(dict(zip(header, fields)))
    return spares


def write_table(path, spares, roles, cells, flops, taken, arguments):
    release = arguments.release
    kinds = collections.OrderedDict()
    for spare in spares:
        if spare["kind"] == "tie":
            continue
        key = (spare["master"], spare["level"])
        entry = kinds.setdefault(key, [0, 0, 0])
        entry[0] += 1
        entry[1] += spare["name"] in taken
        entry[2] += spare["name"] in roles
    lines = [f".. generated by eco/spare_map.py from {os.path.basename(arguments.spares)}, {arguments.change} and {arguments.bindings}", "",
             f"The spare cells of release 2.0, those that earlier changes and release {release} use, and those left for a later change.",
             "Ties are not counted, and a used spare keeps its name and place.", "",
             ".. list-table:: spare cells by type", "   :header-rows: 1", "",
             "   * - cell", "     - inputs or clock", "     - release 2.0", "     - used before",
             f"     - used by release {release}", "     - left"]
    for (master, level), (count, before, used) in kinds.items():
        lines += [f"   * - {master}", f"     - {level}", f"     - {count}", f"     - {before}", f"     - {used}",
                  f"     - {count - before - used}"]
    total = sum(entry[0] for entry in kinds.values())
    before_total = sum(entry[1] for entry in kinds.values())
    used_total = sum(entry[2] for entry in kinds.values())
    lines += ["", f"Of the {total} spare cells, earlier changes use {before_total} and release {release} uses {used_total}, "
              f"and {total - before_total - used_total} are left.", "",
              f".. list-table:: spares used by release {release}", "   :header-rows: 1", "",
              "   * - spare", "     - group", "     - cell", "     - role"]
    group = {spare["name"]: spare["group"] for spare in spares}
    for spare in sorted(roles):
        role = roles[spare]
        if role.startswith("register "):
            master = "SDFHx1_ASAP7_75t_L"
            role = role.split()[1]
        else:
            master = cells[role][1]
            role = f"cell {role} of the change"
        lines += [f"   * - {spare}", f"     - {group[spare]}", f"     - {master}", f"     - {role}"]
    groups = collections.OrderedDict()
    for spare in spares:
        if spare["kind"] == "tie":
            continue
        entry = groups.setdefault(spare["group"], [0, 0, 0, 0])
        index = 0 if spare["kind"] == "logic" else 2
        entry[index] += 1
        entry[index + 1] += spare["name"] in roles or spare["name"] in taken
    lines += ["", ".. list-table:: spares left by group", "   :header-rows: 1", "",
              "   * - group", "     - logic cells left", "     - flip-flops left"]
    for name, (logic, logic_used, flops_count, flops_used) in groups.items():
        lines += [f"   * - {name}", f"     - {logic - logic_used} of {logic}", f"     - {flops_count - flops_used} of {flops_count}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--locations", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="the spares that the change uses, one a line")
    parser.add_argument("--table", required=True, help="the spares left, as reStructuredText")
    parser.add_argument("--release", default="2.1", help="the release that the change makes")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    library = netlists.read_liberty(arguments.liberty)
    start = netlists.Netlist(arguments.netlist, library, netlists.bus_pins(arguments.lef))
    with open(arguments.locations) as handle:
        places = json.load(handle)
    spares = read_spares(arguments.spares)
    inputs, registers, outputs, output_loads = read_bindings(arguments.bindings)
    top = os.path.splitext(os.path.basename(arguments.change))[0]

    # free spares: every input on a tie net and the output open
    tie_nets = set()
    for spare in spares:
        if spare["kind"] == "tie":
            master, pins = start.cells[spare["name"]]
            tie_nets.update(start.resolve(net) for net in pins.values())
    free = collections.defaultdict(list)
    for spare in spares:
        if spare["kind"] == "tie":
            continue
        name = spare["name"]
        if name not in start.cells:
            fail(f"spare {name} is not in the netlist")
        master, pins = start.cells[name]
        if spare["kind"] == "logic":
            used = [pin for pin, net in pins.items() if start.direction(master, pin) == "output" or start.resolve(net) not in tie_nets]
            if used:
                continue
            free[master].append(name)
        elif spare["kind"] == "flop":
            if start.resolve(pins.get("D", "")) not in tie_nets:
                continue
            free[("flop", spare["level"])].append(name)

    # the change synthesized on the logic spares' types
    logic_types = sorted({spare["master"] for spare in spares if spare["kind"] == "logic"})
    liberty = os.path.join(arguments.work, "spare_cells.lib")
    restricted_liberty(arguments.liberty, logic_types, liberty)
    mapped, aliases = read_mapped(synthesize(arguments.change, top, liberty, arguments.work))
    if aliases:
        fail(f"the mapped netlist joins nets by assign ({', '.join(sorted(aliases))}), which the edits cannot express")

    # every bound input net and every moved load exists in the start netlist
    for port, net in inputs.items():
        if net not in start.driver and net not in start.ports:
            fail(f"input {port}: no net {net} with a driver")
    for port, net in outputs.items():
        if not start.loads.get(net):
            fail(f"output {port}: net {net} has no load to take")
        if port in output_loads and output_loads[port] not in start.loads[net]:
            fail(f"output {port}: {'/'.join(output_loads[port])} is not a load of net {net}")

    def centre(net):
        points = [places[cell] for cell, pin in start.loads.get(net, []) if cell]
        if net in start.driver:
            points.append(places[start.driver[net][0]])
        if not points:
            fail(f"net {net} has no placed pin")
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # the registers on spare flip-flops of their clock, nearest the mean of their logic's anchors
    port_net = dict(inputs)
    anchors = collections.defaultdict(list)
    for name, cell_type, pins in mapped:
        for pin, signal in pins.items():
            if signal in inputs:
                anchors[name].append(centre(inputs[signal]))
            if signal in outputs:
                anchors[name].append(centre(outputs[signal]))
    assigned = {}
    flops = {}
    for register, entry in registers.items():
        near = [point for name, cell_type, pins in mapped for point in anchors[name]
                if entry["d"] in pins.values() or entry["qn"] in pins.values()]
        if not near:
            fail(f"register {register}: no logic reaches it")
        point = (sum(x for x, y in near) / len(near), sum(y for x, y in near) / len(near))
        pool = free[("flop", entry["clock"])]
        pool = [spare for spare in pool if spare not in assigned.values()]
        if not pool:
            fail(f"register {register}: no free {entry['clock']} spare flip-flop")
        spare = min(pool, key=lambda name: (math.dist(places[name], point), name))
        flops[register] = spare
        assigned[f"register {register}"] = spare
        master, pins = start.cells[spare]
        port_net[entry["qn"]] = start.resolve(pins["QN"])
        anchors_point = places[spare]
        for name, cell_type, cell_pins in mapped:
            if entry["qn"] in cell_pins.values() or entry["d"] in cell_pins.values():
                anchors[name].append(anchors_point)

    # logic cells placed by their anchors and neighbours, then to the nearest free spare of their type
    nets_of = collections.defaultdict(set)
    for name, cell_type, pins in mapped:
        for signal in pins.values():
            nets_of[signal].add(name)
    position = {}
    default = tuple(sum(c) / 2 for c in zip(*[centre(net) for net in inputs.values()][:2]))
    for name, cell_type, pins in mapped:
        points = anchors[name]
        position[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) if points else default
    for _ in range(50):
        for name, cell_type, pins in mapped:
            points = list(anchors[name])
            for signal in pins.values():
                points += [position[other] for other in nets_of[signal] if other != name]
            position[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    order = sorted(mapped, key=lambda cell: (-len(anchors[cell[0]]), cell[0]))
    cells = {}
    for name, cell_type, pins in order:
        pool = [spare for spare in free.get(cell_type, []) if spare not in assigned.values()]
        if not pool:
            fail(f"cell {name}: no free {cell_type} spare")
        spare = min(pool, key=lambda spare: (math.dist(places[spare], position[name]), spare))
        assigned[name] = spare
        cells[name] = (spare, cell_type, pins)

    # the edits: new nets for the change's internal nets and outputs, then each pin's connection
    new_nets = {}
    lines = [f"# generated by eco/spare_map.py from {arguments.change} and {arguments.bindings}; do not edit"]
    def net_for(signal):
        if signal in port_net:
            return port_net[signal]
        if signal not in new_nets:
            new_nets[signal] = f"{top}_{re.sub(r'[^A-Za-z0-9]+', '_', signal).strip('_')}"
            lines.append(f"eco_net {{{new_nets[signal]}}}")
        return new_nets[signal]

    connections = []
    for name in sorted(cells):
        spare, cell_type, pins = cells[name]
        for pin in sorted(pins):
            connections.append((spare, pin, net_for(pins[pin])))
    for register in sorted(registers):
        entry = registers[register]
        connections.append((flops[register], "D", net_for(entry["d"])))
    for port in sorted(outputs):
        loads = [output_loads[port]] if port in output_loads else start.loads[outputs[port]]
        for cell, pin in sorted(loads, key=lambda load: (load[0] or "", load[1])):
            if cell is None:
                fail(f"output {port}: net {outputs[port]} drives a port, which a metal-only change cannot move")
            connections.append((cell, pin, net_for(port)))
    for spare, pin, net in connections:
        lines.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    used = collections.Counter()
    report = [f"change {top}: {len(cells)} logic cells and {len(flops)} flip-flops on spares"]
    for name in sorted(cells):
        spare, cell_type, pins = cells[name]
        used[cell_type] += 1
        report.append(f"cell {spare} {cell_type} at {places[spare][0]:.2f} {places[spare][1]:.2f}, "
                      f"{math.dist(places[spare], position[name]):.1f} um from its ideal place")
    for register in sorted(flops):
        used["SDFHx1 " + registers[register]["clock"]] += 1
        report.append(f"register {register} {flops[register]} at {places[flops[register]][0]:.2f} {places[flops[register]][1]:.2f}")
    for cell_type, count in sorted(used.items()):
        left = len(free.get(cell_type, [])) if not cell_type.startswith("SDFHx1 ") else len(free[("flop", cell_type.split()[1])])
        report.append(f"type {cell_type}: {count} used, {left - count} left")
    report.append(f"new nets {len(new_nets)}, connections {len(connections)}")
    touched = sorted({net for spare, pin, net in connections} |
                     {start.resolve(start.cells[spare][1][pin]) for spare, pin, net in connections
                      if pin in start.cells[spare][1]})
    report.append(f"nets touched {len(touched)}")
    report += [f"net {net}" for net in touched]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    roles = {spare: name for name, spare in assigned.items()}
    with open(arguments.used, "w") as handle:
        handle.write("".join(f"{spare}\n" for spare in sorted(roles)))
    taken = {spare["name"] for spare in spares if spare["kind"] != "tie"} - {name for pool in free.values() for name in pool}
    write_table(arguments.table, spares, roles, cells, flops, taken, arguments)
    print("\n".join(report[:len(cells) + len(flops) + len(used) + 3]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

Compares the start netlist (the routed database's) with the netlist synthesized from the patched RTL, register by
register, and writes the cells and connections that make the start netlist compute the new design. Both netlists
are flat, as OpenROAD writes them, and registers keep their synthesized names.

A register's next state is compared on random values of every register, port and bank output, and then proved
with Yosys, since a difference that only a wide comparison shows can hide from the samples. A changed register is
mended first by rectification: one net of its cone, whose fan-in holds no input port, takes a function of the
new netlist, so that the paths from the late input ports keep the start netlist's cells. A register that this
leaves wrong takes the new netlist's cone, copied cell by cell back to the first nets that already carry the
same function. Every reused net and every rectification is proved. Cells left without a load are removed, and
new registers are scan flip-flops on an ungated clock with their enable made in logic.
"""

import argparse
import collections
import os
import fnmatch
import gzip
import json
import random
import re
import sys

WIDTH = 1 << 13
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"patch: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def parse_function(text):
    tokens = re.findall(r"\w+|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def read_netlist(path, library):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    cells = {}
    aliases = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            aliases.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement {statement[:80]}")
        master, name = instance.group(1), net_name(instance.group(2))
        if master not in library:
            # taps and other cells without a signal pin are not in the Liberty
            if not instance.group(3).strip():
                continue
            fail(f"{path}: {name} is a {master}, which no Liberty file holds")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", instance.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = net_name(value)
        cells[name] = (master, pins)
    return ports, cells, aliases


class Netlist:
    def __init__(self, path, library, buses):
        self.ports, self.cells, aliases = read_netlist(path, library)
        self.library = library
        self.buses = buses
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = self.resolve(right)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[self.resolve(port)].append((None, port))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        pins = self.library[master]["pins"]
        if pin in pins:
            return pins[pin][0]
        bus = re.sub(r"\[\d+\]$", "", pin)
        return self.buses.get(master, {}).get(bus)

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("DFF", "SDF", "ASYNC")):
            return "flop"
        if self.library[master]["sequential"] or master in self.buses:
            return "macro"
        return "logic"


def register_key(name):
    return name.split("$")[0]


def bus_pins(lef_paths):
    buses = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    buses[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    buses[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return buses


# simulation of every net on random source values

class Simulator:
    def __init__(self, netlist, sources, constants):
        self.netlist = netlist
        self.values = dict(sources)
        self.constants = constants
        self.trees = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.netlist.library[master]["pins"][pin][1]
            if function is None:
                fail(f"{master}/{pin} has no function")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constants:
                self.values[current] = self.constants[current]
                stack.pop()
                continue
            if current not in self.netlist.driver:
                fail(f"net {current} has no driver and is not a source")
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            if self.netlist.kind(name) != "logic":
                fail(f"net {current} is driven by {name} ({master}), which is not a source")
            inputs = [self.netlist.resolve(pins[p]) for p in pins
                      if self.netlist.direction(master, p) == "input"]
            missing = [n for n in inputs if n not in self.values and n not in self.constants]
            if missing:
                stack.extend(missing)
                continue
            tree = self.tree(master, pin)
            values = {p: self.values.get(self.netlist.resolve(n), self.constants.get(self.netlist.resolve(n)))
                      for p, n in pins.items() if self.netlist.direction(master, p) == "input"}
            self.values[current] = evaluate(tree, values)
            stack.pop()
        return self.values[net]


class Support:
    """Sources in a net's fan-in, as a bit set over the source keys."""

    def __init__(self, netlist, sources, order):
        self.netlist = netlist
        self.bits = {net: 1 << order[key] for net, key in sources.items()}
        self.extra = {}

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.extra:
            return self.extra[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.bits:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.bits[current] = 0
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            if self.netlist.kind(name) != "logic":
                self.bits[current] = 0
                stack.pop()
                continue
            inputs = [self.netlist.resolve(n) for p, n in pins.items()
                      if self.netlist.direction(master, p) == "input"]
            missing = [n for n in inputs if n not in self.bits]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for n in inputs:
                bits |= self.bits[n]
            self.bits[current] = bits
            stack.pop()
        return self.bits[net]


def source_words(keys, seed):
    # sources are drawn with biases from 1/32 to 31/32, so that wide conjunctions are seen true in some samples
    generator = random.Random(seed)
    slice_width = WIDTH // 8
    words = {}
    for key in sorted(keys):
        word = 0
        for index, depth in enumerate((1, 1, 2, 2, 3, 3, 5, 5)):
            part = generator.getrandbits(slice_width)
            for _ in range(depth - 1):
                part = part & generator.getrandbits(slice_width) if index % 2 else part | generator.getrandbits(slice_width)
            word |= part << (index * slice_width)
        words[key] = word
    return words


# sources, endpoints and clock enables

def clock_enables(netlist, net):
    enables = []
    seen = set()
    net = netlist.resolve(net)
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        kind = netlist.kind(name)
        if kind == "gate":
            enables.append(netlist.resolve(pins["ENA"]))
            net = netlist.resolve(pins["CLK"])
        elif kind == "logic":
            inputs = [p for p in pins if netlist.direction(master, p) == "input"]
            if len(inputs) != 1:
                fail(f"clock net {net} passes {name} ({master}), which is not a buffer or inverter")
            net = netlist.resolve(pins[inputs[0]])
        else:
            fail(f"clock net {net} is driven by {name} ({master})")
    root = net if net not in netlist.driver else None
    return root, enables


def sources_of(netlist, fixed):
    sources = {}
    for port, direction in netlist.ports.items():
        if direction == "input" and port not in fixed:
            sources[netlist.resolve(port)] = f"port:{port}"
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "output":
                continue
            if kind == "flop":
                sources[netlist.resolve(net)] = f"reg:{register_key(name)}"
            elif kind == "macro":
                sources[netlist.resolve(net)] = f"macro:{name}/{pin}"
    return sources


def endpoints_of(netlist):
    endpoints = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "flop":
            root, enables = clock_enables(netlist, pins["CLK"])
            endpoints[f"reg:{register_key(name)}"] = {"cell": name, "pin": "D", "net": netlist.resolve(pins["D"]),
                                                      "enables": enables, "clock": root}
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and pin != "clk":
                    endpoints[f"macro:{name}/{pin}"] = {"cell": name, "pin": pin, "net": netlist.resolve(net)}
    for port, direction in netlist.ports.items():
        if direction == "output":
            endpoints[f"out:{port}"] = {"cell": None, "pin": port, "net": netlist.resolve(port)}
    return endpoints


def constants_of(netlist, fixed):
    constants = {}
    for port, value in fixed.items():
        constants[netlist.resolve(port)] = MASK if value else 0
    for name, (master, pins) in netlist.cells.items():
        if not pins:
            continue
        if master.startswith("TIEHI"):
            constants[netlist.resolve(next(iter(pins.values())))] = MASK
        elif master.startswith("TIELO"):
            constants[netlist.resolve(next(iter(pins.values())))] = 0
    return constants


def next_state(simulator, endpoint, state):
    data = simulator.value(endpoint["net"])
    if "enables" not in endpoint:
        return data
    enable = MASK
    for net in endpoint["enables"]:
        enable &= simulator.value(net)
    return (enable & (data ^ MASK)) | ((enable ^ MASK) & state)


# the patch

class Patch:
    def __init__(self, start, new, start_sim, new_sim, locations, prefix_of):
        self.start = start
        self.new = new
        self.start_sim = start_sim
        self.new_sim = new_sim
        self.locations = locations
        self.prefix_of = prefix_of
        self.cells = {}
        self.nets = []
        self.copied = {}
        self.inverted = {}
        self.resolved = {}
        self.index = collections.defaultdict(list)
        self.count = 0
        self.verdicts = {}
        self.used = set()
        self.input_buffers = {}
        for net, value in start_sim.values.items():
            if net in start.driver and self.reusable(net, value):
                self.index[value].append(net)

    def reusable(self, net, value):
        name, pin = self.start.driver[net]
        if self.start.kind(name) not in ("logic", "flop", "macro"):
            return False
        return not self.start.cells[name][0].startswith(("TIEHI", "TIELO"))

    def new_name(self, unit, kind):
        self.count += 1
        return f"{unit}eco_{kind}{self.count}"

    def nearest(self, nets, near):
        if not self.locations or near is None or near not in self.locations:
            return min(nets, key=lambda n: (n in self.start.driver, len(self.start.loads.get(n, [])), n))
        x, y = self.locations[near]

        def distance(net):
            if net not in self.start.driver:
                return 0
            driver = self.start.driver[net][0]
            if driver in self.locations:
                return abs(self.locations[driver][0] - x) + abs(self.locations[driver][1] - y)
            return float("inf")
        return min(nets, key=lambda n: (distance(n), len(self.start.loads.get(n, [])), n))

    def add_cell(self, name, master, connections):
        self.cells[name] = {"master": master, "connections": connections}

    def add_net(self, name, value):
        self.nets.append(name)

    def inverter(self, net, unit):
        if net not in self.inverted:
            name = self.new_name(unit, "cell")
            output = self.new_name(unit, "net")
            self.add_cell(name, "INVx1_ASAP7_75t_R", {"A": net, "Y": output})
            self.add_net(output, self.start_sim.values[net] ^ MASK)
            self.start_sim.values[output] = self.start_sim.values[net] ^ MASK
            self.inverted[net] = output
        return self.inverted[net]

    def resolve(self, net, near, sources):
        net = self.new.resolve(net)
        if net in self.resolved:
            return self.resolved[net]
        value = self.new_sim.value(net)
        key = sources.get(net)
        # an existing net stands in only with the same samples and the same sources in its fan-in
        support = self.new_support.of(net)
        same = [n for n in self.index.get(value, []) if self.start_support.of(n) == support
                and self.verdicts.get((net, n, 0), True)]
        inverse = [n for n in self.index.get(value ^ MASK, []) if self.start_support.of(n) == support
                   and self.verdicts.get((net, n, 1), True)]
        if key is not None and key.startswith("port:") and key in self.source_nets:
            result = self.port_net(key, value, support, near)
        elif key is not None and key in self.source_nets:
            result = self.source_nets[key]
        elif same and self.reusable_new(net, value):
            result = self.nearest(same, near)
            self.used.add((net, result, 0))
        elif inverse and self.reusable_new(net, value):
            unit = self.prefix_of(self.new.driver[net][0]) if net in self.new.driver else ""
            existing = self.nearest(inverse, near)
            self.used.add((net, existing, 1))
            result = self.inverter(existing, unit)
            self.start_support.extra[result] = support
        else:
            result = self.copy(net, near, sources)
        self.resolved[net] = result
        return result

    def port_net(self, key, value, support, near):
        # A new load goes on a buffered copy of an input port, never on the port's own net. A port that had no
        # load gets an input buffer of its own.
        port = self.source_nets[key]
        copies = [n for n in self.index.get(value, []) if n != port and self.start_support.of(n) == support]
        if copies:
            return self.nearest(copies, near)
        if port not in self.input_buffers:
            name = self.new_name("", "input")
            output = self.new_name("", "net")
            self.add_cell(name, "BUFx2_ASAP7_75t_R", {"A": port, "Y": output})
            self.add_net(output, value)
            self.start_sim.values[output] = value
            self.start_support.extra[output] = support
            self.index[value].append(output)
            self.input_buffers[port] = output
        return self.input_buffers[port]

    def reusable_new(self, net, value):
        # a constant sample needs a tie cell, not a net that happened to stay constant
        return 0 < value < MASK

    def copy(self, net, near, sources):
        if net not in self.new.driver:
            fail(f"new netlist: net {net} has no driver and no source")
        name, pin = self.new.driver[net]
        master, pins = self.new.cells[name]
        if self.new.kind(name) != "logic":
            fail(f"new netlist: net {net} is driven by {name} ({master}), which is not logic or a known register")
        if name not in self.copied:
            unit = self.prefix_of(name)
            cell = self.new_name(unit, "cell")
            connections = {}
            for input_pin, input_net in pins.items():
                if self.new.direction(master, input_pin) == "input":
                    connections[input_pin] = self.resolve(input_net, near, sources)
            outputs = {}
            for output_pin, output_net in pins.items():
                if self.new.direction(master, output_pin) == "output":
                    output = self.new_name(unit, "net")
                    connections[output_pin] = output
                    outputs[self.new.resolve(output_net)] = output
            self.add_cell(cell, master, connections)
            for new_net, output in outputs.items():
                value = self.new_sim.value(new_net)
                self.start_sim.values[output] = value
                self.start_support.extra[output] = self.new_support.of(new_net)
                self.add_net(output, value)
                self.resolved[new_net] = output
            self.copied[name] = cell
        return self.resolved[net]


# rectification: an existing net of a changed register's cone takes a new function

def fanout_cells(netlist, net, limit):
    """Logic cells downstream of a net in topological order, and the registers whose data it reaches."""
    registers = set()
    order = []
    pending = [net]
    reach = set()
    while pending:
        current = pending.pop()
        for load, pin in netlist.loads.get(current, []):
            if load is None:
                return None, None
            kind = netlist.kind(load)
            if kind == "logic":
                if load not in reach:
                    reach.add(load)
                    if len(reach) > limit:
                        return None, None
                    master, pins = netlist.cells[load]
                    for output_pin, output in pins.items():
                        if netlist.direction(master, output_pin) == "output":
                            pending.append(netlist.resolve(output))
            elif kind == "flop" and pin == "D":
                registers.add(f"reg:{register_key(load)}")
            else:
                return None, None
    # topological order by repeated relaxation over the small set
    placed = set()
    remaining = set(reach)
    while remaining:
        progress = False
        for name in sorted(remaining):
            master, pins = netlist.cells[name]
            inputs = [netlist.resolve(n) for p, n in pins.items() if netlist.direction(master, p) == "input"]
            if all(netlist.driver.get(n, (None,))[0] not in remaining or netlist.driver[n][0] == name
                   for n in inputs):
                order.append(name)
                placed.add(name)
                progress = True
        remaining -= placed
        if not progress:
            return None, None
    return order, registers


def overlay(simulator, order, net, value):
    netlist = simulator.netlist
    values = {net: value}
    for name in order:
        master, pins = netlist.cells[name]
        inputs = {}
        for p, n in pins.items():
            if netlist.direction(master, p) == "input":
                n = netlist.resolve(n)
                inputs[p] = values[n] if n in values else simulator.value(n)
        for p, n in pins.items():
            if netlist.direction(master, p) == "output":
                values[netlist.resolve(n)] = evaluate(simulator.tree(master, p), inputs)
    return values


def endpoint_state(simulator, endpoint, state, values):
    data = values.get(endpoint["net"])
    if data is None:
        data = simulator.value(endpoint["net"])
    enable = MASK
    for net in endpoint["enables"]:
        enable &= values.get(net, simulator.value(net)) if net not in values else values[net]
    return (enable & (data ^ MASK)) | ((enable ^ MASK) & state)


def rectify(start, start_sim, new_sim, changed, start_endpoints, new_endpoints, words, pool_start, pool_new,
            late, start_support, new_support, verify):
    """Substitutions of an existing net by a net of either netlist that fix changed registers.

    A net may take a new value only where every register that it reaches keeps its new next state, so a
    register outside the change never moves. Neither the net nor its new function may read an input port.
    Among the nets that fix the most registers, one already in the block is taken before one to be built.
    """
    open_registers = set(changed)
    substitutions = []
    targets = {key: next_state(new_sim, new_endpoints[key], words.get(key, 0)) for key in new_endpoints
               if key.startswith("reg:")}
    cone_nets = set()
    for key in changed:
        stack = [start.resolve(start_endpoints[key]["net"])]
        while stack:
            net = stack.pop()
            if net in cone_nets or net not in start.driver:
                continue
            name, pin = start.driver[net]
            if start.kind(name) != "logic":
                continue
            cone_nets.add(net)
            master, pins = start.cells[name]
            stack.extend(start.resolve(n) for p, n in pins.items() if start.direction(master, p) == "input")
    rejected = set()
    used_nets = set()
    while open_registers:
        best = None
        for net in sorted(cone_nets):
            if net in used_nets or start_support.of(net) & late:
                continue
            order, registers = fanout_cells(start, net, 300)
            if order is None or not (registers & open_registers):
                continue
            values = {value: overlay(start_sim, order, net, value) for value in (0, MASK)}
            care = 0
            required = 0
            fixed = []
            valid = True
            for key in sorted(registers, key=lambda k: (k in open_registers, k)):
                endpoint = start_endpoints[key]
                state = words.get(key, 0)
                low = endpoint_state(start_sim, endpoint, state, values[0])
                high = endpoint_state(start_sim, endpoint, state, values[MASK])
                target = targets[key]
                depends = low ^ high
                if (low ^ target) & ~depends & MASK:
                    if key not in open_registers:
                        valid = False
                        break
                    continue
                wanted = ~(target ^ high) & depends & MASK
                if (care & depends) & (required ^ wanted):
                    if key not in open_registers:
                        valid = False
                        break
                    continue
                care |= depends
                required |= wanted
                if key in open_registers:
                    fixed.append(key)
            if not valid or not fixed:
                continue
            downstream = {start.resolve(n) for name in order for p, n in start.cells[name][1].items()
                          if start.direction(start.cells[name][0], p) == "output"}
            if any(item["with"] in downstream and item["kind"] == "start" for item in substitutions):
                continue
            # the new function may only read sources that the fixed registers' new cones read
            allowed = 0
            for key in fixed:
                allowed |= new_support.of(new_endpoints[key]["net"])
                for enable in new_endpoints[key]["enables"]:
                    allowed |= new_support.of(enable)
            for kind, pool, simulator, support in (("start", pool_start, start_sim, start_support),
                                                   ("new", pool_new, new_sim, new_support)):
                for candidate in pool:
                    if kind == "start" and (candidate == net or candidate in downstream):
                        continue
                    if (net, kind, candidate) in rejected or support.of(candidate) & (~allowed | late):
                        continue
                    value = simulator.value(candidate)
                    if (value ^ required) & care:
                        continue
                    score = (len(fixed), kind == "start", -bin(support.of(candidate)).count("1"))
                    if best is None or score > best[0]:
                        best = (score, net, kind, candidate, fixed, order)
        if best is None:
            break
        score, net, kind, candidate, fixed, order = best
        downstream = {start.resolve(n) for name in order for p, n in start.cells[name][1].items()
                      if start.direction(start.cells[name][0], p) == "output"}
        item = {"net": net, "kind": kind, "with": candidate, "fixes": sorted(fixed),
                "downstream": sorted(downstream | {net})}
        # samples can agree by chance where the net matters rarely, so each substitution is proved
        _, registers = fanout_cells(start, net, 300)
        # registers outside the change must prove equal; a changed one that does not stays open
        differing = set(verify(substitutions + [item], sorted(registers)))
        proved = [key for key in fixed if key not in differing]
        if differing - open_registers or not proved:
            print(f"rectification: {net} by {kind} {candidate} for {len(fixed)} registers did not prove")
            rejected.add((net, kind, candidate))
            continue
        fixed = proved
        item["fixes"] = sorted(fixed)
        print(f"rectification: {net} by {kind} {candidate} fixes {len(fixed)} registers")
        substitutions.append(item)
        used_nets.add(net)
        value = (start_sim if kind == "start" else new_sim).value(candidate)
        updated = overlay(start_sim, order, net, value)
        start_sim.values.update(updated)
        open_registers -= set(fixed)
    return substitutions, sorted(open_registers)


def unit_prefix(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


def build(arguments, start, new, start_sim, new_sim, start_sources, new_sources, start_endpoints, new_endpoints,
          words, changed, added, verdicts, substitutions):
    start_sim = Simulator(start, dict(start_sim.values), start_sim.constants)
    order = {key: index for index, key in enumerate(sorted(set(start_sources.values()) | set(new_sources.values())))}
    start_by_key = {key: net for net, key in start_sources.items()}
    patch = Patch(start, new, start_sim, new_sim, arguments.locations and json.load(open(arguments.locations)),
                  unit_prefix)
    patch.verdicts = verdicts
    # nets behind a substituted net carry new functions, so they are never reused
    moved_nets = set()
    for item in substitutions:
        moved_nets.update(item["downstream"])
    for value in list(patch.index):
        patch.index[value] = [n for n in patch.index[value] if n not in moved_nets]
    patch.source_nets = dict(start_by_key)
    patch.start_support = Support(start, start_sources, order)
    patch.new_support = Support(new, new_sources, order)

    # new registers: scan flip-flops on an ungated leaf, enable in logic
    flops = []
    for key in added:
        if not key.startswith("reg:"):
            fail(f"new endpoint {key} is not a register")
        endpoint = new_endpoints[key]
        name = endpoint["cell"]
        # a bracket inside a net's name stops the power check's VCD reader, so the name has none
        output = patch.new_name(unit_prefix(name), "state")
        patch.source_nets[key] = output
        start_sim.values[output] = words[key]
        patch.start_support.bits[output] = 1 << order[key]
        patch.nets.append(output)
        flops.append({"name": name, "master": arguments.flop, "QN": output, "clock": endpoint["clock"]})

    reconnect = []
    for item in substitutions:
        if item["kind"] == "start":
            net = item["with"]
        else:
            net = patch.resolve(item["with"], None, new_sources)
        for load, pin in start.loads[item["net"]]:
            reconnect.append({"instance": load, "pin": pin, "net": net})
    for key in changed:
        endpoint = new_endpoints[key]
        start_endpoint = start_endpoints[key]
        enable_new = MASK
        for net in endpoint["enables"]:
            enable_new &= new_sim.value(net)
        enable_start = MASK
        for net in start_endpoint["enables"]:
            enable_start &= start_sim.value(net)
        if enable_new != enable_start:
            fail(f"{key}: its clock enable changed, which a change of its data input cannot make")
        net = patch.resolve(endpoint["net"], start_endpoint["cell"], new_sources)
        reconnect.append({"instance": start_endpoint["cell"], "pin": "D", "net": net})

    for flop in flops:
        key = f"reg:{register_key(flop['name'])}"
        endpoint = new_endpoints[key]
        unit = unit_prefix(flop["name"])
        data = patch.resolve(endpoint["net"], None, new_sources)
        if endpoint["enables"]:
            enable = patch.resolve(endpoint["enables"][0], None, new_sources)
            for other in endpoint["enables"][1:]:
                both = patch.new_name(unit, "net")
                cell = patch.new_name(unit, "cell")
                patch.add_cell(cell, "AND2x2_ASAP7_75t_R",
                               {"A": enable, "B": patch.resolve(other, None, new_sources), "Y": both})
                patch.nets.append(both)
                enable = both
            # D = enable ? D : !QN, since the flip-flop stores the complement of D
            disabled = patch.inverter(enable, unit)
            held = patch.inverter(flop["QN"], unit)
            data_in = patch.new_name(unit, "net")
            patch.add_cell(patch.new_name(unit, "cell"), "AO22x1_ASAP7_75t_R",
                           {"A1": enable, "A2": data, "B1": disabled, "B2": held, "Y": data_in})
            patch.nets.append(data_in)
            data = data_in
        flop["D"] = data

    # cells of the start netlist that no longer drive a load
    removed = set()
    moved = {(item["instance"], item["pin"]) for item in reconnect}
    loads = {net: [load for load in start.loads[net] if load not in moved] for net in start.loads}
    for cell in patch.cells.values():
        for pin, net in cell["connections"].items():
            if net in loads and not any(pin == out for out in ("Y", "QN", "CON", "SN")):
                loads[net].append(("patch", pin))
    for flop in flops:
        loads.setdefault(flop["D"], []).append(("patch", "D"))
    work = [start.resolve(start_endpoints[key]["net"]) for key in changed] + [item["net"] for item in substitutions]
    while work:
        net = work.pop()
        if loads.get(net) or net not in start.driver:
            continue
        name, pin = start.driver[net]
        if name in removed or start.kind(name) != "logic":
            continue
        master, pins = start.cells[name]
        outputs = [start.resolve(n) for p, n in pins.items() if start.direction(master, p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for p, n in pins.items():
            if start.direction(master, p) == "input":
                n = start.resolve(n)
                loads[n] = [load for load in loads.get(n, []) if load[0] != name]
                work.append(n)

    changed_nets = set(patch.nets)
    for item in reconnect:
        changed_nets.add(item["net"])
        changed_nets.add(start.resolve(start.cells[item["instance"]][1][item["pin"]]))
    for cell in patch.cells.values():
        changed_nets.update(cell["connections"].values())
    for flop in flops:
        changed_nets.update((flop["D"], flop["QN"]))
    for name in removed:
        master, pins = start.cells[name]
        changed_nets.update(start.resolve(n) for n in pins.values())

    return patch, flops, reconnect, removed, changed_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="flat netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros with bus pins")
    parser.add_argument("--locations", help="JSON of instance locations in the start database")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs added after synthesis")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="scan flip-flop for new registers")
    parser.add_argument("--units", nargs="*", default=[], help="units whose registers are proved one by one")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="give every changed register the new netlist's cone")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    buses = bus_pins(arguments.lef)
    for master, pins in buses.items():
        library.setdefault(master, {"pins": {}, "sequential": True})
    start = Netlist(arguments.start, library, buses)
    new = Netlist(arguments.new, library, buses)
    fixed = {}
    for item in arguments.hold:
        port, value = item.split("=")
        fixed[port] = int(value)

    start_sources = sources_of(start, fixed)
    new_sources = sources_of(new, fixed)
    words = source_words(set(start_sources.values()) | set(new_sources.values()), arguments.seed)
    start_sim = Simulator(start, {net: words[key] for net, key in start_sources.items()}, constants_of(start, fixed))
    new_sim = Simulator(new, {net: words[key] for net, key in new_sources.items()}, constants_of(new, fixed))
    start_endpoints = endpoints_of(start)
    new_endpoints = endpoints_of(new)
    for endpoints in (start_endpoints, new_endpoints):
        for key in list(endpoints):
            if key.startswith("out:") and any(fnmatch.fnmatch(key[4:], p) for p in arguments.inserted):
                del endpoints[key]

    # endpoints whose function differs
    missing = sorted(set(start_endpoints) - set(new_endpoints))
    if missing:
        fail(f"registers or pins of the start netlist that the new one lacks: {missing[:10]}")
    changed = []
    added = sorted(set(new_endpoints) - set(start_endpoints))
    for key in sorted(new_endpoints):
        if key in added:
            continue
        state = words.get(key, 0)
        before = next_state(start_sim, start_endpoints[key], state)
        after = next_state(new_sim, new_endpoints[key], state)
        if before != after:
            changed.append(key)
    for key in changed:
        if not key.startswith("reg:"):
            fail(f"{key} changed, and only registers are patched")

    # Registers whose samples agree are proved equal, unit by unit, since a difference that only a wide
    # comparison shows (a step count against a span, say) can hide from the samples.
    import check_patch
    candidates = [key for key in sorted(new_endpoints) if key.startswith("reg:") and key not in added
                  and key not in changed and any(key[4:].startswith(unit) for unit in arguments.units)]
    start_cones = check_patch.Cones(start, start_sources, constants_of(start, fixed), "a")
    new_cones = check_patch.Cones(new, new_sources, constants_of(new, fixed), "b")
    lines = [f"{start_cones.next_state(start_endpoints[key], key)} == {new_cones.next_state(new_endpoints[key], key)}"
             for key in candidates]
    hidden = check_patch.prove(start_cones, new_cones, lines, candidates, os.path.join(arguments.work, "registers"))
    print(f"registers changed by samples: {len(changed)}, by proof of the other {len(candidates)}: {len(hidden)}")
    changed = sorted(set(changed) | set(hidden))

    all_changed = list(changed)

    # A difference that only a wide comparison shows hides from random samples, so the proof's counterexamples
    # of every changed register become samples too, each with a few neighbours that flip one source bit.
    if arguments.rectify:
        models = []
        left = check_patch.Cones(start, start_sources, constants_of(start, fixed), "a")
        right = check_patch.Cones(new, new_sources, constants_of(new, fixed), "b")
        lines = [f"{left.next_state(start_endpoints[key], key)} == {right.next_state(new_endpoints[key], key)}"
                 for key in changed]
        check_patch.prove(left, right, lines, changed, os.path.join(arguments.work, "counterexamples"), models)
        generator = random.Random(arguments.seed + 1)
        position = 0
        for model in models:
            keys = sorted(model)
            for variant in range(8):
                flipped = generator.choice(keys) if variant and keys else None
                for key, value in model.items():
                    bit = value ^ (key == flipped)
                    words[key] = (words[key] & ~(1 << position)) | (bit << position)
                position += 1
        start_sim = Simulator(start, {net: words[key] for net, key in start_sources.items()}, constants_of(start, fixed))
        new_sim = Simulator(new, {net: words[key] for net, key in new_sources.items()}, constants_of(new, fixed))
        # every endpoint's cone is simulated again, so that each of its nets can stand for a new one
        for key in start_endpoints:
            next_state(start_sim, start_endpoints[key], words.get(key, 0))
        for key in new_endpoints:
            next_state(new_sim, new_endpoints[key], words.get(key, 0))
        print(f"samples from counterexamples: {len(models)} models, {position} samples")

    # rectification first; registers that it leaves open take the new netlist's cone
    order = {key: index for index, key in enumerate(sorted(set(start_sources.values()) | set(new_sources.values())))}
    start_support = Support(start, start_sources, order)
    new_support = Support(new, new_sources, order)
    late = 0
    for key, index in order.items():
        if key.startswith("port:"):
            late |= 1 << index
    substitutions = []
    if arguments.rectify:
        pool_start = sorted(n for n in start_cones.names if n in start.driver and start.kind(start.driver[n][0]) == "logic")
        pool_new = sorted(n for n in new_cones.names if n in new.driver and new.kind(new.driver[n][0]) == "logic")
        rectify_sim = Simulator(start, dict(start_sim.values), start_sim.constants)
        proofs = [0]

        def verify(items, registers):
            left = check_patch.Cones(start, start_sources, constants_of(start, fixed), "a")
            right = check_patch.Cones(new, new_sources, constants_of(new, fixed), "b")
            for item in items:
                wire = left.wire(item["with"]) if item["kind"] == "start" else right.wire(item["with"])
                left.names[start.resolve(item["net"])] = wire
            lines = [f"{left.next_state(start_endpoints[key], key)} == {right.next_state(new_endpoints[key], key)}"
                     for key in registers]
            proofs[0] += 1
            return check_patch.prove(left, right, lines, registers,
                                     os.path.join(arguments.work, f"rectify_{proofs[0]}"))

        substitutions, changed = rectify(start, rectify_sim, new_sim, changed, start_endpoints, new_endpoints, words,
                                         pool_start, pool_new, late, start_support, new_support, verify)
        print(f"rectification: {len(substitutions)} nets take a new function, fixing "
              f"{sum(len(item['fixes']) for item in substitutions)} registers; {len(changed)} take a new cone")
        start_sim = rectify_sim

    # The patch is built again until every existing net that it reuses is proved to carry the function that
    # it stands for.
    verdicts = {}
    for attempt in range(20):
        built = build(arguments, start, new, start_sim, new_sim, start_sources, new_sources, start_endpoints,
                      new_endpoints, words, changed, added, verdicts, substitutions)
        patch = built[0]
        unknown = sorted(pair for pair in patch.used if pair not in verdicts)
        if not unknown:
            break
        left = check_patch.Cones(start, start_sources, constants_of(start, fixed), "a")
        right = check_patch.Cones(new, new_sources, constants_of(new, fixed), "b")
        lines = [f"{left.wire(existing)} == {'~' if inverted else ''}{right.wire(net)}"
                 for net, existing, inverted in unknown]
        keys = [f"{net} {existing} {inverted}" for net, existing, inverted in unknown]
        wrong = set(check_patch.prove(left, right, lines, keys, os.path.join(arguments.work, f"reuse_{attempt}")))
        for pair, key in zip(unknown, keys):
            verdicts[pair] = key not in wrong
        print(f"reuse pass {attempt}: {len(unknown)} nets proved, {len(wrong)} rejected")
    else:
        fail("the reused nets did not settle in 20 passes")
    patch, flops, reconnect, removed, changed_nets = built

    result = {
        "changed_registers": all_changed,
        "rectified": [{key: item[key] for key in ("net", "kind", "with", "fixes")} for item in substitutions],
        "new_cones": changed,
        "new_registers": [flop["name"] for flop in flops],
        "flops": flops,
        "cells": patch.cells,
        "nets": patch.nets,
        "reconnect": reconnect,
        "removed": sorted(removed),
        "changed_nets": sorted(changed_nets),
        "samples": WIDTH,
        "seed": arguments.seed,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"registers changed {len(changed)}, new {len(flops)}; cells added {len(patch.cells)} "
          f"and {len(flops)} flip-flops, removed {len(removed)}; nets changed {len(changed_nets)}")


if __name__ == "__main__":
    main()

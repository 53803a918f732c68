#!/usr/bin/env python3
# Metal-only ECO patch on spare cells

import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def say(message):
    print(f"eco: {message}", flush=True)


class Refusal(Exception):
    pass


# Liberty functions

def function_tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)


def function_code(text, names):
    """Translate a Liberty function into a Python expression over the list v."""
    tokens = function_tokens(text)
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
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{names.index(token)}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return either()


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock = None
        self.next_state = None
        self.gate = False
        self.latch = False
        self.evaluate = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = text[match.end():end]
            cell = Cell(match.group(1))
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", chunk))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(chunk)
                body = chunk[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                cell.pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", body)
                if function and cell.pins[pin.group(1)] == "output":
                    cell.functions[pin.group(1)] = function.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", chunk)
            if flop:
                cell.state = (flop.group(1), flop.group(2))
                cell.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", chunk).group(1)
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", chunk).group(1)
            cell.gate = "clock_gating_integrated_cell" in chunk
            cell.latch = re.search(r"\blatch\s*\(", chunk) is not None and not cell.gate
            cells[cell.name] = cell
    for cell in cells.values():
        names = sorted(cell.inputs()) + (list(cell.state) if cell.state else [])
        cell.order = names
        if cell.gate or cell.latch:
            continue
        for pin, text in cell.functions.items():
            cell.evaluate[pin] = eval(f"lambda v, M=MASK: {function_code(text, names)}")
        if cell.state:
            cell.next_code = eval(f"lambda v, M=MASK: {function_code(cell.next_state, names)}")
    return cells


# Structural Verilog

def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.widths = {}


def split_items(text):
    items = []
    depth = 0
    current = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        items.append("".join(current))
    return items


def read_verilog(path, box_pins):
    """Read a flat netlist; box_pins gives each box master's pin bits, most significant first."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    pending = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            netlist.module = statement.split(None, 2)[1].split("(")[0]
        elif keyword in ("input", "output", "inout", "wire"):
            rest = statement[len(keyword):].strip()
            width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            if width:
                rest = rest[width.end():]
            for item in rest.split(","):
                name = clean_name(item)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits = [name]
                netlist.widths[name] = bits
                if keyword != "wire":
                    for bit in bits:
                        netlist.ports[bit] = keyword
                        netlist.port_order.append(bit)
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.aliases.append((left, right))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco: cannot read statement in {path}: {statement[:120]}")
            instance = Instance(clean_name(match.group(2)), match.group(1))
            for pin, expression in re.findall(r"\.\s*([\w$\[\]]+)\s*\(([^()]*)\)", match.group(3)):
                pending.append((instance, pin, expression))
            netlist.instances[instance.name] = instance
    for instance, pin, expression in pending:
        bits = expression_bits(netlist, expression)
        if not bits:
            continue
        if len(bits) == 1 and instance.master not in box_pins:
            instance.pins[pin] = bits[0]
            continue
        names = box_pins.get(instance.master, {}).get(pin)
        if names is None:
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
        if len(names) != len(bits):
            raise SystemExit(f"eco: {instance.name}/{pin} has {len(bits)} bits, its master {len(names)}")
        for name, bit in zip(names, bits):
            instance.pins[name] = bit
    aliases = []
    for left, right in netlist.aliases:
        left_bits = expression_bits(netlist, left)
        right_bits = expression_bits(netlist, right)
        aliases.extend(zip(left_bits, right_bits))
    netlist.aliases = aliases
    return netlist


def expression_bits(netlist, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_items(expression[1:expression.rindex("}")]):
            bits.extend(expression_bits(netlist, item))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", expression)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in range(size - 1, -1, -1)]
    name = clean_name(expression)
    if name in netlist.widths and len(netlist.widths[name]) > 1 and not expression.strip().endswith("]"):
        return list(netlist.widths[name])
    select = re.match(r"(.+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", name)
    if select and not expression.startswith("\\"):
        base, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [re.sub(r"\s+\[", "[", name)]


# Model of a netlist for simulation

class Model:
    """Nets, drivers and loads of a netlist, with registers, clock gates and boxes found from the cells."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.gates = []
        self.boxes = {}
        self.clock_gates = {}
        self.ties = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if not instance.pins:
                continue
            if cell is None or cell.latch:
                self.boxes[instance.name] = instance
                continue
            for pin, net in list(instance.pins.items()):
                instance.pins[pin] = self.resolve(net)
            if cell.gate:
                self.clock_gates[instance.name] = instance
            elif cell.state:
                self.registers[instance.name] = instance
            elif cell.functions:
                self.gates.append(instance)
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        for instance in self.boxes.values():
            for pin, net in list(instance.pins.items()):
                instance.pins[pin] = self.resolve(net)
        self.box_directions = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def attach_boxes(self, box_directions):
        for instance in self.boxes.values():
            directions = box_directions.get(instance.master)
            if directions is None:
                raise SystemExit(f"eco: no pin directions for {instance.master} ({instance.name})")
            for pin, net in instance.pins.items():
                direction = directions.get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.loads.setdefault(net, []).append((instance, pin))

    def clock_path(self, net):
        """Follow a clock net back to its root; return the root, the clock gates and the nets passed."""
        gates = []
        nets = [net]
        for _ in range(200):
            if net in self.netlist.ports:
                return ("port:" + net, gates, nets)
            source = self.driver.get(net)
            if source is None:
                return ("none", gates, nets)
            instance, pin = source
            if instance.name in self.clock_gates:
                gates.append(instance)
                net = instance.pins["CLK"]
            else:
                cell = self.cells.get(instance.master)
                inputs = cell.inputs() if cell else []
                function = cell.functions.get(pin, "") if cell else ""
                if len(inputs) == 1 and function.replace(" ", "") in (inputs[0], "!" + inputs[0], f"!({inputs[0]})"):
                    net = instance.pins[inputs[0]]
                else:
                    return ("cell:" + instance.name, gates, nets)
            nets.append(net)
        return ("deep", gates, nets)

    def prepare(self):
        """Order the gates, trace each register's clock and mark the clock nets."""
        self.clock_nets = set()
        self.register_clock = {}
        for name, instance in self.registers.items():
            root, gates, nets = self.clock_path(instance.pins.get("CLK", ""))
            self.register_clock[name] = (root, gates, nets[0])
            self.clock_nets.update(nets)
        for instance in self.clock_gates.values():
            self.clock_nets.add(instance.pins.get("GCLK"))
        ready = {port for port, direction in self.netlist.ports.items() if direction == "input"}
        for net, (instance, pin) in self.driver.items():
            if instance.name in self.registers or instance.name in self.boxes or instance.name in self.clock_gates:
                ready.add(net)
        waiting = {}
        count = {}
        queue = []
        for instance in self.gates:
            cell = self.cells[instance.master]
            missing = 0
            for pin in cell.inputs():
                net = instance.pins.get(pin)
                if net is None or net in ready or net.startswith("1'b"):
                    continue
                if net not in self.driver:
                    continue
                missing += 1
                waiting.setdefault(net, []).append(instance)
            count[instance.name] = missing
            if missing == 0:
                queue.append(instance)
        order = []
        while queue:
            instance = queue.pop()
            order.append(instance)
            for pin in self.cells[instance.master].outputs():
                net = instance.pins.get(pin)
                for follower in waiting.get(net, []):
                    count[follower.name] -= 1
                    if count[follower.name] == 0:
                        queue.append(follower)
        if len(order) != len(self.gates):
            raise SystemExit(f"eco: {len(self.gates) - len(order)} gates sit in combinational loops")
        self.order = order

    def simulate(self, seed, forced=None):
        """Random values from named sources, the same for both netlists, and every net's value.
        Forced sources take the given bits where their mask is set; a register's are its cell state."""
        forced = forced or {}

        def value_of(name, value=None):
            value = source_value(seed, name) if value is None else value
            if name in forced:
                mask, bits = forced[name]
                value = (value & ~mask & MASK) | (bits & mask)
            return value

        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = 0 if port in self.held else value_of("port:" + port)
        self.state = {}
        for name, instance in self.registers.items():
            cell = self.cells[instance.master]
            polarity = register_polarity(cell)
            stored = source_value(seed, "register:" + name)
            state = value_of("register:" + name, stored if polarity else stored ^ MASK)
            stored = state if polarity else state ^ MASK
            self.state[name] = stored
            inputs = [0] * len(cell.order)
            inputs[-2] = state
            inputs[-1] = state ^ MASK
            for pin, evaluate in cell.evaluate.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = evaluate(inputs)
        for name, instance in self.boxes.items():
            for pin, net in instance.pins.items():
                if self.driver.get(net, (None,))[0] is instance:
                    values[net] = value_of(f"box:{name}/{pin}")
        for instance in self.clock_gates.values():
            values[instance.pins["GCLK"]] = 0
        for instance in self.order:
            cell = self.cells[instance.master]
            inputs = [values.get(instance.pins.get(pin), 0) for pin in cell.order]
            for pin, evaluate in cell.evaluate.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = evaluate(inputs)
        self.values = values
        return values

    def next_state(self, name):
        """The register's next value in its stored polarity, with its clock gates as enables."""
        instance = self.registers[name]
        cell = self.cells[instance.master]
        inputs = [self.values.get(instance.pins.get(pin), 0) for pin in cell.order[:-2]] + [
            self.state[name], self.state[name] ^ MASK]
        loaded = cell.next_code(inputs)
        enable = self.enable(name)
        return (enable & loaded) | ((enable ^ MASK) & self.state[name])

    def enable(self, name):
        enable = MASK
        for gate in self.register_clock[name][1]:
            enable &= self.values.get(gate.pins.get("ENA"), 0) | self.values.get(gate.pins.get("SE"), 0)
        return enable


def register_polarity(cell):
    """1 when the register stores D itself, 0 when it stores its complement."""
    names = cell.order
    inputs = [0] * len(names)
    inputs[names.index("D")] = MASK
    return 1 if cell.next_code(inputs) & 1 else 0


def source_value(seed, name):
    """Half the patterns uniform, a quarter mostly low and a quarter mostly high, so that wide
    decodes and their complements toggle too."""
    digest = hashlib.blake2b(f"{seed}:{name}".encode(), digest_size=16).digest()
    generator = random.Random(digest)
    quarter = WIDTH // 4
    uniform = generator.getrandbits(2 * quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (low << (2 * quarter)) | (high << (3 * quarter))


# Layout survey

def layout_name(name):
    """The netlist's name of a database object: the database escapes brackets (a\\[5\\]), the netlist
    does not (a[5]). Every name read from the layout passes here."""
    return re.sub(r"\\(.)", r"\1", name)


def read_survey(path):
    places = {}
    masters = {}
    spares = {}
    directions = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                name, master, x, y = layout_name(fields[1]), fields[2], float(fields[3]), float(fields[4])
                places[name] = (x, y)
                masters[name] = master
                if re.match(r"spare_g\d{3}_", name):
                    spares[name] = master
            elif fields[0] == "mterm":
                directions.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif fields[0] == "port":
                ports[layout_name(fields[1])] = (float(fields[2]), float(fields[3]))
    return places, masters, spares, directions, ports


def read_slacks(path):
    """Each net's worst setup slack in ps; nets that no path times are left out."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and re.match(r"-?[\d.]+(e[-+]?\d+)?$", fields[1]):
                net = layout_name(fields[0])
                slacks[net] = min(slacks.get(net, float("inf")), float(fields[1]))
    return slacks


def box_pin_bits(directions):
    """Each box master's buses, most significant bit first, for concatenations in the netlists."""
    buses = {}
    for master, pins in directions.items():
        groups = {}
        for pin in pins:
            match = re.match(r"(.+)\[(\d+)\]$", pin)
            if match:
                groups.setdefault(match.group(1), []).append((int(match.group(2)), pin))
            else:
                groups.setdefault(pin, []).append((0, pin))
        buses[master] = {base: [pin for _, pin in sorted(bits, reverse=True)] for base, bits in groups.items()}
    return buses


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Patch extraction

class Patch:
    def __init__(self):
        self.inputs = {}
        self.gates = []
        self.outputs = []
        self.registers = []
        self.nodes = {}
        self.changed = []
        self.rectified = {}
        self.reader_anchor = None


def find_patch(old, new, args, places, ports, rectified=None):
    rectified = rectified or {}
    say("simulating both netlists from the same random sources")
    old_values = old.simulate(args.seed)
    new_values = new.simulate(args.seed)

    # Index the routed netlist's nets by their values
    excluded = set(old.clock_nets)
    for net, (instance, pin) in old.driver.items():
        if re.match(r"spare_g\d{3}_", instance.name):
            excluded.add(net)
    by_value = {}
    for net, value in old_values.items():
        if net in excluded or value in (0, MASK) or net.startswith("1'b"):
            continue
        if net not in old.driver and net not in old.netlist.ports:
            continue
        by_value.setdefault(value, []).append(net)

    def net_place(net):
        source = old.driver.get(net)
        if source is not None:
            return places.get(source[0].name)
        return ports.get(net)

    def net_points(net):
        points = [net_place(net)]
        points.extend(places.get(instance.name) for instance, _ in old.loads.get(net, []))
        return [point for point in points if point is not None]

    # Rank equal routed nets by the distance from the anchor to their nearest pin, then by setup
    # slack. A net with little slack counts as farther, since the patch's wire and pin load slow it.
    def tap_cost(net, anchor):
        points = net_points(net)
        reach = min(distance(point, anchor) for point in points) if anchor is not None and points else 0.0
        slack = args.slack_of.get(net)
        if slack is not None and slack < args.critical_slack:
            reach += args.critical_penalty
        return (reach, -(slack if slack is not None else 0.0), net)

    # Compare registers, outputs and box inputs
    changed = []
    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.ignore_outputs]
    for name in sorted(new.registers):
        if name in old.registers:
            if old.next_state(name) != new.next_state(name):
                changed.append(("register", name))
        else:
            changed.append(("new_register", name))
    removed = [name for name in old.registers if name not in new.registers and not re.match(r"spare_g\d{3}_", name)]
    for port, direction in new.netlist.ports.items():
        if direction != "output" or any(pattern.match(port) for pattern in ignored):
            continue
        if port not in old.netlist.ports:
            raise Refusal(f"output {port} is new; a port cannot be added by an ECO")
        if old_values.get(port, 0) != new_values.get(port, 0):
            changed.append(("output", port))
    for name, instance in new.boxes.items():
        if name not in old.boxes:
            raise Refusal(f"box {name} is new")
        for pin, net in instance.pins.items():
            if new.driver.get(net, (None,))[0] is instance:
                continue
            old_net = old.boxes[name].pins.get(pin)
            if new_values.get(net, 0) != old_values.get(old_net, 0):
                changed.append(("box", f"{name}/{pin}"))
    # A point that reads a new register changes even where the patterns did not show it, since the
    # routed netlist has no such source. Such reads are often behind wide decodes (a register
    # address), which random patterns rarely open.
    new_outputs = [net for net, (instance, pin) in new.driver.items()
                   if instance.name in new.registers and instance.name not in old.registers]
    tainted = reached_nets(new, new_outputs)
    listed = {name for _, name in changed}
    for kind, name in sorted(reached_points(new, new_outputs)):
        if name not in listed and (kind != "register" or name in old.registers):
            changed.append((kind, name))
            listed.add(name)
    say(f"{len(changed)} changed points, {len(removed)} registers of the routed netlist no longer in the trial")
    for kind, name in changed:
        say(f"  changed {kind} {name}")

    patch = Patch()
    patch.changed = list(changed)
    memo = {}
    queue_registers = []

    def match(net, anchor):
        if net in tainted:
            return None
        value = new_values.get(net)
        if value is None:
            raise Refusal(f"net {net} of the trial netlist has no value")
        if net.startswith("1'b") or (value in (0, MASK) and net not in new.driver and net not in new.netlist.ports):
            return ("constant", 1 if value == MASK else 0)
        source = new.driver.get(net)
        if source is not None and new.cells.get(source[0].master) is not None and not new.cells[source[0].master].inputs() \
                and not new.cells[source[0].master].state:
            return ("constant", 1 if value == MASK else 0)
        for candidate, inverted in ((value, False), (value ^ MASK, True)):
            nets = by_value.get(candidate)
            if nets:
                best = min(nets, key=lambda other: tap_cost(other, anchor))
                return ("old", best, inverted)
        return None

    def need(net, anchor):
        if net in memo:
            return memo[net]
        found = match(net, anchor)
        if found is not None:
            memo[net] = found
            return found
        source = new.driver.get(net)
        if source is None:
            raise Refusal(f"net {net} of the trial netlist has no driver and no match in the routed netlist")
        instance, pin = source
        if instance.name in new.registers:
            if instance.name in old.registers:
                raise Refusal(f"register {instance.name} reads differently in the two netlists")
            if instance.name not in queue_registers:
                queue_registers.append(instance.name)
            node = ("register", instance.name, pin)
            memo[net] = node
            return node
        if instance.name in new.boxes or instance.name in new.clock_gates:
            raise Refusal(f"net {net} comes from {instance.name}, which the routed netlist drives otherwise")
        cell = new.cells[instance.master]
        node = ("gate", instance.name, pin)
        memo[net] = node
        if instance.name not in patch.nodes:
            patch.nodes[instance.name] = instance
            patch.gates.append(instance)
            for input_pin in cell.inputs():
                need(instance.pins[input_pin], anchor)
        return node

    def enable_node(name, model):
        gates = model.register_clock[name][1]
        terms = []
        for gate in gates:
            terms.append(("or", gate.pins.get("ENA"), gate.pins.get("SE")))
        return terms

    # Build the function that each changed point needs
    for kind, name in changed:
        if kind == "register" and name in rectified:
            entry = rectified[name]
            routed_key = f"@routed:{name}"
            memo[routed_key] = ("old", entry["old_net"], False)
            factors = []
            for index, (factor, inverted) in enumerate(entry["factors"]):
                factor_key = f"@factor:{name}:{index}"
                if factor[0] == "old":
                    memo[factor_key] = ("old", factor[1], False)
                else:
                    memo[factor_key] = ("register", factor[1], factor[2])
                    if factor[1] not in queue_registers:
                        queue_registers.append(factor[1])
                factors.append((factor_key, inverted))
            key = f"@rectified:{name}"
            patch.rectified[key] = (entry["form"], routed_key, factors)
            patch.outputs.append(("pin", name, "D", key, [], name))
        elif kind == "register":
            old_instance = old.registers[name]
            anchor = places.get(name)
            old_enable = old.enable(name)
            new_enable = new.enable(name)
            cell_old = old.cells[old_instance.master]
            cell_new = new.cells[new.registers[name].master]
            if register_polarity(cell_old) != register_polarity(cell_new):
                raise Refusal(f"register {name} changes polarity")
            data = new.registers[name].pins["D"]
            need(data, anchor)
            terms = []
            if new_enable != old_enable:
                if new_enable & (old_enable ^ MASK):
                    raise Refusal(f"register {name}: its new clock enable is wider than the routed clock gate's")
                terms = enable_node(name, new)
                for _, enable, test in terms:
                    need(enable, anchor)
                    if test:
                        need(test, anchor)
            patch.outputs.append(("pin", name, "D", data, terms, name))
        elif kind == "new_register":
            queue_registers.append(name) if name not in queue_registers else None
        elif kind == "output":
            data = new.netlist.ports[name] and name
            need(new.resolve(data), ports.get(name))
            patch.outputs.append(("port", name, None, new.resolve(data), [], None))
        elif kind == "box":
            instance_name, pin = name.split("/", 1)
            data = new.boxes[instance_name].pins[pin]
            need(data, places.get(instance_name))
            patch.outputs.append(("pin", instance_name, pin, data, [], None))

    # New registers take spare flops, which are never gated, so their enables join their data. Their
    # logic is matched near the points that read them.
    readers = []
    for kind, name in changed:
        if kind == "register":
            readers.append(places.get(name))
        elif kind == "output":
            readers.append(ports.get(name))
        elif kind == "box":
            readers.append(places.get(name.split("/", 1)[0]))
    reader_anchor = centroid(readers)
    done = set()
    while queue_registers:
        name = queue_registers.pop(0)
        if name in done:
            continue
        done.add(name)
        instance = new.registers[name]
        if name in rectified and rectified[name]["form"] == "sum":
            products = []
            for row, product in enumerate(rectified[name]["products"]):
                factors = []
                for index, (factor, inverted) in enumerate(product):
                    factor_key = f"@factor:{name}:{row}:{index}"
                    if factor[0] == "old":
                        memo[factor_key] = ("old", factor[1], False)
                    else:
                        memo[factor_key] = ("register", factor[1], factor[2])
                        if factor[1] not in queue_registers and factor[1] not in done:
                            queue_registers.append(factor[1])
                    factors.append((factor_key, inverted))
                products.append(factors)
            key = f"@rectified:{name}"
            patch.rectified[key] = ("sum", None, products)
            patch.registers.append((name, new.register_clock[name][0]))
            patch.outputs.append(("new_register", name, "D", key, [], name))
            continue
        data = instance.pins["D"]
        need(data, reader_anchor)
        terms = enable_node(name, new)
        for _, enable, test in terms:
            need(enable, reader_anchor)
            if test:
                need(test, reader_anchor)
        root = new.register_clock[name][0]
        patch.registers.append((name, root))
        patch.outputs.append(("new_register", name, "D", data, terms, name))
    patch.reader_anchor = reader_anchor
    return patch, memo, by_value, net_place


def reached_nets(model, nets):
    """The nets that the given nets reach through logic."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in model.loads.get(net, []):
            if instance.name in model.registers or instance.name in model.clock_gates or instance.name in model.boxes:
                continue
            for output in model.cells[instance.master].outputs():
                if output in instance.pins:
                    stack.append(instance.pins[output])
    return seen


def reached_points(model, nets):
    """The registers, outputs and box inputs that the nets reach through logic and clock gates."""
    gated = {}
    for name, (root, gates, net) in model.register_clock.items():
        for gate in gates:
            gated.setdefault(gate.name, []).append(name)
    points = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if model.netlist.ports.get(net) == "output":
            points.add(("output", net))
        for instance, pin in model.loads.get(net, []):
            if instance.name in model.registers:
                if pin != "CLK":
                    points.add(("register", instance.name))
            elif instance.name in model.clock_gates:
                for register in gated.get(instance.name, []):
                    points.add(("register", register))
            elif instance.name in model.boxes:
                points.add(("box", f"{instance.name}/{pin}"))
            else:
                for output in model.cells[instance.master].outputs():
                    if output in instance.pins:
                        stack.append(instance.pins[output])
    return points


# Rectification against the routed next state

def cone_literals(graph, model, nets):
    """Graph literals of the nets over the sources as add_model names them, built through their
    fan-in cones alone."""
    true = Literal(graph, 1)
    zero = Literal(graph, 0)
    values = {"1'b0": zero, "1'b1": true}
    cone = set()
    gates = set()
    stack = [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net is None or net in cone or net in values:
            continue
        cone.add(net)
        if model.netlist.ports.get(net) == "input":
            values[net] = zero if net in model.held else Literal(graph, graph.input("port:" + net))
            continue
        source = model.driver.get(net)
        if source is None:
            continue
        instance, pin = source
        if instance.name in model.boxes:
            values[net] = Literal(graph, graph.input(f"box:{instance.name}/{pin}"))
        elif instance.name in model.clock_gates:
            values[net] = zero
        elif instance.name in model.registers:
            if re.match(r"spare_g\d{3}_", instance.name) and model.register_clock[instance.name][0].startswith("cell:"):
                values[net] = zero
                continue
            cell = model.cells[instance.master]
            state = Literal(graph, graph.input("register:" + instance.name))
            value = cell.evaluate[pin]([true] * (len(cell.order) - 2) + [state, state ^ true], true)
            values[net] = value if isinstance(value, Literal) else Literal(graph, 1 if value else 0)
        else:
            gates.add(instance.name)
            stack.extend(instance.pins.get(input_pin) for input_pin in model.cells[instance.master].inputs())
    for instance in model.order:
        if instance.name not in gates:
            continue
        cell = model.cells[instance.master]
        inputs = [values.get(instance.pins.get(pin), zero) for pin in cell.order]
        for pin, evaluate in cell.evaluate.items():
            net = instance.pins.get(pin)
            if net is not None:
                value = evaluate(inputs, true)
                values[net] = value if isinstance(value, Literal) else Literal(graph, 1 if value else 0)
    return {net: values.get(net, zero).value for net in nets}


def always_zero(graph, literal, path, timeout):
    """Prove in ABC that a literal is 0 for every value of the sources."""
    graph.write(path, [literal])
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {path}; strash; iprove"], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False
    with open(path + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    return re.search(r"^UNSATISFIABLE", result.stdout, re.M) is not None


def difference_cubes(graph, literal, path, timeout):
    """The cubes of a difference function, from a collapse in ABC, as maps of source name to bit;
    None where ABC fails or takes too long."""
    graph.write(path, [literal], symbols=True)
    blif = path + ".blif"
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {path}; strash; dc2; collapse; write_blif {blif}"],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    if result.returncode != 0 or not os.path.exists(blif):
        return None
    names = list(graph.inputs)
    with open(blif) as handle:
        lines = [line.strip() for line in handle.read().replace("\\\n", " ").splitlines()]
    header = [line for line in lines if line.startswith(".names")]
    if len(header) != 1:
        return None
    variables = header[0].split()[1:-1]
    rows = lines[lines.index(header[0]) + 1:]
    cubes = []
    for row in rows:
        if row.startswith("."):
            break
        fields = row.split()
        if not variables and fields == ["1"]:
            return [{}]
        if len(fields) != 2 or fields[1] != "1":
            return None
        cube = {}
        for variable, bit in zip(variables, fields[0]):
            if bit != "-":
                cube[names[int(variable[1:])]] = int(bit)
        cubes.append(cube)
    return cubes


def rectify(old, new, name, args, places, net_place):
    """Write the trial's next state of a register as its routed D net combined (OR, AND NOT or XOR)
    with a product of routed nets and new registers, proved equal to the trial's; None if none is found."""
    started = time.time()
    old_instance = old.registers[name]
    new_instance = new.registers[name]
    if register_polarity(old.cells[old_instance.master]) != register_polarity(new.cells[new_instance.master]):
        return None
    old_data = old_instance.pins.get("D")
    new_data = new_instance.pins.get("D")
    if old_data is None or new_data is None:
        return None
    folder = os.path.join(args.work, "rectify")
    os.makedirs(folder, exist_ok=True)
    stem = os.path.join(folder, identifier(name))

    # Build both next states over the shared sources
    graph = Graph()
    before = cone_literals(graph, old, [old_data])[old_data]
    after = cone_literals(graph, new, [new_data])[new_data]

    # Draw three quarters of the patterns from the difference's cubes, so that rare terms show: a
    # third with the whole cube, a third with one literal inverted and a third with each literal
    # kept at odds of three to one, so that every literal's need shows too
    cubes = difference_cubes(graph, graph.differ(before, after), stem + "_difference.aig", args.rectify_timeout)
    if cubes is None:
        say(f"  rectification of {name}: the difference could not be collapsed")
        return None
    factors = []
    form = "or"
    if cubes:
        generator = random.Random(args.seed)
        forced = {}
        for bit in range(3 * WIDTH // 4):
            cube = generator.choice(cubes)
            inverted = generator.choice(list(cube)) if bit % 3 == 1 and cube else None
            for source, value in cube.items():
                if bit % 3 == 2 and generator.random() < 0.25:
                    continue
                mask, bits = forced.get(source, (0, 0))
                forced[source] = (mask | (1 << bit), bits | ((value ^ (source == inverted)) << bit))
        old.simulate(args.seed + 1, forced)
        new.simulate(args.seed + 1, forced)
        if old.enable(name) != new.enable(name):
            say(f"  rectification of {name}: the clock enables differ")
            return None
        old_value = old.values[old_data]
        new_value = new.values[new_data]

        # Choose the combination that the patterns allow
        if old_value & ~new_value & MASK == 0:
            form, target, care = "or", new_value & ~old_value & MASK, MASK ^ old_value
        elif new_value & ~old_value & MASK == 0:
            form, target, care = "and", old_value & ~new_value & MASK, old_value
        else:
            form, target, care = "xor", old_value ^ new_value, MASK
        if target == 0:
            say(f"  rectification of {name}: no pattern opens the difference")
            return None

        # Candidate factors: routed nets and new registers' outputs that hold wherever the term does
        excluded = set(old.clock_nets)
        for net, (instance, pin) in old.driver.items():
            if re.match(r"spare_g\d{3}_", instance.name):
                excluded.add(net)
        candidates = []
        for net, value in old.values.items():
            if net in excluded or net.startswith("1'b") or (net not in old.driver and net not in old.netlist.ports):
                continue
            candidates.append((("old", net), value, net_place(net)))
        for register, instance in new.registers.items():
            if register in old.registers:
                continue
            for pin in new.cells[instance.master].outputs():
                net = instance.pins.get(pin)
                if net is not None:
                    candidates.append((("register", register, pin), new.values[net], None))

        # Take the factor that clears most wrong patterns, the nearest and least critical first among
        # equals
        home = places[name]

        def critical_cost(key):
            slack = args.slack_of.get(key[1]) if key[0] == "old" else None
            return args.critical_penalty if slack is not None and slack < args.critical_slack else 0.0

        wrong = ~target & care & MASK
        while wrong and len(factors) < args.rectify_factors:
            best = None
            for key, value, place in candidates:
                for inverted in (False, True):
                    vector = value ^ MASK if inverted else value
                    if target & ~vector:
                        continue
                    gain = (wrong & ~vector).bit_count()
                    if gain == 0:
                        continue
                    rank = (-gain, (distance(place, home) if place else 0.0) + critical_cost(key))
                    if best is None or rank < best[0]:
                        best = (rank, key, inverted, vector)
            if best is None:
                break
            factors.append((best[1], best[2], best[3]))
            wrong &= best[3]
        if wrong:
            say(f"  rectification of {name}: no product of {args.rectify_factors} factors fits the patterns")
            return None

        # Drop factors that the others already cover
        for factor in list(factors):
            rest = [other for other in factors if other is not factor]
            remaining = ~target & care & MASK
            for _, _, vector in rest:
                remaining &= vector
            if rest and remaining == 0:
                factors = rest
        factors = [(key, inverted) for key, inverted, _ in factors]

    # Prove the rectified next state equal to the trial's
    old_nets = [key[1] for key, _ in factors if key[0] == "old"]
    old_literals = cone_literals(graph, old, old_nets)
    product = 1
    for key, inverted in factors:
        if key[0] == "old":
            literal = old_literals[key[1]]
        else:
            net = new.registers[key[1]].pins[key[2]]
            literal = cone_literals(graph, new, [net])[net]
        product = graph.both(product, literal ^ (1 if inverted else 0))
    if not factors:
        rectified = before
    elif form == "or":
        rectified = graph.either(before, product)
    elif form == "and":
        rectified = graph.both(before, product ^ 1)
    else:
        rectified = graph.differ(before, product)
    text = " & ".join(f"{'~' if inverted else ''}{key[1]}" + (f"/{key[2]}" if key[0] == "register" else "")
                      for key, inverted in factors)
    if not always_zero(graph, graph.differ(rectified, after), stem + "_proof.aig", args.rectify_timeout):
        say(f"  rectification of {name}: D = {old_data} {form} ({text}) failed its proof, so the walk stands")
        return None
    say(f"  rectification of {name}: D = {old_data} {form} ({text or 'nothing'}), proved in "
        f"{time.time() - started:.1f} s")
    return {"form": form, "old_net": old_data, "factors": factors, "text": text}


def rectify_new(old, new, name, args, anchor, net_place):
    """Write a new register's next state as a sum of products of routed nets and new registers,
    proved equal to the trial's; None if none is found."""
    started = time.time()
    instance = new.registers[name]
    data = instance.pins.get("D")
    if data is None or new.register_clock[name][1]:
        say(f"  sum of products for {name}: {'no D pin' if data is None else 'the register is clock gated'}")
        return None
    folder = os.path.join(args.work, "rectify")
    os.makedirs(folder, exist_ok=True)
    stem = os.path.join(folder, identifier(name))
    graph = Graph()
    after = cone_literals(graph, new, [data])[data]

    # Draw three quarters of the patterns from the cubes of the next state and of its complement,
    # with a literal inverted in every other one, so that both sides of each term show. ABC writes
    # a collapsed function as the cover of whichever side is smaller, so both are asked for.
    cubes = []
    for side, literal in (("on", after), ("off", after ^ 1)):
        cubes += difference_cubes(graph, literal, f"{stem}_{side}.aig", args.rectify_timeout) or []
    if not cubes:
        say(f"  sum of products for {name}: the next state could not be collapsed")
        return None
    generator = random.Random(args.seed)
    forced = {}
    for bit in range(3 * WIDTH // 4):
        cube = generator.choice(cubes)
        inverted = generator.choice(list(cube)) if bit % 2 == 1 and cube else None
        for source, value in cube.items():
            mask, bits = forced.get(source, (0, 0))
            forced[source] = (mask | (1 << bit), bits | ((value ^ (source == inverted)) << bit))
    old.simulate(args.seed + 2, forced)
    new.simulate(args.seed + 2, forced)
    on = new.values[data]
    off = on ^ MASK

    # Candidate factors: routed nets and new registers' outputs
    excluded = set(old.clock_nets)
    for net, (driver, pin) in old.driver.items():
        if re.match(r"spare_g\d{3}_", driver.name):
            excluded.add(net)
    candidates = []
    for net, value in old.values.items():
        if net in excluded or net.startswith("1'b") or value in (0, MASK) or (net not in old.driver and net not in old.netlist.ports):
            continue
        place = net_place(net)
        cost = distance(place, anchor) if place is not None and anchor is not None else 0.0
        slack = args.slack_of.get(net)
        if slack is not None and slack < args.critical_slack:
            cost += args.critical_penalty
        candidates.append((("old", net), value, cost))
    for register, other in new.registers.items():
        if register in old.registers:
            continue
        for pin in new.cells[other.master].outputs():
            net = other.pins.get(pin)
            if net is not None:
                candidates.append((("register", register, pin), new.values[net], 0.0))

    # Grow each product from an uncovered pattern of the on-set: take the literal, true there, that
    # removes most off-set patterns, then keeps most uncovered on-set ones, the nearest first
    products = []
    uncovered = on
    while uncovered and len(products) < args.sop_products:
        seed = uncovered & -uncovered
        cover = MASK
        product = []
        while cover & off and len(product) < args.rectify_factors:
            best = None
            for key, value, cost in candidates:
                for inverted in (False, True):
                    vector = value ^ MASK if inverted else value
                    if not vector & seed:
                        continue
                    removed = (cover & off & ~vector).bit_count()
                    if removed == 0:
                        continue
                    rank = (-removed, -(cover & uncovered & vector).bit_count(), cost)
                    if best is None or rank < best[0]:
                        best = (rank, key, inverted, vector)
            if best is None:
                break
            product.append((best[1], best[2]))
            cover &= best[3]
        if cover & off:
            say(f"  sum of products for {name}: no product of {args.rectify_factors} factors fits the patterns")
            return None
        products.append(product)
        uncovered &= ~cover
    if uncovered:
        say(f"  sum of products for {name}: {args.sop_products} products do not cover the patterns")
        return None

    # Prove the sum equal to the trial's next state
    old_nets = sorted({key[1] for product in products for key, _ in product if key[0] == "old"})
    old_literals = cone_literals(graph, old, old_nets)
    total = 0
    for product in products:
        term = 1
        for key, inverted in product:
            if key[0] == "old":
                literal = old_literals[key[1]]
            else:
                net = new.registers[key[1]].pins[key[2]]
                literal = cone_literals(graph, new, [net])[net]
            term = graph.both(term, literal ^ (1 if inverted else 0))
        total = graph.either(total, term)
    text = " | ".join("(" + " & ".join(f"{'~' if inverted else ''}{key[1]}" + (f"/{key[2]}" if key[0] == "register" else "")
                                       for key, inverted in product) + ")" for product in products)
    if not always_zero(graph, graph.differ(total, after), stem + "_sum_proof.aig", args.rectify_timeout):
        say(f"  sum of products for {name}: D = {text} failed its proof, so the walk stands")
        return None
    say(f"  sum of products for {name}: D = {text}, proved in {time.time() - started:.1f} s")
    return {"form": "sum", "old_net": None, "products": products, "text": text}


# Patch netlist, its mapping onto the spare kinds, and the edits

def identifier(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def write_patch_verilog(path, patch, memo, new):
    """The patch as one module of plain logic: inputs are routed nets, outputs feed the changed points."""
    names = {}
    inputs = {}
    lines = []

    def name_of(net):
        node = memo[net]
        if node[0] == "constant":
            return "1'b1" if node[1] else "1'b0"
        if node[0] == "old":
            key = ("old", node[1])
            if key not in inputs:
                inputs[key] = f"routed_{len(inputs)}"
            return f"~{inputs[key]}" if node[2] else inputs[key]
        if node[0] == "register":
            key = ("register", node[1])
            if key not in inputs:
                inputs[key] = f"routed_{len(inputs)}"
            # The input is the spare flop's QN, the complement of the value it took from D
            canonical = f"~{inputs[key]}"
            instance = new.registers[node[1]]
            cell = new.cells[instance.master]
            stored = canonical if register_polarity(cell) else f"~{canonical}"
            tokens = function_tokens(cell.functions[node[2]])
            if tokens == [cell.state[0]]:
                return stored
            if tokens in ([cell.state[1]], ["!", cell.state[0]]):
                return f"~{stored}"
            raise Refusal(f"register {node[1]}: output {node[2]} is no plain state")
        if net not in names:
            names[net] = f"patch_{len(names)}"
        return names[net]

    for instance in patch.gates:
        cell = new.cells[instance.master]
        for pin, function in cell.functions.items():
            net = instance.pins.get(pin)
            if net is None or memo.get(net, (None,))[0] != "gate":
                continue
            expression = function
            for input_pin in sorted(cell.inputs(), key=len, reverse=True):
                expression = re.sub(rf"\b{re.escape(input_pin)}\b", f"@{cell.inputs().index(input_pin)}@", expression)
            for index, input_pin in enumerate(cell.inputs()):
                expression = expression.replace(f"@{index}@", f"({name_of(instance.pins[input_pin])})")
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {name_of(net)} = {expression};")
    outputs = []
    for index, (kind, target, pin, data, terms, register) in enumerate(patch.outputs):
        if data in patch.rectified:
            form, routed_key, factors = patch.rectified[data]
            if form == "sum":
                terms = [" & ".join(f"{'~' if inverted else ''}({name_of(key)})" for key, inverted in product) or "1'b1"
                         for product in factors]
                outputs.append((f"point_{index}", " | ".join(f"({term})" for term in terms) or "1'b0"))
                continue
            routed = f"({name_of(routed_key)})"
            product = " & ".join(f"{'~' if inverted else ''}({name_of(key)})" for key, inverted in factors)
            operator = {"or": "|", "xor": "^"}.get(form)
            if not factors:
                value = routed
            elif form == "and":
                value = f"({routed} & ~({product}))"
            else:
                value = f"({routed} {operator} ({product}))"
            outputs.append((f"point_{index}", value))
            continue
        value = f"({name_of(data)})"
        if terms:
            enable = " & ".join(f"({name_of(enable)}{' | ' + name_of(test) if test else ''})" for _, enable, test in terms)
            # Hold the register's value while its clock gate is shut; its QN is the complement
            if kind == "new_register":
                hold = inputs.setdefault(("register", register), f"routed_{len(inputs)}")
            else:
                hold = inputs.setdefault(("state", register), f"routed_{len(inputs)}")
            value = f"(({enable}) ? {value} : ~{hold})"
        outputs.append((f"point_{index}", value))
    with open(path, "w") as handle:
        handle.write("// ECO patch, written by scripts/eco_patch.py\n")
        ports = [name for name in inputs.values()] + [name for name, _ in outputs]
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name, _ in outputs:
            handle.write(f"  output {name};\n")
        for name in names.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\n")
        for name, value in outputs:
            handle.write(f"  assign {name} = {value};\n")
        handle.write("endmodule\n")
    return inputs


def write_spare_liberty(path, library_paths, kinds, cells):
    """A run-time Liberty of the spare kinds' combinational masters, for the mapper."""
    chosen = [master for master in kinds if master in cells and cells[master].functions
              and not cells[master].state and not cells[master].gate and cells[master].inputs()]
    # The mapper needs a buffer in its library, so the weakest buffer stays in
    usable = []
    buffers = []
    for master in chosen:
        cell = cells[master]
        function = cell.functions[cell.outputs()[0]].replace(" ", "")
        if len(cell.inputs()) == 1 and function == cell.inputs()[0]:
            buffers.append(master)
        else:
            usable.append(master)
    usable.extend(sorted(buffers, key=lambda master: (not master.startswith("BUF"), master))[:1])
    header = None
    groups = []
    for path_in in library_paths:
        opener = gzip.open if path_in.endswith(".gz") else open
        with opener(path_in, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            if match.group(1) not in usable:
                continue
            if header is None:
                header = text[:starts[0].start()]
            end = starts[index + 1].start() if index + 1 < len(starts) else text.rindex("}")
            groups.append(text[match.start():end])
    if header is None:
        raise Refusal("no combinational spare kind has a Liberty view")
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("".join(groups))
        handle.write("\n}\n")
    return usable


def map_patch(work, patch_path, liberty_path):
    script = os.path.join(work, "map.ys")
    mapped = os.path.join(work, "patch_mapped.v")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {patch_path}\n")
        handle.write("hierarchy -top eco_patch\nproc\nopt\ntechmap\nopt -full\n")
        handle.write(f"abc -liberty {liberty_path}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"stat -liberty {liberty_path}\n")
        handle.write(f"write_verilog -noattr -noexpr {mapped}\n")
    log = os.path.join(work, "map.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise SystemExit(f"eco: mapping the patch failed, see {log}")
    return mapped


def assign_spares(args, mapped, cells, inputs, patch, memo, places, spares, old, new, net_place, ports):
    """Give each mapped gate the nearest free spare of its master, and write the connection edits."""
    netlist = read_verilog(mapped, {})
    model_alias = dict(netlist.aliases)
    input_names = {name: key for key, name in inputs.items()}
    free = {}
    for name, master in spares.items():
        free.setdefault(master, []).append(name)
    used = []
    edits = []
    new_nets = {}

    # Where each routed net and changed point stands
    def resolve(net):
        seen = 0
        while net in model_alias and seen < 50:
            net = model_alias[net]
            seen += 1
        return net

    output_targets = {}
    for index, output in enumerate(patch.outputs):
        output_targets[f"point_{index}"] = output

    # Spare flops for new registers: the nearest free one whose clock pin stands within the clock
    # stretch of a pin of an ungated leaf net of the register's domain
    flop_masters = [master for master in set(spares.values()) if master in cells and cells[master].state]
    register_spares = {}
    clock_leaves = {}
    for name, root in patch.registers:
        points = [net_place(key[1]) for key in inputs if key[0] == "old"]
        anchor = patch.reader_anchor or centroid(points) or (0, 0)
        leaves = leaf_pins(old, root, places)
        if not leaves:
            raise Refusal(f"register {name}: no ungated leaf clock net of {root}")
        choice = None
        candidates = sorted((spare for master in flop_masters for spare in free.get(master, [])),
                            key=lambda spare: distance(places[spare], anchor))
        for spare in candidates:
            if distance(places[spare], anchor) > args.reach:
                break
            stretch, leaf = nearest_leaf(leaves, places[spare])
            if stretch <= args.clock_stretch:
                choice = spare
                break
        if choice is None:
            raise Refusal(f"register {name}: no free spare flop within {args.reach} um of {format_point(anchor)} "
                          f"stands within {args.clock_stretch} um of an ungated leaf clock net of {root}")
        free[spares[choice]].remove(choice)
        register_spares[name] = choice
        clock_leaves[name] = (leaf, stretch)
        used.append((choice, spares[choice], f"register {name}"))

    # Nets of the patch: routed nets, spare flop outputs, new nets
    def net_for(name, gate_place):
        name = resolve(name)
        if name in ("1'b0", "1'b1"):
            return ("tie", name)
        if name in input_names:
            key = input_names[name]
            if key[0] == "old":
                return ("net", key[1])
            if key[0] in ("register", "spare"):
                flop = register_spares[key[1]]
                return ("flop", flop)
            if key[0] == "state":
                return ("state", key[1])
        if name in output_targets:
            return ("point", name)
        return ("new", name)

    gates = [instance for instance in netlist.instances.values()]
    placed = {}

    def fixed_points(instance):
        points = []
        for pin, net in instance.pins.items():
            kind = net_for(net, None)
            if kind[0] == "net":
                points.append(net_place(kind[1]))
            elif kind[0] == "flop":
                points.append(places[kind[1]])
            elif kind[0] == "state":
                points.append(places.get(kind[1]))
            elif kind[0] == "point":
                target = output_targets[kind[1]]
                if target[0] == "pin":
                    points.append(places.get(target[1]))
                elif target[0] == "new_register":
                    points.append(places[register_spares[target[1]]])
        return [point for point in points if point is not None]

    # Place the gates from the patch's inputs towards its points. A gate that drives a changed point
    # takes the spare nearest that point; any other takes the spare nearest its routed inputs and its
    # placed fan-in. The logic so stays beside its factors, and a cone that spans the die crosses it
    # on one patch net, which a buffer can then drive.
    driver_of = {}
    for instance in gates:
        for pin in cells[instance.master].outputs():
            if pin in instance.pins:
                driver_of[resolve(instance.pins[pin])] = instance.name
    everything = [point for instance in gates for point in fixed_points(instance)]
    waiting = list(gates)
    while waiting:
        ready = [instance for instance in waiting
                 if all(driver_of.get(resolve(instance.pins[pin])) in placed or resolve(instance.pins[pin]) not in driver_of
                        for pin in cells[instance.master].inputs() if pin in instance.pins)]
        if not ready:
            raise SystemExit("eco: the mapped patch has a loop")
        for instance in sorted(ready, key=lambda instance: instance.name):
            waiting.remove(instance)
            label = f"{instance.master} {describe_gate(instance, output_targets)}"
            points = []
            if label.endswith("inside the patch"):
                for pin in cells[instance.master].inputs():
                    net = resolve(instance.pins.get(pin, ""))
                    kind = net_for(net, None)
                    if kind[0] == "net":
                        points.append(net_place(kind[1]))
                    elif kind[0] == "flop":
                        points.append(places[kind[1]])
                    elif net in driver_of:
                        points.append(places[placed[driver_of[net]]])
            else:
                for pin in cells[instance.master].outputs():
                    kind = net_for(instance.pins.get(pin, ""), None)
                    if kind[0] == "point":
                        target = output_targets[kind[1]]
                        if target[0] == "pin":
                            points.append(places.get(target[1]))
                        elif target[0] == "new_register":
                            points.append(places[register_spares[target[1]]])
                        elif target[0] == "port":
                            points.append(ports.get(target[1]))
            anchor = centroid(points) or centroid(fixed_points(instance)) or centroid(everything) or (0, 0)
            choice = nearest(free, [instance.master], anchor)
            if choice is None:
                raise Refusal(f"gate {instance.name} ({label}): no free spare of that kind")
            if distance(places[choice], anchor) > args.reach:
                raise Refusal(f"gate {instance.name} ({label}): the nearest free spare {choice} stands "
                              f"{distance(places[choice], anchor):.1f} um from {format_point(anchor)}, beyond the reach of {args.reach} um")
            free[instance.master].remove(choice)
            placed[instance.name] = choice
            used.append((choice, instance.master, label))

    # Edits: spare gate pins onto routed and new nets
    def tie_net(spare, value):
        group = re.match(r"(spare_g\d{3})_", spare).group(1)
        return f"{group}_{'hi' if value == MASK or value == 1 else 'lo'}"

    def point_net(point):
        return new_nets.setdefault(point, f"eco_{identifier(point)}")

    for instance in gates:
        spare = placed[instance.name]
        cell = cells[instance.master]
        for pin, net in instance.pins.items():
            kind = net_for(net, None)
            if kind[0] == "tie":
                target = tie_net(spare, 1 if kind[1] == "1'b1" else 0)
            elif kind[0] == "net":
                target = kind[1]
            elif kind[0] == "flop":
                target = flop_output_net(kind[1], new_nets)
            elif kind[0] == "state":
                target = old_state_net(kind[1], old)
            elif kind[0] == "point":
                target = point_net(kind[1])
            else:
                target = new_nets.setdefault(resolve(net), f"eco_{identifier(spare)}_{identifier(resolve(net))}")
            edits.append(("connect", spare, pin, target))

    # Edits: changed points onto the patch's outputs
    for point, (kind, target, pin, data, terms, register) in output_targets.items():
        source = resolve(point)
        source_kind = net_for(source, None) if source != point else ("point", point)
        if source_kind[0] == "net":
            net = source_kind[1]
        elif source_kind[0] == "tie":
            raise Refusal(f"{target}: the change ties a point to a constant")
        elif source_kind[0] == "flop":
            net = flop_output_net(source_kind[1], new_nets)
        elif source_kind[0] == "state":
            net = old_state_net(source_kind[1], old)
        else:
            net = point_net(source_kind[1]) if source_kind[0] == "point" else new_nets.get(source)
        if kind == "pin":
            edits.append(("connect", target, pin, net))
        elif kind == "new_register":
            edits.append(("connect", register_spares[target], "D", net))
        elif kind == "port":
            edits.append(("port", target, net, ""))

    # Edits: spare flops' clocks onto the nearest ungated leaf of their domain, outputs onto new nets
    for name, root in patch.registers:
        flop = register_spares[name]
        leaf, stretch = clock_leaves[name]
        say(f"register {name}: {flop} clocked from {leaf}, {stretch:.1f} um from its nearest pin")
        edits.append(("connect", flop, "CLK", leaf))
        edits.append(("connect", flop, "QN", flop_output_net(flop, new_nets)))

    # Drive each long tap of a routed net from a spare buffer beside the net's nearest pin, so that
    # the routed net carries a short stub and a buffer's pin in place of the long wire
    buffers = buffer_taps(args, edits, old, places, free, spares, net_place)
    buffers += buffer_patch_nets(args, edits, cells, places, free, spares)
    for spare, master, label in buffers:
        used.append((spare, master, label))
    flops = [(register_spares[name], name, *clock_leaves[name]) for name, _ in patch.registers]
    return edits, used, register_spares, new_nets, longest_wire(edits, old, places), flops, buffers


def buffer_patch_nets(args, edits, cells, places, free, spares):
    """Put a spare buffer beside the driver of each new patch net that runs beyond the buffer
    length, since a small spare gate's slew on such a wire breaks the slew limit; return the
    buffers taken."""
    drivers = {}
    loads = {}
    for index, edit in enumerate(edits):
        if edit[0] != "connect" or not edit[3].startswith("eco_") or edit[1] not in spares:
            continue
        if edit[2] in cells[spares[edit[1]]].outputs():
            drivers[edit[3]] = index
        else:
            loads.setdefault(edit[3], []).append(index)
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and edit[1] not in spares and edit[3] in drivers:
            loads.setdefault(edit[3], []).append(index)
    taken = []
    for net, index in sorted(drivers.items()):
        spare = edits[index][1]
        if re.match(r"BUFx\d+_", spares[spare]):
            continue
        source = places[spare]
        sinks = [PLACES[edits[load][1]] for load in loads.get(net, []) if edits[load][1] in PLACES]
        if not sinks:
            continue
        length = max(manhattan(source, sink) for sink in sinks)
        if length <= args.buffer_length:
            continue
        masters = sorted((master for master in free if re.match(r"BUFx\d+_", master) and free[master]),
                         key=lambda master: -int(re.match(r"BUFx(\d+)_", master).group(1)))
        choice = nearest(free, masters[:1], source) if masters else None
        if choice is None or manhattan(places[choice], source) > args.buffer_length / 2:
            say(f"  {net}: a wire of {length:.1f} um from {spare}, with no free buffer beside it")
            continue
        free[spares[choice]].remove(choice)
        inner = f"{net}_in"
        edits[index] = ("connect", spare, edits[index][2], inner)
        edits.append(("connect", choice, "A", inner))
        edits.append(("connect", choice, "Y", net))
        say(f"  {net}: a wire of {length:.1f} um now runs from {choice}, "
            f"{manhattan(places[choice], source):.1f} um from {spare}")
        taken.append((choice, spares[choice], f"{spares[choice]} driving {net} ({length:.1f} um)"))
    return taken


def buffer_taps(args, edits, old, places, free, spares, net_place):
    """Move the patch pins of each routed net whose new wire runs beyond the buffer length onto a
    spare buffer's output; return the buffers taken."""
    taps = {}
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and edit[3] in old.driver and re.match(r"spare_g\d{3}_", edit[1]) and edit[2] != "CLK":
            taps.setdefault(edit[3], []).append(index)
    taken = []
    buffer_masters = sorted((master for master in free if re.match(r"BUFx\d+_", master)),
                            key=lambda master: int(re.match(r"BUFx(\d+)_", master).group(1)))
    for net, indices in sorted(taps.items()):
        kept = [net_place(net)] + [places.get(instance.name) for instance, _ in old.loads.get(net, [])]
        kept = [point for point in kept if point is not None]
        pins = [places[edits[index][1]] for index in indices]
        if not kept:
            continue
        length = max(min(manhattan(pin, point) for point in kept) for pin in pins)
        if length <= args.buffer_length:
            continue
        middle = centroid(pins)
        tap = min(kept, key=lambda point: manhattan(point, middle))

        # Take the stronger buffer for the longer wires
        order = buffer_masters if length <= 2 * args.buffer_length else list(reversed(buffer_masters))
        choice = None
        for master in order:
            choice = nearest(free, [master], tap)
            if choice is not None:
                break
        if choice is None or manhattan(places[choice], tap) > length / 2:
            say(f"  {net}: a wire of {length:.1f} um, with no free buffer near its pin at {format_point(tap)}")
            continue
        free[spares[choice]].remove(choice)
        output = f"eco_{identifier(choice)}_y"
        for index in indices:
            edits[index] = ("connect", edits[index][1], edits[index][2], output)
        edits.append(("connect", choice, "A", net))
        edits.append(("connect", choice, "Y", output))
        stub = manhattan(places[choice], tap)
        say(f"  {net}: a wire of {length:.1f} um now runs from {choice}, {stub:.1f} um from the net's pin")
        taken.append((choice, spares[choice], f"{spares[choice]} buffering {net} ({length:.1f} um)"))
    return taken


def longest_wire(edits, old, places):
    """The longest new wire of the patch: a new net's half perimeter, or the farthest new pin of a
    routed net from that net's nearest kept pin, in um."""
    moved = {}
    for edit in edits:
        if edit[0] == "connect" and edit[1] in places:
            moved.setdefault(edit[3], []).append((edit[1], places[edit[1]]))
    longest = (0.0, "none")
    for net, pins in moved.items():
        changed = {name for name, _ in pins}
        kept = []
        if net in old.driver and old.driver[net][0].name not in changed:
            kept.append(places.get(old.driver[net][0].name))
        kept.extend(places.get(instance.name) for instance, _ in old.loads.get(net, []) if instance.name not in changed)
        kept = [point for point in kept if point is not None]
        points = [point for _, point in pins]
        if kept:
            length = max(min(abs(point[0] - other[0]) + abs(point[1] - other[1]) for other in kept) for point in points)
        else:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
        if length > longest[0]:
            longest = (length, net)
    return longest


def flop_output_net(flop, new_nets):
    return new_nets.setdefault(("flop", flop), f"eco_{flop}_q")


def old_state_net(register, old):
    instance = old.registers[register]
    for pin in old.cells[instance.master].outputs():
        return instance.pins[pin]


def describe_gate(instance, targets):
    """Name a mapped gate by the changed point that it drives, if any."""
    for net in instance.pins.values():
        if net in targets:
            kind, target, pin = targets[net][:3]
            return f"driving {target}/{pin}" if pin else f"driving {target}"
    return "inside the patch"


def format_point(point):
    return f"({point[0]:.1f}, {point[1]:.1f}) um"


def nearest(free, masters, anchor):
    best = None
    for master in masters:
        for name in free.get(master, []):
            if best is None or distance(PLACES[name], anchor) < distance(PLACES[best], anchor):
                best = name
    return best


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def leaf_pins(old, root, places):
    """Each ungated leaf clock net of the root, with the places of its registers and its driver."""
    leaves = {}
    for name, (register_root, gates, net) in old.register_clock.items():
        if register_root != root or gates or re.match(r"spare_g\d{3}_", name):
            continue
        leaves.setdefault(net, []).append(places[name])
    for net, points in leaves.items():
        source = old.driver.get(net)
        if source is not None and source[0].name in places:
            points.append(places[source[0].name])
    return leaves


def nearest_leaf(leaves, place):
    """The leaf net with a pin nearest the place, and the wire that a new pin there adds, in um."""
    best = None
    for net, points in leaves.items():
        stretch = min(manhattan(point, place) for point in points)
        if best is None or stretch < best[0]:
            best = (stretch, net)
    return best


PLACES = {}


def library_files(level_folder):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files.extend(sorted(glob.glob(os.path.join(level_folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))))
    return [path for path in files if "FAKE" not in path]


def command_patch(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    libraries = library_files(args.liberty_folder)
    say(f"reading {len(libraries)} Liberty files for the cells' functions")
    cells = read_liberty(libraries)
    places, masters, spares, directions, ports = read_survey(args.survey)
    PLACES.update(places)
    args.slack_of = read_slacks(args.slacks) if args.slacks else {}
    say(f"setup slack of {len(args.slack_of)} routed nets" if args.slacks else "no slacks given; equal nets go by distance alone")
    kinds = sorted(master for master in set(spares.values()) if master in cells and cells[master].inputs())
    say(f"{len(spares)} spare cells of {len(kinds)} masters in the database: {' '.join(kinds)}")
    buses = box_pin_bits(directions)
    say(f"reading the routed netlist {args.routed}")
    old = Model(read_verilog(args.routed, buses), cells, set(args.hold))
    old.attach_boxes(directions)
    old.prepare()

    # Check that every register of the routed netlist has its place in the survey
    unplaced = sorted(name for name in old.registers if name not in places)
    say(f"{len(old.registers) - len(unplaced)} of {len(old.registers)} routed registers found in the survey")
    if unplaced:
        for name in unplaced[:10]:
            say(f"  no place for {name}")
        say(f"FAIL: {len(unplaced)} registers of the routed netlist have no place in the survey")
        return 1
    say(f"reading the trial netlist {args.trial}")
    new = Model(read_verilog(args.trial, buses), cells, set(args.hold))
    new.attach_boxes(directions)
    new.prepare()
    say(f"routed: {len(old.gates)} gates, {len(old.registers)} registers; trial: {len(new.gates)} gates, "
        f"{len(new.registers)} registers")
    record = {"level": args.level, "reach_um": args.reach, "spare_masters": kinds}
    try:
        patch, memo, by_value, net_place = find_patch(old, new, args, places, ports)
        record["changed_points"] = len(patch.outputs)
        record["trial_gates_in_patch"] = len(patch.gates)
        record["new_registers"] = [name for name, _ in patch.registers]
        say(f"walk: {len(patch.gates)} gates of the trial netlist, {len(patch.registers)} new registers, "
            f"{len(patch.outputs)} changed points")
        if not patch.outputs:
            raise Refusal("the trial netlist equals the routed one; nothing to patch")
        variants = [("walk", patch, memo)]

        # Try each changed register as its routed D net and a small proved difference term, and each
        # new register as a small proved sum of products
        rectified = {}
        if args.rectify_factors > 0:
            say("rectifying the changed registers against their routed D nets")
            for kind, name in patch.changed:
                if kind == "register":
                    entry = rectify(old, new, name, args, places, net_place)
                    if entry is not None:
                        rectified[name] = entry
            for kind, name in patch.changed:
                if kind == "new_register":
                    entry = rectify_new(old, new, name, args, patch.reader_anchor, net_place)
                    if entry is not None:
                        rectified[name] = entry
        if rectified:
            rectified_patch, rectified_memo, by_value, net_place = find_patch(old, new, args, places, ports, rectified)
            variants.append(("rectification", rectified_patch, rectified_memo))

        # Map each variant onto the spare kinds and keep the one with fewer cells
        liberty_path = os.path.join(args.work, "spares.lib")
        usable = write_spare_liberty(liberty_path, libraries, kinds, cells)
        say(f"mapping the patch onto {' '.join(usable)}")
        best = None
        record["variants"] = {}
        for label, variant, variant_memo in variants:
            folder = os.path.join(args.work, label)
            os.makedirs(folder, exist_ok=True)
            variant_path = os.path.join(folder, "patch.v")
            variant_inputs = write_patch_verilog(variant_path, variant, variant_memo, new)
            variant_mapped = map_patch(folder, variant_path, liberty_path)
            count = len(read_verilog(variant_mapped, {}).instances)
            record["variants"][label] = count
            say(f"  {label}: {count} mapped cells")
            if best is None or count < best[0]:
                best = (count, label, variant, variant_memo, variant_inputs, variant_mapped, variant_path)
        count, label, patch, memo, inputs, mapped, variant_path = best
        shutil.copy(variant_path, os.path.join(args.work, "patch.v"))
        shutil.copy(mapped, os.path.join(args.work, "patch_mapped.v"))
        record["patch"] = label
        record["rectified"] = {name: entry["text"] if entry["form"] == "sum" else f"{entry['old_net']} {entry['form']} ({entry['text']})"
                               for name, entry in rectified.items() if label == "rectification"}
        say(f"the {label} patch is kept ({count} cells)")
        edits, used, register_spares, new_nets, longest, flops, buffers = assign_spares(
            args, mapped, cells, inputs, patch, memo, places, spares, old, new, net_place, ports)
        record["new_flops"] = [{"spare": spare, "register": name, "clock_net": leaf, "clock_stretch_um": round(stretch, 1)}
                               for spare, name, leaf, stretch in flops]
        record["buffered"] = [label for _, _, label in buffers]
        with open(os.path.join(args.work, "flops.txt"), "w") as handle:
            for spare, name, leaf, stretch in flops:
                handle.write(f"{spare}\t{name}\n")
        record["longest_wire_um"] = round(longest[0], 1)
        record["longest_wire_net"] = longest[1]
        say(f"longest patch wire: {longest[0]:.1f} um on {longest[1]}")
    except Refusal as refusal:
        say(f"REFUSED: {refusal}")
        record["refused"] = str(refusal)
        with open(os.path.join(args.work, "patch.json"), "w") as handle:
            json.dump(record, handle, indent=1)
        return 3
    with open(args.edits, "w") as handle:
        handle.write("# Connection edits of the ECO, written by scripts/eco_patch.py\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    by_master = {}
    for spare, master, label in used:
        by_master[master] = by_master.get(master, 0) + 1
        say(f"  {spare} ({master}) takes {label}")
    record["spares_by_master"] = by_master
    record["spares"] = [{"spare": spare, "master": master, "takes": label,
                         "x_um": places[spare][0], "y_um": places[spare][1]} for spare, master, label in used]
    record["edits"] = len(edits)
    record["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(args.work, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    say(f"{len(used)} spares, {len(edits)} connection edits in {args.edits}")
    return 0


# Equivalence proof

class Graph:
    """An and-inverter graph with structural hashing, written as ASCII AIGER."""

    def __init__(self):
        self.count = 0
        self.inputs = {}
        self.latches = []
        self.ands = []
        self.table = {}

    def variable(self):
        self.count += 1
        return 2 * self.count

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.variable()
        return self.inputs[name]

    def both(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (min(a, b), max(a, b))
        if key not in self.table:
            literal = self.variable()
            self.ands.append((literal, key[0], key[1]))
            self.table[key] = literal
        return self.table[key]

    def either(self, a, b):
        return self.both(a ^ 1, b ^ 1) ^ 1

    def differ(self, a, b):
        return self.either(self.both(a, b ^ 1), self.both(a ^ 1, b))

    def write(self, path, outputs, symbols=False):
        """Binary AIGER: inputs, then latches, then and nodes in the order they were made; with
        symbols, input k is named s<k>."""
        order = {}
        for literal in self.inputs.values():
            order[literal >> 1] = len(order) + 1
        for literal, _ in self.latches:
            order[literal >> 1] = len(order) + 1
        for literal, _, _ in self.ands:
            order[literal >> 1] = len(order) + 1

        def renumber(literal):
            return literal if literal < 2 else 2 * order[literal >> 1] + (literal & 1)

        with open(path, "wb") as handle:
            total = len(order)
            handle.write(f"aig {total} {len(self.inputs)} {len(self.latches)} {len(outputs)} {len(self.ands)}\n".encode())
            for _, following in self.latches:
                handle.write(f"{renumber(following)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            encoded = bytearray()
            for literal, left, right in self.ands:
                target = renumber(literal)
                first, second = sorted((renumber(left), renumber(right)), reverse=True)
                for delta in (target - first, first - second):
                    while delta >= 0x80:
                        encoded.append((delta & 0x7F) | 0x80)
                        delta >>= 7
                    encoded.append(delta)
            handle.write(bytes(encoded))
            if symbols:
                for index in range(len(self.inputs)):
                    handle.write(f"i{index} s{index}\n".encode())


class Literal:
    """A graph literal that the cells' compiled functions can compute with."""
    __slots__ = ("graph", "value")

    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def other(self, operand):
        if isinstance(operand, Literal):
            return operand.value
        return 1 if operand else 0

    def __and__(self, operand):
        return Literal(self.graph, self.graph.both(self.value, self.other(operand)))

    def __or__(self, operand):
        return Literal(self.graph, self.graph.either(self.value, self.other(operand)))

    def __xor__(self, operand):
        return Literal(self.graph, self.graph.differ(self.value, self.other(operand)))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def add_model(graph, model, ignore_outputs, renamed):
    """Add a netlist to the graph: ports, box outputs and register states are inputs shared by name,
    and the compared points are outputs, box inputs and each register's next state."""
    true = Literal(graph, 1)
    values = {"1'b0": Literal(graph, 0), "1'b1": true}
    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in ignore_outputs]
    for port, direction in model.netlist.ports.items():
        if direction == "input":
            values[port] = Literal(graph, 0 if port in model.held else graph.input("port:" + port))
    for name, instance in model.boxes.items():
        for pin, net in instance.pins.items():
            if model.driver.get(net, (None,))[0] is instance:
                values[net] = Literal(graph, graph.input(f"box:{name}/{pin}"))
    for instance in model.clock_gates.values():
        values[instance.pins["GCLK"]] = Literal(graph, 0)
    states = {}
    for name, instance in model.registers.items():
        if re.match(r"spare_g\d{3}_", name) and model.register_clock[name][0].startswith("cell:"):
            continue
        cell = model.cells[instance.master]
        state = Literal(graph, graph.input("register:" + renamed.get(name, name)))
        states[name] = state
        for pin, evaluate in cell.evaluate.items():
            net = instance.pins.get(pin)
            if net is not None:
                values[net] = evaluate([true] * (len(cell.order) - 2) + [state, state ^ true], true)
    for instance in model.order:
        cell = model.cells[instance.master]
        inputs = [values.get(instance.pins.get(pin), Literal(graph, 0)) for pin in cell.order]
        for pin, evaluate in cell.evaluate.items():
            net = instance.pins.get(pin)
            if net is not None:
                values[net] = evaluate(inputs, true)
    def literal(value):
        return value if isinstance(value, Literal) else Literal(graph, 1 if value else 0)

    model.literals = values

    points = {}
    for name, state in states.items():
        instance = model.registers[name]
        cell = model.cells[instance.master]
        inputs = [values.get(instance.pins.get(pin), Literal(graph, 0)) for pin in cell.order[:-2]] + [state, state ^ true]
        loaded = cell.next_code(inputs, true)
        enable = true
        for gate in model.register_clock[name][1]:
            enable = enable & (values.get(gate.pins.get("ENA"), Literal(graph, 0)) | values.get(gate.pins.get("SE"), Literal(graph, 0)))
        points["register:" + renamed.get(name, name)] = literal((enable & loaded) | ((enable ^ true) & state))
    for port, direction in model.netlist.ports.items():
        if direction == "output" and not any(pattern.match(port) for pattern in ignored):
            points["port:" + port] = literal(values.get(port, 0))
    for name, instance in model.boxes.items():
        for pin, net in instance.pins.items():
            if model.driver.get(net, (None,))[0] is not instance:
                points[f"box:{name}/{pin}"] = literal(values.get(net, 0))
    return points


def command_prove(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    cells = read_liberty(library_files(args.liberty_folder))
    places, masters, spares, directions, ports = read_survey(args.survey)
    buses = box_pin_bits(directions)
    # Spare flops that took new registers go by the registers' names
    renamed = {}
    if args.patch_record:
        with open(args.patch_record) as handle:
            for spare in json.load(handle).get("spares", []):
                match = re.match(r"register (\S+)$", spare["takes"])
                if match:
                    renamed[spare["spare"]] = match.group(1)
    graph = Graph()
    sides = []
    for label, path in (("reference", args.reference), ("revised", args.revised)):
        say(f"reading the {label} netlist {path}")
        model = Model(read_verilog(path, buses), cells, set(args.hold))
        model.attach_boxes(directions)
        model.prepare()
        sides.append(add_model(graph, model, args.ignore_outputs, renamed if label == "revised" else {}))
        say(f"  {len(model.registers)} registers, {len(model.gates)} gates")

    # Compare outputs, box inputs and registers by name
    reference, revised = sides
    outputs = []
    for name, literal in reference.items():
        if name not in revised:
            say(f"FAIL: {name} is missing from the revised netlist")
            return 1
        outputs.append(graph.differ(literal.value, revised[name].value))
    miter = os.path.join(args.work, "miter.aig")
    graph.write(miter, outputs)
    say(f"miter: {len(graph.inputs)} inputs, {len(graph.latches)} latches, {len(graph.ands)} and nodes, "
        f"{len(outputs)} compared points")

    say("proving every point from matching register states, scan_en low")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {miter}; strash; orpos; iprove"], capture_output=True,
                            text=True, timeout=args.timeout)
    log = os.path.join(args.work, "proof.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    text = result.stdout
    verdict = "UNDECIDED"
    if re.search(r"^UNSATISFIABLE", text, re.M):
        verdict = "PASS"
    elif re.search(r"^SATISFIABLE", text, re.M):
        verdict = "FAIL"
    for line in text.splitlines():
        if "SATISFIABLE" in line:
            say("  the miter is " + line.strip())
    say(f"proof: {verdict} in {time.time() - started:.0f} s ({args.revised} against {args.reference})")
    return 0 if verdict == "PASS" else 1


# Record of a trial

def read_def_sections(path):
    """Each net's routing by layer, and each component's placement, from a DEF."""
    nets = {}
    components = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1]] = " ".join(fields[2:])
            elif section == "nets":
                if stripped.startswith("- "):
                    current = clean_name(stripped.split()[1])
                    nets[current] = {}
                    continue
                if current is None:
                    continue
                match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)$", stripped)
                if match:
                    nets[current].setdefault(match.group(1), []).append(match.group(2).rstrip(" ;"))
                if stripped.endswith(";"):
                    current = None
    return nets, components


def read_figures(path):
    figures = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2:
                    figures[fields[0]] = " ".join(fields[1:])
    return figures


def command_record(args):
    with open(os.path.join(args.work, "patch", "patch.json")) as handle:
        patch = json.load(handle)
    before = read_figures(os.path.join(args.work, "reports", "before_figures.txt"))
    after = read_figures(os.path.join(args.work, "reports", "after_figures.txt"))
    layout = read_figures(os.path.join(args.work, "reports", "eco_layout.txt"))
    say(f"comparing {args.eco_def} with {args.start_def}")
    start_nets, start_components = read_def_sections(args.start_def)
    eco_nets, eco_components = read_def_sections(args.eco_def)
    moved = [name for name, place in start_components.items() if eco_components.get(name) != place]
    added = [name for name in eco_components if name not in start_components]
    rerouted = []
    layers = {}
    for name in sorted(set(start_nets) | set(eco_nets)):
        old = start_nets.get(name, {})
        new = eco_nets.get(name, {})
        if old == new:
            continue
        rerouted.append(name)
        for layer in set(old) | set(new):
            if sorted(old.get(layer, [])) != sorted(new.get(layer, [])):
                layers[layer] = layers.get(layer, 0) + 1
    proof = "not run"
    proof_log = os.path.join(args.work, "logs", "proof.log")
    if os.path.exists(proof_log):
        with open(proof_log) as handle:
            found = re.findall(r"^eco: proof: (\S+) in (\d+) s", handle.read(), re.M)
        if found:
            proof = f"{found[-1][0]} in {found[-1][1]} s"
    touched = set(layout.get("touched", "").split())
    neighbours = [name for name in rerouted if name not in touched]
    lines = [
        f"ECO record of {patch['level']} ({args.work})",
        "",
        f"changed points        {patch.get('changed_points', 0)}",
        f"new registers         {' '.join(patch.get('new_registers', [])) or 'none'}",
        "spares by master      " + ", ".join(f"{master} {count}" for master, count in sorted(patch.get("spares_by_master", {}).items())),
        f"patch                 {patch.get('patch', 'walk')} ("
        + ", ".join(f"{label} {count} cells" for label, count in patch.get("variants", {}).items()) + ")",
        *[f"rectified             {name}: D = {text}" for name, text in patch.get("rectified", {}).items()],
        f"longest patch wire    {patch.get('longest_wire_um', '?')} um ({patch.get('longest_wire_net', '?')})",
        *[f"buffered              {label}" for label in patch.get("buffered", [])],
        f"connection edits      {patch.get('edits', 0)}",
        f"nets touched          {layout.get('touched_nets', '?')}",
        f"nets rerouted         {len(rerouted)} ({len(neighbours)} of them neighbours that the router moved)",
        "layers changed        " + (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())) or "none"),
        f"cells moved or added  {len(moved)} moved, {len(added)} added",
        f"routing markers       {layout.get('routing_markers', '?')}",
        f"dont_touch            restored on {layout.get('dont_touch_restored', '?')} nets, set on "
        f"{layout.get('unused_spares_marked', '?')} unused spares, {layout.get('unused_spares_unmarked', '?')} without it",
        "",
        f"{'slack (ps), slices_on':24s} {'before':>8s} {'after':>8s}",
        f"{'setup, SS':24s} {before.get('setup_wns_slow_ps', '?'):>8s} {after.get('setup_wns_slow_ps', '?'):>8s}",
        f"{'hold, FF':24s} {before.get('hold_wns_fast_ps', '?'):>8s} {after.get('hold_wns_fast_ps', '?'):>8s}",
        f"{'setup TNS':24s} {before.get('setup_tns_ps', '?'):>8s} {after.get('setup_tns_ps', '?'):>8s}",
        f"{'slew violations':24s} {before.get('slew_violations', '?'):>8s} {after.get('slew_violations', '?'):>8s}",
        f"{'capacitance violations':24s} {before.get('capacitance_violations', '?'):>8s} {after.get('capacitance_violations', '?'):>8s}",
        "",
        f"{'after the ECO (ps)':20s} {'setup SS':>9s} {'hold SS':>9s} {'setup FF':>9s} {'hold FF':>9s} {'slew':>5s} {'cap':>5s} {'fanout':>6s}",
    ]

    # Gate the trial: proof, metal only, routing, and every mode's timing and limits
    gates = []

    def gate(label, passed):
        gates.append(f"{'PASS' if passed else 'FAIL'}  {label}")

    def number(text):
        try:
            return float(text)
        except (TypeError, ValueError):
            return None

    gate(f"proof ({proof})", proof.startswith("PASS"))
    gate(f"metal only ({len(moved)} cells moved, {len(added)} added)", not moved and not added)
    markers = number(layout.get("routing_markers"))
    gate(f"routing markers ({layout.get('routing_markers', 'not read')})", markers == 0)
    unmarked = number(layout.get("unused_spares_unmarked"))
    gate(f"dont_touch on unused spares ({layout.get('unused_spares_unmarked', 'not read')} without it)", unmarked == 0)
    clocks = []
    for mode in args.modes:
        figures = read_figures(os.path.join(args.work, "reports", f"{mode}_figures.txt"))
        keys = ("setup_wns_slow_ps", "hold_wns_slow_ps", "setup_wns_fast_ps", "hold_wns_fast_ps",
                "slew_violations", "capacitance_violations", "fanout_violations")
        values = [figures.get(key, "?") for key in keys]
        lines.append(f"{mode:20s} {values[0]:>9s} {values[1]:>9s} {values[2]:>9s} {values[3]:>9s} {values[4]:>5s} "
                     f"{values[5]:>5s} {values[6]:>6s}")
        slacks = [number(value) for value in values[:4]]
        gate(f"{mode}: setup and hold at SS and FF ({', '.join(values[:4])} ps)",
             all(slack is not None and slack >= 0 for slack in slacks))
        limits = [number(value) for value in values[4:6]]
        gate(f"{mode}: slew and capacitance ({values[4]} and {values[5]} violations)",
             all(count is not None and count == 0 for count in limits))
        for spare in patch.get("new_flops", []):
            slow = figures.get(f"flop_clock_slow_ps:{spare['spare']}", "?")
            fast = figures.get(f"flop_clock_fast_ps:{spare['spare']}", "?")
            clocks.append(f"  {mode:12s} {spare['spare']} ({spare['register']}) on {spare['clock_net']} "
                          f"(+{spare['clock_stretch_um']} um): clock latency {slow} ps at SS, {fast} ps at FF")
    if clocks:
        lines += ["", "new flops:"] + clocks
    lines += [
        "",
        f"patch script          {patch.get('seconds', '?')} s",
        f"layout session        {layout.get('session_s', '?')} s",
        "",
        "gates:",
        *[f"  {line}" for line in gates],
        "",
        "sha256:",
    ]
    for path in (args.eco_def, os.path.splitext(args.eco_def)[0] + ".v", args.trial,
                 os.path.join(args.work, "patch", "patch.json")):
        with open(path, "rb") as handle:
            lines.append(f"  {hashlib.sha256(handle.read()).hexdigest()}  {path}")
    lines += ["", "spares:"]
    for spare in patch.get("spares", []):
        lines.append(f"  {spare['spare']:28s} {spare['master']:22s} ({spare['x_um']:.1f}, {spare['y_um']:.1f}) {spare['takes']}")
    lines.append("rerouted nets: " + " ".join(rerouted))
    failed = [line for line in gates if line.startswith("FAIL")]
    lines.append("")
    lines.append(f"ECO {'FAIL' if failed else 'PASS'}: {len(gates) - len(failed)} of {len(gates)} gates pass")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in failed:
        say(line)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--survey", required=True, help="instances, spares and box pins from the layout")
    common.add_argument("--liberty-folder", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    common.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held low")
    common.add_argument("--ignore-outputs", nargs="*", default=["scan_out*"])
    common.add_argument("--work", required=True)
    patch = commands.add_parser("patch", parents=[common], help="find the change and map it onto spares")
    patch.add_argument("--level", required=True)
    patch.add_argument("--routed", required=True)
    patch.add_argument("--trial", required=True)
    patch.add_argument("--edits", required=True)
    patch.add_argument("--reach", type=float, default=60.0)
    patch.add_argument("--seed", type=int, default=1)
    patch.add_argument("--rectify-factors", type=int, default=4, help="largest product in a rectification; 0 skips it")
    patch.add_argument("--rectify-timeout", type=int, default=300)
    patch.add_argument("--sop-products", type=int, default=4, help="most products in a new register's sum")
    patch.add_argument("--slacks", help="each routed net's worst setup slack in ps, from the layout")
    patch.add_argument("--critical-slack", type=float, default=50.0, help="ps; a net with less is critical")
    patch.add_argument("--critical-penalty", type=float, default=100.0, help="um that a critical net counts farther")
    patch.add_argument("--clock-stretch", type=float, default=30.0, help="um of wire that a new flop may add to its leaf clock net")
    patch.add_argument("--buffer-length", type=float, default=40.0, help="um of new wire on a routed net beyond which a spare buffer drives it")
    prove = commands.add_parser("prove", parents=[common], help="prove the ECO netlist equal to the trial netlist")
    prove.add_argument("--reference", required=True)
    prove.add_argument("--revised", required=True)
    prove.add_argument("--patch-record", help="the patch script's record, naming the spare flops of new registers")
    prove.add_argument("--timeout", type=int, default=1800)
    record = commands.add_parser("record", help="write the trial's record")
    record.add_argument("--work", required=True)
    record.add_argument("--start-def", required=True)
    record.add_argument("--eco-def", required=True)
    record.add_argument("--trial", required=True, help="the trial netlist, for its checksum")
    record.add_argument("--modes", nargs="+", required=True, help="the modes that the layout sessions timed")
    record.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "patch":
        return command_patch(args)
    if args.command == "record":
        return command_record(args)
    return command_prove(args)


if __name__ == "__main__":
    sys.exit(main())

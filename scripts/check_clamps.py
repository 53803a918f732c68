#!/usr/bin/env python3
"""Clamp structure of the top's gate netlist."""

import argparse
import re
import sys
from collections import defaultdict

STATUS_PORTS = {"clear_done", "idle", "ecc_corrected", "ecc_uncorrected", "ecc_location"}
CLAMP_CELL = "AND2x2_ASAP7_75t_R"
CLAMP_NAME = re.compile(r"u_(status|traffic)_clamp\b")
SLICE_NAME = re.compile(r"^u_slice\d+$")
SLICE_CELL = "dir_slice"
SCAN_MODE = "scan_mode"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.S)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1", "logic", "reg")


class CheckError(Exception):
    pass


def name_of(token):
    """Drop the escape of an escaped name that needs none."""
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
        return token[1:]
    return token


def parse_range(tokens, position):
    """Read [msb:lsb] at position; return (msb, lsb, next position) or None."""
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inside = tokens[position + 1:close]
        if len(inside) != 3 or inside[1] != ":" or not inside[0].isdigit() or not inside[2].isdigit():
            raise CheckError("range without plain numbers: " + " ".join(inside))
        return int(inside[0]), int(inside[2]), close + 1
    return None


def header_span(body):
    """Text of the port list in parentheses that opens a module body."""
    position = 0
    while True:
        stripped = body[position:].lstrip()
        position = len(body) - len(stripped)
        if stripped.startswith("import"):
            position = body.index(";", position) + 1
        elif stripped.startswith("#"):
            position = skip_parentheses(body, body.index("(", position)) + 1
        else:
            break
    if not body[position:].startswith("("):
        return "", position
    close = skip_parentheses(body, position)
    return body[position + 1:close], close + 1


def skip_parentheses(text, open_position):
    depth = 0
    for position in range(open_position, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise CheckError("unbalanced parentheses")


def declared_ports(tokens, ports):
    """Add the names of one declaration (direction, type, range, names) to ports."""
    direction = tokens[0]
    position = 1
    while position < len(tokens) and tokens[position] in ("logic", "wire", "reg", "signed", "tri"):
        position += 1
    width = 1
    found = parse_range(tokens, position)
    if found:
        msb, lsb, position = found
        width = abs(msb - lsb) + 1
    for token in tokens[position:]:
        if token != ",":
            ports[name_of(token)] = (direction, width)


def read_library(paths):
    """Port directions and widths of every module in the files, and which modules are buffers."""
    modules = {}
    buffers = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as source:
            text = COMMENTS.sub(" ", source.read())
        for match in MODULE.finditer(text):
            module = name_of(match.group(1))
            header, body_start = header_span(match.group(2))
            ports = {}
            header_tokens = TOKEN.findall(header)
            if any(token in DIRECTIONS for token in header_tokens):
                item = []
                last_direction = "input"
                for token in header_tokens + [","]:
                    if token == "," and item:
                        if item[0] not in DIRECTIONS:
                            item = [last_direction] + item
                        last_direction = item[0]
                        declared_ports(item, ports)
                        item = []
                    elif token != ",":
                        item.append(token)
            else:
                for statement in match.group(2)[body_start:].split(";"):
                    statement_tokens = TOKEN.findall(statement)
                    if statement_tokens and statement_tokens[0] in DIRECTIONS:
                        declared_ports(statement_tokens, ports)
            modules[module] = ports
            inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
            outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
            primitives = re.findall(r"^\s*(and|or|nand|nor|xor|xnor|buf|not|bufif[01]|notif[01])\s*\(",
                                    match.group(2), re.M)
            if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
                buffers[module] = primitives[0] == "not"
    return modules, buffers


class Netlist:
    """One flat module: its ports, instances and the connections of every net bit."""

    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        with open(path, encoding="utf-8", errors="replace") as source:
            text = COMMENTS.sub(" ", source.read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CheckError(f"no module {top} in {path}")
        header, body_start = header_span(match.group(1))
        if any(token in DIRECTIONS for token in TOKEN.findall(header)):
            raise CheckError("a netlist with ports declared in its header is not read")
        assigns = []
        for statement in match.group(1)[body_start:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                self.declare(TOKEN.findall(statement))
            elif first == "assign":
                assigns.append(TOKEN.findall(statement)[1:])
            elif statement.endswith("()"):
                continue
            else:
                self.instance(TOKEN.findall(statement))
        for tokens in assigns:
            equal = tokens.index("=")
            left = self.bits(tokens[:equal])
            right = self.bits(tokens[equal + 1:])
            if len(left) != len(right):
                raise CheckError("assign of unequal widths: " + " ".join(tokens))
            for left_bit, right_bit in zip(left, right):
                self.join(left_bit, right_bit)

    def declare(self, tokens):
        kind = tokens[0]
        position = 1
        while position < len(tokens) and tokens[position] in ("wire", "logic", "reg", "signed"):
            position += 1
        found = parse_range(tokens, position)
        msb = lsb = None
        if found:
            msb, lsb, position = found
        for token in tokens[position:]:
            if token == ",":
                continue
            name = name_of(token)
            self.widths[name] = (msb, lsb)
            if kind in DIRECTIONS:
                self.ports[name] = kind

    def instance(self, tokens):
        cell = name_of(tokens[0])
        position = 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = name_of(tokens[position])
        pins = {}
        position += 2
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"instance {name}: only named connections are read")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(tokens[position + 3:end])
            position = end + 1
        self.instances[name] = (cell, pins)

    def bits(self, tokens):
        """Expand an expression into net bits, most significant first; constants become 'const:V'."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(size) if size else 32
                if base == "b":
                    binary = digits
                elif base == "h":
                    binary = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
                elif base == "d":
                    binary = format(int(digits), "b")
                else:
                    binary = "".join(format(int(c, 8), "03b") for c in digits)
                binary = binary.rjust(width, "0")[-width:]
                result.extend("const:" + bit for bit in binary)
                position += 1
                continue
            if token.isdigit():
                raise CheckError("unsized constant or replication is not read: " + " ".join(tokens))
            name = name_of(token)
            found = parse_range(tokens, position + 1) if position + 1 < len(tokens) and tokens[position + 1] == "[" \
                and ":" in tokens[position + 1:tokens.index("]", position + 1)] else None
            if found:
                msb, lsb, position = found
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                result.append(f"{name}[{tokens[position + 2]}]")
                position += 4
                continue
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                result.append(name)
            else:
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            position += 1
        return result

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            if second_root.startswith("const:"):
                first_root, second_root = second_root, first_root
            self.parent[second_root] = first_root


def master(cell):
    """The kit's Verilog models are RVT only; the other flavours have the same pins."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def build_connections(netlist, library):
    """Map each net to its connections: (instance, pin, bit index, direction)."""
    connections = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        ports = library.get(master(cell))
        if ports is None:
            raise CheckError(f"no port directions for cell {cell} (instance {name})")
        for pin, bits in pins.items():
            if pin not in ports:
                raise CheckError(f"cell {cell} has no pin {pin} (instance {name})")
            direction, width = ports[pin]
            if len(bits) != width:
                raise CheckError(f"instance {name} pin {pin}: {len(bits)} bits connected to a {width}-bit pin")
            for offset, bit in enumerate(bits):
                connections[netlist.find(bit)].append((name, pin, width - 1 - offset, direction))
    for port, direction in netlist.ports.items():
        for bit in netlist.bits([port]):
            # A top input drives its net, and a top output loads it
            connections[netlist.find(bit)].append(("<top>", bit, 0, "output" if direction == "input" else "input"))
    return connections


def pin_net(netlist, name, pin, index=0):
    cell, pins = netlist.instances[name]
    bits = pins.get(pin)
    if not bits:
        return None
    return netlist.find(bits[len(bits) - 1 - index])


def driver_of(connections, net):
    drivers = [item for item in connections.get(net, []) if item[3] == "output"]
    return drivers


def trace_back(netlist, connections, buffers, net):
    """Follow a net back through buffers and inverters to the pin that drives it, and count the inversions."""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        if net.startswith("const:"):
            return ("<constant>", net, 0, "output"), inverted
        drivers = driver_of(connections, net)
        if len(drivers) != 1:
            return ("<undriven>" if not drivers else "<several>", net, 0, "output"), inverted
        name, pin, index, _ = drivers[0]
        if name != "<top>" and master(netlist.instances[name][0]) in buffers:
            inverted ^= buffers[master(netlist.instances[name][0])]
            input_pin = [p for p in netlist.instances[name][1] if p != pin]
            net = pin_net(netlist, name, input_pin[0])
            continue
        return drivers[0], inverted
    return ("<loop>", net, 0, "output"), inverted


def trace_forward(netlist, connections, buffers, net):
    """Loads of a net, followed forward through buffers."""
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin, index, direction in connections.get(current, []):
            if direction == "output":
                continue
            if name != "<top>" and buffers.get(master(netlist.instances[name][0])) is False:
                output_pin = [p for p in netlist.instances[name][1] if p != pin]
                next_net = pin_net(netlist, name, output_pin[0])
                if next_net is not None:
                    pending.append(next_net)
                continue
            loads.append((name, pin, index))
    return loads


def describe(item):
    name, pin, index, _ = item
    return f"{name}/{pin}" if name.startswith("<") else f"{name}.{pin}"


def check(netlist_path, top, library, buffers, slice_ports):
    print(f"check_clamps: reading {netlist_path}")
    netlist = Netlist(netlist_path, top)
    connections = build_connections(netlist, library)
    slices = sorted(name for name, (cell, _) in netlist.instances.items()
                    if cell == SLICE_CELL and SLICE_NAME.match(name))
    clamps = {name: CLAMP_NAME.search(name).group(1) for name in netlist.instances if CLAMP_NAME.search(name)}
    print(f"check_clamps: {len(netlist.instances)} instances, slices {', '.join(slices) or 'none'}, "
          f"{len(clamps)} clamp cells")
    faults = []
    if not slices:
        raise CheckError("no u_slice instance of dir_slice in the netlist")
    for name in clamps:
        if netlist.instances[name][0] != CLAMP_CELL:
            faults.append(f"clamp {name} is a {netlist.instances[name][0]}, not {CLAMP_CELL}")

    # Follow every slice output bit to its loads
    enable_roots = defaultdict(lambda: defaultdict(list))
    clamp_use = defaultdict(list)
    output_bits = 0
    for slice_name in slices:
        for port, (direction, width) in sorted(slice_ports.items()):
            if direction != "output":
                continue
            group = "status" if port in STATUS_PORTS else "traffic"
            for index in range(width):
                output_bits += 1
                label = f"{slice_name}.{port}[{index}]" if width > 1 else f"{slice_name}.{port}"
                net = pin_net(netlist, slice_name, port, index)
                if net is None:
                    faults.append(f"{label} is not connected")
                    continue
                drivers = driver_of(connections, net)
                if len(drivers) != 1:
                    faults.append(f"{label} shares its net with other drivers: "
                                  + ", ".join(describe(item) for item in drivers))
                loads = trace_forward(netlist, connections, buffers, net)
                if not loads:
                    faults.append(f"{label} drives nothing")
                for name, pin, _ in loads:
                    if name not in clamps:
                        where = "top port " + pin if name == "<top>" else f"{name}.{pin} ({netlist.instances[name][0]})"
                        faults.append(f"{label} reaches {where} without a clamp")
                        continue
                    if clamps[name] != group:
                        faults.append(f"{label} ({group} group) goes through {name} of the {clamps[name]} group")
                    other = [p for p in netlist.instances[name][1] if p not in (pin, "Y")]
                    if len(other) != 1:
                        faults.append(f"{name} has no single enable pin")
                        continue
                    root, inverted = trace_back(netlist, connections, buffers, pin_net(netlist, name, other[0]))
                    enable_roots[group][describe(root) + (" inverted" if inverted else "")].append(label)
                    clamp_use[name].append(label)

    # One enable per group, the two apart, each opened by scan_mode
    print(f"check_clamps: {output_bits} slice output bits followed")
    for group in ("status", "traffic"):
        roots = enable_roots.get(group, {})
        for root, labels in sorted(roots.items()):
            print(f"check_clamps: {group} enable {root} closes {len(labels)} bits")
        if len(roots) > 1:
            largest = max(roots, key=lambda root: len(roots[root]))
            for root, labels in roots.items():
                if root != largest:
                    faults.append(f"{', '.join(labels[:4])} clamped by {root}, not the {group} enable {largest}")
    status_roots = set(enable_roots.get("status", {}))
    traffic_roots = set(enable_roots.get("traffic", {}))
    if status_roots & traffic_roots:
        faults.append("status and traffic clamps share the enable " + ", ".join(sorted(status_roots & traffic_roots)))
    for roots in (status_roots, traffic_roots):
        for root in roots:
            name, pin = root.split(" ")[0].rsplit(".", 1) if not root.startswith("<") else (root, "")
            if name.startswith("<"):
                faults.append(f"clamp enable driven by {root}")
                continue
            inputs = [p for p, bits in netlist.instances[name][1].items()
                      if library[master(netlist.instances[name][0])][p][0] == "input"]
            sources = [trace_back(netlist, connections, buffers, pin_net(netlist, name, p))[0] for p in inputs]
            if not any(source[0] == "<top>" and source[1] == SCAN_MODE for source in sources):
                faults.append(f"clamp enable {root} does not take {SCAN_MODE}")
    for name, labels in clamp_use.items():
        if len(labels) > 1:
            faults.append(f"clamp {name} carries several slice outputs: {', '.join(labels)}")
    unused = [name for name in clamps if name not in clamp_use]
    if unused:
        faults.append(f"{len(unused)} clamp cells carry no slice output, for example {unused[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="dir_top")
    parser.add_argument("--slice-source", required=True, help="RTL of the slice, for its port directions")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit cells and macros")
    parser.add_argument("--netlist", action="append", required=True, dest="netlists")
    arguments = parser.parse_args()

    failed = False
    try:
        library, buffers = read_library(arguments.cells + [arguments.slice_source])
        if SLICE_CELL not in library:
            raise CheckError(f"no module {SLICE_CELL} in {arguments.slice_source}")
        print(f"check_clamps: {len(library)} cell and block masters, {len(buffers)} buffers and inverters")
        for path in arguments.netlists:
            faults = check(path, arguments.top, library, buffers, library[SLICE_CELL])
            for fault in faults[:40]:
                print(f"check_clamps: FAIL {fault}")
            if len(faults) > 40:
                print(f"check_clamps: ... and {len(faults) - 40} more")
            verdict = "FAIL" if faults else "PASS"
            print(f"check_clamps: {path}: {verdict} ({len(faults)} faults)")
            failed = failed or bool(faults)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_clamps: FAIL, the check could not run: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

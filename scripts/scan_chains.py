#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

# Cells that pass a scan bit on unchanged or inverted; a clamp AND2 is open while scan_mode is high
BUFFER_PATTERN = re.compile(r"^(BUF|HB)")
INVERTER_PATTERN = re.compile(r"^INV")
CLAMP_PATTERN = re.compile(r"^AND2x")
LOCKUP_PATTERN = re.compile(r"^DLL")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L)\b")
STORAGE_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_R$")
OUTPUT_DELAY_NS = 0.1
SPARE_FLOP = re.compile(r"^spare_g(\d{3})_flop_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_connection(text, width):
    # Split a connection into its bits, most significant first
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(split_connection(part, 1))
        return bits
    if text == "":
        return [None] * width
    match = re.match(r"^(\d+)'b([01xXzZ]+)$", text)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    return [clean(text)]


def parse_connections(text):
    # Read .PIN(net) pairs, where an escaped name ends at white space
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        escaped = False
        while index < len(text):
            character = text[index]
            if escaped:
                if character.isspace():
                    escaped = False
            elif character == "\\":
                escaped = True
            elif character in "({":
                depth += 1
            elif character in ")}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        connections[pin] = text[open_paren + 1:index]
        position = index + 1
    return connections


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in text.split("endmodule"):
        if "module" not in body:
            continue
        module = None
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                name = words[1].split("(", 1)[0].strip()
                module = Module(name)
                modules[name] = module
            elif keyword in ("input", "output", "inout"):
                rest = words[1]
                width = 1
                range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if range_match:
                    width = abs(int(range_match.group(1)) - int(range_match.group(2))) + 1
                    rest = range_match.group(3)
                for port in rest.split(","):
                    port = clean(port)
                    module.ports.append(port)
                    module.directions[port] = keyword
                    module.widths[port] = width
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                module.assigns.append((clean(left), clean(right)))
            else:
                cell = keyword
                rest = words[1]
                if rest.startswith("\\"):
                    instance, connections = re.match(r"(\\\S+)\s*\((.*)\)$", rest, re.S).groups()
                else:
                    instance, connections = re.match(r"(\S+)\s*\((.*)\)$", rest, re.S).groups()
                module.instances.append((cell, clean(instance), parse_connections(connections)))
    return modules, text


def bit_name(port, width, index):
    return port if width == 1 else f"{port}[{index}]"


class Tracer:
    def __init__(self, module, chain_by_module):
        self.module = module
        self.chain_by_module = chain_by_module
        self.loads = {}
        self.scan_flops = []
        self.spare_flops = []
        for cell, instance, connections in module.instances:
            if cell in chain_by_module:
                child = chain_by_module[cell]
                for port, text in connections.items():
                    if port != child["scan_in"]:
                        continue
                    bits = split_connection(text, child["widths"][port])
                    width = len(bits)
                    for position, net in enumerate(bits):
                        self.add_load(net, ("block", instance, port, width - 1 - position, connections, cell))
                continue
            for pin, text in connections.items():
                net = split_connection(text, 1)[0]
                if pin == "SI":
                    self.add_load(net, ("flop", instance, connections))
                elif pin == "A" and (BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell)):
                    self.add_load(net, ("pass", instance, connections, 1 if INVERTER_PATTERN.match(cell) else 0))
                elif pin in ("A", "B") and CLAMP_PATTERN.match(cell):
                    self.add_load(net, ("pass", instance, connections, 0))
                elif pin == "D" and LOCKUP_PATTERN.match(cell):
                    self.add_load(net, ("pass", instance, connections, 0))
            if "SI" in connections and "SE" in connections:
                if SPARE_FLOP.match(instance):
                    self.spare_flops.append((instance, connections))
                else:
                    self.scan_flops.append(instance)
        for left, right in module.assigns:
            self.add_load(right, ("assign", left))
        self.outputs = {}
        for port in module.ports:
            if module.directions[port] == "output":
                for index in range(module.widths[port]):
                    name = bit_name(port, module.widths[port], index)
                    self.outputs[name] = name

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    def next_elements(self, net, parity, out_port):
        # Search through buffers, inverters, clamps and assigns for the next chain element
        found = []
        stack = [(net, parity, 0)]
        seen = set()
        while stack:
            current, current_parity, depth = stack.pop()
            if current in seen or depth > 64:
                continue
            seen.add(current)
            if current == out_port:
                found.append(("end", current_parity))
            for load in self.loads.get(current, []):
                kind = load[0]
                if kind == "flop":
                    found.append(("flop", current_parity, load[1], load[2]))
                elif kind == "block":
                    found.append(("block", current_parity) + load[1:])
                elif kind == "pass":
                    output = split_connection(load[2].get("Y", load[2].get("Q", "")), 1)[0]
                    if output is not None:
                        stack.append((output, current_parity ^ load[3], depth + 1))
                elif kind == "assign":
                    stack.append((load[1], current_parity, depth + 1))
        return found

    def trace(self, in_port, out_port):
        net = in_port
        parity = 0
        length = 0
        flops = []
        steps = 0
        while True:
            steps += 1
            if steps > 1000000:
                return None, f"no end after {length} flops"
            found = self.next_elements(net, 0, out_port)
            if len(found) != 1:
                names = ", ".join(item[0] + (" " + item[2] if len(item) > 2 else "") for item in found[:4])
                reason = "reaches nothing" if not found else f"reaches {len(found)} elements ({names})"
                return None, f"broken after {length} flops: net {net} {reason}"
            element = found[0]
            parity ^= element[1]
            if element[0] == "end":
                return {"length": length, "parity": parity, "flops": flops}, None
            if element[0] == "flop":
                _, _, instance, connections = element
                flops.append(instance)
                length += 1
                if "QN" in connections:
                    net = split_connection(connections["QN"], 1)[0]
                    parity ^= 1
                else:
                    net = split_connection(connections["Q"], 1)[0]
                if net is None:
                    return None, f"broken at {instance}: scan flop output unconnected"
                continue
            _, _, instance, port, index, connections, cell = element
            child = self.chain_by_module[cell]
            chain = child["chains"].get(index)
            if chain is None:
                return None, f"block {instance} chain {index} is broken inside"
            length += chain["length"]
            parity ^= chain["parity"]
            flops.append(f"{instance}/chain{index}")
            out_name = child["scan_out"]
            bits = split_connection(connections.get(out_name, ""), child["widths"][out_name])
            net = bits[len(bits) - 1 - index]
            if net is None:
                return None, f"block {instance} {out_name}[{index}] unconnected"


def trace_module(module, chain_by_module, scan_in, scan_out):
    tracer = Tracer(module, chain_by_module)
    width = module.widths[scan_in]
    chains = {}
    problems = []
    on_chain = set()
    for index in range(width):
        result, problem = tracer.trace(bit_name(scan_in, width, index), bit_name(scan_out, width, index))
        if problem:
            problems.append(f"{module.name} chain {index}: {problem}")
            print(f"scan chains: {module.name} chain {index} {problem}")
            continue
        chains[index] = result
        on_chain.update(result["flops"])
        print(f"scan chains: {module.name} chain {index} length {result['length']} "
              f"parity {'inverting' if result['parity'] else 'non-inverting'}")

    # Every scan flop of the module must sit on exactly one chain
    missing = [flop for flop in tracer.scan_flops if flop not in on_chain]
    if missing and not problems:
        problems.append(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    print(f"scan chains: {module.name} has {len(tracer.scan_flops)} scan flops, {len(missing)} on no chain")

    # Spare flops stay out of shift: scan enable and scan input on their group's tie-low net, on no chain
    for instance, connections in tracer.spare_flops:
        low = f"spare_g{SPARE_FLOP.match(instance).group(1)}_lo"
        held = all(split_connection(connections[pin], 1)[0] == low for pin in ("SE", "SI"))
        if instance in on_chain or not held:
            problems.append(f"{module.name}: spare flop {instance} is on a chain or not held by {low}")
    if tracer.spare_flops:
        print(f"scan chains: {module.name} has {len(tracer.spare_flops)} spare flops, held out of shift")
    return chains, problems


def read_cell_ports(paths):
    # Read each kit cell's ports and output names from its model
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            ports = [port.strip() for port in match.group(2).split(",")]
            outputs = set()
            for declaration in re.finditer(r"\boutput\s+([^;]*);", match.group(3)):
                outputs.update(name.strip() for name in declaration.group(1).split(","))
            cells[match.group(1)] = (ports, outputs)
    return cells


def write_simulation_copy(text, path, cells):
    # Drop cells without function and map every threshold flavour to the kit's RVT model
    kept = []
    used = set()
    for statement in text.split(";"):
        stripped = statement.lstrip()
        if PHYSICAL_PATTERN.match(stripped):
            continue
        statement = VT_SUFFIX.sub("_ASAP7_75t_R", statement)
        stripped = statement.lstrip()
        cell = stripped.split(None, 1)[0] if stripped else ""
        if STORAGE_PATTERN.match(cell):
            used.add(cell)
            statement = statement.replace(cell, cell + "_delayed", 1)
        kept.append(statement)
    with open(path, "w") as handle:
        handle.write(";".join(kept))

    # Wrap each storage cell so that its output changes shortly after the clock edge. Without it, one
    # simulator let a flop behind a longer zero-delay clock path take the bit its neighbour had just
    # stored, and the slice's chains of 1,584 flops shifted in about 790 cycles.
    wrappers = []
    for cell in sorted(used):
        if cell not in cells:
            raise SystemExit(f"scan chains: FAIL no kit model for {cell}")
        ports, outputs = cells[cell]
        lines = [f"module {cell}_delayed ({', '.join(ports)});"]
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        for port in sorted(outputs):
            lines.append(f"  wire {port}_undelayed;")
        connections = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {cell} storage ({connections});")
        for port in sorted(outputs):
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_undelayed;")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    return wrappers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist, leaves first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--simulation-copy", action="append", default=[], help="copy for simulation, one per netlist")
    parser.add_argument("--cell-models", nargs="*", default=[], help="kit cell models")
    parser.add_argument("--storage-wrappers", help="delayed storage cells for the simulation copies")
    arguments = parser.parse_args()

    cells = read_cell_ports(arguments.cell_models)
    wrappers = set()
    chain_by_module = {}
    problems = []
    top_chains = None
    for number, path in enumerate(arguments.netlist):
        print(f"scan chains: reading {path}")
        modules, text = parse_netlist(path)
        if number < len(arguments.simulation_copy):
            wrappers.update(write_simulation_copy(text, arguments.simulation_copy[number], cells))
            print(f"scan chains: wrote {arguments.simulation_copy[number]}")
        for name, module in modules.items():
            if arguments.scan_in not in module.widths or arguments.scan_out not in module.widths:
                continue
            chains, module_problems = trace_module(module, chain_by_module, arguments.scan_in, arguments.scan_out)
            problems.extend(module_problems)
            chain_by_module[name] = {"chains": chains, "directions": module.directions,
                                     "widths": module.widths, "scan_in": arguments.scan_in,
                                     "scan_out": arguments.scan_out}
            if name == arguments.top:
                top_chains = (chains, module.widths[arguments.scan_in])

    if arguments.storage_wrappers:
        with open(arguments.storage_wrappers, "w") as handle:
            handle.write("`timescale 1ns/1ps\n\n" + "\n".join(sorted(wrappers)))
        print(f"scan chains: wrote {arguments.storage_wrappers} with {len(wrappers)} storage cells")

    if top_chains is None:
        print(f"scan chains: FAIL top module {arguments.top} with {arguments.scan_in} not found")
        return 1

    # Write one line per chain: index, length, parity (-1 marks a broken chain)
    chains, width = top_chains
    with open(arguments.chains, "w") as handle:
        for index in range(width):
            chain = chains.get(index)
            if chain is None:
                handle.write(f"{index} -1 0\n")
            else:
                handle.write(f"{index} {chain['length']} {chain['parity']}\n")
    print(f"scan chains: wrote {arguments.chains}")

    if problems:
        for problem in problems:
            print(f"scan chains: FAIL {problem}")
        return 1
    print(f"scan chains: PASS {width} chains of {arguments.top} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Isolation of the top's power intent against its routed netlist."""

import argparse
import os
import re
import sys
import tkinter
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_clamps import (CheckError, Netlist, build_connections, master, pin_net,  # noqa: E402
                          read_library, trace_back, trace_forward)

UPF_COMMANDS = ("upf_version", "create_supply_port", "create_supply_net", "connect_supply_net",
                "create_supply_set", "create_power_domain", "add_port_state", "create_pst", "add_pst_state",
                "set_isolation")
SLICE_CELL = "dir_slice"

# Value driven while isolating, and the enable level that isolates, of each clamp gate
CLAMP_GATES = {"AND": ("0", "low"), "OR": ("1", "high")}


def read_upf(path):
    """Source the UPF in Tcl with its commands recorded, not run; return {command: [(name, options)]}."""
    interpreter = tkinter.Tcl()
    calls = defaultdict(list)

    def recorder(command):
        def record(*words):
            options = defaultdict(list)
            for position, word in enumerate(words[1:], start=1):
                if word.startswith("-"):
                    following = words[position + 1] if position + 1 < len(words) else "-"
                    options[word].append(True if following.startswith("-") else following)
            calls[command].append((words[0] if words else "", options))
            return ""
        return record

    for command in UPF_COMMANDS:
        interpreter.createcommand(command, recorder(command))
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise CheckError(f"{path}: {error}")
    return calls, interpreter.splitlist


def slice_bit(label, slices, outputs):
    """Split u_sliceN/port[index] into (instance, port, index) if it is a slice output bit."""
    match = re.fullmatch(r"(\w+)/(\w+)(?:\[(\d+)\])?", label)
    if not match or match.group(1) not in slices or match.group(2) not in outputs:
        return None
    width = outputs[match.group(2)]
    index = int(match.group(3) or 0)
    if (match.group(3) is None) != (width == 1) or index >= width:
        return None
    return match.group(1), match.group(2), index


def check(arguments):
    print(f"check_upf: reading {arguments.upf}")
    calls, split = read_upf(arguments.upf)
    power_of = {name: dict(split(item) for item in options["-function"]).get("power")
                for name, options in calls["create_supply_set"]}
    switched = {name for name, options in calls["add_port_state"]
                if any(split(state)[1:] == ("off",) for state in options["-state"])}
    domains = {name: set(split(options["-elements"][0])) if options["-elements"] else set()
               for name, options in calls["create_power_domain"]}

    library, buffers = read_library(arguments.cells + [arguments.slice_source])
    outputs = {port: width for port, (direction, width) in library[SLICE_CELL].items() if direction == "output"}
    print(f"check_upf: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    connections = build_connections(netlist, library)
    slices = {name for name, (cell, _) in netlist.instances.items() if cell == SLICE_CELL}

    # Read the signal on each clamp wrapper's enable in the RTL
    with open(arguments.rtl, encoding="utf-8") as source:
        wrapper_enables = dict(re.findall(r"\b(u_\w+)\s*\(\s*\.open\((\w+)\)", source.read()))

    faults = []
    isolated = defaultdict(list)
    enables = {}
    for strategy, options in calls["set_isolation"]:
        value = {option: (options[option] or [""])[0] for option in
                 ("-domain", "-isolation_supply_set", "-isolation_signal", "-isolation_sense", "-clamp_value",
                  "-location")}
        elements = set(split(options["-elements"][0])) if options["-elements"] else set()
        pairs = [split(pair) for pair in split(options["-instance"][0])] if options["-instance"] else []
        print(f"check_upf: {strategy}: {len(elements)} elements, {len(pairs)} clamp cells, enable "
              f"{value['-isolation_signal']} isolating {value['-isolation_sense']}, clamp {value['-clamp_value']}")

        # Check the strategy as a whole
        members = domains.get(value["-domain"])
        if members is None:
            faults.append(f"{strategy}: no domain {value['-domain']}")
            members = set()
        if power_of.get(value["-isolation_supply_set"]) in switched or value["-isolation_supply_set"] not in power_of:
            faults.append(f"{strategy}: supply set {value['-isolation_supply_set']} is not an always-on supply")
        if value["-location"] != "parent":
            faults.append(f"{strategy}: location {value['-location']}, but the clamps are in the parent")
        for element in sorted(elements):
            instance, _, port = element.partition("/")
            if instance not in members or instance not in slices or port not in outputs:
                faults.append(f"{strategy}: element {element} is no slice output of domain {value['-domain']}")

        # Follow each pair's slice bit to its only load, then check that clamp's gate and enable
        roots = set()
        for pair in pairs:
            if len(pair) != 2:
                faults.append(f"{strategy}: -instance entry {' '.join(pair)} is not a cell and a pin")
                continue
            cell_path, pin = pair
            bit = slice_bit(pin, slices, outputs)
            if bit is None or f"{bit[0]}/{bit[1]}" not in elements:
                faults.append(f"{strategy}: {pin} is no slice output bit among the elements")
                continue
            isolated[pin].append(strategy)
            cell = "\\" + cell_path.replace("/", ".")
            if cell not in netlist.instances:
                faults.append(f"{strategy}: no clamp cell {cell_path} in the netlist")
                continue
            loads = trace_forward(netlist, connections, buffers, pin_net(netlist, *bit))
            if [load[0] for load in loads] != [cell]:
                reached = ", ".join(f"{load[0].lstrip(chr(92))}.{load[1]}" for load in loads) or "nothing"
                faults.append(f"{strategy}: {pin} reaches {reached}, not {cell_path} alone")
                continue
            gate = re.match(r"(AND|OR)\d", master(netlist.instances[cell][0]))
            if not gate or CLAMP_GATES[gate.group(1)] != (value["-clamp_value"], value["-isolation_sense"]):
                faults.append(f"{strategy}: {cell_path} is a {netlist.instances[cell][0]}, which does not drive "
                              f"{value['-clamp_value']} while its enable is {value['-isolation_sense']}")
            wrapper = next((part for part in cell_path.split("/") if part in wrapper_enables), None)
            if wrapper is None or wrapper_enables[wrapper] != value["-isolation_signal"]:
                faults.append(f"{strategy}: {cell_path} is not enabled by {value['-isolation_signal']} in the RTL")
            enable = [name for name in netlist.instances[cell][1] if name not in (loads[0][1], "Y")]
            root, inverted = trace_back(netlist, connections, buffers, pin_net(netlist, cell, enable[0]))
            roots.add((root[0], root[1], inverted))

        # Require one enable for the strategy, shared with no other
        if len(roots) != 1:
            faults.append(f"{strategy}: its clamp cells hang on {len(roots)} enables, not one")
        for root in roots:
            if root in enables:
                faults.append(f"{strategy}: shares its enable with {enables[root]}")
            enables[root] = strategy
            driver = netlist.instances.get(root[0], ("a port",))[0]
            print(f"check_upf: {strategy}: enable driven by {root[0].lstrip(chr(92))}.{root[1]} ({driver})"
                  + (", inverted" if root[2] else ""))

    # Require every output bit of every switched slice to be isolated once
    expected = [f"{instance}/{port}" + (f"[{index}]" if width > 1 else "")
                for members in domains.values() for instance in sorted(members & slices)
                for port, width in outputs.items() for index in range(width)]
    missing = [label for label in expected if label not in isolated]
    twice = [label for label, names in isolated.items() if len(names) > 1]
    outside = sorted(slices - set().union(*domains.values()))
    if outside or not slices:
        faults.append(f"slices outside every power domain: {', '.join(outside)}" if outside
                      else "no slice in the netlist")
    if missing:
        faults.append(f"{len(missing)} slice output bits are isolated by no pair, such as {', '.join(missing[:3])}")
    if twice:
        faults.append(f"{len(twice)} slice output bits are isolated twice, such as {', '.join(twice[:3])}")
    print(f"check_upf: {len(expected) - len(missing)} of {len(expected)} slice output bits isolated")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--rtl", required=True, help="the top's RTL, whose clamp wrappers name their enables")
    parser.add_argument("--slice-source", required=True, help="the slice's RTL, for its port directions")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit cells and macros")
    parser.add_argument("--top", default="dir_top")
    arguments = parser.parse_args()

    try:
        faults = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"check_upf: FAIL, the check could not run: {error}")
        return 1
    for fault in faults[:40]:
        print(f"check_upf: FAIL {fault}")
    print(f"check_upf: {arguments.upf}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

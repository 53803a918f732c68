#!/usr/bin/env python3
"""Spare cell report of a routed DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_g(\d{3})_(\w+?)_(\d+)$")
TIE = re.compile(r"^spare_g(\d{3})_(tielo|tiehi)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)\w*_ASAP7_75t_(R|L|SL)$")
REACH_UM = 30.0
SHARE_LOW = 1.8
SHARE_HIGH = 2.6


class ParseError(Exception):
    pass


def read_lef(paths):
    """Map each cell's name to its size in um and its pins' directions."""
    masters = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if size is None:
                raise ParseError(f"LEF {path}: cell {name} has no SIZE")
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        raise ParseError("no cell in the LEF files")
    return masters


def def_section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if match is None:
        raise ParseError(f"DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the placed components and each net's pins from a DEF."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ParseError("DEF has no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    declared, body = def_section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if match is None:
            raise ParseError(f"component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place is None:
            raise ParseError(f"component {name} is not placed")
        components[unescape(name)] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    if len(components) != declared:
        raise ParseError(f"COMPONENTS declares {declared} and holds {len(components)}")

    declared, body = def_section(text, "NETS")
    nets = {}
    uses = {}
    count = 0
    for statement in re.split(r";\s*$", body, flags=re.M):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)(.*)$", statement, re.S)
        if match is None:
            raise ParseError(f"net not understood: {statement[:80]}")
        count += 1
        name, rest = match.groups()
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(name)] = pins
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        uses[unescape(name)] = use.group(1) if use else "SIGNAL"
    if count != declared:
        raise ParseError(f"NETS declares {declared} and holds {count}")
    return components, nets, uses


def clock_drivers(components, nets, uses, masters):
    """Names of the cells that drive a clock net: the clock tree, clock gates included."""
    drivers = set()
    for net, pins in nets.items():
        if uses[net] != "CLOCK":
            continue
        for inst, pin in pins:
            master = components.get(inst, (None,))[0]
            if master in masters and masters[master][2].get(pin) == "OUTPUT":
                drivers.add(inst)
    return drivers


def read_inserted(path):
    """Read the list of spares that the insertion wrote: name and master."""
    inserted = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                inserted[words[0]] = words[1]
            elif words:
                raise ParseError(f"{path}: line not understood: {line.strip()}")
    if not inserted:
        raise ParseError(f"{path} lists no spare")
    return inserted


def nearest(points, targets):
    """Distance from each point to its nearest target, in um."""
    if len(points) == 0:
        return numpy.zeros(0)
    if len(targets) == 0:
        return numpy.full(len(points), numpy.inf)
    result = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        distance = numpy.hypot(block[:, None, 0] - targets[None, :, 0], block[:, None, 1] - targets[None, :, 1])
        result[start:start + 4096] = distance.min(axis=1)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for sizes and pin directions")
    parser.add_argument("--inserted", required=True, help="spares as inserted: name and master a line")
    parser.add_argument("--netlist", help="final netlist, whose spares are counted too")
    parser.add_argument("--report", help="file to write the report to")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    failures = []
    try:
        print(f"spare_report: reading {arguments.def_file}")
        masters = read_lef(arguments.lef)
        components, nets, uses = read_def(arguments.def_file)
        inserted = read_inserted(arguments.inserted)
    except (OSError, ParseError) as error:
        print(f"spare_report: FAIL cannot read the inputs: {error}")
        return 1

    # Find each pin's net, and the cells that drive a clock net
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if (inst, pin) in net_of:
                print(f"spare_report: FAIL pin {inst}/{pin} is on two nets")
                return 1
            net_of[(inst, pin)] = net
    clock_cells = clock_drivers(components, nets, uses, masters)

    # Sort the cells into spares, tie cells, registers and logic
    spares = {}
    ties = {}
    registers = []
    logic = []
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if master not in masters:
            unknown.add(master)
            continue
        width, height, pins = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        if SPARE.match(name):
            spares[name] = (master, centre)
        elif TIE.match(name):
            ties[name] = (master, centre)
        elif name.startswith("spare_"):
            failures.append(f"{name} is named like a spare but not as the plan names them")
        elif PHYSICAL.match(master) or name in clock_cells or not master.endswith(("_R", "_L", "_SL")):
            continue
        else:
            logic.append(centre)
            if REGISTER.match(master):
                registers.append(centre)
    if unknown:
        print(f"spare_report: FAIL no LEF view of {', '.join(sorted(unknown)[:5])}")
        return 1

    # Compare the spares with the insertion's list
    missing = sorted(set(inserted) - set(spares))
    changed = sorted(name for name in set(inserted) & set(spares) if inserted[name] != spares[name][0])
    extra = sorted(set(spares) - set(inserted))
    for name in missing[:10]:
        failures.append(f"{name} is missing")
    for name in changed[:10]:
        failures.append(f"{name} is {spares[name][0]}, inserted as {inserted[name]}")
    for name in extra[:10]:
        failures.append(f"{name} was not inserted")

    # Check that each spare is free: every input on its group's tie net, every output open
    groups = sorted({SPARE.match(name).group(1) for name in spares})
    used = 0
    for name, (master, centre) in sorted(spares.items()):
        group = SPARE.match(name).group(1)
        tie_nets = {f"spare_g{group}_lo", f"spare_g{group}_hi"}
        faults = []
        for pin, direction in masters[master][2].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and net is not None:
                faults.append(f"output {pin} drives {net}")
            elif direction != "OUTPUT" and net not in tie_nets:
                faults.append(f"input {pin} is on {net or 'no net'}")
        if faults:
            used += 1
            if used <= 10:
                failures.append(f"{name} is not free: {', '.join(faults)}")
    for group in groups:
        for kind, pin in (("lo", "L"), ("hi", "H")):
            net = f"spare_g{group}_{kind}"
            cell = f"spare_g{group}_tie{kind}"
            if cell not in ties:
                failures.append(f"group {group} has no tie cell {cell}")
            elif net_of.get((cell, pin)) != net:
                failures.append(f"tie cell {cell} does not drive {net}")
            for inst, _ in nets.get(net, []):
                if inst != cell and not (SPARE.match(inst) and SPARE.match(inst).group(1) == group):
                    failures.append(f"tie net {net} reaches {inst}, outside its group")

    # Count the spares by kind and their share of the logic cells
    kinds = Counter(SPARE.match(name).group(2) for name in spares)
    say(f"spares of {arguments.def_file}")
    say("")
    say(f"{'kind':<8} {'count':>6}  master")
    for kind in sorted(kinds):
        masters_of_kind = sorted({spares[name][0] for name in spares if SPARE.match(name).group(2) == kind})
        say(f"{kind:<8} {kinds[kind]:>6}  {', '.join(masters_of_kind)}")
    say(f"{'total':<8} {len(spares):>6}  in {len(groups)} groups, {len(ties)} tie cells")
    say("")
    share = 100.0 * len(spares) / max(1, len(logic))
    say(f"logic cells {len(logic)}, registers {len(registers)}")
    say(f"spare share {share:.2f}% of logic cells, allowed {SHARE_LOW} to {SHARE_HIGH}%")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        failures.append(f"spare share {share:.2f}% is outside {SHARE_LOW} to {SHARE_HIGH}%")

    # Measure the reach from each register to the nearest spare flop, each logic cell to the nearest spare gate
    flops = numpy.array([centre for name, (master, centre) in spares.items() if REGISTER.match(master)]).reshape(-1, 2)
    gates = numpy.array([centre for name, (master, centre) in spares.items() if not REGISTER.match(master)]).reshape(-1, 2)
    for label, points, targets in (("register to spare flop", registers, flops), ("logic cell to spare gate", logic, gates)):
        distance = nearest(numpy.array(points).reshape(-1, 2), targets)
        worst = float(distance.max()) if len(distance) else 0.0
        over = int((distance > REACH_UM).sum())
        say(f"{label}: largest {worst:.1f} um, {over} over {REACH_UM:.0f} um")
        if over:
            failures.append(f"{over} of {len(distance)} cells reach no {label.split(' to ')[1]} within {REACH_UM:.0f} um")
    say(f"spares not free: {used}, missing: {len(missing)}")

    # Count the spares in the final netlist too
    if arguments.netlist:
        try:
            with open(arguments.netlist, encoding="utf-8", errors="replace") as handle:
                named = set(re.findall(r"^\s*\w+\s+(spare_g\d{3}_\w+?_\d+)\s*\(", handle.read(), re.M))
        except OSError as error:
            print(f"spare_report: FAIL cannot read the netlist: {error}")
            return 1
        say(f"spares in {arguments.netlist}: {len(named)}")
        if named != set(inserted):
            failures.append(f"the netlist holds {len(named)} spares, {len(set(inserted) - named)} of the inserted missing")

    say("")
    for failure in failures:
        say(f"FAIL {failure}")
    say("spare_report: FAIL" if failures else "spare_report: PASS")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"spare_report: wrote {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""SLVT share of a gate netlist."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
SPARE = re.compile(r"^spare_g\d{3}_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "endmodule", "supply0", "supply1"}


def read_modules(path):
    """Map each module of the netlist to the count of each master it instantiates."""
    modules = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as netlist:
        for line in netlist:
            line = line.split("//")[0]
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), Counter())
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                # Spare cells and their tie cells are counted apart, since they serve no function yet
                if SPARE.match(match.group(2)):
                    current["spare cells"] += 1
                else:
                    current[match.group(1)] += 1
    return modules


def flatten(modules, top, counts, factor=1):
    """Add the leaf masters under top, each module counted once per instance."""
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, factor * number)
        else:
            counts[master] += factor * number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; by default the one that no other instantiates")
    parser.add_argument("--max-percent", type=float, default=28.0)
    arguments = parser.parse_args()

    # Read the netlist and find the top
    print(f"slvt_share: reading {arguments.netlist}")
    modules = read_modules(arguments.netlist)
    if not modules:
        sys.exit(f"slvt_share: FAIL, no module in {arguments.netlist}")
    top = arguments.top
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"slvt_share: FAIL, give --top, the candidates are {tops}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"slvt_share: FAIL, no module {top}")

    # Count standard cells by flavour; macros and boxes have no flavour and are left out
    masters = Counter()
    flatten(modules, top, masters)
    flavours = Counter()
    others = Counter()
    for master, number in masters.items():
        match = CELL.search(master)
        # Fill, tap and decap cells of a routed netlist hold no logic and are not counted
        if match and PHYSICAL.match(master):
            others[master] += number
        elif match:
            flavours[FLAVOURS[match.group(1)]] += number
        else:
            others[master] += number
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"slvt_share: FAIL, no standard cell under {top}")

    # Report and judge
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"slvt_share: {flavour:4} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.2f}%")
    for master, number in sorted(others.items()):
        print(f"slvt_share: not counted, {number} of {master}")
    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= arguments.max_percent else "FAIL"
    print(f"slvt_share: {verdict}, {top} has {cells} cells, SLVT {share:.2f}% (at most {arguments.max_percent:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Map of the spare groups of a routed DEF."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

import spare_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=float, default=10.0, help="picture width in inches")
    arguments = parser.parse_args()

    # Read the layout
    print(f"spare_map: reading {arguments.def_file}")
    try:
        masters = spare_report.read_lef(arguments.lef)
        components, nets, uses = spare_report.read_def(arguments.def_file)
        with open(arguments.def_file) as handle:
            die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read(), re.M)
            units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(arguments.def_file).read(), re.M).group(1))
    except (OSError, AttributeError, spare_report.ParseError) as error:
        sys.exit(f"spare_map: FAIL cannot read the layout: {error}")
    if die is None:
        sys.exit("spare_map: FAIL the DEF has no DIEAREA")
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units

    # Sort the instances into blocks, logic, spare flops and spare gates; the clock tree is left out
    clock_cells = spare_report.clock_drivers(components, nets, uses, masters)
    blocks = []
    logic = ([], [])
    flops = ([], [])
    gates = ([], [])
    for name, (master, x, y, orient) in components.items():
        if master not in masters:
            sys.exit(f"spare_map: FAIL no LEF view of {master}")
        width, height, _ = masters[master]
        if not master.endswith(("_R", "_L", "_SL")):
            blocks.append((x, y, width, height, master))
            continue
        centre = (x + width / 2, y + height / 2)
        if spare_report.SPARE.match(name):
            target = flops if spare_report.REGISTER.match(master) else gates
        elif spare_report.PHYSICAL.match(master) or spare_report.TIE.match(name) or name in clock_cells:
            continue
        else:
            target = logic
        target[0].append(centre[0])
        target[1].append(centre[1])

    # Draw the outline, the blocks, the logic and the spares
    figure, axes = pyplot.subplots(figsize=(arguments.width, arguments.width * die_height / die_width + 0.9))
    axes.add_patch(Rectangle((0, 0), die_width, die_height, fill=False, linewidth=0.8, edgecolor="black"))
    for x, y, width, height, master in blocks:
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#d9d9d9", edgecolor="#808080", linewidth=0.5))
    axes.scatter(*logic, s=0.2, color="#9ecae1", linewidths=0, label=f"logic cells ({len(logic[0])})")
    axes.scatter(*gates, s=4, color="#d95f02", linewidths=0, label=f"spare gates ({len(gates[0])})")
    axes.scatter(*flops, s=10, marker="s", color="#1b1b1b", linewidths=0, label=f"spare flops ({len(flops[0])})")
    axes.set_xlim(0, die_width)
    axes.set_ylim(0, die_height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(arguments.title, fontsize=10)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.12 if die_height / die_width < 0.5 else -0.08),
                ncol=3, fontsize=8, frameon=False, markerscale=3)
    figure.tight_layout()
    figure.savefig(arguments.out, dpi=150)
    print(f"spare_map: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Map of the spare groups of a routed DEF."""

import argparse
import re
import sys

import raster
import spare_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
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
    try:
        draw(arguments, die_width, die_height, blocks, logic, gates, flops)
    except (raster.DrawError, OSError) as error:
        sys.exit(f"spare_map: FAIL cannot draw {arguments.out}: {error}")
    print(f"spare_map: wrote {arguments.out}")
    return 0


def draw(arguments, die_width, die_height, blocks, logic, gates, flops):
    """Draw the die with its blocks, the logic cells as dots and the spares over them, and a key"""
    scale = 2
    line = raster.LINE * scale
    left = 90
    plot_width = arguments.width - left - 30
    plot_height = int(round(plot_width * die_height / die_width))
    top = 10 + line + 10 + line + 10
    key_top = top + plot_height + 24 + 2 * line
    canvas = raster.Canvas(arguments.width, key_top + line + 16)
    canvas.text(arguments.width // 2, 10, arguments.title, scale=scale, align="centre")
    axes = raster.Axes(canvas, left, top, plot_width, plot_height, (0.0, die_width), (0.0, die_height))
    for x, y, width, height, master in blocks:
        axes.box(x, y, x + width, y + height, fill="#d9d9d9", outline="#808080")
    axes.dots(*logic, 1, "#9ecae1")
    axes.dots(*gates, 3, "#d95f02")
    axes.dots(*flops, 5, "#1b1b1b")
    axes.decorate("x (um)", "y (um)", scale=scale)

    # The key, in one row under the axis label
    entries = [("#9ecae1", 3, f"logic cells ({len(logic[0])})"),
               ("#d95f02", 5, f"spare gates ({len(gates[0])})"),
               ("#1b1b1b", 7, f"spare flops ({len(flops[0])})")]
    widths = [14 + 8 + raster.text_width(text, scale) for _, _, text in entries]
    x = (arguments.width - sum(widths) - 30 * (len(entries) - 1)) // 2
    for (colour, size, text), width in zip(entries, widths):
        canvas.dots([x + 7], [key_top + 7], size, colour)
        canvas.text(x + 22, key_top + 7, text, scale=scale, anchor="middle")
        x += width + 30
    canvas.write_png(arguments.out)


if __name__ == "__main__":
    sys.exit(main())

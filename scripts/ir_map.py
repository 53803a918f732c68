#!/usr/bin/env python3
"""IR drop maps"""

import argparse
import csv
import re
import sys
import tomllib

import numpy

import raster

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(text):
    sys.exit(f"ir_map: FAIL, {text}")


def read_voltages(path):
    """Return the instance names and an array of x, y and voltage of each terminal"""
    names = []
    values = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != COLUMNS:
            fail(f"{path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number} cannot be read: {','.join(row)}")
            try:
                values.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number} cannot be read: {','.join(row)}")
            names.append(row[0])
    if not values:
        fail(f"{path} holds no terminal")
    print(f"ir_map: {len(values)} terminals in {path}")
    return names, numpy.array(values)


def read_placement(path, pattern):
    """Return the die and the lower left corner of each placed instance whose name matches"""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or no die area")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orientation = match.groups()
        if re.fullmatch(pattern, name):
            if orientation != "N":
                fail(f"{name} is placed {orientation}; the map takes the slice's own map as drawn, unturned")
            places[name] = (int(x) / scale, int(y) / scale)
    return die_box, places


def drop_grid(points, supply, box, step):
    """Bin the terminals on a grid and keep the largest drop in each bin, in mV"""
    x0, y0, x1, y1 = box
    columns = max(1, int(numpy.ceil((x1 - x0) / step)))
    rows = max(1, int(numpy.ceil((y1 - y0) / step)))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((points[:, 0] - x0) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - y0) / step).astype(int), 0, rows - 1)
    drop = (supply - points[:, 2]) * 1000.0 if supply > 0 else points[:, 2] * 1000.0
    order = numpy.argsort(drop)
    grid[row[order], column[order]] = drop[order]
    return grid, drop


def drop_limit(path):
    """Return the IR drop limit in percent from a limits file"""
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no [limits] ir_drop_pct in {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltage", required=True, help="the top's voltage file of the net")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage; 0 for ground")
    parser.add_argument("--limits", required=True, help="the level's limits file, for ir_drop_pct")
    parser.add_argument("--slice-voltage", help="the slice's own voltage file, added at each slice")
    parser.add_argument("--slice-limits", help="the slice's limits file")
    parser.add_argument("--slice-pattern", default=r"u_slice\d")
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the top's terminals and the placement
    names, top = read_voltages(options.voltage)
    die, places = read_placement(options.def_path, options.slice_pattern)
    supply = options.supply

    # Stack each slice's own map on the top's drop at that slice
    points = top
    options.limit = drop_limit(options.limits)
    options.slice_limit = drop_limit(options.slice_limits) if options.slice_limits else None
    limit_mv = options.limit / 100.0 * (supply if supply > 0 else 0.7) * 1000.0
    if options.slice_voltage:
        if not places:
            fail(f"no instance matching {options.slice_pattern} is placed in {options.def_path}")
        slice_names, own = read_voltages(options.slice_voltage)
        stacked = []
        for name, (x, y) in sorted(places.items()):
            rows = [index for index, instance in enumerate(names) if instance == name]
            if not rows:
                fail(f"{name} has no terminal in {options.voltage}")
            top_volts = top[rows, 2].min() if supply > 0 else top[rows, 2].max()
            shifted = own.copy()
            shifted[:, 0] += x
            shifted[:, 1] += y
            shifted[:, 2] = shifted[:, 2] - supply + top_volts if supply > 0 else shifted[:, 2] + top_volts
            stacked.append(shifted)
            print(f"ir_map: {name} at ({x:.3f}, {y:.3f}): top drop "
                  f"{abs(supply - top_volts) * 1000.0:.2f} mV, with its own grid "
                  f"{abs(supply - shifted[:, 2]).max() * 1000.0:.2f} mV")
        keep = [index for index, instance in enumerate(names) if instance not in places]
        points = numpy.vstack([top[keep]] + stacked) if keep else numpy.vstack(stacked)
        limit_mv += options.slice_limit / 100.0 * (supply if supply > 0 else 0.7) * 1000.0 \
            if options.slice_limit else 0.0

    # Draw the map with the slices outlined
    grid, drop = drop_grid(points, supply, die, options.step)
    worst = drop.max()
    print(f"ir_map: {options.net} worst drop {worst:.2f} mV, "
          f"{worst / ((supply if supply > 0 else 0.7) * 1000.0) * 100.0:.3f}% (limit {limit_mv:.2f} mV)")
    try:
        draw(options, grid, die, worst, limit_mv, names, top, places)
    except (raster.DrawError, OSError) as error:
        fail(f"cannot draw {options.out}: {error}")
    print(f"ir_map: wrote {options.out}")


def draw(options, grid, die, worst, limit_mv, names, top, places):
    """Draw the map of the drop with the slices' current points, a colour bar and the title"""
    scale = 2
    line = raster.LINE * scale
    rows, columns = grid.shape
    pixels = max(1, int(numpy.ceil(800 / columns)))
    heat = numpy.kron(raster.scale_colours(grid[::-1], 0.0, max(limit_mv, worst)),
                      numpy.ones((pixels, pixels, 1), dtype=numpy.uint8))
    title = [options.title, f"worst {worst:.1f} mV, limit {limit_mv:.1f} mV"]
    marks = []
    for name in places:
        terminals = [value for instance, value in zip(names, top) if instance == name]
        if terminals:
            marks.append(terminals[0][:2])
    note = "+ where the top's analysis takes each slice's current" if marks else ""
    left = 90
    top_edge = 10 + 2 * (line + 6) + line + 10
    plot_width, plot_height = columns * pixels, rows * pixels
    bar_top = top_edge + plot_height + 24 + 2 * line
    bar_height = 16
    height = bar_top + bar_height + 20 + 2 * line + (line + 8 if note else 0) + 10
    width = max(left + plot_width + 30, max(raster.text_width(text, scale) for text in title + [note]) + 40)
    canvas = raster.Canvas(width, height)
    for index, text in enumerate(title):
        canvas.text(width // 2, 10 + index * (line + 6), text, scale=scale, align="centre")
    canvas.image(left, top_edge, heat)
    axes = raster.Axes(canvas, left, top_edge, plot_width, plot_height, (die[0], die[2]), (die[1], die[3]))
    for x, y in marks:
        canvas.cross(float(axes.x(x)), float(axes.y(y)), 6, "#00c8c8", width=2)
    axes.decorate("x (um)", "y (um)", scale=scale)
    bar_width = int(plot_width * 0.8)
    raster.colour_bar(canvas, left + (plot_width - bar_width) // 2, bar_top, bar_width, bar_height,
                      0.0, max(limit_mv, worst), "static drop (mV)", scale=scale)
    if note:
        canvas.text(left, bar_top + bar_height + 20 + 2 * line + 8, note, "#008080", scale)
    canvas.write_png(options.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Channels between the slices of the top."""

import argparse
import re
import sys

SLICES = [f"u_slice{index}" for index in range(4)]
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED
PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CheckError(Exception):
    pass


def read_size(path, macro):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    size = match and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
    if not size:
        raise CheckError(f"no SIZE of macro {macro} in {path}")
    return float(size.group(1)), float(size.group(2))


def read_components(path):
    """Return (microns per unit, {name: (master, x, y, orientation)}) of the placed components."""
    units = None
    components = {}
    statement = ""
    inside = False
    with open(path, encoding="utf-8", errors="replace") as source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = 1.0 / float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = PLACEMENT.match(statement)
            name = statement.split()[1].replace("\\", "") if len(statement.split()) > 1 else statement
            if match:
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif name in SLICES:
                raise CheckError(f"{name} has no placement in {path}: {statement.strip()}")
            statement = ""
        else:
            raise CheckError(f"no complete COMPONENTS section in {path}")
    if units is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS in {path}")
    return units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", required=True, dest="def_path", help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--macro", default="dir_slice")
    # The specification's floorplan limit on the channels between slices
    parser.add_argument("--limit", type=float, default=10.0, help="widest channel in um (default 10)")
    arguments = parser.parse_args()

    try:
        width, height = read_size(arguments.lef, arguments.macro)
        print(f"check_channels: {arguments.macro} is {width:.3f} by {height:.3f} um in {arguments.lef}")
        units, components = read_components(arguments.def_path)
        print(f"check_channels: {len(components)} placed components in {arguments.def_path}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_channels: FAIL, the check could not run: {error}")
        return 1

    # Find each slice's outline, turned by its orientation
    faults = []
    boxes = {}
    for name in SLICES:
        if name not in components:
            faults.append(f"{name} is not in the layout")
            continue
        master, x, y, orientation = components[name]
        if master != arguments.macro or orientation not in ORIENTATIONS:
            faults.append(f"{name} is a {master} placed {orientation}, not a {arguments.macro}")
            continue
        size_x, size_y = (height, width) if orientation in ROTATED else (width, height)
        boxes[name] = (x * units, y * units, x * units + size_x, y * units + size_y)
        print(f"check_channels: {name} at ({x * units:.3f}, {y * units:.3f}) {orientation}, "
              f"{size_x:.3f} by {size_y:.3f} um")

    # Require one row, with the same bottom and top edges
    rows = {(round(box[1], 3), round(box[3], 3)) for box in boxes.values()}
    if len(rows) > 1:
        faults.append("the slices are not in one row: " + ", ".join(
            f"{name} spans y {box[1]:.3f} to {box[3]:.3f}" for name, box in boxes.items()))

    # Measure each channel from west to east, and list what stands in it
    order = sorted(boxes, key=lambda name: boxes[name][0])
    print(f"check_channels: slices from west to east: {', '.join(order)}")
    for west, east in zip(order, order[1:]):
        left = boxes[west][2]
        right = boxes[east][0]
        channel = right - left
        inside = sorted(name for name, (_, x, y, _) in components.items()
                        if left <= x * units < right and boxes[west][1] <= y * units < boxes[west][3])
        print(f"check_channels: channel {west} to {east}: {channel:.3f} um, "
              f"{len(inside)} other components in it{': ' + ', '.join(inside[:4]) if inside else ''}")
        if channel < 0:
            faults.append(f"{west} and {east} overlap by {-channel:.3f} um")
        elif channel > arguments.limit:
            faults.append(f"channel {west} to {east} is {channel:.3f} um, wider than {arguments.limit:g} um")

    for fault in faults:
        print(f"check_channels: FAIL {fault}")
    print(f"check_channels: {arguments.def_path}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

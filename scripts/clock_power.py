#!/usr/bin/env python3
"""Clock network power"""

import argparse
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Clock cells by the start of their cell name
KINDS = [("ICG", "clock gates"), ("HB", "hold buffers"), ("BUF", "buffers"), ("INV", "inverters")]


def fail(text):
    sys.exit(f"clock_power: FAIL, {text}")


def read_instances(path):
    """Return each instance's cell and internal, switching, leakage and total power in W"""
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number} cannot be read: {line.strip()}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} cannot be read: {line.strip()}")
            # Internal power may dip below zero where a cell's Liberty tables do, so only
            # switching and leakage power must be positive
            internal, switching, leakage, total = values
            if not all(math.isfinite(value) for value in values) or switching < 0 or leakage < 0:
                fail(f"{path}:{number} holds a non-finite or negative switching or leakage power: {line.strip()}")
            if fields[0] in instances:
                fail(f"{path}:{number} lists {fields[0]} a second time")
            instances[fields[0]] = (fields[1], values)
            if number % 200000 == 0:
                print(f"clock_power: {number} lines of {path} read")
    if not instances:
        fail(f"{path} holds no instance")
    print(f"clock_power: {len(instances)} instances in {path}")
    return instances


def read_groups(path):
    """Return the instances of each group, from the power tool's group log or a list of clock instances"""
    groups = {}
    finished = False
    logged = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP" and len(fields) == 3:
                groups.setdefault(fields[1], set()).add(fields[2])
                logged = True
            elif fields[0] == "CLOCK" and len(fields) == 4:
                logged = True
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            elif len(fields) == 1 and fields[0] not in ("GROUP", "CLOCK", "SCRIPT"):
                groups.setdefault("clock", set()).add(fields[0])
            else:
                fail(f"{path}:{number} cannot be read: {line.strip()}")

    # A log cut short lists only part of its groups
    if logged and not finished:
        fail(f"{path} does not end with SCRIPT FINISHED, so it may be cut short")
    counts = ", ".join(f"{len(names)} {group}" for group, names in sorted(groups.items()))
    print(f"clock_power: {counts} instances in {path}")
    return groups


def add_up(instances, names):
    """Return internal, switching, leakage and total power of the named instances in mW"""
    sums = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index, value in enumerate(instances[name][1]):
            sums[index] += value * 1e3
    return sums


def main():
    parser = argparse.ArgumentParser(description="Clock network power and its share of a level's power")
    parser.add_argument("--instances", required=True, help="instance power table (instances.tsv)")
    parser.add_argument("--groups", help="power tool's group log (clocks.log), or a list of clock instances")
    parser.add_argument("--pattern", help="regular expression on instance names that adds clock instances")
    parser.add_argument("--total-mw", type=float, help="the level's power in mW, for a second share")
    parser.add_argument("--level", default="level", help="name of the level in the table")
    args = parser.parse_args()
    if not args.groups and not args.pattern:
        fail("give --groups, --pattern or both")

    # Read the table and the clock instances
    instances = read_instances(args.instances)
    groups = read_groups(args.groups) if args.groups else {}
    clock = set(groups.get("clock", set()))
    if args.pattern:
        matched = {name for name in instances if re.search(args.pattern, name)}
        if not matched:
            fail(f"the pattern {args.pattern} matches no instance")
        print(f"clock_power: {len(matched)} instances match {args.pattern}, {len(matched - clock)} of them not listed")
        clock |= matched
    if not clock:
        fail("no clock instance is given")
    for group, names in groups.items():
        missing = sorted(names - instances.keys())
        if missing:
            fail(f"{len(missing)} {group} instances are not in {args.instances}, such as {missing[0]}")

    # Split the clock network by kind of cell
    kinds = {label: set() for prefix, label in KINDS}
    kinds["other cells"] = set()
    for name in clock:
        cell = instances[name][0]
        label = next((label for prefix, label in KINDS if cell.startswith(prefix)), "other cells")
        kinds[label].add(name)

    # Write the table
    table_total = add_up(instances, instances)[3]
    rows = [("clock network", clock)]
    rows += [(f"  {label}", names) for label, names in kinds.items() if names]
    rows += [(group, names) for group, names in sorted(groups.items()) if group != "clock"]
    rows.append(("all instances", instances.keys()))
    line = "{:<10} {:<22} {:>9} {:>12} {:>12} {:>11} {:>9} {:>10} {:>10}"
    print(line.format("level", "group", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                      "table_pct", "total_pct"))
    for label, names in rows:
        internal, switching, leakage, total = add_up(instances, names)
        share = f"{100 * total / table_total:.2f}" if table_total > 0 else "-"
        level_share = f"{100 * total / args.total_mw:.2f}" if args.total_mw else "-"
        print(line.format(args.level, label, len(names), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                          f"{total:.3f}", share, level_share))


if __name__ == "__main__":
    main()

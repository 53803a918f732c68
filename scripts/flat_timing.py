#!/usr/bin/env python3
"""Flat timing summary."""

import argparse
import math
import os
import re
import sys

# Setup is judged at the slow corner and hold at the fast one
CHECKS = (("SS", "setup"), ("FF", "hold"))
LEVEL_KEYS = {"setup": "setup_wns_slow_ps", "hold": "hold_wns_fast_ps"}

# The levels' own flow times the functional mode alone
LEVEL_MODE = "slices_on"
SLICE_COUNT = 4
DIRECTIONS = ("into", "out_of")

# Slacks past this are the timer's stand-in for no path at all
NO_PATH = 1.0e6

SESSION = re.compile(r"^session: ([\d.]+) s wall and (\d+) kB peak")
COLUMNS = ("mode", "corner", "check", "flat_wns_ps", "flat_tns_ps", "violating", "endpoints", "into_wns_ps",
           "out_of_wns_ps", "top_wns_ps", "slice_wns_ps", "difference_ps", "session_s", "peak_gb")


class Faults:
    """Collects the reasons for failure, so that every one is shown."""

    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"flat timing: fault: {text}")


def number(text):
    """A finite float, or None where the text is no number."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def fields(line):
    """The key and value pairs after the tag of a summary line."""
    words = line.split()[1:]
    if len(words) % 2:
        return None
    return dict(zip(words[0::2], words[1::2]))


def read_figures(path, faults):
    """The figures of a level's own final timing, by name."""
    figures = {}
    if not os.path.isfile(path):
        faults.add(f"no level figures in {path}")
        return figures
    with open(path, encoding="utf-8") as report:
        for line in report:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def level_figure(figures, key, path, faults):
    value = number(figures.get(key, ""))
    if value is None:
        faults.add(f"{path} has no figure {key}")
    return value


def read_session(folder, mode, corner, check, faults):
    """Parse one session's summary report. Returns its figures, or None where it can't be used."""
    path = os.path.join(folder, f"{mode}_{corner}.rpt")
    print(f"flat timing: reading {path}")
    if not os.path.isfile(path):
        faults.add(f"no report {path}")
        return None
    paths_report = os.path.join(folder, f"{mode}_{corner}_paths.rpt")
    if not os.path.isfile(paths_report):
        faults.add(f"no path report {paths_report}")
    else:
        with open(paths_report, encoding="utf-8") as report:
            if "slack" not in report.read():
                faults.add(f"no path in {paths_report}")

    lines = {"flat:": [], "flat-annotation:": [], "flat-crossing:": [], "flat-path:": [], "flat-time:": []}
    with open(path, encoding="utf-8") as report:
        for line in report:
            tag = line.split(" ", 1)[0]
            if tag in lines:
                lines[tag].append(line.strip())

    # Read every line of a kind, each for this mode and corner
    def parsed(tag):
        result = []
        for line in lines[tag]:
            pairs = fields(line)
            if pairs is None or pairs.get("mode") != mode or pairs.get("corner") != corner:
                faults.add(f"{path}: unparsed line '{line}'")
                continue
            result.append(pairs)
        return result

    def single(tag):
        found = parsed(tag)
        if len(found) != 1:
            faults.add(f"{path}: {len(found)} '{tag}' lines, not one")
            return None
        return found[0]

    def values(pairs, tag, keys):
        result = {}
        for key in keys:
            value = number(pairs.get(key, ""))
            if value is None:
                faults.add(f"{path}: '{tag}' has no number for {key}")
            result[key] = value
        return result

    session = {"mode": mode, "corner": corner, "check": check, "paths": []}
    ok = True

    # Slack, total and endpoints
    summary = single("flat:")
    if summary is None:
        ok = False
    else:
        if summary.get("check") != check:
            faults.add(f"{path}: the check is {summary.get('check')}, not {check}")
            ok = False
        figures = values(summary, "flat:", ("wns_ps", "tns_ps", "endpoints", "violating"))
        if None in figures.values():
            ok = False
        else:
            session.update(figures)
            if figures["endpoints"] <= 0:
                faults.add(f"{path}: no endpoint was timed")
                ok = False
            if abs(figures["wns_ps"]) >= NO_PATH:
                faults.add(f"{path}: no {check} path was found")
                ok = False
            if figures["wns_ps"] < 0 or figures["tns_ps"] < 0 or figures["violating"] > 0:
                faults.add(f"{mode} at {corner}: {check} slack {figures['wns_ps']:.1f} ps, TNS "
                           f"{figures['tns_ps']:.1f} ps, {figures['violating']:.0f} violating endpoints")

    # Parasitics: the top's file and one for each slice, and no loaded driver left without them
    annotation = single("flat-annotation:")
    if annotation is None:
        ok = False
    else:
        counts = values(annotation, "flat-annotation:", ("spef_files", "unannotated", "unannotated_loaded", "partial"))
        if None in counts.values():
            ok = False
        else:
            session.update(counts)
            if counts["spef_files"] != 1 + SLICE_COUNT:
                faults.add(f"{path}: {counts['spef_files']:.0f} parasitics files read, not {1 + SLICE_COUNT}")
            if counts["unannotated_loaded"] > 0 or counts["partial"] > 0:
                faults.add(f"{path}: {counts['unannotated_loaded']:.0f} loaded drivers without parasitics and "
                           f"{counts['partial']:.0f} with them in part")

    # Paths across the slice boundary in each direction; a direction may have none, but it must say so
    crossings = {}
    for pairs in parsed("flat-crossing:"):
        crossings.setdefault(pairs.get("direction"), []).append(pairs)
    for direction in DIRECTIONS:
        found = crossings.get(direction, [])
        if len(found) != 1:
            faults.add(f"{path}: {len(found)} crossing lines {direction} the slices, not one")
            ok = False
            continue
        pairs = found[0]
        pins = number(pairs.get("pins", ""))
        count = number(pairs.get("paths", ""))
        if pins is None or pins <= 0 or count is None:
            faults.add(f"{path}: crossing line {direction} the slices is unparsed or has no pins")
            ok = False
            continue
        if count == 0 and pairs.get("wns_ps") == "none":
            session[direction] = "none"
            continue
        worst = number(pairs.get("wns_ps", ""))
        if count <= 0 or worst is None:
            faults.add(f"{path}: crossing line {direction} the slices has no slack")
            ok = False
            continue
        session[direction] = worst
    for pairs in parsed("flat-path:"):
        slack = number(pairs.get("slack_ps", ""))
        if slack is None or pairs.get("direction") not in DIRECTIONS or "from" not in pairs or "to" not in pairs:
            faults.add(f"{path}: unparsed crossing path")
            continue
        session["paths"].append((pairs["direction"], slack, pairs["from"], pairs["to"]))

    # The session's own time
    timing = single("flat-time:")
    seconds = None if timing is None else number(timing.get("session_s", ""))
    if seconds is None:
        faults.add(f"{path}: no session time")
        ok = False
    session["session_s"] = seconds
    return session if ok else None


def read_peak(folder, mode, corner):
    """Wall time and peak memory from the session's log, where the machine's timer wrote them."""
    if not folder:
        return None
    path = os.path.join(folder, f"{mode}_{corner}.log")
    if not os.path.isfile(path):
        return None
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = SESSION.match(line)
            if match:
                return float(match.group(2)) / 1024 / 1024
    return None


def text(value, digits=1):
    if value is None:
        return "n/a"
    if isinstance(value, str):
        return value
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the sessions' reports")
    parser.add_argument("--logs", help="folder of the sessions' logs")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--top-figures", required=True, help="the top's own final figures, timed with slice views")
    parser.add_argument("--slice-figures", required=True, help="the slice's own final figures")
    parser.add_argument("--summary", required=True, help="table to write")
    options = parser.parse_args()

    faults = Faults()

    # Read the levels' own figures
    levels = {}
    if LEVEL_MODE in options.modes:
        print(f"flat timing: reading the levels' own figures in {options.top_figures} and {options.slice_figures}")
        top = read_figures(options.top_figures, faults)
        slice_figures = read_figures(options.slice_figures, faults)
        for check, key in LEVEL_KEYS.items():
            levels[check] = (level_figure(top, key, options.top_figures, faults),
                             level_figure(slice_figures, key, options.slice_figures, faults))

    # Read every session
    rows = []
    sessions = []
    for mode in options.modes:
        for corner, check in CHECKS:
            session = read_session(options.reports, mode, corner, check, faults)
            peak = read_peak(options.logs, mode, corner)
            row = {"mode": mode, "corner": corner, "check": check}
            if session is None:
                row.update({column: None for column in COLUMNS[3:]})
                row["flat_wns_ps"] = "missing"
            else:
                sessions.append(session)
                row.update({"flat_wns_ps": session["wns_ps"], "flat_tns_ps": session["tns_ps"],
                            "violating": session["violating"], "endpoints": session["endpoints"],
                            "into_wns_ps": session.get("into"), "out_of_wns_ps": session.get("out_of"),
                            "session_s": session["session_s"]})
            row["peak_gb"] = peak
            top_figure, slice_figure = levels.get(check, (None, None)) if mode == LEVEL_MODE else (None, None)
            row["top_wns_ps"] = top_figure
            row["slice_wns_ps"] = slice_figure

            # Compare with the lower of the two levels' own slacks
            difference = None
            if session is not None and top_figure is not None and slice_figure is not None:
                difference = session["wns_ps"] - min(top_figure, slice_figure)
            row["difference_ps"] = difference
            rows.append(row)

    # Write and show the table
    digits = {"violating": 0, "endpoints": 0, "peak_gb": 2}
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(text(row[column], digits.get(column, 1)) if column not in ("mode", "corner", "check")
                               else row[column] for column in COLUMNS))
    os.makedirs(os.path.dirname(os.path.abspath(options.summary)), exist_ok=True)
    with open(options.summary, "w", encoding="utf-8") as summary:
        summary.write("\n".join(lines) + "\n")
    print(f"flat timing: summary in {options.summary}")
    widths = [max(len(line.split("\t")[index]) for line in lines) for index in range(len(COLUMNS))]
    for line in lines:
        print("  ".join(cell.rjust(width) for cell, width in zip(line.split("\t"), widths)))

    # Show the worst paths across the slice boundary
    for session in sessions:
        for direction in DIRECTIONS:
            worst = sorted((path for path in session["paths"] if path[0] == direction), key=lambda path: path[1])
            if worst:
                _, slack, start, end = worst[0]
                print(f"flat timing: {session['mode']} {session['corner']} worst {direction} slices: "
                      f"{slack:.1f} ps from {start} to {end}")
            else:
                print(f"flat timing: {session['mode']} {session['corner']} no timed path {direction} the slices")
    if LEVEL_MODE in options.modes:
        print(f"flat timing: the levels' own figures are of {LEVEL_MODE} alone, the mode that their flow times")

    if faults.items:
        print(f"flat timing: FAIL ({len(faults.items)} faults)")
        return 1
    print(f"flat timing: PASS, {len(rows)} sessions with positive slack and full parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Read-back slack of the hand-off package against sign-off"""

import argparse
import json
import re
import sys

LINE = re.compile(r"^readback: level (\S+) mode (\S+) corner (\S+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)")


def read_report(path):
    try:
        text = open(path).read()
    except OSError:
        return None, "no report"
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            return (float(match.group(4)), float(match.group(5))), None
    return None, "report not parsed"


def read_figures(path):
    try:
        return json.load(open(path)).get("figures", {}), None
    except (OSError, ValueError) as error:
        return {}, f"sign-off report {path} not read: {error}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of LEVEL_MODE_CORNER.rpt")
    parser.add_argument("--signoff", nargs="+", required=True, help="LEVEL=report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--judged", nargs="+", help="corners held to the tolerance; the others are listed only")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--write-figures", help="write the read-back figures as a reference file and stop")
    arguments = parser.parse_args()

    judged = arguments.judged or arguments.corners

    # Collect each session's figures
    rows = []
    faults = []
    figures_out = {}
    for entry in arguments.signoff:
        level, _, path = entry.partition("=")
        figures, fault = read_figures(path) if not arguments.write_figures else ({}, None)
        if fault:
            faults.append(fault)
        for mode in arguments.modes:
            for corner in arguments.corners:
                report = f"{arguments.reports}/{level}_{mode}_{corner}.rpt"
                slacks, fault = read_report(report)
                for index, check in enumerate(("setup", "hold")):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    measured = slacks[index] if slacks else None
                    if measured is not None:
                        figures_out[key] = measured / 1000
                    reference = figures.get(key)
                    reference = reference * 1000 if isinstance(reference, (int, float)) else None
                    if fault:
                        verdict, note = "FAIL", fault
                    elif arguments.write_figures:
                        verdict, note = "-", ""
                    elif reference is None:
                        verdict, note = "FAIL", f"sign-off has no figure {key}"
                    elif abs(measured - reference) > arguments.tolerance_ps and corner not in judged:
                        verdict, note = "LISTED", f"differs by more than {arguments.tolerance_ps:g} ps, corner not judged"
                    elif abs(measured - reference) > arguments.tolerance_ps:
                        verdict, note = "FAIL", f"differs by more than {arguments.tolerance_ps:g} ps"
                    else:
                        verdict, note = "PASS", ""
                    rows.append((level, mode, corner, check, measured, reference, verdict, note))

    if arguments.write_figures:
        missing = [row for row in rows if row[4] is None]
        for row in missing:
            print(f"handoff read-back: FAIL {row[0]} {row[1]} {row[2]} {row[3]}: {row[7]}")
        with open(arguments.write_figures, "w") as channel:
            json.dump({"figures": figures_out}, channel, indent=1)
        return 1 if missing else 0

    # Print the table
    def number(value):
        return f"{value:9.3f}" if value is not None else f"{'-':>9}"

    lines = [f"{'level':<10} {'mode':<11} {'corner':<6} {'check':<6} {'slack_ps':>9} {'signoff_ps':>10} "
             f"{'diff_ps':>9}  verdict"]
    for level, mode, corner, check, measured, reference, verdict, note in rows:
        difference = measured - reference if measured is not None and reference is not None else None
        lines.append(f"{level:<10} {mode:<11} {corner:<6} {check:<6} {number(measured)} {number(reference):>10} "
                     f"{number(difference)}  {verdict}{'  ' + note if note else ''}")
    failed = sum(1 for row in rows if row[6] not in ("PASS", "LISTED")) + len(faults)
    listed = sum(1 for row in rows if row[6] == "LISTED")
    for fault in faults:
        lines.append(f"fault: {fault}")
    lines.append(f"handoff read-back: {'FAIL' if failed else 'PASS'}, {len(rows) - failed} of {len(rows)} figures "
                 f"within {arguments.tolerance_ps:g} ps of sign-off or listed at a corner not judged ({listed} listed, "
                 f"judged at {' '.join(judged)})")
    text = "\n".join(lines)
    print(text)
    for level, mode, corner, check, measured, reference, verdict, note in rows:
        if verdict == "FAIL":
            print(f"handoff read-back: FAIL {level} {mode} {corner} {check}: {note}")
    if arguments.table:
        with open(arguments.table, "w") as channel:
            channel.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Verdict of the flat timing sessions that time a port freed of its case analysis

Each session (one corner) leaves MODE_CORNER.rpt with its whole-design line ('flat: ...'), its
annotation line, and for every freed port a 'flat-from:' line with its worst paths. The verdict
passes only when every corner's report is there, every line parses, the annotation left no loaded
driver without parasitics, each freed port reaches at least one timed endpoint, and every slack is
at least zero. Anything else fails and says why.
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"^flat: mode (\S+) corner (\S+) check (setup|hold) wns_ps (-?[0-9.]+) tns_ps (-?[0-9.]+) "
                     r"endpoints (\d+) violating (\d+)$")
ANNOTATION = re.compile(r"^flat-annotation: mode (\S+) corner (\S+) spef_files (\d+) unannotated (\d+) "
                        r"unannotated_loaded (\d+) partial (\d+)$")
FROM = re.compile(r"^flat-from: mode (\S+) corner (\S+) port (\S+) paths (\d+) wns_ps (-?[0-9.]+|none)$")
PATH = re.compile(r"^flat-path: mode (\S+) corner (\S+) from (\S+) slack_ps (-?[0-9.]+) to (\S+)$")
TIME = re.compile(r"^flat-time: mode (\S+) corner (\S+) session_s ([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reports", required=True, help="folder of the sessions' reports")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="the freed ports")
    parser.add_argument("--table", help="write the figures here")
    args = parser.parse_args()

    faults = []
    rows = []
    for corner in args.corners:
        path = f"{args.reports}/{args.mode}_{corner}.rpt"
        try:
            lines = [line.rstrip("\n") for line in open(path) if line.strip()]
        except OSError as error:
            faults.append(f"{corner}: no report ({error.strerror}: {path})")
            continue
        summary = None
        annotation = None
        froms = {}
        for line in lines:
            if match := SUMMARY.match(line):
                summary = match
            elif match := ANNOTATION.match(line):
                annotation = match
            elif match := FROM.match(line):
                froms[match.group(3)] = match
            elif PATH.match(line) or TIME.match(line) or line.startswith("flat-crossing: ") or \
                    line.startswith("flat-path: ") and " direction " in line:
                pass
            else:
                faults.append(f"{corner}: unparsed line in {path}: {line[:120]}")
        if summary is None:
            faults.append(f"{corner}: no whole-design line in {path}")
        elif (summary.group(1), summary.group(2)) != (args.mode, corner):
            faults.append(f"{corner}: {path} holds mode {summary.group(1)} corner {summary.group(2)}")
        else:
            check, worst = summary.group(3), float(summary.group(4))
            rows.append((corner, check, "whole design", int(summary.group(6)), worst))
            if worst < 0:
                faults.append(f"{corner}: {check} slack {worst} ps over the whole design")
        if annotation is None:
            faults.append(f"{corner}: no annotation line in {path}")
        elif int(annotation.group(5)) > 0:
            faults.append(f"{corner}: {annotation.group(5)} loaded drivers without parasitics")
        for port in args.ports:
            match = froms.get(port)
            if match is None:
                faults.append(f"{corner}: no paths reported from {port}")
                continue
            if int(match.group(4)) == 0 or match.group(5) == "none":
                faults.append(f"{corner}: {port} reaches no timed endpoint")
                continue
            worst = float(match.group(5))
            rows.append((corner, summary.group(3) if summary else "?", f"from {port}", int(match.group(4)), worst))
            if worst < 0:
                faults.append(f"{corner}: slack {worst} ps from {port}")

    table = ["corner check paths                      count  wns_ps"]
    for corner, check, what, count, worst in rows:
        table.append(f"{corner:6} {check:5} {what:26} {count:6} {worst:7.1f}")
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as channel:
            channel.write("\n".join(table) + "\n")
    if faults:
        for fault in faults:
            print(f"free port timing: fault: {fault}")
        print(f"free port timing: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"free port timing: PASS, {' '.join(args.ports)} timed at {' '.join(args.corners)} with no negative slack")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flow timing against sign-off's, endpoint by endpoint."""

import argparse
import sys


def read_flow(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["check", "endpoint", "startpoint", "slack_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in slacks:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            check, endpoint, startpoint, slack = fields
            slacks[check].setdefault(endpoint, (float(slack), startpoint))
    return slacks


def read_signoff(path, check):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            # Paths that end at output ports are listed as "output setup" and "output hold"
            if fields[0] != "slack" or fields[2] not in (check, f"output {check}"):
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            slack = float(fields[4]) * 1000.0
            endpoint, startpoint = fields[5], fields[6]
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{path}: no {check} slack")
    return slacks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def compare(check, flow, signoff, count, tolerance, lines):
    failures = 0
    worst_signoff = sorted(signoff, key=lambda name: signoff[name][0])[:count]
    worst_flow = sorted(flow, key=lambda name: flow[name][0])[:count]
    for title, endpoints in (("sign-off's", worst_signoff), ("the flow's", worst_flow)):
        lines.append(f"{check}: {title} {len(endpoints)} worst endpoints")
        lines.append(f"  {'flow_ps':>9} {'signoff_ps':>10} {'diff_ps':>8}  endpoint")
        for endpoint in endpoints:
            if endpoint not in flow or endpoint not in signoff:
                lines.append(f"  FAIL {endpoint} is missing from {'the flow' if endpoint not in flow else 'sign-off'}")
                failures += 1
                continue
            difference = flow[endpoint][0] - signoff[endpoint][0]
            mark = "" if abs(difference) <= tolerance else "  over"
            failures += bool(mark)
            lines.append(f"  {flow[endpoint][0]:9.1f} {signoff[endpoint][0]:10.1f} {difference:8.1f}  {endpoint}{mark}")
    flow_path = (worst_flow[0], instance(flow[worst_flow[0]][1]))
    signoff_path = (worst_signoff[0], instance(signoff[worst_signoff[0]][1]))
    same = flow_path == signoff_path
    lines.append(f"{check}: worst path in the flow {flow_path[1]} to {flow_path[0]}")
    lines.append(f"{check}: worst path in sign-off {signoff_path[1]} to {signoff_path[0]}")
    lines.append(f"{check}: {'the same path' if same else 'FAIL: different paths'}")
    return failures + (not same)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint slacks")
    parser.add_argument("--setup", required=True, help="sign-off's timing table at the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off's timing table at the fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    lines = []
    try:
        flow = read_flow(arguments.flow)
        failures = compare("setup", flow["setup"], read_signoff(arguments.setup, "setup"),
                           arguments.count, arguments.tolerance, lines)
        failures += compare("hold", flow["hold"], read_signoff(arguments.hold, "hold"),
                            arguments.count, arguments.tolerance, lines)
    except (OSError, ValueError) as error:
        print(f"timing correlation: FAIL: {error}")
        return 1
    verdict = "PASS" if failures == 0 else f"FAIL: {failures} items over {arguments.tolerance} ps or apart"
    lines.append(f"timing correlation: {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Put sign-off's reference registers into a hand-off constraint file

The hand-off constraints give each port budget against one register of the level, the one nearest
the mean clock arrival at that corner (-reference_pin). The session that writes the file picks that
register again, and where many registers lie within a picosecond of the mean it can pick another
one than sign-off did. This step reads the constraints as sign-off held them in its timing session
of the same mode and corner, takes the register that it named for each clock, and writes it into
the hand-off file in place of the session's pick.

It stops, and writes nothing, when either file cannot be read, when a clock has more than one
reference register in either file, when the two files give references for different clocks, or
when they hold different numbers of referenced delays for a clock.
"""

import argparse
import os
import re
import sys

# One referenced delay as write_sdc emits it
REFERENCED = re.compile(r"-clock \[get_clocks \{([^{}]+)\}\].*?-reference_pin \[get_pins \{([^{}]+)\}\]")


def fail(text):
    print(f"handoff reference: FAIL, {text}")
    sys.exit(1)


def references(path, role):
    """{clock: {pin: count}} of the referenced delays of a file"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the {role} {path}: {error}")
    found = {}
    for line in text.split("\n"):
        if "-reference_pin" not in line:
            continue
        match = REFERENCED.search(line)
        if not match:
            fail(f"unparsed reference in the {role} {path}: {line.strip()[:160]}")
        clock, pin = match.groups()
        found.setdefault(clock, {}).setdefault(pin, 0)
        found[clock][pin] += 1
    return text, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", required=True, help="constraints as sign-off's timing session read them")
    parser.add_argument("--sdc", required=True, help="hand-off constraints, rewritten in place")
    args = parser.parse_args()

    _, held = references(args.signoff, "sign-off constraints")
    text, written = references(args.sdc, "hand-off constraints")

    for role, found, path in (("sign-off constraints", held, args.signoff), ("hand-off constraints", written, args.sdc)):
        for clock, pins in found.items():
            if len(pins) != 1:
                fail(f"{len(pins)} reference registers for {clock} in the {role} {path}: {', '.join(sorted(pins))}")
    if set(held) != set(written):
        fail(f"references for clocks {sorted(held)} in {args.signoff} but {sorted(written)} in {args.sdc}")

    for clock in sorted(held):
        (pin, count), = held[clock].items()
        (mine, own_count), = written[clock].items()
        if count != own_count:
            fail(f"{count} delays against {clock} in {args.signoff} but {own_count} in {args.sdc}")
        if pin == mine:
            print(f"handoff reference: {clock} against {pin}, as sign-off picked ({count} delays)")
            continue
        old = f"-reference_pin [get_pins {{{mine}}}]"
        new = f"-reference_pin [get_pins {{{pin}}}]"
        if text.count(old) != count:
            fail(f"{text.count(old)} of {count} references to {mine} found in {args.sdc}")
        text = text.replace(old, new)
        print(f"handoff reference: {clock} against {pin}, which sign-off picked, in place of {mine} ({count} delays)")

    with open(args.sdc + ".part", "w") as channel:
        channel.write(text)
    os.replace(args.sdc + ".part", args.sdc)


if __name__ == "__main__":
    main()

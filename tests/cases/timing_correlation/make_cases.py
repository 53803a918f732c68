#!/usr/bin/env python3
"""Write the timing correlation cases: a good set and one bad change each."""

import os
import sys

# Sign-off lists a path that ends at an output port as "output setup" or "output hold"
SIGNOFF_SETUP = [("a/D", "r1/QN", 0.0120), ("b/D", "r2/QN", 0.0150), ("c/D", "r3/QN", 0.0300),
                 ("out[0]", "r6/QN", 0.0350, "output setup")]
SIGNOFF_HOLD = [("a/SI", "r4/QN", 0.0100), ("b/SI", "r5/QN", 0.0110), ("out[0]", "r6/QN", 0.0400, "output hold")]
FLOW_SETUP = [("a/D", "r1/CLK", 13.0), ("b/D", "r2/CLK", 16.0), ("c/D", "r3/CLK", 29.0), ("out[0]", "r6/CLK", 36.0)]
FLOW_HOLD = [("a/SI", "r4/CLK", 10.2), ("b/SI", "r5/CLK", 11.1), ("out[0]", "r6/CLK", 40.5)]

CASES = {
    "good": {},
    "over_tolerance": {"flow_setup": [("a/D", "r1/CLK", 13.0), ("b/D", "r2/CLK", 21.5), ("c/D", "r3/CLK", 29.0)]},
    "missing_endpoint": {"flow_hold": [("a/SI", "r4/CLK", 10.2)]},
    "other_worst_path": {"flow_setup": [("a/D", "r1/CLK", 16.0), ("b/D", "r2/CLK", 15.0), ("c/D", "r3/CLK", 29.0)]},
    "unreadable_line": {"flow_extra": "setup\tc/D\n"},
    "no_hold_in_signoff": {"signoff_hold": []},
    "output_port_apart": {"flow_setup": [("a/D", "r1/CLK", 13.0), ("b/D", "r2/CLK", 16.0), ("c/D", "r3/CLK", 29.0),
                                         ("out[0]", "r6/CLK", 28.0)]},
}


def write_signoff(path, check, rows):
    with open(path, "w") as handle:
        handle.write("sdc\tcreate_clock\t-name\tclk_core\t-period\t1.000000\tports:clk_core\n")
        for endpoint, startpoint, slack, *kind in rows:
            delay = "max" if check == "setup" else "min"
            handle.write(f"slack\t{delay}\t{kind[0] if kind else check}\t0\t{slack:.6f}\t{endpoint}\t{startpoint}\n")


def main():
    root = sys.argv[1]
    for name, changes in CASES.items():
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "flow.tsv"), "w") as handle:
            handle.write("check\tendpoint\tstartpoint\tslack_ps\n")
            for check, rows in (("setup", changes.get("flow_setup", FLOW_SETUP)),
                                ("hold", changes.get("flow_hold", FLOW_HOLD))):
                for endpoint, startpoint, slack in rows:
                    handle.write(f"{check}\t{endpoint}\t{startpoint}\t{slack:.3f}\n")
            handle.write(changes.get("flow_extra", ""))
        for corner, check, rows in (("SS", "setup", changes.get("signoff_setup", SIGNOFF_SETUP)),
                                    ("FF", "hold", changes.get("signoff_hold", SIGNOFF_HOLD))):
            os.makedirs(os.path.join(folder, corner), exist_ok=True)
            write_signoff(os.path.join(folder, corner, "sta.tsv"), check, rows)
        print(f"timing correlation case: {name}")


if __name__ == "__main__":
    main()

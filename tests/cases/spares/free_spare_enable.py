#!/usr/bin/env python3
"""Copy a netlist with one spare flop's scan enable moved to the scan enable port."""

import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
match = re.search(r"SDFH\w+\s+(spare_g(\d{3})_flop_\d+)\s*\(([^;]*)\);", text)
if match is None:
    sys.exit(f"free_spare_enable: no spare flop in {source}")
low = f"spare_g{match.group(2)}_lo"
body = match.group(3).replace(f".SE({low})", f".SE({port})", 1)
if body == match.group(3):
    sys.exit(f"free_spare_enable: {match.group(1)} has no SE on {low}")
with open(target, "w") as handle:
    handle.write(text[:match.start(3)] + body + text[match.end(3):])
print(f"free_spare_enable: {match.group(1)} takes SE from {port} in {target}")

#!/usr/bin/env python3
# Broken scan chain case

import re
import sys

# Tie the scan input of one scan flop, well inside the netlist, to a constant
source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as handle:
    text = handle.read()
scan_inputs = list(re.finditer(r"\.SI\((\\\S+ |[^)]+)\)", text))
if len(scan_inputs) <= position:
    sys.exit(f"tie scan input: only {len(scan_inputs)} scan inputs in {source}")
match = scan_inputs[position]
instance = text.rfind(";", 0, match.start())
name = text[instance + 1:match.start()].split("(")[0].split()[-1]
print(f"tie scan input: {name} SI was {match.group(1).strip()}, now 1'b0")
with open(target, "w") as handle:
    handle.write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])

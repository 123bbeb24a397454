#!/usr/bin/env python3
"""Share of SLVT cells among the instances of a netlist; fails above the limit of 25%."""
import re
import sys

LIMIT_PCT = 25.0

counts = {"SL": 0, "L": 0, "R": 0}
other = 0
with open(sys.argv[1]) as netlist:
    for line in netlist:
        found = re.match(r"\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(", line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", found.group(1))
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other += 1
total = sum(counts.values()) + other
if total == 0:
    sys.exit("vt share: no instance found in " + sys.argv[1])
share = 100.0 * counts["SL"] / total
print(f"instances {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, macros and others {other}; SLVT share {share:.2f}%")
if share > LIMIT_PCT:
    print(f"VT SHARE FAIL: {share:.2f}% over {LIMIT_PCT}%")
    sys.exit(1)
print("VT SHARE PASS")

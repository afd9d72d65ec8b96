#!/usr/bin/env python3
"""Cell count, area and threshold-voltage shares of a synthesized netlist."""
import collections
import re
import sys

netlist, usage = sys.argv[1], sys.argv[2]
flavours = collections.Counter()
macros = collections.Counter()
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
        if not match:
            continue
        cell = match.group(1)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if flavour:
            flavours[flavour.group(1)] += 1
        elif cell not in ("module", "input", "output", "wire", "assign"):
            macros[cell] += 1

# Standard-cell area alone; the usage report's total also holds the macros.
area = 0.0
with open(usage) as handle:
    for line in handle:
        match = re.match(r"\s*\d+\s+([\d.]+)\s+\w+_ASAP7_75t_(SL|L|R)$", line.rstrip())
        if match:
            area += float(match.group(1))

cells = sum(flavours.values())
print(f"cells {cells}")
print(f"area_um2 {area:.0f}")
for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * flavours[name] / cells if cells else 0.0
    print(f"{label} {flavours[name]} {share:.1f}%")
for name, count in sorted(macros.items()):
    print(f"macro {name} {count}")

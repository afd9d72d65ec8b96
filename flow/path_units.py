#!/usr/bin/env python3
"""Worst setup slack by RTL unit (the first level of an endpoint's name) from an end report."""
import collections
import re
import sys

worst = {}
count = collections.Counter()
with open(sys.argv[1]) as handle:
    for line in handle:
        match = re.match(r"(\S+)\s.*?(-?\d+\.\d+)\s+\((MET|VIOLATED)\)", line)
        if not match:
            continue
        endpoint, slack = match.group(1), float(match.group(2))
        unit = endpoint.split(".")[0] if "." in endpoint else endpoint.split("/")[0]
        unit = re.sub(r"\[\d+\]$", "", unit)
        count[unit] += 1
        worst[unit] = min(worst.get(unit, slack), slack)

print(f"{'unit':32} {'worst_ps':>9} {'ends':>5}")
for unit, slack in sorted(worst.items(), key=lambda item: item[1])[:15]:
    print(f"{unit:32} {slack:9.1f} {count[unit]:5d}")

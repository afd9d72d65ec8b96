#!/usr/bin/env python3
"""Before-and-after table of two releases, from their sign-off reports and own-check logs.

Each release is given as LABEL=SIGNOFF_RUNS:OWN_BUILD, where SIGNOFF_RUNS holds
dpd_branch/report.json and dpd_top/report.json and OWN_BUILD holds the own checks' logs
(dpd_top/clock_tree_SS.log, dpd_top/clock_tree_FF.log, dpd_top/vt_share.log) and, where the
release has spare cells, the spare reports (LEVEL/spares.txt). Prints a reStructuredText table,
one row a figure and one column a release and level. A figure that a report lacks stops the
script, so that no cell of the table is left blank unseen.

Usage: release_table.py LABEL=SIGNOFF_RUNS:OWN_BUILD LABEL=SIGNOFF_RUNS:OWN_BUILD
"""
import json
import re
import sys

LEVELS = ("dpd_branch", "dpd_top")


def fail(text):
    sys.exit(f"release_table: FAIL {text}")


def slack_item(report, name):
    """Worst slack in ps and the total of the misses, from a slack item such as setup/func/SS."""
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            text = item["text"]
            worst = float(text.split(" ns")[0]) * 1000
            total = re.search(r"by ([\d.]+) ns in all", text)
            return worst, float(total.group(1)) * 1000 if total else 0.0
    fail(f"no slack item {name}")


def own_line(path, pattern):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no log {path}")
    match = re.search(pattern, text)
    if not match:
        fail(f"{path} has no line matching {pattern}")
    return match


def release(spec):
    label, paths = spec.split("=", 1)
    runs, own = paths.split(":", 1)
    data = {}
    for level in LEVELS:
        try:
            report = json.load(open(f"{runs}/{level}/report.json"))
        except OSError:
            fail(f"no sign-off report {runs}/{level}/report.json")
        figures = report["figures"]
        try:
            spares = open(f"{own}/{level}/spares.txt").read()
            spare_cells = int(re.search(r"spare cells (\d+)", spares).group(1))
            groups = int(re.search(r"^groups (\d+)", spares, re.M).group(1))
        except OSError:
            spare_cells, groups = 0, 0
        row = {
            "verdict": report["verdict"],
            "cells": figures["placed_cells"] - spare_cells,
            "spares": f"{spare_cells} in {groups} groups" if spare_cells else "none",
            "utilization": f"{figures['utilisation_pct']:.1f}%",
            "power": f"{figures['power_mw']:.1f} mW",
            "ir": f"{figures['ir_drop_pct']:.2f}%",
        }
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                worst, total = slack_item(report, f"{kind}/func/{corner}")
                row[f"{kind} {corner}"] = f"{worst:+.1f} / {(-total if total else 0.0):.1f}"
        for corner in ("SS", "TT", "FF"):
            setup, _ = slack_item(report, f"output_setup/func/{corner}")
            hold, _ = slack_item(report, f"output_hold/func/{corner}")
            row[f"dac {corner}"] = f"{setup:+.1f} / {hold:+.1f}"
        data[level] = row
    for level in LEVELS:
        match = own_line(f"{own}/dpd_top/vt_share.log", rf"vt_share {level}: \w+ SLVT ([\d.]+)%")
        data[level]["slvt"] = f"{match.group(1)}%"
    for corner in ("SS", "FF"):
        match = own_line(f"{own}/dpd_top/clock_tree_{corner}.log",
                         rf"clock_tree {corner}: \w+ insertion ([\d.]+) ps .*?skew ([\d.]+) ps")
        data["dpd_top"][f"clock {corner}"] = f"{match.group(2)} / {match.group(1)}"
        data["dpd_branch"][f"clock {corner}"] = "(whole block: top)"
    return label, data


ROWS = [
    ("verdict", "sign-off verdict"),
    ("cells", "functional cells (placed, spares apart)"),
    ("spares", "spare cells"),
    ("utilization", "utilization (sign-off)"),
    ("setup SS", "setup WNS / TNS at SS, ps (register paths)"),
    ("setup FF", "setup WNS / TNS at FF, ps"),
    ("hold SS", "hold WNS / TNS at SS, ps"),
    ("hold FF", "hold WNS / TNS at FF, ps"),
    ("dac SS", "DAC window at SS: setup / hold slack, ps"),
    ("dac TT", "DAC window at TT, ps"),
    ("dac FF", "DAC window at FF, ps"),
    ("clock SS", "core_clk skew / insertion at SS, ps (own)"),
    ("clock FF", "core_clk skew / insertion at FF, ps (own)"),
    ("slvt", "SLVT share (own)"),
    ("ir", "static IR drop, worst rail"),
    ("power", "power at TT, workload"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    releases = [release(spec) for spec in sys.argv[1:]]
    header = ["figure"] + [f"{label} {level.split('_')[1]}" for label, _ in releases for level in LEVELS]
    cells = [[title] + [data[level][key] for _, data in releases for level in LEVELS] for key, title in ROWS]
    widths = [max(len(str(row[i])) for row in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

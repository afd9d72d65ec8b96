#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

REPORT = "lane_report"
RUNS = Path("runs/runs.csv")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(")
BEGIN = ".. begin of the tables written by make {target}"
END = ".. end of the tables written by make {target}"


def fail(report, text):
    sys.exit(f"{report}: FAIL {text}")


# TABLES
def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule])


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# RUN AND COMMIT
# A named run must be a row of the run records whose cell count is that of the netlist read.
def standard_cells(netlist):
    count = 0
    with open(netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                count += 1
    return count


def provenance(report, args):
    records = {row["run"]: row for row in csv.DictReader(open(RUNS))}
    netlists = dict(item.split("=", 1) for item in args.netlists)
    runs = []
    for run in args.runs.split():
        if run not in records:
            fail(report, f"run {run} is not in {RUNS}")
        record = records[run]
        level = record["level"]
        if level not in netlists:
            fail(report, f"run {run} is of {level}, whose netlist was not read")
        cells = standard_cells(netlists[level])
        if str(cells) != record["cells"]:
            fail(report, f"the {level} netlist {netlists[level]} holds {cells} cells, run {run} {record['cells']}")
        runs.append({"run": run, "level": level, "commit": record["commit"], "cells": cells})
    return {"runs": runs, "commit": args.commit, "layouts": args.layouts, "seconds": args.seconds}


def source_sentence(target, facts, corners):
    commit = facts["commit"]
    if commit.endswith("-dirty"):
        commit = f"{commit[:-len('-dirty')]} with uncommitted changes"
    if facts["runs"]:
        names = [f"{run['run']} ({run['level']}, commit {run['commit']})" for run in facts["runs"]]
        layouts = f"{'run' if len(names) == 1 else 'runs'} {', '.join(names[:-1])}{' and ' if len(names) > 1 else ''}{names[-1]}"
    else:
        layouts = "no named run (" + ", ".join(facts["layouts"]) + ")"
    text = (f"Written by ``make {target}`` at commit {commit}, from the routed layouts of {layouts}, "
            f"at {' and '.join(corners)}, in {facts['seconds']} s.")
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def common_arguments(command):
    command.add_argument("--runs", default="")
    command.add_argument("--commit", required=True)
    command.add_argument("--netlists", nargs="+", default=[])
    command.add_argument("--layouts", nargs="+", default=[])
    command.add_argument("--seconds", type=int, required=True)
    command.add_argument("--out", required=True)


# DAC LANES
def pin_order(name):
    lane, kind, bit = re.match(r"dac(\d+)_(data|frame)(?:\[(\d+)\])?$", name).groups()
    return int(lane), kind == "frame", int(bit or 0)


def lanes(args):
    facts = provenance(REPORT, args)
    rows = []
    corners = []
    for table in args.tables:
        if not Path(table).is_file():
            fail(REPORT, f"no table {table}")
        for row in csv.DictReader(open(table)):
            try:
                row["lag_ps"] = float(row["lag_ps"])
                row["lead_ps"] = float(row["lead_ps"])
                pin_order(row["pin"])
            except (KeyError, TypeError, ValueError, AttributeError):
                fail(REPORT, f"unreadable row in {table}: {row}")
            rows.append(row)
            if row["corner"] not in corners:
                corners.append(row["corner"])
    pins = sorted({row["pin"] for row in rows}, key=pin_order)
    expected = {f"dac{lane}_data[{bit}]" for lane in range(4) for bit in range(16)} | {f"dac{lane}_frame" for lane in range(4)}
    if set(pins) != expected:
        fail(REPORT, f"{len(pins)} DAC pins in the tables, not the 68 of four lanes")
    value = {(row["corner"], row["pin"], row["edge"]): row for row in rows}
    for corner in corners:
        for pin in pins:
            for edge in ("rise", "fall"):
                if (corner, pin, edge) not in value:
                    fail(REPORT, f"no {corner} figure of {pin} at the {edge} edge")

    # Per pin and edge
    out = Path(args.out)
    with open(out.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["lane", "pin", "corner", "edge", "lag_ps", "lead_ps", "target_ps"])
        for pin in pins:
            for corner in corners:
                for edge in ("rise", "fall"):
                    row = value[(corner, pin, edge)]
                    writer.writerow([pin_order(pin)[0], pin, corner, edge, f"{row['lag_ps']:.2f}",
                                     f"{row['lead_ps']:.2f}", f"{args.target:g}"])

    # Worst of each lane
    summary = []
    worst_of = {}
    for lane in range(4):
        for corner in corners:
            lane_rows = [row for row in rows if row["corner"] == corner and pin_order(row["pin"])[0] == lane]
            lag = max(lane_rows, key=lambda row: row["lag_ps"])
            lead = max(lane_rows, key=lambda row: row["lead_ps"])
            worst = max(lag["lag_ps"], lead["lead_ps"])
            worst_of[(lane, corner)] = worst
            summary.append([str(lane), corner, f"{number(lag['lag_ps'])} ({lag['pin']}, {lag['edge']})",
                            f"{number(lead['lead_ps'])} ({lead['pin']}, {lead['edge']})", number(worst),
                            f"{args.target:g}", "within" if worst <= args.target else "over"])
    lane_table = rst_table(["lane", "corner", "lag, ps (pin, edge)", "lead, ps (pin, edge)", "worst, ps",
                            "target, ps", "result"], summary)

    headers = ["pin"] + [f"{corner} {kind} {edge}" for corner in corners for kind in ("lag", "lead")
                         for edge in ("rise", "fall")]
    pin_rows = [[pin] + [number(value[(corner, pin, edge)][f"{kind}_ps"]) for corner in corners
                         for kind in ("lag", "lead") for edge in ("rise", "fall")] for pin in pins]
    pin_table = rst_table(headers, pin_rows)

    facts.update({"corners": corners, "target_ps": args.target,
                  "worst": {f"{lane} {corner}": worst for (lane, corner), worst in worst_of.items()}})
    text = "\n\n".join([source_sentence("lane-report", facts, corners), lane_table])
    out.with_suffix(".rst").write_text(text + "\n\n" + pin_table + "\n")
    out.with_suffix(".json").write_text(json.dumps(facts, indent=1) + "\n")
    print(f"{REPORT}: wrote {out.with_suffix('.rst')} and {out.with_suffix('.csv')}")
    for (lane, corner), worst in worst_of.items():
        print(f"{REPORT} lane {lane} {corner}: worst {worst:.1f} ps against {args.target:g} ps")


# DOCUMENT
# The block between the two marker comments is replaced with the report's first tables.
def insert(report, target, fragment, document, tables, marker=None):
    record = Path(fragment).with_suffix(".json")
    if not Path(fragment).is_file() or not record.is_file():
        fail(report, f"no report {fragment}: run make {target} first")
    facts = json.loads(record.read_text())
    if not facts["runs"]:
        fail(report, f"the report {fragment} names no run: run make {target} with REPORT_RUN")
    blocks = Path(fragment).read_text().strip().split("\n\n")
    text = Path(document).read_text()
    marker = marker or target.replace("-report", "-doc")
    begin = BEGIN.format(target=marker)
    end = END.format(target=marker)
    begin_line, end_line = begin + "\n", end + "\n"
    if text.count(begin_line) != 1 or text.count(end_line) != 1 or text.index(begin_line) > text.index(end_line):
        fail(report, f"{document} has no single block between '{begin}' and '{end}'")
    head, rest = text.split(begin_line, 1)
    _, tail = rest.split(end_line, 1)
    tail = "\n" + tail
    Path(document).write_text(head + begin + "\n\n" + "\n\n".join(blocks[:tables]) + "\n\n" + end + tail)
    print(f"{report}: {document} now holds the tables of {fragment}")


def doc(args):
    insert(REPORT, "lane-report", args.fragment, args.document, 2, args.marker)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("table")
    common_arguments(command)
    command.add_argument("--target", type=float, required=True)
    command.add_argument("tables", nargs="+")
    command.set_defaults(run=lanes)
    command = commands.add_parser("doc")
    command.add_argument("fragment")
    command.add_argument("document")
    command.add_argument("--marker")
    command.set_defaults(run=doc)
    args = parser.parse_args()
    args.run(args)

#!/usr/bin/env python3
import argparse
import csv
import json
import re
from pathlib import Path

from lane_report import common_arguments, fail, insert, number, provenance, rst_table, source_sentence

REPORT = "latency_report"
LANES = range(4)


# NETLIST SIMULATION
# Every lane needs its count, and the bench its verdict line, or the run did not finish.
def simulated_cycles(log):
    if not Path(log).is_file():
        fail(REPORT, f"no simulation log {log}")
    text = Path(log).read_text()
    verdict = re.search(r"^latency_sim (\S+): (PASS|FAIL)(.*)$", text, re.M)
    if not verdict:
        fail(REPORT, f"no verdict of the latency bench in {log}")
    errors = re.search(r", (\d+) errors", verdict.group(3))
    if errors and int(errors.group(1)):
        fail(REPORT, f"the latency bench saw {errors.group(1)} errors at the pins ({log})")
    cycles = {int(lane): int(count) for lane, count in re.findall(r"^lane (\d+): (-?\d+) cycles$", text, re.M)}
    for lane in LANES:
        if cycles.get(lane, -1) < 1:
            fail(REPORT, f"lane {lane}: the marker never reached the pins in the netlist simulation ({log})")
    return verdict.group(1), cycles


def bench_figure(log):
    if not Path(log).is_file():
        fail(REPORT, f"no testbench log {log}")
    figure = re.findall(r"^FIGURE latency_cycles (\d+)$", Path(log).read_text(), re.M)
    if len(figure) != 1:
        fail(REPORT, f"{len(figure)} latency_cycles figures in {log}, not one")
    return int(figure[0])


# TIMING
def arrivals(tables):
    found = {}
    corners = []
    for table in tables:
        if not Path(table).is_file():
            fail(REPORT, f"no table {table}")
        for row in csv.DictReader(open(table)):
            try:
                key = (row["corner"], int(row["lane"]))
                found[key] = {name: float(row[name]) for name in ("period_ps", "register_early_ps", "register_late_ps",
                                                                   "pin_earliest_ps", "pin_latest_ps")}
                found[key].update(latest_pin=row["latest_pin"], earliest_pin=row["earliest_pin"])
            except (KeyError, TypeError, ValueError):
                fail(REPORT, f"unreadable row in {table}: {row}")
            if row["corner"] not in corners:
                corners.append(row["corner"])
    for corner in corners:
        for lane in LANES:
            if (corner, lane) not in found:
                fail(REPORT, f"lane {lane} has no {corner} timing")
    return corners, found


def table(args):
    facts = provenance(REPORT, args)
    subject, cycles = simulated_cycles(args.simulation)
    bench = bench_figure(args.bench)
    corners, timing = arrivals(args.tables)

    # Latency in ps
    # From the core_clk edge at the die pin that loads the sample into the west port register to
    # the I half at the DAC pins, launched L - 1 periods later.
    rows = []
    for lane in LANES:
        for corner in corners:
            time = timing[(corner, lane)]
            base = (cycles[lane] - 1) * time["period_ps"]
            rows.append({
                "lane": lane, "corner": corner, "cycles_netlist": cycles[lane], "cycles_bench": bench,
                "period_ps": time["period_ps"],
                "register_early_ps": time["register_early_ps"], "register_late_ps": time["register_late_ps"],
                "pin_earliest_ps": time["pin_earliest_ps"], "pin_latest_ps": time["pin_latest_ps"],
                "latency_earliest_ps": base + time["pin_earliest_ps"],
                "latency_latest_ps": base + time["pin_latest_ps"],
                "from_register_earliest_ps": base + time["pin_earliest_ps"] - time["register_late_ps"],
                "from_register_latest_ps": base + time["pin_latest_ps"] - time["register_early_ps"],
                "earliest_pin": time["earliest_pin"], "latest_pin": time["latest_pin"],
            })

    out = Path(args.out)
    with open(out.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value for key, value in row.items()})

    span = lambda low, high: f"{number(low)} to {number(high)}"
    by_lane = {(row["lane"], row["corner"]): row for row in rows}
    main = rst_table(
        ["lane", "cycles, netlist", "cycles, testbench"] + [f"latency at {corner}, ps" for corner in corners],
        [[str(lane), str(cycles[lane]), str(bench)]
         + [span(by_lane[(lane, corner)]["latency_earliest_ps"], by_lane[(lane, corner)]["latency_latest_ps"])
            for corner in corners] for lane in LANES])
    parts = rst_table(
        ["lane", "corner", "west register clock, ps", "I half at the pins, ps", "from the register clock, ps"],
        [[str(row["lane"]), row["corner"], span(row["register_early_ps"], row["register_late_ps"]),
          span(row["pin_earliest_ps"], row["pin_latest_ps"]),
          span(row["from_register_earliest_ps"], row["from_register_latest_ps"])] for row in rows])

    facts.update({"corners": corners, "simulated": subject, "cycles": cycles, "bench_cycles": bench})
    text = "\n\n".join([source_sentence("latency-report", facts, corners), main, parts])
    out.with_suffix(".rst").write_text(text + "\n")
    out.with_suffix(".json").write_text(json.dumps(facts, indent=1) + "\n")
    print(f"{REPORT}: wrote {out.with_suffix('.rst')} and {out.with_suffix('.csv')}")
    for row in rows:
        print(f"{REPORT} lane {row['lane']} {row['corner']}: {row['cycles_netlist']} cycles (testbench {bench}), "
              f"{row['latency_earliest_ps']:.1f} to {row['latency_latest_ps']:.1f} ps")


def simulation(args):
    subject, cycles = simulated_cycles(args.log)
    print(f"{REPORT}: {subject} simulated, " + ", ".join(f"lane {lane} {cycles[lane]} cycles" for lane in LANES))


def doc(args):
    insert(REPORT, "latency-report", args.fragment, args.document, 3, args.marker)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("table")
    common_arguments(command)
    command.add_argument("--simulation", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("tables", nargs="+")
    command.set_defaults(run=table)
    command = commands.add_parser("simulation")
    command.add_argument("log")
    command.set_defaults(run=simulation)
    command = commands.add_parser("doc")
    command.add_argument("fragment")
    command.add_argument("document")
    command.add_argument("--marker")
    command.set_defaults(run=doc)
    args = parser.parse_args()
    args.run(args)

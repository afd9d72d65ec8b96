#!/usr/bin/env python3
"""Power breakdown of a signed-off layout at TT on the workload, by category.

Reads a sign-off run folder (power/instances.tsv, power/mode.sdc, power/macro*.lib,
activity/activity.tcl, report.json), the files that scripts/power_breakdown.tcl wrote from the
same layout (run1.tsv, run2.tsv, run3.tsv, pins.tsv, ports.tsv, macro_clock_pins.tsv) and the
level's locked limits (the macro allowance, [power] macro_mw). Writes a CSV of the categories
and an RST table.

Every instance is counted once in the categories of the breakdown, whose sum must match
sign-off's power_mw within 0.01 mW. Leakage by threshold voltage and the largest instance
groups are other views of the same instances and are not added into the sum.

Any input that cannot be read or parsed, a run of OpenSTA that does not reproduce sign-off's
instance table to 0.1%, or a sum that does not match, ends the script with status 1.
"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

SUM_TOLERANCE_MW = 0.01
REPRODUCE_TOLERANCE = 0.001
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ---------------------------------------------------------------- reading

def read_table(path, columns, numeric=()):
    """A tab-separated table with a header; every line must have every column."""
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    rows = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} line 1: header {header}, expected {columns}")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields, {len(columns)} expected: {line[:120]!r}")
            row = dict(zip(columns, fields))
            for name in numeric:
                try:
                    value = float(row[name])
                except ValueError:
                    fail(f"{path} line {number}: {name} is not a number: {row[name]!r}")
                if not math.isfinite(value):
                    fail(f"{path} line {number}: {name} is {value}")
                row[name] = value
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_power(path):
    rows = read_table(path, POWER_COLUMNS, POWER_COLUMNS[2:])
    table = {}
    for row in rows:
        if row["instance"] in table:
            fail(f"{path}: instance {row['instance']} twice")
        total = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(total - row["total_w"]) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            fail(f"{path}: {row['instance']} total {row['total_w']} is not the sum of its parts {total}")
        table[row["instance"]] = row
    return table


def read_activity(path):
    """activity.tcl: set "::so::activity(PIN)" {toggles_per_s duty}; PIN uses '.' between levels."""
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path} line {number}: not an activity: {line[:120]!r}")
            name = match.group(1).replace("\\", "")
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: not numbers: {line[:120]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_macro_libs(power_dir):
    """Per macro cell: {clock pin: (rise energy, fall energy)} from the run's macro*.lib."""
    libs = sorted(f for f in os.listdir(power_dir) if re.fullmatch(r"macro\d+\.lib", f))
    if not libs:
        fail(f"{power_dir}: no macro*.lib")
    result = {}
    for name in libs:
        path = os.path.join(power_dir, name)
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        cell = re.search(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
        if not cell:
            fail(f"{path}: no cell")
        clocks = {}
        conditional = set()
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^{}]*?)clock\s*:\s*true', text):
            # The pin's group, to its closing brace.
            depth, end = 1, pin.start(2)
            while depth and end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                fail(f"{path}: pin {pin.group(1)} is not closed")
            body = text[pin.end():end]
            energies = []
            if "internal_power" in body:
                if re.search(r"\bwhen\s*:", body):
                    conditional.add(pin.group(1))
                for kind in ("rise_power", "fall_power"):
                    group = re.search(kind + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"', body)
                    if not group:
                        fail(f"{path}: clock pin {pin.group(1)} has internal_power without {kind} values")
                    energies.append([float(v) for v in group.group(1).replace(",", " ").split()])
            clocks[pin.group(1)] = energies
        result[cell.group(1)] = {"lib": path, "clocks": clocks, "conditional": conditional}
    return result


def clock_ports(mode_sdc):
    """Ports that create_clock defines a clock on, and ports that carry a generated clock."""
    if not os.path.isfile(mode_sdc):
        fail(f"{mode_sdc}: missing")
    ports = []
    generated = []
    with open(mode_sdc, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith(("create_clock", "create_generated_clock")):
                # The clock's own object is the last get_ports or get_pins of the line.
                objects = re.findall(r"\[(get_ports|get_pins) \{?([^}\]]+?)\}?\]", line)
                if not objects:
                    fail(f"{mode_sdc}: a clock on no port or pin: {line.strip()}")
                kind, names = objects[-1]
                if kind != "get_ports":
                    continue
                (ports if line.startswith("create_clock") else generated).extend(names.split())
    if not ports:
        fail(f"{mode_sdc}: no create_clock on a port")
    return sorted(set(ports)), sorted(set(generated))


# ---------------------------------------------------------------- names

def levels(name):
    return name.split(".")


def prefix(name, depth):
    parts = levels(name)
    if len(parts) <= 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_buffer_or_inverter(cell):
    return re.match(r"(BUF|INV|HB\d|CKINV)", cell) is not None


def is_physical(cell):
    return re.match(r"(FILLER|TAPCELL|DECAP)", cell) is not None


# ---------------------------------------------------------------- the netlist

class Netlist:
    def __init__(self, pins_path, ports_path):
        rows = read_table(pins_path, ["instance", "cell", "pin", "direction", "net"])
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for row in rows:
            item = (row["instance"], row["pin"])
            if row["direction"] == "output":
                if row["net"] in self.driver:
                    fail(f"{pins_path}: net {row['net']} has two drivers")
                self.driver[row["net"]] = item
                self.outputs[row["instance"]].append(row["net"])
            elif row["direction"] == "input":
                self.loads[row["net"]].append(item)
                self.inputs[row["instance"]].append((row["pin"], row["net"]))
            else:
                fail(f"{pins_path}: pin {row['instance']}/{row['pin']} is {row['direction']}")
        self.ports = {}
        for row in read_table(ports_path, ["port", "direction", "net"]):
            if row["direction"] in ("power", "ground"):
                continue
            self.ports[row["port"]] = (row["direction"], row["net"])
        self.port_of_net = {net: port for port, (_, net) in self.ports.items() if net}


def trace_clock_network(netlist, cells, ports, stop_cells):
    """Nets and cells reached from the clock ports through any cell but registers, macros and
    hardened blocks; the cells found drive clock nets."""
    nets = []
    for port in ports:
        if port not in netlist.ports or not netlist.ports[port][1]:
            fail(f"clock port {port} has no net")
        nets.append(netlist.ports[port][1])
    seen_nets = set(nets)
    reached = {}      # instance -> the input pin a clock reached first
    endpoints = collections.Counter()
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = cells[instance]
            if is_register(cell):
                endpoints["register clock pins" if pin == "CLK" else "register data pins"] += 1
                continue
            if cell in stop_cells:
                endpoints[f"{cell} pins"] += 1
                continue
            if is_clock_gate(cell) and pin != "CLK":
                continue
            if instance in reached:
                continue
            reached[instance] = pin
            for out in netlist.outputs.get(instance, []):
                if out not in seen_nets:
                    seen_nets.add(out)
                    nets.append(out)
    return reached, seen_nets, endpoints


def trace_forwarded_clocks(netlist, cells, ports, stop_cells):
    """Cells that drive a generated clock out of an output port, back to the registers."""
    found = set()
    nets = []
    for port in ports:
        if port not in netlist.ports or not netlist.ports[port][1]:
            fail(f"generated clock port {port} has no net")
        nets.append(netlist.ports[port][1])
    seen = set(nets)
    while nets:
        item = netlist.driver.get(nets.pop())
        if item is None:
            continue
        instance = item[0]
        cell = cells[instance]
        if is_register(cell) or cell in stop_cells or instance in found:
            continue
        found.add(instance)
        for _, net in netlist.inputs.get(instance, []):
            if net not in seen:
                seen.add(net)
                nets.append(net)
    return found


# ---------------------------------------------------------------- the breakdown

def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--run-dir", required=True, help="sign-off run folder")
    parser.add_argument("--sta-dir", required=True, help="output folder of scripts/power_breakdown.tcl")
    parser.add_argument("--limits", required=True, help="the level's locked limits (TOML)")
    parser.add_argument("--block-run", action="append", default=[],
                        help="CELL=RUN_DIR: sign-off run of a hardened block (default: the run folder's sibling CELL)")
    parser.add_argument("--run-id", default="", help="run id of the layout, for the table's caption")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except Failure as error:
        print(f"power_breakdown {args.level}: FAIL {error}")
        return 1
    return 0


def run(args):
    level = args.level
    power_dir = os.path.join(args.run_dir, "power")
    report_path = os.path.join(args.run_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path}: missing")
    with open(report_path, encoding="utf-8") as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path}: no power_mw figure")
    signoff_mw = float(figures["power_mw"])

    if not os.path.isfile(args.limits):
        fail(f"{args.limits}: missing")
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    allowance = limits.get("power", {}).get("macro_mw", {})

    signoff = read_power(os.path.join(power_dir, "instances.tsv"))
    run1 = read_power(os.path.join(args.sta_dir, "run1.tsv"))
    run2 = read_power(os.path.join(args.sta_dir, "run2.tsv"))
    run3 = read_power(os.path.join(args.sta_dir, "run3.tsv"))
    activity = read_activity(os.path.join(args.run_dir, "activity", "activity.tcl"))
    macro_libs = read_macro_libs(power_dir)
    netlist = Netlist(os.path.join(args.sta_dir, "pins.tsv"), os.path.join(args.sta_dir, "ports.tsv"))
    notes = []

    # 1. The first run reproduces sign-off's instance table.
    if set(run1) != set(signoff):
        only = sorted(set(run1) ^ set(signoff))[:5]
        fail(f"run1.tsv and instances.tsv hold different instances, e.g. {only}")
    for column in POWER_COLUMNS[2:]:
        ours = sum(r[column] for r in run1.values())
        theirs = sum(r[column] for r in signoff.values())
        if abs(ours - theirs) > REPRODUCE_TOLERANCE * abs(theirs) + 1e-12:
            fail(f"OpenSTA's {column} sum {mw(ours):.6f} mW does not reproduce sign-off's {mw(theirs):.6f} mW to 0.1%")
    worst = max(abs(run1[i]["total_w"] - signoff[i]["total_w"]) for i in run1)
    reproduce = (mw(sum(r["total_w"] for r in run1.values())), mw(sum(r["total_w"] for r in signoff.values())), mw(worst))

    cells = {name: row["cell"] for name, row in run1.items()}
    for name in list(netlist.outputs) + list(netlist.inputs):
        if name not in cells:
            fail(f"pins.tsv names {name}, which run1.tsv does not hold")

    # Macros and hardened blocks: cells with a macro Liberty view of the run.
    macro_cells = set(macro_libs)
    blocks = {}
    for item in args.block_run:
        cell, _, path = item.partition("=")
        blocks[cell] = path
    block_power = {}
    for cell in sorted({c for c in cells.values() if c in macro_cells}):
        if cell in allowance:
            continue
        path = blocks.get(cell, os.path.join(os.path.dirname(os.path.abspath(args.run_dir)), cell))
        block_report = os.path.join(path, "report.json")
        if not os.path.isfile(block_report):
            fail(f"{cell} has no macro allowance in {args.limits} and no run at {path}")
        with open(block_report, encoding="utf-8") as handle:
            block_figures = json.load(handle).get("figures", {})
        if "power_mw" not in block_figures:
            fail(f"{block_report}: no power_mw figure")
        block_power[cell] = (float(block_figures["power_mw"]), path)

    # Registers and macros of the second and third runs.
    special = {name for name, cell in cells.items() if is_register(cell) or cell in macro_cells}
    for table, label in ((run2, "run2.tsv"), (run3, "run3.tsv")):
        if set(table) != special:
            fail(f"{label} does not hold exactly the registers and macros of run1.tsv")
    changed = 0
    for name in special:
        a, b, c = run1[name]["internal_w"], run2[name]["internal_w"], run3[name]["internal_w"]
        # A register whose data barely moves in the workload can read a few parts in a million
        # more once its data pins' activity is zero (6e-6 on one flop of release 3.0's
        # partition); a rise above a part in ten thousand fails.
        if not (c <= b * (1 + 1e-4) + 1e-18 and b <= a * (1 + 1e-4) + 1e-18):
            fail(f"{name}: internal power does not fall from run1 to run3 ({a}, {b}, {c})")
        changed += a - b > 1e-12 * max(a, 1e-30) or b - c > 1e-12 * max(b, 1e-30)
    if changed < 0.5 * len(special):
        fail(f"setting the data pins' activity to zero changed only {changed} of {len(special)} registers and macros")

    # ------------------------------------------------------------ classification
    ports, generated_ports = clock_ports(os.path.join(power_dir, "mode.sdc"))
    reached, _, clock_endpoints = trace_clock_network(netlist, cells, ports, macro_cells)
    forwarded = trace_forwarded_clocks(netlist, cells, generated_ports, macro_cells)

    category = {}
    for name, cell in cells.items():
        if is_physical(cell):
            category[name] = "fill"
        elif name.startswith("spare_g"):
            category[name] = "spare"
        elif cell in macro_cells:
            category[name] = "macro"
        elif is_register(cell):
            category[name] = "register"
        elif name in reached:
            category[name] = "clock gate" if is_clock_gate(cell) else (
                "clock tree" if is_buffer_or_inverter(cell) else "clock logic")
        elif name in forwarded:
            category[name] = "forwarded clock"
        elif is_clock_gate(cell):
            fail(f"clock gate {name} is not reached from the clock ports {ports}")
        elif re.fullmatch(r"hold\d+", name):
            category[name] = "hold"
        else:
            category[name] = "combinational"
    # Names of clock cells outside the trace would mean the trace missed a tree.
    for name, cell in cells.items():
        if re.match(r"(clkbuf_|clock_)", name) and category[name] not in ("clock tree", "clock gate", "clock logic",
                                                                          "forwarded clock"):
            fail(f"{name} ({cell}) is named as a clock cell but no clock port reaches it")

    # Units of combinational cells; cells without hierarchy go to the unit of their loads.
    def own_unit(name):
        unit = prefix(name, 1)
        if unit is None and category[name] in ("register", "macro"):
            return "buffers into the partitions" if cells[name] in block_power else f"{level} top level"
        return unit

    def load_units(net, seen):
        units = set()
        for instance, _ in netlist.loads.get(net, []):
            unit = own_unit(instance) if category[instance] not in ("hold",) else None
            if unit is None and instance not in seen and category[instance] in ("combinational", "hold"):
                seen.add(instance)
                for out in netlist.outputs.get(instance, []):
                    units |= load_units(out, seen)
            elif unit is not None:
                units.add(unit)
        if net in netlist.port_of_net:
            units.add("(output ports)")
        return units

    def driver_unit(net, seen):
        item = netlist.driver.get(net)
        if item is None:
            return "(input ports)" if net in netlist.port_of_net else None
        instance = item[0]
        unit = own_unit(instance)
        if unit is not None:
            return unit
        if instance in seen:
            return None
        seen.add(instance)
        for _, in_net in netlist.inputs.get(instance, []):
            unit = driver_unit(in_net, seen)
            if unit is not None:
                return unit
        return None

    unit_of = {}
    unassigned_reason = collections.Counter()
    for name, kind in category.items():
        if kind != "combinational":
            continue
        unit = own_unit(name)
        if unit is None:
            units = set()
            for out in netlist.outputs.get(name, []):
                units |= load_units(out, {name})
            if len(units) > 1:
                units.discard("(output ports)")
            if len(units) == 1:
                unit = units.pop()
                if unit == "(output ports)":
                    back = None
                    for _, in_net in netlist.inputs.get(name, []):
                        back = driver_unit(in_net, {name})
                        if back:
                            break
                    unit = back if back and back != "(input ports)" else "port buffers"
            elif not units:
                unit = "repair buffers (no loads)"
            else:
                unit = "repair buffers (several units)"
            unassigned_reason[unit] += 1
        unit_of[name] = unit

    # Hold buffers: causes from the chain's source and its endpoints.
    def hold_ends(name, seen):
        ends = []
        for out in netlist.outputs.get(name, []):
            if out in netlist.port_of_net:
                ends.append(("(port)", netlist.port_of_net[out]))
            for instance, pin in netlist.loads.get(out, []):
                if category[instance] == "hold":
                    if instance not in seen:
                        seen.add(instance)
                        ends.extend(hold_ends(instance, seen))
                else:
                    ends.append((instance, pin))
        return ends

    def hold_source(name, seen):
        for _, net in netlist.inputs.get(name, []):
            item = netlist.driver.get(net)
            if item is None:
                return ("(port)", netlist.port_of_net.get(net, net))
            if category[item[0]] == "hold" and item[0] not in seen:
                seen.add(item[0])
                return hold_source(item[0], seen)
            return item
        return (None, None)

    def in_receiver(instance):
        return instance is not None and re.match(r"u_(receiver|obs)", instance) is not None

    hold_cause = {}
    for name, kind in category.items():
        if kind != "hold":
            continue
        ends = hold_ends(name, {name})
        source = hold_source(name, {name})
        end_cells = [cells.get(i) for i, _ in ends]
        if any(c in macro_cells and c not in block_power for c in end_cells):
            cause = "into macro pins"
        elif any(c in block_power for c in end_cells):
            cause = "into partition pins"
        elif any(pin == "SI" and is_register(cells.get(i, "")) for i, pin in ends):
            cause = "scan shift paths (SI)"
        elif source[0] == "(port)" and (in_receiver_port(source[1]) or any(in_receiver(i) for i, _ in ends)):
            cause = "observation receiver inputs (from ports)"
        elif source[0] == "(port)":
            cause = "from input ports"
        elif any(i == "(port)" for i, _ in ends):
            cause = "to output ports"
        elif in_receiver(source[0]) or any(in_receiver(i) for i, _ in ends):
            cause = "across the observation receivers"
        else:
            cause = "core to core"
        hold_cause[name] = cause

    # ------------------------------------------------------------ sums
    rows = []   # (section, item, internal, switching, leakage, total, cells) in mW

    def add(section, item, internal, switching, leakage, count):
        rows.append([section, item, mw(internal), mw(switching), mw(leakage),
                     mw(internal + switching + leakage), count])

    def sum_group(names):
        return (sum(run1[n]["internal_w"] for n in names), sum(run1[n]["switching_w"] for n in names),
                sum(run1[n]["leakage_w"] for n in names), len(names))

    by_category = collections.defaultdict(list)
    for name, kind in category.items():
        by_category[kind].append(name)

    registers = by_category["register"]
    reg_clock = sum(run3[n]["internal_w"] for n in registers)
    reg_output = sum(run2[n]["internal_w"] - run3[n]["internal_w"] for n in registers)
    reg_inputs = sum(run1[n]["internal_w"] - run2[n]["internal_w"] for n in registers)
    reg_switching = sum(run1[n]["switching_w"] for n in registers)
    reg_leakage = sum(run1[n]["leakage_w"] for n in registers)

    section = "1 clock network"
    add(section, "tree buffers and inverters", *sum_group(by_category["clock tree"]))
    add(section, "clock gates (ICG)", *sum_group(by_category["clock gate"]))
    if by_category["clock logic"]:
        add(section, "other cells on clock nets (clock as data)", *sum_group(by_category["clock logic"]))
    if generated_ports:
        add(section, f"forwarded clock logic to {', '.join(generated_ports)} (from its registers)",
            *sum_group(by_category["forwarded clock"]))
    add(section, "register clock pins (internal, estimated)", reg_clock, 0.0, 0.0, len(registers))

    section = "2 registers, data side"
    add(section, "output transitions on clock edges (internal, estimated)", reg_output, 0.0, 0.0, len(registers))
    add(section, "data, scan and reset inputs (internal, estimated)", reg_inputs, 0.0, 0.0, len(registers))
    add(section, "output nets (switching)", 0.0, reg_switching, 0.0, len(registers))
    add(section, "leakage", 0.0, 0.0, reg_leakage, len(registers))

    section = "3 combinational logic by unit"
    units = collections.defaultdict(list)
    for name, unit in unit_of.items():
        units[unit].append(name)
    for unit in sorted(units, key=lambda u: (u.startswith("repair") or u.startswith("port"), -sum_group(units[u])[0] - sum_group(units[u])[1] - sum_group(units[u])[2], u)):
        add(section, unit, *sum_group(units[unit]))

    section = "4 hold buffers by cause"
    causes = collections.defaultdict(list)
    for name, cause in hold_cause.items():
        causes[cause].append(name)
    for cause in sorted(causes, key=lambda c: -sum(sum_group(causes[c])[:3])):
        add(section, cause, *sum_group(causes[cause]))
    if not causes:
        add(section, "none", 0.0, 0.0, 0.0, 0)

    section = "5 macros"
    macros = collections.defaultdict(list)
    for name in by_category["macro"]:
        macros[cells[name]].append(name)
    macro_rows = []
    for cell in sorted(macros):
        names = macros[cell]
        if cell in block_power:
            value, path = block_power[cell]
            rows.append([section, f"{cell} x{len(names)}: its own sign-off run's power_mw ({value:.4f} mW each)",
                         "", "", "", value * len(names), len(names)])
            notes.append(f"The hardened block {cell}'s power is its own sign-off run's power_mw, read in {path}/report.json.")
            internal, switching, leakage, _ = sum_group(names)
            if abs(internal + switching + leakage) > 0:
                add(section, f"{cell} x{len(names)}: Liberty power", internal, switching, leakage, len(names))
            continue
        clock = sum(run3[n]["internal_w"] for n in names)
        other = sum(run1[n]["internal_w"] - run3[n]["internal_w"] for n in names)
        switching = sum(run1[n]["switching_w"] for n in names)
        leakage = sum(run1[n]["leakage_w"] for n in names)
        add(section, f"{cell} x{len(names)}: clock pins ({', '.join(sorted(macro_libs[cell]['clocks']))})",
            clock, 0.0, 0.0, len(names))
        add(section, f"{cell} x{len(names)}: other pins", other, 0.0, 0.0, len(names))
        add(section, f"{cell} x{len(names)}: output nets (switching)", 0.0, switching, 0.0, len(names))
        add(section, f"{cell} x{len(names)}: leakage", 0.0, 0.0, leakage, len(names))
        if cell not in allowance:
            fail(f"macro {cell} has no allowance in {args.limits} ([power] macro_mw)")
        rows.append([section, f"{cell} x{len(names)}: allowance ({allowance[cell]:g} mW each, limits)",
                     "", "", "", float(allowance[cell]) * len(names), len(names)])
        macro_rows.append((cell, names, clock))

    section = "8 other instances"
    add(section, "spare cells (spare_g*)", *sum_group(by_category["spare"]))
    add(section, "fill, tap and decap cells", *sum_group(by_category["fill"]))

    total = sum(r[5] for r in rows)
    counted = sum(len(v) for v in by_category.values())
    if counted != len(cells) or len(category) != len(cells):
        fail(f"{counted} instances counted in the categories, {len(cells)} in the layout")
    difference = total - signoff_mw

    # ------------------------------------------------------------ other views
    vt = collections.defaultdict(float)
    for name, cell in cells.items():
        key = vt_of(cell) or ("macros and blocks" if cell in macro_cells else "other")
        vt[key] += mw(run1[name]["leakage_w"])

    groups = collections.defaultdict(float)
    group_count = collections.Counter()
    for name, cell in cells.items():
        kind = category[name]
        group = prefix(name, 2)
        if group is None:
            group = {"clock tree": "(clock tree)", "clock gate": "(clock tree)", "clock logic": "(clock tree)",
                     "forwarded clock": "(forwarded clock logic)",
                     "hold": "(hold buffers)", "spare": "(spare cells)", "fill": "(fill, tap, decap)"}.get(kind)
            if group is None and kind == "macro":
                group = name
            if group is None:
                group = f"(unit {unit_of.get(name, '?')}, no hierarchy)"
        value = mw(run1[name]["total_w"])
        if cell in block_power:
            value += block_power[cell][0]
        elif cell in allowance:
            value += float(allowance[cell])
        groups[group] += value
        group_count[group] += 1
    largest = sorted(groups.items(), key=lambda item: -item[1])[:10]

    # Macro clock edges with the enable low.
    enables = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
    edges = []
    for cell, names, clock in macro_rows:
        for name in names:
            per_pin = macro_clock_split(name, cell, macro_libs, activity, enables)
            for pin, (power_w, enable, duty) in per_pin.items():
                edges.append((name, cell, pin, enable, duty, mw(power_w), mw(power_w) * (1.0 - duty)))
        measured = sum(run3[n]["internal_w"] for n in names)
        estimated = sum(sum(p[0] for p in macro_clock_split(n, cell, macro_libs, activity, enables).values()) for n in names)
        if abs(measured - estimated) > 0.01 * measured + 1e-9:
            fail(f"{cell}: the clock pins' Liberty energy at the workload's toggles gives {mw(estimated):.4f} mW, "
                 f"OpenSTA's clock-pin part {mw(measured):.4f} mW")

    # ------------------------------------------------------------ method notes
    every_edge = [cell for cell, _, _ in macro_rows
                  if not macro_libs[cell]["conditional"] and all(len(e) == 2 and e[0] and e[1] and len(set(e[0])) == 1 and len(set(e[1])) == 1
                         for e in macro_libs[cell]["clocks"].values())]
    notes.append(f"Sign-off power_mw {signoff_mw:.4f} mW; categories sum to {total:.4f} mW; "
                 f"difference {difference:+.4f} mW (limit {SUM_TOLERANCE_MW} mW).")
    notes.append(f"OpenSTA, loaded as sign-off's power step loaded the layout (power/power.tcl: its libraries, "
                 f"database, TT parasitics, port loads and workload activity; it sources ports.sdc only, no mode.sdc), "
                 f"gives {reproduce[0]:.6f} mW over every instance against instances.tsv's {reproduce[1]:.6f} mW "
                 f"(largest difference of one instance {reproduce[2]:.2e} mW).")
    notes.append("Exact (OpenSTA's figures of that run, each instance counted once): clock tree cells, clock gates, "
                 "combinational logic, hold buffers, macros' Liberty power, spare and physical cells, and each "
                 "register's total. Sign-off adds the allowance and the hardened blocks' own run power on top.")
    notes.append("Estimated: the split of each register's internal power. OpenSTA gives an instance's internal power, "
                 "not a pin's, so it was evaluated again with every register data, scan, reset and macro "
                 "non-clock input at zero toggles (each keeping its duty, so the state-dependent clock energy keeps "
                 "its weights), and once more with the register and macro outputs at zero toggles too. The third "
                 "evaluation is the clock pins' own energy; the drop from the second to the third is the energy of "
                 "output transitions, which the Liberty charges to the clock arc; the drop from the first to the "
                 "second is the data-side inputs. The second evaluation alone (clock pins plus output transitions) "
                 f"gives {mw(reg_clock + reg_output):.4f} mW for the registers. Approximation: the inputs' and the "
                 "clock's energies are taken as independent, which they are in the Liberty tables, so the only error "
                 "is that of the duty weighting of state-dependent energy.")
    if every_edge:
        notes.append(f"The macros' Liberty views ({', '.join(sorted(every_edge))}) charge one fixed energy on every "
                     "rising and falling edge of each clock pin, with no condition on the enable (read in the run's "
                     "power/macro*.lib), so the macros' clock-pin power is the same whether they are read, written or idle.")
    if unassigned_reason:
        notes.append("Cells without hierarchy in their names (repair, input and output buffers, synthesis cells) "
                     "went to the unit of the loads of the net they drive, through other such cells: "
                     + ", ".join(f"{k} {v}" for k, v in sorted(unassigned_reason.items())) + ".")
    notes.append(f"Clock network: traced from the clock ports ({', '.join(ports)}, create_clock in mode.sdc) through "
                 "every cell but registers, macros and blocks; a cell reached at its input drives a clock net. "
                 + (f"The forwarded clocks ({', '.join(generated_ports)}, create_generated_clock on output ports) are "
                    "traced back from the port to the registers that launch them; those registers stay registers. "
                    if generated_ports else "") +
                 "Endpoints: " + ", ".join(f"{k} {v}" for k, v in sorted(clock_endpoints.items())) + ".")
    notes.append("Hold buffers are the hold repair's cells (names holdN). A buffer's cause comes from the chain of "
                 "hold buffers it sits in: its endpoints, then its source.")

    # ------------------------------------------------------------ output
    if abs(difference) > SUM_TOLERANCE_MW:
        write_outputs(args, rows, vt, largest, group_count, edges, notes, total, signoff_mw, difference)
        fail(f"the categories sum to {total:.4f} mW, sign-off's power_mw is {signoff_mw:.4f} mW "
             f"(difference {difference:+.4f} mW, more than {SUM_TOLERANCE_MW})")
    write_outputs(args, rows, vt, largest, group_count, edges, notes, total, signoff_mw, difference)
    for row in rows:
        print(f"{row[0]:<32} {row[1]:<70} {row[5]:10.4f} mW")
    print(f"power_breakdown {args.level}: sum {total:.4f} mW, sign-off {signoff_mw:.4f} mW, difference {difference:+.5f} mW")


def in_receiver_port(port):
    return port is not None and re.match(r"obs\d|fb_clk", port) is not None


def macro_clock_split(name, cell, macro_libs, activity, enables):
    """Per clock pin: (Liberty energy at the pin's toggles in W, enable pin, enable duty)."""
    result = {}
    for pin, energies in macro_libs[cell]["clocks"].items():
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"the workload gives no activity for {key}")
        toggles = activity[key][0]
        if len(energies) != 2 or not energies[0]:
            fail(f"{cell}.{pin}: no clock energy in {macro_libs[cell]['lib']}")
        # Energy in pJ a transition, half the transitions rising: mean of the two tables' first entries.
        energy_pj = (energies[0][0] + energies[1][0]) / 2
        enable = enables.get(pin)
        enable_key = f"{name}.{enable}"
        if enable is None or enable_key not in activity:
            fail(f"no enable activity for {name}.{pin} ({enable_key})")
        result[pin] = (energy_pj * 1e-12 * toggles, enable, activity[enable_key][1])
    return result


def write_outputs(args, rows, vt, largest, group_count, edges, notes, total, signoff_mw, difference):
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    source = f"generated by scripts/power_breakdown.py from {os.path.abspath(args.run_dir)}"
    with open(args.csv, "w", newline="", encoding="utf-8") as handle:
        handle.write(f"# {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["section", "item", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "cells"])
        for row in rows:
            writer.writerow([row[0], row[1]] + [fmt(v) for v in row[2:6]] + [row[6]])
        writer.writerow(["sum", "categories", "", "", "", fmt(total), ""])
        writer.writerow(["sum", "sign-off power_mw", "", "", "", fmt(signoff_mw), ""])
        writer.writerow(["sum", "difference", "", "", "", fmt(difference), ""])
        for key in sorted(vt):
            writer.writerow(["6 leakage by threshold voltage", key, "", "", fmt(vt[key]), fmt(vt[key]), ""])
        for group, value in largest:
            writer.writerow(["7 largest instance groups", group, "", "", "", fmt(value), group_count[group]])
        for name, cell, pin, enable, duty, power, low in edges:
            writer.writerow(["9 macro clock-pin power on edges with the enable low (estimated)",
                             f"{name}.{pin} ({enable} duty {duty:.6f}; clock pin {power:.6f} mW)",
                             fmt(low), "", "", fmt(low), 1])

    run = f" (run {args.run_id})" if args.run_id else ""
    lines = [f".. {source}", "", f"Power of ``{args.level}`` at TT on the workload{run}",
             "-" * len(f"Power of ``{args.level}`` at TT on the workload{run}"), ""]
    lines += list_table("Breakdown (mW); the categories count every instance once",
                        ["section", "item", "internal", "switching", "leakage", "total", "cells"],
                        [[r[0], r[1]] + [fmt(v, 4) for v in r[2:6]] + [str(r[6])] for r in rows]
                        + [["sum", "categories", "", "", "", fmt(total, 4), ""],
                           ["sum", "sign-off power_mw", "", "", "", fmt(signoff_mw, 4), ""],
                           ["sum", "difference", "", "", "", fmt(difference, 5), ""]])
    lines += list_table("Leakage by threshold voltage (mW)", ["threshold voltage", "leakage"],
                        [[k, fmt(vt[k], 4)] for k in sorted(vt)])
    lines += list_table("Ten largest instance groups (two hierarchy levels; mW with the macro allowance "
                        "and the blocks' own power)", ["group", "total", "instances"],
                        [[g, fmt(v, 4), str(group_count[g])] for g, v in largest])
    if edges:
        lines += list_table("Macro clock-pin power and the clock edges with the enable low (estimate: edges "
                            "times one minus the enable's duty)",
                            ["macro pin", "enable duty", "clock-pin mW", "enable-low mW"],
                            [[f"{n}.{p} ({e})", f"{d:.6f}", fmt(w, 4), fmt(l, 4)] for n, c, p, e, d, w, l in edges]
                            + [["all", "", fmt(sum(e[5] for e in edges), 4), fmt(sum(e[6] for e in edges), 4)]])
    lines += ["Method", "~~~~~~", ""]
    for note in notes:
        lines += [f"* {note}", ""]
    with open(args.rst, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def fmt(value, digits=6):
    if value == "" or value is None:
        return ""
    return f"{value:.{digits}f}"


def list_table(title, header, body):
    def cell(text):
        text = str(text).replace("*", "\\*").replace("`", "\\`") if "``" not in str(text) else str(text)
        return text if text else "\\ "
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {cell(row[0])}")
        for item in row[1:]:
            lines.append(f"     - {cell(item)}")
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())

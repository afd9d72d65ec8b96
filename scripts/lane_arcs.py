#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARY_FILES = ("SIMPLE_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
                 "SEQ_{vt}_{corner}_nldm_220123.lib")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "FF")
EDGES = ("rise", "fall")
PINS_PER_LANE = 18

# DAC LINK budget and derates, as in the partition's SDC
OUTPUT_DELAY = 20.0
UNCERTAINTY = 10.0
CORE_SETUP_UNCERTAINTY = 30.0
CORE_HOLD_UNCERTAINTY = 10.0
HALF_PERIOD = 500.0
LATE = 1.05
EARLY = 0.95

# Candidate (a) must come this close to sign-off's slacks, or the loads or the reader are wrong.
SIGNOFF_TOLERANCE = 1.0


def other(direction):
    return "fall" if direction == "rise" else "rise"


def short(cell):
    return cell.split("_ASAP7")[0] + ("" if cell.endswith("_SL") else "_" + cell.rsplit("_", 1)[1])


# LIBERTY READER

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_body(tokens, position, group):
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            group.attributes[name] = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"Liberty: unexpected {tokens[position]!r} after {name!r}")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            child = Group(name, args)
            position = parse_body(tokens, position + 1, child)
            group.groups.append(child)
        else:
            group.attributes[name] = args
            if tokens[position] == ";":
                position += 1
    return position + 1


def parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    if len(tokens) < 4 or tokens[1] != "(":
        raise ValueError(f"Liberty: {text[:40]!r} is no group")
    close = tokens.index(")")
    group = Group(tokens[0], [token.strip('"') for token in tokens[2:close] if token != ","])
    if tokens[close + 1] != "{":
        raise ValueError(f"Liberty: group {tokens[0]} has no body")
    parse_body(tokens, close + 2, group)
    return group


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)] if template else [None, None]
        first = group.attributes.get("index_1") or template.attributes["index_1"]
        second = group.attributes.get("index_2") or template.attributes["index_2"]
        self.slews = np.array(numbers(first))
        self.loads = np.array(numbers(second))
        self.values = np.array(numbers(group.attributes["values"])).reshape(len(self.slews), len(self.loads))
        if variables[0] == "total_output_net_capacitance":
            self.slews, self.loads = self.loads, self.slews
            self.values = self.values.T

    def __call__(self, slew, load):
        # Outside the grid the nearest cell is extended linearly, as the timer does.
        i = int(np.clip(np.searchsorted(self.slews, slew) - 1, 0, len(self.slews) - 2))
        j = int(np.clip(np.searchsorted(self.loads, load) - 1, 0, len(self.loads) - 2))
        x = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        y = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        v = self.values
        return float((1 - x) * (1 - y) * v[i, j] + x * (1 - y) * v[i + 1, j]
                     + (1 - x) * y * v[i, j + 1] + x * y * v[i + 1, j + 1])


@dataclass
class Arc:
    source: str
    target: str
    sense: str
    kind: str
    when: str
    tables: dict


def holds(expression, state):
    python = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"state[{match.group(0)!r}]", expression)
    for operator, word in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        python = python.replace(operator, word)
    return bool(eval(python, {"__builtins__": {}}, {"state": state}))


class Cell:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.pins = {}
        self.arcs = []
        for pin in group.find("pin"):
            self.pins[pin.args[0]] = pin.attributes
            for timing in pin.find("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                if tables:
                    self.arcs.append(Arc(timing.attributes["related_pin"], pin.args[0],
                                         timing.attributes.get("timing_sense", "non_unate"),
                                         timing.attributes.get("timing_type", "combinational"),
                                         timing.attributes.get("when"), tables))

    def capacitance(self, pin, direction, early=False):
        attributes = self.pins[pin]
        if early and f"{direction}_capacitance_range" in attributes:
            return numbers(attributes[f"{direction}_capacitance_range"])[0]
        return float(attributes.get(f"{direction}_capacitance", attributes["capacitance"]))

    def arc(self, source, target, state):
        found = [arc for arc in self.arcs if arc.source == source and arc.target == target
                 and arc.kind in ("combinational", "rising_edge", "falling_edge")]
        conditional = [arc for arc in found if arc.when and holds(arc.when, state)]
        plain = [arc for arc in found if not arc.when]
        if len(conditional) > 1:
            raise ValueError(f"{self.name}: {len(conditional)} arcs {source}->{target} hold for {state}")
        if conditional or plain:
            return (conditional or plain)[0]
        raise ValueError(f"{self.name}: no arc {source}->{target} for {state}")


class Library:
    def __init__(self, corner):
        self.corner = corner
        self.texts = {}
        self.templates = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                text = stream.read()
            self.texts[path] = text
            header = text[:text.index("\n  cell (")]
            for match in re.finditer(r"lu_table_template\s*\(", header):
                end = header.index("}", match.start())
                template = parse_group(header[match.start():end + 1])
                self.templates[template.args[0]] = template
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        vt = VT_NAMES[name.rsplit("_", 1)[1]]
        for pattern in LIBRARY_FILES:
            path = LIBRARY_DIR / ("asap7sc7p5t_" + pattern.format(vt=vt, corner=self.corner))
            if not path.exists():
                raise FileNotFoundError(path)
            text = self.text(path)
            match = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
            if not match:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    break
            self.cells[name] = Cell(parse_group(text[match.start():match.end() - 1 + brace.end()]), self.templates)
            return self.cells[name]
        raise KeyError(f"no cell {name} in the {vt} {self.corner} libraries")


# STAGES

@dataclass
class Net:
    wire: float
    loads: list                       # (cell, pin) pairs
    extra: float = 0.0                # port load
    delay: float = 0.0                # measured wire delay to the lane's load


@dataclass
class Step:
    cell: str
    source: str
    target: str
    net: Net
    state: dict = field(default_factory=dict)
    output: str = None                # edge-triggered arcs name their output's direction


@dataclass
class Way:
    label: str
    port: str
    start: tuple                      # clock delay from the leaf, (late, early)
    slew: tuple                       # (late, early)
    direction: str
    steps: list


@dataclass
class Timed:
    way: Way
    arrival: float
    direction: str
    slew: float
    stages: list


def time_way(library, way, early=False):
    time = way.start[1] if early else way.start[0]
    slew = way.slew[1] if early else way.slew[0]
    direction = way.direction
    stages = []
    for step in way.steps:
        arc = library.cell(step.cell).arc(step.source, step.target, step.state)
        if step.output:
            output = step.output
        elif arc.sense == "positive_unate":
            output = direction
        elif arc.sense == "negative_unate":
            output = other(direction)
        else:
            raise ValueError(f"{step.cell} {step.source}->{step.target} is {arc.sense}; name its output")
        load = step.net.wire + step.net.extra + sum(
            library.cell(cell).capacitance(pin, output, early) for cell, pin in step.net.loads)
        delay = arc.tables[f"cell_{output}"](slew, load)
        slew = arc.tables[f"{output}_transition"](slew, load)
        time += delay + step.net.delay
        stages.append((step.cell, output, delay, slew, load))
        direction = output
    return Timed(way, time, direction, slew, stages)


def chain_steps(cells, last_load, wire):
    steps = []
    for index, cell in enumerate(cells):
        load = (cells[index + 1], "A") if index + 1 < len(cells) else last_load
        steps.append(Step(cell, "A", "Y", Net(wire, [load] if load else [])))
    return steps


def node_wire():
    return min(pin[kind]["wire"] for pin in DATA["pins"] for kind in EDGES)


# LANE LEAF
# A leaf with other loads than today's gets its slew and delay from its Liberty tables, scaled by
# the ratio the measured figures bear to the tables at today's load. The wire to each sink is
# scaled by the net's capacitance, since its delay is an RC delay.

class Leaf:
    def __init__(self, corner, cell, sinks):
        library = LIBRARIES[corner]
        facts = DATA["corners"][corner]
        present = [(flop, "CLK") for flop in PRESENT_FLOPS for _ in range(PINS_PER_LANE)]
        self.scale = {}
        for direction in EDGES:
            for view, early in enumerate((False, True)):
                def load(loads):
                    return DATA["leaf"]["wire"] + sum(library.cell(name).capacitance(pin, direction, early)
                                                      for name, pin in loads)
                old_load, new_load = load(present), load(sinks)
                input_slew = facts["leaf_input_slew"][direction][view]
                old = library.cell(DATA["leaf"]["cell"]).arc("A", "Y", {}).tables
                new = library.cell(cell).arc("A", "Y", {}).tables
                ratios = [new[f"{kind}"](input_slew, new_load) / old[f"{kind}"](input_slew, old_load)
                          for kind in (f"{direction}_transition", f"cell_{direction}")]
                self.scale[(direction, view)] = (new_load / old_load, facts["leaf_slew"][direction][view] * ratios[0],
                                                 facts["leaf_slew"][direction][view],
                                                 facts["leaf_delay"][direction][view] * ratios[1])

    def clock(self, record, edge):
        delays, slews = [], []
        for view in (0, 1):
            load_ratio, leaf_slew, measured_leaf, _ = self.scale[(edge, view)]
            delays.append(record["clock_delay"][edge][view] * load_ratio)
            wire_slew = max(record["clock_slew"][edge][view] ** 2 - measured_leaf ** 2, 0.0) * load_ratio ** 2
            slews.append(math.sqrt(leaf_slew ** 2 + wire_slew))
        return tuple(delays), tuple(slews)

    def delay(self, edge):
        return tuple(self.scale[(edge, view)][3] for view in (0, 1))


def lane_leaf(lane, corner):
    return Leaf(corner, lane.leaf, lane.leaf_sinks())


# LANE STRUCTURES

PRESENT_FLOPS = ("SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL")


@dataclass
class XorLane:
    flops: tuple = PRESENT_FLOPS
    output: str = "QN"
    gate: str = None                  # None keeps each pin's own gate
    drivers: tuple = ("BUFx4f_ASAP7_75t_SL",)
    abut: bool = False                # flops abut the gate, which takes the pin buffer's place
    tx_delay: tuple = ()              # ahead of tx_fclk's drivers
    leaf: str = "BUFx12f_ASAP7_75t_L"

    def leaf_sinks(self):
        return [(cell, "CLK") for cell in self.flops for _ in range(PINS_PER_LANE)]

    def ways(self, pin, facts, edge, is_clock, leaf):
        flop = self.flops[0] if edge == "rise" else self.flops[1]
        gate = self.gate or pin["gate"]
        gate_pin = pin[edge]["gate_pin"]
        side_pin = pin[other(edge)]["gate_pin"]
        chain = list(self.tx_delay if is_clock else ()) + list(self.drivers)
        pin_wire = pin["pin_wire"] + (pin["gate_wire"] if not chain and not self.abut else 0.0)
        pin_net = Net(pin_wire, [], extra=DATA["pin_load"], delay=facts["pin_wire_delay"])
        flop_loads = [(gate, gate_pin)] + [tuple(load.split("/")) for load in pin[edge]["loads"]]
        flop_net = Net(node_wire() if self.abut else pin[edge]["wire"], flop_loads, delay=facts[edge]["wire_delay"])
        if chain:
            gate_net = Net(pin["gate_wire"], [(chain[0], "A")], delay=facts["gate_wire_delay"])
            tail = chain_steps(chain, None, pin["gate_wire"])
            tail[-1].net = pin_net
        else:
            gate_net, tail = pin_net, []
        start, slew = leaf.clock(facts[edge], edge)
        ways = []
        for flop_output, side in itertools.product(EDGES, (1, 0)):
            steps = [Step(flop, "CLK", self.output, flop_net, output=flop_output),
                     Step(gate, gate_pin, "Y", gate_net, state={side_pin: side})] + tail
            label = f"{self.output} {flop_output}s, other gate input {'high' if side else 'low'}"
            ways.append(Way(label, pin["port"], start, slew, edge, steps))
        return ways

    def cells(self):
        per_pin = list(self.flops) + [self.gate or "XOR2x2_ASAP7_75t_SL"] + list(self.drivers)
        return [cell for cell in per_pin for _ in range(PINS_PER_LANE)] + list(self.tx_delay)

    def describe(self):
        gate = short(self.gate or "XOR2x2_ASAP7_75t_SL")
        drivers = ", ".join(short(cell) for cell in self.drivers) or "no driver"
        text = f"{short(self.flops[0])}/{short(self.flops[1])} {self.output}, {gate}, {drivers}"
        return text + (f"; tx_fclk adds {', '.join(short(cell) for cell in self.tx_delay)}" if self.tx_delay else "")


@dataclass
class SelectLane:
    high: tuple = ()                  # leaf to the high side's NAND2, non-inverting
    low: tuple = ("INVx2_ASAP7_75t_SL",)  # leaf to the low side's NAND2, inverting
    first: str = "NAND2x1_ASAP7_75t_SL"   # high side
    first_low: str = "NAND2x1p5_ASAP7_75t_SL"
    final: str = "NAND2x2_ASAP7_75t_SL"
    consensus: str = None             # NAND2 of both sides' data into the final gate's C input
    high_pin: str = "A"               # final gate input of the high side; the low side takes the other
    tx_high: tuple = None             # tx_fclk's own cells, where they differ from the lane's
    tx_first: str = None
    tx_final: str = None
    # The flops stand outside the pin path, and the slowest ones give the clock gating holds most room.
    flops: tuple = ("SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_R")
    leaf: str = "BUFx12f_ASAP7_75t_L"
    flop_leaf: str = "BUFx12f_ASAP7_75t_L"  # on the lane leaf, clocking the flops

    def low_pin(self):
        return "B" if self.high_pin == "A" else "A"

    def inputs(self):
        return ("A", "B", "C") if self.consensus else ("A", "B")

    def leaf_sinks(self):
        high = (self.high[0] if self.high else self.first, "A")
        low = (self.low[0], "A")
        return [high, low] * PINS_PER_LANE + [(self.flop_leaf, "A")]

    def flop_sinks(self):
        # tx_fclk's sides hold constants, so it has no flops.
        return [(cell, "CLK") for cell in self.flops for _ in range(PINS_PER_LANE - 1)]

    def side(self, pin, facts, edge, leaf, chain, first, final, location, final_pin, label):
        wire = node_wire()
        others = {name: 1 for name in self.inputs() if name != final_pin}
        pin_net = Net(pin["pin_wire"], [], extra=DATA["pin_load"], delay=facts["pin_wire_delay"])
        steps = chain_steps(list(chain), (first, "A"), wire)
        steps.append(Step(first, "A", "Y", Net(wire, [(final, final_pin)]), state={"B": 1}))
        steps.append(Step(final, final_pin, "Y", pin_net, state=others))
        start, slew = leaf.clock(facts[location], edge)
        return Way(label, pin["port"], start, slew, edge, steps)

    def ways(self, pin, facts, edge, is_clock, leaf):
        if is_clock:
            high = self.high if self.tx_high is None else self.tx_high
            return [self.side(pin, facts, edge, leaf, high, self.tx_first or self.first, self.tx_final or self.final,
                              "rise", self.high_pin, "follows the clock")]
        return [self.side(pin, facts, edge, leaf, self.high, self.first, self.final, "rise", self.high_pin,
                          "high side 1, low side 0, follows the clock"),
                self.side(pin, facts, edge, leaf, self.low, self.first_low, self.final, "fall", self.low_pin(),
                          "high side 0, low side 1, follows the inverted clock")]

    def cells(self):
        per_pin = list(self.high) + list(self.low) + [self.first, self.first_low, self.final]
        per_pin += [self.consensus] if self.consensus else []
        cells = [cell for cell in per_pin for _ in range(PINS_PER_LANE)]
        cells += [cell for cell in self.flops for _ in range(PINS_PER_LANE - 1)] + [self.flop_leaf]
        for mine, lanes in ((self.tx_high, self.high), (self.tx_first, (self.first,)), (self.tx_final, (self.final,))):
            if mine is not None:
                for cell in lanes:
                    cells.remove(cell)
                cells += list(mine) if isinstance(mine, tuple) else [mine]
        return cells

    def describe(self):
        high = ", ".join(short(cell) for cell in self.high) or "the leaf"
        text = (f"high side {high} into {short(self.first)}, low side {', '.join(short(cell) for cell in self.low)}"
                f" into {short(self.first_low)}, {short(self.final)} to the pin")
        text += f", consensus {short(self.consensus)}" if self.consensus else ""
        text += f", lane leaf {short(self.leaf)}, flops behind {short(self.flop_leaf)}"
        changes = [f"{name} {', '.join(short(cell) for cell in value) or 'the leaf' if isinstance(value, tuple) else short(value)}"
                   for name, value, lane in (("high side", self.tx_high, self.high), ("high NAND2", self.tx_first, self.first),
                                             ("final gate", self.tx_final, self.final)) if value is not None and value != lane]
        return text + (f"; tx_fclk's {'; '.join(changes)}" if changes else "")


@dataclass
class Candidate:
    key: str
    title: str
    lane: object

    def slvt_added(self):
        return sum(cell.endswith("_SL") for cell in self.lane.cells()) - sum(
            cell.endswith("_SL") for cell in XorLane().cells())


# EVALUATION

@dataclass
class EdgeResult:
    data: list
    clock: list
    spread: float
    lag: float
    lead: float
    setup_ocv: float
    hold_ocv: float
    setup: float
    hold: float


def arrivals(lane, corner, want_clock):
    library = LIBRARIES[corner]
    leaf = lane_leaf(lane, corner)
    found = {edge: [] for edge in EDGES}
    for pin in DATA["pins"]:
        is_clock = pin["port"] == "tx_fclk"
        if is_clock != want_clock:
            continue
        facts = DATA["corners"][corner]["pins"][pin["port"]]
        for edge in EDGES:
            for way in lane.ways(pin, facts, edge, is_clock, leaf):
                late = time_way(library, way)
                if is_clock and late.direction != edge:
                    continue
                found[edge].append((late, time_way(library, way, early=True)))
    return found


def evaluate(lane, corner, data=None):
    data = data or arrivals(lane, corner, False)
    clock = arrivals(lane, corner, True)
    results = {}
    for edge in EDGES:
        latest = max(late.arrival for late, _ in data[edge])
        earliest = min(late.arrival for late, _ in data[edge])
        clock_early = min(late.arrival for late, _ in clock[edge])
        clock_late = max(late.arrival for late, _ in clock[edge])
        # Sign-off times the early side with the low end of each pin's capacitance range.
        signoff_earliest = min(early.arrival for _, early in data[edge])
        signoff_clock_early = min(early.arrival for _, early in clock[edge])
        results[edge] = EdgeResult(
            [late for late, _ in data[edge]], [late for late, _ in clock[edge]], latest - earliest,
            latest - clock_early, clock_late - earliest,
            (LATE - 1) * latest + (1 - EARLY) * clock_early, (LATE - 1) * clock_late + (1 - EARLY) * earliest,
            OUTPUT_DELAY - UNCERTAINTY - (LATE * latest - EARLY * signoff_clock_early),
            OUTPUT_DELAY - UNCERTAINTY - (LATE * clock_late - EARLY * signoff_earliest))
    return results


def summary(results):
    return (max(r.spread for r in results.values()), max(max(r.setup_ocv, r.hold_ocv) for r in results.values()),
            min(r.setup for r in results.values()), min(r.hold for r in results.values()))


def drive_check(results, corner):
    library = LIBRARIES[corner]
    worst = max((timed for r in results.values() for timed in r.data + r.clock), key=lambda timed: timed.slew)
    driver, _, _, slew, load = worst.stages[-1]
    cells = {stage[0] for r in results.values() for timed in r.data + r.clock for stage in timed.stages}
    limit = min(float(attributes["max_transition"]) for cell in cells
                for attributes in library.cell(cell).pins.values() if "max_transition" in attributes)
    capacity = float(library.cell(driver).pins["Y"]["max_capacitance"])
    return (f"largest pin slew {slew:.1f} ps ({short(driver)}, {worst.way.port}) against a max_transition of {limit:.0f} ps;"
            f" load {load:.2f} fF against its max_capacitance of {capacity:.2f} fF")


def lost_credit(corner):
    arrival = DATA["corners"][corner]["leaf_arrival"]
    return max(LATE * arrival[edge][0] - EARLY * arrival[edge][1] for edge in EDGES)


def shifted(times, offset):
    return tuple(time + extra for time, extra in zip(times, offset))


def select_checks(lane, corner):
    """Clock gating checks at both first-stage NAND2s, and the glitch windows of the final gate."""
    library = LIBRARIES[corner]
    leaf = lane_leaf(lane, corner)
    flop_leaf = Leaf(corner, lane.flop_leaf, lane.flop_sinks())
    holds, setups, windows = [], [], []
    for pin in DATA["pins"]:
        if pin["port"] == "tx_fclk":
            continue
        facts = DATA["corners"][corner]["pins"][pin["port"]]
        for side, flop, launch, location, chain, first in (
                ("high", lane.flops[1], "fall", "rise", lane.high, lane.first),
                ("low", lane.flops[0], "rise", "fall", lane.low, lane.first_low)):
            loads = [(first, "B")] + ([(lane.consensus, "A")] if lane.consensus else [])
            record = facts["fall" if side == "high" else "rise"]
            start, slew = flop_leaf.clock(record, launch)
            start = shifted(start, shifted(leaf.clock(record, launch)[0], flop_leaf.delay(launch)))
            data = [time_way(library, Way("", pin["port"], start, slew, launch,
                                          [Step(flop, "CLK", "QN", Net(node_wire(), loads), output=output)]),
                             early=early).arrival for output in EDGES for early in (False, True)]
            arrivals = {}
            for edge, early in ((launch, False), (other(launch), True)):
                gate_start, gate_slew = leaf.clock(facts[location], edge)
                steps = chain_steps(list(chain), (first, "A"), node_wire())
                way = Way("", pin["port"], gate_start, gate_slew, edge, steps)
                arrivals[edge] = time_way(library, way, early).arrival
            # A side closes on the core_clk edge that launches its next data, and opens half a cycle later.
            holds.append((EARLY * min(data) - LATE * arrivals[launch] - CORE_HOLD_UNCERTAINTY, pin["port"], side))
            setups.append((HALF_PERIOD + EARLY * arrivals[other(launch)] - LATE * max(data) - CORE_SETUP_UNCERTAINTY,
                           pin["port"], side))
        if not lane.consensus:
            # With both data 1, the final gate's inputs are both high, and the pin low, from the rising side
            # node's edge to the falling one's.
            for edge in EDGES:
                high, low = (time_way(library, replace(way, steps=way.steps[:-1]))
                             for way in lane.ways(pin, facts, edge, False, leaf))
                rising, falling = (high, low) if high.direction == "rise" else (low, high)
                windows.append((falling.arrival - rising.arrival, pin["port"], edge))
    return min(holds), min(setups), max(windows) if windows else None


# CANDIDATES

def candidates():
    return [
        Candidate("a", "present lane", XorLane()),
        Candidate("b", "all SLVT", XorLane()),
        Candidate("c", "gate drives the pin", XorLane(drivers=(), abut=True)),
        Candidate("d", "XNOR2x2 and an inverter", XorLane(gate="XNOR2x2_ASAP7_75t_SL", drivers=("INVx4_ASAP7_75t_SL",))),
        Candidate("d'", "Q-output flops", XorLane(flops=("DFFHQx4_ASAP7_75t_SL", "DFFLQx4_ASAP7_75t_SL"), output="Q")),
        Candidate("d''", "XNOR2x2 drives the pin", XorLane(gate="XNOR2x2_ASAP7_75t_SL", drivers=(), abut=True)),
        Candidate("g", "BUFx5 pin buffer", XorLane(drivers=("BUFx5_ASAP7_75t_SL",))),
        Candidate("h", "XNOR2x1 and an INVx2", XorLane(gate="XNOR2x1_ASAP7_75t_SL", drivers=("INVx2_ASAP7_75t_SL",))),
        Candidate("e", "clock-selected pin", SelectLane()),
        Candidate("e'", "clock-selected pin with consensus",
                  SelectLane(first_low="NAND2x2_ASAP7_75t_SL", final="NAND3x2_ASAP7_75t_SL",
                             consensus="NAND2x1_ASAP7_75t_SL", high_pin="B")),
    ]


DELAY_CELLS = [f"{base}_ASAP7_75t_{vt}" for base in ("HB1xp67", "HB2xp67", "BUFx2") for vt in ("SL", "L", "R")]
NAND2_CELLS = [f"NAND2{size}_ASAP7_75t_{vt}" for size in ("x1", "x1p5", "x2") for vt in ("SL", "L", "R")]


def tx_options(lane):
    if isinstance(lane, XorLane):
        singles = [(cell,) for cell in DELAY_CELLS]
        return [{"tx_delay": option} for option in [()] + singles]
    finals = [lane.final.replace("_SL", f"_{vt}") for vt in ("SL", "L", "R")]
    options = []
    for high in [None] + [(cell,) for cell in DELAY_CELLS]:
        for first in NAND2_CELLS:
            for final in finals:
                options.append({"tx_high": high, "tx_first": first, "tx_final": final})
    return options


def centre(candidate):
    """tx_fclk's own cells that give the best worst slack at both corners."""
    data = {corner: arrivals(candidate.lane, corner, False) for corner in CORNERS}
    best = None
    for option in tx_options(candidate.lane):
        lane = replace(candidate.lane, **option)
        slacks = []
        for corner in CORNERS:
            _, _, setup, hold = summary(evaluate(lane, corner, data[corner]))
            slacks += [setup, hold]
        if best is None or min(slacks) > best[0] + 1e-9:
            best = (min(slacks), lane)
    return best[1]


# REPORT

def table(rows):
    headers = ["candidate", "spread SS", "OCV SS", "setup SS", "hold SS",
               "spread FF", "OCV FF", "setup FF", "hold FF", "SLVT added"]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines) + "\n"


def describe(candidate, corner, results):
    lines = [f"({candidate.key}) {candidate.title} at {corner}: {candidate.lane.describe()}"]
    for edge in EDGES:
        r = results[edge]
        first = min(t.arrival for t in r.data)
        clocks = sorted(t.arrival for t in r.clock)
        last = first + r.spread
        clock_early, clock_late = clocks[0], clocks[-1]
        places = ", ".join(f"{t:.1f}" + (f" ({100 * (t - first) / r.spread:.0f}%)" if r.spread else "") for t in clocks)
        lines.append(f"  core_clk {edge}: data {first:.1f} to {last:.1f} ps from the leaf, tx_fclk at {places};"
                     f" lag {r.lag:.1f}, lead {r.lead:.1f}")
        lines.append(f"    OCV 0.05 x ({last:.1f} + {clock_early:.1f}) = {r.setup_ocv:.1f} setup,"
                     f" 0.05 x ({clock_late:.1f} + {first:.1f}) = {r.hold_ocv:.1f} hold;"
                     f" slack {r.setup:.1f} setup, {r.hold:.1f} hold")
        ways = {}
        for timed in r.data + r.clock:
            name = "tx_fclk" if timed.way.port == "tx_fclk" else "data"
            key = (name, timed.way.label, timed.direction)
            if key not in ways:
                ways[key] = [timed.arrival, timed.arrival, timed]
            ways[key][0] = min(ways[key][0], timed.arrival)
            ways[key][1] = max(ways[key][1], timed.arrival)
        for (name, label, direction), (low, high, timed) in sorted(ways.items(), key=lambda item: item[1][0]):
            pieces = ", ".join(f"{short(cell)} {'^' if out == 'rise' else 'v'} {delay:.1f}"
                               for cell, out, delay, _, _ in timed.stages)
            span = f"{low:6.1f}" if name == "tx_fclk" else f"{low:6.1f} to {high:6.1f}"
            lines.append(f"    {name:7s} {direction:4s} {span:16s} {label}: leaf {timed.way.start[0]:.1f}, {pieces}")
    return "\n".join(lines)


def main():
    global DATA, LIBRARIES
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", default=ROOT / "tests/cases/lane_loads.json", type=Path)
    parser.add_argument("--out", default=ROOT / "build/lane_arcs", type=Path)
    args = parser.parse_args()

    DATA = json.loads(args.loads.read_text())
    LIBRARIES = {corner: Library(corner) for corner in CORNERS}
    ports = [pin["port"] for pin in DATA["pins"]]
    if len(ports) != PINS_PER_LANE or "tx_fclk" not in ports:
        sys.exit(f"lane_arcs: {args.loads} holds {len(ports)} pins, not {PINS_PER_LANE} with tx_fclk")

    # CANDIDATES
    found = candidates()
    worst = {candidate.key: min(min(summary(evaluate(candidate.lane, corner))[2:]) for corner in CORNERS)
             for candidate in found}
    base = max(found, key=lambda candidate: worst[candidate.key])
    found.append(Candidate("f", f"{base.key} with tx_fclk centred", centre(base)))
    # Without a consensus term the pin can glitch at an edge where both sides hold 1, so the
    # hazard-free lane is centred too.
    safe = next(candidate for candidate in found if candidate.key == "e'")
    if base is not safe:
        found.append(Candidate(f"{safe.key}+f", f"{safe.key} with tx_fclk centred", centre(safe)))

    rows, details, notes = [], [], []
    for candidate in found:
        row = [f"({candidate.key}) {candidate.title}"]
        for corner in CORNERS:
            results = evaluate(candidate.lane, corner)
            spread, ocv, setup, hold = summary(results)
            row += [f"{spread:.1f}", f"{ocv:.1f}", f"{setup:.1f}", f"{hold:.1f}"]
            details.append(describe(candidate, corner, results))
            details[-1] += "\n  " + drive_check(results, corner)
            nominal = [f"{OUTPUT_DELAY - UNCERTAINTY - r.lag - r.setup_ocv:.1f} / {OUTPUT_DELAY - UNCERTAINTY - r.lead - r.hold_ocv:.1f}"
                       for r in results.values()]
            details[-1] += f"\n  slack with nominal capacitances on the early side (rise, fall): {', '.join(nominal)}"
            if isinstance(candidate.lane, SelectLane):
                details[-1] += (f"\n  timed from tx_fclk generated at the port, the clock-as-data paths get no reconvergence"
                                f" credit, which costs {lost_credit(corner):.1f} ps more")
                hold_check, setup_check, glitch = select_checks(candidate.lane, corner)
                details[-1] += (f"\n  clock gating hold {hold_check[0]:.1f} ps ({hold_check[1]}, {hold_check[2]} side),"
                                f" setup {setup_check[0]:.1f} ps")
                if glitch:
                    details[-1] += (f"\n  both sides 1: the falling side node leads the rising one by {-glitch[0]:.1f} ps"
                                    f" at worst ({glitch[1]}, core_clk {glitch[2]}); below zero the pin dips")
        row.append(f"{candidate.slvt_added():+d}")
        rows.append(row)

    # SIGN-OFF COMPARISON
    failed = False
    for corner in CORNERS:
        _, _, setup, hold = summary(evaluate(found[0].lane, corner))
        signoff = DATA["corners"][corner]["signoff"]
        notes.append(f"(a) at {corner}: setup {setup:.2f}, hold {hold:.2f} ps; sign-off {signoff['setup']:.2f},"
                     f" {signoff['hold']:.2f} ps")
        if abs(setup - signoff["setup"]) > SIGNOFF_TOLERANCE or abs(hold - signoff["hold"]) > SIGNOFF_TOLERANCE:
            failed = True

    for line in notes:
        print(line, file=sys.stderr)
    if failed:
        sys.exit(f"lane_arcs: candidate (a) is more than {SIGNOFF_TOLERANCE} ps from sign-off")

    args.out.mkdir(parents=True, exist_ok=True)
    text = table(rows)
    (args.out / "table.rst").write_text(text)
    (args.out / "ways.txt").write_text("\n\n".join(details + notes) + "\n")
    print(text, end="")


if __name__ == "__main__":
    main()

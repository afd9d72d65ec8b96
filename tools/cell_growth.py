#!/usr/bin/env python3
"""Cell growth of a level from synthesis to the routed layout, by class, stage and cause."""
import argparse
import collections
import functools
import gzip
import json
import os
import re
import subprocess
import sys

STAGES = ["floorplan", "place", "cts", "grt", "route", "final"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"^fake(ram|regfile)")
COUNTER_NAME = re.compile(r"^(rebuffer|hold|load_slew|max_length|fanout|wire|split|clone|input|output)(\d+)$")


# LIBRARY VIEWS
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# NETLISTS
def clean(name):
    return name.replace("\\", "")


def read_verilog_cells(path):
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


class Layout:
    """Components, ports and connections of one DEF."""

    def __init__(self, path, with_nets=True):
        self.path = path
        self.dbu = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.cells = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.read(path, with_nets)

    def read(self, path, with_nets):
        section = None
        statement = []
        net = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [float(value) / self.dbu for value in re.findall(r"-?\d+", text)]
                        self.die = tuple(numbers[:4])
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("PINS "):
                        section = "pins"
                    elif text.startswith("NETS ") and with_nets:
                        section = "nets"
                    continue
                if text.startswith("END "):
                    if section == "components" and not with_nets:
                        return
                    section = None
                    continue
                if section in ("components", "pins"):
                    statement.append(text)
                    if text.endswith(";"):
                        self.statement(section, " ".join(statement))
                        statement = []
                    continue
                # Connections come before the first '+' of a net; wiring after it is skipped.
                if skipping:
                    if text.endswith(";"):
                        skipping = False
                    continue
                if text.startswith("- "):
                    words = text[2:].split(None, 1)
                    net = clean(words[0])
                    self.nets[net] = []
                    text = words[1] if len(words) > 1 else ""
                plus = text.find("+")
                semicolon = text.find(";")
                end = min(value for value in (plus, semicolon, len(text)) if value >= 0)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:end]):
                    self.nets[net].append((clean(inst), clean(pin)))
                if plus >= 0 or semicolon >= 0:
                    skipping = not text.endswith(";")

    def statement(self, section, text):
        words = text.split()
        if section == "components":
            name, master = clean(words[1]), words[2]
            self.cells[name] = master
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            if match:
                self.places[name] = (int(match.group(2)) / self.dbu, int(match.group(3)) / self.dbu)
        else:
            name = clean(words[1])
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
                return
            self.ports[name] = (direction.group(1) if direction else "INPUT",
                                (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None)


class Graph:
    """Drivers and loads of a layout's nets; a port stands as the instance PIN."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    output = layout.ports.get(pin, ("INPUT", None))[0] == "INPUT"
                else:
                    self.pins[inst][pin] = net
                    master = masters.get(layout.cells.get(inst, ""))
                    output = master is not None and master.pins.get(pin) == "OUTPUT"
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.cells.get(inst, "")

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        return master.pins.get(pin, "INPUT") if master else "INPUT"

    def input_nets(self, inst):
        return [net for pin, net in sorted(self.pins.get(inst, {}).items()) if self.direction(inst, pin) != "OUTPUT"]

    def output_nets(self, inst):
        return [net for pin, net in sorted(self.pins.get(inst, {}).items()) if self.direction(inst, pin) == "OUTPUT"]

    def location(self, inst, pin=None):
        if inst == "PIN":
            return self.layout.ports.get(pin, (None, None))[1]
        place = self.layout.places.get(inst)
        master = self.masters.get(self.master(inst))
        if place is None or master is None:
            return place
        return (place[0] + master.width / 2, place[1] + master.height / 2)

    def is_block(self, inst):
        master = self.masters.get(self.master(inst))
        return master is not None and master.block

    def is_register(self, inst):
        master = self.master(inst)
        return "CLK" in self.pins.get(inst, {}) and not master.startswith("ICG") and not self.is_block(inst)


# KINDS OF CELLS
def is_repeater_master(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def is_clock_cell(name):
    return name.startswith(("clkbuf_", "clock_", "clkinv_"))


def is_physical(master):
    return bool(PHYSICAL.match(master))


def counted(master, masters):
    """Cells as the stage reports count them: no macro, tap, filler or decap."""
    view = masters.get(master)
    return not (view is not None and view.block) and not is_physical(master)


def unit_of(name):
    if name == "PIN":
        return "port"
    return name.split(".")[0] if "." in name else "(top level)"


def cell_area(masters, master):
    view = masters.get(master)
    return view.area if view else 0.0


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else ""


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def function_of(master):
    return re.sub(r"x\d+[a-z0-9]*$", "", base_cell(master))


# FLOW SCRIPTS AND LOGS
@functools.lru_cache(maxsize=None)
def flow_text(root, script, revision):
    """A flow script as of a revision, or as it stands when the revision is empty."""
    if revision:
        result = subprocess.run(["git", "-C", root, "show", f"{revision}:{script}"], capture_output=True, text=True)
        if result.returncode == 0:
            return result.stdout
    path = os.path.join(root, script)
    if not os.path.exists(path):
        return ""
    with open(path) as handle:
        return handle.read()


def read_settings(text):
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def script_line(root, script, pattern, revision):
    for number, line in enumerate(flow_text(root, script, revision).splitlines(), 1):
        if re.search(pattern, line):
            return f"{script}:{number}"
    return script


MESSAGES = {
    "ports_in": r"RSZ-0027\] Inserted (\d+)",
    "ports_out": r"RSZ-0028\] Inserted (\d+)",
    "ties": r"RSZ-9912\] .*added (\d+)",
    "design_buffers": r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets",
    "design_resized": r"RSZ-0039\] Resized (\d+)",
    "long_wires": r"RSZ-0037\] Found (\d+)",
    "block_nets": r"RSZ-9972\] Found (\d+)",
    "setup_ends": r"RSZ-0094\] Found (\d+)",
    "setup_inserted": r"RSZ-0040\] Inserted (\d+)",
    "setup_removed": r"RSZ-0059\] Removed (\d+)",
    "setup_resized": r"RSZ-0051\] Resized (\d+) instances: (\d+) up, (\d+) up match, (\d+) down, (\d+) VT",
    "hold_ends": r"RSZ-0046\] Found (\d+)",
    "hold_inserted": r"RSZ-0032\] Inserted (\d+)",
    "hold_resized": r"RSZ-0132\] Resized (\d+)",
    "tree_buffers": r"CTS-0018\]\s+Created (\d+) clock buffers",
    "placement_area": r"GPL-1013\] Total timing-driven delta area: ([\d.]+) \(\+?([-\d.]+)%\)",
    "routed_timing": r"RCX-0910\] Routed: setup slack (-?[\d.]+), total (-?[\d.]+), hold slack (-?[\d.]+)",
    "fillers": r"DPL-0001\] Placed (\d+) filler",
}


def read_log(path):
    """Blocks of a stage log, each closed by the command's wall-time line."""
    blocks = [{"command": None, "found": collections.defaultdict(list)}]
    if not os.path.exists(path):
        return blocks
    with open(path, errors="replace") as handle:
        for line in handle:
            for key, pattern in MESSAGES.items():
                match = re.search(pattern, line)
                if match:
                    blocks[-1]["found"][key].append(match.groups())
            match = re.search(r"LPN-0001\] (\w+): wall", line)
            if match:
                blocks[-1]["command"] = match.group(1)
                blocks.append({"command": None, "found": collections.defaultdict(list)})
    return blocks


def log_total(blocks, key, group=0):
    return sum(int(found[group]) for block in blocks for found in block["found"].get(key, []))


# NETWORK WALKS
def fan_out(graph, net, through, limit=200):
    """Loads reached from a net through the cells that `through` accepts, and those cells."""
    sinks, cells, seen = [], [], set()
    stack = [net]
    while stack and len(cells) < limit * 50:
        current = stack.pop()
        for inst, pin in graph.loads.get(current, []):
            if inst != "PIN" and through(inst):
                if inst not in seen:
                    seen.add(inst)
                    cells.append(inst)
                    stack.extend(graph.output_nets(inst))
            else:
                sinks.append((inst, pin))
    return sinks, cells


def fan_in(graph, inst, through, limit=200):
    """Driver reached upstream of a cell's first input through the cells that `through` accepts."""
    for _ in range(limit):
        nets = graph.input_nets(inst)
        if not nets:
            return None, None
        driver = graph.driver.get(nets[0])
        if driver is None:
            return None, nets[0]
        if driver[0] != "PIN" and through(driver[0]):
            inst = driver[0]
            continue
        return driver, nets[0]
    return None, None


def logic_ends(graph, inst, forward, depth=6):
    """Registers, macros and ports within a few gates of a cell, forward or backward."""
    found, frontier, seen = [], [inst], {inst}
    for _ in range(depth):
        following = []
        for cell in frontier:
            nets = graph.output_nets(cell) if forward else graph.input_nets(cell)
            for net in nets:
                ends = graph.loads.get(net, []) if forward else [graph.driver.get(net)]
                for end in ends:
                    if end is None:
                        continue
                    name = end[0]
                    if name == "PIN" or graph.is_register(name) or graph.is_block(name):
                        found.append(end)
                    elif name not in seen and not is_clock_cell(name):
                        seen.add(name)
                        following.append(name)
        if found or not following:
            break
        frontier = following[:400]
    return found


def bounding_box(points):
    points = [point for point in points if point]
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def half_perimeter(box):
    return 0.0 if box is None else (box[2] - box[0]) + (box[3] - box[1])


def crosses(box, block):
    """A net crosses a block when its box spans the block along one axis and overlaps it along the other."""
    if box is None:
        return False
    spans_x = box[0] <= block[0] and box[2] >= block[2]
    spans_y = box[1] <= block[1] and box[3] >= block[3]
    overlaps_x = box[0] < block[2] and box[2] > block[0]
    overlaps_y = box[1] < block[3] and box[3] > block[1]
    return (spans_x and overlaps_y) or (spans_y and overlaps_x)


# COMMANDS
# Each key names the step of the flow that makes a kind of cell: script, the pattern of its
# line there, and a label.
COMMANDS = {
    ("floorplan", "taps"): ("flow/floorplan.tcl", r"^tapcell", "tapcell"),
    ("floorplan", "scan"): ("flow/floorplan.tcl", r"swap_scan_flops", "swap_scan_flops"),
    ("place", "placement"): ("flow/place.tcl", r"^global_placement", "global_placement -timing_driven"),
    ("place", "ports"): ("flow/place.tcl", r"^buffer_ports", "buffer_ports -inputs -outputs"),
    ("place", "design"): ("flow/place.tcl", r"^repair_design", "repair_design"),
    ("place", "setup"): ("flow/place.tcl", r"^repair_timing -setup", "repair_timing -setup"),
    ("cts", "scan_tree"): ("flow/cts.tcl", r"^repair_design -slew_margin", "repair_design, case lifted, scan_tree_margin {scan_tree_margin:g}%"),
    ("cts", "lane"): ("flow/cts_dpd_branch.tcl", r"lane_load_buffer_\$name", "DAC lane load buffers"),
    ("cts", "lane_leaf"): ("flow/cts_dpd_branch.tcl", r"clock_lane_leaf\]", "DAC lane leaf"),
    ("cts", "feedback_tree"): ("flow/cts_dpd_top.tcl", r"^clock_tree_synthesis", "clock_tree_synthesis, feedback clocks"),
    ("cts", "tree"): ("flow/cts.tcl", r"^clock_tree_synthesis", "clock_tree_synthesis"),
    ("cts", "sram_clock"): ("flow/cts.tcl", r"hang_sram_clocks \$sram_pins", "SRAM clock buffers"),
    ("cts", "design"): ("flow/cts.tcl", r"^repair_design$", "repair_design"),
    ("cts", "setup"): ("flow/cts.tcl", r"^repair_timing -setup", "repair_timing -setup, setup_margin {setup_margin:g}"),
    ("cts", "setup_hold"): ("flow/cts.tcl", r"^repair_timing -setup", "repair_timing -setup, its hold step"),
    ("cts", "hold"): ("flow/cts.tcl", r"^repair_timing -hold", "repair_timing -hold, hold_margin {hold_margin:g}"),
    ("cts", "shift"): ("flow/cts.tcl", r"^repair_shift_hold", "repair_shift_hold, margin 0"),
    ("grt", "design"): ("flow/global_route.tcl", r"^repair_design$", "repair_design"),
    ("grt", "setup"): ("flow/global_route.tcl", r"^repair_timing -setup", "repair_timing -setup, setup_margin {setup_margin:g}"),
    ("grt", "setup_hold"): ("flow/global_route.tcl", r"^repair_timing -setup", "repair_timing -setup, its hold step"),
    ("grt", "hold"): ("flow/global_route.tcl", r"^repair_timing -hold", "repair_timing -hold, hold_margin {hold_margin:g}"),
    ("grt", "shift"): ("flow/global_route.tcl", r"^repair_shift_hold", "repair_shift_hold, margin 0"),
    ("grt", "scan_tree"): ("flow/global_route.tcl", r"^repair_design -slew_margin", "repair_design, case lifted, scan_tree_margin {scan_tree_margin:g}%"),
    ("route", "routed"): ("flow/detail_route.tcl", r"^repair_routed_timing", "repair_routed_timing, routed_hold_margin {routed_hold_margin:g}"),
    ("final", "fill"): ("flow/finish.tcl", r"^filler_placement", "filler_placement"),
}

HOLD_KEYS = {"hold", "shift", "setup_hold", "routed"}
REPEATER_KEYS = {"placement", "design", "scan_tree"}
TREE_KEYS = {"tree", "feedback_tree", "sram_clock", "lane_leaf"}


def hold_calls(stage, blocks):
    """Hold buffers of each repair call of a stage, in the order of the log."""
    calls = []
    for block in blocks:
        inserted = sum(int(found[0]) for found in block["found"].get("hold_inserted", []))
        if not block["found"].get("hold_inserted"):
            continue
        if stage == "route":
            key = "routed"
        elif block["found"].get("setup_ends") or block["found"].get("setup_inserted"):
            key = "setup_hold"
        elif "hold" not in [call[0] for call in calls]:
            key = "hold"
        else:
            key = "shift"
        calls.append((key, inserted))
    return calls


def attribute_stage(stage, names, cells, blocks, first_index):
    """Command key of each cell that first appears in a stage.

    Cells of the resizer share one running number across its commands, so the order of the
    numbers is the order of creation. Port buffers, hold buffers and the tree have names of
    their own; the windows of the other commands follow from the counts in the log."""
    keys = {}
    numbered = {}
    for name in names:
        match = COUNTER_NAME.match(name)
        if match:
            numbered[name] = (match.group(1), int(match.group(2)))
    by_prefix = collections.defaultdict(list)
    for name, (prefix, index) in numbered.items():
        by_prefix[prefix].append(index)

    design_counts = [int(found[0]) for block in blocks for found in block["found"].get("design_buffers", [])]
    tie_counts = [int(found[0]) for block in blocks for found in block["found"].get("ties", [])]
    holds = sorted((index, name) for name, (prefix, index) in numbered.items() if prefix == "hold")
    first_hold = holds[0][0] if holds else None
    last_hold = holds[-1][0] if holds else None

    if stage == "place":
        ports = by_prefix.get("input", []) + by_prefix.get("output", [])
        first_port = min(ports) if ports else None
        last_port = max(ports) if ports else first_index - 1
        design_end = last_port + 1 + (design_counts[0] if design_counts else 0) + sum(tie_counts)
    else:
        design_end = first_index + (design_counts[0] if design_counts else 0)
        second_end = design_end + (design_counts[1] if len(design_counts) > 1 else 0)

    # Hold buffers of each call, split in order of creation by the counts in the log.
    calls = hold_calls(stage, blocks)
    position = 0
    for number, (key, count) in enumerate(calls):
        share = holds[position:] if number == len(calls) - 1 else holds[position:position + count]
        for _, name in share:
            keys[name] = (stage, key)
        position += len(share)
    for _, name in holds[position:]:
        keys[name] = (stage, calls[-1][0] if calls else "hold")

    for name in names:
        if name in keys:
            continue
        master = cells.get(name, "")
        prefix, index = numbered.get(name, (None, None))
        if stage == "floorplan":
            key = "taps" if master.startswith("TAPCELL") else "other"
        elif stage == "final":
            key = "fill" if is_physical(master) else "other"
        elif stage == "route":
            key = "routed"
        elif name.startswith("clkbuf_") or name.startswith("clkinv_"):
            key = "feedback_tree" if "fb_clk" in name else "tree"
        elif name.startswith("clock_sram_buffer_"):
            key = "sram_clock"
        elif name == "clock_lane_leaf":
            key = "lane_leaf"
        elif name.startswith("lane_load_buffer_"):
            key = "lane"
        elif prefix in ("input", "output"):
            key = "ports"
        elif stage == "place":
            if prefix == "rebuffer" and first_port is not None and index < first_port:
                key = "placement"
            elif index is None:
                key = "design" if master.startswith("TIE") else "other"
            else:
                key = "design" if index < design_end else "setup"
        elif prefix == "rebuffer":
            key = "setup"
        elif index is None:
            key = "design" if master.startswith("TIE") else "other"
        elif stage == "cts":
            key = "scan_tree" if index < design_end else "design" if index < second_end else "setup"
        elif stage == "grt":
            if last_hold is not None and index > last_hold:
                key = "scan_tree"
            else:
                key = "design" if index < design_end else "setup"
        else:
            key = "other"
        keys[name] = (stage, key)
    return keys


# ONE LEVEL
class Level:
    def __init__(self, root, flow, name, masters, revision):
        self.root = root
        self.revision = revision
        settings = read_settings(flow_text(root, "flow/settings.tcl", revision))
        self.name = name
        self.masters = masters
        self.settings = settings
        base = os.path.join(flow, name)
        self.synth = read_verilog_cells(os.path.join(base, "synth", "synth.v"))
        self.layouts = {}
        self.logs = {}
        for stage in STAGES:
            path = os.path.join(base, stage, f"{stage}.def")
            if not os.path.exists(path):
                raise SystemExit(f"cell_growth: no {path}")
            self.layouts[stage] = Layout(path, with_nets=stage != "final")
            self.logs[stage] = read_log(os.path.join(base, stage, f"{stage}.log"))
        self.summaries = {
            "synth": read_summary(os.path.join(base, "synth", "summary.txt")),
            "final": read_summary(os.path.join(base, "final", "final_summary.txt")),
        }
        self.graph = Graph(self.layouts["route"], masters)
        self.history()
        self.attribute()
        self.classify()

    def counted(self, master):
        return counted(master, self.masters)

    def area(self, master):
        return cell_area(self.masters, master)

    # STAGE BY STAGE
    def history(self):
        chain = [("synth", self.synth)] + [(stage, self.layouts[stage].cells) for stage in STAGES]
        self.origin = {name: "synth" for name in self.synth}
        self.added = collections.defaultdict(list)
        self.removed = []
        self.changes = []
        for (_, old), (stage, new) in zip(chain, chain[1:]):
            for name, master in new.items():
                if name not in old:
                    self.origin[name] = stage
                    self.added[stage].append(name)
                elif old[name] != master:
                    self.changes.append((stage, name, old[name], master))
            for name, master in old.items():
                if name not in new:
                    self.removed.append((stage, name, master, self.origin.get(name, "synth")))
        self.final = self.layouts["final"].cells
        self.synth_count = sum(1 for master in self.synth.values() if self.counted(master))
        self.final_count = sum(1 for master in self.final.values() if self.counted(master))
        self.synth_area = sum(self.area(master) for master in self.synth.values() if self.counted(master))
        self.final_area = sum(self.area(master) for master in self.final.values() if self.counted(master))

    def attribute(self):
        self.command = {}
        self.notes = []
        self.problems = []
        highest = 0
        for stage in STAGES:
            cells = self.layouts[stage].cells
            keys = attribute_stage(stage, self.added[stage], cells, self.logs[stage], highest + 1)
            self.command.update(keys)
            made = sum(1 for name in self.added[stage] if name.startswith("hold"))
            logged = sum(count for _, count in hold_calls(stage, self.logs[stage]))
            if made and not logged:
                self.problems.append(f"{stage}: {made} hold buffers, but the log counts none")
            elif made != logged:
                self.notes.append(f"{stage}: {made} hold buffers were made and the log counts {logged}; "
                                  "the split between the hold calls may be off by the difference")
            for name in cells:
                match = COUNTER_NAME.match(name)
                if match:
                    highest = max(highest, int(match.group(2)))

    def label(self, key):
        script, pattern, text = COMMANDS.get(key, ("", "", key[1]))
        try:
            text = text.format(**self.settings)
        except KeyError:
            pass
        line = script_line(self.root, script, pattern, self.revision) if script else ""
        return f"{key[0]}: {text}" + (f" ({line})" if line else "")

    # CLASSES
    def classify(self):
        graph = self.graph
        self.kind = {}
        self.hold = {}
        self.nets = {}
        self.net_of = {}
        self.clock = {}
        self.blocks = []
        for inst, master in graph.layout.cells.items():
            view = self.masters.get(master)
            place = graph.layout.places.get(inst)
            if view is not None and view.block and place:
                self.blocks.append((inst, master, (place[0], place[1], place[0] + view.width, place[1] + view.height)))
        for name, master in self.final.items():
            if self.origin.get(name) == "synth" or not self.counted(master):
                continue
            stage, key = self.command.get(name, (self.origin.get(name), "other"))
            if key in TREE_KEYS:
                self.kind[name] = "clock tree"
                self.clock[name] = self.clock_root(name)
            elif key == "lane":
                self.kind[name] = "DAC lane load buffers"
            elif key in HOLD_KEYS:
                self.kind[name] = "hold buffers"
                self.hold[name] = self.hold_path(name)
            elif key == "setup":
                self.kind[name] = "setup repair"
                self.net_of[name] = self.driven_net(name)
            elif key == "ports":
                self.kind[name] = "port buffers"
                self.net_of[name] = self.driven_net(name)
            elif master.startswith("TIE"):
                self.kind[name] = "tie cells"
            elif key in REPEATER_KEYS:
                self.kind[name] = "repeaters"
                self.net_of[name] = self.driven_net(name)
            else:
                self.kind[name] = "other"

    def transparent(self, inst):
        return inst in self.graph.layout.cells and self.origin.get(inst) != "synth" \
            and is_repeater_master(self.graph.master(inst)) and not is_clock_cell(inst)

    def any_repeater(self, inst):
        return is_repeater_master(self.graph.master(inst)) and not is_clock_cell(inst) \
            and not inst.startswith("lane_load_buffer_")

    def clock_root(self, inst):
        graph = self.graph
        gated = False
        for _ in range(60):
            pins = graph.pins.get(inst, {})
            pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            net = pins.get(pin) if pin else (graph.input_nets(inst) or [None])[0]
            driver = graph.driver.get(net)
            if driver is None:
                return "unknown"
            if driver[0] == "PIN":
                return driver[1] + (" (gated)" if gated else "")
            inst = driver[0]
            if graph.master(inst).startswith("ICG"):
                gated = True
            elif graph.is_register(inst) or graph.is_block(inst):
                return f"{driver[0]}/{driver[1]}"
        return "unknown"

    # HOLD PATHS
    def end_class(self, inst, pin):
        graph = self.graph
        master = graph.master(inst)
        if inst == "PIN":
            return ("DAC lane" if re.match(r"(dac|tx_fclk)", pin) else "output port"), pin
        if inst.startswith(("u_link.u_lane.", "lane_load_buffer_")):
            return "DAC lane", inst
        if SRAM.match(master):
            return "SRAM input", inst
        if graph.is_block(inst):
            return "partition input pin", inst
        if master.startswith("ICG"):
            return "clock gate enable", inst
        if graph.is_register(inst):
            if pin == "SI":
                return "scan-in (SI)", inst
            if pin == "SE":
                return "scan enable (SE)", inst
            if pin == "D":
                return "register D", inst
            return "register reset", inst
        ends = logic_ends(graph, inst, forward=True)
        if not ends:
            return "logic", inst
        classes = collections.Counter(self.end_class(*end)[0] for end in ends)
        best = classes.most_common(1)[0][0]
        ends = [end for end in ends if self.end_class(*end)[0] == best]
        return f"{best} via logic", ends[0][0] if ends[0][0] != "PIN" else ends[0][1]

    def start_class(self, driver):
        graph = self.graph
        if driver is None:
            return "unknown", "unknown"
        inst, pin = driver
        if inst == "PIN":
            return "input port", pin
        if SRAM.match(graph.master(inst)):
            return "SRAM output", inst
        if graph.is_block(inst):
            return "partition output pin", inst
        if graph.is_register(inst):
            return "register", inst
        starts = logic_ends(graph, inst, forward=False)
        if not starts:
            return "logic", inst
        kinds = collections.Counter(self.start_class(start)[0] for start in starts if start[0] != inst)
        if not kinds:
            return "logic", inst
        best = kinds.most_common(1)[0][0]
        for start in starts:
            if self.start_class(start)[0] == best:
                return best + " via logic", start[0] if start[0] != "PIN" else start[1]
        return "logic", inst

    def hold_path(self, name):
        graph = self.graph
        priority = ["SRAM input", "partition input pin", "DAC lane", "output port", "scan-in (SI)",
                    "scan enable (SE)", "register reset", "clock gate enable", "register D"]
        outputs = graph.output_nets(name)
        sinks, _ = fan_out(graph, outputs[0], self.any_repeater) if outputs else ([], [])
        ends = [self.end_class(inst, pin) for inst, pin in sinks]

        def rank(end):
            kind = end[0].replace(" via logic", "")
            return (priority.index(kind) if kind in priority else len(priority), " via logic" in end[0])

        end = min(ends, key=rank) if ends else ("unknown", "unknown")
        driver, _ = fan_in(graph, name, self.any_repeater)
        start = self.start_class(driver)
        record = {"end": end[0], "end_cell": end[1], "start": start[0], "start_cell": start[1],
                  "end_unit": self.unit(end[1]) if end[0] not in ("output port", "DAC lane") or "." in end[1] else "port",
                  "start_unit": "port" if start[0].startswith("input port") else self.unit(start[1])}
        # Launch and capture on different leaves of the tree ask for padding against skew.
        if start[0] == "register" and end[1] in graph.pins and graph.is_register(end[1]):
            record["same_leaf"] = graph.pins[start[1]].get("CLK") == graph.pins[end[1]].get("CLK")
            box = bounding_box([graph.location(start[1]), graph.location(end[1])])
            record["distance"] = half_perimeter(box)
        return record

    def unit(self, inst):
        return inst if self.graph.is_block(inst) and not SRAM.match(self.graph.master(inst)) else unit_of(inst)

    # NETS OF REPEATERS
    def driven_net(self, name):
        driver, net = fan_in(self.graph, name, self.transparent)
        if net is None:
            return None
        if net not in self.nets:
            self.nets[net] = self.net_features(net, driver)
        return net

    def net_features(self, net, driver):
        graph = self.graph
        sinks, cells = fan_out(graph, net, self.transparent)
        points = [graph.location(*driver)] if driver else []
        points += [graph.location(inst, pin) for inst, pin in sinks]
        box = bounding_box(points)
        driver_cell = driver[0] if driver else "unknown"
        driver_pin = driver[1] if driver else ""
        partition = any(graph.is_block(inst) and not SRAM.match(graph.master(inst))
                        for inst, _ in sinks + ([driver] if driver else []) if inst != "PIN")
        sram = any(SRAM.match(graph.master(inst)) for inst, _ in sinks + ([driver] if driver else []) if inst != "PIN")
        crossed = [block for block, master, blockbox in self.blocks if crosses(box, blockbox)]
        reset_pins = sum(1 for inst, pin in sinks if inst != "PIN" and graph.is_register(inst) and pin not in ("D", "SI", "SE", "CLK"))
        if driver_cell == "PIN" and driver_pin in ("scan_en", "scan_mode"):
            category = "scan enable tree"
        elif (driver_cell == "PIN" and driver_pin in ("rst_n", "hresetn")) or "reset_sync" in driver_cell \
                or (sinks and reset_pins * 2 > len(sinks)):
            category = "reset tree"
        elif partition:
            category = "top to partition pins"
        elif driver_cell == "PIN" or any(inst == "PIN" for inst, _ in sinks):
            category = "port net"
        elif sram:
            category = "SRAM pins"
        elif crossed:
            category = "crosses a macro"
        elif len(sinks) >= 16:
            category = "fanout 16 or more"
        elif half_perimeter(box) >= 100:
            category = "wire 100 um or more"
        else:
            category = "short net, fanout under 16"
        return {"driver": f"{driver_cell}/{driver_pin}" if driver_cell != "PIN" else driver_pin,
                "driver_unit": self.unit(driver_cell), "sinks": len(sinks), "repeaters": len(cells),
                "length": round(half_perimeter(box), 1), "category": category, "crossed": crossed[:3]}


def read_summary(path):
    values = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    values[words[0]] = words[1]
    return values


# TABLES
def table(headers, rows, aligns=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)))
    lines.append(rule)
    return "\n".join(lines)


def top_items(counter, count=3):
    return ", ".join(f"{key} {value}" for key, value in counter.most_common(count))


def path_class(record):
    """Kind of path that a hold buffer pads, from its start and end."""
    start, end = record["start"], record["end"].replace(" via logic", "")
    if end in ("SRAM input", "scan-in (SI)", "DAC lane", "scan enable (SE)", "clock gate enable", "register reset"):
        return end
    if end == "partition input pin" or start.startswith("partition output pin"):
        return "partition pin"
    if start.startswith("input port"):
        return "input port to register" if end == "register D" else "input port to " + end
    if end == "output port":
        return "register to output port"
    if start.startswith("register") and end == "register D":
        same = record["start_unit"] == record["end_unit"]
        return "register to register, " + ("same unit" if same else "across units")
    return f"{start} to {end}"


class Report:
    def __init__(self, level, top):
        self.level = level
        self.top = top
        self.sections = []
        self.data = {"level": level.name}

    def add(self, title, text):
        self.sections.append(f"{title}\n{'-' * len(title)}\n\n{text}\n")

    def growth(self):
        level = self.level
        groups = collections.OrderedDict()
        for name, kind in level.kind.items():
            key = level.command.get(name, (level.origin.get(name), "other"))
            groups.setdefault((kind, key), []).append(name)
        order = ["clock tree", "DAC lane load buffers", "hold buffers", "repeaters", "setup repair",
                 "port buffers", "tie cells", "other"]
        rows = []
        records = []
        for (kind, key), names in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), STAGES.index(item[0][1][0]), -len(item[1]))):
            area = sum(level.area(level.final[name]) for name in names)
            causes = self.causes(kind, names)
            rows.append([kind, level.label(key), len(names), f"{area:.1f}", causes])
            records.append({"class": kind, "stage": key[0], "command": key[1], "cells": len(names),
                            "area_um2": round(area, 2), "causes": causes})

        # Cells gone since synthesis, and cells that a later step took out again.
        gone = collections.Counter()
        gone_area = collections.Counter()
        for stage, name, master, origin in level.removed:
            if not level.counted(master):
                continue
            if origin == "synth":
                gone[(stage, "synthesized cells")] += 1
                gone_area[(stage, "synthesized cells")] += level.area(level.synth[name])
        for (stage, what), count in sorted(gone.items(), key=lambda item: STAGES.index(item[0][0])):
            rows.append(["cells removed", f"{stage}: {what}", -count, f"{-gone_area[(stage, what)]:.1f}",
                         self.removed_causes(stage)])
            records.append({"class": "cells removed", "stage": stage, "cells": -count,
                            "area_um2": -round(gone_area[(stage, what)], 2)})

        swaps = [change for change in level.changes if function_of(change[2]).startswith("DFF") and change[3].startswith("SDF")]
        swap_area = sum(level.area(new) - level.area(old) for _, _, old, new in swaps)
        rows.insert(0, ["scan flop swaps", level.label(("floorplan", "scan")), 0, f"{swap_area:.1f}",
                        f"{len(swaps)} flops swapped for scan flops, not counted as cells"])
        records.insert(0, {"class": "scan flop swaps", "stage": "floorplan", "cells": 0, "swaps": len(swaps),
                           "area_um2": round(swap_area, 2)})

        counted_growth = sum(record["cells"] for record in records)
        growth = level.final_count - level.synth_count
        resize_area = self.resize_area()
        rows.append(["resizes (area only)", "all stages", 0, f"{resize_area:.1f}", "size and Vt changes, see the table of resizes"])
        rows.append(["total", "synthesis to routed", growth, f"{level.final_area - level.synth_area:.1f}",
                     f"{level.synth_count} -> {level.final_count} cells"])
        self.data["growth"] = records
        self.data["cells"] = {"synth": level.synth_count, "final": level.final_count, "growth": growth,
                              "classified": counted_growth}
        problems = list(level.problems)
        area_rows = sum(record["area_um2"] for record in records) + resize_area
        if abs(area_rows - (level.final_area - level.synth_area)) > 0.5:
            problems.append(f"classes add up to {area_rows:.1f} um2, the netlists differ by {level.final_area - level.synth_area:.1f}")
        if counted_growth != growth:
            problems.append(f"classes add up to {counted_growth} cells, the netlists differ by {growth}")
        for stage, value in (("synth", level.synth_count), ("final", level.final_count)):
            reported = level.summaries[stage].get("cells")
            if reported is None:
                problems.append(f"no cell count in the {stage} summary")
            elif int(reported) != value:
                problems.append(f"{stage} summary reports {reported} cells, the netlist has {value}")
        self.problems = problems
        self.add(f"Cell growth of {level.name}", table(["class", "stage and command", "cells", "area um2", "top causes"],
                                                         rows, ["<", "<", ">", ">", "<"]))

    def causes(self, kind, names):
        level = self.level
        if kind == "hold buffers":
            return top_items(collections.Counter(path_class(level.hold[name]) for name in names))
        if kind == "clock tree":
            return top_items(collections.Counter(level.clock[name] for name in names))
        if kind in ("repeaters", "setup repair", "port buffers"):
            categories = collections.Counter(level.nets[level.net_of[name]]["category"] if level.net_of.get(name) else "unknown"
                                             for name in names)
            return top_items(categories)
        if kind == "tie cells":
            return top_items(collections.Counter(unit_of(name) for name in names), 2)
        return top_items(collections.Counter(base_cell(level.final[name]) for name in names), 2)

    def removed_causes(self, stage):
        level = self.level
        kinds = collections.Counter(function_of(master) for gone_stage, name, master, origin in level.removed
                                    if gone_stage == stage and origin == "synth" and level.counted(master))
        return top_items(kinds, 3)

    def resize_area(self):
        """Area that sizing and threshold swaps added to synthesized cells, beside the scan swap."""
        level = self.level
        floorplan = level.layouts["floorplan"].cells
        area = 0.0
        for name, old in level.synth.items():
            if name in level.final and level.counted(old):
                start = floorplan.get(name, old)
                area += level.area(level.final[name]) - level.area(start)
        return area

    def stages(self):
        level = self.level
        rows = []
        chain = [("synth", level.synth)] + [(stage, level.layouts[stage].cells) for stage in STAGES]
        before = None
        for stage, cells in chain:
            count = sum(1 for master in cells.values() if level.counted(master))
            area = sum(level.area(master) for master in cells.values() if level.counted(master))
            added = sum(1 for name in level.added.get(stage, []) if level.counted(cells[name]))
            gone = sum(1 for gone_stage, name, master, origin in level.removed if gone_stage == stage and level.counted(master))
            changed = sum(1 for change_stage, name, old, new in level.changes if change_stage == stage)
            rows.append([stage, count, f"{area:.1f}", added if before else "", gone if before else "",
                         changed if before else "", count - before if before else ""])
            before = count
        self.add(f"Cells of {level.name} at each stage (no macro, tap or filler)",
                 table(["stage", "cells", "area um2", "added", "removed", "other cell", "change"], rows))

    def hold(self):
        level = self.level
        names = [name for name, kind in level.kind.items() if kind == "hold buffers"]
        keys = sorted({level.command[name] for name in names}, key=lambda key: (STAGES.index(key[0]), key[1]))
        by_end = collections.defaultdict(collections.Counter)
        for name in names:
            by_end[path_class(level.hold[name])][level.command[name]] += 1
        rows = []
        for end, counts in sorted(by_end.items(), key=lambda item: -sum(item[1].values())):
            rows.append([end] + [counts.get(key, 0) for key in keys] + [sum(counts.values())])
        headers = ["path"] + [f"{key[0]} {key[1]}" for key in keys] + ["all"]
        text = table(headers, rows)
        text += "\n\nCommands: " + "; ".join(f"{key[0]} {key[1]} = {level.label(key)}" for key in keys)
        self.add(f"Hold buffers of {level.name} by the paths they fix", text)

        # Start and end of the paths, by unit.
        pairs = collections.Counter()
        for name in names:
            record = level.hold[name]
            pairs[(record["start"], record["start_unit"], record["end"], record["end_unit"])] += 1
        rows = [[start, start_unit, end, end_unit, count] for (start, start_unit, end, end_unit), count in pairs.most_common(self.top)]
        self.add(f"Hold buffers of {level.name}: the {self.top} largest path groups",
                 table(["start", "start unit", "end", "end unit", "buffers"], rows, ["<", "<", "<", "<", ">"]))

        # Register-to-register paths: same leaf of the tree or not.
        leaves = collections.Counter()
        distance = collections.defaultdict(list)
        for name in names:
            record = level.hold[name]
            if "same_leaf" in record:
                kind = record["end"]
                leaves[(kind, record["same_leaf"])] += 1
                distance[kind].append(record["distance"])
        rows = []
        for kind in sorted({kind for kind, _ in leaves}):
            values = sorted(distance[kind])
            rows.append([kind, leaves[(kind, True)], leaves[(kind, False)], f"{values[len(values) // 2]:.1f}"])
        self.add(f"Hold buffers of {level.name} between registers: leaves of the clock tree",
                 table(["endpoint", "same leaf", "other leaf", "median distance um"], rows))
        self.data["hold"] = {"by_end": {end: dict((f"{key[0]} {key[1]}", value) for key, value in counts.items())
                                        for end, counts in by_end.items()},
                             "groups": [{"start": key[0], "start_unit": key[1], "end": key[2], "end_unit": key[3],
                                         "buffers": count} for key, count in pairs.most_common(self.top)]}

    def repeaters(self):
        level = self.level
        kinds = ("repeaters", "setup repair", "port buffers")
        names = [name for name, kind in level.kind.items() if kind in kinds]
        keys = sorted({level.command[name] for name in names}, key=lambda key: (STAGES.index(key[0]), key[1]))
        by_category = collections.defaultdict(collections.Counter)
        for name in names:
            net = level.net_of.get(name)
            category = level.nets[net]["category"] if net else "unknown"
            by_category[category][level.command[name]] += 1
        rows = [[category] + [counts.get(key, 0) for key in keys] + [sum(counts.values())]
                for category, counts in sorted(by_category.items(), key=lambda item: -sum(item[1].values()))]
        text = table(["net"] + [f"{key[0]} {key[1]}" for key in keys] + ["all"], rows)
        text += "\n\nCommands: " + "; ".join(f"{key[0]} {key[1]} = {level.label(key)}" for key in keys)
        self.add(f"Repeaters, setup and port buffers of {level.name} by the net they drive", text)

        units = collections.defaultdict(collections.Counter)
        for name in names:
            net = level.net_of.get(name)
            if net:
                units[level.nets[net]["driver_unit"]][level.kind[name]] += 1
        rows = [[unit] + [counts.get(kind, 0) for kind in kinds] + [sum(counts.values())]
                for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values()))[:self.top]]
        self.add(f"Repeaters, setup and port buffers of {level.name} by the driver's unit",
                 table(["driver unit"] + list(kinds) + ["all"], rows))

        per_net = collections.defaultdict(collections.Counter)
        for name in names:
            net = level.net_of.get(name)
            if net:
                per_net[net][f"{level.command[name][0]} {level.command[name][1]}"] += 1
        rows = []
        for net, counts in sorted(per_net.items(), key=lambda item: -sum(item[1].values()))[:self.top]:
            features = level.nets[net]
            rows.append([net, features["driver"], features["sinks"], f"{features['length']:.0f}", features["category"],
                         sum(counts.values()), top_items(counts, 2)])
        self.add(f"Repeaters, setup and port buffers of {level.name}: the {self.top} nets with most",
                 table(["net", "driver", "sinks", "length um", "kind", "cells", "commands"], rows,
                       ["<", "<", ">", ">", "<", ">", "<"]))
        lengths = collections.Counter()
        for name in names:
            net = level.net_of.get(name)
            if net and level.command[name][1] in ("placement", "design"):
                features = level.nets[net]
                lengths[("under 50 um" if features["length"] < 50 else "50 to 150 um" if features["length"] < 150 else "150 um or more",
                         "fanout under 8" if features["sinks"] < 8 else "fanout 8 or more")] += 1
        rows = [[length, fanout, count] for (length, fanout), count in sorted(lengths.items())]
        self.add(f"Repeaters of {level.name} from placement and repair_design, by the size of their net",
                 table(["net length", "fanout", "cells"], rows, ["<", "<", ">"]))
        self.data["repeaters"] = {"by_category": {category: {f"{key[0]} {key[1]}": value for key, value in counts.items()}
                                                  for category, counts in by_category.items()},
                                  "nets": [{"net": net, **level.nets[net], "cells": sum(counts.values())}
                                           for net, counts in sorted(per_net.items(), key=lambda item: -sum(item[1].values()))[:self.top]]}

    def clock(self):
        level = self.level
        names = [name for name, kind in level.kind.items() if kind == "clock tree"]
        counts = collections.defaultdict(collections.Counter)
        for name in names:
            counts[level.clock[name]][level.label(level.command[name])] += 1
        rows = []
        for clock, commands in sorted(counts.items(), key=lambda item: -sum(item[1].values())):
            area = sum(level.area(level.final[name]) for name in names if level.clock[name] == clock)
            rows.append([clock, sum(commands.values()), f"{area:.1f}", top_items(commands, 3)])
        self.add(f"Clock tree cells of {level.name} by clock", table(["clock", "cells", "area um2", "commands"], rows,
                                                                     ["<", ">", ">", "<"]))

    def resizes(self):
        level = self.level
        kinds = collections.defaultdict(collections.Counter)
        for stage, name, old, new in level.changes:
            if function_of(old).startswith("DFF") and new.startswith("SDF"):
                kind = "scan swap"
            elif function_of(old) != function_of(new):
                kind = "other function"
            elif base_cell(old) == base_cell(new):
                kind = "Vt only"
            elif flavour(old) == flavour(new):
                kind = "up" if level.area(new) > level.area(old) else "down" if level.area(new) < level.area(old) else "same area"
            else:
                kind = "size and Vt"
            kinds[stage][kind] += 1
        columns = ["scan swap", "Vt only", "up", "down", "same area", "size and Vt", "other function"]
        rows = []
        for stage in STAGES:
            if kinds[stage]:
                logged = log_total(level.logs[stage], "setup_resized") + log_total(level.logs[stage], "design_resized") \
                    + log_total(level.logs[stage], "hold_resized")
                rows.append([stage] + [kinds[stage].get(column, 0) for column in columns] + [logged])
        self.add(f"Resized cells of {level.name} (netlist against the stage before; the log counts every step)",
                 table(["stage"] + columns + ["log"], rows))
        self.data["resizes"] = {stage: dict(kinds[stage]) for stage in STAGES if kinds[stage]}

    def removed(self):
        level = self.level
        again = collections.Counter()
        for stage, name, master, origin in level.removed:
            if origin != "synth" and level.counted(master):
                key = level.command.get(name, (origin, "other"))
                again[(origin, key[1], stage)] += 1
        rows = [[origin, level.label((origin, command)), stage, count] for (origin, command, stage), count in
                sorted(again.items(), key=lambda item: (STAGES.index(item[0][0]), -item[1]))]
        gone = collections.Counter((stage, function_of(master)) for stage, name, master, origin in level.removed
                                   if origin == "synth" and level.counted(master))
        rows += [["synthesis", function, stage, count] for (stage, function), count in
                 sorted(gone.items(), key=lambda item: (STAGES.index(item[0][0]), -item[1]))]
        self.add(f"Cells of {level.name} taken out again", table(["made at", "by", "removed at", "cells"], rows,
                                                                  ["<", "<", "<", ">"]))

    def physical(self):
        level = self.level
        counts = collections.Counter()
        area = collections.Counter()
        for name, master in level.final.items():
            if is_physical(master):
                kind = re.match(r"[A-Z]+", master).group(0)
                counts[(kind, level.origin.get(name))] += 1
                area[(kind, level.origin.get(name))] += level.area(master)
        rows = [[kind, stage, count, f"{area[(kind, stage)]:.1f}"] for (kind, stage), count in sorted(counts.items())]
        self.add(f"Taps and fill of {level.name} (not in the growth)", table(["cell", "stage", "cells", "area um2"], rows))

    def logs(self):
        level = self.level
        columns = [("port buffers", ("ports_in", "ports_out")), ("ties", ("ties",)), ("design", ("design_buffers",)),
                   ("long wires", ("long_wires",)), ("block nets", ("block_nets",)), ("setup +", ("setup_inserted",)),
                   ("setup -", ("setup_removed",)), ("hold ends", ("hold_ends",)), ("hold +", ("hold_inserted",)),
                   ("tree", ("tree_buffers",)), ("fill", ("fillers",))]
        rows = []
        for stage in STAGES:
            blocks = level.logs[stage]
            row = [stage] + [sum(log_total(blocks, key) for key in keys) for _, keys in columns]
            if any(row[1:]):
                rows.append(row)
        text = table(["stage"] + [name for name, _ in columns], rows)
        lines = []
        for stage in STAGES:
            for block in level.logs[stage]:
                for area, share in block["found"].get("placement_area", []):
                    lines.append(f"{stage}: timing-driven placement added {area} um2 (+{share}%)")
                for setup, total, hold in block["found"].get("routed_timing", []):
                    lines.append(f"{stage}: routed repair found setup slack {setup} ps and hold slack {hold} ps")
        self.add(f"Counts in the stage logs of {level.name}", text + ("\n\n" + "\n".join(lines) if lines else ""))

    def notes(self):
        level = self.level
        lines = [
            f"Script lines are those of flow/ at {level.revision or 'the working tree'}.",
            "Counts are of the routed netlist (final.def); cells made and taken out again are in the table above.",
            "Commands: the resizer numbers its cells in order of creation across its commands, so port buffers,",
            "repair_design and repair_timing are told apart by the number, with the counts of the stage log.",
        ] + level.notes
        self.add(f"Notes on {level.name}", "\n".join(lines))

    def text(self):
        head = [f"Cell growth of {self.level.name}", "=" * (15 + len(self.level.name)), ""]
        return "\n".join(head + self.sections)


# MAIN
def macro_lefs(root, flow, level, platform):
    """Macro and partition views of a level, as flow/flow.mk names them."""
    with open(os.path.join(root, "flow", "flow.mk")) as handle:
        text = handle.read()
    macros = re.search(rf"^MACROS_{level}\s*:?=\s*(.*)$", text, re.M)
    paths = [os.path.join(platform, "lef", f"{macro}.lef") for macro in (macros.group(1).split() if macros else [])]
    partitions = re.search(rf"^PARTITION_LEFS_{level}\s*:?=\s*(.*)$", text, re.M)
    if partitions:
        for word in partitions.group(1).split():
            paths.append(word.replace("$(BRANCH_FINAL_VIEWS)", os.path.join(flow, "dpd_branch", "final_views")))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["dpd_branch", "dpd_top"])
    parser.add_argument("--flow", default="build/flow", help="folder of the flow's stages")
    parser.add_argument("--out", default="build/cell_growth", help="folder for the tables")
    parser.add_argument("--top", type=int, default=10, help="rows of the tables of causes")
    parser.add_argument("--revision", default="HEAD", help="git revision of the flow scripts that the labels cite; "
                        "empty for the working tree")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for name in arguments.levels:
        lefs = cell_lefs + macro_lefs(root, arguments.flow, name, platform)
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing:
            raise SystemExit(f"cell_growth: missing {' '.join(missing)}")
        masters = read_lefs(lefs)
        level = Level(root, arguments.flow, name, masters, arguments.revision)
        report = Report(level, arguments.top)
        report.growth()
        report.stages()
        report.hold()
        report.repeaters()
        report.clock()
        report.resizes()
        report.removed()
        report.physical()
        report.logs()
        report.notes()
        with open(os.path.join(arguments.out, f"{name}.txt"), "w") as handle:
            handle.write(report.text())
        with open(os.path.join(arguments.out, f"{name}.json"), "w") as handle:
            json.dump(report.data, handle, indent=1)
        print(report.sections[0])
        for problem in report.problems:
            print(f"cell_growth: {name}: {problem}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

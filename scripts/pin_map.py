#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from lane_report import fail, insert, provenance, rst_table  # noqa: E402

REPORT = "pin_map"
EDGES = ("north", "east", "south", "west")
# OpenROAD's names of the DEF orientations, and where each puts a point given relative to the pin.
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MYR90", "FS": "MX", "FE": "MXR90"}
TURNS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
SUPPLY_USES = ("POWER", "GROUND")
# Pins of one bus along an edge stay one row while each step is within this share of the first,
# since snapping to the tracks alone makes steps differ by a quarter in the partition.
STEP_SPREAD = 0.5


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = []
        self.partitions = []


def numbers(text, count, number, path):
    values = re.findall(r"-?\d+(?:\.\d+)?", text)
    if len(values) != count:
        fail(REPORT, f"unparsed line {number} of {path}: {text}")
    return [float(value) for value in values]


def read_def(path, masters=(), outline_only=False):
    if not Path(path).is_file():
        fail(REPORT, f"no layout {path}")
    layout = Layout(path)
    section = None
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = numbers(text, 1, number, path)[0]
                elif text.startswith("DIEAREA"):
                    corners = numbers(text, 4, number, path)
                    layout.die = tuple(value / layout.units for value in corners)
                    if outline_only:
                        return layout
                elif text.startswith("PINS "):
                    section = "PINS"
                    declared = int(numbers(text, 1, number, path)[0])
                elif text.startswith("COMPONENTS ") and masters:
                    section = "COMPONENTS"
                continue
            if text.startswith(f"END {section}"):
                if statement:
                    fail(REPORT, f"unparsed {section} line {statement[0][1]} of {path}: statement not ended")
                finished, section = section, None
                if finished == "PINS":
                    break
                continue
            if section == "COMPONENTS":
                fields = text.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
                    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not placed or placed.group(3) not in ORIENTATIONS:
                        fail(REPORT, f"unparsed COMPONENTS line {number} of {path}: {text}")
                    x, y = (int(value) / layout.units for value in placed.group(1, 2))
                    layout.partitions.append((fields[1], fields[2], x, y, placed.group(3)))
                continue
            if not text:
                continue
            statement += [(token, number, text) for token in text.split()]
            if statement[-1][0] == ";" or statement[-1][0].endswith(";"):
                layout.pins.append(parse_pin(statement, path, layout.units))
                statement = []
    if layout.units is None or layout.die is None:
        fail(REPORT, f"no UNITS or DIEAREA in {path}")
    if section == "PINS":
        fail(REPORT, f"the PINS section of {path} has no end")
    if declared is None or not layout.pins:
        fail(REPORT, f"no pins in {path}")
    if len(layout.pins) != declared:
        fail(REPORT, f"{path} declares {declared} pins and holds {len(layout.pins)}")
    return layout


def parse_pin(statement, path, units):
    """One pin: its net, use and the rectangles of its ports in um, placed on the die."""
    tokens = [token for token, _, _ in statement]
    tokens[-1] = tokens[-1].rstrip(";")
    if not tokens[-1]:
        tokens.pop()
    at = 0

    def unparsed():
        _, number, text = statement[min(at, len(statement) - 1)]
        fail(REPORT, f"unparsed PINS line {number} of {path}: {text}")

    def take(count=1):
        nonlocal at
        if at + count > len(tokens):
            unparsed()
        values = tokens[at:at + count]
        at += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")" or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
            unparsed()
        return int(x), int(y)

    if take()[0] != "-":
        unparsed()
    pin = {"name": take()[0], "use": "SIGNAL", "shapes": []}
    ports = []
    while at < len(tokens):
        if take()[0] != "+":
            unparsed()
        key = take()[0]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = take()[0]
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            ports.append({"rects": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"rects": [], "place": None})
            layer = take()[0]
            while at < len(tokens) and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            ports[-1]["rects"].append((layer, point(), point()))
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports:
                unparsed()
            origin = point()
            orientation = take()[0]
            if orientation not in TURNS:
                at -= 1
                unparsed()
            ports[-1]["place"] = (origin, orientation)
        else:
            at -= 1
            unparsed()
    for port in ports:
        if not port["rects"] or port["place"] is None:
            at = len(tokens)
            unparsed()
        (x0, y0), orientation = port["place"]
        for layer, first, second in port["rects"]:
            corners = [TURNS[orientation](*corner) for corner in (first, second)]
            xs = sorted(x0 + x for x, _ in corners)
            ys = sorted(y0 + y for _, y in corners)
            pin["shapes"].append((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    if not pin["shapes"]:
        at = len(tokens)
        unparsed()
    return pin


# PINS BY EDGE
def edge_of(pin, die):
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touches = [edge for edge, hit in zip(EDGES, (y1 >= die[3], x1 >= die[2], y0 <= die[1], x0 <= die[0])) if hit]
    if len(touches) != 1:
        fail(REPORT, f"pin {pin['name']} touches {len(touches)} edges of the die, not one")
    return touches[0]


def centre(pin):
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    return (x0 + x1) / 2, (y0 + y1) / 2


# Walking each edge from its north or west end.
def along(edge, point):
    return point[0] if edge in ("north", "south") else -point[1]


def pin_rows(layout):
    groups = {}
    for pin in layout.pins:
        if pin["use"] in SUPPLY_USES:
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(REPORT, f"pin {pin['name']} has shapes on {len(layers)} layers")
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        edge = edge_of(pin, layout.die)
        groups.setdefault((base, edge, layers.pop()), []).append((index, centre(pin)))

    rows = []
    for (base, edge, layer), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        runs = [[bits[0]]]
        for bit in bits[1:]:
            run = runs[-1]
            step = along(edge, bit[1]) - along(edge, run[-1][1])
            first_step = along(edge, run[1][1]) - along(edge, run[0][1]) if len(run) > 1 else step
            if bit[0] != run[-1][0] + 1 or step * first_step <= 0 or abs(step - first_step) > STEP_SPREAD * abs(first_step):
                runs.append([bit])
            else:
                run.append(bit)
        for run in runs:
            high, low = run[-1], run[0]
            if high[0] is None:
                name = base
            elif len(run) == 1:
                name = f"{base}[{high[0]}]"
            else:
                name = f"{base}[{high[0]}:{low[0]}]"
            steps = [abs(along(edge, b[1]) - along(edge, a[1])) for a, b in zip(run, run[1:])]
            if not steps:
                pitch = ""
            elif max(steps) - min(steps) < 0.0005:
                pitch = f"{steps[0]:.3f}"
            else:
                pitch = f"{min(steps):.3f} to {max(steps):.3f}"
            start = min(along(edge, bit[1]) for bit in run)
            rows.append((EDGES.index(edge), start, [edge, f"``{name}``", str(len(run)), layer,
                                                    coordinates(high[1]), coordinates(low[1]) if len(run) > 1 else "",
                                                    pitch]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows]


def coordinates(point):
    return f"({point[0]:.3f}, {point[1]:.3f})"


# SUPPLY PINS
# Each strap is the union of the pin's rectangles with the same extent across it.
def supply_rows(layout):
    rows = []
    for pin in layout.pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            straps = None
            for vertical in (True, False):
                merged = {}
                for x0, y0, x1, y1 in shapes:
                    across, length = ((x0, x1), (y0, y1)) if vertical else ((y0, y1), (x0, x1))
                    low, high = merged.get(across, length)
                    merged[across] = (min(low, length[0]), max(high, length[1]))
                if all(high - low > across[1] - across[0] for across, (low, high) in merged.items()):
                    straps = (vertical, merged)
                    break
            if straps is None:
                fail(REPORT, f"supply pin {pin['name']} on {layer} is neither vertical nor horizontal straps")
            vertical, merged = straps
            centres = sorted((low + high) / 2 for low, high in merged)
            widths = {round(high - low, 4) for low, high in merged}
            spans = {(round(low, 3), round(high, 3)) for low, high in merged.values()}
            steps = [b - a for a, b in zip(centres, centres[1:])]
            if not steps:
                pitch = ""
            elif max(steps) - min(steps) < 0.0005:
                pitch = f"{steps[0]:.3f}"
            else:
                pitch = f"{min(steps):.3f} to {max(steps):.3f}"
            axis = "x" if vertical else "y"
            span = " and ".join(f"{low:.3f} to {high:.3f}" for low, high in sorted(spans)) if len(spans) <= 2 \
                else f"{len(spans)} spans"
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer, str(len(merged)),
                         "vertical" if vertical else "horizontal", "/".join(f"{width:g}" for width in sorted(widths)),
                         f"{axis} = {centres[0]:.3f}", f"{axis} = {centres[-1]:.3f}", pitch,
                         f"{'y' if vertical else 'x'} = {span}"])
    if not rows:
        fail(REPORT, f"no supply pins in {layout.path}")
    return rows


# STATIC DROP
# A sign-off report counts for this layout only when it hashed this very DEF.
def drop_sentence(level, layout, report, limits):
    share = tomllib.loads(Path(limits).read_text()).get("limits", {}).get("ir_drop_pct")
    share_text = f" against the level's share of {share:g}%" if share is not None else ""
    if not Path(report).is_file():
        return f"No sign-off report of {level} was found, so the static drop of this layout is not known yet."
    record = json.loads(Path(report).read_text())
    digest = hashlib.sha256(Path(layout.path).read_bytes()).hexdigest()
    layouts = [name for name, value in record.get("inputs", {}).items() if name.endswith(".def")]
    if digest not in [record["inputs"][name] for name in layouts]:
        return (f"Sign-off's last report of {level} was made on another layout, so the static drop of this "
                f"layout is not known yet.")
    figures = record.get("figures", {})
    if "ir_drop_pct" not in figures:
        return "Sign-off ran on this layout without its drop check, so the static drop is not known yet."
    volts = f" ({figures['ir_drop_mv']:.1f} mV)" if "ir_drop_mv" in figures else ""
    status = record.get("checks", {}).get("ir", {}).get("status", "no status")
    outcome = {"pass": "passed", "fail": "failed"}.get(status, f"ended {status}")
    return (f"Sign-off of this layout gives a static drop of {figures['ir_drop_pct']:.2f}%{volts}{share_text}, "
            f"and its drop check {outcome}.")


# FRAGMENT
def source_sentence(target, facts, what):
    commit = facts["commit"]
    if commit.endswith("-dirty"):
        commit = f"{commit[:-len('-dirty')]} with uncommitted changes"
    if facts["runs"]:
        names = [f"{run['run']} ({run['level']}, commit {run['commit']})" for run in facts["runs"]]
        origin = f"the routed {what} of {'run' if len(names) == 1 else 'runs'} {' and '.join(names)}"
    else:
        origin = f"{' and '.join(facts['layouts'])}, which {'names' if len(facts['layouts']) == 1 else 'name'} no run"
    text = f"Written by ``make {target}`` at commit {commit}, from {origin}, in {facts['seconds']} s."
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def outline(layout, partition_def):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    rows = [["die", f"{width:.3f} x {height:.3f} um, {width * height:,.0f} um2, aspect {width / height:.2f}"]]
    tables = []
    if layout.partitions:
        part = read_def(partition_def, outline_only=True)
        part_width = part.die[2] - part.die[0]
        part_height = part.die[3] - part.die[1]
        rows.append(["partition", f"{part_width:.3f} x {part_height:.3f} um"])
        placed = sorted(layout.partitions, key=lambda item: -item[3])
        gaps = [upper[3] - (lower[3] + part_height) for upper, lower in zip(placed, placed[1:])]
        rows.append(["channels, north to south", ", ".join(f"{gap:.3f}" for gap in gaps) + " um"])
        rows.append(["north and south margins", f"{y1 - placed[0][3] - part_height:.3f} and "
                                                f"{placed[-1][3] - y0:.3f} um"])
        east = min(x1 - (item[2] + part_width) for item in placed)
        rows.append(["east strip", f"{east:.3f} um, partition edge to die edge"])
        tables.append(rst_table(["instance", "lower left, um", "upper right, um", "orientation"], [
            [f"``{name}``", coordinates((x, y)), coordinates((x + part_width, y + part_height)),
             f"{ORIENTATIONS[orientation]} ({orientation})"] for name, _, x, y, orientation in sorted(layout.partitions)]))
    return [rst_table(["item", "value"], rows)] + tables


def pins(args):
    begun = time.monotonic()
    facts = provenance(REPORT, args)
    facts["runs"] = [run for run in facts["runs"] if run["level"].split("-")[0] == args.level]
    layout = read_def(args.layouts[0], masters=args.partition_master or ())
    if args.partition_master and not layout.partitions:
        fail(REPORT, f"no instance of {' '.join(args.partition_master)} in {args.layouts[0]}")
    rows = pin_rows(layout)
    supply = supply_rows(layout)
    blocks = outline(layout, args.partition_def)
    blocks.append(textwrap.fill("Signal pins by edge, each edge from its north or west end. The first and last "
                                "coordinates are the centres of the first and last bit of the range as written.",
                                width=78))
    blocks.append(rst_table(["edge", "pins", "count", "layer", "first, um", "last, um", "pitch, um"], rows))
    blocks.append(rst_table(["pin", "use", "layer", "straps", "direction", "width, um", "first", "last",
                             "pitch, um", "length"], supply))
    blocks.append(textwrap.fill(drop_sentence(args.level, layout, args.signoff, args.limits), width=78,
                                break_long_words=False))
    facts["seconds"] = round(time.monotonic() - begun)
    blocks.insert(0, source_sentence(args.target, facts, "layout"))
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".rst").write_text("\n\n".join(blocks) + "\n")
    facts.update({"die": layout.die, "pins": len(layout.pins),
                  "partitions": [list(item) for item in layout.partitions]})
    out.with_suffix(".json").write_text(json.dumps(facts, indent=1) + "\n")
    signals = sum(1 for pin in layout.pins if pin["use"] not in SUPPLY_USES)
    print(f"{REPORT} {args.level}: {signals} signal pins in {len(rows)} rows, {len(supply)} supply rows, "
          f"wrote {out.with_suffix('.rst')}")


# SCAN CHAINS
# Chain clocks come from the stitching plan of the flow settings, the lengths from the tracer.
def scan_plan(settings, level):
    text = Path(settings).read_text()
    start = text.find(f"set scan_plan({level}) {{")
    if start < 0:
        fail(REPORT, f"no scan plan of {level} in {settings}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return {int(chain): clock for chain, clock in re.findall(r"\{scan_in\[(\d+)\] (\w+)\}", text[start:end])}


def chains(args):
    begun = time.monotonic()
    facts = provenance(REPORT, args)
    top_plan = scan_plan(args.settings, args.level)
    partition_clocks = set(scan_plan(args.settings, args.partition).values()) if args.partition else set()
    if not Path(args.traced).is_file():
        fail(REPORT, f"no output of the chain tracer {args.traced}")
    lines = Path(args.traced).read_text().splitlines()
    rows = []
    for line in lines:
        match = re.fullmatch(r"chain (\d+): (\d+) flops, (\d+) on the falling edge, (inverting|not inverting)", line)
        if not match:
            fail(REPORT, f"unparsed line of the chain tracer: {line}")
        chain, length, falling, parity = match.groups()
        if int(chain) in top_plan:
            clock, holder = top_plan[int(chain)], args.level
        elif len(partition_clocks) == 1:
            clock, holder = next(iter(partition_clocks)), args.partition
        else:
            fail(REPORT, f"chain {chain} is in no scan plan of {args.settings}")
        rows.append([chain, f"``{clock}``", holder, f"{int(length):,}", falling, parity])
    if not rows:
        fail(REPORT, "the chain tracer found no chain")
    total = sum(int(row[3].replace(",", "")) for row in rows)
    facts["seconds"] = round(time.monotonic() - begun + args.tracer_seconds)
    blocks = [source_sentence(args.target, facts, "netlists"),
              rst_table(["chain", "clock", "level", "flops", "falling-edge flops", "scan_out against scan_in"], rows),
              f"The chains hold {total:,} flops in all."]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".rst").write_text("\n\n".join(blocks) + "\n")
    facts.update({"chains": [[int(row[0]), row[1].strip("`"), int(row[3].replace(",", ""))] for row in rows]})
    out.with_suffix(".json").write_text(json.dumps(facts, indent=1) + "\n")
    print(f"{REPORT} chains: {len(rows)} chains, {total} flops, wrote {out.with_suffix('.rst')}")


# DOCUMENT
# Every fragment is looked at first, so that the document never holds a mix of old and new tables.
def doc(args):
    for target, fragment in zip(args.targets, args.fragments):
        record = Path(fragment).with_suffix(".json")
        if not record.is_file() or not json.loads(record.read_text())["runs"]:
            fail(REPORT, f"no report {fragment} that names its run: run make {target} with REPORT_RUN")
    for target, fragment in zip(args.targets, args.fragments):
        blocks = Path(fragment).read_text().strip().split("\n\n")
        insert(REPORT, target, fragment, args.document, len(blocks), target + args.marker_suffix)


def provenance_arguments(command):
    command.add_argument("--level", required=True)
    command.add_argument("--target", required=True)
    command.add_argument("--runs", default="")
    command.add_argument("--commit", required=True)
    command.add_argument("--netlists", nargs="+", default=[])
    command.add_argument("--layouts", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(seconds=0)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("pins")
    provenance_arguments(command)
    command.add_argument("--partition-master", nargs="*")
    command.add_argument("--partition-def")
    command.add_argument("--signoff", required=True)
    command.add_argument("--limits", required=True)
    command.set_defaults(run=pins)
    command = commands.add_parser("chains")
    provenance_arguments(command)
    command.add_argument("--partition")
    command.add_argument("--settings", required=True)
    command.add_argument("--traced", required=True)
    command.add_argument("--tracer-seconds", type=int, default=0)
    command.set_defaults(run=chains)
    command = commands.add_parser("doc")
    command.add_argument("--document", required=True)
    command.add_argument("--targets", nargs="+", required=True)
    command.add_argument("--fragments", nargs="+", required=True)
    command.add_argument("--marker-suffix", default="")
    command.set_defaults(run=doc)
    args = parser.parse_args()
    args.run(args)

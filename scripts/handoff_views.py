#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")


def module_ports(path, name):
    """Ports of one module of a netlist, in declaration order: (direction, msb, lsb, name)."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {name} ") or line.startswith(f"module {name}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = PORT.match(line)
                if found:
                    direction, msb, lsb, port = found.groups()
                    ports.append((direction, None if msb is None else int(msb), None if lsb is None else int(lsb), port))
    if not inside:
        raise ValueError(f"no module {name} in {path}")
    return ports


def port_bits(ports):
    bits = set()
    for _, msb, lsb, name in ports:
        if msb is None:
            bits.add(name)
        else:
            low, high = sorted((msb, lsb))
            bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return bits


def die_area(path):
    """Die of a DEF in um, as (left, bottom, right, top)."""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


def box(values):
    return "(" + " ".join(f"{value:g}" for value in values) + ")"


def same_box(one, other, grid):
    return all(abs(a - b) < grid / 2 for a, b in zip(one, other))


def report(name, failures, summary):
    for failure in failures:
        print(f"{name}: FAIL {failure}")
    if failures:
        return 1
    print(f"{name}: PASS {summary}")
    return 0


def allowed_empty(cell, macros):
    return any(cell == macro or cell.endswith("_" + macro) for macro in macros)


# GDS
def gds(args):
    import klayout.db as db

    name = f"gds {args.top}"
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return report(name, [f"KLayout cannot read {args.gds}: {error}"], "")
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        return report(name, [f"top cells {tops}, not {args.top} alone"], "")
    top = layout.cell(args.top)
    bounds = top.dbbox()
    outline = (bounds.left, bounds.bottom, bounds.right, bounds.top)
    die = die_area(args.def_file)
    if not same_box(outline, die, layout.dbu):
        failures.append(f"bounding box {box(outline)} um, the DEF die {box(die)} um")

    placements = {}
    for instance in top.each_inst():
        array = instance.cell_inst
        placements[instance.cell.name] = placements.get(instance.cell.name, 0) + array.size()
    for block in args.block:
        cell, count = block.split("=")
        if placements.get(cell, 0) != int(count):
            failures.append(f"{cell} placed {placements.get(cell, 0)} times in {args.top}, not {count}")

    used = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    unexpected = [cell for cell in empty if not allowed_empty(cell, args.allow_empty)]
    if unexpected:
        failures.append(f"cells without a layout: {' '.join(unexpected)}")
    if not placements:
        failures.append(f"{args.top} places no cell")
    blocks = ", ".join(f"{block.split('=')[0]} placed {block.split('=')[1]} times" for block in args.block)
    return report(name, failures, f"top cell {args.top}, {bounds.width():g} x {bounds.height():g} um as the DEF die, "
                  f"{len(used)} cells{', ' + blocks if blocks else ''}, empty by design: {' '.join(empty) or 'none'}")


# LEF
def lef(args):
    import klayout.db as db

    name = f"lef {args.macro}"
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef]
    layout = db.Layout()
    try:
        layout.read(args.lef, options)
    except RuntimeError as error:
        return report(name, [f"KLayout cannot read {args.lef}: {error}"], "")
    if not layout.has_cell(args.macro):
        return report(name, [f"no macro {args.macro} among {[cell.name for cell in layout.each_cell()]}"], "")
    macro = layout.cell(args.macro)

    text = open(args.lef).read()
    failures = []
    size = re.search(rf"^MACRO {re.escape(args.macro)}\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    die = die_area(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    if not size:
        failures.append("no SIZE")
    elif not same_box((float(size.group(1)), float(size.group(2))), (width, height), layout.dbu):
        failures.append(f"SIZE {size.group(1)} x {size.group(2)} um, the DEF die {width:g} x {height:g} um")
    bounds = macro.dbbox()
    if not same_box((bounds.left, bounds.bottom, bounds.right, bounds.top), (0, 0, width, height), layout.dbu):
        failures.append(f"KLayout reads the macro as {box((bounds.left, bounds.bottom, bounds.right, bounds.top))} um")

    # Pin names as KLayout reads them: the labels of the pin shapes.
    pins = set()
    for index in layout.layer_indexes():
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            pins.add(shape.text_string)
    ports = port_bits(module_ports(args.netlist, args.macro))
    missing = sorted(ports - pins)
    if missing:
        failures.append(f"{len(missing)} ports of the netlist without a pin: {' '.join(missing[:8])}")
    extra = sorted(pins - ports - {"VDD", "VSS"})
    if extra:
        failures.append(f"{len(extra)} pins that the netlist lacks: {' '.join(extra[:8])}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        block = re.search(rf"^\s*PIN {supply}\s*$(.*?)^\s*END {supply}\s*$", text, re.M | re.S)
        if supply not in pins or not block or not re.search(rf"USE {use}\s*;", block.group(1)):
            failures.append(f"no {supply} pin of USE {use} with a shape")
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        failures.append("no obstructions")
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        failures.append("no END LIBRARY")
    return report(name, failures, f"macro {args.macro}, SIZE {width:g} x {height:g} um as the DEF die, "
                  f"{len(ports)} ports of the netlist as pins, VDD and VSS, obstructions")


# MODEL WRAPPER
def wrapper(args):
    ports = module_ports(args.netlist, args.module)
    lines = [f"module {args.module}_model ({', '.join(port for _, _, _, port in ports)});"]
    for direction, msb, lsb, port in ports:
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{port};")
    connections = ",\n    ".join(f".{port}({port})" for _, _, _, port in ports)
    lines += [f"  {args.module} u_model (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("gds")
command.add_argument("gds")
command.add_argument("--top", required=True)
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--block", action="append", default=[], help="CELL=COUNT placed in the top cell")
command.add_argument("--allow-empty", nargs="*", default=[], help="macros with no layout")
command.set_defaults(run=gds)
command = commands.add_parser("lef")
command.add_argument("lef")
command.add_argument("--macro", required=True)
command.add_argument("--lyt", required=True)
command.add_argument("--tech-lef", required=True)
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--netlist", required=True)
command.set_defaults(run=lef)
command = commands.add_parser("wrapper")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("out")
command.set_defaults(run=wrapper)
args = parser.parse_args()
sys.exit(args.run(args))

#!/usr/bin/env python3
"""Spare cell report of a routed level, from its DEF and netlist.

Prints the spare groups (place, registers within reach, cells taken by a metal-only change and
cells remaining), the cells by kind, their share of the level's cells and area, and the largest
distance from any register to the nearest group that still holds spares. A spare is taken when
an output is connected or an input is off its group's tie-low net. The checks: every group
held the whole mix, taken and remaining counted together, and no spare changed its master or
left its place in its group's two rows (nor, with --base, its place in the base layout); every
spare is fixed; the remaining spares keep their inputs on a driven tie net and their outputs
free; every spare flop's clock pin stays on the core clock tree; no register lies farther than
the planned reach from a group with remaining spares. With --revision it also checks the
REVISION bits: eight nets, each with one driver, a tie cell of the bit's value (the bit's own or
a spare group's), and read by the register read logic.

Usage: spare_report.py LEVEL --def DEF --netlist NETLIST --lefs LEF... --settings TCL
           [--base DEF] [--revision VALUE] [--out FILE]
Each check ends in a line 'spares LEVEL: PASS ...' or 'spares LEVEL: FAIL ...'.
"""
import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import OUTPUT_PINS, Module  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_(\d+)$")
CONSTANT = re.compile(r"^\d*'[bdh]")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CORE_CLOCK = re.compile(r"^(core_clk|clknet_\S*core_clk)$")
DATABASE_STEP = 0.0005  # um, half a DEF unit


def settings(path):
    """The group's mix, flavour and reach from the flow's settings."""
    text = open(path).read()
    mix = re.search(r"set spare_group \{(.*?)\}", text, re.S)
    flavour = re.search(r"set spare_flavour (\S+)", text)
    reach = re.search(r"set spare_reach ([\d.]+)", text)
    if not (mix and flavour and reach):
        sys.exit("spares: FAIL the settings give no spare_group, spare_flavour or spare_reach")
    words = mix.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}, flavour.group(1), float(reach.group(1))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Name: (master, x, y, status, orient) in um, from the DEF's COMPONENTS."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        status, x, y, orient = place.groups()
        found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, status, orient)
    return found


def kind_of(name):
    return SPARE.match(name).group(2)


def order_of(name):
    return int(SPARE.match(name).group(3))


def row_faults(index, names, placed, sizes):
    """Spares that left their group's two abutting rows: the first half of the group, in name
    order, stands on the lower row and the rest on the row above, both from the same x."""
    names = sorted(names, key=order_of)
    half = (len(names) + 1) // 2
    height = sizes[placed[names[0]][0]][1]
    expected = {}
    offsets = []
    for part, row in ((names[:half], 0), (names[half:], 1)):
        along = 0.0
        for name in part:
            expected[name] = (along, row * height)
            along += sizes[placed[name][0]][0]
    for name in names:
        _, x, y, _, _ = placed[name]
        offsets.append((round(x - expected[name][0], 4), round(y - expected[name][1], 4)))
    (start_x, start_y), _ = Counter(offsets).most_common(1)[0]
    orients = [Counter(placed[name][4] for name in part).most_common(1)[0][0] for part in (names[:half], names[half:])]
    faults = []
    for position, name in enumerate(names):
        _, x, y, _, orient = placed[name]
        want_x, want_y = start_x + expected[name][0], start_y + expected[name][1]
        want_orient = orients[0 if position < half else 1]
        if abs(x - want_x) > DATABASE_STEP or abs(y - want_y) > DATABASE_STEP or orient != want_orient:
            faults.append(f"{name} moved: at ({x:.3f}, {y:.3f}) {orient}, its group's rows place it at "
                          f"({want_x:.3f}, {want_y:.3f}) {want_orient}")
    return faults


def revision_readers(path):
    """Pins on the REVISION nets in a DEF, other than the tie cells' outputs, by bit."""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    readers = {}
    for bit, body in re.findall(r"^\s*-\s+u_control\.revision\\\[(\d)\\\]\s+(.*?);", section, re.S | re.M):
        connections = body.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if not inst.startswith("u_control.u_revision."):
                readers.setdefault(int(bit), []).append((inst.replace("\\", ""), pin))
    return readers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--base", help="DEF of the release whose spares this layout must keep in place")
    parser.add_argument("--revision", type=int)
    parser.add_argument("--out")
    args = parser.parse_args()
    level = args.level
    lines = []
    faults = []

    def say(text=""):
        lines.append(text)

    mix, flavour, reach = settings(args.settings)
    sizes = lef_sizes(args.lefs)
    placed = components(args.def_path)
    module = Module(args.netlist, level)
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, pin))
    # Nets from input ports or from a macro's or partition's pins count as driven.
    driven = {bit for port, (direction, *_rest) in module.ports.items() if direction == "input"
               for bit in module.port_bits(port)}
    for name, (cell, pins) in module.instances.items():
        if not STANDARD_CELL.search(cell):
            driven.update(pins.values())

    def centre(name):
        master, x, y, _, _ = placed[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # GROUPS
    groups = {}
    for name, (master, x, y, status, _) in placed.items():
        match = SPARE.match(name)
        if not match:
            continue
        groups.setdefault(int(match.group(1)), []).append(name)
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}, not fixed")
        if master != match.group(2) + flavour:
            faults.append(f"{name} is a {master}, not the {match.group(2) + flavour} it was placed as")
    if not groups:
        sys.exit(f"spares {level}: FAIL no spare cell (spare_g*) in {args.def_path}")
    netlist_spares = {name for name in module.instances if SPARE.match(name)}
    placed_spares = {name for names in groups.values() for name in names}
    if netlist_spares != placed_spares:
        faults.append(f"{len(netlist_spares ^ placed_spares)} spares in only one of DEF and netlist")
    for name in sorted(netlist_spares & placed_spares):
        if module.instances[name][0] != placed[name][0]:
            faults.append(f"{name} is a {module.instances[name][0]} in the netlist, a {placed[name][0]} in the DEF")

    # PLACES
    for index in sorted(groups):
        faults.extend(row_faults(index, groups[index], placed, sizes))
    if args.base:
        base = components(args.base)
        base_spares = {name for name in base if SPARE.match(name)}
        if base_spares != placed_spares:
            faults.append(f"{len(base_spares ^ placed_spares)} spares in only one of the DEF and the base DEF")
        for name in sorted(base_spares & placed_spares):
            if base[name][:3] + base[name][4:] != placed[name][:3] + placed[name][4:]:
                faults.append(f"{name} moved: {placed[name][0]} at ({placed[name][1]:.3f}, {placed[name][2]:.3f}) "
                              f"{placed[name][4]}, the base layout has {base[name][0]} at "
                              f"({base[name][1]:.3f}, {base[name][2]:.3f}) {base[name][4]}")

    # TAKEN AND REMAINING
    # A tie net that reaches a cell of the function is a constant the change took from the group.
    taken = {}
    for index, names in groups.items():
        tie_net = f"spare_g{index:02d}_tie_low"
        function_loads = [load for load, _ in module.loads.get(tie_net, []) if not SPARE.match(load)]
        feeds = f"{tie_net} feeds {len(function_loads)} pin{'s' if len(function_loads) > 1 else ''} of the function"
        for name in names:
            cell, pins = module.instances.get(name, (None, {}))
            if cell is None:
                continue
            reasons = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    if cell.startswith("TIELO") and net == tie_net:
                        if function_loads:
                            reasons.append(feeds)
                    elif net:
                        reasons.append(f"{pin} drives {net}")
                elif pin == "CLK":
                    if not CORE_CLOCK.match(net):
                        faults.append(f"{name}.CLK is on {net or 'nothing'}, not on the core clock tree")
                elif not net:
                    faults.append(f"{name}.{pin} is on nothing: a spare input never floats")
                elif CONSTANT.match(net):
                    faults.append(f"{name}.{pin} is on the constant {net}, which no tie cell drives")
                elif net != tie_net:
                    reasons.append(f"{pin} on {net}")
                    if net not in drivers and net not in driven:
                        faults.append(f"{name}.{pin} is on {net}, which nothing drives")
            if reasons:
                taken[name] = reasons
                if not cell.startswith("TIE") and not any(pins.get(pin) for pin in OUTPUT_PINS):
                    faults.append(f"{name} is taken but drives nothing")
            inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
            if not cell.startswith("TIE") and not inputs:
                faults.append(f"{name} has no connected input")
        own_tie = [name for name in names if kind_of(name).startswith("TIELO")]
        tied = [name for name in names if name not in taken and not kind_of(name).startswith("TIE")]
        tie_drivers = [name for name, _ in drivers.get(tie_net, [])]
        if tied and (len(tie_drivers) != 1 or tie_drivers[0] not in own_tie):
            faults.append(f"{tie_net} is driven by {', '.join(tie_drivers) or 'nothing'}, not by its group's "
                          f"TIELO alone, and {len(tied)} remaining spares sit on it")

    # REGISTERS WITHIN REACH
    centres = {}
    for index, names in groups.items():
        boxes = []
        for name in names:
            master, x, y, _, _ = placed[name]
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[index] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    serving = {index for index, names in groups.items()
               if any(name not in taken and not kind_of(name).startswith("TIE") for name in names)}
    registers = [name for name, (master, *_rest) in placed.items() if REGISTER.match(master) and not SPARE.match(name)]
    within = Counter()
    worst = (0.0, "")
    beyond = 0
    for name in registers:
        x, y = centre(name)
        distances = {index: abs(x - gx) + abs(y - gy) for index, (gx, gy) in centres.items()}
        within.update(index for index, distance in distances.items() if distance <= reach)
        distance = min((distances[index] for index in serving), default=float("inf"))
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            beyond += 1
    if beyond:
        faults.append(f"{beyond} registers lie farther than {reach:.1f} um from a group with remaining spares")

    # GROUP TABLE
    kinds = list(mix)
    wanted = {cell + flavour: count for cell, count in mix.items()}
    spare_count = len(placed_spares)
    say(f"spare cells of {level}, from {args.def_path} and {args.netlist}")
    say(f"registers within reach: register cell centres within {reach:.1f} um of the group centre (Manhattan); "
        "remaining cells by kind")
    say()
    say("group  centre x um  centre y um  registers  taken  remaining  "
        + "  ".join(f"{kind:>7s}" for kind in kinds) + "  taken cells")
    remaining_total = Counter()
    taken_total = Counter()
    for index in sorted(groups):
        names = groups[index]
        held = Counter(placed[name][0] for name in names)
        if held != wanted:
            faults.append(f"group {index} held {dict(held)}, not the mix {wanted}")
        taken_kinds = Counter(kind_of(name) for name in names if name in taken)
        remaining_kinds = Counter(kind_of(name) for name in names if name not in taken)
        taken_total.update(taken_kinds)
        remaining_total.update(remaining_kinds)
        taken_text = ", ".join(f"{kind} {taken_kinds[kind]}" for kind in kinds if taken_kinds[kind]) or "none"
        say(f"{index:5d}  {centres[index][0]:11.2f}  {centres[index][1]:11.2f}  {within[index]:9d}  "
            f"{sum(taken_kinds.values()):5d}  {sum(remaining_kinds.values()):9d}  "
            + "  ".join(f"{remaining_kinds[kind]:7d}" for kind in kinds) + f"  {taken_text}")
    say(f"{'all':>5s}  {'':11s}  {'':11s}  {len(registers):9d}  {sum(taken_total.values()):5d}  "
        f"{sum(remaining_total.values()):9d}  " + "  ".join(f"{remaining_total[kind]:7d}" for kind in kinds)
        + "  " + (", ".join(f"{kind} {taken_total[kind]}" for kind in kinds if taken_total[kind]) or "none"))
    say("(registers: each register counts for every group within reach of it; 'all' gives the level's registers)")
    idle = [index for index in sorted(groups) if not within[index]]
    say(f"groups serving no register: {', '.join(str(index) for index in idle) if idle else 'none'}")

    say()
    say("kind                    cells  taken  remaining")
    for kind in kinds:
        say(f"{kind + flavour:22s}  {taken_total[kind] + remaining_total[kind]:5d}  {taken_total[kind]:5d}  "
            f"{remaining_total[kind]:9d}")
    say(f"{'all':22s}  {spare_count:5d}  {len(taken):5d}  {spare_count - len(taken):9d}")
    if taken:
        say()
        for name in sorted(taken, key=lambda n: (int(SPARE.match(n).group(1)), order_of(n))):
            say(f"taken {name}: {'; '.join(taken[name])}")

    functional = [name for name, (master, *_rest) in placed.items()
                  if not SPARE.match(name) and not PHYSICAL.match(master) and master in sizes
                  and not master.startswith(("fake", "dpd_"))]
    spare_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in placed_spares)
    functional_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in functional)
    say()
    say(f"groups {len(groups)}, spare cells {spare_count}, functional cells {len(functional)}: "
        f"{100.0 * spare_count / (spare_count + len(functional)):.2f}% of the level's cells")
    say(f"spare area {spare_area:.1f} um2 against {functional_area:.1f} um2 of functional cells "
        f"({100.0 * spare_area / (spare_area + functional_area):.2f}% of the cell area)")
    say(f"registers {len(registers)}; largest distance to the nearest group with remaining spares "
        f"{worst[0]:.1f} um (Manhattan, cell centre to group centre), at {worst[1]}; planned reach "
        f"{reach:.1f} um; {beyond} beyond it")

    say()
    say("cell                            master                   x um      y um")
    for index in sorted(groups):
        for name in sorted(groups[index], key=order_of):
            master, x, y, _, _ = placed[name]
            say(f"{name:30s}  {master:22s}  {x:8.3f}  {y:8.3f}")

    # REVISION
    # Each bit is judged at the pins that read it: those of its net in the base layout if one is
    # given, else those of its net here. A metal-only change may move a reader to another tie.
    if args.revision is not None:
        say()
        base_readers = revision_readers(args.base) if args.base else None
        for bit in range(8):
            net = f"u_control.revision[{bit}]"
            value = args.revision >> bit & 1
            kind, pin = ("TIEHI", "H") if value else ("TIELO", "L")
            if base_readers is not None:
                readers = base_readers.get(bit, [])
            else:
                readers = [(load, load_pin) for load, load_pin in module.loads.get(net, [])
                           if load.startswith("u_control.")]
            if not readers:
                faults.append(f"revision bit {bit}: nothing of the register read logic reads {net}")
                continue
            for reader, reader_pin in readers:
                if reader not in module.instances or reader_pin not in module.instances[reader][1]:
                    faults.append(f"revision bit {bit}: reader {reader}.{reader_pin} is not in the netlist")
                    continue
                source_net = module.instances[reader][1][reader_pin]
                sources = drivers.get(source_net, [])
                if len(sources) != 1:
                    faults.append(f"revision bit {bit}: {reader}.{reader_pin} reads {source_net}, which has "
                                  f"{len(sources)} drivers")
                    continue
                source, source_pin = sources[0]
                cell = module.instances[source][0]
                if source.startswith("u_control.u_revision.u_bit"):
                    origin = "a REVISION tie cell"
                elif SPARE.match(source):
                    origin = f"spare group {int(SPARE.match(source).group(1))}'s tie cell"
                else:
                    origin = None
                if origin is None or not cell.startswith(kind) or source_pin != pin:
                    faults.append(f"revision bit {bit} = {value}: {reader}.{reader_pin} reads {source_net} from "
                                  f"{cell} {source}.{source_pin}, not from a {kind} (a REVISION tie or a spare's)")
                else:
                    say(f"revision bit {bit} = {value}: {reader}.{reader_pin} reads {source_net} from {cell} "
                        f"{source} ({origin})")

    verdict = "FAIL" if faults else "PASS"
    detail = "; ".join(faults[:5]) + (f" (and {len(faults) - 5} more)" if len(faults) > 5 else "") if faults else (
        f"{len(groups)} groups, {spare_count} cells ({len(taken)} taken, {spare_count - len(taken)} remaining), "
        f"largest register distance {worst[0]:.1f} um"
        + (f", REVISION {args.revision} read from tie cells" if args.revision is not None else ""))
    say()
    say(f"spares {level}: {verdict} {detail}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text if verdict == "FAIL" else "\n".join(l for l in lines if not l.startswith(("spare_g", "cell "))))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cell report of a routed level, from its DEF and netlist.

Prints the spare groups (place and cells), the cells by kind, their share of the level's cells
and area, and the largest distance from any register to the nearest group, and checks what a
metal-only change relies on: every group holds the whole mix of the flow's settings, every
spare input is on its group's tie-low net (a flop's clock pin on the core clock tree), no spare
output is connected, every spare is fixed, and no register lies farther from a group than the
planned reach. With --revision it also checks the REVISION bits: eight nets, each driven by its
own tie cell of the bit's value and read by the register logic.

Usage: spare_report.py LEVEL --def DEF --netlist NETLIST --lefs LEF... --settings TCL
           [--revision VALUE] [--out FILE]
Each check ends in a line 'spares LEVEL: PASS ...' or 'spares LEVEL: FAIL ...'.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Module  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_\d+$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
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
    if not groups:
        sys.exit(f"spares {level}: FAIL no spare cell (spare_g*) in {args.def_path}")
    netlist_spares = {name for name in module.instances if SPARE.match(name)}
    placed_spares = {name for names in groups.values() for name in names}
    if netlist_spares != placed_spares:
        faults.append(f"{len(netlist_spares ^ placed_spares)} spares in only one of DEF and netlist")

    functional = [name for name, (master, *_rest) in placed.items()
                  if not SPARE.match(name) and not PHYSICAL.match(master) and master in sizes
                  and not master.startswith(("fake", "dpd_"))]
    spare_count = len(placed_spares)
    spare_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in placed_spares)
    functional_area = sum(sizes[placed[name][0]][0] * sizes[placed[name][0]][1] for name in functional)
    centres = {}
    say(f"spare cells of {level}, from {args.def_path} and {args.netlist}")
    say()
    say("group  centre x um  centre y um  cells")
    for index in sorted(groups):
        names = groups[index]
        boxes = []
        for name in names:
            master, x, y, _, _ = placed[name]
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[index] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        say(f"{index:5d}  {centres[index][0]:11.2f}  {centres[index][1]:11.2f}  {len(names):5d}")
        kinds = {}
        for name in names:
            kind = placed[name][0]
            kinds[kind] = kinds.get(kind, 0) + 1
        wanted = {cell + flavour: count for cell, count in mix.items()}
        if kinds != wanted:
            faults.append(f"group {index} holds {kinds}, not the mix {wanted}")

    say()
    say("kind                    cells")
    totals = {}
    for name in placed_spares:
        totals[placed[name][0]] = totals.get(placed[name][0], 0) + 1
    for kind in sorted(totals):
        say(f"{kind:22s}  {totals[kind]:5d}")
    say(f"{'all':22s}  {spare_count:5d}")
    say()
    say(f"groups {len(groups)}, spare cells {spare_count}, functional cells {len(functional)}: "
        f"{100.0 * spare_count / (spare_count + len(functional)):.2f}% of the level's cells")
    say(f"spare area {spare_area:.1f} um2 against {functional_area:.1f} um2 of functional cells "
        f"({100.0 * spare_area / (spare_area + functional_area):.2f}% of the cell area)")

    # CONNECTIONS
    for index, names in groups.items():
        tie_net = f"spare_g{index:02d}_tie_low"
        for name in names:
            cell, pins = module.instances.get(name, (None, {}))
            if cell is None:
                continue
            for pin, net in pins.items():
                output = pin in ("Y", "QN", "Q", "H", "L", "CON", "SN")
                if output:
                    if pin == "L" and cell.startswith("TIELO"):
                        if net != tie_net:
                            faults.append(f"{name} drives {net}, not {tie_net}")
                    elif net:
                        faults.append(f"{name}.{pin} drives {net}: a spare output stays unconnected")
                elif pin == "CLK":
                    if not re.match(r"^(core_clk|clknet_\S*core_clk)$", net):
                        faults.append(f"{name}.CLK is on {net}, not on the core clock tree")
                elif net != tie_net:
                    faults.append(f"{name}.{pin} is on {net or 'nothing'}, not on {tie_net}")
            inputs = [pin for pin in pins if pin not in ("Y", "QN", "Q", "H", "L", "CON", "SN")]
            if not cell.startswith("TIE") and not inputs:
                faults.append(f"{name} has no connected input")
        loads = module.loads.get(tie_net, [])
        if any(not SPARE.match(load) for load, _ in loads):
            faults.append(f"{tie_net} reaches a cell that is no spare")

    # DISTANCE FROM REGISTERS
    worst = (0.0, "")
    beyond = 0
    registers = 0
    for name, (master, *_rest) in placed.items():
        if not REGISTER.match(master) or SPARE.match(name):
            continue
        registers += 1
        x, y = centre(name)
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in centres.values())
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            beyond += 1
    say(f"registers {registers}; largest distance to the nearest group {worst[0]:.1f} um (Manhattan, "
        f"cell centre to group centre), at {worst[1]}; planned reach {reach:.1f} um; {beyond} beyond it")
    if beyond:
        faults.append(f"{beyond} registers lie farther than {reach:.1f} um from a group")

    say()
    say("cell                            master                   x um      y um")
    for index in sorted(groups):
        for name in sorted(groups[index], key=lambda n: int(n.rsplit("_", 1)[1])):
            master, x, y, _, _ = placed[name]
            say(f"{name:30s}  {master:22s}  {x:8.3f}  {y:8.3f}")

    # REVISION
    if args.revision is not None:
        say()
        for bit in range(8):
            net = f"u_control.revision[{bit}]"
            tie = f"u_control.u_revision.u_bit{bit}"
            value = args.revision >> bit & 1
            cell, pins = module.instances.get(tie, (None, {}))
            want = ("TIEHI", "H") if value else ("TIELO", "L")
            readers = [load for load, _ in module.loads.get(net, [])]
            if cell is None or not cell.startswith(want[0]) or pins.get(want[1]) != net:
                faults.append(f"revision bit {bit}: {net} is not driven by {want[0]} cell {tie}")
            elif not readers:
                faults.append(f"revision bit {bit}: nothing reads {net}")
            else:
                say(f"revision bit {bit} = {value}: {net} from {cell} {tie}, read by {len(readers)} cells")

    verdict = "FAIL" if faults else "PASS"
    detail = "; ".join(faults[:5]) if faults else (
        f"{len(groups)} groups, {spare_count} cells, largest register distance {worst[0]:.1f} um"
        + (f", REVISION {args.revision} on eight tie nets" if args.revision is not None else ""))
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

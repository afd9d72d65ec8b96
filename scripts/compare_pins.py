#!/usr/bin/env python3
"""Compares the outline and pins of two DEFs of one level: die area, and for every pin its
direction, layer, shape, place and orientation, and the order of the pins along each edge.

Usage: compare_pins.py LEVEL BEFORE.def AFTER.def [--order [--absent REGEX]]
Prints 'pins LEVEL: PASS ...' when the two agree, else 'pins LEVEL: FAIL ...' with the first
differences, and exits 1. With --order, for a derivative on its own outline, only the edge, layer,
direction and order along the edge of each signal pin are compared; pins of BEFORE that match --absent may
be missing from AFTER.
"""
import argparse
import re
import sys


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die or "\nPINS" not in text:
        sys.exit(f"pins: FAIL {path} has no DIEAREA or PINS section")
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) (\( .*? \) \( .*? \))", entry)
        place = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pins[name] = (direction.group(1) if direction else "", tuple(layers), tuple(place))
    return die.group(1), pins


def edge_order(die, pins):
    """Pin names along each edge, in order of place."""
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    x0, y0, x1, y1 = numbers[0], numbers[1], numbers[2], numbers[3]
    edges = {}
    for name, (_, _, place) in pins.items():
        for _, x, y, _ in place:
            x, y = int(x), int(y)
            edge = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y0), "south"), (abs(y - y1), "north"))[1]
            along = y if edge in ("west", "east") else x
            edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def signal_pins(path, pins):
    """The pins of a DEF that are not supply pins, whose straps follow the outline."""
    text = open(path).read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    supply = {entry.split()[0].replace("\\", "") for entry in section.split("\n    - ")[1:]
              if re.search(r"\+ USE (POWER|GROUND)", entry)}
    return {name: pin for name, pin in pins.items() if name not in supply}


def compare_order(level, before_die, before, after_die, after, absent):
    faults = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            if not (absent and re.fullmatch(absent, name)):
                faults.append(f"pin {name} is gone")
        elif name not in before:
            faults.append(f"pin {name} is new")
        elif before[name][0] != after[name][0] or [layer for layer, _ in before[name][1]] != [layer for layer, _ in after[name][1]]:
            faults.append(f"pin {name} changed direction or layer")
    before_order = edge_order(before_die, {name: pin for name, pin in before.items() if name in after})
    after_order = edge_order(after_die, after)
    for edge in sorted(set(before_order) | set(after_order)):
        if before_order.get(edge) != after_order.get(edge):
            faults.append(f"the pins on the {edge} edge are not the same or not in the same order")
    if faults:
        print(f"pins {level}: FAIL {len(faults)} differences: " + "; ".join(faults[:5]))
        return 1
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(after_order.items()))
    gone = len(set(before) - set(after))
    print(f"pins {level}: PASS die area {after_die} (was {before_die}), {len(after)} pins on the same edges with the "
          f"same direction and layer, in the same order on each edge ({counts}); {gone} pins of the earlier "
          f"layout are absent, as --absent allows")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--order", action="store_true")
    parser.add_argument("--absent")
    args = parser.parse_args()
    level, before_path, after_path = args.level, args.before, args.after
    before_die, before = read(before_path)
    after_die, after = read(after_path)
    if args.order:
        return compare_order(level, before_die, signal_pins(before_path, before), after_die,
                             signal_pins(after_path, after), args.absent)
    faults = []
    if before_die != after_die:
        faults.append(f"die area {before_die} became {after_die}")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"pin {name} is gone")
        elif name not in before:
            faults.append(f"pin {name} is new")
        elif before[name] != after[name]:
            faults.append(f"pin {name} changed from {before[name]} to {after[name]}")
    before_order = edge_order(before_die, before)
    after_order = edge_order(after_die, after)
    for edge in sorted(set(before_order) | set(after_order)):
        if before_order.get(edge) != after_order.get(edge):
            faults.append(f"the order of the pins on the {edge} edge changed")
    if faults:
        print(f"pins {level}: FAIL {len(faults)} differences: " + "; ".join(faults[:5]))
        return 1
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(after_order.items()))
    print(f"pins {level}: PASS die area {after_die}, {len(after)} pins with the same direction, layer, "
          f"shape, place and orientation, and the same order on each edge ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the outline and pins of two DEFs of one level: die area, and for every pin its
direction, layer, shape, place and orientation, and the order of the pins along each edge.

Usage: compare_pins.py LEVEL BEFORE.def AFTER.def
Prints 'pins LEVEL: PASS ...' when the two agree, else 'pins LEVEL: FAIL ...' with the first
differences, and exits 1.
"""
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


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    level, before_path, after_path = sys.argv[1:]
    before_die, before = read(before_path)
    after_die, after = read(after_path)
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

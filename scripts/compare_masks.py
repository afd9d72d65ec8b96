#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

METAL = re.compile(r"^(M|V)\d+$")
SITE_UM = 0.054  # ASAP7 core site width


# LAYER NAMES
def layer_names(paths):
    """Layer/datatype to name, from the kit's layer properties (.lyp) and the DEF layer map of
    its technology file (.lyt). The properties file wins where both name a layer."""
    names = {}
    for path in paths:
        text = open(path).read()
        if path.endswith(".lyp"):
            for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
                name = re.search(r"<name>([^<]*)</name>", block)
                source = re.search(r"<source>\s*(\d+)/(\d+)", block)
                if name and source:
                    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
                    names.setdefault((int(source.group(1)), int(source.group(2))), label)
        else:
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"no layer names in {' '.join(paths)}")
    return names


def is_metal(name):
    return bool(name) and bool(METAL.match(re.split(r"[\s.]", name)[0]))


# READING
class Side:
    """One GDS of the comparison, with its layers by layer/datatype and, once asked, the number
    of placements of each cell in the flattened top."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise ValueError(f"no file {path}")
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise ValueError(f"{path} has no cell {top_name}")
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[(info.layer, info.datatype)] = index
        self.placements = None

    def counts(self, key):
        """Flat shape and text counts of a layer, from each cell's own shapes and placements."""
        if key not in self.keys:
            return 0, 0
        if self.placements is None:
            self.placements = {self.top.cell_index(): 1}
            for index in self.layout.each_cell_top_down():
                weight = self.placements.get(index, 0)
                if weight:
                    for instance in self.layout.cell(index).each_inst():
                        child = instance.cell_index
                        self.placements[child] = self.placements.get(child, 0) + weight * instance.size()
        shapes = texts = 0
        for index, weight in self.placements.items():
            own = self.layout.cell(index).shapes(self.keys[key])
            if own.is_empty():
                continue
            found = sum(1 for _ in own.each(db.Shapes.STexts))
            shapes += weight * (own.size() - found)
            texts += weight * found
        return shapes, texts

    def region(self, key, store, window):
        if key not in self.keys:
            return db.Region()
        if window is None:
            iterator = self.top.begin_shapes_rec(self.keys[key])
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, self.keys[key], window, False)
        # Texts are compared apart: a flat region would take each one for a polygon.
        iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        return db.Region(iterator, store) if window is None else db.Region(iterator)

    def texts(self, key, window):
        found = Counter()
        if key not in self.keys:
            return found
        if window is None:
            iterator = self.top.begin_shapes_rec(self.keys[key])
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, self.keys[key], window, False)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        return found


# HIERARCHICAL SCREEN
class Screen:
    """Cell-by-cell comparison of the two layouts, cells matched by name. A layer can differ once
    flattened only where its shapes differ in a cell, or under an instance that one layout has
    and the other has not; every other layer is the same cell for cell. Where all of a layer's
    differences lie in the top cell itself, their boxes bound where it can differ."""

    def __init__(self, before, after):
        self.windows = {}
        self.spread = set()
        self.texts = set()
        self.under = set()
        top = before.top.cell_index()
        state = {"layer": None, "cell": None}

        def begin_cell(cell_before, cell_after):
            state["cell"] = cell_before.cell_index() if isinstance(cell_before, db.Cell) else cell_before

        def begin_layer(info, index_before, index_after):
            state["layer"] = (info.layer, info.datatype)

        def difference(key, box):
            self.windows.setdefault(key, db.Region())
            if state["cell"] == top:
                self.windows[key].insert(box)
            else:
                self.spread.add(key)

        def shape(item, properties):
            difference(state["layer"], item.bbox())

        def text(item, properties):
            self.texts.add(state["layer"])
            difference(state["layer"], db.Box(item.x - 1, item.y - 1, item.x + 1, item.y + 1))

        def instance(side):
            def mark(array, properties):
                cell = side.layout.cell(array.cell_index)
                box = array.bbox(side.layout)
                for key, index in side.keys.items():
                    if not cell.bbox(index).empty():
                        self.under.add(key)
                        difference(key, box)
            return mark

        diff = db.LayoutDiff()
        diff.on_begin_cell = begin_cell
        diff.on_begin_layer = begin_layer
        diff.on_polygon_in_a_only = diff.on_polygon_in_b_only = shape
        diff.on_box_in_a_only = diff.on_box_in_b_only = shape
        diff.on_path_in_a_only = diff.on_path_in_b_only = shape
        diff.on_edge_in_a_only = diff.on_edge_in_b_only = shape
        diff.on_text_in_a_only = diff.on_text_in_b_only = text
        diff.on_instance_in_a_only = instance(before)
        diff.on_instance_in_b_only = instance(after)
        # Without Verbose the differ tells that shapes or instances differ, but not which.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(before.layout, after.layout, flags)

    def window(self, key):
        return None if key in self.spread else self.windows[key].sized(1)


# FLAT COMPARISON
def compare(args):
    start = time.time()
    names = layer_names(args.maps)
    before, after = Side(args.before, args.level), Side(args.after, args.level)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise ValueError(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
    keys = sorted(set(before.keys) | set(after.keys))
    one_sided = set(before.keys) ^ set(after.keys)
    read_time = time.time() - start

    if args.full:
        screen = None
        polygon_keys, text_keys = set(keys), set()
    else:
        screen = Screen(before, after)
        screen.spread |= one_sided
        polygon_keys = set(screen.windows) | one_sided
        text_keys = screen.texts | screen.under | one_sided
    screen_time = time.time() - start - read_time

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        xor_count = text_count = 0
        if key in polygon_keys:
            window = screen.window(key) if screen else None
            xor = before.region(key, store, window) ^ after.region(key, store, window)
            xor_count = 0 if xor.is_empty() else xor.count()
        if key in text_keys:
            window = screen.window(key)
            found_before, found_after = before.texts(key, window), after.texts(key, window)
            text_count = sum(((found_before - found_after) + (found_after - found_before)).values())
        if xor_count or text_count:
            rows.append((key, names.get(key, ""), before.counts(key), after.counts(key), xor_count, text_count))

    lines = [f"masks of {args.level}: {args.before} against {args.after}", ""]
    lines.append("layer    name                  kind   shapes before   shapes after  xor polygons  "
                 "texts before  texts after  texts differing")
    for key, name, (shapes_before, texts_before), (shapes_after, texts_after), xor_count, text_count in rows:
        kind = "metal" if is_metal(name) else "base"
        lines.append(f"{key[0]:>3d}/{key[1]:<3d}  {name or '(no name)':20s}  {kind:5s}  {shapes_before:14d}  "
                     f"{shapes_after:13d}  {xor_count:12d}  {texts_before:12d}  {texts_after:11d}  {text_count:15d}")
    if not rows:
        lines.append("(no layer differs)")
    lines.append("")
    lines.append(f"{len(keys)} layers, {len(polygon_keys | text_keys)} of them compared flat"
                 + (" (all, without the hierarchical screen, polygons only)" if args.full else "")
                 + f"; read {read_time:.1f} s, screen {screen_time:.1f} s, all {time.time() - start:.1f} s, "
                 f"{args.threads} threads")
    base = [f"{key[0]}/{key[1]} {name or '(no name)'}" for key, name, *_rest in rows if not is_metal(name)]
    metal = [f"{key[0]}/{key[1]} {name}" for key, name, *_rest in rows if is_metal(name)]
    if base:
        lines.append(f"masks {args.level}: FAIL layers other than metal and via differ: {', '.join(base)}")
    elif metal:
        lines.append(f"masks {args.level}: PASS only metal and via layers differ ({', '.join(metal)})")
    else:
        lines.append(f"masks {args.level}: PASS no layer differs in {len(keys)} layers")
    return lines, 1 if base else 0


# BAD CASE
def move(args):
    """Copies a GDS with one standard cell instance of its top cell moved along its row."""
    side = Side(args.source, args.level)
    layout, top = side.layout, side.top
    pattern = re.compile(args.cell)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if pattern.match(name) and not instance.is_regular_array():
            break
    else:
        raise ValueError(f"no instance of a cell matching {args.cell} in {args.level}")
    old = instance.trans
    shift = round(args.sites * SITE_UM / layout.dbu)
    instance.trans = db.Trans(old.rot, old.is_mirror(), old.disp.x + shift, old.disp.y)
    layout.write(args.target)
    return [f"moved {name} at ({old.disp.x * layout.dbu:.3f}, {old.disp.y * layout.dbu:.3f}) um by "
            f"{args.sites} sites ({shift * layout.dbu:.3f} um) into {args.target}"], 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("level")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--maps", nargs="+", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--full", action="store_true", help="XOR every layer's polygons over the whole top")
    command.add_argument("--out")
    command = commands.add_parser("move")
    command.add_argument("level")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--cell", default=r"(INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\w*_ASAP7_75t_")
    command.add_argument("--sites", type=int, default=3)
    args = parser.parse_args()
    try:
        lines, status = compare(args) if args.command == "compare" else move(args)
    except Exception as error:  # an unreadable file fails the check, it never passes
        lines, status = [f"masks {getattr(args, 'level', '')}: FAIL {error}"], 1
    text = "\n".join(lines) + "\n"
    if getattr(args, "out", None):
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout: the platform's layer map, standard cells as instances
of the kit's cell layouts, and hardened partitions merged from their own GDS.

Usage: gds.py LYT DEF OUT.gds --lefs LEF... --cells GDS... [--blocks GDS...] [--allow-empty REGEX]
"""
import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    return parser.parse_args()


def merge_block(layout, path, kit_cells, origins):
    """Copies a partition's GDS under its (empty) cell: kit cells map to the layout's own, and
    the partition's other cells (vias, macros) are copied under names of their own."""
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    mapped = {}
    order = list(top.called_cells())
    order.sort(key=lambda index: len(block.cell(index).called_cells()))
    for index in order + [top.cell_index()]:
        source = block.cell(index)
        if source.name in kit_cells:
            mapped[index] = layout.cell(source.name).cell_index()
            continue
        if index == top.cell_index():
            target = layout.cell(source.name)
            if target is None:
                raise SystemExit(f"{path}: the layout has no instance of {source.name}")
        else:
            target = layout.create_cell(f"{top.name}_{source.name}")
            origins[target.name] = source.name
        mapped[index] = target.cell_index()
        for layer in block.layer_indexes():
            info = block.get_info(layer)
            target.shapes(layout.layer(info)).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            target.insert(array)


def main():
    args = arguments()
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The reader resolves relative LEF paths from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells from the DEF hold LEF shapes only; their layouts come from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    kit_cells = set()
    for path in args.cells:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
        layout.read(path)
    origins = {}
    for path in args.blocks:
        merge_block(layout, path, kit_cells, origins)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.parent_cells() > 0:
            name = origins.get(cell.name, cell.name)
            if allowed is None or not allowed.fullmatch(name):
                missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Cells from the kit's GDS that the design never places are dropped.
    for cell in list(layout.each_cell()):
        if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

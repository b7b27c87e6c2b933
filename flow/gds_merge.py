#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, filling each cell from the kit's GDS and each hardened
partition from its own GDS. Cells that match --allow-empty (register files and memories without a
drawn layout) stay empty.

usage: gds_merge.py DEF GDS --tech LYT --lef LEF.. --gds GDS.. [--allow-empty REGEX] [--top NAME]
"""
import argparse
import re
import sys

import klayout.db as db


def fill(target, source_layout, source, layout, filled):
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        mine = layout.cell(child.name)
        if mine is None:
            mine = layout.create_cell(child.name)
        if mine.cell_index() not in filled:
            filled.add(mine.cell_index())
            fill(mine, source_layout, child, layout, filled)
        array = instance.cell_inst.dup()
        array.cell_index = mine.cell_index()
        target.insert(array)


def block_places(path, blocks):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text):
        if master in blocks:
            places.setdefault(master, set()).add((round(int(x) / units, 3), round(int(y) / units, 3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top")
    parser.add_argument("--blocks", nargs="*", default=[])
    args = parser.parse_args()

    # every LEF is named here, because the technology's LEF paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.cell(args.top) if args.top else layout.top_cell()

    # LEF views cleared
    kept = {top.cell_index()}
    for cell in layout.each_cell():
        if cell.cell_index() in kept or cell.name.startswith("VIA_") or "_DEF_FILL" in cell.name:
            kept.add(cell.cell_index())
            continue
        cell.clear()

    # cells filled from GDS
    filled = set(kept)
    for path in args.gds:
        source_layout = db.Layout()
        source_layout.read(path)
        for source in source_layout.each_cell():
            mine = layout.cell(source.name)
            if mine is None or mine.cell_index() in filled:
                continue
            filled.add(mine.cell_index())
            fill(mine, source_layout, source, layout, filled)

    # the DEF reader turns a flipped block (FN, FS, S) about its placement point without moving it back
    # into its box, so each such instance is moved to start at that point.
    places = block_places(args.layout, args.blocks)
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if name not in args.blocks:
            continue
        box = instance.dbbox()
        point = instance.dcplx_trans.disp
        transform = instance.dcplx_trans
        transform.disp = db.DVector(point.x + point.x - box.left, point.y + point.y - box.bottom)
        instance.dcplx_trans = transform
        box = instance.dbbox()
        if (round(box.left, 3), round(box.bottom, 3)) not in places.get(name, set()):
            print(f"gds_merge: {name} at {box.left:.3f} {box.bottom:.3f} is no placement of the DEF", file=sys.stderr)
            return 1

    # cells without layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if index in filled:
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no drawn layout and stays empty")
        else:
            print(f"gds_merge: no layout for {cell.name}", file=sys.stderr)
            errors += 1

    # write the top's tree
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)
    # no time stamps, so that the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.output, save)
    print(f"gds_merge: {args.output}, {output.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

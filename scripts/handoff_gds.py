#!/usr/bin/env python3
"""Checks that a merged GDS is the whole engine: one top cell, a drawn cell for every master that the
levels' DEFs place, and each hardened partition as drawn in its own GDS. Masters without a drawn layout
in the kit (the memories) are allowed to stay empty where they match --allow-empty, and are listed.

usage: handoff_gds.py GDS --top NAME --def DEF.. [--block NAME=GDS..] [--allow-empty REGEX]

Exit status: 0 complete; 1 a file that cannot be read; 2 not one top cell, or the wrong one; 3 a master
missing or empty; 4 a partition that differs from its own GDS.
"""
import argparse
import re
import sys

import klayout.db as db


def fail(status, message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(status)


def placed_masters(path):
    """Master name to the number of its placements in the DEF's COMPONENTS."""
    masters = {}
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(1, f"{path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[2]] = masters.get(words[2], 0) + 1
    if not masters:
        fail(1, f"{path}: no COMPONENTS")
    return masters


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(1, f"{path}: {error}")
    return layout


def drawn(cell):
    """Whether the cell or anything below it holds a shape."""
    return not cell.dbbox().empty()


def signature(layout, cell):
    """Own shapes per layer, child instances and extent of a cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances(), str(cell.dbbox())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--allow-empty", default=None)
    args = parser.parse_args()

    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(2, f"{args.gds}: top cells {' '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)

    masters = {}
    for path in args.defs:
        for master, count in placed_masters(path).items():
            masters[master] = masters.get(master, 0) + count
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, empty, allowed_empty = [], [], []
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            missing.append(master)
        elif not drawn(cell):
            (allowed_empty if allowed and allowed.fullmatch(master) else empty).append(master)
    if missing or empty:
        fail(3, f"{len(missing)} masters missing ({' '.join(missing[:6])}), "
                f"{len(empty)} empty ({' '.join(empty[:6])})")

    faults = []
    for entry in args.block:
        name, _, path = entry.partition("=")
        own = read(path)
        source = own.cell(name)
        merged = layout.cell(name)
        if source is None or merged is None:
            faults.append(f"{name} is missing from {path if source is None else args.gds}")
            continue
        if signature(own, source) != signature(layout, merged):
            faults.append(f"{name} differs from {path}")
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if instances != masters.get(name, 0):
            faults.append(f"{name} is placed {instances} times in {args.gds} and {masters.get(name, 0)} in the DEF")
    if faults:
        fail(4, "; ".join(faults))

    print(f"handoff_gds: {args.gds} has one top cell {args.top}, {len(masters) - len(allowed_empty)} of "
          f"{len(masters)} masters drawn "
          f"({sum(masters.values())} placements), partitions as in their own GDS; "
          f"empty by allowance: {' '.join(allowed_empty) or 'none'}")


if __name__ == "__main__":
    main()

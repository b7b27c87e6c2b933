#!/usr/bin/env python3
"""Utilization, SLVT share and channels of a level against the specification's floorplan targets."""

import argparse
import csv
import io
import os
import re
import sys
from pathlib import Path

START_UTILIZATION = 0.66
START_TOLERANCE = 0.01
SLVT_MAX = 0.35
CHANNEL_MAX_UM = 8.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARIES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(str(path))
    return path.read_text()


def read_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = read(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            location = None
            if place:
                location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
            components.append((match.group(1), match.group(2), location))
    return die, components, units


def read_spares(path, components, units):
    """Spare instances of the spare stage's list, each found in the layout with its master and place."""
    rows = list(csv.DictReader(io.StringIO(read(path)), delimiter="\t"))
    if not rows or not {"instance", "master", "x", "y"} <= set(rows[0]):
        raise Missing(f"spare list in {path}")
    layout = {name: (master, location) for name, master, location in components}
    for row in rows:
        master, location = layout.get(row["instance"], (None, None))
        if master != row["master"] or location is None or \
                abs(location[0] * units - int(row["x"])) > 0.5 or abs(location[1] * units - int(row["y"])) > 0.5:
            raise Missing(f"spare {row['instance']} ({row['master']} at {row['x']} {row['y']}) of {path} in the layout")
    return {row["instance"] for row in rows}


def read_netlist_masters(path):
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", read(path), re.M):
        master = match.group(1)
        if master not in ("module", "input", "output", "wire", "assign", "inout"):
            masters[master] = masters.get(master, 0) + 1
    return masters


def core_area(die, settings):
    margin = float(settings.get("core_margin", 0.0))
    return (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)


def outline(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def channels(blocks, obstacles):
    """Gaps between partitions that face each other with nothing between them along their common span."""
    found = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                left, right = (a, b) if a[axis] < b[axis] else (b, a)
                gap_low, gap_high = left[axis + 2], right[axis]
                if gap_high < gap_low:
                    continue
                between = False
                for name, box in list(blocks.items()) + obstacles:
                    if name in (first, second):
                        continue
                    if box[axis] < gap_high and box[axis + 2] > gap_low and \
                            box[other] < high and box[other + 2] > low:
                        between = True
                        break
                if not between:
                    found.append((first, second, "east-west" if axis == 0 else "north-south", gap_high - gap_low))
    return found


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def figure(self, name, value, text, passed=None):
        state = "" if passed is None else " pass" if passed else " FAIL"
        self.failed += 1 if passed is False else 0
        print(f"layout {self.level}: {name} {value} ({text}){state}")


def cell_figures(report, label, stage, die, components, sizes, settings, spares=frozenset()):
    cell_area = 0.0
    macro_area = 0.0
    block_area = 0.0
    spare_area = 0.0
    cells = 0
    slvt = 0
    spare_cells = 0
    spare_slvt = 0
    unknown = set()
    for name, master, _ in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(("hpm_slice", "hpm_copy")):
            block_area += width * height
        elif "_ASAP7_75t_" in master:
            if PHYSICAL.match(master):
                continue
            if name in spares:
                spare_area += width * height
                spare_cells += 1
                spare_slvt += master.endswith("_ASAP7_75t_SL")
                continue
            cell_area += width * height
            cells += 1
            slvt += master.endswith("_ASAP7_75t_SL")
        else:
            macro_area += width * height
    if unknown:
        raise Missing("size of " + ", ".join(sorted(unknown)[:5]))
    free = core_area(die, settings) - block_area
    beside = " beside the partitions" if block_area else ""
    utilization = (cell_area + macro_area) / free
    report.figure(f"{label}{stage}_utilization_pct", f"{100 * utilization:.1f}",
                  f"{cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros over {free:.0f} um2" + beside
                  + (", spare cells left out" if spares else ""))
    if spares:
        utilization = (cell_area + spare_area + macro_area) / free
        report.figure(f"{label}{stage}_utilization_with_spares_pct", f"{100 * utilization:.1f}",
                      f"{cell_area + spare_area:.0f} um2 of cells with {spare_cells} spare cells of {spare_area:.0f} "
                      f"um2, and {macro_area:.0f} um2 of macros over {free:.0f} um2" + beside)
    share = slvt / cells if cells else 0.0
    report.figure(f"{label}slvt_pct", f"{100 * share:.1f}",
                  f"{slvt} of {cells} cells" + (" without the spares" if spares else "") + ", limit 35%",
                  cells > 0 and share <= SLVT_MAX)
    if spares:
        share = (slvt + spare_slvt) / (cells + spare_cells)
        report.figure(f"{label}slvt_with_spares_pct", f"{100 * share:.1f}",
                      f"{slvt + spare_slvt} of {cells + spare_cells} cells, limit 35%", share <= SLVT_MAX)
    return cells, slvt, spare_cells, spare_slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    stages = parser.add_mutually_exclusive_group()
    stages.add_argument("--placed", help="placed DEF (default BUILD/LEVEL/place/LEVEL.def)")
    stages.add_argument("--final", help="final DEF, measured in place of the placed one")
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/LEVEL/floorplan/LEVEL.def)")
    parser.add_argument("--synth", help="synthesized netlist (default BUILD/LEVEL/synth/LEVEL.v)")
    parser.add_argument("--settings", help="flow settings (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (partitions, macros)")
    parser.add_argument("--partition-def", action="append", default=[], metavar="MODULE=DEF",
                        help="a partition's placed DEF, or its final DEF with --final, for the flat SLVT share")
    parser.add_argument("--spares", help="the spare stage's list of spare cells (spares.tsv), counted apart")
    parser.add_argument("--partition-spares", action="append", default=[], metavar="MODULE=TSV",
                        help="a partition's list of spare cells")
    arguments = parser.parse_args()

    level = arguments.level
    build = Path(arguments.build)
    stage = "final" if arguments.final else "placed"
    layout_def = arguments.final or arguments.placed or build / level / "place" / f"{level}.def"
    partition_spares = dict(item.split("=", 1) for item in arguments.partition_spares)
    modules = {item.split("=", 1)[0] for item in arguments.partition_def}
    if set(partition_spares) - modules:
        parser.error("--partition-spares for a module without --partition-def: "
                     + ", ".join(sorted(set(partition_spares) - modules)))
    floorplan = arguments.floorplan or build / level / "floorplan" / f"{level}.def"
    synth = arguments.synth or build / level / "synth" / f"{level}.v"
    settings_path = arguments.settings or f"flow/settings/{level}.tcl"
    report = Report(level)
    try:
        settings = read_settings(settings_path)
        lef_dir = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
        lefs = [lef_dir / name for name in LIBRARIES]
        lefs += [lef_dir / f"{macro}.lef" for macro in settings.get("macros", "").split()]
        lefs += [Path(settings[key]) for key in ("slice_lef", "copy_lef") if key in settings]
        lefs += [Path(path) for path in arguments.lef]
        sizes = read_sizes(lefs)

        # start: synthesized area over the core of the floorplan
        die, floorplan_components, _ = read_def(floorplan)
        masters = read_netlist_masters(synth)
        unknown = [master for master in masters if master not in sizes]
        if unknown:
            raise Missing("size of " + ", ".join(sorted(unknown)[:5]))
        synthesized = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items()
                          if not master.startswith(("hpm_slice", "hpm_copy")))
        blocks = sum(sizes[master][0] * sizes[master][1] for _, master, _ in floorplan_components
                     if master.startswith(("hpm_slice", "hpm_copy")))
        free = core_area(die, settings) - blocks
        start = synthesized / free
        if blocks:
            report.figure("start_utilization_pct", f"{100 * start:.1f}",
                          f"{synthesized:.0f} um2 synthesized over {free:.0f} um2 beside the partitions")
        else:
            report.figure("start_utilization_pct", f"{100 * start:.1f}",
                          f"{synthesized:.0f} um2 synthesized over a core of {free:.0f} um2, target 66%",
                          abs(start - START_UTILIZATION) <= START_TOLERANCE)

        # placed or final: own cells, and at the top the partitions' own layouts too
        die, components, units = read_def(layout_def)
        spares = read_spares(arguments.spares, components, units) if arguments.spares else frozenset()
        cells, slvt, spare_cells, spare_slvt = cell_figures(report, "", stage, die, components, sizes, settings,
                                                            spares)
        instances = {}
        for name, master, _ in components:
            if master.startswith(("hpm_slice", "hpm_copy")):
                instances[master] = instances.get(master, 0) + 1
        for item in arguments.partition_def:
            module, path = item.split("=", 1)
            partition_settings = read_settings(f"flow/settings/{module}.tcl")
            sizes.update(read_sizes([lef_dir / f"{macro}.lef" for macro in partition_settings.get("macros", "").split()]))
            partition_die, partition_components, partition_units = read_def(path)
            placed_size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
            view_size = sizes.get(module, (0.0, 0.0))
            report.figure(f"{module}.outline_um", f"{placed_size[0]:.3f}x{placed_size[1]:.3f}",
                          f"the top placed it as {view_size[0]:.3f}x{view_size[1]:.3f}",
                          all(abs(a - b) < 0.001 for a, b in zip(placed_size, view_size)))
            module_spares = frozenset()
            if module in partition_spares:
                module_spares = read_spares(partition_spares[module], partition_components, partition_units)
            figures = cell_figures(report, f"{module}.", stage, partition_die, partition_components, sizes,
                                   partition_settings, module_spares)
            count = instances.get(module, 0)
            cells += count * figures[0]
            slvt += count * figures[1]
            spare_cells += count * figures[2]
            spare_slvt += count * figures[3]
        if arguments.partition_def:
            report.figure("flat_slvt_pct", f"{100 * slvt / cells:.1f}",
                          f"{slvt} of {cells} cells" + (" without the spares" if spare_cells else "") + ", limit 35%",
                          slvt / cells <= SLVT_MAX)
            if spare_cells:
                share = (slvt + spare_slvt) / (cells + spare_cells)
                report.figure("flat_slvt_with_spares_pct", f"{100 * share:.1f}",
                              f"{slvt + spare_slvt} of {cells + spare_cells} cells, limit 35%", share <= SLVT_MAX)

        # plain channels between partitions
        boxes = {}
        obstacles = []
        for name, master, location in components:
            if location is None or master not in sizes:
                continue
            if master.startswith(("hpm_slice", "hpm_copy")):
                boxes[name] = outline(location, sizes[master])
            elif "_ASAP7_75t_" not in master:
                obstacles.append((name, outline(location, sizes[master])))
        if len(boxes) > 1:
            found = channels(boxes, obstacles)
            if not found:
                report.figure("channels", 0, "no two partitions face each other", False)
            for first, second, direction, width in found:
                report.figure(f"channel_um {first}-{second}", f"{width:.2f}", f"{direction}, limit 8 um",
                              width <= CHANNEL_MAX_UM + 1e-6)
    except Missing as missing:
        print(f"layout {level}: missing {missing}")
        return 1
    print(f"layout {level}: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

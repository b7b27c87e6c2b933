#!/usr/bin/env python3
"""Inventory of the spare cell groups in a level's final DEF, judged against the spare plan.

usage: spare_inventory.py LEVEL --def FINAL.def --lef LEF [LEF ...] [--plan PLAN] [--out REPORT]

The report goes to standard output, and to REPORT where one is given. It ends with the verdict and the
reasons for a failure, which also go to standard error. Exit status:

  0  the layout meets the plan
  1  the plan is not met
  2  an input cannot be read (a missing file, DEF section or plan entry, a line that does not parse,
     a master that no LEF defines)
  3  internal fault of the check
"""
import argparse
import math
import re
import sys
import tomllib
import traceback
from collections import defaultdict
from pathlib import Path

import numpy as np

PASS, PLAN_NOT_MET, INPUT_ERROR, INTERNAL_FAULT = 0, 1, 2, 3

ROW_HEIGHT_UM = 0.27
GRID_UM = 1.0
SPARE_NAME = re.compile(r"spare_g(\d+)_([A-Za-z0-9]+)_(\d+)")
TIE_NET_NAME = re.compile(r"spare_g\d+_tie_\d+")
TIE_TAG = "tielo"
KIT_TIE = re.compile(r"TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)")
NOT_LOGIC = re.compile(r"FILLER|DECAP")
FUNCTION = re.compile(r"(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)")
SUPPLY_USES = ("POWER", "GROUND")

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", re.M)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*[A-Z]+)*\s*\)")

# failures of one kind past this many are only counted
LISTED = 12


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


def read_plan(path, level):
    try:
        plan = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    try:
        entry = plan["level"][level]
        group = plan["group"][entry["group"]]
        low, high = (float(value) for value in entry["area_share"])
        return {
            "group": entry["group"],
            "cells": {cell["tag"]: (cell["master"], int(cell["count"])) for cell in group["cells"]},
            "reach": float(entry["reach_um"]),
            "share": (low, high),
            "tie": entry["tie"],
            "tie_loads": int(entry["tie_loads"]),
        }
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no usable entry for level {level} ({error!r})")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        properties = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words or words[0] in ("RECT", "LAYER", "POLYGON", "PORT"):
                continue
            key = words[0]
            # property definitions declare names such as MACRO width, which are no macros
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO" and len(words) >= 2:
                name = words[1]
                macro = {"size": None, "pins": {}}
                macros[name] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(words) >= 2 and words[1] == name and pin is None:
                macro = None
            elif key == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and key == "DIRECTION" and len(words) >= 2:
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin and key == "USE" and len(words) >= 2:
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin and key == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return macros


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in SUPPLY_USES]


def section(text, name, path, required=True):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        if required:
            raise InputError(f"{path}: no {name} section")
        return []
    end = re.compile(rf"^END {name}\b", re.M).search(text, start.end())
    if not end:
        raise InputError(f"{path}: {name} section has no END {name}")
    items = [item for item in text[start.end():end.start()].split(";") if item.strip()]
    if len(items) != int(start.group(1)):
        raise InputError(f"{path}: {name} declares {start.group(1)} entries and holds {len(items)}")
    return items


def connections(item, name, path):
    """The entry's name and its (instance, pin) pairs, read up to its first option."""
    cut = item.find("+")
    # a connection may carry options of its own (( inst pin + SYNTHESIZED )), so a + inside
    # parentheses does not end the list
    while cut >= 0 and item.count("(", 0, cut) > item.count(")", 0, cut):
        close = item.find(")", cut)
        if close < 0:
            raise InputError(f"{path}: unclosed connection in {name}: {item.strip()[:80]}")
        cut = item.find("+", close)
    head = item if cut < 0 else item[:cut]
    words = head.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}: unparsed {name} entry: {head.strip()[:80]}")
    rest = words[2] if len(words) > 2 else ""
    if CONNECTION.sub("", rest).strip():
        raise InputError(f"{path}: unparsed connections of {words[1]} in {name}: {rest.strip()[:80]}")
    return words[1], CONNECTION.findall(rest)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    rows = []
    for x, y, count, step in ROW.findall(text):
        x, y = int(x), int(y)
        rows.append((x, y, x + int(count) * int(step), y + round(ROW_HEIGHT_UM * units)))
    declared = len(re.findall(r"^ROW\s", text, re.M))
    if not rows or len(rows) != declared:
        raise InputError(f"{path}: {declared} ROW lines, of which {len(rows)} read as horizontal rows")

    components = []
    for item in section(text, "COMPONENTS", path):
        match = COMPONENT.match(item.strip())
        if not match:
            raise InputError(f"{path}: unparsed component: {item.strip()[:80]}")
        name, master, rest = match.groups()
        placement = None
        if name.startswith("spare_"):
            place = PLACEMENT.search(rest)
            if place:
                placement = (int(place.group(1)), int(place.group(2)), place.group(3))
        components.append((name, master, placement))

    nets = dict(connections(item, "NETS", path) for item in section(text, "NETS", path))
    special = dict(connections(item, "SPECIALNETS", path)
                   for item in section(text, "SPECIALNETS", path, required=False))
    return units, rows, components, nets, special


def grid_points(rows, units):
    """Points of a square grid that lie in the rows, and more on the centre line of a row that the grid misses."""
    step = GRID_UM * units
    lines = defaultdict(list)
    for x0, y0, x1, y1 in rows:
        for k in range(math.ceil(y0 / step), math.floor(y1 / step) + 1):
            lines[k].append((x0, x1))
    merged = {}
    for k, spans in lines.items():
        spans.sort()
        starts, ends = [spans[0][0]], [spans[0][1]]
        for x0, x1 in spans[1:]:
            if x0 <= ends[-1]:
                ends[-1] = max(ends[-1], x1)
            else:
                starts.append(x0)
                ends.append(x1)
        merged[k] = (np.array(starts), np.array(ends))

    def inside(k, xs):
        if k not in merged:
            return np.zeros(len(xs), dtype=bool)
        starts, ends = merged[k]
        index = np.searchsorted(starts, xs, side="right") - 1
        return (index >= 0) & (xs <= ends[np.maximum(index, 0)])

    def columns(x0, x1):
        xs = np.arange(math.ceil(x0 / step), math.floor(x1 / step) + 1) * step
        return xs.astype(float) if len(xs) else np.array([(x0 + x1) / 2])

    chunks = []
    for k, (starts, ends) in merged.items():
        xs = np.unique(np.concatenate([columns(x0, x1) for x0, x1 in zip(starts, ends)]))
        chunks.append(np.column_stack([xs, np.full(len(xs), k * step, dtype=float)]))

    # a row that no grid line crosses is sampled on its centre line wherever the lines above and
    # below it leave the rows, so that a lone row is never skipped
    for x0, y0, x1, y1 in rows:
        below, above = math.floor(y0 / step), math.ceil(y1 / step)
        if above - below != 1 or below * step == y0 or above * step == y1:
            continue
        xs = columns(x0, x1)
        missed = xs[~(inside(below, xs) & inside(above, xs))]
        if len(missed):
            chunks.append(np.column_stack([missed, np.full(len(missed), (y0 + y1) / 2)]))
    return np.concatenate(chunks)


def nearest(points, centres):
    distance = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    chunk = max(1, 4_000_000 // len(centres))
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        squares = (part[:, 0:1] - centres[None, :, 0]) ** 2 + (part[:, 1:2] - centres[None, :, 1]) ** 2
        best = np.argmin(squares, axis=1)
        which[start:start + len(part)] = best
        distance[start:start + len(part)] = np.sqrt(squares[np.arange(len(part)), best])
    return distance, which


class Failures:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, message):
        self.kinds.setdefault(kind, []).append(message)

    def __bool__(self):
        return bool(self.kinds)

    def lines(self):
        for kind, messages in self.kinds.items():
            yield kind if len(messages) == 1 else f"{kind} ({len(messages)})"
            for message in messages[:LISTED]:
                yield f"  {message}"
            if len(messages) > LISTED:
                yield f"  and {len(messages) - LISTED} more"


def pin_list(pairs, most=4):
    names = [f"{inst}/{pin}" for inst, pin in pairs]
    return ", ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def inventory(level, def_path, lef_paths, plan_path):
    plan = read_plan(plan_path, level)
    macros = read_lefs(lef_paths)
    units, rows, components, nets, special = read_def(def_path)
    failures = Failures()

    unknown = sorted({master for _, master, _ in components if master not in macros})
    if unknown:
        raise InputError(f"{def_path}: no LEF macro for {', '.join(unknown[:8])}"
                         + (f" and {len(unknown) - 8} more" if len(unknown) > 8 else ""))
    for master in [master for master, _ in plan["cells"].values()] + [plan["tie"]]:
        if master not in macros:
            raise InputError(f"{plan_path}: no LEF macro for {master}")

    # spares and logic
    row_height = round(ROW_HEIGHT_UM * units)
    masters = {}
    groups = defaultdict(list)
    spares = {}
    logic_area = 0.0
    for name, master, placement in components:
        masters[name] = master
        width, height = macros[master]["size"]
        match = SPARE_NAME.fullmatch(name)
        if match:
            cell = {"name": name, "master": master, "group": int(match.group(1)), "tag": match.group(2),
                    "placement": placement}
            groups[cell["group"]].append(cell)
            spares[name] = cell
        elif name.startswith("spare_g"):
            failures.add("spare cells named out of the pattern spare_gNNN_<tag>_<index>", f"{name} ({master})")
        elif not NOT_LOGIC.match(master) and round(height * units) == row_height:
            logic_area += width * height
    if not spares:
        failures.add("spare cells", f"none in {def_path}")
    if logic_area <= 0:
        raise InputError(f"{def_path}: no logic cells to take the spares' share of")

    # groups
    complete = {}
    for number in sorted(groups):
        cells = groups[number]
        found = defaultdict(int)
        faults = []
        for cell in cells:
            if cell["placement"] is None:
                faults.append(f"{cell['name']} unplaced")
            if cell["tag"] == TIE_TAG:
                if cell["master"] != plan["tie"]:
                    failures.add("tie cells of another master than the plan's",
                                 f"{cell['name']} is {cell['master']}, not {plan['tie']}")
            elif cell["tag"] not in plan["cells"]:
                faults.append(f"{cell['name']} unplanned")
            elif cell["master"] != plan["cells"][cell["tag"]][0]:
                faults.append(f"{cell['name']} is {cell['master']}")
            else:
                found[cell["tag"]] += 1
        for tag, (master, count) in plan["cells"].items():
            if found[tag] < count:
                faults.append(f"lacks {count - found[tag]} {master}")
            elif found[tag] > count:
                faults.append(f"{found[tag] - count} {master} over the plan")
        if faults:
            failures.add("incomplete groups", f"g{number:03d}: " + ", ".join(faults))
            continue
        centres = []
        for cell in cells:
            x, y, orientation = cell["placement"]
            width, height = macros[cell["master"]]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres.append((x + width * units / 2, y + height * units / 2))
        complete[number] = np.mean(np.array(centres), axis=0)

    # spare pins on the nets
    where = {}
    on_spares = set()
    for net, pairs in nets.items():
        for inst, pin in pairs:
            if inst in spares:
                if pin not in macros[spares[inst]["master"]]["pins"]:
                    raise InputError(f"{def_path}: net {net} joins pin {pin}, which {inst} "
                                     f"({spares[inst]['master']}) does not have")
                where[(inst, pin)] = net
                on_spares.add(net)
    for net, pairs in special.items():
        supplied = [(inst, pin) for inst, pin in pairs if inst in spares
                    and macros[spares[inst]["master"]]["pins"].get(pin, {}).get("use") not in SUPPLY_USES]
        if supplied:
            failures.add("spare pins on special nets", f"{net}: {pin_list(supplied)}")
            where.update({pair: net for pair in supplied})

    spare_inputs = set()
    for name, cell in spares.items():
        macro = macros[cell["master"]]
        for pin, data in macro["pins"].items():
            if data["use"] not in SUPPLY_USES and data["direction"] not in ("INPUT", "OUTPUT"):
                raise InputError(f"LEF pin {cell['master']}/{pin} is {data['direction'] or 'without DIRECTION'}")
        if cell["tag"] == TIE_TAG:
            continue
        for pin in signal_pins(macro, "INPUT"):
            spare_inputs.add((name, pin))
            if (name, pin) not in where:
                failures.add("floating spare inputs", f"{name}/{pin}")
        for pin in signal_pins(macro, "OUTPUT"):
            net = where.get((name, pin))
            others = [pair for pair in nets.get(net, []) if pair != (name, pin)]
            if others:
                failures.add("spare outputs with loads", f"{name}/{pin} on {net} to {pin_list(others)}")

    # tie nets
    tie_loads = {}
    foreign = 0
    for net in sorted(on_spares | {net for net in nets if TIE_NET_NAME.fullmatch(net)}):
        pairs = nets[net]
        loads = [pair for pair in pairs if pair in spare_inputs]
        drivers, others = [], []
        for inst, pin in pairs:
            if (inst, pin) in spare_inputs:
                continue
            master = masters.get(inst)
            if master and KIT_TIE.fullmatch(master) and pin in signal_pins(macros[master], "OUTPUT"):
                drivers.append((inst, pin))
            else:
                others.append((inst, pin))
        from_spare_tie = any(spares.get(inst, {}).get("tag") == TIE_TAG for inst, _ in drivers)
        if not (loads or from_spare_tie or TIE_NET_NAME.fullmatch(net)):
            continue
        if loads and not drivers:
            failures.add("spare inputs on nets that no kit tie cell drives", f"{net}: {pin_list(loads)}")
        others += drivers[1:]
        if others:
            failures.add("tie nets that reach more than spare inputs", f"{net} to {pin_list(others)}")
        if not drivers:
            continue
        tie = drivers[0][0]
        tie_loads[tie] = len(loads)
        if len(loads) > plan["tie_loads"]:
            failures.add(f"tie cells with more than {plan['tie_loads']} loads", f"{tie} drives {len(loads)} on {net}")
        tie_group = spares[tie]["group"] if tie in spares else None
        foreign += sum(1 for inst, _ in loads if spares[inst]["group"] != tie_group)
    unused = [name for name, cell in spares.items() if cell["tag"] == TIE_TAG and not tie_loads.get(name)]

    # area
    spare_cells = defaultdict(int)
    tie_cells = defaultdict(int)
    for cell in spares.values():
        (tie_cells if cell["tag"] == TIE_TAG else spare_cells)[cell["master"]] += 1

    def area(master, count=1):
        width, height = macros[master]["size"]
        return width * height * count

    spare_area = sum(area(master, count) for master, count in spare_cells.items())
    tie_area = sum(area(master, count) for master, count in tie_cells.items())
    share = (spare_area + tie_area) / logic_area
    low, high = plan["share"]
    if spares and not low <= share <= high:
        failures.add("share of the logic area", f"{100 * share:.3f}% outside {100 * low:.2f}% to {100 * high:.2f}%")

    # reach
    points = grid_points(rows, units)
    farthest = None
    if complete:
        numbers = sorted(complete)
        distance, which = nearest(points, np.array([complete[number] for number in numbers]))
        far = int(np.argmax(distance))
        farthest = (distance[far] / units, points[far] / units, numbers[which[far]])
        beyond = int(np.count_nonzero(distance > plan["reach"] * units))
        if beyond:
            failures.add(f"grid points farther than {plan['reach']:.1f} um from a complete group",
                         f"{beyond} of {len(points)} points, the farthest {farthest[0]:.2f} um at "
                         f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um")
    elif spares:
        failures.add("complete groups", "none")

    # report
    report = [f"Spare inventory of {level}", f"layout {def_path}, plan group {plan['group']}", ""]
    report.append(f"{'function':<10} {'size':<5} {'master':<26} {'cells':>6} {'area um2':>10}")
    for master in sorted(spare_cells):
        match = FUNCTION.fullmatch(master)
        function, size = (match.group(1), match.group(2)) if match else (master, "")
        report.append(f"{function:<10} {size:<5} {master:<26} {spare_cells[master]:>6} "
                      f"{area(master, spare_cells[master]):>10.3f}")
    report.append(f"{'spares':<43} {sum(spare_cells.values()):>6} {spare_area:>10.3f}")
    for master in sorted(tie_cells):
        report.append(f"{'ties':<16} {master:<26} {tie_cells[master]:>6} {area(master, tie_cells[master]):>10.3f}")
    report.append(f"{'total':<43} {sum(spare_cells.values()) + sum(tie_cells.values()):>6} "
                  f"{spare_area + tie_area:>10.3f}")
    report.append("")
    report.append(f"The logic area is {logic_area:.3f} um2, the start's logic. It is the area of every single-row "
                  "cell of this DEF that is not a spare or tie cell of a group, a filler or a decap.")
    report.append(f"The spare and tie cells take {100 * share:.3f}% of it "
                  f"(plan {100 * low:.2f}% to {100 * high:.2f}%).")
    report.append(f"There are {len(groups)} groups, of which {len(complete)} are complete.")
    report.append(f"The {len(tie_loads)} tie nets drive at most {max(tie_loads.values(), default=0)} loads "
                  f"(limit {plan['tie_loads']}). Unused tie cells {len(unused)}, "
                  f"spare inputs tied from outside their group {foreign}.")
    if farthest:
        report.append(f"Of {len(points)} grid points on {GRID_UM:g} um over the rows, the farthest from a complete "
                      f"group's centre is ({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um, {farthest[0]:.2f} um "
                      f"from g{farthest[2]:03d} (reach {plan['reach']:.1f} um).")
    else:
        report.append(f"No complete group is in reach of the {len(points)} grid points.")
    report.append("")
    report.append("FAIL" if failures else "PASS")
    report += list(failures.lines())
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", default="eco/spare/plan.toml")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        report, failures = inventory(args.level, args.def_path, args.lef, args.plan)
        text = "\n".join(report) + "\n"
        sys.stdout.write(text)
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text)
    except InputError as error:
        print(f"spare inventory: error: {error}", file=sys.stderr)
        return INPUT_ERROR
    except Exception:
        traceback.print_exc()
        print("spare inventory: internal fault", file=sys.stderr)
        return INTERNAL_FAULT
    if failures:
        print(f"spare inventory: {args.level} does not meet the plan", file=sys.stderr)
        for line in failures.lines():
            print(f"  {line}", file=sys.stderr)
        return PLAN_NOT_MET
    return PASS


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Static IR drop of the top's supply grid with each partition drawing its current over its own pin shapes,
and the flat drop: the top's drop at a partition's pins plus the partition's own worst drop.

Exits 0 on a pass, 1 when a drop is over its limit, 2 on an input error, 3 when the solution is incomplete
(a partition or macro that the grid does not reach, current in a node group that no source feeds, a cell on
no rail, a solve that does not converge) and 4 on an internal fault.
"""
import argparse
import bisect
import csv
import json
import os
import re
import sys
import time
import tomllib
import traceback
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

try:
    import numpy
    import scipy.sparse
    import scipy.sparse.csgraph
    import scipy.sparse.linalg
except ImportError as missing:
    print(f"ir grid: error: {missing} (pip install numpy scipy)", file=sys.stderr)
    sys.exit(4)

RAILS = ("VDD", "VSS")
FLAT_LIMIT_PCT = 3.0
# the kit's RC table stops at M7 and V8, so the top two metals take M7's sheet resistance as sign-off does
MISSING_LAYERS = {"M8": "M7", "M9": "M7"}
# a via whose cut array is longer than this spreads over the rails that it joins
LONG_VIA_DBU = 2000
RESIDUAL_LIMIT = 1e-9
CURRENT_BALANCE = 0.01


class InputError(Exception):
    pass


class Incomplete(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text(errors="replace")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except FileNotFoundError:
        raise InputError(f"{path}: missing") from None
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None


# configuration

def load_config(path):
    config = read_toml(path)
    included = config.get("include")
    if included:
        limits = read_toml(included)
        for key, value in limits.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_config(path):
    config = load_config(path)
    power = config.get("power", {})
    sources = power.get("sources", {})
    for rail in RAILS:
        if not sources.get(rail):
            raise InputError(f"{path}: no [power] sources.{rail}")
        for source in sources[rail]:
            if len(source) != 3 or not isinstance(source[0], str):
                raise InputError(f"{path}: source {source} of {rail} is not [layer, x, y]")
    if "ir_drop_pct" not in config.get("limits", {}):
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    if "def" not in config.get("files", {}):
        raise InputError(f"{path}: no [files] def")
    return config


def layer_resistances(tech_lef, rc_script):
    """Sheet resistance of each metal (ohm per square) and resistance of one cut of each via layer (ohm)."""
    widths = {}
    sheet = {}
    layer = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != "STRING" and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths and len(words) >= 2:
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer] = float(words[2])
    from_lef = set(sheet)

    per_length = {}
    per_cut = {}
    pattern = re.compile(r"set_layer_rc\s+(-layer|-via)\s+(\S+)\s+-resistance\s+(\S+)")
    for kind, name, value in pattern.findall(read_text(rc_script)):
        # kilohm per um, and kilohm per cut
        if kind == "-layer":
            per_length[name] = float(value) * 1000.0
        else:
            per_cut[name] = float(value) * 1000.0
    for name, ohms_per_um in per_length.items():
        if name not in sheet:
            if name not in widths:
                raise InputError(f"{tech_lef}: no WIDTH for {name}, which {rc_script} lists")
            sheet[name] = ohms_per_um * widths[name]
    source = {name: "tech LEF" if name in from_lef else "RC table" for name in sheet}
    for name, like in MISSING_LAYERS.items():
        if name not in sheet and like in sheet:
            sheet[name] = sheet[like]
            source[name] = f"as {like}"
    return sheet, per_cut, source


# LEF

def parse_lef(paths):
    """Masters with their size, class and supply pin rectangles (um), and vias."""
    masters = {}
    vias = {}
    for path in paths:
        lines = read_text(path).splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                master = {"size": None, "class": None, "origin": (0.0, 0.0), "pins": {}}
                pin = None
                layer = None
                index += 1
                while index < len(lines):
                    words = lines[index].replace(";", " ; ").split()
                    if words[:2] == ["END", name]:
                        break
                    if words[:1] == ["SIZE"]:
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[:1] == ["CLASS"] and master["class"] is None:
                        master["class"] = words[1]
                    elif words[:1] == ["ORIGIN"]:
                        master["origin"] = (float(words[1]), float(words[2]))
                    elif words[:1] == ["PIN"]:
                        pin = words[1] if words[1] in RAILS else None
                        layer = None
                    elif words[:1] == ["OBS"] or (pin and words == ["END", pin]):
                        pin = None
                    elif pin and words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif pin and words[:1] == ["RECT"]:
                        numbers = [word for word in words[1:] if word not in (";", "MASK")]
                        if words[1] == "MASK":
                            numbers = numbers[1:]
                        x1, y1, x2, y2 = map(float, numbers[:4])
                        if metal_level(layer) > 0:
                            master["pins"].setdefault(pin, []).append((layer, min(x1, x2), min(y1, y2),
                                                                       max(x1, x2), max(y1, y2)))
                    elif pin and words[:1] == ["POLYGON"]:
                        raise InputError(f"{path}: {name} pin {pin} has a polygon, which is not read")
                    index += 1
                masters[name] = master
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                layers = []
                cuts = defaultdict(int)
                layer = None
                index += 1
                while index < len(lines):
                    words = lines[index].replace(";", " ; ").split()
                    if words[:2] == ["END", name]:
                        break
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                        layers.append(layer)
                    elif words[:1] == ["RECT"] and layer and layer.startswith("V"):
                        cuts[layer] += 1
                    index += 1
                vias[name] = via_entry(name, layers, cuts, None)
            index += 1
    return masters, vias


def via_entry(name, layers, cuts, extent):
    cut_layers = [layer for layer in layers if layer in cuts]
    metals = [layer for layer in layers if layer not in cuts]
    if len(cut_layers) != 1 or len(metals) != 2:
        raise InputError(f"via {name}: layers {' '.join(layers)} are not two metals and one cut layer")
    bottom, top = sorted(metals, key=metal_level)
    if metal_level(bottom) < 0:
        raise InputError(f"via {name}: {bottom} is not a metal")
    return {"cut": cut_layers[0], "cuts": cuts[cut_layers[0]], "bottom": bottom, "top": top, "extent": extent}


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 10 if layer == "Pad" else -1


# DEF

def parse_def(path, lef_vias):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        generated = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                              r".*?\+ ROWCOL (\d+) (\d+)", entry, re.S)
        if generated:
            width, height, bottom, cut, top, space_x, space_y, rows, columns = generated.groups()
            rows, columns = int(rows), int(columns)
            extent = (columns * int(width) + (columns - 1) * int(space_x),
                      rows * int(height) + (rows - 1) * int(space_y))
            vias[name] = via_entry(name, [bottom, cut, top], {cut: rows * columns}, extent)
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rects:
            raise InputError(f"{path}: via {name} is neither generated nor made of rectangles")
        layers = []
        cuts = defaultdict(int)
        for layer, *_ in rects:
            if layer not in layers:
                layers.append(layer)
            if layer.startswith("V"):
                cuts[layer] += 1
        vias[name] = via_entry(name, layers, cuts, None)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                           re.S)
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = placement.match(entry)
        if not match:
            if "UNPLACED" in entry:
                continue
            raise InputError(f"{path}: unparsed component: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        wires = []
        placed = []
        for line in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = line.split()
            if not words:
                continue
            layer, width = words[0], int(words[1])
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            rest = re.sub(r"\([^)]*\)", " ", line).split()
            via = next((word for word in rest[2:] if word in vias), None)
            if "*" in line:
                raise InputError(f"{path}: net {name}: '*' in special wiring is not read: {line.strip()[:80]}")
            if via:
                if len(points) != 1:
                    raise InputError(f"{path}: net {name}: via {via} with {len(points)} points")
                placed.append((via, points[0][0], points[0][1]))
            elif len(points) == 2:
                wires.append((layer, width, points[0], points[1]))
            elif "+ RECT" in line or "+ POLYGON" in line or len(points) > 2:
                raise InputError(f"{path}: net {name}: unread special wiring: {line.strip()[:80]}")
            elif re.search(r"\bvia|VIA", line):
                raise InputError(f"{path}: net {name}: via not in VIAS or the LEF: {line.strip()[:80]}")
            else:
                raise InputError(f"{path}: net {name}: unparsed special wiring: {line.strip()[:80]}")
        nets[name] = (wires, placed)
    return dbu, vias, components, nets


def place_rect(rect, origin, size, location, orient, dbu):
    """A master's rectangle (um) in the top's coordinates (DBU)."""
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    x1, x2 = x1 + ox, x2 + ox
    y1, y2 = y1 + oy, y2 + oy
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        raise InputError(f"orientation {orient} is not read")
    return tuple(round(value * dbu) + offset for value, offset in zip(box, (location[0], location[1]) * 2))


def place_point(x, y, origin, size, location, orient, dbu):
    box = place_rect((x, y, x, y), origin, size, location, orient, dbu)
    return box[0], box[1]


# network

class Grid:
    """Wires of one supply net as lines with nodes along them, joined by vias."""

    def __init__(self, sheet, bucket=5000):
        self.sheet = sheet
        self.bucket = bucket
        self.wires = []
        self.index = defaultdict(list)
        self.node_of = []
        self.node_xy = []
        self.node_layer = []
        self.node_owner = []
        self.parent = []
        self.links = []
        self.enclosures = {}

    def add_wire(self, layer, x1, y1, x2, y2, owner=None):
        """A rectangle; it runs along its longer side."""
        if layer not in self.sheet:
            raise InputError(f"no sheet resistance for layer {layer}")
        horizontal = (x2 - x1) >= (y2 - y1)
        wire = {"layer": layer, "box": (x1, y1, x2, y2), "horizontal": horizontal,
                "width": (y2 - y1) if horizontal else (x2 - x1),
                "centre": (y1 + y2) // 2 if horizontal else (x1 + x2) // 2,
                "nodes": {}, "owner": owner}
        number = len(self.wires)
        self.wires.append(wire)
        for bx in range(x1 // self.bucket, x2 // self.bucket + 1):
            for by in range(y1 // self.bucket, y2 // self.bucket + 1):
                self.index[layer, bx, by].append(number)
        self.node_at(number, x1 if horizontal else y1)
        self.node_at(number, x2 if horizontal else y2)
        return number

    def add_path(self, layer, width, start, end):
        (x1, y1), (x2, y2) = start, end
        half = width // 2
        if y1 == y2:
            return self.add_wire(layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        if x1 == x2:
            return self.add_wire(layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        raise InputError(f"diagonal wire on {layer} from {start} to {end}")

    def wires_at(self, layer, x, y, slack=1):
        found = []
        for number in self.index.get((layer, x // self.bucket, y // self.bucket), ()):
            x1, y1, x2, y2 = self.wires[number]["box"]
            if x1 - slack <= x <= x2 + slack and y1 - slack <= y <= y2 + slack:
                found.append(number)
        return found

    def node_at(self, number, position):
        wire = self.wires[number]
        x1, y1, x2, y2 = wire["box"]
        low, high = (x1, x2) if wire["horizontal"] else (y1, y2)
        position = min(max(position, low), high)
        node = wire["nodes"].get(position)
        if node is None:
            node = len(self.node_of)
            wire["nodes"][position] = node
            self.node_of.append(number)
            self.node_xy.append((position, wire["centre"]) if wire["horizontal"] else (wire["centre"], position))
            self.node_layer.append(wire["layer"])
            self.node_owner.append(wire["owner"])
            self.parent.append(node)
        return node

    def node_on(self, number, x, y):
        return self.node_at(number, x if self.wires[number]["horizontal"] else y)

    def point(self, layer, x, y, enclosure=False):
        """One node for a point of a layer, joining every wire of that layer through it."""
        found = self.wires_at(layer, x, y)
        if not found and enclosure:
            # stacked vias meet in their own enclosures, where no wire runs
            node = self.enclosures.get((layer, x, y))
            if node is None:
                node = len(self.node_of)
                self.enclosures[layer, x, y] = node
                self.node_of.append(None)
                self.node_xy.append((x, y))
                self.node_layer.append(layer)
                self.node_owner.append(None)
                self.parent.append(node)
            return node
        if not found:
            return None
        nodes = [self.node_on(number, x, y) for number in found]
        for other in nodes[1:]:
            self.join(nodes[0], other)
        return nodes[0]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def connect_overlaps(self):
        """Wires of one layer that touch share a node where they meet."""
        seen = set()
        for (layer, _, _), numbers in self.index.items():
            for i, first in enumerate(numbers):
                for second in numbers[i + 1:]:
                    pair = (first, second) if first < second else (second, first)
                    if pair in seen:
                        continue
                    seen.add(pair)
                    a, b = self.wires[first], self.wires[second]
                    ax1, ay1, ax2, ay2 = a["box"]
                    bx1, by1, bx2, by2 = b["box"]
                    x1, y1, x2, y2 = max(ax1, bx1), max(ay1, by1), min(ax2, bx2), min(ay2, by2)
                    if x1 > x2 or y1 > y2:
                        continue
                    if a["horizontal"] == b["horizontal"]:
                        ends = [(x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2)] if a["horizontal"] else \
                            [((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2)]
                    else:
                        ends = [((x1 + x2) // 2, (y1 + y2) // 2)]
                    for x, y in ends:
                        self.join(self.node_on(first, x, y), self.node_on(second, x, y))

    def via(self, bottom, top, x, y, ohms):
        low = self.point(bottom, x, y, enclosure=True)
        high = self.point(top, x, y, enclosure=True)
        self.links.append((low, high, ohms))
        return bool(self.wires_at(bottom, x, y) or self.wires_at(top, x, y))

    def long_via(self, bottom, top, x, y, extent, cuts, ohms_per_cut):
        """A long cut array spread over the nodes of the two wires it joins, each taking its share of cuts."""
        horizontal = extent[0] >= extent[1]
        half = (extent[0] if horizontal else extent[1]) // 2
        low_wires = self.wires_at(bottom, x, y)
        high_wires = self.wires_at(top, x, y)
        if not low_wires or not high_wires:
            return False
        low_wire, high_wire = low_wires[0], high_wires[0]
        centre = x if horizontal else y
        start, end = centre - half, centre + half
        positions = set()
        for number in (low_wire, high_wire):
            positions.update(p for p in self.wires[number]["nodes"] if start <= p <= end)
        positions.update((start, end))
        positions = sorted(positions)
        for i, position in enumerate(positions):
            left = (position - positions[i - 1]) / 2 if i else 0
            right = (positions[i + 1] - position) / 2 if i + 1 < len(positions) else 0
            share = cuts * (left + right) / (end - start)
            if share <= 0:
                continue
            px, py = (position, y) if horizontal else (x, position)
            low = self.node_on(low_wire, px, py)
            high = self.node_on(high_wire, px, py)
            self.links.append((low, high, ohms_per_cut / share))
        for number in low_wires[1:]:
            self.join(self.node_on(low_wire, x, y), self.node_on(number, x, y))
        for number in high_wires[1:]:
            self.join(self.node_on(high_wire, x, y), self.node_on(number, x, y))
        return True

    def resistors(self):
        rows, columns, conductance = [], [], []
        for wire in self.wires:
            positions = sorted(wire["nodes"])
            rho = self.sheet[wire["layer"]]
            for low, high in zip(positions, positions[1:]):
                first, second = self.find(wire["nodes"][low]), self.find(wire["nodes"][high])
                if first == second:
                    continue
                ohms = rho * (high - low) / wire["width"]
                rows.append(first)
                columns.append(second)
                conductance.append(1.0 / max(ohms, 1e-9))
        for first, second, ohms in self.links:
            first, second = self.find(first), self.find(second)
            if first != second:
                rows.append(first)
                columns.append(second)
                conductance.append(1.0 / max(ohms, 1e-9))
        return numpy.array(rows), numpy.array(columns), numpy.array(conductance)


def solve(grid, sinks, sources):
    """Drop (V) at every node, for currents drawn at sinks and ideal supplies at sources."""
    rows, columns, conductance = grid.resistors()
    count = len(grid.node_of)
    roots = numpy.array([grid.find(node) for node in range(count)])
    drawn = numpy.zeros(count)
    for node, amps in sinks:
        drawn[roots[node]] += amps
    fed = numpy.zeros(count, dtype=bool)
    fed[roots[list(sources)]] = True

    adjacency = scipy.sparse.coo_matrix((numpy.ones(len(rows)), (rows, columns)), shape=(count, count)).tocsr()
    groups, label = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    used = numpy.zeros(count, dtype=bool)
    used[roots] = True
    fed_groups = numpy.zeros(groups, dtype=bool)
    fed_groups[label[fed]] = True
    floating = numpy.zeros(groups)
    numpy.add.at(floating, label, numpy.where(fed_groups[label], 0.0, drawn))
    lost = floating.sum()

    keep = used & fed_groups[label] & ~fed
    unknown = numpy.flatnonzero(keep)
    position = -numpy.ones(count, dtype=int)
    position[unknown] = numpy.arange(len(unknown))
    size = len(unknown)
    diagonal = numpy.zeros(size)
    off_rows, off_columns, off_values = [], [], []
    for a, b, g in ((rows, columns, conductance), (columns, rows, conductance)):
        inside = keep[a]
        numpy.add.at(diagonal, position[a[inside]], g[inside])
        both = inside & keep[b]
        off_rows.append(position[a[both]])
        off_columns.append(position[b[both]])
        off_values.append(-g[both])
    matrix = scipy.sparse.coo_matrix(
        (numpy.concatenate(off_values + [diagonal]),
         (numpy.concatenate(off_rows + [numpy.arange(size)]), numpy.concatenate(off_columns + [numpy.arange(size)]))),
        shape=(size, size)).tocsc()
    right = drawn[unknown]
    solution = scipy.sparse.linalg.spsolve(matrix, right)
    residual = numpy.linalg.norm(matrix @ solution - right) / max(numpy.linalg.norm(right), 1e-30)

    drop = numpy.zeros(count)
    drop[unknown] = solution
    drop = drop[roots]
    drop[~(fed_groups[label[roots]])] = numpy.nan
    return drop, residual, lost, int(len(conductance)), size


# currents

def supply_volts(folder):
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", read_text(folder / "VDD.log"), re.M)
    if not found:
        raise InputError(f"{folder / 'VDD.log'}: no 'Supply voltage' line")
    return float(found.group(1))


def power_corner(report_path):
    report = read_json(report_path)
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1).rstrip(",")
    raise InputError(f"{report_path}: no power check item 'total' that names a corner")


def instance_watts(path):
    watts = {}
    masters = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}: header {header} has no instance and total_w")
        name_column, cell_column, total_column = header.index("instance"), header.index("cell"), \
            header.index("total_w")
        for row in reader:
            try:
                watts[row[name_column].replace("\\", "")] = float(row[total_column])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{reader.line_num}: unparsed row") from None
            masters[row[name_column].replace("\\", "")] = row[cell_column]
    if not watts:
        raise InputError(f"{path}: no rows")
    return watts, masters


def own_run(folder, rail):
    """A partition's own worst drop (V) and where, from its sign-off report."""
    report = read_json(folder / "report.json")
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.eE+-]+) %.*?, ([0-9.eE+-]+) mV at (.*)$", item.get("text", ""))
            if not match:
                raise InputError(f"{folder / 'report.json'}: unparsed ir item drop/{rail}: {item.get('text')}")
            return float(match.group(2)) / 1000.0, match.group(3)
    raise InputError(f"{folder / 'report.json'}: no ir item drop/{rail}")


def pin_draws(path, pins, dbu):
    """The current that a partition's own analysis fed in at each point of its pin shapes (partition um)."""
    layer = max((pin[0] for pin in pins), key=metal_level)
    shapes = [pin[1:] for pin in pins if pin[0] == layer]
    slack = 1.0 / dbu

    def inside(x, y):
        return any(x1 - slack <= x <= x2 + slack and y1 - slack <= y <= y2 + slack for x1, y1, x2, y2 in shapes)

    draws = defaultdict(float)
    total = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise InputError(f"{path}:1: header {header} is not a segment list with its current")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), abs(float(row[6]))
            except (ValueError, IndexError):
                raise InputError(f"{path}:{reader.line_num}: unparsed row") from None
            first = layer0 == layer and inside(x0, y0)
            second = layer1 == layer and inside(x1, y1)
            if first != second:
                point = (x0, y0) if first else (x1, y1)
                draws[point] += amps
                total += amps
    if not draws:
        raise Incomplete(f"{path}: no current enters the grid at the {layer} pin shapes")
    return layer, draws, total


def read_design(arguments):
    config = read_config(arguments.config)
    design = SimpleNamespace(config=config, runs=arguments.runs, top=arguments.top or arguments.config.stem)
    runs, top = design.runs, design.top
    design.run_names = dict(pair.split("=", 1) for pair in arguments.run)
    design.volts = supply_volts(runs / top / "ir")
    design.corner = power_corner(runs / top / "report.json")
    design.limit = float(config["limits"]["ir_drop_pct"])
    design.macro_mw = config.get("power", {}).get("macro_mw", {})
    design.sheet, design.per_cut, design.origin = layer_resistances(arguments.tech_lef,
                                                                     arguments.platform / "setRC.tcl")

    block_lefs = [Path(entry["lef"]) for entry in config.get("macro", []) if "lef" in entry]
    lefs = sorted((arguments.platform / "lef").glob("*.lef")) + block_lefs + arguments.lef
    design.masters, lef_vias = parse_lef(lefs)
    design.def_path = Path(config["files"]["def"])
    design.dbu, design.vias, design.components, design.nets = parse_def(design.def_path, lef_vias)
    for rail in RAILS:
        if rail not in design.nets:
            raise InputError(f"{design.def_path}: no special net {rail}")
    blocks = {master for master, *_ in design.components.values()
              if design.masters.get(master, {}).get("class") == "BLOCK"}
    design.watts, _ = instance_watts(runs / top / "power" / "instances.tsv")
    design.partitions = {name: master for name, (master, *_) in design.components.items()
                         if master in blocks and (runs / design.run_names.get(master, master) / "report.json").is_file()}
    design.macros = {name: master for name, (master, *_) in design.components.items()
                     if master in blocks and name not in design.partitions}

    # each partition's power, and the part of it that is the SRAM estimate
    design.partition_watts = {}
    design.partition_estimate = {}
    for name, master in design.partitions.items():
        report = read_json(runs / design.run_names.get(master, master) / "report.json")
        if "power_mw" not in report.get("figures", {}):
            raise InputError(f"{runs / design.run_names.get(master, master) / 'report.json'}: no figure power_mw")
        design.partition_watts[name] = report["figures"]["power_mw"] / 1000.0
        level_volts = supply_volts(runs / design.run_names.get(master, master) / "ir")
        if abs(level_volts - design.volts) > 1e-6:
            raise InputError(f"{master}: its analysis ran at {level_volts:g} V, the top's at {design.volts:g} V")
        level_macros = load_config(arguments.config.parent / f"{master}.toml").get("power", {}).get("macro_mw", {})
        _, cells = instance_watts(runs / design.run_names.get(master, master) / "power" / "instances.tsv")
        design.partition_estimate[name] = sum(level_macros.get(cell, 0.0) for cell in cells.values()) / 1000.0
    return design


def cell_sinks(design, grid):
    """The top's own cells draw at the M1 rails that their rows share, split evenly between them."""
    rails = defaultdict(list)
    for number, wire in enumerate(grid.wires):
        if wire["layer"] == "M1" and wire["horizontal"] and wire["owner"] is None:
            rails[wire["centre"]].append(number)
    levels = sorted(rails)
    dbu = design.dbu
    sinks = []
    unplaced = []
    watts = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if name in design.partitions or name in design.macros:
            continue
        if name not in design.watts:
            raise InputError(f"{design.runs / design.top / 'power' / 'instances.tsv'}: no power for {name}")
        power = design.watts[name] + design.macro_mw.get(master, 0.0) / 1000.0
        if power <= 0:
            continue
        watts += power
        if not design.masters.get(master, {}).get("size"):
            raise InputError(f"no LEF size for {master}")
        width, height = design.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = x + round(width * dbu / 2)
        low = bisect.bisect_left(levels, y - 1)
        high = bisect.bisect_right(levels, y + round(height * dbu) + 1)
        found = [number for level in levels[low:high] for number in rails[level]
                 if grid.wires[number]["box"][0] <= centre <= grid.wires[number]["box"][2]]
        if not found:
            unplaced.append((name, power))
            continue
        for number in found:
            sinks.append((grid.node_on(number, centre, grid.wires[number]["centre"]),
                          power / design.volts / len(found)))
    return sinks, watts, unplaced


def build_rail(design, rail, mode):
    """The network of one rail with its sources and sinks, and the problems that leave it incomplete."""
    grid = Grid(design.sheet)
    dbu = design.dbu
    wires, placed = design.nets[rail]
    for layer, width, start, end in wires:
        grid.add_path(layer, width, start, end)

    # block pin shapes become wires of the net
    pin_wires = defaultdict(list)
    for name, master in {**design.partitions, **design.macros}.items():
        _, x, y, orient = design.components[name]
        lef = design.masters[master]
        pins = lef["pins"].get(rail)
        if not pins:
            raise Incomplete(f"{rail}: {name} has no {rail} pin shapes in the LEF of {master}")
        layer = max((pin[0] for pin in pins), key=metal_level)
        for pin in pins:
            if pin[0] == layer:
                box = place_rect(pin[1:], lef["origin"], lef["size"], (x, y), orient, dbu)
                pin_wires[name].append(grid.add_wire(layer, *box, owner=name))
    grid.connect_overlaps()

    # vias; a long cut array along a rail is spread once every other node is in place
    dangling = 0
    long_vias = []
    for via_name, x, y in placed:
        via = design.vias[via_name]
        if via["cut"] not in design.per_cut:
            raise InputError(f"no resistance for cut layer {via['cut']}")
        if via["extent"] and max(via["extent"]) > LONG_VIA_DBU:
            long_vias.append((via, x, y))
        elif not grid.via(via["bottom"], via["top"], x, y, design.per_cut[via["cut"]] / via["cuts"]):
            dangling += 1

    sources = []
    for layer, x, y in design.config["power"]["sources"][rail]:
        node = grid.point(layer, round(x * dbu), round(y * dbu))
        if node is None:
            raise InputError(f"source {layer} ({x}, {y}) of {rail} is on no wire of {rail}")
        sources.append(node)

    problems = []
    sinks, cell_watts, unplaced = cell_sinks(design, grid)
    if unplaced:
        problems.append(f"{rail}: {len(unplaced)} cells ({1000 * sum(power for _, power in unplaced):.3f} mW) "
                        f"meet no {rail} rail, first {unplaced[0][0]}")

    # macros draw evenly at the vias that land on their pins
    via_nodes = {grid.find(node) for link in grid.links for node in link[:2]}
    macro_watts = 0.0
    for name, master in design.macros.items():
        power = design.watts.get(name, 0.0) + design.macro_mw.get(master, 0.0) / 1000.0
        macro_watts += power
        landed = {grid.find(node) for number in pin_wires[name] for node in grid.wires[number]["nodes"].values()}
        nodes = sorted(landed & via_nodes)
        if not nodes:
            problems.append(f"{rail}: macro {name} has no via on its pin shapes")
            continue
        sinks += [(node, power / design.volts / len(nodes)) for node in nodes]

    # partitions draw over their pin shapes as their own analysis fed them
    for name, master in design.partitions.items():
        if mode == "alone":
            continue
        _, x, y, orient = design.components[name]
        lef = design.masters[master]
        amps = design.partition_watts[name] / design.volts
        layer, draws, total = pin_draws(design.runs / design.run_names.get(master, master) / "ir" / f"{rail}.current.csv", lef["pins"][rail],
                                        dbu)
        if abs(total - amps) > CURRENT_BALANCE * amps:
            problems.append(f"{rail}: {name}: its own analysis feeds {1000 * total:.2f} mA at its pins, its power "
                            f"gives {1000 * amps:.2f} mA")
        for (px, py), part in draws.items():
            tx, ty = place_point(px, py, lef["origin"], lef["size"], (x, y), orient, dbu)
            owned = [number for number in grid.wires_at(layer, tx, ty) if grid.wires[number]["owner"] == name]
            if not owned:
                raise Incomplete(f"{rail}: {name}: the draw at ({px}, {py}) lies on none of its pin shapes")
            sinks.append((grid.node_on(owned[0], tx, ty), amps * part / total))

    for via, x, y in long_vias:
        if not grid.long_via(via["bottom"], via["top"], x, y, via["extent"], via["cuts"], design.per_cut[via["cut"]]):
            dangling += 1

    pin_nodes = {name: {node for number in pin_wires[name] for node in grid.wires[number]["nodes"].values()}
                 for name in design.partitions}
    counts = SimpleNamespace(dangling=dangling, cell_watts=cell_watts, macro_watts=macro_watts)
    return grid, sinks, sources, pin_nodes, problems, counts


def write_nodes(path, grid, drop, dbu):
    with open(path, "w") as handle:
        handle.write("layer\tx_um\ty_um\tdrop_mv\towner\n")
        for node, (x, y) in enumerate(grid.node_xy):
            if grid.find(node) == node and not numpy.isnan(drop[node]):
                handle.write(f"{grid.node_layer[node]}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{1000 * drop[node]:.4f}\t"
                             f"{grid.node_owner[node] or ''}\n")


def write_table(path, results, volts):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["rail", "figure", "instance", "top_mv", "top_pct", "own_mv", "total_mv", "total_pct",
                         "limit_pct", "status", "where"])
        for rail, figure, name, top_drop, own, limit, status, where in results:
            value = top_drop + (own or 0.0)
            writer.writerow([rail, figure, name, f"{1000 * top_drop:.3f}", f"{100 * top_drop / volts:.4f}",
                             "" if own is None else f"{1000 * own:.3f}", f"{1000 * value:.3f}",
                             f"{100 * value / volts:.4f}", f"{limit:g}", status.lower(), where])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", default="signoff/hpm_top.toml", type=Path)
    parser.add_argument("--top", help="the top's level name (default: the configuration's file name)")
    parser.add_argument("--runs", default="build/signoff", type=Path, help="folder of the levels' sign-off runs")
    parser.add_argument("--run", action="append", default=[], metavar="MASTER=NAME",
                        help="a partition's run folder under RUNS, where it is not the master's name")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                        type=Path)
    parser.add_argument("--tech-lef", type=Path, help="default: PLATFORM/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="more LEF files")
    parser.add_argument("--out", type=Path, metavar="STEM", help="the table and the report as STEM.tsv, STEM.txt")
    parser.add_argument("--nodes", type=Path, metavar="STEM", help="every node's drop as STEM.RAIL.tsv")
    parser.add_argument("--no-partitions", action="store_true", help="the top's own cells and macros alone")
    arguments = parser.parse_args()
    arguments.tech_lef = arguments.tech_lef or arguments.platform / "lef" / "asap7_tech_1x_201209.lef"
    mode = "alone" if arguments.no_partitions else "pins"

    started = time.time()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        design = read_design(arguments)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ir grid: error: {error}", file=sys.stderr)
        return 2

    volts, dbu = design.volts, design.dbu
    drawn_at = {"pins": "over their pin shapes as their own runs fed them",
                "alone": "not at all"}[mode]
    say(f"ir grid: {design.def_path}, supply {volts:g} V at corner {design.corner} "
        f"(from {design.runs / design.top / 'ir' / 'VDD.log'}), partitions drawn {drawn_at}")
    say("sheet resistance (ohm/sq): " + ", ".join(f"{layer} {design.sheet[layer]:.4g}" for layer in sorted(
        (layer for layer in design.sheet if metal_level(layer) > 0), key=metal_level)))
    say("via resistance (ohm/cut): " + ", ".join(f"{layer} {value:.4g}"
                                                 for layer, value in sorted(design.per_cut.items())))
    say(f"  from {arguments.platform / 'setRC.tcl'} times the minimum widths of {arguments.tech_lef}; "
        + ", ".join(f"{layer} {how}" for layer, how in sorted(design.origin.items()) if how != "RC table"))

    results = []
    incomplete = []
    counts = SimpleNamespace(cell_watts=0.0, macro_watts=0.0)
    try:
        for rail in RAILS:
            rail_started = time.time()
            grid, sinks, sources, pin_nodes, problems, counts = build_rail(design, rail, mode)
            drop, residual, lost, resistors, unknowns = solve(grid, sinks, sources)
            incomplete += problems
            if residual > RESIDUAL_LIMIT or not numpy.all(numpy.isfinite(drop[~numpy.isnan(drop)])):
                incomplete.append(f"{rail}: the solve did not converge (relative residual {residual:.2e})")
            if lost > 0:
                incomplete.append(f"{rail}: {1000 * lost:.3f} mA are drawn from node groups that no source feeds")
            if arguments.nodes:
                write_nodes(f"{arguments.nodes}.{rail}.tsv", grid, drop, dbu)

            say()
            say(f"{rail}: {len(grid.node_of)} nodes, {resistors} resistors, {unknowns} unknowns, {len(sources)} "
                f"sources, {counts.dangling} vias that land on no wire, "
                f"{1000 * sum(amps for _, amps in sinks):.2f} mA drawn ({1000 * counts.cell_watts:.2f} mW top "
                f"cells, {1000 * counts.macro_watts:.2f} mW top macros), residual {residual:.1e}, "
                f"{time.time() - rail_started:.0f} s")

            # the top's worst node, its own rows' worst, and each partition's pins
            worst = int(numpy.nanargmax(numpy.where(numpy.isnan(drop), -1.0, drop)))
            x, y = grid.node_xy[worst]
            where = f"{grid.node_layer[worst]} ({x / dbu:.3f}, {y / dbu:.3f}) {grid.node_owner[worst] or 'top grid'}"
            status = "pass" if 100 * drop[worst] / volts <= design.limit else "FAIL"
            say(f"{rail}: top worst {100 * drop[worst] / volts:.3f} % ({1000 * drop[worst]:.2f} mV, limit "
                f"{design.limit:g} %) at {where}  {status}")
            results.append((rail, "top", "", drop[worst], None, design.limit, status, where))

            rows = [node for node, layer in enumerate(grid.node_layer) if layer == "M1"
                    and grid.node_owner[node] is None and not numpy.isnan(drop[node])]
            if rows:
                node = max(rows, key=lambda node: drop[node])
                x, y = grid.node_xy[node]
                say(f"{rail}: top rows worst {100 * drop[node] / volts:.3f} % ({1000 * drop[node]:.2f} mV) "
                    f"at M1 ({x / dbu:.3f}, {y / dbu:.3f})")

            for name in sorted(design.partitions):
                nodes = [node for node in pin_nodes[name] if not numpy.isnan(drop[node])]
                if not nodes:
                    incomplete.append(f"{rail}: {name} has no pin shape that the grid reaches")
                    continue
                node = max(nodes, key=lambda node: drop[node])
                x, y = grid.node_xy[node]
                own, _ = own_run(design.runs / design.run_names.get(design.partitions[name], design.partitions[name]), rail)
                flat = drop[node] + own
                status = "pass" if 100 * flat / volts <= FLAT_LIMIT_PCT else "FAIL"
                say(f"{rail}: {name:9} pins {100 * drop[node] / volts:.3f} % ({1000 * drop[node]:.2f} mV) at "
                    f"({x / dbu:.3f}, {y / dbu:.3f}), own {100 * own / volts:.3f} % ({1000 * own:.2f} mV), flat "
                    f"{100 * flat / volts:.3f} % ({1000 * flat:.2f} mV, limit {FLAT_LIMIT_PCT:g} %)  {status}")
                results.append((rail, "flat", name, drop[node], own, FLAT_LIMIT_PCT, status,
                                f"{grid.node_layer[node]} ({x / dbu:.3f}, {y / dbu:.3f})"))
    except (InputError, OSError, ValueError) as error:
        print(f"ir grid: error: {error}", file=sys.stderr)
        return 2
    except Incomplete as error:
        incomplete.append(str(error))

    # what rests on the SRAM estimates
    say()
    macro_masters = set(design.macros.values())
    estimated = [f"{master} {value:g} mW" for master, value in sorted(design.macro_mw.items())
                 if master in macro_masters]
    estimate = sum(value for master, value in design.macro_mw.items() if master in macro_masters) / 1000.0
    total = counts.cell_watts + counts.macro_watts
    if mode != "alone":
        estimated += [f"{1000 * value:.1f} mW in {name}" for name, value in sorted(design.partition_estimate.items())]
        estimate += sum(design.partition_estimate.values())
        total += sum(design.partition_watts.values())
    if estimate > 0:
        say(f"note: {1000 * estimate:.1f} mW of the {1000 * total:.1f} mW drawn are the specification's SRAM power "
            f"estimates on abstract models ({', '.join(estimated)}), so every figure above is an estimate")
    for problem in incomplete:
        say(f"incomplete: {problem}")

    over = [row for row in results if row[6] != "pass"]
    verdict = "incomplete" if incomplete else "FAIL" if over else "pass"
    say(f"ir grid: {verdict}, {len(over)} of {len(results)} figures over their limits, "
        f"{time.time() - started:.0f} s")

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        write_table(f"{arguments.out}.tsv", results, volts)
        Path(f"{arguments.out}.txt").write_text("\n".join(lines) + "\n")
    return 3 if incomplete else 1 if over else 0


if __name__ == "__main__":
    # a fault of the script itself must not read as a miss (1)
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 4
    sys.exit(status)

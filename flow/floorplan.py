#!/usr/bin/env python3
"""Floorplan of one level: die, macro places, keep-outs and pins, as Tcl for the layout session.

Reads the objects that the session found in the linked netlist (OUT/objects.tsv) and the level's
settings (flow/settings/LEVEL.tcl); writes OUT/die.tcl and OUT/plan.tcl.
"""
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# track offset and pitch
TRACKS = {
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
VERTICAL = {"M3", "M5", "M7"}


def read_settings(path):
    """The `set name value` lines of a settings file; braces give a list, or a plain string for a pattern."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}") and name.endswith("_pattern"):
            settings[name] = value[1:-1]
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].replace("{", " { ").replace("}", " } ").split()
            settings[name] = nest(value)
        else:
            settings[name] = number(value)
    return settings


def nest(words):
    stack = [[]]
    for word in words:
        if word == "{":
            stack.append([])
        elif word == "}":
            inner = stack.pop()
            stack[-1].append(inner)
        else:
            stack[-1].append(number(word))
    return stack[0]


def number(word):
    try:
        return float(word) if re.search(r"[.eE]", word) else int(word)
    except ValueError:
        return word


def read_objects(path):
    macros, ports = [], []
    cell_area = 0.0
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro":
            macros.append({"name": fields[1], "master": fields[2],
                           "width": float(fields[3]), "height": float(fields[4])})
        elif fields[0] == "cell_area":
            cell_area = float(fields[1])
        elif fields[0] == "port":
            ports.append((fields[1], fields[2]))
    return macros, ports, cell_area


def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def split_name(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, 0)


class Plan:
    """Die, macros, keep-outs and pins of one level."""

    def __init__(self, settings, ports):
        self.settings = settings
        self.ports = ports
        self.margin = settings["core_margin"]
        self.macro_lines = []
        self.pin_lines = []
        self.keepout_lines = []
        self.region_lines = []
        self.placed_ports = set()

    def die(self, core_width, core_height):
        self.core_width = snap_up(core_width, SITE_WIDTH)
        self.core_height = snap_up(core_height, ROW_HEIGHT)
        self.width = round(self.core_width + 2 * self.margin, 3)
        self.height = round(self.core_height + 2 * self.margin, 3)

    def place_macro(self, name, x, y, orientation, width=None):
        """A macro at the site nearest x; with its width given, moved by whole sites towards its pin side
        until its column of pins (on the west edge in R0, the east edge in MY) lies midway between two
        tracks of the layer above the pins: the router drops vias into a pin that a track crosses, and
        these crowd the ends of the macro's supply pins."""
        x = snap(x, SITE_WIDTH)
        y = snap(y, ROW_HEIGHT)
        if width is not None:
            offset, pitch = TRACKS[self.settings["pin_via_layer"]]
            edge = 0.012 if orientation == "R0" else width - 0.012
            step = -SITE_WIDTH if orientation == "R0" else SITE_WIDTH
            for _ in range(8):
                place = ((x + edge - offset) / pitch) % 1.0
                if 0.35 <= place <= 0.65:
                    break
                x += step
        self.macro_lines.append(
            f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

    def keepout(self, x1, y1, x2, y2):
        self.keepout_lines.append(f"{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")

    def region(self, name, patterns, x1, y1, x2, y2):
        """Cells whose names match the patterns are placed inside the box; other cells may share it."""
        self.region_lines.append((name, patterns, (x1, y1, x2, y2)))

    def bits(self, pattern):
        """Port bits whose base name matches the glob pattern, in port order and ascending bit order;
        of patterns joined by |, the bits are interleaved, bit 0 of each, then bit 1 of each."""
        if "|" in pattern:
            groups = [self.bits(part) for part in pattern.split("|")]
            return [name for row in zip(*groups) for name in row]
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [port for port, _ in self.ports
                 if regex.match(split_name(port)[0]) and port not in self.placed_ports]
        order = {}
        for port in found:
            base, _ = split_name(port)
            order.setdefault(base, len(order))
        return sorted(found, key=lambda port: (order[split_name(port)[0]], split_name(port)[1]))

    def pins(self, edge, names, start, end, layers):
        """Spread the pins evenly over [start, end] of an edge, alternating over the layers given."""
        if not names:
            return
        count = len(names)
        step = (end - start) / count
        pitch = min(TRACKS[layer][1] for layer in layers)
        if step < pitch * 1.99 / len(layers):
            sys.exit(f"floorplan.py: {count} pins do not fit in {end - start:.1f} um of the {edge} edge")
        for index, name in enumerate(names):
            layer = layers[index % len(layers)]
            offset, track = TRACKS[layer]
            along = snap(start + (index + 0.5) * step, track, offset)
            if edge == "north":
                x, y = along, self.height
            elif edge == "south":
                x, y = along, 0.0
            elif edge == "west":
                x, y = 0.0, along
            else:
                x, y = self.width, along
            self.pin_lines.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
            self.placed_ports.add(name)

    def pin_at(self, edge, name, layer, along):
        """One pin at a given place along an edge, on the nearest track of its layer."""
        offset, track = TRACKS[layer]
        along = snap(along, track, offset)
        x, y = (along, self.height if edge == "north" else 0.0)
        self.pin_lines.append(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
        self.placed_ports.add(name)

    def centre_pin(self, edge, name, layer, gaps):
        """One pin in the middle of an edge; the gaps left for the edge's other pins keep clear of it."""
        self.pin_at(edge, name, layer, self.width / 2)
        return self.clear_middle(gaps)

    def clear_middle(self, gaps):
        """Gaps that leave the middle of the edge free, for a pin of the level above."""
        middle = self.width / 2
        clear = self.settings["pin_side_clearance"]
        split = []
        for start, end in gaps:
            if start < middle < end:
                split += [(start, middle - clear), (middle + clear, end)]
            else:
                split.append((start, end))
        return split

    def fill(self, edge, names, gaps, layers):
        """Spread pins in order over free stretches of an edge, each taking a share by its length."""
        total = sum(end - start for start, end in gaps)
        taken = 0
        for number_, (start, end) in enumerate(gaps):
            if number_ == len(gaps) - 1:
                share = len(names) - taken
            else:
                share = round(len(names) * (end - start) / total)
            self.pins(edge, names[taken:taken + share], start, end, layers)
            taken += share

    def write(self, out):
        s = self.settings
        left = self.margin
        (out / "die.tcl").write_text(
            f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {self.width:.3f} {self.height:.3f}}} "
            f"-core_area {{{left:.3f} {left:.3f} {left + self.core_width:.3f} {left + self.core_height:.3f}}}\n")
        lines = ["# macros"] + self.macro_lines
        if self.keepout_lines:
            lines += ["", "# keep-outs", "set block [ord::get_db_block]"]
            for box in self.keepout_lines:
                corners = " ".join(f"[ord::microns_to_dbu {value}]" for value in box.split())
                lines.append(f"odb::dbBlockage_create $block {corners}")
        if self.region_lines:
            lines += ["", "# regions", "set block [ord::get_db_block]"]
            for name, patterns, box in self.region_lines:
                corners = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in box)
                lines += [f"set region [odb::dbRegion_create $block {name}]",
                          "$region setRegionType INCLUSIVE",
                          f"odb::dbBox_create $region {corners}",
                          f"set group [odb::dbGroup_create $region {name}]",
                          "foreach inst [$block getInsts] {",
                          "  foreach pattern {" + " ".join(patterns) + "} {",
                          "    if {[string match $pattern [$inst getName]]} { $group addInst $inst }",
                          "  }",
                          "}",
                          f'puts "region {name}: [llength [$group getInsts]] cells"']
        lines += ["", "# pins"] + self.pin_lines
        missing = [port for port, _ in self.ports if port not in self.placed_ports]
        if missing:
            sys.exit(f"floorplan.py: no place for the pins {' '.join(missing[:8])}")
        (out / "plan.tcl").write_text("\n".join(lines) + "\n")
        print(f"floorplan: die {self.width:.3f} x {self.height:.3f} um, {len(self.macro_lines)} macros, "
              f"{len(self.pin_lines)} pins")


def core_area(settings, macros, cell_area):
    macro_area = sum(macro["width"] * macro["height"] for macro in macros)
    return (cell_area + macro_area) / settings["utilization"]


def stripe_index(name, pattern):
    match = re.search(pattern, name.replace("\\", ""))
    if not match:
        sys.exit(f"floorplan.py: macro {name} does not match {pattern}")
    return [int(group) for group in match.groups()]


def plan_copy(settings, macros, ports, cell_area):
    """Eight buffer stripes across the middle, in pairs that face each other over their logic;
    stripe k sits under its 64 bits of the read return and over its 64 bits of the near write."""
    plan = Plan(settings, ports)
    area = core_area(settings, macros, cell_area)
    width = settings["core_width"]
    plan.die(width, area / width)
    stripes = sorted(macros, key=lambda macro: stripe_index(macro["name"], settings["stripe_pattern"]))
    macro_width = stripes[0]["width"]
    macro_height = stripes[0]["height"]
    pair_width = plan.core_width / 4
    y = plan.margin + (plan.core_height - macro_height) / 2
    centres = []
    for index, macro in enumerate(stripes):
        pair = index // 2
        # pairs stand back to back with a small gap, because the placer moves a macro onto its pin tracks.
        back = settings["stripe_back_gap"] / 2
        if index % 2 == 0:
            x = plan.margin + pair * pair_width + (back if index > 0 else 0.0)
            plan.place_macro(macro["name"], x, y, "MY", macro_width)
        else:
            x = plan.margin + (pair + 1) * pair_width - macro_width - (back if index < 7 else 0.0)
            plan.place_macro(macro["name"], x, y, "R0", macro_width)
        centres.append(x + macro_width / 2)

    # north pins
    layers = settings["pin_layers"]
    span = settings["stripe_pin_span"]
    data = plan.bits("rd_ret_data")
    gaps = []
    edge_start = plan.margin
    for index, centre in enumerate(centres):
        plan.pins("north", data[64 * index:64 * index + 64], centre - span / 2, centre + span / 2, layers)
        gaps.append((edge_start, centre - span / 2))
        edge_start = centre + span / 2
    gaps.append((edge_start, plan.width - plan.margin))
    if settings["clock_pin_edge"] == "north":
        gaps = plan.centre_pin("north", "clk", layers[0], gaps)
    north = []
    for pattern in settings["north_pins"]:
        north += plan.bits(pattern)
    plan.fill("north", north, gaps, layers)

    # south pins
    data = plan.bits("wr_data")
    gaps = []
    edge_start = plan.margin
    for index, centre in enumerate(centres):
        plan.pins("south", data[64 * index:64 * index + 64], centre - span / 2, centre + span / 2, layers)
        gaps.append((edge_start, centre - span / 2))
        edge_start = centre + span / 2
    gaps.append((edge_start, plan.width - plan.margin))
    # gap for the top's clock
    gaps = plan.clear_middle(gaps)
    south = []
    for pattern in settings["south_pins"]:
        south += plan.bits(pattern)
    plan.fill("south", south, gaps, layers)
    return plan


def plan_slice(settings, macros, ports, cell_area):
    """Each sketch row is a group of two stacks of four banks that face each other over the banks' lane
    logic, pins inward (MY on the west, R0 on the east); the four groups stand side by side, back to
    back, under a band at the north for hashing, issue and report logic next to the record pins. The
    slice is as high as the top's row of partitions; the banks of a stack stand apart, so that their
    logic has room beside and between them."""
    plan = Plan(settings, ports)
    area = core_area(settings, macros, cell_area)
    banks = {}
    for macro in macros:
        row, bank = stripe_index(macro["name"], settings["bank_pattern"])
        banks[(row, bank)] = macro
    rows = sorted({row for row, _ in banks})
    macro_width = macros[0]["width"]
    macro_height = macros[0]["height"]
    height = settings["core_height"]
    plan.die(area / height, height)
    group_width = plan.core_width / len(rows)
    channel = group_width - 2 * macro_width - settings["stack_back_gap"]
    if channel < settings["lane_channel_min"]:
        sys.exit(f"floorplan.py: lane channels of {channel:.1f} um are too narrow")
    stack_height = plan.core_height - settings["north_band"]
    gap = (stack_height - 4 * macro_height) / 3
    if gap < 0:
        sys.exit(f"floorplan.py: a core {plan.core_height:.1f} um high leaves no room for the bank stacks")
    # neighbouring groups stand back to back with a small gap, because the placer moves a macro onto
    # its pin tracks.
    back = settings["stack_back_gap"] / 2
    for row in rows:
        west = plan.margin + row * group_width + back
        east = plan.margin + (row + 1) * group_width - macro_width - back
        for bank in range(8):
            macro = banks[(row, bank)]
            y = plan.margin + (bank % 4) * (macro_height + gap)
            if bank < 4:
                plan.place_macro(macro["name"], west, y, "MY", macro_width)
            else:
                plan.place_macro(macro["name"], east, y, "R0", macro_width)

    # north and south pins
    for edge in ("north", "south"):
        gaps = [(plan.margin, plan.width - plan.margin)]
        if settings["clock_pin_edge"] == edge:
            gaps = plan.centre_pin(edge, "clk", settings["pin_layers"][0], gaps)
        names = []
        for pattern in settings[f"{edge}_pins"]:
            names += plan.bits(pattern)
        plan.fill(edge, names, gaps, settings["pin_layers"])
    return plan


def lef_pins(path):
    """Pin name to (layer, x, y) of its first shape's centre, from an abstract."""
    pins = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name, layer = words[1], None
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif name and layer and len(words) >= 5 and words[0] == "RECT" and name not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return pins


def plan_top(settings, macros, ports, cell_area):
    """One row of partitions between a strip at the north for the ingress registers and the long wires
    and a strip at the south for the buffers of the ports under the partitions' pins: slices 0 and 1, a centre column, slices 2 and 3, with plain channels between them. Slices 2 and 3
    are mirrored, so that every slice turns its report and configuration pins towards the centre. The
    copy engine stands at the south of the centre column over the near write and commit pins, the top's
    logic and its two memories north of it, the memories on the column's edges with pins inward."""
    plan = Plan(settings, ports)
    blocks = {macro["name"]: macro for macro in macros if macro["master"] in settings["blocks"]}
    memories = {macro["name"]: macro for macro in macros if macro["master"] in settings["macros"]}
    slices = [blocks[f"u_slice{index}"] for index in range(4)]
    copy = blocks["u_copy"]
    channel = settings["channel"]
    slice_width, slice_height = slices[0]["width"], slices[0]["height"]
    width = 4 * slice_width + copy["width"] + 4 * channel
    height = slice_height + settings["north_strip"] + settings["south_strip"]
    plan.die(width, height)
    bottom = plan.margin + settings["south_strip"]
    x = plan.margin
    places = {}
    for index, name in enumerate(["u_slice0", "u_slice1", "u_copy", "u_slice2", "u_slice3"]):
        block = blocks[name]
        orientation = "MY" if name in ("u_slice2", "u_slice3") else "R0"
        plan.place_macro(name, x, bottom, orientation)
        places[name] = (snap(x, SITE_WIDTH), snap(bottom, ROW_HEIGHT), block["width"], block["height"], orientation)
        x += block["width"] + channel
    centre_left = places["u_copy"][0]
    centre_right = centre_left + copy["width"]

    # memories over the copy engine
    above = bottom + copy["height"] + settings["memory_gap"]
    for name, memory in memories.items():
        if re.search(settings["heap_pattern"], name.replace("\\", "")):
            plan.place_macro(name, centre_left, above, "MY", memory["width"])
        else:
            plan.place_macro(name, centre_right - memory["width"], above, "R0", memory["width"])

    layers = settings["pin_layers"]
    top = plan.height - plan.margin

    # north pins
    for link, name in enumerate(["u_slice0", "u_slice1", "u_slice2", "u_slice3"]):
        left, _, block_width, _, _ = places[name]
        plan.pins("north", plan.bits(f"n_rec{link}_data"), left, left + block_width, layers)
    far = plan.bits("n_rd_req_*") + plan.bits("n_rd_ret_*")
    plan.pins("north", far, centre_left - channel, centre_right + channel, layers)

    # near write and commit pins
    copy_pins = lef_pins(settings["copy_lef"])
    south_x = []
    for port in plan.bits("s_*"):
        base, bit = split_name(port)
        inner = re.sub(r"^s_", "", base) + (f"[{bit}]" if "[" in port else "")
        layer, pin_x, _ = copy_pins[inner]
        south_x.append(centre_left + pin_x)
        plan.pin_at("south", port, layer, centre_left + pin_x)

    # scan, clock and reset pins
    for name, first in (("u_slice0", 8), ("u_slice1", 16), ("u_slice2", 24), ("u_slice3", 32), ("u_copy", 40)):
        left, _, block_width, _, orientation = places[name]
        lef = settings["copy_lef"] if name == "u_copy" else settings["slice_lef"]
        inner = lef_pins(lef)
        for chain in range(8):
            for direction in ("in", "out"):
                layer, pin_x, _ = inner[f"scan_{direction}[{chain}]"]
                if orientation == "MY":
                    pin_x = block_width - pin_x
                plan.pin_at("south", f"scan_{direction}[{first + chain}]", layer, left + pin_x)
    plan.pin_at("south", "clk", layers[0], centre_left + copy["width"] / 2)
    own = plan.bits("scan_in") + plan.bits("scan_out") + plan.bits("scan_en") + plan.bits("rst_n")
    plan.pins("south", own, centre_left - channel + 0.5, centre_left - 0.5, layers)

    # register port on the west
    plan.pins("west", plan.bits("w_*"), top - settings["west_span"], top, settings["west_layers"])
    strip = bottom + slice_height
    plan.region("west_edge", settings["west_edge_cells"], plan.margin, strip, plan.margin + settings["west_edge_width"],
                top)
    return plan


PLANNERS = {"hpm_copy": plan_copy, "hpm_slice": plan_slice, "hpm_top": plan_top}


def main():
    level, out = sys.argv[1], pathlib.Path(sys.argv[2])
    settings = read_settings(f"flow/settings/{level}.tcl")
    macros, ports, cell_area = read_objects(out / "objects.tsv")
    plan = PLANNERS[level](settings, macros, ports, cell_area)
    plan.write(out)


if __name__ == "__main__":
    main()

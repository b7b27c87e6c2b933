#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL DEF [--settings FILE] [--objects FILE] [--limits FILE] [--lef FILE..]

Checks utilization, macro orientation, halos, the pin side of each macro, the partitions' channels,
the share of SLVT cells, port sides and layers, scan chains (count, length, every scan flop on one chain)
and routing layers. Exits 1 on any failure.
"""
import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_objects, read_settings  # noqa: E402

PLATFORM_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
LAYER_ORDER = [f"M{number}" for number in range(1, 10)]
EDGE_TOLERANCE = 0.5
# buffers and inverters that repairs put on a chain, clock inverters among them
REPEATERS = ("BUF", "INV", "HB", "CKINV")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")

    def finish(self):
        for line in self.passes:
            print(f"pass  {line}")
        for line in self.failures:
            print(f"FAIL  {line}")
        print(f"floorplan check: {len(self.passes)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orientation)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = (match.group(2), None, None, None)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            pins[name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", re.search(
        r"\nSPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S).group(1))) if "SPECIALNETS" in text else set()
    return die, components, pins, nets, special_layers


def unescape(name):
    return name.replace("\\", "")


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def check_utilization(report, settings, die, components, sizes, objects):
    margin = settings["core_margin"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    macro_area = cell_area = 0.0
    for master, *_ in components.values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master in settings["macros"] or master in settings["blocks"]:
            macro_area += width * height
        else:
            cell_area += width * height
    if objects and not settings["blocks"]:
        macros, _, synthesized = read_objects(objects)
        planned = (synthesized + sum(m["width"] * m["height"] for m in macros)) / core_area
        target = settings["utilization"]
        report.check("utilization from synthesis", abs(planned - target) <= 0.02,
                     f"{100 * planned:.1f}% of the core from the synthesized area, target {100 * target:.0f}%")
    placed = (cell_area + macro_area) / core_area
    limit = settings["max_utilization"]
    report.check("placed utilization", placed <= limit,
                 f"{100 * placed:.1f}% of the core with taps and repair cells, limit {100 * limit:.0f}%")


def check_macros(report, settings, die, components, sizes):
    halo_x, halo_y = settings["macro_halo"]
    macros = []
    for name, (master, x, y, orientation) in components.items():
        if master not in settings["macros"]:
            continue
        width, height = sizes[master]
        macros.append((name, x, y, x + width, y + height, orientation))
    report.check("macros placed", all(macro[1] is not None for macro in macros), f"{len(macros)} macros")
    wrong = [unescape(m[0]) for m in macros if m[5] not in ("N", "FN")]
    report.check("macro orientation", not wrong, "R0 or MY only" + (f"; not so: {' '.join(wrong[:4])}" if wrong else ""))
    margin = settings["core_margin"]
    outside = [unescape(m[0]) for m in macros
               if m[1] < die[0] + margin - 1e-6 or m[2] < die[1] + margin - 1e-6
               or m[3] > die[2] - margin + 1e-6 or m[4] > die[3] - margin + 1e-6]
    report.check("macros inside the core", not outside, ", ".join(outside[:4]) or "all")
    overlaps = []
    blocked = []
    clearance = settings["pin_side_clearance"]
    for index, (name, x0, y0, x1, y1, orientation) in enumerate(macros):
        for other in macros[index + 1:]:
            if x0 < other[3] - 1e-6 and other[1] < x1 - 1e-6 and y0 < other[4] - 1e-6 and other[2] < y1 - 1e-6:
                overlaps.append(f"{unescape(name)} and {unescape(other[0])}")
        # the pins are on the west edge in R0 and on the east edge in MY: that side must face logic
        if orientation == "N":
            side = (x0 - clearance, y0, x0, y1)
        else:
            side = (x1, y0, x1 + clearance, y1)
        facing = side[0] < die[0] + margin - 1e-6 or side[2] > die[2] - margin + 1e-6 or any(
            side[0] < other[3] - 1e-6 and other[1] < side[2] - 1e-6 and
            side[1] < other[4] - 1e-6 and other[2] < side[3] - 1e-6 for other in macros if other[0] != name)
        if facing:
            blocked.append(unescape(name))
    report.check("macros apart", not overlaps, "; ".join(overlaps[:3]) or "no overlaps")
    report.check("macro pins face logic", not blocked,
                 f"{clearance} um free on each pin side" + (f"; not so: {' '.join(blocked[:4])}" if blocked else ""))
    intruders = []
    for name, (master, x, y, orientation) in components.items():
        if master in settings["macros"] or master in settings["blocks"] or x is None:
            continue
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for macro in macros:
            if (x < macro[3] + halo_x - 1e-6 and macro[1] - halo_x < x + width - 1e-6 and
                    y < macro[4] + halo_y - 1e-6 and macro[2] - halo_y < y + height - 1e-6):
                intruders.append(unescape(name))
                break
    report.check("halos", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" +
                 (f"; {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))


def check_flavours(report, settings, components):
    """The specification's bar on SLVT cells, counted over the standard cells without taps and fill."""
    cells = [master for master, *_ in components.values()
             if master.endswith(("_L", "_R", "_SL")) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(1, len(cells))
    report.check("SLVT share", share <= settings["slvt_max"],
                 f"{100 * share:.1f}% of {len(cells)} cells, limit {100 * settings['slvt_max']:.0f}%")


def check_channels(report, settings, components, sizes):
    """Partitions of the top stand in one row with plain channels of at most the specification's 8 um."""
    boxes = []
    for name, (master, x, y, orientation) in components.items():
        if master in settings["blocks"] and x is not None:
            width, height = sizes[master]
            boxes.append((x, x + width, unescape(name)))
    boxes.sort()
    gaps = [(right[0] - left[1], left[2], right[2]) for left, right in zip(boxes, boxes[1:])]
    wide = [f"{a} to {b}: {gap:.2f} um" for gap, a, b in gaps if gap > 8.0 + 1e-6 or gap < 0]
    report.check("channels", bool(gaps) and not wide,
                 "; ".join(wide) or f"{len(gaps)} channels, widest {max(g[0] for g in gaps):.2f} um")


def pattern_edge(settings, port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base == "clk" and "clock_pin_edge" in settings:
        return settings["clock_pin_edge"]
    for edge in ("north", "south", "west", "east"):
        for group in settings.get(f"{edge}_pins", []):
            for pattern in group.split("|"):
                regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
                if re.match(regex, base):
                    return edge
    return None


def check_pins(report, settings, die, pins, top_layer):
    wrong_side, wrong_layer, unplaced, unlisted = [], [], [], []
    allowed = set(settings["pin_layers"]) | set(settings.get("west_layers", [])) | set(settings.get("south_layers", []))
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = unescape(name)
        if pin["at"] is None:
            unplaced.append(port)
            continue
        x, y = pin["at"]
        edges = {"north": abs(y - die[3]) < EDGE_TOLERANCE, "south": abs(y - die[1]) < EDGE_TOLERANCE,
                 "west": abs(x - die[0]) < EDGE_TOLERANCE, "east": abs(x - die[2]) < EDGE_TOLERANCE}
        edge = pattern_edge(settings, port)
        if edge is None:
            unlisted.append(port)
        elif not edges[edge]:
            wrong_side.append(f"{port} (not {edge})")
        if pin["layer"] not in allowed or layer_index(pin["layer"]) > layer_index(top_layer):
            wrong_layer.append(f"{port} on {pin['layer']}")
    report.check("pins placed", not unplaced, f"{len(pins)} pins" + (f"; unplaced: {' '.join(unplaced[:4])}" if unplaced else ""))
    report.check("pins listed", not unlisted, "every port has an edge in the settings" +
                 (f"; not so: {' '.join(unlisted[:4])}" if unlisted else ""))
    report.check("pin sides", not wrong_side, "; ".join(wrong_side[:4]) or "each port on its edge")
    report.check("pin layers", not wrong_layer, "; ".join(wrong_layer[:4]) or f"on {' '.join(sorted(allowed))}")


def check_scan(report, settings, components, nets):
    drivers = {}
    loads = {}
    repeaters = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            master = components.get(inst, ("",))[0]
            if pin in ("QN", "Q") or (pin == "Y" and master.startswith(REPEATERS)):
                drivers[inst] = net
            if pin == "SI":
                loads.setdefault(net, []).append(inst)
            if pin == "A" and master.startswith(REPEATERS):
                repeaters.setdefault(net, []).append(inst)

    # the next scan flop behind a net, through the buffers and inverters that repair put on it
    def next_flops(net, depth=0):
        found = list(loads.get(net, []))
        if depth < 16:
            for repeater in repeaters.get(net, []):
                found += next_flops(drivers.get(repeater), depth + 1)
        return found

    def reaches(net, end, depth=0):
        if net == end:
            return True
        return depth < 16 and any(reaches(drivers.get(repeater), end, depth + 1)
                                  for repeater in repeaters.get(net, []))
    port_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[unescape(pin)] = net
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []
    broken = []
    for chain in range(settings["scan_chains"]):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        while net is not None and not reaches(net, end):
            following = next_flops(net)
            if len(following) != 1:
                break
            inst = following[0]
            if inst in seen:
                broken.append(f"chain {chain} meets {unescape(inst)} twice")
                break
            seen.add(inst)
            length += 1
            net = drivers.get(inst)
        if end is None or net is None or not reaches(net, end):
            broken.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
        lengths.append(length)
    report.check("scan chains", not broken, f"{len(lengths)} chains" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    longest = max(lengths) if lengths else 0
    report.check("scan chain length", longest <= settings["scan_chain_max"],
                 f"longest {longest}, limit {settings['scan_chain_max']}")
    left = [unescape(name) for name in scan_flops - seen]
    report.check("scan coverage", not left, f"{len(seen)} of {len(scan_flops)} scan flops on a chain" +
                 (f"; off: {' '.join(left[:3])}" if left else ""))


def check_layers(report, settings, special_layers, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    low, high = settings["signal_layers"].split("-")
    report.check("signal layers", layer_index(high) <= layer_index(top_layer),
                 f"routing {low}-{high}, the level's top layer {top_layer}")
    low, high = settings["clock_layers"].split("-")
    report.check("clock layers", layer_index(high) <= layer_index(top_layer),
                 f"clock {low}-{high}, the level's top layer {top_layer}")
    above = sorted(layer for layer in special_layers if layer_index(layer) > layer_index(supply_layer))
    report.check("supply layers", not above,
                 f"grid on {' '.join(sorted(special_layers))}, up to {supply_layer}")
    if limits.get("kind") == "block":
        report.check("grid pins", settings["grid_pins"] == supply_layer,
                     f"supply pins on {settings['grid_pins']}, the level's top supply layer {supply_layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("layout")
    parser.add_argument("--settings")
    parser.add_argument("--objects")
    parser.add_argument("--limits")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    settings = read_settings(args.settings or f"flow/settings/{args.level}.tcl")
    objects = args.objects or f"build/{args.level}/floorplan/objects.tsv"
    limits = tomllib.loads(pathlib.Path(args.limits or f"signoff/{args.level}.limits.toml").read_text())
    lefs = [PLATFORM_LEF / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += [PLATFORM_LEF / f"{macro}.lef" for macro in settings["macros"]]
    lefs += [pathlib.Path(f"build/{block}/abstract/{block}.lef") for block in settings["blocks"]]
    lefs += [pathlib.Path(path) for path in args.lef]
    sizes = lef_sizes([path for path in lefs if path.is_file()])
    die, components, pins, nets, special_layers = read_def(args.layout)

    report = Report()
    check_utilization(report, settings, die, components, sizes, objects if pathlib.Path(objects).is_file() else None)
    check_macros(report, settings, die, components, sizes)
    if settings["blocks"]:
        check_channels(report, settings, components, sizes)
    check_flavours(report, settings, components)
    check_pins(report, settings, die, pins, limits["routing"]["top_layer"])
    check_scan(report, settings, components, nets)
    check_layers(report, settings, special_layers, limits)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()

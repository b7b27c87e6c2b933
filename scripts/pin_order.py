#!/usr/bin/env python3
"""Pin-order table of a level's abstract: every pin with its edge, layer and place, and its index in the
order of the neighbour's ports (the link layers on the north edge, the controllers on the south edge,
the register master on the west edge), as the integration notes give it.

usage: pin_order.py LEF RTL --macros TSV --out CSV [--layers LAYER..]

Exit status: 0 written; 1 an abstract, RTL or macro list that cannot be read; 2 pins that the abstract
and the RTL's port list do not share; 3 a pin off its edge or out of its neighbour's order; 4 a
partition or memory that the abstract's obstructions leave open on some layer.
"""
import argparse
import csv
import pathlib
import re
import sys

# the neighbours' port orders: buses in this order along their edge (west to east, or south to north),
# each in ascending bit order; a pattern takes its ports in name order
NEIGHBOUR_ORDER = {
    "link": ["n_rec0_data", "n_rec1_data", "n_rd_*", "n_rec2_data", "n_rec3_data"],
    "controller": ["s_wr_*", "s_cmt_*"],
    "register": ["w_*"],
}
# the near write's data stripes lie under the copy engine's buffer macros, between the address and commit
# pins, so on the south edge only each bus and the buses' first bits keep the order
STRICT_GROUPS = ("link", "register")


def fail(status, message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(status)


def rtl_ports(path):
    """(name, direction, width) of the first module's ports, in declaration order."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        fail(1, f"no module header in {path}")
    ports = []
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            fail(1, f"{path}: cannot read the port declaration '{item}'")
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        ports.append((name, direction, width))
    return ports


def port_bits(ports):
    """Bit names in declaration order, each bus in ascending bit order."""
    bits = []
    for name, direction, width in ports:
        if width:
            bits += [(f"{name}[{index}]", name, direction) for index in range(width)]
        else:
            bits.append((name, name, direction))
    return bits


def lef_pins(path):
    """Die size and, for each pin, its direction and the layer and centre of its first shape."""
    size = None
    pins = {}
    name = layer = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                fail(1, f"{path}:{number}: cannot read '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            name, layer = words[1], None
            pins[name] = {"direction": None, "use": "signal", "shape": None}
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                fail(1, f"{path}:{number}: cannot read '{line.strip()}'")
            if layer is None:
                fail(1, f"{path}:{number}: a shape of {name} has no layer")
            if pins[name]["shape"] is None:
                pins[name]["shape"] = (layer, (x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1))
        elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
    if size is None:
        fail(1, f"{path}: no SIZE")
    if not pins:
        fail(1, f"{path}: no pins")
    for pin, data in pins.items():
        if data["shape"] is None:
            fail(1, f"{path}: pin {pin} has no shape")
    return size, pins


def lef_obstructions(path):
    """Layer to the rectangles of the macro's OBS."""
    boxes = {}
    inside = False
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            inside = False
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT":
            boxes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return boxes


def read_macros(path):
    macros = []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(1, f"{path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "master", "x0", "y0", "x1", "y1"]:
        fail(1, f"{path}: no header 'instance master x0 y0 x1 y1'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            macros.append((fields[0], fields[1], tuple(float(value) for value in fields[2:6])))
        except (IndexError, ValueError):
            fail(1, f"{path}:{number}: cannot read '{line}'")
    if not macros:
        fail(1, f"{path}: no partitions or memories")
    return macros


def uncovered(box, rectangles):
    """Area of the box that the rectangles leave open."""
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rectangles]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x0, x1} | {value for rect in clipped for value in (rect[0], rect[2])})
    ys = sorted({y0, y1} | {value for rect in clipped for value in (rect[1], rect[3])})
    open_area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(a <= middle[0] <= c and b <= middle[1] <= d for a, b, c, d in clipped):
                open_area += (right - left) * (top - bottom)
    return open_area


def edge_of(box, size, tolerance=0.01):
    x0, y0, x1, y1 = box
    width, height = size
    if y1 >= height - tolerance:
        return "north"
    if y0 <= tolerance:
        return "south"
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    return "inside"


def group_of(port):
    if re.match(r"n_rec\d_data$", port) or port.startswith("n_rd_"):
        return "link", "north"
    if port.startswith("s_"):
        return "controller", "south"
    if port.startswith("w_"):
        return "register", "west"
    return "clock and test", "south"


def neighbour_order(bits):
    """Index of each pin bit in its neighbour's port order, counted within its group."""
    order = {}
    ports = list(dict.fromkeys(port for _, port, _ in bits))
    for group, patterns in NEIGHBOUR_ORDER.items():
        sequence = []
        for pattern in patterns:
            regex = re.compile("^" + pattern.replace("*", ".*") + "$")
            sequence += sorted(port for port in ports if regex.match(port) and port not in sequence)
        index = 0
        for port in sequence:
            for bit, owner, _ in bits:
                if owner == port:
                    order[bit] = index
                    index += 1
    index = 0
    for bit, port, _ in bits:
        if bit not in order:
            order[bit] = index
            index += 1
    return order


def order_faults(rows):
    """Pins of an ordered group that lie out of their neighbour's order along the edge."""
    faults = []
    for group in NEIGHBOUR_ORDER:
        members = sorted((row for row in rows if row["group"] == group), key=lambda row: row["edge_rank"])
        if group not in STRICT_GROUPS:
            buses = {}
            for row in members:
                buses.setdefault(re.sub(r"\[\d+\]$", "", row["pin"]), []).append(row)
            firsts = [min(bus, key=lambda row: row["port_order"]) for bus in buses.values()]
            sequences = list(buses.values()) + [sorted(firsts, key=lambda row: row["edge_rank"])]
        else:
            sequences = [members]
        for sequence in sequences:
            for before, after in zip(sequence, sequence[1:]):
                if after["port_order"] < before["port_order"]:
                    faults.append(f"{after['pin']} (order {after['port_order']}) lies beyond {before['pin']} "
                                  f"(order {before['port_order']}) on the {after['edge']} edge")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("rtl")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=[f"M{index}" for index in range(1, 10)])
    args = parser.parse_args()

    size, pins = lef_pins(args.lef)
    supplies = {pin: data for pin, data in pins.items() if data["use"] in ("power", "ground")}
    if not supplies:
        fail(1, f"{args.lef}: no supply pins")
    bits = port_bits(rtl_ports(args.rtl))
    names = [bit for bit, _, _ in bits]
    missing = [bit for bit in names if bit not in pins]
    extra = sorted(set(pins) - set(names) - set(supplies))
    if missing or extra:
        fail(2, f"{len(missing)} ports without a pin ({' '.join(missing[:6])}), "
                f"{len(extra)} pins without a port ({' '.join(extra[:6])})")

    order = neighbour_order(bits)
    rows = []
    faults = []
    for bit, port, direction in bits:
        layer, x, y, box = pins[bit]["shape"]
        group, expected = group_of(port)
        edge = edge_of(box, size)
        if edge != expected:
            faults.append(f"{bit} is on the {edge} edge, not the {expected}")
        if pins[bit]["direction"] and pins[bit]["direction"] != direction:
            faults.append(f"{bit} is an {pins[bit]['direction']} in the abstract and an {direction} in the RTL")
        rows.append({"pin": bit, "direction": direction, "edge": edge, "layer": layer, "x_um": f"{x:.3f}",
                     "y_um": f"{y:.3f}", "group": group, "port_order": order[bit]})

    # position along the edge, west to east or south to north
    for edge in ("north", "south", "west", "east"):
        along = sorted((row for row in rows if row["edge"] == edge),
                       key=lambda row: float(row["x_um"] if edge in ("north", "south") else row["y_um"]))
        for rank, row in enumerate(along):
            row["edge_rank"] = rank
    faults += order_faults(rows)

    # supplies are straps over the whole die; the row gives the first strap's centre
    for pin, data in sorted(supplies.items()):
        layer, x, y, _ = data["shape"]
        rows.append({"pin": pin, "direction": "inout", "edge": "area", "layer": layer, "x_um": f"{x:.3f}",
                     "y_um": f"{y:.3f}", "group": data["use"], "port_order": "", "edge_rank": ""})
    if faults:
        for fault in faults[:20]:
            print(f"pin_order: {fault}", file=sys.stderr)
        fail(3, f"{len(faults)} pins off their edge or out of order")

    # every partition and memory must lie under obstructions on every layer given
    obstructions = lef_obstructions(args.lef)
    macros = read_macros(args.macros)
    for instance, master, box in macros:
        for layer in args.layers:
            area = uncovered(box, obstructions.get(layer, []))
            if area > 1e-6:
                faults.append(f"{instance} ({master}) has {area:.1f} um2 without an obstruction on {layer}")
    if faults:
        for fault in faults[:20]:
            print(f"pin_order: {fault}", file=sys.stderr)
        fail(4, f"{len(faults)} partitions or memories open in the abstract")

    with open(args.out, "w", newline="") as stream:
        stream.write(f"# generated by scripts/pin_order.py from {args.lef} and {args.rtl}; "
                     f"die {size[0]:.3f} x {size[1]:.3f} um\n")
        fields = ["pin", "direction", "edge", "layer", "x_um", "y_um", "group", "port_order", "edge_rank"]
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        edges = ["north", "south", "west", "east", "area"]
        writer.writerows(sorted(rows, key=lambda row: (edges.index(row["edge"]), row["edge_rank"], row["pin"])))
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in ("north", "south", "west", "east")}
    print(f"pin_order: {len(rows)} pins ({', '.join(f'{count} {edge}' for edge, count in counts.items())}) "
          f"in {args.out}; {len(macros)} partitions and memories under obstructions on {' '.join(args.layers)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The top's timing model against flat timing, port by port: for each port the slack that the model's
arc gives with the flat run's own arrival and required time at that port, beside the flat slack. Setup
is compared at the slow corner and hold at the fast one; the report gives each port bus, or group, once.

usage: liberty_vs_flat.py --slow LIB CLOCK FLAT --fast LIB CLOCK FLAT --sdc SDC
                         [--driver-slow LIB] [--driver-fast LIB] [--out TSV] [--tolerance PS]

LIB is the model of the corner, CLOCK the clock arrival at the first loads of the clock port in the
model's own session, FLAT the flat run's folder (top_ports.tsv and summary.txt). Where the constraints
drive the inputs through a cell, the cell's library at each corner is needed: a timer that reads the
model adds the cell's load-dependent delay into the model's pin capacitance ahead of the input's arcs.

Exit status: 0 compared; 1 a file that cannot be read; 2 ports that the model and flat timing do not
share; 3 a port where the model is more optimistic than flat timing by more than the tolerance.
"""
import argparse
import bisect
import gzip
import math
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'*/]+|[{}():;,]')


def fail(status, message):
    print(f"liberty_vs_flat: {message}", file=sys.stderr)
    sys.exit(status)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        fail(1, f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # a simple attribute may end at the line's end without its semicolon, as in the kit's own libraries
    text = re.sub(r"^([ \t]*[A-Za-z_]\w*[ \t]*:[^;\n{}]*[^;\s{}])[ \t]*$", r"\1;", text, flags=re.M)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            fail(1, f"{path}: expected '{value}' but found '{found}' at token {position}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position] != ";":
                    words.append(tokens[position])
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(words).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes[name] = args
            else:
                fail(1, f"{path}: cannot read the statement '{name}' at token {position}")

    root = Group("file", [])
    statements(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(1, f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if template is None:
            fail(1, f"table of unknown template {group.args}")
        self.variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        self.indices = []
        for index in (1, 2):
            key = f"index_{index}"
            if key in group.attributes:
                self.indices.append(numbers(group.attributes[key]))
            elif key in template.attributes:
                self.indices.append(numbers(template.attributes[key]))
        rows = [numbers([row]) for row in group.attributes["values"]]
        self.values = rows

    def lookup(self, **given):
        points = [given[variable] for variable in self.variables if variable]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def model_arcs(path):
    """Per pin: direction and, per kind, the tables (setup, hold, late, early) that the clock relates."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(1, f"{path}: {len(cells)} cells")
    pins = {}
    found = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in found:
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising"):
                kind = kind.split("_")[0]
                names = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                # the model writes the early arc of an output in the group with an sdf_cond
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                names = ("cell_rise", "cell_fall")
            else:
                continue
            arcs[kind] = [Table(table, templates) for table in timing.groups if table.kind in names]
        capacitance = float(pin.attributes.get("capacitance", "0"))
        pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "capacitance": capacitance, "arcs": arcs}
    return pins


def driver_arcs(path, cell_name, pin_name):
    """The delay tables of the driving cell's arcs into its output pin."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        fail(1, f"{path}: {len(cells)} cells named {cell_name}")
    pins = [pin for pin in cells[0].find("pin") if pin.args and pin.args[0] == pin_name]
    if len(pins) != 1:
        fail(1, f"{path}: {cell_name} has {len(pins)} pins named {pin_name}")
    tables = [Table(table, templates) for timing in pins[0].find("timing")
              for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
    if not tables:
        fail(1, f"{path}: {cell_name}/{pin_name} has no delay table")
    return tables


def flat_ports(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(1, f"{path}: {error}")
    header = lines[0].split("\t") if lines else []
    need = ["port", "direction", "arrival_max", "arrival_min", "slack_max", "slack_min", "slew_max"]
    if header != need:
        fail(1, f"{path}: header {header}, not {need}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(need):
            fail(1, f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(need, fields))
        for key in need[2:]:
            try:
                row[key] = float(row[key])
            except ValueError:
                fail(1, f"{path}:{number}: cannot read {key} '{row[key]}'")
        ports[row["port"]] = row
    if not ports:
        fail(1, f"{path}: no ports")
    return ports


def constraints(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(1, f"{path}: {error}")
    found = {}
    for key, pattern in (("period", r"create_clock\s.*-period\s+([\d.]+)"),
                         ("setup_uncertainty", r"set_clock_uncertainty\s+-setup\s+([\d.]+)"),
                         ("hold_uncertainty", r"set_clock_uncertainty\s+-hold\s+([\d.]+)"),
                         ("load", r"set_load\s+([\d.]+)"),
                         ("early_derate", r"^set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s*$"),
                         ("late_derate", r"^set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$")):
        match = re.search(pattern, text, re.M)
        if not match:
            fail(1, f"{path}: no {key}")
        found[key] = float(match.group(1))
    drivers = re.findall(r"^set_driving_cell\s.*$", text, re.M)
    found["driver"] = None
    if len(drivers) > 1:
        fail(1, f"{path}: {len(drivers)} driving cells, where one for every input is read")
    if drivers:
        cell = re.search(r"-lib_cell\s+(\S+)", drivers[0])
        pin = re.search(r"-pin\s+(\S+)", drivers[0])
        transition = re.search(r"-input_transition_(?:rise|fall)|-input_transition\s+([\d.]+)", drivers[0])
        if not (cell and pin) or not re.search(r"\[all_inputs\]\s*$", drivers[0]):
            fail(1, f"{path}: cannot read '{drivers[0]}'")
        if transition and transition.group(1) is None:
            fail(1, f"{path}: cannot read '{drivers[0]}'")
        found["driver"] = (cell.group(1), pin.group(1), float(transition.group(1)) if transition else 0.0)
    return found


def clock_arrivals(path):
    """Late and early arrival of the clock at the first loads of its port."""
    values = {}
    try:
        for line in open(path).read().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("clock_port_late_ps", "clock_port_early_ps"):
                values[words[0]] = float(words[1])
    except (OSError, ValueError) as error:
        fail(1, f"{path}: {error}")
    if len(values) != 2:
        fail(1, f"{path}: no clock_port_late_ps and clock_port_early_ps")
    return values["clock_port_late_ps"], values["clock_port_early_ps"]


def derate_of(sdc, check):
    return sdc["late_derate" if check == "setup" else "early_derate"]


def compare(model, flat, check, sdc, clock_slew, driver, input_driver):
    """Per port: (flat slack, slack by the model's arc) for setup or hold, or a reason for none. The flat
    run drives the clock port through the constraints' driving cell, which the model leaves to its user:
    its delay (late, early) comes ahead of every arc of the model."""
    late, early = driver
    results = {}
    for port, row in flat.items():
        if port == "clk":
            continue
        arcs = model[port]["arcs"]
        slack = row["slack_max" if check == "setup" else "slack_min"]
        if math.isinf(slack):
            results[port] = (None, None, "untimed flat")
            continue
        # an input without an input delay (the asynchronous reset) is bounded by a maximum delay instead
        if row["direction"] == "input" and check == "setup" and row["arrival_max"] == 0.0:
            results[port] = (None, None, "no input delay")
            continue
        data_slew = row["slew_max"]
        if row["direction"] == "input":
            kind = check
            if kind not in arcs:
                results[port] = (slack, None, f"no {kind} arc")
                continue
            constraint = max(table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                             for table in arcs[kind])
            # flat timing's arrival at an input is the external delay alone. The driving cell adds its delay
            # into the port's load less its delay unloaded, as the timer counts it, and a timer that reads
            # the model finds that load in the pin's capacitance
            arrival = row["arrival_max" if check == "setup" else "arrival_min"]
            if input_driver is not None:
                tables, transition = input_driver
                load = model[port]["capacitance"]
                delays = [derate_of(sdc, check) * (table.lookup(input_net_transition=transition, total_output_net_capacitance=load)
                                                   - table.lookup(input_net_transition=transition, total_output_net_capacitance=0.0))
                          for table in tables]
                arrival += max(delays) if check == "setup" else min(delays)
            # the model's constraint arcs leave out the clock uncertainty, which the flat slack holds
            if check == "setup":
                model_slack = sdc["period"] + early - sdc["setup_uncertainty"] - constraint - arrival
            else:
                model_slack = arrival - late - constraint - sdc["hold_uncertainty"]
        else:
            kind = "late" if check == "setup" else "early"
            if kind not in arcs:
                results[port] = (slack, None, f"no {kind} arc")
                continue
            # the model's clock-to-output arcs hold no on-chip variation: the user's derate on cell delays
            # applies to them as to any cell, and is applied here in the same way. The output's own
            # capacitance (its wire inside) counts into the load, as the tables' first index shows
            derate = derate_of(sdc, check)
            load = sdc["load"] + model[port]["capacitance"]
            delays = [derate * table.lookup(input_net_transition=clock_slew, total_output_net_capacitance=load)
                      for table in arcs[kind]]
            if check == "setup":
                required = row["arrival_max"] + slack
                model_slack = required - late - max(delays)
            else:
                required = row["arrival_min"] - slack
                model_slack = early + min(delays) - required
        results[port] = (slack, model_slack, "")
    return results


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", nargs=3, required=True, metavar=("LIB", "CLOCK", "FLAT"))
    parser.add_argument("--fast", nargs=3, required=True, metavar=("LIB", "CLOCK", "FLAT"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--driver-slow", metavar="LIB")
    parser.add_argument("--driver-fast", metavar="LIB")
    parser.add_argument("--out")
    parser.add_argument("--tolerance", type=float, default=None)
    args = parser.parse_args()

    sdc = constraints(args.sdc)
    rows = []
    worst_optimism = (-math.inf, "")
    for check, (lib, clock, folder), driver_lib in (("setup", args.slow, args.driver_slow),
                                                    ("hold", args.fast, args.driver_fast)):
        model = model_arcs(lib)
        input_driver = None
        if sdc["driver"] is not None:
            cell, pin, transition = sdc["driver"]
            if driver_lib is None:
                fail(1, f"{args.sdc} drives the inputs through {cell}, whose library is not given for {check}")
            input_driver = (driver_arcs(driver_lib, cell, pin), transition)
        ports = f"{folder}/top_ports.tsv"
        flat = flat_ports(ports)
        flat_late, flat_early = clock_arrivals(f"{folder}/summary.txt")
        model_late, model_early = clock_arrivals(clock)
        driver = (flat_late - model_late, flat_early - model_early)
        missing = sorted(set(flat) ^ set(model))
        if missing:
            fail(2, f"{len(missing)} ports in only one of {lib} and {ports}: {' '.join(missing[:6])}")
        if "clk" not in flat:
            fail(1, f"{ports}: no clk port")
        clock_slew = flat["clk"]["slew_max"]
        results = compare(model, flat, check, sdc, clock_slew, driver, input_driver)
        print(f"{check}: the clock driver adds {driver[0]:.1f} ps late and {driver[1]:.1f} ps early ahead of the model")
        buses = {}
        for port, result in results.items():
            buses.setdefault(bus_of(port), []).append((port, flat[port]["direction"]) + result)
        for bus, members in buses.items():
            timed = [member for member in members if member[3] is not None]
            reasons = sorted({member[4] for member in members if member[4]})
            if timed:
                worst_flat = min(timed, key=lambda member: member[2])
                worst_model = min(timed, key=lambda member: member[3])
                differences = [member[3] - member[2] for member in timed]
                optimism = max(differences)
                if optimism > worst_optimism[0]:
                    worst_optimism = (optimism, f"{check} {timed[differences.index(optimism)][0]}")
                rows.append((check, bus, members[0][1], len(members), len(timed), f"{worst_flat[2]:.1f}",
                             f"{worst_model[3]:.1f}", f"{min(differences):.1f}", f"{optimism:.1f}",
                             " ".join(reasons)))
            else:
                rows.append((check, bus, members[0][1], len(members), 0, "", "", "", "", " ".join(reasons)))

    header = ("check", "bus", "direction", "bits", "compared", "flat_worst_ps", "model_worst_ps",
              "difference_min_ps", "difference_max_ps", "not_compared")
    lines = ["\t".join(header)] + ["\t".join(str(value) for value in row) for row in rows]
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# generated by scripts/liberty_vs_flat.py; difference = slack by the model minus flat slack\n")
            stream.write("\n".join(lines) + "\n")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"most optimistic port of the model: {worst_optimism[1]}, {worst_optimism[0]:+.1f} ps against flat timing")
    if args.tolerance is not None and worst_optimism[0] > args.tolerance:
        fail(3, f"the model is optimistic by more than {args.tolerance} ps at {worst_optimism[1]}")


if __name__ == "__main__":
    main()

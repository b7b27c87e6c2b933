#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_NAME = re.compile(r"^([A-Z0-9]+?)(?:x[0-9A-Za-z]*)?_ASAP7_75t_(?:R|L|SL|SRAM)$")
LOGIC_FAMILY = re.compile(r"^(A2O1A1I|A2O1A1O1I|AND[2-5]|AO[0-9]+|AOI[0-9]+|MAJI?|NAND[2-5]|NOR[2-5]|O2A1O1I|"
                          r"OA[0-9]+|OAI[0-9]+|OR[2-5]|XNOR2|XOR2)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
SCAN_FLOPS = {"SDFH", "SDFL"}
SCAN_FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
OTHER_OUTPUTS = {"FA": {"CON", "SN"}, "HA": {"CON", "SN"}, "ICG": {"GCLK"}, "TIEHI": {"H"}, "TIELO": {"L"},
                 "DFFHQN": {"QN"}, "DFFLQN": {"QN"}, "DFFASRHQN": {"QN"}, "DFFHQ": {"Q"}, "DFFLQ": {"Q"},
                 "DHL": {"Q"}, "DLL": {"Q"}}
PHYSICAL = {"DECAP", "FILLER", "TAPCELL"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;:.=\#~])
  | (?P<other>.)
""", re.S | re.X)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
NOT_STRUCTURAL = {"reg", "logic", "always", "always_ff", "always_comb", "initial", "parameter", "localparam",
                  "function", "task", "generate", "specify", "defparam", "genvar", "for", "if"}


class InputError(Exception):
    pass


def count(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


class Cell:
    def __init__(self, kind, outputs=(), inverting=False):
        self.kind = kind
        self.outputs = set(outputs)
        self.inverting = inverting


def classify(cell_type):
    if cell_type == "assign":
        return Cell("buffer", {"Y"})
    if cell_type == "constant":
        return Cell("constant", {"Y"})
    match = CELL_NAME.match(cell_type)
    family = match.group(1) if match else None
    if family in BUFFERS:
        return Cell("buffer", {"Y"})
    if family in INVERTERS:
        return Cell("buffer", {"Y"}, inverting=True)
    if family in SCAN_FLOPS:
        return Cell("scan flop", {"QN"})
    if family in PHYSICAL:
        return Cell("physical")
    if family in OTHER_OUTPUTS:
        return Cell("logic", OTHER_OUTPUTS[family])
    if family and LOGIC_FAMILY.match(family):
        return Cell("logic", {"Y"})
    return Cell("unknown")


# netlist reading

class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = self.scan(text)
        self.current = next(self.items, None)

    def scan(self, text):
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise InputError(f"{self.path}:{line}: cannot read {value!r}")
            if kind not in ("space", "comment"):
                yield kind, value, line
            line += value.count("\n")

    def peek(self):
        return self.current[1] if self.current else None

    def line(self):
        return self.current[2] if self.current else "end"

    def fail(self, message):
        raise InputError(f"{self.path}:{self.line()}: {message}")

    def take(self, *kinds):
        if self.current is None:
            self.fail("unexpected end of file")
        kind, value, _ = self.current
        if kinds and kind not in kinds:
            self.fail(f"unexpected {value!r}")
        self.current = next(self.items, None)
        return value

    def expect(self, value):
        if self.peek() != value:
            self.fail(f"expected {value!r}, found {self.peek()!r}")
        return self.take()

    def accept(self, value):
        if self.peek() == value and self.current[0] in ("symbol", "name"):
            self.take()
            return True
        return False


def identifier(text):
    if text.startswith("\\"):
        body = text[1:]
        return body if PLAIN_NAME.match(body) else text
    return text


def constant_bits(tokens, text):
    match = re.match(r"^([0-9]*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)$", text)
    if not match or not match.group(1):
        tokens.fail(f"unsized number {text!r} in a connection")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            tokens.fail(f"cannot read {text!r}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * size
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(size)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def index(tokens):
    text = tokens.take("number")
    if not text.isdigit():
        tokens.fail(f"expected a bit index, found {text!r}")
    return int(text)


def expression(tokens, ranges):
    """The bits of a connection or assign operand, most significant first."""
    if tokens.accept("{"):
        if tokens.current and tokens.current[0] == "number" and tokens.current[1].isdigit():
            copies = index(tokens)
            tokens.expect("{")
            inner = expression(tokens, ranges)
            while tokens.accept(","):
                inner += expression(tokens, ranges)
            tokens.expect("}")
            tokens.expect("}")
            return inner * copies
        bits = expression(tokens, ranges)
        while tokens.accept(","):
            bits += expression(tokens, ranges)
        tokens.expect("}")
        return bits
    if tokens.current and tokens.current[0] == "number":
        return constant_bits(tokens, tokens.take())
    base = identifier(tokens.take("name", "escaped"))
    if tokens.accept("["):
        high = index(tokens)
        low = index(tokens) if tokens.accept(":") else high
        tokens.expect("]")
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if base in ranges:
        high, low = ranges[base]
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    return [base]


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.header = []
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def declare(self, name, direction, span):
        if span:
            self.ranges[name] = span
        if direction:
            self.directions[name] = direction

    def port_bits(self):
        bits = {}
        for name, direction in self.directions.items():
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    bits[f"{name}[{bit}]"] = direction
            else:
                bits[name] = direction
        return bits


def declaration(tokens, direction):
    if direction:
        tokens.accept("wire")
    tokens.accept("signed")
    span = None
    if tokens.accept("["):
        high = index(tokens)
        tokens.expect(":")
        low = index(tokens)
        tokens.expect("]")
        span = (high, low)
    names = [identifier(tokens.take("name", "escaped"))]
    while tokens.peek() == ",":
        tokens.take()
        if tokens.peek() in ("input", "output", "inout"):
            break
        names.append(identifier(tokens.take("name", "escaped")))
    return names, span


def read_module(tokens):
    line = tokens.line()
    module = Module(identifier(tokens.take("name", "escaped")), line)
    if tokens.peek() == "#":
        tokens.fail("parameters in a netlist")

    # port list, plain or with directions
    if tokens.accept("("):
        while tokens.peek() != ")":
            if tokens.peek() in ("input", "output", "inout"):
                direction = tokens.take()
                names, span = declaration(tokens, direction)
                for name in names:
                    module.declare(name, direction, span)
                    module.header.append(name)
                if tokens.peek() == ",":
                    tokens.take()
                continue
            module.header.append(identifier(tokens.take("name", "escaped")))
            if not tokens.accept(","):
                break
        tokens.expect(")")
    tokens.expect(";")

    # items
    while True:
        word = tokens.peek()
        if word is None:
            tokens.fail(f"module {module.name} has no endmodule")
        if word == "endmodule" and tokens.current[0] == "name":
            tokens.take()
            break
        if tokens.current[0] == "name" and word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            tokens.take()
            direction = word if word in ("input", "output", "inout") else None
            names, span = declaration(tokens, direction)
            tokens.expect(";")
            for name in names:
                module.declare(name, direction, span)
                if word.startswith("supply"):
                    module.instances.append((f"{word} {name}", "constant", tokens.line(),
                                             {"Y": [name]}))
            continue
        if tokens.current[0] == "name" and word == "assign":
            tokens.take()
            while True:
                line = tokens.line()
                target = expression(tokens, module.ranges)
                tokens.expect("=")
                if tokens.peek() == "~":
                    tokens.fail("only plain nets and constants are read on the right of an assign")
                source = expression(tokens, module.ranges)
                if len(target) != len(source):
                    tokens.fail(f"assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    if right.startswith("'"):
                        module.instances.append((f"assign {left}", "constant", line, {"Y": [left]}))
                    else:
                        module.instances.append((f"assign {left}", "assign", line, {"A": [right], "Y": [left]}))
                if not tokens.accept(","):
                    break
            tokens.expect(";")
            continue
        if tokens.current[0] == "name" and word in NOT_STRUCTURAL:
            tokens.fail(f"{word!r} is not part of a structural netlist")
        read_instance(tokens, module)
    return module


def read_instance(tokens, module):
    line = tokens.line()
    cell_type = identifier(tokens.take("name", "escaped"))
    if tokens.peek() == "#":
        tokens.fail(f"parameters on an instance of {cell_type}")
    name = tokens.take("name", "escaped")
    if tokens.peek() == "[":
        tokens.fail(f"instance array {name}")
    tokens.expect("(")
    pins = {}
    if tokens.peek() != ")":
        while True:
            if tokens.peek() != ".":
                tokens.fail(f"instance {name} connects by position, which cannot be traced")
            tokens.take()
            pin = tokens.take("name", "escaped")
            tokens.expect("(")
            if tokens.peek() != ")":
                if pin in pins:
                    tokens.fail(f"pin {pin} of {name} connected twice")
                pins[pin] = expression(tokens, module.ranges)
            tokens.expect(")")
            if not tokens.accept(","):
                break
    tokens.expect(")")
    tokens.expect(";")
    module.instances.append((name, cell_type, line, pins))


def read_netlist(path, wanted):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    tokens = Tokens(path, path.read_text(errors="replace"))
    modules = {}
    while tokens.peek() is not None:
        if tokens.peek() != "module":
            tokens.fail(f"expected 'module', found {tokens.peek()!r}")
        tokens.take()
        module = read_module(tokens)
        if module.name in modules:
            raise InputError(f"{path}:{module.line}: module {module.name} defined twice")
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module")
    name = wanted or (path.stem if path.stem in modules else None)
    if name is None and len(modules) == 1:
        name = next(iter(modules))
    if name not in modules:
        raise InputError(f"{path}: no module {name or path.stem} among {' '.join(sorted(modules))}")
    module = modules[name]
    for port in module.header:
        if port not in module.directions:
            raise InputError(f"{path}:{module.line}: port {port} of {name} has no direction")
    return module


# connectivity

class Netlist:
    def __init__(self, module):
        self.name = module.name
        self.ports = module.port_bits()
        self.instances = []
        self.cells = {}
        self.loads = defaultdict(list)
        for name, cell_type, line, connections in module.instances:
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            number = len(self.instances)
            self.instances.append((name, cell_type, line, pins))
            if cell_type not in self.cells:
                self.cells[cell_type] = classify(cell_type)
            for pin, net in pins.items():
                if not net.startswith("'"):
                    self.loads[net].append((number, pin))

    def cell(self, number):
        return self.cells[self.instances[number][1]]

    def label(self, number, pin=None):
        name, cell_type, _, _ = self.instances[number]
        return f"{name}{'/' + pin if pin else ''} ({cell_type})"

    def drivers(self, net, problems):
        """Output pins and input ports on a net; None where an unknown cell leaves it open."""
        found = [("port", net)] if self.ports.get(net) in ("input", "inout") else []
        for number, pin in self.loads.get(net, []):
            cell = self.cell(number)
            if cell.kind == "unknown":
                problems.append(f"net {net}: cell type {self.instances[number][1]} of {self.instances[number][0]} "
                                f"is unknown, so its pin {pin} cannot be placed")
                return None
            if pin in cell.outputs:
                found.append((number, pin))
        return found


def buffer_pins(netlist, number, problems):
    name, cell_type, line, pins = netlist.instances[number]
    if set(pins) - {"A", "Y"} or "A" not in pins:
        problems.append(f"line {line}: {name} ({cell_type}) has pins {' '.join(sorted(pins))}, expected A and Y")
        return None
    return pins


def trace_chain(netlist, bit, problems, breaks):
    """Flops reached from a scan input bit through buffers and inverters, with the path to each."""
    parent = {bit: None}
    queue = [bit]
    flops = []
    sinks = 0
    for net in queue:
        drivers = netlist.drivers(net, problems)
        if drivers is None:
            continue
        if len(drivers) != 1:
            problems.append(f"net {net} on the path from {bit} has {len(drivers)} drivers: "
                            + ", ".join(driver[1] if driver[0] == "port" else netlist.label(*driver)
                                        for driver in drivers))
            continue
        if net != bit and net in netlist.ports:
            breaks.append(f"{path_text(netlist, parent, net)} ({netlist.ports[net]} port)")
            sinks += 1
        for number, pin in netlist.loads.get(net, []):
            if (number, pin) == drivers[0]:
                continue
            cell = netlist.cell(number)
            sinks += 1
            if cell.kind == "buffer" and pin == "A":
                pins = buffer_pins(netlist, number, problems)
                if pins is None:
                    continue
                output = pins.get("Y")
                if output is None or output.startswith("'"):
                    continue
                # a second way into a net shows up as a second driver there
                if output in parent:
                    continue
                parent[output] = (net, number)
                queue.append(output)
            elif cell.kind == "scan flop" and pin == "SI":
                name, cell_type, line, pins = netlist.instances[number]
                if set(pins) - SCAN_FLOP_PINS:
                    problems.append(f"line {line}: {name} ({cell_type}) has pins {' '.join(sorted(pins))}, "
                                    f"expected {' '.join(sorted(SCAN_FLOP_PINS))}")
                    continue
                flops.append((number, net))
            else:
                breaks.append(f"{path_text(netlist, parent, net)} > {netlist.label(number, pin)}")
    return flops, parent, sinks


def path_text(netlist, parent, net):
    steps = []
    while parent[net] is not None:
        previous, number = parent[net]
        steps.append(f"{netlist.instances[number][0]} ({netlist.instances[number][1]}) > {net}")
        net = previous
    steps.append(net)
    return " > ".join(reversed(steps))


def path_cells(netlist, parent, net):
    buffers = inverters = 0
    while parent[net] is not None:
        net, number = parent[net]
        if netlist.cell(number).inverting:
            inverters += 1
        else:
            buffers += 1
    return buffers, inverters


def trace_enable(netlist, number, enable, problems, breaks):
    """Buffers and inverters between the scan enable port and a flop's SE pin, or None."""
    flop = netlist.instances[number][0]
    net = netlist.instances[number][3].get("SE")
    if net is None:
        breaks.append(f"SE of {flop} is unconnected")
        return None
    if net.startswith("'"):
        breaks.append(f"SE of {flop} is tied to {net[1:]}")
        return None
    cells = []
    route = [f"{flop}/SE"]
    seen = set()
    while True:
        if net in seen:
            breaks.append(f"SE of {flop} comes from a loop at net {net}")
            return None
        seen.add(net)
        drivers = netlist.drivers(net, problems)
        if drivers is None:
            return None
        if len(drivers) > 1:
            problems.append(f"net {net} on the enable of {flop} has {len(drivers)} drivers")
            return None
        if not drivers:
            breaks.append(f"SE of {flop} is undriven at net {net} ({' < '.join(route)})")
            return None
        driver = drivers[0]
        if driver[0] == "port":
            if net != enable:
                breaks.append(f"SE of {flop} comes from port {net}, not {enable}")
                return None
            break
        cell = netlist.cell(driver[0])
        if cell.kind != "buffer":
            route.append(netlist.label(*driver))
            breaks.append(f"SE of {flop} is driven through logic: {' < '.join(route)}")
            return None
        pins = buffer_pins(netlist, driver[0], problems)
        if pins is None:
            return None
        route.append(netlist.label(driver[0]))
        cells.append(driver[0])
        net = pins["A"]
        if net.startswith("'"):
            breaks.append(f"SE of {flop} is tied to {net[1:]} through {' < '.join(route)}")
            return None
    inverters = sum(1 for cell in cells if netlist.cell(cell).inverting)
    if inverters % 2:
        breaks.append(f"SE of {flop} comes from {enable} through {count(inverters, 'inverter')}: "
                      f"{' < '.join(route)} < {enable}")
        return None
    return cells, route + [enable]


def check(path, arguments):
    problems = []
    breaks = []
    module = read_netlist(path, arguments.module)
    netlist = Netlist(module)
    print(f"{netlist.name} ({path})")

    # ports
    chains = sorted((bit for bit, direction in netlist.ports.items()
                     if re.match(rf"^{re.escape(arguments.scan_in)}(\[[0-9]+\])?$", bit)),
                    key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    if not chains:
        raise InputError(f"{path}: module {netlist.name} has no port {arguments.scan_in}")
    for bit in chains:
        if netlist.ports[bit] != "input":
            raise InputError(f"{path}: {bit} is an {netlist.ports[bit]}, not an input")
    if netlist.ports.get(arguments.scan_enable) != "input":
        raise InputError(f"{path}: module {netlist.name} has no one-bit input {arguments.scan_enable}")

    # scan inputs forward, enables back
    rows = []
    passed = set()
    enable_cells = set()
    paths = []
    for bit in chains:
        before = len(breaks), len(problems)
        flops, parent, sinks = trace_chain(netlist, bit, problems, breaks)
        for _, number in filter(None, parent.values()):
            passed.add(number)
        if not flops and (len(breaks), len(problems)) == before:
            problems.append(f"{bit} has no sink" if not sinks else f"{bit} reaches only unconnected buffers")
        for number, net in flops:
            paths.append(f"{path_text(netlist, parent, net)} > {netlist.label(number, 'SI')}")
            counts = ("-", "-")
            enable = trace_enable(netlist, number, arguments.scan_enable, problems, breaks)
            if enable is not None:
                cells, route = enable
                enable_cells.update(cells)
                inverters = sum(1 for cell in cells if netlist.cell(cell).inverting)
                counts = (len(cells) - inverters, inverters)
                paths.append(" < ".join(route))
            rows.append((bit, netlist.instances[number][0], *path_cells(netlist, parent, net), *counts))

    # table
    headings = ("chain", "flop", "buffers", "inverters", "enable buffers", "enable inverters")
    widths = [max([len(str(row[column])) for row in rows] + [len(headings[column])]) for column in range(6)]
    print("  " + "  ".join(heading.ljust(widths[column]) if column < 2 else heading.rjust(widths[column])
                           for column, heading in enumerate(headings)))
    for row in rows:
        print("  " + "  ".join(str(value).ljust(widths[column]) if column < 2 else str(value).rjust(widths[column])
                               for column, value in enumerate(row)))
    if arguments.paths:
        for line in paths:
            print(f"  path: {line}")
    for line in breaks:
        print(f"  FAIL: {line}")
    for line in problems:
        print(f"  error: {line}")
    unknown = sorted(cell_type for cell_type, cell in netlist.cells.items() if cell.kind == "unknown")
    if unknown:
        print(f"  note: cell types not classified: {' '.join(unknown)}")

    # summary
    inverters = sum(1 for number in passed if netlist.cell(number).inverting)
    enable_inverters = sum(1 for number in enable_cells if netlist.cell(number).inverting)
    verdict = "cannot check" if problems else "FAIL" if breaks else "pass"
    print(f"{netlist.name}: {verdict}, {count(len(chains), 'chain')} traced, {count(len(rows), 'flop')} reached, "
          f"{count(len(passed) - inverters, 'buffer')} and {count(inverters, 'inverter')} passed from "
          f"{arguments.scan_in}, {count(len(enable_cells) - enable_inverters, 'buffer')} and "
          f"{count(enable_inverters, 'inverter')} from {arguments.scan_enable} to their enables, "
          f"{len(breaks)} {'path breaks' if len(breaks) == 1 else 'paths break'} the rule")
    return 2 if problems else 1 if breaks else 0


def main():
    parser = argparse.ArgumentParser(
        description="Shows that every scan input bit of a partition netlist reaches, through buffers and inverters "
                    "only, nothing but the scan inputs of scan flops whose enable comes from the scan enable port "
                    "without inversion. Exits 1 on a path that breaks this, 2 on an input it cannot check.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--module", metavar="NAME", help="module to check (default: the file's stem, or its only one)")
    parser.add_argument("--scan-in", default="scan_in", metavar="PORT")
    parser.add_argument("--scan-enable", default="scan_en", metavar="PORT")
    parser.add_argument("--paths", action="store_true", help="print each path traced")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.netlists:
        try:
            result = check(path, arguments)
        except (InputError, OSError, UnicodeError) as error:
            print(f"scan paths: error: {error}")
            result = 2
        status = max(status, result)
    return status


if __name__ == "__main__":
    sys.exit(main())

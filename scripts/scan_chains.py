#!/usr/bin/env python3
"""Traces the scan chains of a placed netlist, through the partitions at the top, for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
FOLLOW = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")

# top chains that pass through a partition: (first chain, instance, partition chain count)
TOP_PASSES = [(8 + 8 * index, f"u_slice{index}", 8) for index in range(4)] + [(40, "u_copy", 8)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.instances = {}
        self.loads = {}
        self.parse(Path(path).read_text())

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, tokens):
        # one connection expression, most significant bit first
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.bits(part)
        name = tokens[0]
        if name[0].isdigit():
            return [None] * int(name.split("'")[0])
        name = name[1:] if name.startswith("\\") else name
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in ("input", "output", "inout", "wire"):
                body = statement[1:]
                bus = None
                if body and body[0] == "[":
                    bus = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if bus:
                        self.buses[name] = bus
                    if head != "wire":
                        self.ports[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                for target, source in zip(left, right):
                    if source is not None and target != source:
                        self.alias[target] = source
            elif len(statement) > 2 and statement[2] == "(":
                master = statement[0]
                name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = statement[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while end < len(statement):
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = self.bits(statement[start:end])
                        position = end + 1
                    else:
                        position += 1
                self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if net is not None:
                        self.loads.setdefault(self.root(net), []).append((name, pin, bit))

    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]

    def next_stops(self, net, stop_instances):
        # from a net through buffers and inverters to the next scan input, partition pin or scan output
        found = []
        frontier = [(self.root(net), 0, 0)]
        visited = set()
        out_ports = {self.root(bit): bit for bit in self.port_bits("scan_out")}
        while frontier:
            net, inversions, cells = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in out_ports:
                found.append(("port", out_ports[net], None, inversions, cells))
            for inst, pin, bit in self.loads.get(net, []):
                master, pins = self.instances[inst]
                if inst in stop_instances and pin == "scan_in":
                    found.append(("partition", inst, bit, inversions, cells))
                elif master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, None, inversions, cells))
                elif FOLLOW.match(master) and pin == "A":
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        flip = 1 if master.startswith(("INV", "CKINV")) else 0
                        frontier.append((self.root(output), inversions + flip, cells + 1))
        return found


def trace(netlist, chain, partitions, problems):
    """Returns the flops of one chain in shift order, the inversion count and the repeater count."""
    start = f"scan_in[{chain}]"
    net = start
    order = []
    inversions = 0
    cells = 0
    seen = set()
    while True:
        stops = netlist.next_stops(net, partitions)
        if len(stops) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, *_ in stops) or "nothing"
            problems.append(f"chain {chain}: after {len(order)} flops the path reaches {what}")
            return order, inversions, cells, False
        kind, name, bit, flips, repeaters = stops[0]
        inversions += flips
        cells += repeaters
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"chain {chain}: reaches {name}")
                return order, inversions, cells, False
            return order, inversions, cells, True
        if kind == "partition":
            inner, inner_chain = partitions[name], bit
            part_order, part_inversions, part_cells, complete = trace(inner, inner_chain, {}, problems)
            order += [f"{name}/{flop}" for flop in part_order]
            inversions += part_inversions
            cells += part_cells
            if not complete:
                problems.append(f"chain {chain}: broken inside {name} chain {inner_chain}")
                return order, inversions, cells, False
            net = netlist.instances[name][1]["scan_out"][::-1][inner_chain]
            if net is None:
                problems.append(f"chain {chain}: {name} scan_out[{inner_chain}] is open")
                return order, inversions, cells, False
            continue
        if name in seen:
            problems.append(f"chain {chain}: meets {name} twice")
            return order, inversions, cells, False
        seen.add(name)
        order.append(name)
        inversions += 1
        net = netlist.instances[name][1]["QN"][0]


def read_order(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            chain, flop = line.split("\t")[:2]
            # the database escapes the brackets of flattened names, the netlist escapes the whole name
            chains.setdefault(int(chain), []).append(flop.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by the stitching step")
    parser.add_argument("out", help="folder for chains.mem and chains.tsv")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST:ORDER",
                        help="a partition's placed netlist and chain order")
    parser.add_argument("--chains", type=int, default=None, help="expected chain count")
    arguments = parser.parse_args()

    problems = []
    if not Path(arguments.netlist).is_file():
        print(f"scan chains: {arguments.netlist} is missing")
        return 1
    netlist = Netlist(arguments.netlist)
    if netlist.module != arguments.level:
        problems.append(f"{arguments.netlist} holds module {netlist.module}, not {arguments.level}")
    orders = {}
    for module, path in [(arguments.level, arguments.order)] + [
            (item.split("=", 1)[0], item.rsplit(":", 1)[1]) for item in arguments.partition]:
        if Path(path).is_file():
            orders[module] = read_order(path)
        else:
            problems.append(f"no chain order {path}")

    modules = {}
    for item in arguments.partition:
        module, paths = item.split("=", 1)
        path = paths.split(":", 1)[0]
        if not Path(path).is_file():
            print(f"scan chains: {path} is missing")
            return 1
        modules[module] = Netlist(path)
    partitions = {}
    for name, (master, _) in netlist.instances.items():
        if master in modules:
            partitions[name] = modules[master]

    count = arguments.chains or len(netlist.port_bits("scan_in"))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    for chain in range(count):
        order, inversions, cells, complete = trace(netlist, chain, partitions, problems)
        expected = orders.get(arguments.level, {}).get(chain)
        via = "-"
        for first, instance, width in TOP_PASSES:
            if partitions and first <= chain < first + width:
                via = f"{instance}[{chain - first}]"
                master = netlist.instances.get(instance, ("?",))[0]
                expected = orders.get(master, {}).get(chain - first)
                order_names = [flop.split("/", 1)[1] if flop.startswith(instance + "/") else "!" + flop
                               for flop in order]
                break
        else:
            order_names = order
        if expected is None:
            if orders.get(arguments.level) is not None:
                problems.append(f"chain {chain}: no chain order for it")
        elif complete and order_names != expected:
            difference = next((index for index, (a, b) in enumerate(zip(order_names, expected)) if a != b),
                              min(len(order_names), len(expected)))
            problems.append(f"chain {chain}: traced {len(order)} flops, the chain order lists {len(expected)}; "
                            f"they part at position {difference}")
        table.append((chain, len(order), cells, inversions % 2, order[0] if order else "-",
                      order[-1] if order else "-", via))

    with open(out / "chains.tsv", "w") as handle:
        handle.write("chain\tflops\trepeaters\tinverts\tfirst\tlast\tthrough\n")
        for row in table:
            handle.write("\t".join(str(value) for value in row) + "\n")
    with open(out / "chains.mem", "w") as handle:
        for chain, flops, _, inverts, *_ in table:
            handle.write(f"{(inverts << 16) | flops:05x}\n")

    longest = max((row[1] for row in table), default=0)
    print(f"scan chains {arguments.level}: {len(table)} chains, {sum(row[1] for row in table)} flops, "
          f"the longest {longest}, {sum(row[3] for row in table)} inverting")
    for problem in problems:
        print(f"scan chains: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

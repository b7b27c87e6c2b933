#!/usr/bin/env python3
"""Writes the netlist that a routed level takes on in a functional ECO.

The patched RTL is synthesized without scan. This script gives every register of that netlist the cell that
the same register has in the routed start netlist, and stitches the scan flops in the start's chain order, so
that the layout's netlist update changes only the logic that the patch changed. Registers that the patch adds
are made scan flops and go to the end of the shortest chain.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
REGISTER = re.compile(r"^(DFFHQN|DFFLQN|DFFHQ|SDFH|SDFL)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def bracketed(name):
    return re.sub(r"([][])", r"\\\1", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def statements(text):
    # split at semicolons outside comments, keeping the character offsets
    position = 0
    for match in re.finditer(r"//[^\n]*|/\*.*?\*/|\\\S+|;", text, re.DOTALL):
        if match.group() == ";":
            yield position, match.end(), text[position:match.end()]
            position = match.end()


def parse(path):
    text = Path(path).read_text()
    instances = {}
    order = []
    for start, end, body in statements(text):
        tokens = [token for token in TOKEN.findall(body) if not token.startswith(("//", "/*"))]
        if len(tokens) < 4 or tokens[0] in KEYWORDS or tokens[2] != "(":
            continue
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth = 0
                expression = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                pins[pin] = "".join(plain(token) if token.startswith("\\") else token for token in expression)
            index += 1
        instances[name] = Instance(master, name, pins, start, end)
        order.append(name)
    return text, instances, order


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"eco target: {path}:{number}: not a chain line: {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="netlist of the patched RTL")
    parser.add_argument("start", help="netlist of the routed start")
    parser.add_argument("chains", help="scan chain order of the start")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--anchors-out", required=True)
    args = parser.parse_args()

    text, synth, synth_order = parse(args.synth)
    _, start, _ = parse(args.start)
    chains = read_chains(args.chains)

    registers = [name for name in synth_order if REGISTER.match(synth[name].master)]
    scan_flops = {name for name, inst in start.items() if inst.master.startswith("SDFH")}
    chained = {name for names in chains.values() for name in names}
    missing = sorted(chained - scan_flops)
    if missing:
        sys.exit(f"eco target: {len(missing)} chain flops are no scan flops of the start, first {missing[0]}")
    if chained != scan_flops:
        sys.exit(f"eco target: {len(scan_flops - chained)} scan flops of the start are on no chain")

    # kinds of the start, scan flops for new registers
    masters = {}
    added = []
    for name in registers:
        if name in start:
            if not REGISTER.match(start[name].master):
                sys.exit(f"eco target: {name} is a register here and a {start[name].master} in the start")
            masters[name] = start[name].master
        else:
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", synth[name].master)
            if not match:
                sys.exit(f"eco target: new register {name} is a {synth[name].master}, which has no scan twin")
            masters[name] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            added.append(name)
    removed = sorted(scan_flops - set(registers))

    # chains without removed registers; an added register follows the start's flop that shares the longest
    # name with it, another bit of its bus where there is one, so that it is placed and stitched beside it
    new_chains = {chain: [name for name in names if name in synth] for chain, names in chains.items()}
    anchors = {}
    candidates = sorted(name for names in new_chains.values() for name in names)
    for name in added:
        base = re.sub(r"\[\d+\][^\[]*$", "", name)
        siblings = [other for other in candidates if other.startswith(base + "[")]
        if siblings:
            anchors[name] = siblings[-1]
        else:
            anchors[name] = max(candidates, key=lambda other: (len(common_prefix(name, other)), other))
    for name in added:
        anchor = anchors[name]
        while anchor in anchors:
            anchor = anchors[anchor]
        for chain, names in new_chains.items():
            if anchor in names:
                position = names.index(anchor) + 1
                while position < len(names) and names[position] in anchors:
                    position += 1
                names.insert(position, name)
                break

    extra_wires = []
    scan_input = {}
    ends = {}
    for chain, names in sorted(new_chains.items()):
        previous = f"scan_in[{chain}]"
        for name in names:
            scan_input[name] = previous
            output = synth[name].pins.get("QN", "")
            if not output:
                output = f"eco1_scan_{name}"
                extra_wires.append(output)
                synth[name].pins["QN"] = output
            previous = output
        ends[chain] = previous

    # scan outputs: the tie cell that the RTL leaves on each is cut off
    drivers = {}
    for name in synth_order:
        for pin, net in synth[name].pins.items():
            if net.startswith("scan_out["):
                drivers.setdefault(net, []).append((name, pin))

    edits = []
    for name in registers:
        inst = synth[name]
        pins = dict(inst.pins)
        if masters[name].startswith("SDFH"):
            pins["SE"] = "scan_en"
            pins["SI"] = scan_input[name]
        body = f" {masters[name]} {escaped(name)} (" + ",\n    ".join(
            f".{pin}({escaped(net) if net else ''})" for pin, net in pins.items()) + ");"
        edits.append((inst.start, inst.end, "\n" + body))
    for chain in sorted(new_chains):
        port = f"scan_out[{chain}]"
        for name, pin in drivers.get(port, []):
            inst = synth[name]
            if REGISTER.match(inst.master):
                sys.exit(f"eco target: {port} comes from register {name}")
            cut = f"eco1_tie_{chain}"
            extra_wires.append(cut)
            inst.pins[pin] = cut
            body = f" {inst.master} {escaped(name)} (" + ",\n    ".join(
                f".{p}({escaped(n) if n else ''})" for p, n in inst.pins.items()) + ");"
            edits.append((inst.start, inst.end, "\n" + body))
    first_instance = min(inst.start for inst in synth.values())
    wires = "".join(f"\n  wire {escaped(net)};" for net in extra_wires)
    edits.append((first_instance, first_instance, wires))
    edits.sort()
    for first, second in zip(edits, edits[1:]):
        if first[1] > second[0]:
            sys.exit("eco target: two edits of one statement")

    pieces = []
    position = 0
    for begin, end, body in edits:
        pieces.append(text[position:begin])
        pieces.append(body)
        position = end
    rest = text[position:]
    tail = rest.rfind("endmodule")
    if tail < 0:
        sys.exit("eco target: no endmodule")
    buffers = "".join(f"  BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({escaped(ends[chain])}), "
                      f".Y(scan_out[{chain}]));\n" for chain in sorted(new_chains))
    pieces.append(rest[:tail] + buffers + rest[tail:])
    Path(args.out).write_text("".join(pieces))

    with open(args.chains_out, "w") as handle:
        for chain, names in sorted(new_chains.items()):
            for name in names:
                handle.write(f"{chain}\t{bracketed(name)}\n")
    with open(args.anchors_out, "w") as handle:
        for name in added:
            handle.write(f"{name}\t{anchors[name]}\n")
    print(f"eco target: {len(registers)} registers, {len(added)} added ({', '.join(added) or 'none'}), "
          f"{len(removed)} scan flops removed, {sum(len(n) for n in new_chains.values())} on "
          f"{len(new_chains)} chains")


if __name__ == "__main__":
    main()

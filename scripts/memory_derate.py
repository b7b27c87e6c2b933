#!/usr/bin/env python3
"""Memory derates from the kit's corner scaling, and their check against the constraints.

The memories have a typical view only. Their clock-to-output delay is scaled as the kit's own flops'
clock-to-output arcs scale from TT to SS and FF, at every table point, and the constraints' on-chip
variation comes on top. Exit 1 when a constraint file is less pessimistic than the derived figures,
2 when a library or a derate line cannot be read.
"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

CORNERS = ("TT", "SS", "FF")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def clock_to_output(text):
    """{(cell, pin, related, kind): [values]} for the edge-triggered arcs of every cell."""
    arcs = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[cell.end() - 1:block_end(text, cell.end() - 1) + 1]
        name = re.sub(r"_(TT|SS|FF)$", "", cell.group(1))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                arc = pin_body[timing.end() - 1:block_end(pin_body, timing.end() - 1) + 1]
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
                if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                    continue
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", arc).group(1)
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r"\s*\([^)]*\)\s*\{", arc)
                    if not found:
                        continue
                    group = arc[found.end() - 1:block_end(arc, found.end() - 1) + 1]
                    values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values.group(1))]
                    arcs[(name, pin.group(1), related, table)] = numbers
    return arcs


def kit_scaling(lib_dir, family, flavours):
    ratios = {"SS": [], "FF": []}
    files = {}
    for flavour in flavours:
        per_corner = {}
        for corner in CORNERS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise FileNotFoundError(f"expected one {family} {flavour} {corner} library in {lib_dir}, found {len(found)}")
            per_corner[corner] = clock_to_output(read_text(found[0]))
            files[(flavour, corner)] = found[0].name
        typical = per_corner["TT"]
        if not typical:
            raise ValueError(f"no clock-to-output arc in {files[(flavour, 'TT')]}")
        for key, values in typical.items():
            for corner in ("SS", "FF"):
                other = per_corner[corner].get(key)
                if other is None or len(other) != len(values):
                    raise ValueError(f"{key} has no matching table at {corner} ({flavour})")
                ratios[corner] += [scaled / base for base, scaled in zip(values, other) if base > 0]
    return ratios, files


def derived(ratios, late_variation, early_variation):
    slow_high = max(ratios["SS"])
    fast_low = min(ratios["FF"])
    fast_high = max(ratios["FF"])
    return {
        "delay_late": math.ceil(slow_high * late_variation * 100 - 1e-9) / 100,
        "delay_early": math.floor(fast_low * early_variation * 100 + 1e-9) / 100,
        "check_late": math.ceil(slow_high * late_variation * 100 - 1e-9) / 100,
        "check_early": math.ceil(fast_high * late_variation * 100 - 1e-9) / 100,
        "hold_slow": math.ceil(slow_high * late_variation * 100 - 1e-9) / 100,
    }


def sdc_derates(path, memories):
    """(global late and early cell derates, {(edge, kind): value} on the memories' lib cells)."""
    global_derates = {}
    memory_derates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("set_timing_derate"):
            continue
        parsed = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|cell_check|net_delay)(?:\s+\[get_lib_cells\s+\{?([^\]}]*)\}?\])?", line)
        if not parsed:
            raise ValueError(f"{path}:{number}: derate line not understood: {line}")
        edge, value, kind, cells = parsed.groups()
        if cells is None:
            global_derates[(edge, kind)] = float(value)
            continue
        for pattern in cells.split():
            name = pattern.split("/")[-1]
            if name not in memories:
                raise ValueError(f"{path}:{number}: derate on {name}, which is not a memory")
            memory_derates[(name, edge, kind)] = float(value)
    return global_derates, memory_derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--family", default="SEQ")
    parser.add_argument("--flavours", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--sdc", nargs="*", default=[], help="FILE=MEMORY[,MEMORY] pairs to check")
    parser.add_argument("--flat", nargs="*", default=[],
                        help="FILE=MEMORY[,MEMORY]: a flat-timing script that must give the SS hold bound")
    args = parser.parse_args()

    try:
        ratios, files = kit_scaling(args.lib_dir, args.family, args.flavours)
    except (OSError, ValueError, AttributeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    print(f"kit scaling of {args.family} clock-to-output arcs, {len(ratios['SS'])} table points in {', '.join(args.flavours)}")
    for corner in ("SS", "FF"):
        values = sorted(ratios[corner])
        print(f"  {corner}/TT: min {values[0]:.3f}, median {values[len(values) // 2]:.3f}, max {values[-1]:.3f}")

    failures = 0
    for entry in args.sdc:
        if "=" not in entry:
            print(f"error: {entry}: expected FILE=MEMORY[,MEMORY]", file=sys.stderr)
            return 2
        path, names = entry.split("=", 1)
        memories = names.split(",")
        try:
            global_derates, memory_derates = sdc_derates(path, memories)
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        late = global_derates.get(("late", "cell_delay"))
        early = global_derates.get(("early", "cell_delay"))
        if late is None or early is None:
            print(f"error: {path}: no design-wide cell derate", file=sys.stderr)
            return 2
        want = derived(ratios, late, 2 - late if early is None else early)
        print(f"{path}: on-chip variation {late:.2f} late, {early:.2f} early; derived for the memories: "
              f"delay {want['delay_late']:.2f} late, {want['delay_early']:.2f} early; "
              f"setup check {want['check_late']:.2f}, hold check {want['check_early']:.2f} at FF "
              f"and {want['hold_slow']:.2f} at SS")
        for memory in memories:
            for edge, kind, key, more in (("late", "cell_delay", "delay_late", True),
                                          ("early", "cell_delay", "delay_early", False),
                                          ("late", "cell_check", "check_late", True),
                                          ("early", "cell_check", "check_early", True)):
                have = memory_derates.get((memory, edge, kind))
                if have is None:
                    print(f"  FAIL {memory}: no -{edge} -{kind} derate (derived {want[key]:.2f})")
                    failures += 1
                elif (have < want[key] - 1e-9) if more else (have > want[key] + 1e-9):
                    print(f"  FAIL {memory}: -{edge} -{kind} {have:.2f}, less pessimistic than the derived {want[key]:.2f}")
                    failures += 1
                else:
                    print(f"  ok   {memory}: -{edge} -{kind} {have:.2f} (derived {want[key]:.2f})")
    want = derived(ratios, 1.05, 0.95)
    for entry in args.flat:
        if "=" not in entry:
            print(f"error: {entry}: expected FILE=MEMORY[,MEMORY]", file=sys.stderr)
            return 2
        path, names = entry.split("=", 1)
        try:
            _, memory_derates = sdc_derates(path, names.split(","))
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        for memory in names.split(","):
            have = memory_derates.get((memory, "early", "cell_check"))
            if have is None or have < want["hold_slow"] - 1e-9:
                print(f"  FAIL {memory}: {path} gives the SS hold check {have}, derived {want['hold_slow']:.2f}")
                failures += 1
            else:
                print(f"  ok   {memory}: {path} gives the SS hold check {have:.2f} (derived {want['hold_slow']:.2f})")

    if not args.sdc and not args.flat:
        print("error: nothing to check", file=sys.stderr)
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

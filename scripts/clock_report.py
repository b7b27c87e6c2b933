#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers, per level and flat: reads the clock arrival lists
that the final stage writes for each level alone (build/LEVEL/final/clocks.tsv) and that flat timing
writes for the whole engine (build/flat/CORNER/clocks.tsv, one group per partition instance). A flat
list also names the clock gate ahead of each register (columns gated and gate), so its groups are split
into free-running and gated registers, and each gate's mean is given against the free-running mean.

usage: clock_report.py TSV.. (exits 1 if a list is missing, empty, short of a column or has a line
that does not read)
"""
import csv
import math
import re
import sys
from collections import defaultdict

COLUMNS = ("level", "pin", "latency_ps")
SPARE_FLOP = re.compile(r"^(.*/)?spare_g\d+_\w+/CLK$")
GATE_COLUMNS = ("gated", "gate")


def fail(message):
    sys.exit(f"clock_report.py: {message}")


def read_list(path):
    """Rows of (group, latency, gate or None), and whether the list carries gates."""
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle, delimiter="\t"))
    except (OSError, csv.Error) as error:
        fail(f"{path}: {error}")
    if not lines:
        fail(f"no registers in {path}")
    header = lines[0]
    missing = [name for name in COLUMNS if name not in header]
    gate_columns = [name for name in GATE_COLUMNS if name in header]
    if gate_columns and len(gate_columns) != len(GATE_COLUMNS):
        missing += [name for name in GATE_COLUMNS if name not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    with_gates = bool(gate_columns)

    rows = []
    spares = 0
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            latency = float(row["latency_ps"])
        except ValueError:
            latency = math.nan
        # spare flops have their clock pins tied, so no clock reaches them
        if latency == -math.inf and SPARE_FLOP.match(row["pin"]):
            spares += 1
            continue
        if not math.isfinite(latency):
            fail(f"{path}:{number}: latency {row['latency_ps']!r}")
        gate = None
        if with_gates:
            gate = row["gate"]
            if row["gated"] not in ("0", "1") or (row["gated"] == "1") == (gate in ("", "-")):
                fail(f"{path}:{number}: gated {row['gated']!r} with gate {gate!r}")
            if row["gated"] == "0":
                gate = "-"
        rows.append((row["level"], latency, gate))
    if not rows:
        fail(f"no registers in {path}")
    if spares:
        print(f"{path}: {spares} spare flops with tied clock pins left out")
    return rows, with_gates


def print_row(path, width, group, clock, values):
    mean = sum(values) / len(values)
    print(f"{path:{width}} {group:10} {clock:6} {len(values):9d} {min(values):7.1f} {mean:7.1f} {max(values):7.1f} "
          f"{max(values) - min(values):6.1f}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    lists = [(path, *read_list(path)) for path in sys.argv[1:]]
    width = max(len(path) for path, _, _ in lists)

    print(f"{'file':{width}} {'group':10} {'clock':6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}   ps")
    for path, rows, with_gates in lists:
        groups = defaultdict(list)
        for group, latency, gate in rows:
            groups[group].append((latency, gate))
        for group, entries in sorted(groups.items()):
            if not with_gates:
                print_row(path, width, group, "all", [latency for latency, _ in entries])
                continue
            for clock, keep in (("free", lambda gate: gate == "-"), ("gated", lambda gate: gate != "-")):
                values = [latency for latency, gate in entries if keep(gate)]
                if values:
                    print_row(path, width, group, clock, values)
        if len(groups) > 1:
            print_row(path, width, "flat", "all", [latency for _, latency, _ in rows])

    # each gate's registers against the free-running ones of their group; the top lists every gate, a
    # partition only its worst
    gated_lists = [(path, rows) for path, rows, with_gates in lists if with_gates]
    if not gated_lists:
        return 0
    gate_width = max(len(gate) for _, rows in gated_lists for _, _, gate in rows)
    print()
    print(f"{'file':{width}} {'group':10} {'gate':{gate_width}} {'registers':>9} {'mean':>7} {'offset':>7}   ps, offset from the "
          "free-running mean")
    for path, rows in gated_lists:
        free = defaultdict(list)
        gates = defaultdict(lambda: defaultdict(list))
        for group, latency, gate in rows:
            if gate == "-":
                free[group].append(latency)
            else:
                gates[group][gate].append(latency)
        for group in sorted(gates):
            free_mean = sum(free[group]) / len(free[group]) if free[group] else math.nan
            means = {gate: sum(values) / len(values) for gate, values in gates[group].items()}
            ranked = sorted(means, key=lambda gate: (-abs(means[gate] - free_mean), gate))
            if group != "top":
                ranked = ranked[:1]
            for rank, gate in enumerate(ranked):
                label = "worst" if rank == 0 else ""
                print(f"{path:{width}} {group:10} {gate:{gate_width}} {len(gates[group][gate]):9d} {means[gate]:7.1f} "
                      f"{means[gate] - free_mean:7.1f}   {label}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())

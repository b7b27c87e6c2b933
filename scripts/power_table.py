#!/usr/bin/env python3
"""Power figures of the sign-off reports of each level, as one table in mW."""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

# figure, column heading
COLUMNS = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro (estimate)"),
]
CONDITION = re.compile(r"on the run (.+?), mode (\S+), corner (\S+)$")


class Unreadable(Exception):
    pass


class Incomplete(Exception):
    pass


def read_level(label, path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{label}: cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Incomplete(f"{label}: no figures in {path}")

    values = {}
    for name in [name for name, _ in COLUMNS] + ["workload_ns"]:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Incomplete(f"{label}: no figure {name} in {path}")
        values[name] = float(value)

    # the power check names the run, mode and corner in its total
    power = report.get("checks", {}).get("power", {})
    texts = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    match = CONDITION.search(texts[0]) if texts else None
    if not match:
        raise Incomplete(f"{label}: no run, mode and corner in the power check of {path}")
    return values, match.groups()


def milliwatts(value):
    return f"{value:,.1f}"


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [["level"] + [heading for _, heading in COLUMNS]] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def plain_table(title, rows):
    table = [["level"] + [heading for _, heading in COLUMNS]] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    lines = [title, ""]
    for row in table:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="LABEL=REPORT", help="a level's label and its report.json")
    parser.add_argument("--title", default="Power (mW)", help="the table's title, which should name the run")
    parser.add_argument("--plain", action="store_true", help="an aligned text table instead of a list-table")
    arguments = parser.parse_args()

    rows = []
    conditions = {}
    durations = set()
    try:
        for item in arguments.levels:
            label, separator, path = item.partition("=")
            if not separator or not label or not path:
                raise Unreadable(f"{item}: not LABEL=REPORT")
            values, condition = read_level(label, path)
            rows.append([label] + [milliwatts(values[name]) for name, _ in COLUMNS])
            conditions.setdefault(condition, []).append(label)
            durations.add(round(values["workload_ns"], 1))
    except Unreadable as error:
        print(f"power table: {error}", file=sys.stderr)
        return 2
    except Incomplete as error:
        print(f"power table: {error}", file=sys.stderr)
        return 1

    # one table holds one workload and corner
    if len(conditions) > 1 or len(durations) > 1:
        for (run, mode, corner), labels in conditions.items():
            print(f"power table: {', '.join(labels)} at run {run}, mode {mode}, corner {corner}", file=sys.stderr)
        print(f"power table: the levels differ in run, mode, corner or duration ({sorted(durations)} ns)",
              file=sys.stderr)
        return 1
    (run, mode, corner), = conditions
    duration, = durations

    lines = (plain_table if arguments.plain else list_table)(arguments.title, rows)
    note = (f"Power comes from the activity of the testbench run {run} ({duration:,.1f} ns) on the final netlist, "
            f"in mode {mode} at corner {corner}. The macro column is an estimate, since the memories' power is "
            f"the specification's estimate. A level that holds hardened partitions counts each of them as a "
            f"macro with the power of its own run.")
    lines += [""] + textwrap.wrap(note, 78)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Partition port budgets against flat timing: for each port group of a partition's sign-off
configuration, the time that flat timing gives the top's side of the boundary, the budget, and a new
budget that leaves each side half of the boundary path's flat slack. The runs must be of mode func, with
one folder at the slow corner and one at the fast.

usage: flat_budgets.py FLAT_DIR [FLAT_DIR..] [--period PS] [--uncertainty PS]
exits 1 if the top's side of a port exceeds its budget, a boundary path misses in flat timing, the setup
or hold WNS at the slow corner or the hold WNS at the fast corner is negative, or a corner's folder, its
summary or a figure in it is missing
"""
import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

JUDGED = {"slow": ("setup_wns_ps", "hold_wns_ps"), "fast": ("hold_wns_ps",)}
PERIOD_PS = 833.0
UNCERTAINTY_PS = 25.0
# pins that no budget covers: the clock, and the scan ports, which mode shift times
UNBUDGETED = ("clk", "scan_en", "scan_*")
LEVELS = {"u_slice0": "hpm_slice", "u_slice1": "hpm_slice", "u_slice2": "hpm_slice", "u_slice3": "hpm_slice",
          "u_copy": "hpm_copy"}


def port_entries(level, configs):
    with open(configs.get(level, f"signoff/{level}.toml"), "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    return [entry for entry in entries if "func" in entry.get("modes", ["func"]) and "input_ns" in entry]


def budget_of(entries, port, direction):
    for entry in entries:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            values = entry["input_ns" if direction == "input" else "output_ns"]
            return " ".join(entry["name"]), 1000.0 * values[1]
    return None, None


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value


def fault(message):
    print(f"flat_budgets.py: {message}", file=sys.stderr)


def read_summary(folder):
    path = f"{folder}/summary.txt"
    if not os.path.isdir(folder):
        fault(f"{folder}: no such folder")
        return None
    summary = {}
    try:
        with open(path) as handle:
            for index, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    fault(f"{path}:{index}: cannot read {line.strip()!r}")
                    return None
                summary[fields[0]] = fields[1]
    except OSError as error:
        fault(f"{path}: {error.strerror}")
        return None

    if summary.get("corner") not in JUDGED:
        fault(f"{path}: corner {summary.get('corner')}, expected slow or fast")
        return None
    if summary.get("mode", "func") != "func":
        fault(f"{path}: mode {summary['mode']}, expected func")
        return None
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name not in summary:
            fault(f"{path}: no {name}")
            return None
        if not math.isfinite(number(summary[name])):
            fault(f"{path}: {name} {summary[name]}")
            return None
    return summary


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def clock_figures(folder):
    latencies = defaultdict(list)
    for row in read_table(f"{folder}/clocks.tsv"):
        latencies[row["level"]].append(float(row["latency_ps"]))
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--period", type=float, default=PERIOD_PS)
    parser.add_argument("--uncertainty", type=float, default=UNCERTAINTY_PS)
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=FILE",
                        help="a partition's configuration, where it is not signoff/LEVEL.toml")
    args = parser.parse_args()
    configs = dict(pair.split("=", 1) for pair in args.config)

    failed = False
    corners = set()
    for folder in args.folders:
        summary = read_summary(folder)
        if summary is None:
            failed = True
            continue
        corner = summary["corner"]
        corners.add(corner)
        print(f"== {folder}: corner {corner}, setup WNS {summary['setup_wns_ps']} ps, "
              f"hold WNS {summary['hold_wns_ps']} ps")
        for name in JUDGED[corner]:
            if number(summary[name]) < 0:
                fault(f"{folder}: corner {corner}, {name} {summary[name]} is negative")
                failed = True
        if corner != "slow":
            continue

        try:
            latencies = clock_figures(folder)
            rows = read_table(f"{folder}/ports.tsv")
        except OSError as error:
            fault(f"{error.filename}: {error.strerror}")
            failed = True
            continue

        groups = {}
        unconstrained = 0
        for row in rows:
            instance = row["instance"]
            level = LEVELS[instance]
            port = re.sub(r"\[\d+\]$", "", row["pin"])
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in UNBUDGETED):
                continue
            direction = row["direction"]
            arrival, slack = number(row["arrival_max"]), number(row["slack_max"])
            if math.isnan(arrival) or math.isnan(slack):
                unconstrained += 1
                continue
            values = latencies[instance]
            mean = sum(values) / len(values)
            if direction == "input":
                outside = arrival - mean
            else:
                outside = mean + args.period - args.uncertainty - (arrival + slack)
            key = (level, direction, port)
            outside_worst, slack_worst = groups.get(key, (-math.inf, math.inf))
            groups[key] = (max(outside_worst, outside), min(slack_worst, slack))

        print(f"{'partition':10} {'dir':6} {'port':18} {'top side':>8} {'budget':>7} {'margin':>7} {'flat slack':>10} "
              f"{'new':>5}")
        proposals = defaultdict(lambda: {"input": -math.inf, "output": -math.inf})
        for (level, direction, port), (outside, slack) in sorted(groups.items()):
            entry, budget = budget_of(port_entries(level, configs), port, direction)
            if budget is None:
                continue
            margin = budget - outside
            proposed = 5.0 * math.ceil((outside + max(0.0, slack) / 2.0) / 5.0)
            proposals[(level, entry)][direction] = max(proposals[(level, entry)][direction], proposed)
            print(f"{level:10} {direction[:6]:6} {port:18} {outside:8.1f} {budget:7.0f} {margin:7.1f} {slack:10.1f} "
                  f"{proposed:5.0f}")
            if slack < 0 or margin < 0:
                fault(f"{level} {direction} {port}: margin {margin:.1f} ps, flat slack {slack:.1f} ps")
                failed = True
        print(f"{unconstrained} partition pins have no timed path through them")
        print("proposed budgets (ps), worst port of each group:")
        for (level, entry), values in sorted(proposals.items()):
            print(f"  {level} [{entry}]: input {values['input']:.0f}, output {values['output']:.0f}")

    for corner in JUDGED:
        if corner not in corners:
            fault(f"no {corner} corner among the folders")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

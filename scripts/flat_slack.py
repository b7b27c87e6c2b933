#!/usr/bin/env python3
"""Flat timing met: the setup and hold WNS of a slow-corner run and the hold WNS of a fast-corner run are
not negative, from the summary.txt that flat timing writes in each folder. Both runs must be of one mode.

usage: flat_slack.py SLOW_FOLDER FAST_FOLDER (exits 1 on negative slack, a missing folder or figure, or an
unreadable summary)
"""
import math
import os
import sys


def read_summary(folder, corner):
    path = f"{folder}/summary.txt"
    if not os.path.isdir(folder):
        sys.exit(f"flat_slack.py: {folder}: no such folder")
    summary = {}
    try:
        with open(path) as handle:
            for index, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise ValueError(f"line {index} does not read: {line.strip()!r}")
                summary[fields[0]] = fields[1]
        if summary.get("corner") != corner:
            raise ValueError(f"corner {summary.get('corner')}, expected {corner}")
    except (OSError, ValueError) as error:
        sys.exit(f"flat_slack.py: {path}: {error}")
    summary["mode"] = summary.get("mode", "func")
    return summary


def slack(folder, summary, name):
    path = f"{folder}/summary.txt"
    if name not in summary:
        sys.exit(f"flat_slack.py: {path}: no {name}")
    try:
        value = float(summary[name])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        sys.exit(f"flat_slack.py: {path}: {name} {summary[name]}")
    print(f"{folder}: mode {summary['mode']}, corner {summary['corner']}, {name} {value:.1f}")
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = sys.argv[1:]
    slow_summary = read_summary(slow, "slow")
    fast_summary = read_summary(fast, "fast")
    if slow_summary["mode"] != fast_summary["mode"]:
        sys.exit(f"flat_slack.py: mode {slow_summary['mode']} at the slow corner, {fast_summary['mode']} at the fast")

    figures = [
        ("slow", "setup_wns_ps", slack(slow, slow_summary, "setup_wns_ps")),
        ("slow", "hold_wns_ps", slack(slow, slow_summary, "hold_wns_ps")),
        ("fast", "hold_wns_ps", slack(fast, fast_summary, "hold_wns_ps")),
    ]
    negative = [f"{corner} {name} {value:.1f}" for corner, name, value in figures if value < 0]
    if negative:
        sys.exit(f"flat_slack.py: negative slack: {', '.join(negative)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

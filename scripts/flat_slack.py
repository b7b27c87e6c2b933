#!/usr/bin/env python3
"""Flat timing met: the setup WNS of a slow-corner run and the hold WNS of a fast-corner run are not
negative, from the summary.txt that flat timing writes in each folder.

usage: flat_slack.py SLOW_FOLDER FAST_FOLDER (exits 1 on negative slack or an unreadable summary)
"""
import math
import sys


def slack(folder, corner, name):
    path = f"{folder}/summary.txt"
    try:
        with open(path) as handle:
            summary = dict(line.split() for line in handle)
        if summary["corner"] != corner:
            raise ValueError(f"corner {summary['corner']}, expected {corner}")
        value = float(summary[name])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"flat_slack.py: {path}: {error!r}")
    if not math.isfinite(value):
        sys.exit(f"flat_slack.py: {path}: {name} {value}")
    print(f"{folder}: mode {summary.get('mode', 'func')}, corner {corner}, {name} {value:.1f}")
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    setup = slack(sys.argv[1], "slow", "setup_wns_ps")
    hold = slack(sys.argv[2], "fast", "hold_wns_ps")
    if setup < 0 or hold < 0:
        sys.exit("flat_slack.py: negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())

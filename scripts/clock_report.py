#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers, per level and flat: reads the clock arrival lists
that the final stage writes for each level alone (build/LEVEL/final/clocks.tsv) and that flat timing
writes for the whole engine (build/flat/CORNER/clocks.tsv, one group per partition instance).

usage: clock_report.py TSV.. (exits 1 if a list is missing or empty)
"""
import csv
import sys
from collections import defaultdict


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print(f"{'file':34} {'group':10} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}   ps")
    for path in sys.argv[1:]:
        groups = defaultdict(list)
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                groups[row["level"]].append(float(row["latency_ps"]))
        if not groups:
            sys.exit(f"clock_report.py: no registers in {path}")
        rows = sorted(groups.items())
        if len(rows) > 1:
            rows.append(("flat", [value for values in groups.values() for value in values]))
        for group, values in rows:
            mean = sum(values) / len(values)
            print(f"{path:34} {group:10} {len(values):9d} {min(values):7.1f} {mean:7.1f} {max(values):7.1f} "
                  f"{max(values) - min(values):6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

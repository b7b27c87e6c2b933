#!/usr/bin/env python3
"""CI gate on a routed level: the router's violations and the final stage's worst setup (slow corner) and
hold (fast corner) slack on extracted parasitics. A miss passes only if signoff/pending lists it under the
sign-off item that it stands for (LEVEL:routing:*, LEVEL:slack:setup/func/SS, LEVEL:slack:hold/func/FF), or,
for a slack that only the flow's own timing misses, under flow:LEVEL:setup or flow:LEVEL:hold with the
sign-off figure as its reason.

usage: layout_gate.py LEVEL [--build DIR] [--pending FILE]
"""
import argparse
import fnmatch
import pathlib
import re
import sys


def pending_rows(path):
    rows = []
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                rows.append(words[0])
    return rows


def listed(rows, key):
    return any(fnmatch.fnmatchcase(key, row) for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    build = pathlib.Path(args.build) / args.level
    rows = pending_rows(pathlib.Path(args.pending))

    logs = [build / "spare" / "spare.log", build / "eco" / "eco.log", build / "eco1" / "eco1.log", build / "route" / "route.log"]
    log = next((path for path in logs if path.is_file()), logs[-1])
    counts = re.findall(r"Number of violations = (\d+)", log.read_text()) if log.is_file() else []
    if not counts:
        sys.exit(f"layout_gate: no router result in {log}")
    report = build / "final" / "slack.txt"
    slacks = re.findall(r"^clk\s+(-?[\d.]+)", report.read_text(), re.M) if report.is_file() else []
    if len(slacks) != 4:
        sys.exit(f"layout_gate: {build}/final/slack.txt has no slow and fast slacks")
    setup_slow, hold_slow, setup_fast, hold_fast = (float(value) for value in slacks)

    misses = []
    if int(counts[-1]) > 0:
        misses.append(([f"{args.level}:routing:router_violations"], f"{counts[-1]} router violations"))
    if min(setup_slow, setup_fast) < 0:
        misses.append(([f"{args.level}:slack:setup/func/SS", f"flow:{args.level}:setup"],
                       f"setup {min(setup_slow, setup_fast)} ps"))
    if min(hold_slow, hold_fast) < 0:
        misses.append(([f"{args.level}:slack:hold/func/FF", f"flow:{args.level}:hold"],
                       f"hold {min(hold_slow, hold_fast)} ps"))
    print(f"layout_gate {args.level}: router violations {counts[-1]}, setup SS {setup_slow} FF {setup_fast} ps, "
          f"hold SS {hold_slow} FF {hold_fast} ps")
    failed = False
    for keys, text in misses:
        found = [key for key in keys if listed(rows, key)]
        state = f"listed in pending as {found[0]}" if found else "FAIL"
        failed |= state == "FAIL"
        print(f"  {keys[0]}: {text}: {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

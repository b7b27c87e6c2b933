#!/usr/bin/env python3
"""Holds the testbench figures that the sign-off goals leave out to their targets."""

import argparse
import json
import re
import sys
from pathlib import Path

FOLDERS = ["build/signoff/hpm_top", "build/bench/signoff", "build/bench/hpm_top"]
FIGURE = re.compile(r"^\s*FIGURE\s+(\w+)\s+(-?[0-9.eE+-]+)\s*$")
TOLERANCE = 1e-6

# name: (rule, target, what the target is)
TARGETS = {
    "record_to_commit_cycles": ("equal", 6, "a write record at the pins in cycle t blocks commits first presented "
                                "from t+6 on, so its dirty bit is exactly 5 register stages from the pin"),
    "record_to_commit_unblocked_max": ("equal", 5, "a commit first presented up to t+5 is not blocked"),
    "far_read_lines_per_cycle": ("min", 1.0, "one line per cycle read from far memory in steady state"),
    "near_write_lines_per_cycle": ("min", 1.0, "one line per cycle written to near memory in steady state"),
}
# held by the sign-off goals, printed here only
SHOWN = ["records_per_cycle"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?", help="sign-off output folder (default: the first of "
                        + ", ".join(FOLDERS) + " that holds report.json)")
    arguments = parser.parse_args()

    folder = Path(arguments.folder) if arguments.folder else next(
        (Path(name) for name in FOLDERS if (Path(name) / "report.json").is_file()), None)
    if folder is None or not (folder / "report.json").is_file():
        print(f"figures: no sign-off report in {folder or ' or '.join(FOLDERS)}")
        return 1
    report = json.loads((folder / "report.json").read_text())
    failed = 0
    bench = report.get("checks", {}).get("bench", {})
    bench_passed = bench.get("status") == "pass"

    # a figure counts only from a run that passed
    logs = sorted((folder / "bench").glob("run.*.log"))
    seen = {}
    for log in logs:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        # the sign-off probe and the simulator's closing report follow the bench's last line
        own = [line for line in lines if not line.startswith(("- ", "SIGNOFF "))]
        passed = bool(own) and own[-1] == "BENCH PASS"
        for line in lines:
            match = FIGURE.match(line)
            if match:
                seen.setdefault(match.group(1), []).append((float(match.group(2)), log.relative_to(folder), passed))
    print(f"figures: {len(logs)} bench run logs in {folder}")

    # the sign-off report keeps each FIGURE line as bench_NAME, with its least and greatest over the runs
    recorded = dict(report.get("figures", {}))
    recorded.update(bench.get("figures", {}))
    for name in list(TARGETS) + SHOWN:
        if name in seen:
            continue
        for key in (f"bench_min_{name}", f"bench_max_{name}", f"bench_{name}"):
            value = recorded.get(key)
            if isinstance(value, (int, float)):
                seen.setdefault(name, []).append((float(value), f"report.json {key}", bench_passed))

    for name in SHOWN:
        for value, log, _ in seen.get(name, []):
            print(f"figures: {name} {value:g} ({log}; held by the sign-off goals)")
    for name, (rule, target, meaning) in TARGETS.items():
        if name not in seen:
            print(f"figures: {name} missing FAIL ({meaning})")
            failed += 1
            continue
        for value, log, run_passed in seen[name]:
            if rule == "equal":
                passed = abs(value - target) <= TOLERANCE
                limit = f"target {target:g}"
            else:
                passed = value >= target - TOLERANCE
                limit = f"at least {target:g}"
            if not run_passed:
                passed = False
                limit += ", from a run that did not pass"
            failed += 0 if passed else 1
            print(f"figures: {name} {value:g} ({log}; {limit}) {'pass' if passed else 'FAIL'}")
    print(f"figures: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

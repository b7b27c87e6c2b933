#!/usr/bin/env python3
"""The partition budgets table of the integration notes, rewritten from the report of `make flat-timing`
(build/flat/budgets.txt) between the table's two marker comments.

usage: handoff_budgets.py BUDGETS DOC --run TEXT     TEXT names the flat run, for the table's title

Exit status: 0 written; 1 a report line that cannot be read, or no rows; 2 a document without both
markers.
"""
import argparse
import pathlib
import re
import sys

BEGIN = ".. partition budgets table: written by scripts/handoff_budgets.py, do not edit by hand"
END = ".. end of the partition budgets table"
ROW = re.compile(r"^(hpm_\w+)\s+(input|output)\s+(\w+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+|nan)\s+(-?\d+|-?inf)$")


def fail(status, message):
    print(f"handoff_budgets: {message}", file=sys.stderr)
    sys.exit(status)


def read_rows(path):
    rows = []
    corner = None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(1, f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        heading = re.match(r"^== \S+: corner (\w+), setup WNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps$", text)
        if heading:
            corner = heading.group(1)
            continue
        if text.startswith("partition ") or text.startswith("proposed budgets"):
            continue
        if re.match(r"^hpm_\w+ \[[^\]]+\]: input -?(\d+|inf), output -?(\d+|inf)$", text):
            continue
        if re.match(r"^\d+ partition pins have no timed path through them$", text):
            continue
        match = ROW.match(text)
        if not match or corner != "slow":
            fail(1, f"{path}:{number}: cannot read '{text}'")
        rows.append(match.groups())
    if not rows:
        fail(1, f"{path}: no port rows")
    return rows


def table(rows, run):
    lines = [BEGIN, "", f".. list-table:: Partition budgets against flat timing at SS ({run})",
             "   :header-rows: 1", "",
             "   * - partition", "     - direction", "     - port", "     - top side (ps)", "     - budget (ps)",
             "     - margin (ps)", "     - flat slack (ps)", "     - proposed (ps)"]
    for partition, direction, port, outside, budget, margin, slack, proposed in rows:
        lines += [f"   * - ``{partition}``", f"     - {direction}", f"     - ``{port}``", f"     - {outside}",
                  f"     - {budget}", f"     - {margin}", f"     - {slack}", f"     - {proposed}"]
    return lines + ["", END]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("budgets")
    parser.add_argument("doc")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    rows = read_rows(args.budgets)
    try:
        text = pathlib.Path(args.doc).read_text().splitlines()
    except OSError as error:
        fail(2, f"{args.doc}: {error}")
    if BEGIN not in text or END not in text or text.index(END) < text.index(BEGIN):
        fail(2, f"{args.doc}: no table markers")
    start, end = text.index(BEGIN), text.index(END)
    text[start:end + 1] = table(rows, args.run)
    pathlib.Path(args.doc).write_text("\n".join(text) + "\n")
    print(f"handoff_budgets: {len(rows)} ports into {args.doc}")


if __name__ == "__main__":
    main()

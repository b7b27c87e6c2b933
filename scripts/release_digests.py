#!/usr/bin/env python3
"""Compares built GDS files with the digests that a release's run record lists.

usage: release_digests.py RECORD NAME=PATH ...

RECORD is a run record with a list-table titled "Final GDS digests of release ..."; NAME is the first word
of a row's file column (hpm_slice.gds, say) and PATH the built file to compare with it.

Exit status: 0 every file matches; 1 a digest differs; 2 a missing or unread record, table, row or file.
"""
import hashlib
import re
import sys
from pathlib import Path


def record_digests(path):
    text = Path(path).read_text()
    table = re.search(r"^\.\. list-table:: Final GDS digests of release (\S+) \(sha256\)\n(.*?)(?=\n\S|\Z)", text,
                      re.M | re.S)
    if not table:
        raise ValueError(f"{path}: no table of final GDS digests")
    rows = re.findall(r"^\s*\* - (\S+)[^\n]*\n\s+- ([0-9a-f]{64})\s*$", table.group(2), re.M)
    if not rows:
        raise ValueError(f"{path}: the table of final GDS digests has no rows")
    return table.group(1), dict(rows)


def main():
    if len(sys.argv) < 3 or any("=" not in pair for pair in sys.argv[2:]):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        release, digests = record_digests(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"release digests: {error}", file=sys.stderr)
        return 2
    status = 0
    for pair in sys.argv[2:]:
        name, path = pair.split("=", 1)
        if name not in digests:
            print(f"release digests: {sys.argv[1]} lists no {name}", file=sys.stderr)
            return 2
        try:
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        except OSError as error:
            print(f"release digests: {error}", file=sys.stderr)
            return 2
        same = digest == digests[name]
        print(f"release {release} {name}: {path} {digest} {'matches' if same else 'DIFFERS from ' + digests[name]}")
        if not same:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

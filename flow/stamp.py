#!/usr/bin/env python3
"""Write the content hash of a stage's inputs, touching the file only when it changes.

make compares dates, so a stage depends on this stamp instead of on its inputs:
an input that is rewritten with the same bytes leaves the stamp, and the stage, alone.
"""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE..] [-- WORD..]")
    stamp = pathlib.Path(sys.argv[1])
    args = sys.argv[2:]
    words = []
    if "--" in args:
        cut = args.index("--")
        args, words = args[:cut], args[cut + 1:]
    lines = []
    for name in args:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    for word in words:
        lines.append(f"setting  {word}")
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"inputs changed: {stamp}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off folder: the check that the views come from the current final databases, and the README and
manifest of what the folder holds.

usage: handoff_manifest.py inputs BUILD STAMP..   each input under BUILD that a stamp lists must still
                                                hold its hash (scripts and settings may have moved on)
       handoff_manifest.py write DIR [RELEASE]    README.rst and manifest.tsv of DIR, the README naming
                                                the release if given

Exit status: 0 done; 1 a stamp that cannot be read; 2 an input changed since the stamp was written, or
missing; 3 a file of the hand-off missing or empty.
"""
import hashlib
import pathlib
import sys

LEVELS = ("hpm_top", "hpm_slice", "hpm_copy")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

FILES = ([("hpm_top.lef", "abstract: pins on their layers, every layer obstructed over the die"),
          ("hpm_top.gds", "flat layout with one top cell; the partitions and standard cells merged")]
         + [(f"hpm_top_{corner}.lib", f"timing model at the {corner} corner") for corner in CORNERS]
         + [("hpm_top_pins.csv", "every pin with its edge, layer, place and index in its neighbour's port order")]
         + [(f"netlist/{level}.v", "routed netlist") for level in LEVELS]
         + [(f"spef/{level}.spef", "extracted parasitics, for every corner") for level in LEVELS]
         + [(f"sdc/{level}_{mode}.sdc", f"constraints of mode {mode}" + (", with the partition's budgets"
                                                                          if level != "hpm_top" and mode == "func"
                                                                          else ""))
            for level in LEVELS for mode in MODES])

README = """\
{title}
{rule}

These files describe ``hpm_top``, the hard macro of the Cleat-HPM engine, as built by ``make handoff``
from the final databases of its three levels: the top and its hardened partitions ``hpm_slice`` (placed
four times) and ``hpm_copy``. The integration notes of the repository give the outline, pin order,
clock, reset, power and budgets. ``manifest.tsv`` lists every file with its size and SHA-256.

.. list-table::
   :header-rows: 1

   * - file
     - content
{rows}

The timing models are written one corner at a time, each from a session that loads only that corner's
libraries and the partitions' own models of that corner, with the top's extracted parasitics and
constraints of mode func without their driving cells. The model's clock-to-output arcs hold no on-chip
variation, so the user's derate on cell delays applies to them, while its setup and hold arcs already
hold the design's own. The clock port is not driven in the model, so the user's clock driver adds its
own delay ahead of every arc.

The flow extracts one SPEF per level. The kit has a single RC set (one density model in its extraction
rules), so the same parasitics serve the slow, typical and fast corners, and the sign-off command reads
the same wire capacitance at all three.

The constraints are written from the final database of each level, with the clocks' mean arrivals
resolved to a reference register. The func constraints of ``hpm_slice`` and ``hpm_copy`` hold their port
budgets, and are the partitions' budgets.

The memories (fakeram, fakeregfile) have abstract views only in the kit, so their cells are empty in the
GDS. Their LEF and Liberty come from the kit.
"""


def fail(status, message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(status)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_inputs(build, stamps):
    build = pathlib.Path(build).resolve()
    changed = []
    for stamp in stamps:
        try:
            lines = pathlib.Path(stamp).read_text().splitlines()
        except OSError as error:
            fail(1, f"{stamp}: {error}")
        listed = 0
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "setting":
                continue
            if len(words) != 2 or len(words[0]) != 64:
                fail(1, f"{stamp}: cannot read '{line}'")
            path = pathlib.Path(words[1])
            if not path.resolve().is_relative_to(build):
                continue
            listed += 1
            if not path.is_file():
                changed.append(f"{words[1]} (missing, listed in {stamp})")
            elif digest(path) != words[0]:
                changed.append(f"{words[1]} (changed since {stamp})")
        if not listed:
            fail(1, f"{stamp}: no inputs under {build}")
    if changed:
        for item in changed:
            print(f"handoff_manifest: {item}", file=sys.stderr)
        fail(2, f"{len(changed)} inputs changed since their views were written: rebuild them first "
                f"(make LEVEL-views, make hpm_top-final)")
    print(f"handoff_manifest: the inputs of {len(stamps)} stamps are current")


def write(folder, release=None):
    folder = pathlib.Path(folder)
    problems = []
    for name, _ in FILES:
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} empty")
    if problems:
        fail(3, f"{folder}: {', '.join(problems)}")

    rows = "\n".join(f"   * - ``{name}``\n     - {content}" for name, content in FILES)
    title = "Cleat-HPM hand-off views" + (f", release {release}" if release else "")
    (folder / "README.rst").write_text(README.format(title=title, rule="=" * len(title), rows=rows))
    entries = []
    for name in ["README.rst"] + [name for name, _ in FILES]:
        path = folder / name
        entries.append((name, path.stat().st_size, digest(path)))
    lines = ["# generated by scripts/handoff_manifest.py", "file\tbytes\tsha256"]
    lines += [f"{name}\t{size}\t{sha}" for name, size, sha in entries]
    (folder / "manifest.tsv").write_text("\n".join(lines) + "\n")
    total = sum(size for _, size, _ in entries)
    print(f"handoff_manifest: {len(entries)} files, {total / 1e6:.1f} MB, in {folder / 'manifest.tsv'}")


def main():
    if (len(sys.argv) < 3 or sys.argv[1] not in ("inputs", "write") or (sys.argv[1] == "inputs" and len(sys.argv) < 4)
            or (sys.argv[1] == "write" and len(sys.argv) > 4)):
        fail(1, "usage: handoff_manifest.py inputs BUILD STAMP.. | write DIR [RELEASE]")
    if sys.argv[1] == "inputs":
        check_inputs(sys.argv[2], sys.argv[3:])
    else:
        write(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat static IR drop: for each partition instance of the top and each rail, the top's worst drop at
the instance's supply pins plus the partition's own worst drop, against 3% of the supply.

Each FOLDER is a level's sign-off ir folder (build/signoff/LEVEL/ir) or a root that holds LEVEL/ir.
Exits 1 if a sum is over the limit, 2 if an input is missing, empty or unreadable, and 3 if the top's
analysis gave a partition no power or met it at a single node, since its drop there is then not the
drop at that partition's pins.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LIMIT_PCT = 3.0
INSTANCES = {"u_slice0": "hpm_slice", "u_slice1": "hpm_slice", "u_slice2": "hpm_slice", "u_slice3": "hpm_slice",
             "u_copy": "hpm_copy"}
SCRIPT_VOLTS = re.compile(r'^set ::so::volts "([^"]+)"', re.M)
LOG_VOLTS = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V", re.M)
# the solver's log gives three digits
TOLERANCE = 0.005


class InputError(Exception):
    pass


def ir_folders(paths):
    folders = {}
    for path in map(Path, paths):
        if not path.is_dir():
            raise InputError(f"{path}: no such folder")
        if path.name == "ir" or any((path / f"{rail}.voltage.csv").exists() for rail in RAILS):
            found = [path]
        else:
            found = sorted(child / "ir" for child in path.iterdir() if (child / "ir").is_dir())
            if not found:
                raise InputError(f"{path}: neither an ir folder nor a root of LEVEL/ir folders")
        for folder in found:
            level = folder.parent.name if folder.name == "ir" else folder.name
            if level in folders:
                raise InputError(f"{level}: two ir folders, {folders[level]} and {folder}")
            folders[level] = folder
    return folders


def read_supply(level, folder):
    stated = []
    for name, pattern in (("VDD.tcl", SCRIPT_VOLTS), ("VSS.tcl", SCRIPT_VOLTS), ("VDD.log", LOG_VOLTS)):
        path = folder / name
        if path.is_file():
            stated += [(float(text), path) for text in pattern.findall(path.read_text(errors="replace"))]
    if not stated:
        raise InputError(f"{level}: the supply voltage is stated in none of VDD.tcl, VSS.tcl, VDD.log in {folder}")
    volts, source = stated[0]
    if volts <= 0:
        raise InputError(f"{level}: supply of {volts:g} V in {source}")
    for value, other in stated[1:]:
        if abs(value - volts) > TOLERANCE * volts:
            raise InputError(f"{level}: supply {value:g} V in {other}, {volts:g} V in {source}")
    return volts, source


def read_drops(path, rail, volts):
    """Worst drop per instance in volts, with the terminal's place, and the level's worst."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    drops = {}
    nodes = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is {header}, expected {','.join(COLUMNS)}")
        for row in reader:
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(COLUMNS)}")
            instance, terminal, layer, x, y, voltage = row
            try:
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: not a number in {','.join(row)}") from None
            if not instance or not terminal:
                raise InputError(f"{path}:{reader.line_num}: no instance or terminal")
            drop = volts - voltage if rail == "VDD" else voltage
            nodes[instance] = nodes.get(instance, 0) + 1
            if instance not in drops or drop > drops[instance][0]:
                drops[instance] = (drop, terminal, x, y)
    if not drops:
        raise InputError(f"{path}: no rows")
    worst = max(drops.items(), key=lambda item: item[1][0])
    return drops, worst, nodes


def unpowered(folder, instances):
    """Instances that the top's own analysis gives no power, where its scripts list the power."""
    found = set()
    for rail in RAILS:
        script = folder / f"{rail}.tcl"
        text = script.read_text(errors="replace") if script.is_file() else ""
        listed = re.search(r"^set ::so::watts .*$", text, re.M)
        if listed is None:
            continue
        for instance in instances:
            match = re.search(rf'"{re.escape(instance)}" "([^"]+)"', listed.group(0))
            if match is None or float(match.group(1)) == 0.0:
                found.add(instance)
    return sorted(found)


def percent(volts, supply):
    return 100.0 * volts / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", metavar="FOLDER")
    parser.add_argument("--top", default="hpm_top", metavar="LEVEL")
    parser.add_argument("--instance", action="append", metavar="NAME=LEVEL",
                        help="a partition instance of the top and its level (default: "
                        + " ".join(f"{name}={level}" for name, level in INSTANCES.items()) + ")")
    parser.add_argument("--out", type=Path, metavar="FILE", help="the table as TSV")
    arguments = parser.parse_args()

    try:
        instances = dict(INSTANCES)
        if arguments.instance:
            instances = dict(entry.split("=", 1) for entry in arguments.instance if "=" in entry)
            if len(instances) != len(arguments.instance):
                raise InputError("--instance takes NAME=LEVEL")

        folders = ir_folders(arguments.folders)
        levels = [arguments.top] + sorted(set(instances.values()))
        for level in levels:
            if level not in folders:
                raise InputError(f"{level}: no ir folder among {' '.join(arguments.folders)}")
            if not any(folders[level].iterdir()):
                raise InputError(f"{level}: {folders[level]} is empty")

        supply = {level: read_supply(level, folders[level]) for level in levels}
        volts, source = supply[arguments.top]
        for level, (value, other) in supply.items():
            if value != volts:
                raise InputError(f"supply {value:g} V for {level} ({other}), {volts:g} V for the top ({source})")

        drops = {}
        worst = {}
        nodes = {}
        for level in levels:
            for rail in RAILS:
                drops[level, rail], worst[level, rail], nodes[level, rail] = read_drops(
                    folders[level] / f"{rail}.voltage.csv", rail, volts)
        for instance in instances:
            for rail in RAILS:
                if instance not in drops[arguments.top, rail]:
                    raise InputError(f"{arguments.top}: no {rail} rows for instance {instance} in "
                                     f"{folders[arguments.top] / f'{rail}.voltage.csv'}")
    except (InputError, OSError, ValueError) as error:
        print(f"ir sum: error: {error}", file=sys.stderr)
        return 2

    # table
    limit = LIMIT_PCT / 100.0 * volts
    print(f"ir sum: supply {volts:g} V (from {source}), limit {LIMIT_PCT:g} % = {1000 * limit:.1f} mV per rail")
    print(f"{'instance':10} {'rail':4} {'level':10} {'top at pins':>20} {'partition':>20} {'sum':>20} "
          f"{'limit':>15}")
    rows = []
    for instance, level in instances.items():
        for rail in RAILS:
            top = drops[arguments.top, rail][instance][0]
            own = worst[level, rail][1][0]
            total = top + own
            status = "pass" if total <= limit else "FAIL"
            rows.append((instance, rail, level, top, own, total, status))
            print(f"{instance:10} {rail:4} {level:10} "
                  f"{percent(top, volts):8.4f} % {1000 * top:6.2f} mV "
                  f"{percent(own, volts):8.4f} % {1000 * own:6.2f} mV "
                  f"{percent(total, volts):8.4f} % {1000 * total:6.2f} mV "
                  f"{LIMIT_PCT:4g} % {1000 * limit:5.1f} mV  {status}")

    # each level alone, as sign-off figures it
    print()
    for level in levels:
        for rail in RAILS:
            name, (drop, terminal, x, y) = worst[level, rail]
            name = name.replace("\\", "")
            print(f"{level} own worst {rail}: {percent(drop, volts):.4f} % ({1000 * drop:.2f} mV) "
                  f"at {name}/{terminal} ({x:g}, {y:g})")

    missing = unpowered(folders[arguments.top], instances)
    if missing:
        print(f"note: the top's own analysis gives {', '.join(missing)} no power, so the top's drops at "
              f"these partitions' pins leave out their own current")
    # a partition that the top's analysis meets at one node draws all its current there
    lumped = sorted(instance for instance in instances if instance not in missing and
                    any(nodes[arguments.top, rail].get(instance, 0) == 1 for rail in RAILS))
    if lumped:
        print(f"note: the top's own analysis feeds the whole current of {', '.join(lumped)} into one node "
              f"each, so the top's drop there is not its drop at these partitions' pins")
    missing = sorted(set(missing) | set(lumped))
    print("note: SRAM and register-file power are the specification's estimates on abstract models, "
          "so these drops are estimates")

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["instance", "rail", "level", "top_pct", "top_mv", "partition_pct", "partition_mv",
                             "sum_pct", "sum_mv", "limit_pct", "limit_mv", "status"])
            for instance, rail, level, top, own, total, status in rows:
                writer.writerow([instance, rail, level] + [f"{value:.4f}" for value in (
                    percent(top, volts), 1000 * top, percent(own, volts), 1000 * own,
                    percent(total, volts), 1000 * total, LIMIT_PCT, 1000 * limit)] + [status.lower()])

    # summary
    over = [row for row in rows if row[6] != "pass"]
    instance, rail, _, _, _, total, _ = max(rows, key=lambda row: row[5])
    # a sum that leaves out a partition's current through the top's grid is no pass
    verdict = "incomplete" if missing else "FAIL" if over else "pass"
    print(f"ir sum: {verdict}, {len(over)} of {len(rows)} sums over {LIMIT_PCT:g} %, worst "
          f"{percent(total, volts):.4f} % ({1000 * total:.2f} mV) at {instance} {rail}"
          + (", the top's figure not being the drop at the pins of " + ", ".join(missing) if missing else ""))
    return 3 if missing else 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())

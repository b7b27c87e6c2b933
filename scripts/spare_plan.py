#!/usr/bin/env python3
"""Places the spare cell groups of one level into the free sites of its routed layout.

Reads the level's start DEF (the routed database that the spare stage starts from), the LEF sizes of
every master and the level's entry in the spare plan (eco/spare/plan.toml). Fill and decap cells count as
free, every other cell, macro and partition as taken. Groups sit on a square grid over the core; a grid
point whose cell of the grid holds no placeable site is dropped, and the others move to the nearest
placeable point of their cell. Each group's cells, largest first, take the free run of sites nearest the
group's point, and its tie cells join them. Groups are then added at the farthest point of the placeable
area until every point lies within the plan's reach of a group's centre.

Writes one line per cell (group, instance, master, x and y in DEF units, orientation, tie net) for the
stage that inserts them, and prints the plan's figures. A point with no free run near it is named and left
to the other groups. Exits 1 where the plan cannot be met (a share of the cell area outside the plan's
bounds, a point beyond the reach), 2 on an
input that cannot be read.
"""
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

FREE_MASTERS = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_inputs(paths, masters):
    """Signal input pins of each master in masters."""
    pins = {master: [] for master in masters}
    for path in paths:
        name = pin = None
        direction = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name in pins and len(words) >= 2 and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE":
                use = words[1]
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK"):
                    pins[name].append(pin)
                pin = None
    return pins


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, orientation, count, step = match.groups()
        rows.append((int(y), int(x), int(count), int(step), orientation))
    if not rows:
        raise InputError(f"{path}: no rows")
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS")
    components = []
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            raise InputError(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
        name, master, _, x, y, orientation = match.groups()
        components.append((name, master, int(x), int(y), orientation))
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(int(value) for value in rect.groups()))
    regions = []
    section = re.search(r"\nREGIONS \d+ ;(.*?)END REGIONS", text, re.S)
    if section:
        for rect in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions.append(tuple(int(value) for value in rect.groups()))
    return int(units.group(1)), [int(value) for value in die.groups()], rows, components, blockages, regions


class Rows:
    """Site occupancy of every row, one byte a site."""

    def __init__(self, rows, site_height):
        self.rows = sorted(rows)
        self.height = site_height
        self.taken = [np.zeros(count, dtype=np.uint8) for _, _, count, _, _ in self.rows]
        self.by_y = {}
        for index, (y, *_rest) in enumerate(self.rows):
            self.by_y.setdefault(y, []).append(index)
        self.ys = sorted(self.by_y)

    def mark(self, x0, y0, x1, y1):
        """Marks the sites that the box overlaps as taken."""
        for y in self.ys:
            if y + self.height <= y0 or y >= y1:
                continue
            for index in self.by_y[y]:
                _, x, count, step, _ = self.rows[index]
                first = max(0, (x0 - x) // step)
                last = min(count, -(-(x1 - x) // step))
                if first < last:
                    self.taken[index][first:last] = 1

    def place(self, width, tx, ty, radius):
        """The free run of sites of width nearest (tx, ty) within radius, taken; None if there is none."""
        best = None
        for y in self.ys:
            dy = y + self.height / 2 - ty
            if abs(dy) > radius:
                continue
            for index in self.by_y[y]:
                _, x, count, step, orientation = self.rows[index]
                sites = -(-width // step)
                if sites > count:
                    continue
                free = self.taken[index] == 0
                # runs of free sites: a start is free where the next `sites` are all free
                window = np.convolve(free.astype(np.int32), np.ones(sites, dtype=np.int32), "valid")
                starts = np.nonzero(window == sites)[0]
                if starts.size == 0:
                    continue
                centres = x + starts * step + width / 2
                distance = np.abs(centres - tx)
                pick = int(np.argmin(distance))
                cost = math.hypot(distance[pick], dy)
                if cost <= radius and (best is None or cost < best[0]):
                    best = (cost, index, int(starts[pick]), sites)
        if best is None:
            return None
        _, index, start, sites = best
        y, x, _, step, orientation = self.rows[index]
        self.taken[index][start:start + sites] = 1
        return x + start * step, y, orientation, (index, start, sites)

    def free(self, taken):
        index, start, sites = taken
        self.taken[index][start:start + sites] = 0

    def samples(self, pitch):
        """Points on every row's centre line, pitch apart: the placeable area, sampled."""
        points = []
        for y, x, count, step, _ in self.rows:
            length = count * step
            number = max(1, int(length // pitch))
            xs = x + (np.arange(number) + 0.5) * (length / number)
            points.append(np.column_stack([xs, np.full(number, y + self.height / 2)]))
        return np.concatenate(points)


def nearest_distance(points, centres):
    best = np.full(len(points), np.inf)
    for cx, cy in centres:
        np.minimum(best, np.hypot(points[:, 0] - cx, points[:, 1] - cy), out=best)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True, help="start DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--plan", default="eco/spare/plan.toml")
    parser.add_argument("--out", required=True, help="placement list to write")
    args = parser.parse_args()
    try:
        plan = tomllib.loads(Path(args.plan).read_text())
        if args.level not in plan.get("level", {}):
            raise InputError(f"{args.plan}: no [level.{args.level}]")
        level = plan["level"][args.level]
        group = plan["group"][level["group"]]
        units, die, rows, components, blockages, regions = read_def(args.def_path)
        sizes = lef_sizes(args.lef)
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 2

    site_height = round(0.27 * units)  # the kit's row height
    occupancy = Rows(rows, site_height)
    cell_area = 0.0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            print(f"spare plan: no LEF size for {master} ({name})", file=sys.stderr)
            return 2
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if FREE_MASTERS.match(master):
            continue
        if height == site_height:
            cell_area += sizes[master][0] * sizes[master][1]
        occupancy.mark(x, y, x + width, y + height)
    # regions are open to other cells (flow/floorplan.py), so spares may share them
    for x0, y0, x1, y1 in blockages:
        occupancy.mark(x0, y0, x1, y1)

    tie = level["tie"]
    tie_loads = int(level["tie_loads"])
    pitch = float(level["pitch_um"]) * units
    reach = float(level["reach_um"]) * units
    radius = float(level["group_radius_um"]) * units
    cells = [(entry["master"], entry["tag"], int(entry["count"])) for entry in group["cells"]]
    for master, _, _ in cells + [(tie, "tie", 1)]:
        if master not in sizes:
            print(f"spare plan: no LEF size for {master}", file=sys.stderr)
            return 2
    inputs = lef_inputs(args.lef, {master for master, _, _ in cells})
    group_inputs = sum(len(inputs[master]) * count for master, _, count in cells)
    ties_per_group = max(1, -(-group_inputs // tie_loads))

    points = occupancy.samples(units)  # one sample a micron along every row
    xs = np.arange(die[0] + pitch / 2, die[2], pitch)
    ys = np.arange(die[1] + pitch / 2, die[3], pitch)
    targets = []
    cell_x = np.floor((points[:, 0] - die[0]) / pitch).astype(int)
    cell_y = np.floor((points[:, 1] - die[1]) / pitch).astype(int)
    for ix, gx in enumerate(xs):
        for iy, gy in enumerate(ys):
            inside = np.nonzero((cell_x == ix) & (cell_y == iy))[0]
            if inside.size == 0:
                continue
            near = inside[np.argmin(np.hypot(points[inside, 0] - gx, points[inside, 1] - gy))]
            targets.append((float(points[near, 0]), float(points[near, 1])))

    placed = []
    centres = []

    def place_group(tx, ty):
        number = len(centres)
        order = sorted(((sizes[master][0], master, tag, index) for master, tag, count in cells
                        for index in range(count)), reverse=True)
        order += [(sizes[tie][0], tie, "tielo", index) for index in range(ties_per_group)]
        # where the free sites near the point are too few, the group may spread to twice the radius
        for spread in (1.0, 1.5, 2.0):
            members = []
            for _, master, tag, index in order:
                width = round(sizes[master][0] * units)
                spot = occupancy.place(width, tx, ty, spread * radius)
                if spot is None:
                    break
                *spot, taken = spot
                members.append((master, tag, index, *spot, width, taken))
            if len(members) == len(order):
                break
            for *_, taken in members:
                occupancy.free(taken)
        else:
            return False
        members = [member[:-1] for member in members]
        xs_ = [x + width / 2 for *_, x, y, _o, width in members]
        ys_ = [y + site_height / 2 for *_, x, y, _o, width in members]
        centres.append((sum(xs_) / len(xs_), sum(ys_) / len(ys_)))
        # inputs spread over the group's tie cells, the cells with most inputs first
        loads = [0] * ties_per_group
        tie_of = {}
        for position in sorted((position for position, member in enumerate(members) if member[1] != "tielo"),
                               key=lambda position: -len(inputs[members[position][0]])):
            tie_index = loads.index(min(loads))
            loads[tie_index] += len(inputs[members[position][0]])
            tie_of[position] = tie_index
        if max(loads) > tie_loads:
            raise InputError(f"a group's {group_inputs} inputs do not fit {ties_per_group} tie cells of {tie_loads}")
        for position, (master, tag, index, x, y, orientation, _) in enumerate(members):
            name = f"spare_g{number:03d}_{tag}_{index}"
            net = f"spare_g{number:03d}_tie_{index if tag == 'tielo' else tie_of[position]}"
            placed.append((number, name, master, x, y, orientation, net))
        return True

    failed = []
    for tx, ty in targets:
        if not place_group(tx, ty):
            failed.append((tx / units, ty / units))
    # further groups at the farthest point until the reach holds
    margin = float(level.get("reach_margin_um", 1.0)) * units
    search = points
    while len(search):
        distance = nearest_distance(search, centres)
        far = int(np.argmax(distance))
        if distance[far] <= reach - margin:
            break
        if not place_group(float(search[far, 0]), float(search[far, 1])):
            # a point that no group can take is left out of the search; the final figure still counts it
            failed.append((search[far, 0] / units, search[far, 1] / units))
            search = np.delete(search, far, axis=0)

    distance = nearest_distance(points, centres)
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, _, master, *_ in placed)
    share = spare_area / cell_area
    with open(args.out, "w") as out:
        out.write("group\tinstance\tmaster\tx\ty\torientation\ttie_net\n")
        for entry in placed:
            out.write("\t".join(str(value) for value in entry) + "\n")
    counts = {}
    for _, _, master, *_ in placed:
        counts[master] = counts.get(master, 0) + 1
    ties = counts.get(tie, 0)
    print(f"{args.level}: {len(centres)} groups of {sum(count for *_, count in cells)} spare cells and "
          f"{ties_per_group} tie cells ({group_inputs} inputs a group); {len(placed) - ties} spare cells and "
          f"{ties} tie cells, {spare_area:.1f} um2, {100 * share:.2f}% of the start's {cell_area:.1f} um2 of cells; "
          f"farthest point of the placeable area {distance.max() / units:.1f} um from a group's centre "
          f"(reach {reach / units:.1f} um); {len(placed) - ties + ties} cells, {len(centres) * ties_per_group} tie nets")
    for master in sorted(counts):
        print(f"  {master}\t{counts[master]}")
    status = 0
    # a point without room for a group fails the plan only through the reach, which the other groups may hold
    if failed:
        print(f"spare plan: no room within {2 * radius / units:.1f} um for a group at "
              + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in failed), file=sys.stderr)
    low, high = level["area_share"]
    if not low <= share <= high:
        print(f"spare plan: share {100 * share:.2f}% outside {100 * low:.1f}% to {100 * high:.1f}%", file=sys.stderr)
        status = 1
    if distance.max() > reach:
        print(f"spare plan: a point {distance.max() / units:.1f} um from the nearest group", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bump feed points of the top's grid: a bump on a strap of the top supply layer every `pitch` um in
both directions for each rail, the two rails offset by half a pitch, so that the bumps alternate. A bump's
square pad meets every strap of its rail that lies under it, each over the pad's length, so each bump
gives points every `step` um along those straps.

usage: bumps.py DEF LAYER PITCH [PAD STEP]  (prints the sign-off configuration's power sources)
"""
import re
import sys


def straps(text, net, layer, units):
    section = re.search(rf"\n\s*-\s+{net}\b(.*?);\s*\n", re.search(
        r"\nSPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S).group(1) + ";\n", re.S)
    found = []
    for match in re.finditer(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", section.group(1)):
        width, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        found.append((int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units, int(width) / units))
    return found


def main():
    path, layer, pitch = sys.argv[1], sys.argv[2], float(sys.argv[3])
    pad, step = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) > 5 else (0.0, 1.0)
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    for offset, net in ((0.0, "VDD"), (pitch / 2, "VSS")):
        spans = {}
        for x0, y0, x1, y1, _ in straps(text, net, layer, units):
            if x0 == x1:
                low, high = spans.get(round(x0, 3), (y0, y1))
                spans[round(x0, 3)] = (min(low, y0, y1), max(high, y0, y1))
        columns = sorted(spans)
        if not columns:
            sys.exit(f"bumps.py: no {layer} straps of {net}")
        points = []
        next_x = columns[0] + offset
        for centre in columns:
            if centre + 1e-6 < next_x:
                continue
            next_x = centre + pitch
            under = [x for x in columns if abs(x - centre) <= pad / 2]
            y = die[1] + pitch / 4 + offset
            while y < die[3]:
                for x in under:
                    for index in range(int(round(pad / step)) + 1):
                        along = y - pad / 2 + index * step
                        if spans[x][0] <= along <= spans[x][1]:
                            points.append(f'["{layer}", {x:.3f}, {along:.3f}]')
                y += pitch
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()

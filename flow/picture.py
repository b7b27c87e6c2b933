#!/usr/bin/env python3
"""Picture of a placed DEF as PNG: cell density in blue, macros and blocks in grey with their pin edge
in red, ports as red ticks, and the boxes of a congestion report in orange.

usage: picture.py DEF PNG LEF.. [--congestion REPORT] [--scale PIXELS_PER_UM]
"""
import argparse
import fnmatch
import re
import struct
import zlib

import numpy


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.S):
        name, master, x, y, orientation = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orientation))
    pins = []
    block = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S)
    if block:
        for match in re.finditer(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block.group(1)):
            pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
    return die, components, pins


def congestion_boxes(path):
    boxes = []
    for match in re.finditer(r"\(\s*(-?[\d.]+),?\s+(-?[\d.]+)\s*\)\s*-?\s*\(\s*(-?[\d.]+),?\s+(-?[\d.]+)\s*\)",
                             open(path).read()):
        boxes.append([float(value) for value in match.groups()])
    return boxes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--congestion")
    parser.add_argument("--scale", type=float, default=8.0)
    parser.add_argument("--mark", help="instances whose names match this pattern, drawn in magenta")
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lefs)
    die, components, pins = read_def(args.layout)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    density = numpy.zeros((height, width))
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    macros = []
    marked = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if classes.get(master) == "BLOCK":
            macros.append((x, y, w, h, orientation))
            continue
        column, row = int((x - die[0] + w / 2) * scale), int((y - die[1] + h / 2) * scale)
        if 0 <= row < height and 0 <= column < width:
            density[row, column] += w * h
            if args.mark and fnmatch.fnmatchcase(name, args.mark):
                marked.append((row, column))
    cell = 1.0 / (scale * scale)
    kernel = max(1, int(scale))
    padded = numpy.pad(density, kernel)
    smooth = sum(numpy.roll(numpy.roll(padded, dy, 0), dx, 1)
                 for dy in range(-kernel, kernel + 1) for dx in range(-kernel, kernel + 1))
    smooth = smooth[kernel:-kernel, kernel:-kernel] / ((2 * kernel + 1) ** 2 * cell)
    level = numpy.clip(smooth, 0.0, 1.0)
    pixels[..., 0] = (255 * (1 - 0.85 * level)).astype(numpy.uint8)
    pixels[..., 1] = (255 * (1 - 0.65 * level)).astype(numpy.uint8)
    for x, y, w, h, orientation in macros:
        x0, y0 = int((x - die[0]) * scale), int((y - die[1]) * scale)
        x1, y1 = int((x - die[0] + w) * scale), int((y - die[1] + h) * scale)
        pixels[y0:y1, x0:x1] = (150, 150, 150)
        pixels[y0:y1, x0:x0 + 1] = pixels[y0:y1, x1 - 1:x1] = (60, 60, 60)
        pixels[y0:y0 + 1, x0:x1] = pixels[y1 - 1:y1, x0:x1] = (60, 60, 60)
        edge = x1 - 2 if orientation in ("FN", "S") else x0
        pixels[y0:y1, edge:edge + 2] = (220, 0, 0)
    if args.congestion:
        for x0, y0, x1, y1 in congestion_boxes(args.congestion):
            c0, r0 = int((x0 - die[0]) * scale), int((y0 - die[1]) * scale)
            c1, r1 = int((x1 - die[0]) * scale), int((y1 - die[1]) * scale)
            pixels[r0:r1 + 1, c0:c1 + 1] = (255, 140, 0)
    for row, column in marked:
        pixels[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (200, 0, 200)
    for x, y in pins:
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, int((y - die[1]) * scale)))
        pixels[max(0, row - 2):row + 3, max(0, column - 1):column + 2] = (220, 0, 0)
    write_png(args.image, pixels)


if __name__ == "__main__":
    main()

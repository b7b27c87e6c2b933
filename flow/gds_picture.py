#!/usr/bin/env python3
"""Picture of a GDS as PNG, all layers as the kit's layer properties draw them.

usage: gds_picture.py GDS PNG --tech LYT [--width PIXELS] [--layers N ...]

With --layers only those GDS layer numbers are drawn, for instance the routing metals below the top's
power straps, which would otherwise cover the picture.
"""
import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", type=int, nargs="*")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(args.layout)
    view.load_layer_props(os.path.join(os.path.dirname(args.tech), "asap7.lyp"), True)
    view.max_hier()
    if args.layers:
        shown = set(args.layers)
        layer = view.begin_layers()
        while not layer.at_end():
            node = layer.current()
            node.visible = node.source_layer in shown
            layer.next()
    box = view.cellview(0).cell.dbbox()
    view.zoom_box(box)
    height = max(200, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of a GDS as PNG, all layers as the kit's layer properties draw them.

usage: gds_picture.py GDS PNG --tech LYT [--width PIXELS]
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
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.layout)
    view.load_layer_props(os.path.join(os.path.dirname(args.tech), "asap7.lyp"), True)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(200, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()

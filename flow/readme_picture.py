#!/usr/bin/env python3
"""Overview picture of the top's final GDS for the README, with the partitions outlined and named, every
memory filled and the top's own signal wires on the upper layers drawn thin. Standard cells, the lower
metals, the power straps and the partitions' own routing are left out.

usage: readme_picture.py GDS PNG --def DEF --lef LEF.. [--layers N ..] [--width PIXELS]

The memories have no drawn layout in the GDS, so each one is drawn with the size of its LEF macro. The
names come from the DEF, and every partition and memory of the DEF must sit where the GDS has it.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYER_NAMES = {40: "M4", 50: "M5", 60: "M6", 70: "M7"}
WIRE_COLOURS = {40: 0xc5d3e6, 50: 0xa9c1e0, 60: 0xeba04f, 70: 0xe88a80}
PARTITION_FILL = 0xeef2f6
PARTITION_FRAME = 0x22313f
TOP_MACRO_COLOUR = 0x1e8449
BLOCK_MACRO_COLOUR = 0x6c3483
TEXT_COLOUR = 0x111111
DIE_COLOUR = 0x7f8c8d

# wires wider than this are the grid's straps
STRAP_WIDTH = 0.1


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_places(path, masters):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text):
        if master in masters:
            places[(master, round(int(x) / units, 3), round(int(y) / units, 3))] = name
    return places


def ring(box, width, dbu):
    micron = db.CplxTrans(dbu).inverted()
    return db.Region(micron * box) - db.Region(micron * box.enlarged(-width, -width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("--def", dest="placement", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", type=int, nargs="+", default=[50, 60, 70])
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.layout)
    top = source.top_cell()
    sizes = lef_sizes(args.lef)
    dbu = source.dbu
    micron = db.CplxTrans(dbu).inverted()

    # memories have empty cells, blocks have layout
    empty = [cell.name for cell in source.each_cell() if cell.is_empty() and cell.name.startswith("fake")]
    missing = [name for name in empty if name not in sizes]
    if missing:
        print(f"readme_picture: no LEF size for {' '.join(missing)}", file=sys.stderr)
        return 1
    macros = set(empty)
    blocks = {cell.name for cell in source.each_cell()
              if cell.cell_index() != top.cell_index() and not cell.is_empty() and cell.name.startswith("hpm_")}

    def macro_box(instance):
        width, height = sizes[source.cell(instance.cell_index).name]
        return db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)

    # blocks and top macros against the DEF
    placed = {}
    for instance in top.each_inst():
        name = source.cell(instance.cell_index).name
        if name in blocks or name in macros:
            box = instance.dbbox() if name in blocks else macro_box(instance)
            placed[(name, round(box.left, 3), round(box.bottom, 3))] = (box, instance)
    names = def_places(args.placement, blocks | macros)
    for key in sorted(set(names) ^ set(placed)):
        where = "GDS" if key in names else "DEF"
        print(f"readme_picture: {key[0]} at {key[1]} {key[2]} is not in the {where}", file=sys.stderr)
    if set(names) != set(placed):
        return 1

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    keys = ["die", "partition", "frame", "backing", "top_macro", "block_macro", "text", "inverse_text"]
    keys += [f"wire{number}" for number in args.layers]
    layer = {key: picture.layer(number, 0) for number, key in enumerate(keys, start=1)}

    def draw(key, shape):
        canvas.shapes(layer[key]).insert(shape)

    def write(key, text, height, anchor, rotate=False, centre=True):
        glyphs = db.TextGenerator.default_generator().text(text, dbu, height)
        if rotate:
            glyphs.transform(db.Trans(db.Trans.R90))
        bounds = glyphs.bbox()
        point = micron * anchor
        x = point.x - (bounds.center().x if centre else bounds.left)
        glyphs.move(db.Vector(x, point.y - bounds.center().y))
        draw(key, glyphs)
        return glyphs.bbox().to_dtype(dbu)

    die = top.dbbox()
    draw("die", ring(die, 0.8, dbu))

    # partitions and their register files
    block_macros = 0
    for key, (box, instance) in placed.items():
        if key[0] in macros:
            draw("top_macro", micron * box)
            write("inverse_text", key[0].split("_", 1)[-1], 6.0, box.center(), rotate=True)
            continue
        draw("partition", micron * box)
        draw("frame", ring(box, 1.5, dbu))
        # a pale box under the name keeps it legible over the buses
        bounds = write("text", names[key], 13.0, db.DPoint(box.center().x, box.top - 11.0))
        draw("backing", micron * bounds.enlarged(2.5, 2.5))
        for inner in source.cell(instance.cell_index).each_inst():
            if source.cell(inner.cell_index).name in macros:
                draw("block_macro", micron * macro_box(inner).transformed(instance.dcplx_trans))
                block_macros += 1

    # top's signal wires
    for number in args.layers:
        index = source.find_layer(number, 0)
        if index is None:
            print(f"readme_picture: no layer {number}/0 in {args.layout}", file=sys.stderr)
            return 1
        for shape in top.shapes(index).each():
            bounds = shape.dbbox()
            if min(bounds.width(), bounds.height()) <= STRAP_WIDTH:
                draw(f"wire{number}", shape.polygon)

    # legend
    entries = [("frame", "PARTITION"), ("top_macro", "FAKERAM"), ("block_macro", "FAKEREGFILE")]
    entries += [(f"wire{number}", f"TOP {LAYER_NAMES.get(number, number)}") for number in args.layers]
    x = die.left
    y = die.bottom - 15.0
    for key, text in entries:
        swatch = db.DBox(x, y - 5.5, x + 16.0, y + 5.5)
        draw(key, ring(swatch, 1.2, dbu) if key == "frame" else micron * swatch)
        x = write("text", text, 11.0, db.DPoint(x + 20.0, y), centre=False).right + 16.0

    # view, the last layer in the list on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    styles = [("partition", PARTITION_FILL), ("die", DIE_COLOUR)]
    styles += [(f"wire{number}", WIRE_COLOURS.get(number, 0x808080)) for number in args.layers]
    styles += [("frame", PARTITION_FRAME), ("backing", PARTITION_FILL), ("block_macro", BLOCK_MACRO_COLOUR),
               ("top_macro", TOP_MACRO_COLOUR), ("text", TEXT_COLOUR), ("inverse_text", 0xffffff)]
    for key, colour in styles:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(layer[key])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    box = canvas.dbbox().enlarged(4.0, 4.0)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.image, args.width, height, 0, 3, 0, box, False)
    print(f"readme_picture: {args.image}, {len(placed)} blocks and top macros, {block_macros} macros in the blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

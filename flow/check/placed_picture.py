#!/usr/bin/env python3
# ============================================================================
# placed_picture.py : placed level with repair buffers marked by class
# ============================================================================

import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

from layout_db import Layout, LayoutError, read_lefs

# Classes of the repair census, grouped for colour
GROUPS = [
    ("bank write data", 0xff2d2d, lambda name: name == "bank write data"),
    ("bank read data", 0xffa94d, lambda name: name == "bank read data"),
    ("lane read bus", 0xfcc419, lambda name: name == "lane read bus"),
    ("scan enable and chains", 0x22d3ee, lambda name: name.startswith("scan")),
    ("ports", 0xcc5de8, lambda name: "ports" in name),
    ("lane outputs and inputs", 0x51cf66, lambda name: name.startswith("lane")),
    ("logic of the units", 0xf783ac, lambda name: True),
]
CELLS = 0x5c6370
MACROS = 0x2b3a55
BACKGROUND = "#101010"


def main():
    parser = argparse.ArgumentParser(description="PNG of a placed level, repair buffers by class")
    parser.add_argument("def_path")
    parser.add_argument("buffers", help="repair_buffers.tsv of the repair census")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--mark-margin", type=float, default=0.6,
                        help="um added around each buffer so that it shows")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        placed = Layout(args.def_path, masters, sites)
    except (LayoutError, OSError) as error:
        sys.exit(f"placed_picture.py: {error}")
    classes = {}
    with open(args.buffers) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            classes[row["name"]] = row["class"]
    if not classes:
        sys.exit(f"placed_picture.py: {args.buffers} lists no buffer")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    cell_layer = layout.layer(3, 0)
    group_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]
    counts = [0] * len(GROUPS)

    x0, y0, x1, y1 = (placed.microns(value) for value in placed.die)
    top.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))
    found = 0
    for component in placed.components:
        if component.x is None or component.master.kind in ("tap", "fill"):
            continue
        box = db.DBox(*placed.box(component))
        if component.master.kind == "block":
            top.shapes(macro_layer).insert(box)
            continue
        top.shapes(cell_layer).insert(box)
        name = classes.get(component.name)
        if name is None:
            continue
        found += 1
        for index, (label, colour, member) in enumerate(GROUPS):
            if member(name):
                top.shapes(group_layers[index]).insert(box.enlarged(args.mark_margin, args.mark_margin))
                counts[index] += 1
                break
    if found != len(classes):
        sys.exit(f"placed_picture.py: {len(classes) - found} listed buffers are not in {args.def_path}")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer, colour, solid):
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), properties)

    add(macro_layer, MACROS, True)
    add(cell_layer, CELLS, True)
    for layer, (label, colour, member) in reversed(list(zip(group_layers, GROUPS))):
        add(layer, colour, True)
    add(die_layer, 0xffffff, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.max_hier()

    box = db.DBox(x0, y0, x1, y1)
    box = box.enlarged(0.01 * box.width(), 0.01 * box.width())
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
    legend = ", ".join(f"{label} {count} (#{colour:06x})"
                       for (label, colour, member), count in zip(GROUPS, counts))
    print(f"picture: {args.png}, {args.width} x {height} px; {legend}")


if __name__ == "__main__":
    main()

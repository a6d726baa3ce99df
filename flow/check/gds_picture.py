#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : picture of a routed level from its GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, fill colour and widest signal wire in um of each layer that
# can be drawn. Wider shapes on a routing layer are supply straps, rings or
# pins, which would cover the whole die, and are left out.
CELLS = ((100, 0), 0xc5ced9)
ROUTING = {
    "M2": ((20, 0), 0x2f9e44, 0.05),
    "M3": ((30, 0), 0x37b24d, 0.05),
    "M4": ((40, 0), 0x228be6, 0.05),
    "M5": ((50, 0), 0xfab005, 0.05),
    "M6": ((60, 0), 0xf03e3e, 0.07),
    "M7": ((70, 0), 0xcc5de8, 0.07),
}
OUTLINE = (235, 0)
FILL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Via arrays that the grid generator names by their size and cut counts
SUPPLY_VIAS = re.compile(r"^VIA_.*_\d+_\d+_\d+_\d+$")


def macro_size(lef_dir, name):
    path = os.path.join(lef_dir, name + ".lef")
    if not os.path.isfile(path):
        sys.exit(f"gds_picture.py: {name} has no layout and no LEF in {lef_dir}")
    with open(path) as lef:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
    if not found:
        sys.exit(f"gds_picture.py: no SIZE line in {path}")
    return float(found.group(1)), float(found.group(2))


def prepare(layout, lef_dir, layers):
    outline = layout.layer(*OUTLINE)

    # Fill, decap and tap cells, supply vias
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell()
                         if FILL_CELLS.match(cell.name) or SUPPLY_VIAS.match(cell.name)])

    # Macros without layout get their LEF outline
    for cell in list(layout.each_cell()):
        if cell.child_cells() == 0 and cell.bbox().empty() and cell.parent_cells() > 0:
            width, height = macro_size(lef_dir, cell.name)
            cell.shapes(outline).insert(db.DBox(0, 0, width, height))

    # Supply shapes on the routing layers
    dropped = 0
    for name in layers:
        (number, datatype), colour, widest = ROUTING[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"gds_picture.py: the GDS has no {name} ({number}/{datatype})")
        limit = widest / layout.dbu
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            wide = [shape for shape in shapes.each()
                    if (shape.path_width if shape.is_path() else
                        min(shape.bbox().width(), shape.bbox().height())) > limit]
            for shape in wide:
                shapes.erase(shape)
            dropped += len(wide)
    return dropped


def add_layer(view, source, colour, solid, width):
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="PNG of a routed level from its GDS")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lef-dir", required=True, help="LEF of the macros that have no layout")
    parser.add_argument("--layers", default="M4,M5,M6", help="routing layers, lowest first")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    layers = args.layers.split(",")
    unknown = [name for name in layers if name not in ROUTING]
    if unknown:
        sys.exit(f"gds_picture.py: no colour for layer {', '.join(unknown)}")

    layout = db.Layout(True)
    layout.read(args.gds)
    dropped = prepare(layout, args.lef_dir, layers)
    view = lay.LayoutView()
    view.show_layout(layout, False)

    # Each entry is painted over the ones before it. The cells go over the
    # routing, since the wires of even a few layers cover most of the die
    # at this scale and would hide where the cells sit.
    view.clear_layers()
    for name in layers:
        (number, datatype), colour, widest = ROUTING[name]
        add_layer(view, f"{number}/{datatype}", colour, True, 0)
    add_layer(view, "%d/%d" % CELLS[0], CELLS[1], True, 0)
    add_layer(view, f"{OUTLINE[0]}/{OUTLINE[1]}", 0xffffff, False, 1)

    view.set_config("background-color", "#101010")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()

    die = layout.top_cell().dbbox()
    margin = 0.01 * die.width()
    box = die.enlarged(margin, margin)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
    print(f"picture: {args.png}, {args.width} x {height} px, {dropped} supply shapes left out")


if __name__ == "__main__":
    main()

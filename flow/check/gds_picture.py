#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : picture of a routed level from its GDS
# ============================================================================

import argparse
import fnmatch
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

# Marked instances, a layer and colour for each group
MARKED = (236, 0)
MARK_COLOURS = (0xff2d2d, 0x22d3ee, 0xf783ac)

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


def placed_boxes(def_path, patterns):
    """Name, cell, place in um and orientation of each matching instance"""
    units = 1000.0
    found = []
    in_components = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                name = words[1].replace("\\", "")
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    sys.exit(f"gds_picture.py: {name} is not placed in {def_path}")
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                found.append((name, words[2], x, y, place.group(3)))
    return found


def master_box(layout, lef_dir, master):
    cell = layout.cell(master)
    boundary = layout.find_layer(*CELLS[0])
    if cell is not None and boundary is not None:
        box = cell.dbbox_per_layer(boundary)
        if not box.empty():
            return box.width(), box.height()
    return macro_size(lef_dir, master)


def mark(layout, lef_dir, def_path, groups, margin):
    """Each group's instances as boxes on a layer of its own"""
    top = layout.top_cell()
    layers = []
    for number, patterns in enumerate(groups):
        if layout.find_layer(MARKED[0], MARKED[1] + number) is not None:
            sys.exit(f"gds_picture.py: the GDS already has layer {MARKED[0]}/{MARKED[1] + number}")
        index = layout.layer(MARKED[0], MARKED[1] + number)
        placed = placed_boxes(def_path, patterns)
        unmatched = [pattern for pattern in patterns
                     if not any(fnmatch.fnmatchcase(name, pattern) for name, *rest in placed)]
        if unmatched:
            sys.exit(f"gds_picture.py: no instance in {def_path} matches {', '.join(unmatched)}")
        for name, master, x, y, orientation in placed:
            width, height = master_box(layout, lef_dir, master)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height).enlarged(margin, margin)
            top.shapes(index).insert(box)
        layers.append((index, len(placed)))
    return layers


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
    parser.add_argument("--window", help="x0,y0,x1,y1 in um, the whole die if left out")
    parser.add_argument("--def", dest="def_path", help="placed DEF that --mark reads")
    parser.add_argument("--mark", action="append", default=[], metavar="PATTERNS",
                        help="comma-separated instance names or patterns, drawn in a colour of their own")
    parser.add_argument("--mark-margin", type=float, default=0.0,
                        help="um added around each marked instance")
    args = parser.parse_args()
    if args.mark and not args.def_path:
        sys.exit("gds_picture.py: --mark needs --def")
    if len(args.mark) > len(MARK_COLOURS):
        sys.exit(f"gds_picture.py: at most {len(MARK_COLOURS)} --mark groups")
    layers = args.layers.split(",")
    unknown = [name for name in layers if name not in ROUTING]
    if unknown:
        sys.exit(f"gds_picture.py: no colour for layer {', '.join(unknown)}")

    layout = db.Layout(True)
    layout.read(args.gds)
    dropped = prepare(layout, args.lef_dir, layers)
    marked = mark(layout, args.lef_dir, args.def_path, [group.split(",") for group in args.mark],
                  args.mark_margin)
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
    for (index, count), colour in zip(marked, MARK_COLOURS):
        info = layout.get_info(index)
        add_layer(view, f"{info.layer}/{info.datatype}", colour, True, 1)

    view.set_config("background-color", "#101010")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()

    if args.window:
        x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
        box = db.DBox(x0, y0, x1, y1)
    else:
        die = layout.top_cell().dbbox()
        margin = 0.01 * die.width()
        box = die.enlarged(margin, margin)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
    counts = "".join(f", {count} instances marked" for index, count in marked)
    print(f"picture: {args.png}, {args.width} x {height} px, {dropped} supply shapes left out{counts}")


if __name__ == "__main__":
    main()

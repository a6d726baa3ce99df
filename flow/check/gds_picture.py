#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : image of a level's GDS below M7
# ============================================================================

"""Write a PNG of a GDS with the layers from M7 up hidden.

The top's supply mesh on M7 to M9 covers the whole die at a 5.4 um pitch,
so the picture shows the cells, banks, lanes and the routing below it.
Run with the Python that holds the klayout module:

    $PYTHON_EXE flow/check/gds_picture.py GDS PNG
"""

import sys

import klayout.lay as lay

HIDDEN = ("70/", "75/", "80/", "85/", "90/", "95/")
WIDTH, HEIGHT = 1400, 850


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_picture.py GDS PNG")
    source, picture = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(source, 0)
    view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if properties.source.startswith(HIDDEN):
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(picture, WIDTH, HEIGHT)


if __name__ == "__main__":
    main()

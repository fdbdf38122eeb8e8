#!/usr/bin/env python3
"""Picture of the final GDS"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, by GDS layer and datatype: Metal1 to Metal5 drawing, then the top metals
SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Load the layout with the kit's colours
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Show only the routing layers
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        visible = (node.source_layer, node.source_datatype) in SHOWN
        node.visible = visible
        shown += visible
        iterator.next()
    if shown == 0:
        print("gds_picture: none of the routing layers is in the layer properties")
        return 1

    # Save the whole die
    view.zoom_fit()
    cell = view.active_cellview().cell
    box = cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {shown} layers, die {box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placement picture"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x000000,
    "macro": 0x808080,
    "tap": 0xc0c0c0,
    "u_engine": 0xd04040,
    "u_slice0": 0x3060c0,
    "u_slice1": 0x30a050,
    "central": 0xe0a000,
    "u_slice2": 0x20b0b0,
    "u_slice3": 0x90a020,
    "u_ahb": 0x9040c0,
    "other": 0x404040,
}

def main():
    boxes, image = sys.argv[1], sys.argv[2]
    print(f"picture: reading {boxes}")

    # Build a layout with one layer for each kind of instance
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    for kind in COLOURS:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    with open(boxes) as handle:
        for line in handle:
            kind, *corners = line.split()
            lx, ly, ux, uy = (int(value) for value in corners)
            top.shapes(layers.get(kind, layers["other"])).insert(db.Box(lx, ly, ux, uy))

    # Draw each kind in its colour, the die as a frame
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for kind, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@1"
        properties.source_layer_index = layers[kind]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 3000, 640)
    print(f"picture: wrote {image}")

if __name__ == "__main__":
    main()

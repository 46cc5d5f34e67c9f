#!/usr/bin/env python3
"""Picture of one region of a layout, drawn from its GDS with the kit's layer colours"""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, layers, image = sys.argv[1], sys.argv[2], sys.argv[3]
    x0, y0, x1, y1 = (float(value) for value in open(sys.argv[4]).read().split())
    print(f"eco_picture: reading {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layers)

    # Show M1 to M5, so that cells and local wiring of the change show
    colours = {"M1 drawing": 0x909090, "M2 drawing": 0x3060c0, "M3 drawing": 0xd04040, "M4 drawing": 0x30a050,
               "M5 drawing": 0xe0a000}
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        name = props.name or ""
        shown = [c for k, c in colours.items() if name.endswith(k)]
        props.visible = bool(shown) or "oundary" in name
        if shown:
            props.fill_color = shown[0]
            props.frame_color = shown[0]
            props.dither_pattern = 0
        view.set_layer_properties(it, props)
        it.next()
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 1400
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(image, width, height)
    print(f"eco_picture: wrote {image} ({x0:.1f} to {x1:.1f} um by {y0:.1f} to {y1:.1f} um)")


if __name__ == "__main__":
    main()

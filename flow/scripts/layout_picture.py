#!/usr/bin/env python3
"""Picture of the final layout, drawn from its GDS with the kit's layer colours"""

import sys

import klayout.lay as lay


def main():
    gds, layers, image = sys.argv[1], sys.argv[2], sys.argv[3]
    print(f"layout_picture: reading {gds}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    # Show the routing layers M2 to M5 and the outlines; the M6 to M9 grid and the
    # front-end layers would hide the wiring at this scale
    colours = {"M2 drawing": 0x3060c0, "M3 drawing": 0xd04040, "M4 drawing": 0x30a050, "M5 drawing": 0xe0a000}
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
    view.zoom_fit()
    # The outline is 5:1, so the picture is too
    view.save_image(image, 2500, 520)
    print(f"layout_picture: wrote {image}")


if __name__ == "__main__":
    main()

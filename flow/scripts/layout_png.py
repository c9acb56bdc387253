"""Render a GDS to a small PNG: routing layers M2 to M7 in solid colours."""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the seven-metal map, drawn bottom to top
LAYERS = [(20, "#c8c8c8"), (30, "#9bbbd9"), (40, "#7fc97f"), (50, "#fdc086"),
          (60, "#beaed4"), (70, "#f0027f")]


def main(gds, png, width=900):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds, True)
    view.clear_layers()
    for number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    box = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

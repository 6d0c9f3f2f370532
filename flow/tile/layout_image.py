# ------------------------------------------------------------------
# layout_image.py    Picture of a routed GDS: the tile's, or the top's
#                    with a size given (width and height in pixels)
# ------------------------------------------------------------------

import os
import sys

import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1000, 520)

# signal layers by GDS number, lowest first; M2 is left out, since
# its rails over every row hide the rest at this size
shown = {
    (30, 0): "#30a050",
    (40, 0): "#d09020",
    (50, 0): "#c03040",
    (60, 0): "#7040a0",
}

view = lay.LayoutView()
view.load_layout(gds_path, True)
# top cell only: the wiring, without the cells' own metal
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.clear_layers()

for (layer, datatype), color in shown.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_path, width, height)
print(f"{image_path}: {os.path.getsize(image_path)} bytes")

import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(layout_file, 0)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only M2 to M6 are shown. The power straps on M7 to M9 would cover the signal wires, and the
# cells' own layers and outlines would fill the core with one colour.
colours = {20: 0x2060ff, 30: 0x20a040, 40: 0xe03020, 50: 0xf0a000, 60: 0x9030c0}
for properties in view.each_layer():
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("draw-cell-frames", "false")
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
width = 1000
height = round(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}")

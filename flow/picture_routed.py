# Routed layout picture

import pya

# Read the streamed layout
layout = pya.Layout()
layout.read(gds)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())

# Draw the routing layers, lowest first, and the macro outlines
styles = [
    ("M2", 20, 0x9bb7d4),
    ("M3", 30, 0x7fb069),
    ("M4", 40, 0xe6a157),
    ("M5", 50, 0xc46fa8),
    ("M6", 60, 0x5b8fd1),
    ("M7", 70, 0xd9534f),
    ("M8", 80, 0xb0b0b0),
    ("M9", 90, 0x707070),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
for name, number, colour in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 880)
print(f"picture: {out}")

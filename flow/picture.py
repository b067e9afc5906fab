# Placed layout picture

import pya

# Read the shapes written by picture.tcl
layout = pya.Layout()
top = layout.create_cell("sbuf")
styles = {
    "die": (0xffffff, 0x000000),
    "cell": (0x9bb7d4, 0x9bb7d4),
    "scan": (0x3d6fa8, 0x3d6fa8),
    "clock": (0xd9822b, 0xd9822b),
    "macro": (0xc9c9c9, 0x404040),
    "blockage": (0xf2d16b, 0xb08d1a),
    "pin": (0xc0392b, 0xc0392b),
}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles, start=1)}
with open(boxes) as source:
    layout.dbu = 1.0 / int(source.readline().split()[1])
    for line in source:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

# Draw the pins larger than they are, so they show at this scale
pin_layer = layers["pin"]
grown = pya.Region(top.shapes(pin_layer)).sized(600)
top.shapes(pin_layer).clear()
top.shapes(pin_layer).insert(grown)

# Render with one colour per kind
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "sbuf"
for kind, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if kind not in ("die", "blockage") else (1 if kind == "die" else 5)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1000)
print(f"picture: wrote {out}")

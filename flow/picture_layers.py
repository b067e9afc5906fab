# Routed layout picture: macros, cells and M7

import re
import sys
import pya

# Read the streamed layout
layout = pya.Layout()
layout.read(gds)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())

# Read the macros' sizes from their LEF, since the kit's macro layouts are empty
sizes = {}
for lef in lefs.split(","):
    with open(lef) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Copy each macro and each standard cell as its outline, fill, decap and taps left out, and the top cell's
# M7 wires, into a flat picture. M6 is left out, since the bank buses cover the macros with it.
picture = pya.Layout()
picture.dbu = layout.dbu
flat = picture.create_cell(top.name)
macros = picture.layer(1000, 0)
cells = picture.layer(1001, 0)
counts = {"macro": 0, "cell": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        flat.shapes(macros).insert(sizes[name].transformed(instance.trans))
        counts["macro"] += 1
    elif "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        flat.shapes(cells).insert(instance.bbox())
        counts["cell"] += 1
if counts["macro"] == 0 or counts["cell"] == 0:
    print(f"picture: FAIL, {counts['macro']} macros and {counts['cell']} cells in {gds}")
    sys.exit(1)
for number in (70,):
    flat.shapes(picture.layer(number, 0)).insert(top.shapes(layout.layer(number, 0)))

# Render the cells and macros under M7
styles = [
    ("cells", "1001/0", 0xc9d3df, False),
    ("macros", "1000/0", 0x505050, False),
    ("M7", "70/0", 0xd9534f, True),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name
for name, source, colour, transparent in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 730)
print(f"picture: {counts['macro']} macros and {counts['cell']} cells under M7 in {out}")

# Router marker map

import re
import sys
import pya

# Read the layout boxes from drc_map.tcl
layout = pya.Layout()
top = layout.create_cell("sbuf")
kinds = ["density1", "density2", "density3", "density4", "macro", "strap", "m2", "m3m4", "upper", "die"]
styles = {
    "density1": 0xe8eef5, "density2": 0xc3d3e6, "density3": 0x8faecf, "density4": 0x5a83b3,
    "macro": 0xbdbdbd, "strap": 0x2e8b57, "m2": 0xd62728, "m3m4": 0xff9f1c, "upper": 0x6a3d9a, "die": 0x000000,
}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, start=1)}
cells = []
with open(boxes) as source:
    dbu = int(source.readline().split()[1])
    layout.dbu = 1.0 / dbu
    for line in source:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "cell":
            cells.append(box)
        elif kind == "die":
            die = box
            top.shapes(layers["die"]).insert(box)
        else:
            top.shapes(layers[kind]).insert(box)

# Shade 10 um bins by the share of their area that standard cells take
step = 10 * dbu
area = {}
for box in cells:
    key = (box.center().x // step, box.center().y // step)
    area[key] = area.get(key, 0) + box.area()
for (column, row), value in area.items():
    share = value / float(step * step)
    shade = "density1" if share < 0.2 else "density2" if share < 0.4 else "density3" if share < 0.6 else "density4"
    bin_box = pya.Box(column * step, row * step, (column + 1) * step, (row + 1) * step) & die
    top.shapes(layers[shade]).insert(bin_box)

# Mark each router violation, by layer
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = {"m2": 0, "m3m4": 0, "upper": 0}
with open(report) as source:
    for line in source:
        match = pattern.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) * dbu for value in match.groups()[:4])
        name = match.group(5)
        kind = "m2" if name in ("M1", "V1", "M2") else "m3m4" if name in ("V2", "M3", "V3", "M4") else "upper"
        centre = pya.Point(int((x0 + x1) / 2), int((y0 + y1) / 2))
        top.shapes(layers[kind]).insert(pya.Box(centre.x - 150, centre.y - 150, centre.x + 150, centre.y + 150))
        markers[kind] += 1
if sum(markers.values()) == 0:
    print(f"drc_map: FAIL, no violation read from {report}")
    sys.exit(1)

# Render, the markers above the density
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "sbuf"
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
    properties.fill_color = styles[kind]
    properties.frame_color = styles[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1000)
print(f"drc_map: {markers['m2']} M1 and M2, {markers['m3m4']} M3 and M4, {markers['upper']} upper-layer markers drawn in {out}")

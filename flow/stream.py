# Stream out the final layout

import pya

# Read the DEF on the kit's LEFs, with the kit's layer map
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Replace each cell's abstract with its layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

# Report cells that stay empty, which only the SRAM abstracts may be
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("VIA")]
unexpected = [name for name in empty if not name.startswith("fakeram")]
print(f"stream: {len(empty)} empty cells, {len(unexpected)} outside the SRAMs {unexpected[:5]}")
layout.write(out)
print(f"stream: wrote {out}")
if unexpected:
    raise SystemExit(1)

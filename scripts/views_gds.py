# GDS read-back

import re
import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if "sbuf" not in tops:
    print(f"views: error sbuf.gds: no top cell sbuf among {tops[:5]}")
    raise SystemExit(1)

# The stream merges the kit's whole cell layouts, so unused kit cells stand beside sbuf as top cells
others = [name for name in tops if name != "sbuf"]
foreign = [name for name in others if not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", name)]
if foreign:
    print(f"views: error sbuf.gds: top cells other than sbuf and kit cells {foreign[:5]}")
    raise SystemExit(1)
box = layout.cell("sbuf").dbbox()
print(f"views: sbuf.gds: KLayout reads sbuf, {box.width():.3f} by {box.height():.3f} um, beside {len(others)} unused kit cells")

# Standard-cell boxes of a database, for scripts/drc_by_cell.py
#
# Usage: openroad -python -no_splash -exit scripts/cell_boxes.py DATABASE.odb CELLS.txt
#
# Writes "dbu N" and then one line per standard cell: name, master and box in database units. Macros, taps and
# fill are left out, since a marker over them is not at a standard cell's pins.
import sys

import odb

if len(sys.argv) != 3:
    raise SystemExit("cell_boxes: usage: cell_boxes.py DATABASE.odb CELLS.txt")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    raise SystemExit("cell_boxes: cannot read %s" % sys.argv[1])
block = db.getChip().getBlock()
count = 0
with open(sys.argv[2], "w") as out:
    out.write("dbu %d\n" % block.getDefUnits())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        out.write("%s %s %d %d %d %d\n" % (inst.getName(), master.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        count += 1
if count == 0:
    raise SystemExit("cell_boxes: %s has no standard cell" % sys.argv[1])
print("cell_boxes: %d cells of %s in %s" % (count, sys.argv[1], sys.argv[2]))

# Read crossbar picture boxes for run 28
#
# Writes the box file that flow/picture.py draws: macros, cells, the read buffers that floorplan.tcl puts on the
# bank read pins as the "pin" kind (red), the cells that those buffers drive (the crossbar's first level) as the
# "clock" kind (orange), and the cells that the first level drives as the "scan" kind (dark blue). It prints how
# many of each stand in the macro row.
# Run with: DB=build/sbuf/7_1_grt.odb BOXES=file openroad -python -no_init -no_splash -exit runs/r28_read_picture.py
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDefUnits()


def loads(inst):
    found = set()
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            for load in iterm.getNet().getITerms():
                if load.isInputSignal() and not load.getInst().getMaster().isBlock():
                    found.add(load.getInst().getName())
    return found


buffers = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("read_buffer_")}
if not buffers:
    raise SystemExit("picture: no read buffers in the database")
first = set()
for name in buffers:
    first |= loads(block.findInst(name))
first -= buffers
second = set()
for name in first:
    second |= loads(block.findInst(name))
second -= first | buffers
row_top = max(inst.getBBox().yMax() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() == "fakeram_256x128")
with open(os.environ["BOXES"], "w") as out:
    out.write(f"units {dbu}\n")
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        name = inst.getName()
        kind = ("macro" if master.isBlock() else "pin" if name in buffers else "clock" if name in first
                else "scan" if name in second else "cell")
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
for label, group in (("read buffers", buffers), ("first-level cells", first), ("cells they drive", second)):
    low = sum(1 for name in group if block.findInst(name).getBBox().yMin() < row_top)
    print(f"picture: {len(group)} {label}, {low} of them in the macro row (below {row_top / dbu:.2f} um)")

# Read crossbar picture boxes for run 26
#
# Writes the box file that flow/picture.py draws: macros, cells, the read crossbar's first-level gates as the
# "clock" kind (orange) and the wires of the five read nets with the longest detour as the "pin" kind (red).
# Run with: DB=build/sbuf/7_route.odb BOXES=file openroad -python -no_init -no_splash -exit runs/r26_read_picture.py
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
dbu = block.getDefUnits()
read_net = re.compile(r"u_banks\.g_bank\\?\[(\d)\\?\]\.u_bank\.rdata")


def routed_length(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    total, previous, segments = 0, None, []
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return total, segments
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[0], decoder.getPoint()[1]
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
                segments.append((min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])))
            previous = (x, y)


with open(os.environ["BOXES"], "w") as out:
    out.write(f"units {dbu}\n")
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")

    # Cells, with the gates that take a bank's read data marked
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        elif any(it.isInputSignal() and it.getNet() is not None and read_net.match(it.getNet().getName())
                 for it in inst.getITerms()):
            kind = "clock"
        else:
            kind = "cell"
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    # Wires of the read nets with the longest detour over their half perimeter
    detours = []
    for net in block.getNets():
        if not read_net.match(net.getName()) or net.getWire() is None:
            continue
        points = [it.getAvgXY()[1:] for it in net.getITerms() if it.getAvgXY()[0]]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        perimeter = max(xs) - min(xs) + max(ys) - min(ys)
        length, segments = routed_length(net)
        detours.append((length / max(perimeter, 1), net.getName(), length / dbu, perimeter / dbu, segments))
    detours.sort(reverse=True)
    for ratio, name, length, perimeter, segments in detours[:5]:
        print(f"picture: {name} {length:.0f} um routed over {perimeter:.0f} um half perimeter")
        # Widen each segment to 1.2 um so that it shows at the picture's scale
        half = int(0.6 * dbu)
        for x0, y0, x1, y1 in segments:
            out.write(f"pin {x0 - half} {y0 - half} {x1 + half} {y1 + half}\n")

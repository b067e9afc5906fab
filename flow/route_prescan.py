# sbuf detailed routing: pins that a router started on saved routes would stop at
#
# Usage: openroad -python -no_splash -exit flow/route_prescan.py ROUTED.odb PINS.txt
#
# The router splits a route at its workers' edges, which lie on gcell lines. Where a pin's shape crosses such a
# line, it can connect the pin by a wire that runs along the pin's own shape on the pin's layer, away from the
# pin's access point. A router started on the saved routes then stops with DRT-1231 ("does not have access
# point") as soon as one of its workers ends on that line. On run 15's first pass this list held all eight
# pins at which the repair hops had stopped. Listed pins' nets are routed again from their guides.
import sys
import time

import odb

if len(sys.argv) != 3:
    raise SystemExit("route_prescan: usage: route_prescan.py ROUTED.odb PINS.txt")
start = time.time()
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    raise SystemExit("route_prescan: cannot read %s" % sys.argv[1])
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    raise SystemExit("route_prescan: %s has no gcell grid" % sys.argv[1])
lines_x = set(grid.getGridX())
lines_y = set(grid.getGridY())
D = odb.dbWireDecoder


def pin_boxes(iterm):
    """Routing-layer shapes of an instance pin, in die coordinates."""
    inst = iterm.getInst()
    ox, oy = inst.getLocation()
    orient = inst.getOrient()
    master = inst.getMaster()
    w, h = master.getWidth(), master.getHeight()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if orient == "R0":
                r = (x0, y0, x1, y1)
            elif orient == "MX":
                r = (x0, h - y1, x1, h - y0)
            elif orient == "MY":
                r = (w - x1, y0, w - x0, y1)
            elif orient == "R180":
                r = (w - x1, h - y1, w - x0, h - y0)
            else:
                raise SystemExit("route_prescan: orientation %s of %s not handled" % (orient, inst.getName()))
            boxes.append((layer.getName(), r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy))
    return boxes


pins = []
nets = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    # Wire points that lie on a gcell line, with their layer
    points = []
    decoder = D()
    decoder.begin(wire)
    layer = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (D.POINT, D.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if x in lines_x or y in lines_y:
                points.append((layer, x, y))
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName()
    if not points:
        continue
    for iterm in net.getITerms():
        for (pin_layer, x0, y0, x1, y1) in pin_boxes(iterm):
            if any(l == pin_layer and x0 <= x <= x1 and y0 <= y <= y1 for (l, x, y) in points):
                pins.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
                break
if nets == 0:
    raise SystemExit("route_prescan: %s has no routed net" % sys.argv[1])
print("route_prescan: %d routed nets, %d pins with a wire along the pin across a gcell line, %.0f s"
      % (nets, len(pins), time.time() - start), file=sys.stderr)
with open(sys.argv[2], "w") as out:
    for pin in pins:
        out.write(pin + "\n")

#!/usr/bin/env python3
"""Pin groups of the block's LEF abstract: edge, layer, pin count and extent of each interface.

The integration notes' pin table comes from this output.

Usage: scripts/pin_groups.py [LEF]   (default build/sbuf/sbuf.lef)
Exits 1 when the LEF is missing, has no SIZE, a signal pin has no shape, or a group is empty or spans two edges
or layers.
"""

import re
import sys
from pathlib import Path

GROUPS = [
    ("AXI4 master", re.compile(r"^axi_")),
    ("ingress lanes", re.compile(r"^ingress\d+_")),
    ("refill ports", re.compile(r"^refill\d+_")),
    ("clocks, resets, ring, scan_en, test_mode and scan chains",
     re.compile(r"^(clk_|rst_|ring_|scan_|test_mode)")),
]
SUPPLIES = {"VDD", "VSS"}


def main():
    path = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/sbuf/sbuf.lef")
    if not path.is_file():
        print(f"pin_groups: FAIL, no LEF {path}")
        return 1
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        print(f"pin_groups: FAIL, no SIZE in {path}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name in SUPPLIES:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body)
        if not layer or not rect:
            print(f"pin_groups: FAIL, pin {name} has no layer or shape")
            return 1
        x0, y0, x1, y1 = map(float, rect.groups())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        edge = min((cy, "south"), (height - cy, "north"), (cx, "west"), (width - cx, "east"))[1]
        pins[name] = (layer.group(1), edge, cx, cy)
    print(f"pin_groups: {path}, die {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    failures = 0
    grouped = set()
    for label, pattern in GROUPS:
        members = {name: pin for name, pin in pins.items() if pattern.search(name)}
        grouped.update(members)
        if not members:
            print(f"pin_groups: FAIL, no pin of the {label}")
            failures += 1
            continue
        layers = {pin[0] for pin in members.values()}
        edges = {pin[1] for pin in members.values()}
        if len(layers) != 1 or len(edges) != 1:
            print(f"pin_groups: FAIL, the {label} lie on layers {sorted(layers)} and edges {sorted(edges)}")
            failures += 1
            continue
        edge = edges.pop()
        along = [pin[2] if edge in ("north", "south") else pin[3] for pin in members.values()]
        axis = "x" if edge in ("north", "south") else "y"
        print(f"pin_groups: {label}: {edge}, {layers.pop()}, {len(members)} pins, "
              f"{axis} = {min(along):.2f} to {max(along):.2f} um")
    rest = sorted(set(pins) - grouped)
    if rest:
        print(f"pin_groups: FAIL, {len(rest)} pins in no group, {rest[:5]}")
        failures += 1
    if failures:
        print(f"pin_groups: FAIL, {failures} groups not read")
        return 1
    print("pin_groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

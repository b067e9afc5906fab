#!/usr/bin/env python3
"""Least slack at each interface's ports, from the sign-off command's timing tables.

Reads the slack rows of the sign-off timing run in func (setup at SS, hold at FF) and prints, for each interface,
the least setup and hold slack of the paths that start at one of its input ports or end at one of its output ports,
with the pin where it lies. The integration notes' table of port slack comes from this output.

Usage: scripts/port_slack.py [TIMING_DIR]   (default build/signoff/sbuf/timing/func)
Exits 1 when a table is missing, a row cannot be read, or an interface has no path at a corner.
"""

import re
import sys
from pathlib import Path

INTERFACES = [
    ("ingress lanes", "clk_ed", re.compile(r"^ingress\d+_")),
    ("AXI4 master", "clk_sb", re.compile(r"^axi_")),
    ("refill ports", "clk_rec", re.compile(r"^refill\d+_")),
    ("register ring", "clk_ring", re.compile(r"^ring_(in|out)$")),
]
CHECKS = [("SS", "max", "setup"), ("FF", "min", "hold")]


def port_of(pin):
    """Port name of a pin given as a port, with any bit index removed, or None for a cell pin."""
    if "/" in pin:
        return None
    return re.sub(r"\[\d+\]$", "", pin)


def read_table(path, kind, check):
    """Return the ports and the (slack, endpoint, startpoint) rows of one check in one sign-off table."""
    if not path.is_file():
        raise SystemExit(f"port_slack: FAIL, no timing table {path}")
    ports = set()
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3:
                raise SystemExit(f"port_slack: FAIL, cannot read port row {path}:{number}")
            ports.add(re.sub(r"\[\d+\]$", "", fields[1]))
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise SystemExit(f"port_slack: FAIL, cannot read slack row {path}:{number}: {line}")
            if fields[1] != kind or fields[2] != check:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit(f"port_slack: FAIL, no slack in row {path}:{number}: {line}")
            rows.append((slack, fields[5], fields[6]))
    if not ports or not rows:
        raise SystemExit(f"port_slack: FAIL, {path} has no port rows or no {check} slack rows")
    return ports, rows


def main():
    base = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff/sbuf/timing/func")
    failures = 0
    results = {}
    for corner, kind, check in CHECKS:
        ports, rows = read_table(base / corner / "sta.tsv", kind, check)
        for label, clock, pattern in INTERFACES:
            members = {port for port in ports if pattern.search(port)}
            if not members:
                print(f"port_slack: FAIL, no port of the {label} in {base / corner / 'sta.tsv'}")
                failures += 1
                continue
            least = None
            for slack, endpoint, startpoint in rows:
                if port_of(endpoint) in members or port_of(startpoint) in members:
                    if least is None or slack < least[0]:
                        least = (slack, endpoint, startpoint)
            if least is None:
                print(f"port_slack: FAIL, no {check} path at a port of the {label} at {corner}")
                failures += 1
                continue
            results[(label, check)] = (corner, least)
    print(f"port_slack: least slack at the ports in func, from {base}")
    for label, clock, _ in INTERFACES:
        for check in ("setup", "hold"):
            if (label, check) in results:
                corner, (slack, endpoint, startpoint) = results[(label, check)]
                print(f"port_slack: {label:14s} {clock:8s} {check:5s} at {corner} {slack * 1000:9.1f} ps, "
                      f"from {startpoint} to {endpoint}")
    if failures:
        print(f"port_slack: FAIL, {failures} figures missing")
        return 1
    print("port_slack: PASS, every interface has its setup and hold figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())

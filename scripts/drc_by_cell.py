# Router violations by rule, layer and the cell under them
#
# Usage: python3 scripts/drc_by_cell.py DRC.rpt CELLS.txt [MASTER ...]
#
# DRC.rpt is the detailed router's report (detailed_route -output_drc). CELLS.txt has one line per instance,
# "name master xmin ymin xmax ymax" in database units, as scripts/cell_boxes.py writes it. Each marker is counted
# by rule and layer, and by the master of the standard cell that holds its centre (or "none"); the masters
# named on the command line are also counted by rule. An unreadable file, a marker line that does not parse
# or a report without markers fails, so that a count of zero is never read off a broken input.
import re
import sys
from bisect import bisect_right
from collections import Counter

if len(sys.argv) < 3:
    raise SystemExit("drc_by_cell: usage: drc_by_cell.py DRC.rpt CELLS.txt [MASTER ...]")
report, cells_file, watched = sys.argv[1], sys.argv[2], sys.argv[3:]

# Cells by row: ASAP7 rows are one cell high, so a marker's centre is looked up among the cells of its row
rows = {}
dbu = None
with open(cells_file) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if number == 1 and fields[:1] == ["dbu"]:
            dbu = int(fields[1])
            continue
        if len(fields) != 6:
            raise SystemExit("drc_by_cell: %s line %d does not parse: %s" % (cells_file, number, line.strip()))
        name, master = fields[0], fields[1]
        xmin, ymin, xmax, ymax = map(int, fields[2:])
        rows.setdefault(ymin, []).append((xmin, xmax, ymax, master))
if dbu is None:
    raise SystemExit("drc_by_cell: %s has no 'dbu' first line" % cells_file)
if not rows:
    raise SystemExit("drc_by_cell: %s lists no cell" % cells_file)
row_starts = sorted(rows)
for y in row_starts:
    rows[y].sort()
row_lefts = {y: [c[0] for c in rows[y]] for y in row_starts}


def master_at(x, y):
    """Master of the standard cell whose box holds the point, or 'none'."""
    found = "none"
    index = bisect_right(row_starts, y) - 1
    # A cell of more than one row starts below; look a few rows down
    for row in row_starts[max(index - 4, 0):index + 1][::-1]:
        cells = rows[row]
        at = bisect_right(row_lefts[row], x) - 1
        if at >= 0:
            xmin, xmax, ymax, master = cells[at]
            if xmin <= x <= xmax and row <= y <= ymax:
                return master
    return found


marker = re.compile(r"^\s*bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)\s*$")
by_rule = Counter()
by_master = Counter()
watched_by_rule = Counter()
rule = None
markers = 0
with open(report) as source:
    for number, line in enumerate(source, 1):
        if line.startswith("violation type:"):
            rule = line.split(":", 1)[1].strip()
            continue
        if line.strip().startswith(("srcs:", "congestion information:")) or not line.strip():
            continue
        match = marker.match(line)
        if not match or rule is None:
            raise SystemExit("drc_by_cell: %s line %d does not parse: %s" % (report, number, line.rstrip()))
        x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
        layer = match.group(5)
        x = int(round((x0 + x1) / 2 * dbu))
        y = int(round((y0 + y1) / 2 * dbu))
        master = master_at(x, y)
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        by_rule[(rule, layer)] += 1
        by_master[base] += 1
        if base in watched:
            watched_by_rule[(base, rule, layer)] += 1
        markers += 1
        rule = None
if markers == 0:
    raise SystemExit("drc_by_cell: %s holds no marker" % report)

print("drc_by_cell: %d markers in %s" % (markers, report))
for (rule, layer), count in by_rule.most_common(15):
    print("rule %-28s %-4s %7d" % (rule, layer, count))
for base, count in by_master.most_common(12):
    print("cell %-28s %7d" % (base, count))
for (base, rule, layer), count in watched_by_rule.most_common(20):
    print("watched %-12s %-28s %-4s %7d" % (base, rule, layer, count))

# Cell count per unit

import json
import re
import sys

statistics, output = sys.argv[1], sys.argv[2]
modules = {name.lstrip("\\"): data for name, data in json.load(open(statistics))["modules"].items()}


# Count a module's cells with its submodules, macros aside
def total(name):
    count = 0
    for cell_type, number in modules[name]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in modules:
            count += number * total(cell_type)
        elif not cell_type.startswith("fakeram"):
            count += number
    return count


# Name a module as the RTL does, without its parameters
def plain(name):
    name = re.sub(r"^\$paramod\\", "", name)
    return name.split("\\")[0]


top = next(name for name in modules if plain(name) == "sbuf")
rows = []
for cell_type, number in modules[top]["num_cells_by_type"].items():
    cell_type = cell_type.lstrip("\\")
    if cell_type in modules:
        rows.append((plain(cell_type), number, total(cell_type)))
merged = {}
for unit, number, each in rows:
    count, _ = merged.get(unit, (0, each))
    merged[unit] = (count + number, each)
with open(output, "w") as report:
    report.write(f"{'unit':<24}{'instances':>10}{'cells each':>12}{'cells':>10}\n")
    for unit, (number, each) in sorted(merged.items(), key=lambda item: -item[1][0] * item[1][1]):
        report.write(f"{unit:<24}{number:>10}{each:>12}{number * each:>10}\n")
    report.write(f"{'top-level glue':<24}{'':>10}{'':>12}{total(top) - sum(n * e for n, e in merged.values()):>10}\n")
    report.write(f"{'sbuf':<24}{'':>10}{'':>12}{total(top):>10}\n")
print(open(output).read(), end="")

#!/usr/bin/env python3
"""Cell count and area per unit of a flat netlist whose names carry the unit's path."""
import gzip
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?(\S+)\s*\(")


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if re.match(r"g_\w+\[\d+\]$", parts[0]) and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    netlist, liberty_files = sys.argv[1], sys.argv[2:]
    areas = cell_areas(liberty_files)
    cells = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found:
                continue
            cell, name = found.groups()
            unit = unit_of(name)
            cells[unit] += 1
            area[unit] += areas.get(cell, 0.0)
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += 1
    print(f"{'unit':32} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for unit in sorted(cells, key=lambda unit: -cells[unit]):
        print(f"{unit:32} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':32} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()

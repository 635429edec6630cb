"""Area of each unit from a synthesis that keeps every module.

Usage: area_table.py CELLS.txt [--lib SLOW.lib] [--scan-map FLOP TWIN ...]

CELLS.txt is the synthesis' cell report, one section a module with its cells and submodules. Each unit of the top
is summed over its whole subtree. Registers are also counted at the area of their scan twins, which they become in
layout. Macros are left out of the standard-cell area.
"""
import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")


def base_name(module):
    return re.sub(r"(__[0-9a-f]{8}|\$\d+)$", "", module)


def read_report(path):
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        line = line.rstrip("\n")
        match = SECTION.match(line)
        if match:
            name = match.group(1)
            current = None if name == "design hierarchy" else name
            if current:
                modules[current] = {"cells": defaultdict(lambda: [0, 0.0]), "subs": defaultdict(int)}
            in_submodules = False
            continue
        if current is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        match = SUBMODULE.match(line)
        if match and in_submodules:
            modules[current]["subs"][match.group(2)] += int(match.group(1))
            continue
        match = CELL.match(line)
        if match and match.group(3) != "cells":
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            entry = modules[current]["cells"][cell]
            entry[0] += count
            entry[1] += area
    if not modules:
        sys.exit(f"area_table: no module sections in {path}")
    return modules


def flatten(modules, name, into):
    if name not in modules:
        sys.exit(f"area_table: module {name} is used but has no section")
    for cell, (count, area) in modules[name]["cells"].items():
        into[cell][0] += count
        into[cell][1] += area
    for sub, count in modules[name]["subs"].items():
        inner = defaultdict(lambda: [0, 0.0])
        flatten(modules, sub, inner)
        for cell, (cells, area) in inner.items():
            into[cell][0] += count * cells
            into[cell][1] += count * area


def classify(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?dfrbpq?_\d", cell) or re.match(r"sg13g2_s?dfrbp_\d", cell):
        return "register"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser(prog="area_table.py")
    parser.add_argument("cells")
    parser.add_argument("--top", default="baobab_rake")
    parser.add_argument("--scan-map", nargs="*", default=[],
                        help="pairs of a flop and its scan twin with their areas, FLOP:AREA:TWIN:AREA")
    args = parser.parse_args()
    twins = {}
    for entry in args.scan_map:
        flop, flop_area, twin, twin_area = entry.split(":")
        twins[flop] = float(twin_area) - float(flop_area)

    modules = read_report(args.cells)
    top = modules.get(args.top)
    if top is None:
        sys.exit(f"area_table: no section for the top {args.top}")

    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    own = defaultdict(lambda: [0, 0.0])
    for cell, (count, area) in top["cells"].items():
        own[cell][0] += count
        own[cell][1] += area
    units["(top level)"] = own
    for sub, count in top["subs"].items():
        cells = defaultdict(lambda: [0, 0.0])
        flatten(modules, sub, cells)
        unit = units[base_name(sub)]
        for cell, (cells_count, area) in cells.items():
            unit[cell][0] += count * cells_count
            unit[cell][1] += count * area

    columns = ["unit", "cells", "area", "registers", "register area", "scan area", "buffers", "logic"]
    print(" | ".join(columns))
    total = defaultdict(float)
    rows = []
    for name, cells in units.items():
        row = defaultdict(float)
        for cell, (count, area) in cells.items():
            kind = classify(cell)
            if kind == "macro":
                continue
            row["cells"] += count
            row["area"] += area
            if kind == "register":
                row["registers"] += count
                row["register area"] += area
                row["scan area"] += area + count * twins.get(cell, 0.0)
            elif kind == "buffer":
                row["buffers"] += area
            else:
                row["logic"] += area
        if row["cells"] == 0:
            continue
        rows.append((name, row))
        for key, value in row.items():
            total[key] += value
    rows.sort(key=lambda item: -item[1]["area"])
    for name, row in rows + [("total", total)]:
        print(" | ".join([name, f"{row['cells']:.0f}", f"{row['area']:.0f}", f"{row['registers']:.0f}",
                          f"{row['register area']:.0f}", f"{row['scan area']:.0f}", f"{row['buffers']:.0f}",
                          f"{row['logic']:.0f}"]))
    with_scan = total["area"] - total["register area"] + total["scan area"]
    print(f"standard-cell area {total['area']:.0f} um2 in {total['cells']:.0f} cells, "
          f"{with_scan:.0f} um2 with registers at their scan twins' area")


if __name__ == "__main__":
    main()

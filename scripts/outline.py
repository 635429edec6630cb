"""Outline for a synthesized netlist: a landscape rectangle at a starting utilization, on the site and row grid.

Usage: outline.py CELLS.txt CELLS.lib --scan-map FLOP TWIN [FLOP TWIN ...] [--utilization 53] [--aspect 1.5]

CELLS.txt is the synthesis cell report; its flat count of each cell is read from the section of the whole design.
Each flop is counted at its scan twin's area, which it takes in layout, and macros at their own. The core is the
whole number of sites and rows nearest the utilization, with the die's width set by the aspect, and the die adds
margins on the routing grid. The lines printed are the flow settings DIE_AREA and CORE_AREA with the figures
behind them.
"""
import argparse
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10.08
MARGIN_Y = 11.34


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def flat_counts(path):
    text = open(path).read()
    marker = text.rfind("=== design hierarchy ===")
    if marker < 0:
        sys.exit(f"outline: {path} has no section of the whole design")
    counts = {}
    areas = {}
    for line in text[marker:].splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            counts[match.group(3)] = int(match.group(1))
            areas[match.group(3)] = float(match.group(2))
    if not counts:
        sys.exit(f"outline: no cells read from {path}")
    return counts, areas


def main():
    parser = argparse.ArgumentParser(prog="outline.py")
    parser.add_argument("cells")
    parser.add_argument("lib")
    parser.add_argument("--scan-map", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    args = parser.parse_args()
    if len(args.scan_map) % 2:
        sys.exit("outline: --scan-map takes pairs of a flop and its twin")
    twins = dict(zip(args.scan_map[0::2], args.scan_map[1::2]))
    library = liberty_areas(args.lib)
    counts, areas = flat_counts(args.cells)

    macro_area = 0.0
    cell_area = 0.0
    synthesized = 0.0
    for cell, count in counts.items():
        if cell.startswith("RM_"):
            macro_area += areas[cell]
            continue
        synthesized += areas[cell]
        if cell in twins:
            if twins[cell] not in library:
                sys.exit(f"outline: no area for {twins[cell]} in {args.lib}")
            cell_area += count * library[twins[cell]]
        else:
            cell_area += areas[cell]
    if macro_area == 0.0:
        sys.exit("outline: no macro in the netlist")

    # rows nearest the utilization, with the die's width set by the aspect
    best = None
    for rows in range(100, 2000):
        die_height = rows * ROW_HEIGHT + 2 * MARGIN_Y
        sites = round((args.aspect * die_height - 2 * MARGIN_X) / SITE_WIDTH)
        utilization = 100.0 * (cell_area + macro_area) / (sites * SITE_WIDTH * rows * ROW_HEIGHT)
        if best is None or abs(utilization - args.utilization) < best[0]:
            best = (abs(utilization - args.utilization), rows, sites)
    rows, sites = best[1], best[2]
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"# cells {synthesized:.0f} um2 as synthesized, {cell_area:.0f} um2 at their scan twins' area; "
          f"macros {macro_area:.0f} um2")
    print(f"# core {sites} sites by {rows} rows, {core_width:.2f} x {core_height:.2f} um, "
          f"utilization {utilization:.2f}%; die {die_width:.2f} x {die_height:.2f} um, "
          f"{die_width * die_height:.0f} um2, aspect {die_width / die_height:.3f}")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}")


if __name__ == "__main__":
    main()

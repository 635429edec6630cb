#!/usr/bin/env python3
"""Outline aspect and utilization of the core, at the start of placement and after routing."""
import re
import sys

TARGET = 53.0
TOLERANCE = 0.5
ASPECT = 1.5
FILL = re.compile(r"sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise SystemExit("%s has no rows" % path)
    site_height = None
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / units, int(y) / units
        width = int(count_x) * int(step_x) / units
        height = sizes[site][1] if site in sizes else 3.78
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + height)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise SystemExit("%s has no components" % path)
    cells = macros = 0.0
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M):
        if master not in sizes:
            raise SystemExit("no LEF size for %s" % master)
        width, height = sizes[master]
        if FILL.match(master):
            continue
        if height > 20:
            macros += width * height
        else:
            cells += width * height
            count += 1
    core = (x1 - x0) * (y1 - y0)
    return x1 - x0, y1 - y0, core, cells, macros, count


def main(final_def, start_def, lefs):
    sizes = lef_sizes(lefs)
    failed = 0
    for label, path in (("start", start_def), ("routed", final_def)):
        width, height, core, cells, macros, count = read_def(path, sizes)
        utilization = 100.0 * (cells + macros) / core
        aspect = width / height
        print("%s: core %.2f x %.2f um (%.4f:1), %d cells %.0f um2, macros %.0f um2, utilization %.1f %%"
              % (label, width, height, aspect, count, cells, macros, utilization))
        if abs(aspect - ASPECT) > 0.01 * ASPECT:
            print("FAIL: %s outline is not 3:2" % label)
            failed += 1
        if label == "start" and abs(utilization - TARGET) > TOLERANCE:
            print("FAIL: starting utilization %.1f %% against %.1f %%" % (utilization, TARGET))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: utilization.py ROUTED.def START.def LEF...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))

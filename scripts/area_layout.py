"""Standard-cell area of a placed or routed DEF, by the role of each cell.

Usage: area_layout.py DESIGN.def CELLS.lef [MORE.lef ...]

The role follows the instance names that the flow gives its cells: hold and repair buffers, the clock tree, tie
cells, spares and scan cells, and the synthesized cells, split into registers and logic. Fill cells and macros are
left out.
"""
import re
import sys
from collections import defaultdict

ROLES = [
    ("hold buffers", r"hold\d"),
    ("repair buffers", r"(rebuffer|load_slew|load|fanout|split|wire|max_cap|max_length|input|output)\d"),
    ("clock tree", r"(clkbuf|cts|clkload)"),
    ("tie cells", r"constant"),
    ("spares", r"spare"),
    ("scan", r"scan"),
    ("reset tree", r"rst"),
    ("repeaters", r"stack"),
]


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes = lef_sizes(sys.argv[2:])
    totals = defaultdict(lambda: [0, 0.0])
    in_components = False
    for line in open(sys.argv[1]):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("-"):
            continue
        words = line.split()
        name, master = words[1], words[2]
        if master not in sizes:
            sys.exit(f"area_layout: no LEF size for {master}")
        if master.startswith("RM_") or "fill" in master or "decap" in master:
            continue
        role = None
        for label, pattern in ROLES:
            if re.match(pattern, name):
                role = label
                break
        if role is None:
            role = "registers" if re.match(r"sg13g2_s?dfrbpq?_\d", master) else "logic"
        totals[role][0] += 1
        totals[role][1] += sizes[master]
    if not totals:
        sys.exit("area_layout: no components read")
    all_cells = sum(count for count, _ in totals.values())
    all_area = sum(area for _, area in totals.values())
    print("role | cells | area um2 | share")
    for role, (count, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{role} | {count} | {area:.0f} | {100 * area / all_area:.1f}%")
    print(f"total | {all_cells} | {all_area:.0f} | 100%")


if __name__ == "__main__":
    main()

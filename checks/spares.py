"""Spare cells of the routed database against the plan of the spare-cell stage.

Usage: spares.py TABLE PLAN [USED]

TABLE is written by checks/spares.tcl from the routed database, PLAN by the spare-cell stage (flow/spares.tcl).
The mix, tie cell and distance bar come from SPARE_MIX, SPARE_TIE and SPARE_DISTANCE (flow/config.mk).
Checks that every planned spare is present with its master, placed, protected (dont_touch), each input but the
clock tied by a tie cell, the clock pin driven, every output open; and that every standard-cell row site lies
within the bar of the nearest spare of each type, in Manhattan distance between site and cell centres; sites
that reach into a hard placement blockage (the SRAMs' halos), where no cell can stand, are left out.
USED, written by a metal-only patch, names the spares that it took: each must still be present, placed and
dont_touch, its clock driven, every input tied or driven and at least one output loaded. The distance figures are
then those of the spares left, reported as the remaining coverage: the farthest site and the share of sites within the
bar, which no longer fails the check.
Exits 1 on any miss, and on a table or plan that cannot be read.
"""
import os
import sys
from collections import Counter, defaultdict

import numpy as np


def fail(message):
    print(f"spares: {message}")
    sys.exit(1)


def read_plan(path):
    plan = {}
    clusters = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed plan line: {line.strip()}")
            cluster, origin, x, y, name, master = fields
            plan[name] = master
            clusters[cluster] = origin
    return plan, clusters


def read_table(path):
    cells = {}
    rows = []
    blockages = []
    dbu = core = cell_area = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "core":
                core = [int(v) for v in fields[1:5]]
            elif kind == "row":
                rows.append([int(v) for v in fields[1:6]])
            elif kind == "blockage":
                blockages.append([int(v) for v in fields[1:5]])
            elif kind == "cell_area":
                cell_area = float(fields[1])
            elif kind == "cell":
                name, master, status, x, y, protect, area = fields[1:8]
                pins = []
                for pin in fields[8:]:
                    parts = pin.split(":")
                    if len(parts) != 5:
                        fail(f"unparsed pin {pin} of {name}")
                    pins.append(parts)
                cells[name] = dict(master=master, status=status, x=int(x), y=int(y),
                                   protect=protect == "1", area=float(area), pins=pins)
            else:
                fail(f"unparsed table line: {line.strip()}")
    if dbu is None or core is None or cell_area is None or not rows:
        fail("the table lacks its units, core, rows or cell area")
    return cells, rows, blockages, dbu, core, cell_area


def read_used(path, plan):
    used = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed used-spare line: {line.strip()}")
            name, master = fields
            if plan.get(name) != master:
                fail(f"used spare {name} ({master}) is not a planned {master}")
            used[name] = master
    if not used:
        fail(f"{path} names no spare")
    return used


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: spares.py TABLE PLAN [USED]")
    for variable in ("SPARE_MIX", "SPARE_TIE", "SPARE_DISTANCE"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    mix_fields = os.environ["SPARE_MIX"].split()
    mix = {mix_fields[i]: int(mix_fields[i + 1]) for i in range(0, len(mix_fields), 2)}
    tie_cell = os.environ["SPARE_TIE"].split()[0]
    bar = float(os.environ["SPARE_DISTANCE"])
    plan, clusters = read_plan(sys.argv[2])
    cells, rows, blockages, dbu, core, cell_area = read_table(sys.argv[1])
    used = read_used(sys.argv[3], plan) if len(sys.argv) == 4 else {}
    misses = []

    # the plan itself against the mix
    planned = Counter(plan.values())
    for master, count in mix.items():
        if planned[master] != count * len(clusters):
            misses.append(f"plan has {planned[master]} {master}, the mix asks {count} in each of {len(clusters)} clusters")

    # presence and masters
    missing = sorted(name for name in plan if name not in cells)
    if missing:
        misses.append(f"{len(missing)} planned spares missing: {', '.join(missing[:5])}")
    for name, master in plan.items():
        if name in cells and cells[name]["master"] != master:
            misses.append(f"{name} is {cells[name]['master']}, planned {master}")
    extra = sorted(name for name in cells if name not in plan)
    if extra:
        misses.append(f"{len(extra)} cells named spare_ are not in the plan: {', '.join(extra[:5])}")

    x0, y0, x1, y1 = core
    for name in sorted(plan):
        cell = cells.get(name)
        if cell is None:
            continue
        if cell["status"] not in ("PLACED", "FIXED", "FIRM", "LOCKED"):
            misses.append(f"{name} is not placed ({cell['status']})")
        if not (x0 <= cell["x"] <= x1 and y0 <= cell["y"] <= y1):
            misses.append(f"{name} lies outside the core")
        if not cell["protect"]:
            misses.append(f"{name} is not dont_touch")
        if name in used:
            loaded = False
            for pin, direction, net, drivers, loads in cell["pins"]:
                if direction == "out":
                    loaded |= net != "-" and int(loads) > 0
                elif net == "-" or drivers == "-":
                    misses.append(f"used spare {name}/{pin} is neither tied nor driven ({net})")
            if not loaded:
                misses.append(f"used spare {name} drives nothing")
            continue
        for pin, direction, net, drivers, loads in cell["pins"]:
            if cell["master"] == tie_cell:
                if direction == "out" and (net == "-" or int(loads) == 0):
                    misses.append(f"{name}/{pin} ties nothing")
                continue
            if direction == "out":
                if net != "-" and (int(loads) > 0 or drivers != "-"):
                    misses.append(f"{name}/{pin} is connected ({net}, {loads} loads)")
            elif pin == "CLK":
                if net == "-" or drivers == "-":
                    misses.append(f"{name}/CLK is not clocked")
            elif net == "-" or drivers != tie_cell:
                misses.append(f"{name}/{pin} is not tied by a {tie_cell} ({net}, driven by {drivers})")

    # distance from every row site to the nearest spare of each type
    sites_x = []
    sites_y = []
    free = []
    for rx0, ry0, rx1, ry1, width in rows:
        count = (rx1 - rx0) // width
        left = rx0 + width * np.arange(count)
        open_site = np.ones(count, dtype=bool)
        for bx0, by0, bx1, by1 in blockages:
            if ry1 > by0 and ry0 < by1:
                open_site &= ~((left + width > bx0) & (left < bx1))
        sites_x.append(left + width / 2.0)
        sites_y.append(np.full(count, (ry0 + ry1) / 2.0))
        free.append(open_site)
    sites_x = np.concatenate(sites_x)
    sites_y = np.concatenate(sites_y)
    free = np.concatenate(free)
    blocked_sites = int((~free).sum())
    sites_x = sites_x[free]
    sites_y = sites_y[free]
    by_type = defaultdict(list)
    for name, cell in cells.items():
        if name in plan and name not in used:
            by_type[cell["master"]].append((cell["x"], cell["y"]))
    distances = {}
    for master in list(mix) + [tie_cell]:
        points = np.array(by_type.get(master, []), dtype=float)
        if len(points) == 0:
            misses.append(f"no {master} in the database")
            continue
        worst = 0.0
        where = None
        within = 0
        for start in range(0, len(sites_x), 20000):
            sx = sites_x[start:start + 20000, None]
            sy = sites_y[start:start + 20000, None]
            nearest = (np.abs(sx - points[None, :, 0]) + np.abs(sy - points[None, :, 1])).min(axis=1)
            within += int((nearest <= bar * dbu).sum())
            k = int(nearest.argmax())
            if nearest[k] > worst:
                worst = float(nearest[k])
                where = (sites_x[start + k] / dbu, sites_y[start + k] / dbu)
        distances[master] = (worst / dbu, where, 100.0 * within / len(sites_x))
        # once a patch has taken spares, the sites around them lose their nearest spare: that is reported
        if worst / dbu > bar and not used:
            misses.append(f"a row site at ({where[0]:.1f}, {where[1]:.1f}) um is {worst / dbu:.1f} um from the nearest {master}")

    area = sum(cell["area"] for name, cell in cells.items() if name in plan) / dbu / dbu
    counts = Counter(cell["master"] for name, cell in cells.items() if name in plan)
    print(f"spares: {len(plan)} planned cells in {len(clusters)} clusters, {sum(counts.values())} found, "
          f"{area:.1f} um2, {100 * area * dbu * dbu / cell_area:.2f}% of the standard-cell area "
          f"({cell_area / dbu / dbu:.0f} um2 without fill); {len(sites_x)} row sites, "
          f"{blocked_sites} more that reach into hard placement blockages left out")
    taken = Counter(used.values())
    for master in sorted(counts):
        print(f"spares: {counts[master]:5d} {master}" + (f", {taken[master]} used" if used else ""))
    if used:
        print(f"spares: {len(used)} used by the patch, {len(plan) - len(used)} left")
    left = "left " if used else ""
    for master, (distance, where, share) in sorted(distances.items()):
        print(f"spares: farthest row site from a {left}{master}: {distance:.1f} um at ({where[0]:.1f}, {where[1]:.1f}), "
              f"limit {bar:g}; {share:.2f}% of row sites within it")
    for message in misses[:20]:
        print(f"FAIL: {message}")
    if misses:
        print(f"FAIL: {len(misses)} spare-cell misses")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()

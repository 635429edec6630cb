#!/usr/bin/env python3
"""Share of clock wire above the leaf level that runs on Metal4 and Metal5 at double width."""
import re
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")
CLOCK_PORTS = ("clk_core", "hclk")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)")
TREE_INPUTS = ("A", "CLK")
TREE_OUTPUTS = ("X", "Y", "GCLK")


def lef_layers(path):
    widths = {}
    areas = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and len(words) == 2 and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:1] == ["AREA"]:
                areas[layer] = float(words[1])
    return widths, areas


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("no %s section in the DEF" % section)
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def main(def_path, tech_lef, pieces_path=None):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    min_width, min_area = lef_layers(tech_lef)

    rules = {}
    ndr = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    if ndr:
        for rule in re.split(r"\n\s*-\s+", ndr.group(0))[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) / units
                           for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", rule)}

    masters = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        masters[words[1]] = words[2]

    port_net = {}
    for item in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if match:
            port_net[match.group(1)] = match.group(2)

    nets = {}
    pin_net = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", item)
        routed = re.search(r"\+\s+(?:ROUTED|FIXED)\s+(.*)", item, re.S)
        nets[name] = (pins, rule.group(1) if rule else None, routed.group(1) if routed else "")
        for inst, pin in pins:
            pin_net[(inst, pin)] = name

    trunk = []
    todo = [port_net[port] for port in CLOCK_PORTS if port in port_net]
    if len(todo) != len(CLOCK_PORTS):
        raise SystemExit("clock ports %s not all found in the DEF" % ", ".join(CLOCK_PORTS))
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = False
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                continue
            master = masters[inst]
            if TREE_CELL.match(master) and pin in TREE_OUTPUTS:
                continue
            if TREE_CELL.match(master) and pin in TREE_INPUTS:
                outputs = [pin_net[(inst, out)] for out in TREE_OUTPUTS if (inst, out) in pin_net]
                todo.extend(outputs)
            else:
                leaf = True
        if not leaf:
            trunk.append(net)

    # A stack of vias down to a cell pin needs metal of the minimum area on each layer it passes. Pieces on
    # the layers below the trunk that are no longer than that are counted apart as landings, not as wire.
    landing = {layer: min_area[layer] / min_width[layer] for layer in min_area if layer not in TRUNK_LAYERS}
    by_layer = {}
    good = 0.0
    total = 0.0
    landings = 0.0
    pieces = []
    unrouted = []
    for net in trunk:
        _, rule, routed = nets[net]
        if not routed:
            unrouted.append(net)
            continue
        for element in re.split(r"\bNEW\b", routed):
            words = element.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            taper = "TAPER" in words[1:3] or "TAPERRULE" in words[1:3]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element.split("RECT")[0])
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                start, last = last, point
                width = min_width.get(layer, 0.0)
                if rule and not taper:
                    width = rules.get(rule, {}).get(layer, width)
                if layer in landing and length <= landing[layer] + 1e-6:
                    landings += length
                    continue
                total += length
                by_layer[layer] = by_layer.get(layer, 0.0) + length
                if layer in TRUNK_LAYERS and width >= 2 * min_width[layer] - 1e-6:
                    good += length
                else:
                    pieces.append((net, layer, "taper" if taper else "wire", start[0] / units, start[1] / units,
                                   point[0] / units, point[1] / units, length))
    if not trunk:
        raise SystemExit("no clock net above the leaf level found")
    if unrouted:
        raise SystemExit("%d trunk nets are not routed, such as %s" % (len(unrouted), unrouted[0]))
    if total == 0:
        raise SystemExit("trunk nets have no wire")
    share = 100.0 * good / total
    print("clock trunk: %d nets above the leaf level, %.1f um of wire and %.1f um of via landings"
          % (len(trunk), total, landings))
    for layer in sorted(by_layer):
        print("  %-8s %9.1f um" % (layer, by_layer[layer]))
    print("clock trunk: %.2f %% of all trunk metal on Metal4 and Metal5 at double width" % (100.0 * good / (total + landings)))
    if pieces_path:
        with open(pieces_path, "w") as listing:
            listing.write("net,layer,kind,x0,y0,x1,y1,length\n")
            for piece in pieces:
                listing.write("%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f\n" % piece)
    print("clock trunk: %.2f %% of the wire on Metal4 and Metal5 at double width (%.1f um elsewhere), limit 100 %%"
          % (share, total - good))
    return 0 if total - good < 1e-6 else 1


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != "--pieces"):
        raise SystemExit("usage: clock_trunk.py ROUTED.def TECH.lef [--pieces LIST.csv]")
    sys.exit(main(*sys.argv[1:3], *sys.argv[4:]))

#!/usr/bin/env python3
"""Groups the off-rule trunk pieces that the clock trunk check lists, by the pin or port they lie at."""
import argparse
import collections
import csv
import re

CLOCK_PORTS = ("clk_core", "hclk")
REACH = 0.3


def cell_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("pieces")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--list", action="store_true", help="print every piece with its group")
    parser.add_argument("--serving", metavar="PREFIX",
                        help="also count the pieces on nets whose clock sinks below all have names with this prefix")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = text[text.index("\nNETS "):]
    net_pins = {}
    for match in re.finditer(r"^\s+- (\S+) ((?:\( \S+ \S+ \) ?\n?\s*)+)", nets, re.M):
        net_pins[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    # clock sinks below each net, through the tree's buffers, inverters and clock gates
    outputs = collections.defaultdict(list)
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                outputs[inst].append(net)

    def sinks_below(net, seen):
        found = []
        for inst, pin in net_pins.get(net, []):
            if pin in ("CLK", "A_CLK"):
                found.append(inst)
            elif pin in ("A", "GATE") and inst in outputs:
                for below in outputs[inst]:
                    if below not in seen:
                        seen.add(below)
                        found += sinks_below(below, seen)
        return found

    serving = [0, 0.0]
    groups = collections.defaultdict(lambda: [0, 0.0])
    with open(args.pieces) as listing:
        for piece in csv.DictReader(listing):
            ends = ((float(piece["x0"]), float(piece["y0"])), (float(piece["x1"]), float(piece["y1"])))
            group = "away from pins"
            if piece["net"] in CLOCK_PORTS:
                group = "port net"
            else:
                for inst, pin in net_pins.get(piece["net"], []):
                    if inst == "PIN" or inst not in places:
                        continue
                    master, x, y = places[inst]
                    width, height = sizes.get(master, (0.0, 0.0))
                    if any(x - REACH <= px <= x + width + REACH and y - REACH <= py <= y + height + REACH
                           for px, py in ends):
                        group = "%s %s" % (master, pin)
                        break
            if args.serving:
                sinks = sinks_below(piece["net"], {piece["net"]})
                if sinks and all(sink.startswith(args.serving) for sink in sinks):
                    serving[0] += 1
                    serving[1] += float(piece["length"])
            key = (group, piece["layer"])
            groups[key][0] += 1
            groups[key][1] += float(piece["length"])
            if args.list:
                print("%s %s %s (%s, %s) (%s, %s) %s um: %s" % (piece["net"], piece["layer"], piece["kind"],
                      piece["x0"], piece["y0"], piece["x1"], piece["y1"], piece["length"], group))
    total = sum(length for _, length in groups.values())
    print("%-28s %-7s %6s %9s" % ("group", "layer", "pieces", "um"))
    for (group, layer), (count, length) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print("%-28s %-7s %6d %9.2f" % (group, layer, count, length))
    print("%-28s %-7s %6d %9.2f" % ("total", "", sum(count for count, _ in groups.values()), total))
    if args.serving:
        print("%-28s %-7s %6d %9.2f" % ("serving only %s*" % args.serving, "", serving[0], serving[1]))


if __name__ == "__main__":
    main()

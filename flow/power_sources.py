#!/usr/bin/env python3
import argparse
import re
import sys

# the chip's TopMetal2 rails cross the TopMetal1 straps here (integration notes, section Power grid)
RAIL_PITCH_UM = 100.0
RAIL_START_UM = {"VDD": 25.0, "VSS": 75.0}
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+TopMetal1\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def read_stripes(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    block = re.search(r"^SPECIALNETS\b(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and block):
        sys.exit(f"{path}: no UNITS, DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / scale
    stripes = {net: [] for net in RAIL_START_UM}
    for entry in block.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in stripes:
            continue
        for x1, y1, x2, y2 in STRIPE.findall(entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            stripes[head.group(1)].append((int(x1) / scale, low, high))
    return stripes, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    stripes, height = read_stripes(args.def_file)
    lines = [f"# written by flow/power_sources.py from {args.def_file}; do not edit", "[power]"]
    for net, segments in stripes.items():
        if not segments:
            sys.exit(f"{args.def_file}: no TopMetal1 strap on {net}")
        points = []
        rail = RAIL_START_UM[net]
        while rail < height:
            for x, low, high in sorted(segments):
                if low <= rail <= high:
                    points.append(f'["TopMetal1", {x:.3f}, {rail:.3f}]')
            rail += RAIL_PITCH_UM
        if not points:
            sys.exit(f"{args.def_file}: no rail of {net} crosses its straps")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"{args.output}: " + ", ".join(f"{net} {len(segs)} strap segments" for net, segs in stripes.items()))


if __name__ == "__main__":
    main()

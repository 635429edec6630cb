#!/usr/bin/env python3
import argparse
import re
import sys

from spacing import layer_spacing

parser = argparse.ArgumentParser(description="replace the obstructions of an abstract LEF by whole layers around the pins")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
args = parser.parse_args()

scale = 1000


def dbu(text):
    return round(float(text) * scale)


def um(value):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


spacing = layer_spacing(args.tech)

text = open(args.input).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"{args.input}: no SIZE")
width, height = dbu(size.group(1)), dbu(size.group(2))

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not obstruction:
    sys.exit(f"{args.input}: no OBS")
layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))
if not layers:
    sys.exit(f"{args.input}: OBS names no layer")

# pin shapes by layer
holes = {name: [] for name in layers}
for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+\n", text, re.M | re.S):
    current = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current in holes:
            x0, y0, x1, y1 = (dbu(word) for word in words[1:5])
            clearance = dbu(str(spacing.get(current, 0.0)))
            holes[current].append((max(0, x0 - clearance), max(0, y0 - clearance),
                                   min(width, x1 + clearance), min(height, y1 + clearance)))


def free_spans(low, high, cuts):
    spans = []
    position = low
    for start, end in sorted(cuts):
        if start > position:
            spans.append((position, start))
        position = max(position, end)
    if position < high:
        spans.append((position, high))
    return spans


# the die minus the holes, in vertical slabs, with equal neighbours merged
def cover(rects):
    edges = sorted({0, width, *[rect[0] for rect in rects], *[rect[2] for rect in rects]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = [(rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right]
        spans = free_spans(0, height, cuts)
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1] = (slabs[-1][0], right, spans)
        else:
            slabs.append((left, right, spans))
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


lines = ["  OBS"]
for name in layers:
    lines.append(f"    LAYER {name} ;")
    for x0, y0, x1, y1 in cover(holes[name]):
        lines.append(f"     RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;")
lines.append("  END")
text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
with open(args.output, "w") as file:
    file.write(text)

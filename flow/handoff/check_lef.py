#!/usr/bin/env python3
import argparse
import re
import sys

from spacing import layer_spacing

parser = argparse.ArgumentParser(description="hold a block's abstract LEF to its routed DEF and to the chip's rules")
parser.add_argument("lef")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--chip-layer", default="TopMetal2")
parser.add_argument("--obstruct", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
args = parser.parse_args()

failures = []


def check(condition, message):
    print(f"lef: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def dbu(text, scale):
    return round(float(text) * scale)


# sides by interface, as the pins were placed
def side_of(name):
    if name.startswith("ant_"):
        return "west"
    if name.startswith("sym_"):
        return "east"
    if name.startswith("h"):
        return "north"
    if name in ("clk_core", "rst_core_n") or name.startswith("scan_"):
        return "south"
    return None


# die and pins of the routed DEF, which hold the pins ahead of the nets
lines = []
with open(args.def_file) as file:
    for line in file:
        lines.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(lines)
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = tuple(int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"{args.def_file}: no PINS section")
placed = {}
for entry in section.group(1).split(";\n"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if not words:
        continue
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            pending.append((words[index + 1], *(int(value) for value in words[index + 2:index + 6])))
            index += 6
        elif words[index] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
            if orient != "N":
                sys.exit(f"{args.def_file}: pin {name} has orientation {orient}, which this check does not turn")
            shapes += [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in pending]
            pending = []
            index += 4
        else:
            index += 1
    placed[name] = {"use": use, "shapes": sorted(shapes)}

# the abstract
lef = open(args.lef).read()
lef_scale = 1000
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.M | re.S)
check(macro is not None, "one MACRO")
if not macro:
    sys.exit(1)
body = macro.group(2)
size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
width, height = dbu(size.group(1), lef_scale), dbu(size.group(2), lef_scale)
check(re.search(r"CLASS BLOCK ;", body) is not None, "class BLOCK")
check((0, 0, width * scale // lef_scale, height * scale // lef_scale) == die and (not origin or float(origin.group(1)) == float(origin.group(2)) == 0),
      f"size {size.group(1)} x {size.group(2)} um is the die")


def shapes_of(block):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *(dbu(value, lef_scale) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            found.append((layer, None, None, None, None))
    return found


pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    use = re.search(r"USE (\w+) ;", pin)
    pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(pin)}
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
obstructions = shapes_of(obstruction.group(1)) if obstruction else []

check(set(pins) == set(placed), f"{len(pins)} pins, the DEF's {len(placed)}"
      + (f" (missing {sorted(set(placed) - set(pins))[:5]}, extra {sorted(set(pins) - set(placed))[:5]})" if set(pins) != set(placed) else ""))
check(not any(shape[1] is None for pin in pins.values() for shape in pin["shapes"]) and not any(shape[1] is None for shape in obstructions),
      "rectangles only")


def inside(shape):
    return 0 <= shape[1] and 0 <= shape[2] and shape[3] <= width and shape[4] <= height


# signal pins: as placed, inside the outline and on their interface's edge
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
moved = [name for name, pin in signals.items() if name in placed and pin["shapes"] and
         sorted(pin["shapes"]) != [(layer, *(value * lef_scale // scale for value in box)) for layer, *box in placed[name]["shapes"]]]
check(not moved, f"{len(signals)} signal pins as placed in the DEF" + (f" (moved {moved[:5]})" if moved else ""))
outside = [name for name, pin in pins.items() if not all(inside(shape) for shape in pin["shapes"])]
check(not outside, "every pin inside the outline" + (f" (outside: {outside[:5]})" if outside else ""))
edges = {"west": lambda s: s[1] <= 0, "east": lambda s: s[3] >= width, "north": lambda s: s[4] >= height, "south": lambda s: s[2] <= 0}
by_side = {}
for name, pin in signals.items():
    side = side_of(name)
    on_edge = side is not None and pin["shapes"] and any(edges[side](shape) for shape in pin["shapes"])
    by_side.setdefault(side if on_edge else "wrong", []).append(name)
for side in ("west", "east", "north", "south"):
    names = by_side.get(side, [])
    layers = sorted({shape[0] for name in names for shape in signals[name]["shapes"]})
    print(f"lef: {len(names)} signal pins on the {side} edge, on {', '.join(layers) or '-'}")
check(not by_side.get("wrong"), "every signal pin on its interface's edge" + (f" (not: {by_side['wrong'][:5]})" if by_side.get("wrong") else ""))

# supply pins: the straps only
for name in ("VDD", "VSS"):
    pin = pins.get(name)
    layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
    expected_use = "POWER" if name == "VDD" else "GROUND"
    check(pin is not None and pin["use"] == expected_use and layers == [args.supply_layer],
          f"{name} is a {expected_use.lower()} pin on {', '.join(layers) or '-'} with {len(pin['shapes']) if pin else 0} shapes")

# obstructions: whole layers outside the pins, and none on the chip's layer
layers = sorted({shape[0] for shape in obstructions})
check(layers == sorted(args.obstruct), f"obstructions on {', '.join(layers) or '-'}")
check(all(inside(shape) for shape in obstructions), "obstructions inside the outline")
def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# every point of a layer is blocked or within one spacing of a pin, so no wire of the chip fits between
spacing = layer_spacing(args.tech)
overlaps = 0
for layer in layers:
    blocked = [shape[1:] for shape in obstructions if shape[0] == layer]
    holes = [shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer]
    overlaps += sum(1 for a in blocked for b in holes if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3])
    reach = round(spacing.get(layer, 0.0) * lef_scale)
    near = [(max(0, x0 - reach), max(0, y0 - reach), min(width, x1 + reach), min(height, y1 + reach)) for x0, y0, x1, y1 in holes]
    open_area = width * height - union_area(blocked + near)
    check(open_area == 0, f"{layer} blocked over {100 * union_area(blocked) / (width * height):.3f}% of the outline, "
          f"{open_area / lef_scale ** 2:g} um2 open beyond one spacing of its {len(holes)} pin shapes")
check(overlaps == 0, f"obstructions clear of every pin ({overlaps} overlaps)")
chip = [shape for shape in obstructions if shape[0] == args.chip_layer] + \
       [shape for pin in pins.values() for shape in pin["shapes"] if shape[0] == args.chip_layer]
check(not chip and args.chip_layer not in body, f"nothing on {args.chip_layer}")

print(f"lef: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)

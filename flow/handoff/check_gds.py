import sys

import pya

# klayout -zz -r check_gds.py -rd gds=FILE -rd top=NAME -rd die="X0 Y0 X1 Y1" -rd map=LAYER_MAP -rd chip_layer=NAME
names = dict(globals())
layout = pya.Layout()
try:
    layout.read(names["gds"])
except RuntimeError as error:
    print(f"gds: FAIL cannot read {names['gds']}: {error}")
    sys.exit(1)

failures = []
top = layout.top_cells()
if len(top) != 1 or top[0].name != names["top"]:
    failures.append(f"top cells {[cell.name for cell in top]}, expected {names['top']}")
    top_cell = top[0] if top else None
else:
    top_cell = top[0]

die = [round(float(value) / layout.dbu) for value in names["die"].split()]
if top_cell is not None:
    box = top_cell.bbox()
    found = [box.left, box.bottom, box.right, box.top]
    if found != die:
        failures.append(f"bounding box {[value * layout.dbu for value in found]} um, die {names['die']} um")

# the chip's own metal must not appear anywhere below the top
chip_layers = set()
for line in open(names["map"]):
    words = line.split()
    if len(words) >= 4 and words[0] == names["chip_layer"]:
        chip_layers.add(int(words[2]))
if not chip_layers:
    print(f"gds: FAIL {names['map']} maps no {names['chip_layer']}")
    sys.exit(1)
chip_shapes = 0
if top_cell is not None:
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in chip_layers:
            chip_shapes += sum(1 for _ in top_cell.begin_shapes_rec(index))

print(f"gds: top cell {top_cell.name if top_cell else '-'}, {len(top_cell.called_cells()) if top_cell else 0} cells below it, "
      f"bounding box {box.left * layout.dbu:g} {box.bottom * layout.dbu:g} {box.right * layout.dbu:g} {box.top * layout.dbu:g} um"
      if top_cell else "gds: no top cell")
print(f"gds: {chip_shapes} shapes on {names['chip_layer']} (GDS layer {', '.join(str(layer) for layer in sorted(chip_layers))})")
if chip_shapes:
    failures.append(f"{chip_shapes} shapes on the chip's layers")
for failure in failures:
    print(f"gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("gds: PASS")

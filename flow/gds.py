import os
import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd def=... -rd out=... -rd top=... -rd tech=LYT -rd lefs="..." -rd gds="..."
names = dict(globals())
def_file = names["def"]
out_file = names["out"]
top_name = names["top"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()

# The kit's SRAM views hold a few empty placeholder cells of the bit cell array. Each view brings its own
# copies, and the merge numbers the later ones.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


# klayout reports a SystemExit with text as success, so failures print and exit with a code
def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


tech = pya.Technology()
tech.load(names["tech"])
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(names["tech"]), "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

cell_views = []
for path in gds_files:
    view = pya.Layout()
    view.read(path)
    cell_views.append(view)
config.macro_layouts = cell_views
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1 or top[0].name != top_name:
    fail("expected one top cell %s, found %s" % (top_name, [cell.name for cell in top]))

empty = []
for index in top[0].called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not placeholders.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail("cells without layout: %s" % ", ".join(sorted(empty)[:20]))

layout.write(out_file)
print("gds: %s written, %d cells below %s" % (out_file, len(top[0].called_cells()), top_name))

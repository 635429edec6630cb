#!/usr/bin/env python3
import argparse
import sys

from liberty import Library

parser = argparse.ArgumentParser(description="clock-to-output tables of a timing model: the points to time, and the model with the timed values")
commands = parser.add_subparsers(dest="command", required=True)
grid = commands.add_parser("grid", help="write the clock transitions and output loads of every clock-to-output table")
grid.add_argument("model")
grid.add_argument("output")
patch = commands.add_parser("patch", help="write the model with its clock-to-output delays replaced by the timed ones")
patch.add_argument("model")
patch.add_argument("timed")
patch.add_argument("output")
args = parser.parse_args()

library = Library(args.model)
edges = {"cell_rise": "rise", "cell_fall": "fall"}


# every clock-to-output delay table: (pin, clock pin, side, edge, table)
def output_tables():
    for name, pin in library.pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            side = "min" if "sdf_cond" in timing.attributes else "max"
            for table in timing.groups:
                if table.kind in edges:
                    yield name, timing.attributes["related_pin"], side, edges[table.kind], table


tables = list(output_tables())
if not tables:
    sys.exit(f"{args.model}: no clock-to-output table")

# One sweep sets each clock port and each output at once, so every table of a clock must share the clock's
# transitions, and every table of a pin and edge the same loads.
transitions = {}
loads = {}
for name, clock, side, edge, table in tables:
    axes = library.axes(table)
    if [axis[0] for axis in axes] != ["input_net_transition", "total_output_net_capacitance"]:
        sys.exit(f"{args.model}: {name} {table.kind} is not indexed by clock transition and output load")
    if transitions.setdefault(clock, axes[0][1]) != axes[0][1]:
        sys.exit(f"{args.model}: the tables of {clock} differ in their transitions")
    if loads.setdefault((name, edge), axes[1][1]) != axes[1][1]:
        sys.exit(f"{args.model}: the {edge} tables of {name} differ in their loads")
if len({len(index) for index in transitions.values()}) != 1:
    sys.exit(f"{args.model}: the clocks' tables differ in size")

if args.command == "grid":
    with open(args.output, "w") as out:
        for clock, index in sorted(transitions.items()):
            out.write(f"clock {clock} {' '.join(map(str, index))}\n")
        for (name, edge), index in sorted(loads.items()):
            capacitance = float(library.pins[name].attributes[f"{edge}_capacitance"])
            out.write(f"output {name} {edge} {capacitance} {' '.join(map(str, index))}\n")
        for clock, name in sorted({(clock, name) for name, clock, side, edge, table in tables}):
            out.write(f"arc {name} {clock}\n")
    print(f"grid: {len(transitions)} clocks, {len({key[0] for key in loads})} outputs, {len(tables)} tables")
    sys.exit(0)

# timed lines: pin clock edge side row column delay
timed = {}
for line in open(args.timed):
    words = line.split()
    if len(words) != 7:
        continue
    name, clock, edge, side, row, column, delay = words
    if delay != "-":
        timed[name, clock, edge, side, int(row), int(column)] = float(delay)

text = library.text
replacements = []
missing = []
largest = 0.0
for name, clock, side, edge, table in tables:
    old = library.values(table)
    rows = []
    for row in range(len(old)):
        values = []
        for column in range(len(old[row])):
            key = (name, clock, edge, side, row, column)
            if key not in timed:
                missing.append(" ".join(map(str, key)))
                values.append(old[row][column])
                continue
            values.append(timed[key])
            largest = max(largest, abs(timed[key] - old[row][column]))
        rows.append('"' + ",".join(f"{value:.5f}".rstrip("0").rstrip(".") for value in values) + '"')
    start, end = table.spans["values"]
    replacements.append((start, end, "(" + ",\\\n ".join(rows) + ")"))
if missing:
    sys.exit(f"{args.timed}: {len(missing)} table points not timed, as {', '.join(missing[:3])}")

for start, end, value in sorted(replacements, reverse=True):
    text = text[:start] + value + text[end:]
text = text.replace("library (", "/* Clock-to-output delays timed with the constraints' derates at every table point. */\nlibrary (", 1)
with open(args.output, "w") as out:
    out.write(text)
print(f"clock-to-output: {len(replacements)} tables timed, largest change {largest:.4f} ns")

#!/usr/bin/env python3
import argparse
import re
import sys


def commands(text):
    command = []
    for line in text.splitlines():
        command.append(line)
        if line.endswith("\\"):
            continue
        yield "\n".join(command)
        command = []
    if command:
        yield "\n".join(command)


parser = argparse.ArgumentParser(description="copy a written SDC without some of its commands")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--drop", action="append", default=[], help="a command to leave out; repeat for more")
parser.add_argument("--zero-port-delays", action="store_true",
                    help="set every port delay to 0 at its clock edge, without a reference pin")
args = parser.parse_args()

kept = []
dropped = {name: 0 for name in args.drop}
zeroed = 0
for command in commands(open(args.input).read()):
    name = command.split(None, 1)[0] if command.strip() else ""
    if name in dropped:
        dropped[name] += 1
        continue
    if args.zero_port_delays and name in ("set_input_delay", "set_output_delay"):
        command = re.sub(r"^(set_(?:input|output)_delay) \S+", r"\1 0.0", command)
        command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
        zeroed += 1
    kept.append(command)

# a filter that finds nothing to drop was given the wrong file
missing = [name for name, count in dropped.items() if count == 0]
if missing:
    sys.exit(f"{args.input}: no {', '.join(missing)} to drop")
if args.zero_port_delays and zeroed == 0:
    sys.exit(f"{args.input}: no port delays")

with open(args.output, "w") as file:
    file.write("\n".join(kept) + "\n")

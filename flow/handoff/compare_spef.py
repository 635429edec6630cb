#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="compare two SPEF files of one layout net by net")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--nets", nargs="*", default=[], help="nets to list")
args = parser.parse_args()

units = {"PF": 1e3, "FF": 1.0}


def read(path):
    header = {}
    names = {}
    totals = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = float(words[2])
            elif line.startswith("*NAME_MAP"):
                break
            elif line.startswith("*") and not totals:
                words = line.split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = float(words[2])
            elif line.startswith("*") and not totals and re.match(r"^\*\d+ ", line):
                number, name = line.split(None, 1)
                names[number] = name.strip()
    scale, unit = header["*C_UNIT"].split()
    factor = float(scale) * units[unit.upper()]
    return header, {names.get(key, key): value * factor for key, value in totals.items()}


first_header, first = read(args.first)
second_header, second = read(args.second)
for key in sorted(set(first_header) | set(second_header)):
    if first_header.get(key) != second_header.get(key):
        print(f"header {key}: {first_header.get(key)} | {second_header.get(key)}")
print(f"nets: {len(first)} | {len(second)}")
print(f"total capacitance: {sum(first.values()):.1f} fF | {sum(second.values()):.1f} fF")
common = set(first) & set(second)
differences = sorted(((abs(first[name] - second[name]), name) for name in common), reverse=True)
if differences:
    largest, name = differences[0]
    print(f"largest net difference: {largest:.4f} fF on {name} ({first[name]:.4f} | {second[name]:.4f})")
for name in args.nets:
    print(f"net {name}: {first.get(name, float('nan')):.4f} fF | {second.get(name, float('nan')):.4f} fF")
only = (set(first) ^ set(second))
if only:
    print(f"nets in one file only: {len(only)}, as {', '.join(sorted(only)[:3])}")
    sys.exit(1)

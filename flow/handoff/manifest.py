#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="list the hand-off files with their corner, mode and digest")
parser.add_argument("folder")
parser.add_argument("--design", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--expect", nargs="+", required=True, help="every file that the folder must hold")
args = parser.parse_args()

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.splitlines()


def conditions(path):
    text = open(path).read(4096)
    voltage = re.search(r"nom_voltage : ([\d.]+)", text)
    temperature = re.search(r"nom_temperature : (-?[\d.]+)", text)
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C" if voltage and temperature else ""


design = re.escape(args.design)
kinds = [
    (rf"{design}\.gds", "layout as signed off"),
    (rf"{design}\.lef", "abstract"),
    (rf"{design}\.v", "netlist without supply pins"),
    (rf"{design}\.pg\.v", "netlist with supply pins"),
    (rf"{design}\.(?P<corner>\w+)\.spef", "parasitics"),
    (rf"{design}\.(?P<mode>\w+)\.(?P<corner>slow|typ|fast)\.sdc", "constraints"),
    (rf"{design}\.(?P<mode>\w+)\.(?P<corner>slow|typ|fast)\.lib", "timing model"),
    (r"READBACK", "read-back record"),
]

present = {name for name in os.listdir(args.folder) if name != os.path.basename(args.output)}
if present != set(args.expect):
    sys.exit(f"{args.folder}: missing {sorted(set(args.expect) - present)}, not expected {sorted(present - set(args.expect))}")

# the conditions of each corner, as its timing models give them
corners = {}
for name in present:
    match = re.fullmatch(rf"{re.escape(args.design)}\.\w+\.(slow|typ|fast)\.lib", name)
    if match:
        corners[match.group(1)] = conditions(os.path.join(args.folder, name))

rows = []
for name in sorted(present):
    path = os.path.join(args.folder, name)
    for pattern, kind in kinds:
        match = re.fullmatch(pattern, name)
        if match:
            break
    else:
        sys.exit(f"{path}: not a hand-off file")
    fields = match.groupdict()
    detail = corners.get(fields.get("corner"), "") if kind in ("constraints", "timing model") else ""
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    rows.append((name, kind, fields.get("mode", "") or "-", fields.get("corner", "") or "-", detail or "-",
                 os.path.getsize(path), digest.hexdigest()))

with open(args.output, "w") as out:
    out.write(f"{args.design} hand-off views\n")
    out.write(f"commit {commit}" + (f", checkout dirty ({len(changes)} changed files)" if changes else ", clean checkout") + "\n\n")
    widths = [max(len(str(row[index])) for row in rows + [("file", "view", "mode", "corner", "conditions", "bytes", "sha256")])
              for index in range(7)]
    for row in [("file", "view", "mode", "corner", "conditions", "bytes", "sha256")] + rows:
        out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
print(f"manifest: {len(rows)} files at {commit[:12]}" + (" (dirty)" if changes else ""))

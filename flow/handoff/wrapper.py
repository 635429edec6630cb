#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="write a top that holds one instance of a block, its ports wired to the top's")
parser.add_argument("liberty", help="the block's timing view, for its ports")
parser.add_argument("output")
parser.add_argument("--cell", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

text = open(args.liberty).read()
ports = {}
for name, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^\s*\}', text, re.M | re.S):
    direction = re.search(r"direction\s*:\s*(\w+)", body)
    if not direction:
        sys.exit(f"{args.liberty}: pin {name} has no direction")
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    entry = ports.setdefault(base, {"direction": direction.group(1), "bits": []})
    if index is not None:
        entry["bits"].append(index)
if not ports:
    sys.exit(f"{args.liberty}: no pins")

lines = [f"module {args.top} ("]
lines.append(",\n".join(f"    {name}" for name in sorted(ports)))
lines.append(");")
for name in sorted(ports):
    entry = ports[name]
    bits = entry["bits"]
    width = f" [{max(bits)}:{min(bits)}]" if bits else ""
    lines.append(f"  {entry['direction']}{width} {name};")
lines.append(f"  {args.cell} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
lines.append("  );")
lines.append("endmodule")
with open(args.output, "w") as file:
    file.write("\n".join(lines) + "\n")

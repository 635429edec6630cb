#!/usr/bin/env python3
"""Holds the flip-flops that drive a macro's pins, through logic alone, to one asynchronous reset or none."""
import argparse
import json
import os
import subprocess
import sys
import tempfile

PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
ASYNC_PORTS = ["ARST", "CLR", "SET", "AD", "ALOAD"]


def flatten(root, libs, lanes, work):
    design = json.load(open(os.path.join(root, "design.json")))
    files = " ".join(os.path.join(root, name) for name in design["files"])
    script = os.path.join(work, "cone.ys")
    netlist = os.path.join(work, "cone.json")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"read_verilog -sv -DSYNTHESIS {files}\n")
        out.write(f"chparam -set LANES {lanes} {design['top']}\n")
        out.write(f"hierarchy -top {design['top']}\n")
        out.write("proc\nflatten\nopt_clean -purge\n")
        out.write(f"write_json {netlist}\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cone.log"), "-s", script], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return json.load(open(netlist))["modules"][design["top"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--macro", action="append", required=True, help="instance name of a macro to check")
    parser.add_argument("--reset", required=True, help="the only asynchronous reset allowed in the cone")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        top = flatten(args.root, args.lib, args.lanes, work)

    cells = top["cells"]
    names = {}
    for net, value in sorted(top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(value["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{net}[{index}]")
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = {bit for port in top["ports"].values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}

    failures = 0
    for macro_name in args.macro:
        found = [name for name, cell in cells.items()
                 if name.split(".")[-2:-1] == [macro_name] or name.endswith(f"{macro_name}.u_macro")]
        if len(found) != 1:
            print(f"FAIL {macro_name}: found {len(found)} macro instances")
            failures += 1
            continue
        macro = cells[found[0]]
        stack = [bit for pin in PINS if pin in macro["connections"]
                 for bit in macro["connections"][pin] if isinstance(bit, int)]
        seen = set()
        flops = {}
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                print(f"FAIL {macro_name}: top-level input {names.get(bit, bit)} reaches the pins")
                failures += 1
                continue
            if bit not in driver:
                continue
            cell = cells[driver[bit]]
            kind = cell["type"]
            if "dlatch" in kind.lower():
                print(f"FAIL {macro_name}: latch {names.get(bit, bit)} ({kind}) in the cone")
                failures += 1
                continue
            if "dff" in kind:
                flops[driver[bit]] = cell
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
        clean = 0
        for name, cell in sorted(flops.items()):
            q = names.get(cell["connections"]["Q"][0], name)
            width = len(cell["connections"]["Q"])
            resets = {names.get(b, b) for port in ASYNC_PORTS if port in cell["connections"]
                      for b in cell["connections"][port] if isinstance(b, int)}
            resets = {r.rsplit("[", 1)[0] for r in resets}
            if resets and resets != {args.reset}:
                print(f"FAIL {macro_name}: {q} ({width} bits, {cell['type']}) is cleared by {', '.join(sorted(resets))}")
                failures += 1
            else:
                clean += 1
        print(f"{macro_name}: {len(flops)} register groups in the cone, {clean} without a clear or cleared by {args.reset}")
    print("RESET CONE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "handoff"))
from liberty import Library, interpolate, port_group

parser = argparse.ArgumentParser(description="worst port arc of each port group in the hand-off timing views")
parser.add_argument("handoff", help="folder of the hand-off views")
parser.add_argument("check", help="work folder of make handoff-check, which holds the port transitions that sta found")
parser.add_argument("--design", default="baobab_rake")
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", default="slow fast")
args = parser.parse_args()

groups = ["ant_* (in)", "sym_ready (in)", "AHB (in)", "scan_in (in)", "resets (in)",
          "sym_* (out)", "AHB (out)", "scan_out (out)"]
arcs = ["setup", "hold", "clock-to-output max", "clock-to-output min"]
clocks = ["clk_core", "hclk"]


def group_of(port, direction):
    group = port_group(port, direction)
    if group not in groups:
        sys.exit(f"{port}: no port group")
    return group


def read_transitions(path):
    if not path.exists():
        sys.exit(f"{path}: not found, which make handoff-check writes")
    transitions = {}
    worst = {}
    for line in open(path):
        words = line.split()
        if words[0] == "transition":
            transitions[words[1]] = dict(zip(["rise max", "fall max", "rise min", "fall min"], map(float, words[2:6])))
        elif words[0] == "worst":
            worst[words[1]] = float(words[2])
    if not transitions or set(worst) != {"max", "min"}:
        sys.exit(f"{path}: no port transitions or no worst slacks")
    return transitions, worst


def read_loads(path):
    if not path.exists():
        sys.exit(f"{path}: not found")
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", open(path).read(), re.M):
        loads[port] = float(value)
    if not loads:
        sys.exit(f"{path}: no set_load")
    return loads


def worst_arcs(view, transitions, loads):
    found = {}
    for name, pin in view.pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                side = "max" if arc == "setup" else "min"
                for table in timing.groups:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if edge:
                        point = (transitions[clock][f"rise {side}"], transitions[name][f"{edge} {side}"])
                        value = interpolate(view.axes(table), view.values(table), point)
                        found.setdefault((group_of(name, "in"), arc), []).append(value)
            elif kind == "rising_edge":
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for table in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge:
                        load = loads[name] + float(pin.attributes[f"{edge}_capacitance"])
                        point = (transitions[clock][f"rise {side}"], load)
                        value = interpolate(view.axes(table), view.values(table), point)
                        found.setdefault((group_of(name, "out"), f"clock-to-output {side}"), []).append(value)
    return {key: (min(values) if key[1] == "clock-to-output min" else max(values)) for key, values in found.items()}


def insertion(view, transitions):
    found = {}
    for clock in clocks:
        pin = view.pins.get(clock)
        if pin is None:
            sys.exit(f"{view.path}: no clock pin {clock}")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                for table in timing.find("cell_rise"):
                    point = (transitions[clock][f"rise {side}"],)
                    found[(clock, side)] = interpolate(view.axes(table), view.values(table), point)
        if (clock, "min") not in found or (clock, "max") not in found:
            sys.exit(f"{view.path}: no clock tree path on {clock}")
    return found


results = {}
for corner in args.corners.split():
    label = f"{args.mode}.{corner}"
    path = Path(args.handoff) / f"{args.design}.{label}.lib"
    try:
        view = Library(str(path))
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"{path}: not read: {error}")
    if view.library.end is None:
        sys.exit(f"{path}: the library group is not closed")
    transitions, worst = read_transitions(Path(args.check) / f"transitions.{label}.txt")
    loads = read_loads(Path(args.handoff) / f"{args.design}.{label}.sdc")
    try:
        table = worst_arcs(view, transitions, loads)
        trees = insertion(view, transitions)
    except KeyError as error:
        sys.exit(f"{path}: no transition or load for {error}")
    required = [(group, arc) for group in groups for arc in arcs
                if (arc in ("setup", "hold")) == group.endswith("(in)") and (group, arc) != ("resets (in)", "hold")]
    missing = [f"{group} {arc}" for group, arc in required if (group, arc) not in table]
    if missing:
        sys.exit(f"{path}: no arc for {', '.join(missing)}")
    results[corner] = (table, trees, worst)

corners = args.corners.split()
print(f"{args.mode} views, ns: worst pin of each group at the ports' transitions in sta")
print()
print(f"{'port group':16}{'arc':21}" + "".join(f"{corner:>9}" for corner in corners))
for group in groups:
    for arc in arcs:
        values = [results[corner][0].get((group, arc)) for corner in corners]
        if all(value is None for value in values):
            continue
        print(f"{group:16}{arc:21}" + "".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in values))
for clock in clocks:
    for side in ("min", "max"):
        print(f"{clock:16}{'clock tree ' + side:21}" + "".join(f"{results[corner][1][(clock, side)]:9.3f}" for corner in corners))
print(f"{'SDC as written':16}{'worst setup':21}" + "".join(f"{results[corner][2]['max']:9.3f}" for corner in corners))
print(f"{'SDC as written':16}{'worst hold':21}" + "".join(f"{results[corner][2]['min']:9.3f}" for corner in corners))

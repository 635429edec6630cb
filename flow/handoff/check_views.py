#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from liberty import Library, interpolate, port_group

parser = argparse.ArgumentParser(description="compare the port arcs of the hand-off timing views with standalone sta on the hand-off netlist, SPEF and SDC")
parser.add_argument("handoff", help="folder of the hand-off views")
parser.add_argument("work", help="folder for the sessions' files")
parser.add_argument("--design", default="baobab_rake")
parser.add_argument("--modes", default="func scan_shift")
parser.add_argument("--corners", default="slow typ fast")
parser.add_argument("--tolerance", type=float, default=0.010, help="largest difference allowed, ns")
parser.add_argument("--no-derates", action="store_true", help="time without the SDC's derates, for reference")
parser.add_argument("--sta", default="sta")
parser.add_argument("--report", help="write the tables here as well")
args = parser.parse_args()

here = Path(__file__).resolve().parent
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def sta(phase, environment, log):
    command = [args.sta, "-no_splash", "-exit", "-threads", "4", str(here / "port_arcs.tcl")]
    with open(log, "w") as out:
        result = subprocess.run(command, env={**os.environ, **environment, "PHASE": phase}, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode or re.search(r"^Error", text, re.M):
        sys.exit(f"sta {phase} failed, see {log}")


# the port delays of each port by clock, and the external loads, as the hand-off SDC gives them
def constraints(sdc):
    own = {}
    loads = {}
    for command in re.findall(r"^(set_(?:input|output)_delay|set_load)\b(.*?)(?<!\\)$", open(sdc).read(), re.M | re.S):
        name, rest = command
        ports = re.findall(r"get_ports \{([^}]*)\}", rest)
        if name == "set_load":
            value = float(re.search(r"(-?[0-9.]+) \[get_ports", rest).group(1))
            for port in ports:
                loads[port] = value
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", rest).group(1)
        for port in ports:
            own.setdefault(port, set()).add(clock)
    return own, loads


kinds = {"setup_rising": "setup", "hold_rising": "hold"}
failures = []
lines = []


def table(title, rows):
    header = ["port group", "arc", "clock", "view", "sta", "difference", "per pin"]
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(title)
    lines.append("")
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


for mode in args.modes.split():
    for corner in args.corners.split():
        label = f"{mode}.{corner}"
        view_path = Path(args.handoff) / f"{args.design}.{mode}.{corner}.lib"
        sdc = Path(args.handoff) / f"{args.design}.{mode}.{corner}.sdc"
        spef = Path(args.handoff) / f"{args.design}.{corner}.spef"
        netlist = Path(args.handoff) / f"{args.design}.v"
        for path in (view_path, sdc, spef, netlist):
            if not path.exists():
                failures.append(f"{label}: no {path}")
        if not view_path.exists() or not sdc.exists() or not spef.exists() or not netlist.exists():
            continue
        view = Library(str(view_path))
        environment = {"CORNER": corner, "NETLIST": str(netlist), "DESIGN_NAME": args.design,
                       "SPEF": str(spef), "DERATES": "0" if args.no_derates else "1"}

        # transitions at the ports with the SDC as written
        transitions_file = work / f"transitions.{label}.txt"
        sta("transitions", {**environment, "SDC": str(sdc), "OUTPUT": str(transitions_file)}, work / f"transitions.{label}.log")
        transitions = {}
        worst_written = {}
        for line in open(transitions_file):
            words = line.split()
            if words[0] == "transition":
                transitions[words[1]] = dict(zip(["rise max", "fall max", "rise min", "fall min"], map(float, words[2:6])))
            elif words[0] == "worst":
                worst_written[words[1]] = float(words[2])
        with open(work / f"transitions.{label}.tcl", "w") as out:
            for port, slews in sorted(transitions.items()):
                for key, value in slews.items():
                    edge, side = key.split()
                    out.write(f"set_input_transition -{edge} -{side} {value} [get_ports {{{port}}}]\n")

        # port delays at 0 against their own clocks, driving cells dropped
        zeroed = work / f"ports.{label}.sdc"
        subprocess.run([sys.executable, str(here / "sdc_filter.py"), "--drop", "set_driving_cell", "--zero-port-delays",
                        str(sdc), str(zeroed)], check=True)
        own, loads = constraints(str(sdc))
        clock_ports = {}
        for match in re.finditer(r"create_clock -name (\S+) .*?\[get_ports \{([^}]*)\}\]", open(sdc).read()):
            clock_ports[match.group(1)] = match.group(2)
        directions = {name: pin.attributes.get("direction") for name, pin in view.pins.items()}
        arcs_file = work / f"arcs.{label}.txt"
        with open(arcs_file, "w") as out:
            for port, clocks in sorted(own.items()):
                direction = directions.get(port)
                if direction is None:
                    failures.append(f"{label}: {port} is constrained but the view has no such pin")
                    continue
                for clock in sorted(clocks):
                    out.write(f"{'input' if direction == 'input' else 'output'} {port} {clock_ports[clock]}\n")
            # inputs with a setup arc in the view and no port delay in the SDC: the resets
            for name, pin in sorted(view.pins.items()):
                if name in own or pin.attributes.get("direction") != "input":
                    continue
                for clock_port in sorted({timing.attributes["related_pin"] for timing in pin.find("timing")
                                          if timing.attributes.get("timing_type") == "setup_rising"}):
                    out.write(f"reset {name} {clock_port}\n")

        measured_file = work / f"measured.{label}.txt"
        sta("arcs", {**environment, "SDC": str(zeroed), "TRANSITIONS": str(work / f"transitions.{label}.tcl"),
                     "ARCS": str(arcs_file), "OUTPUT": str(measured_file)}, work / f"arcs.{label}.log")
        measured = {}
        worst = {}
        for line in open(measured_file):
            words = line.split()
            if words[0] == "worst":
                worst[words[1]] = float(words[2])
            elif len(words) == 5:
                measured[tuple(words[:4])] = None if words[4] == "-" else float(words[4])

        # view tables at the operating point of each port
        results = {}
        compared = set()
        for name, pin in view.pins.items():
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                clock_port = timing.attributes.get("related_pin")
                if kind in kinds:
                    arc = kinds[kind]
                    side = "max" if arc == "setup" else "min"
                    for constraint in timing.groups:
                        edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(constraint.kind)
                        if not edge:
                            continue
                        point = (transitions[clock_port][f"rise {side}"], transitions[name][f"{edge} {side}"])
                        results.setdefault((name, clock_port, edge, arc), []).append(
                            interpolate(view.axes(constraint), view.values(constraint), point))
                elif kind == "rising_edge":
                    side = "min" if "sdf_cond" in timing.attributes else "max"
                    for delay in timing.groups:
                        edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(delay.kind)
                        if not edge:
                            continue
                        load = loads.get(name, 0.0) + float(pin.attributes[f"{edge}_capacitance"])
                        point = (transitions[clock_port][f"rise {side}"], load)
                        results.setdefault((name, clock_port, edge, side), []).append(
                            interpolate(view.axes(delay), view.values(delay), point))

        rows = {}
        for key, value in sorted(measured.items()):
            name, clock_port, edge, arc = key
            tables = results.get(key)
            if value is None and not tables:
                continue
            if value is None:
                failures.append(f"{label}: {name} {arc} {edge} against {clock_port}: in the view, not timed by sta")
                continue
            if not tables:
                failures.append(f"{label}: {name} {arc} {edge} against {clock_port}: timed by sta, no table in the view")
                continue
            if len(tables) != 1:
                failures.append(f"{label}: {name} {arc} {edge} against {clock_port}: {len(tables)} tables")
            compared.add(key)
            difference = tables[0] - value
            if abs(difference) > args.tolerance:
                failures.append(f"{label}: {name} {arc} {edge} against {clock_port}: view {tables[0]:.4f}, sta {value:.4f}")
            arc_name = {"max": "clock-to-output max", "min": "clock-to-output min"}.get(arc, arc)
            direction = "in" if arc in ("setup", "hold") else "out"
            rows.setdefault((port_group(name, direction), arc_name), []).append((name, clock_port, tables[0], value, difference))
        for key in results:
            if key not in measured:
                failures.append(f"{label}: {' '.join(key)}: in the view, not asked of sta")

        order = ["ant_* (in)", "sym_ready (in)", "AHB (in)", "scan_in (in)", "resets (in)", "sym_* (out)", "AHB (out)", "scan_out (out)"]
        arcs_order = ["setup", "hold", "clock-to-output max", "clock-to-output min"]
        table_rows = []
        for (group, arc), entries in sorted(rows.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order else 99, arcs_order.index(item[0][1]))):
            pick = min if arc == "clock-to-output min" else max
            name, clock_port, view_value, sta_value, difference = pick(entries, key=lambda entry: entry[2])
            clocks = ", ".join(sorted({entry[1] for entry in entries}))
            low = min(entry[4] for entry in entries)
            high = max(entry[4] for entry in entries)
            table_rows.append([group, arc, clocks, f"{view_value:.3f}", f"{sta_value:.3f}", f"{difference:+.3f}",
                               f"{low:+.3f} to {high:+.3f}"])
        table(f"{mode}, {corner}: {len(compared)} arcs, worst slack with the SDC as written {worst_written['max']:.3f} ns"
              f" setup, {worst_written['min']:.3f} ns hold", table_rows)
        print(f"{label}: {len(compared)} arcs compared, largest difference "
              f"{max((abs(entry[4]) for entries in rows.values() for entry in entries), default=float('nan')):.4f} ns")

text = "\n".join(lines)
print(text)
if args.report:
    Path(args.report).write_text(text)
for failure in failures[:40]:
    print("FAIL", failure)
if failures:
    print(f"views against sta: FAIL, {len(failures)} arcs or files")
    sys.exit(1)
print("views against sta: PASS")

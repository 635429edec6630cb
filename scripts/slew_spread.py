#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

PIN_COLUMNS = ["pin", "net", "direction", "clock", "rise", "fall"]
NET_COLUMNS = ["net", "driver", "master", "fanout", "span_um", "wire_um", "vias",
               "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class Unparsed(Exception):
    pass


def fail(path, number, line, why):
    raise Unparsed(f"{path}:{number}: {why}: {line.rstrip()[:120]}")


def read_pins(folder):
    path = Path(folder) / "pins.tsv"
    header = {}
    pins = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                if len(fields) != 2:
                    fail(path, number, line, "header line without one value")
                header[fields[0][2:]] = fields[1]
                continue
            if fields == PIN_COLUMNS:
                continue
            if len(fields) != len(PIN_COLUMNS) or fields[3] not in ("0", "1"):
                fail(path, number, line, "pin line")
            try:
                slew = max(float(fields[4]), float(fields[5]))
            except ValueError:
                fail(path, number, line, "transition")
            pins[fields[0]] = (fields[1], fields[2], fields[3] == "1", slew)
    for key in ("def", "spef", "sdc", "unannotated"):
        if key not in header:
            raise Unparsed(f"{path}: no '# {key}' line")
    if not pins:
        raise Unparsed(f"{path}: no pins")
    return header, pins


def read_nets(folder):
    path = Path(folder) / "nets.tsv"
    nets = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != NET_COLUMNS:
                    fail(path, number, line, "column names")
                continue
            if len(fields) != len(NET_COLUMNS):
                fail(path, number, line, "net line")
            try:
                wire = {name: float(value) for name, value in zip(NET_COLUMNS[7:], fields[7:])}
                nets[fields[0]] = {"driver": fields[1], "master": fields[2], "fanout": int(fields[3]),
                                   "span": float(fields[4]), "wire": float(fields[5]), "vias": int(fields[6]),
                                   "layers": wire}
            except ValueError:
                fail(path, number, line, "number")
    return nets


def read_spef_caps(path):
    units = {"PF": 1e3, "FF": 1.0}
    scale = None
    names = {}
    caps = {}
    section = "header"
    d_net = re.compile(r"^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)\s*$")
    entry = re.compile(r"^\d+\s")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                match = re.match(r"^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*$", line)
                if not match:
                    fail(path, number, line, "capacitance unit")
                scale = float(match.group(1)) * units[match.group(2)]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                match = d_net.match(line)
                if not match or scale is None:
                    fail(path, number, line, "net header")
                name = match.group(1)
                if name.startswith("*"):
                    if name not in names:
                        fail(path, number, line, "name not in the map")
                    name = names[name]
                caps[name.replace("\\", "")] = float(match.group(2)) * scale
                section = "net"
            elif section == "names":
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if not match:
                    fail(path, number, line, "name map entry")
                names[match.group(1)] = match.group(2)
            elif section == "net":
                if not (entry.match(line) or re.match(r"^\*(CONN|I|P|CAP|RES|END)\b", line)):
                    fail(path, number, line, "net section")
            elif section == "ports":
                if not re.match(r"^\S+\s+[IOB]\b", line):
                    fail(path, number, line, "port")
            elif not line.startswith("*"):
                fail(path, number, line, "header")
    if not caps:
        raise Unparsed(f"{path}: no *D_NET")
    return caps


def read_touchup(path):
    sizes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("touch-up: "):
                continue
            match = re.match(r"^touch-up: (\S+) from (\S+) to (\S+)$", line.rstrip("\n"))
            if match:
                sizes.setdefault(match.group(1), [match.group(2)]).append(match.group(3))
            elif not re.match(r"^touch-up: (\S+ \(\S+\) has no larger size|\d+ drivers of nets over [0-9.]+ ns|"
                              r"round \d+ leaves \d+ drivers of nets over [0-9.]+ ns)$", line.rstrip("\n")):
                fail(path, number, line, "touch-up line")
    if not sizes:
        raise Unparsed(f"{path}: no resized driver")
    return sizes


def percentile(values, share):
    ordered = sorted(values)
    rank = max(0, math.ceil(share * len(ordered)) - 1)
    return ordered[rank]


def layer_text(net):
    layers = sorted(((length, name) for name, length in net["layers"].items() if length > 0), reverse=True)
    return " ".join(f"{name.replace('Metal', 'M')} {length:.0f}" for length, name in layers[:3])


def print_table(heads, lines):
    widths = [max(len(heads[column]), *(len(line[column]) for line in lines)) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="transition of one layout under two parasitic sets")
    parser.add_argument("reference", help="label=folder of slew_spread.tcl's output, the ratio's denominator")
    parser.add_argument("compared", help="label=folder, the ratio's numerator")
    parser.add_argument("--top", type=int, default=300, help="worst pins by transition under either")
    parser.add_argument("--floor", type=float, default=0.3, help="every pin at or over this, in ns, under either")
    parser.add_argument("--table", help="tab-separated file of every selected pin")
    parser.add_argument("--rst", type=int, default=0, help="print this many of the worst nets as a table")
    parser.add_argument("--wires", help="folder whose nets.tsv gives the reference's wire, if its layout differs")
    parser.add_argument("--touchup-log", help="touch-up log, whose resized drivers get a table of their own")
    parser.add_argument("--data-limit", type=float, default=0.5, help="data transition limit, ns")
    parser.add_argument("--clock-limit", type=float, default=0.25, help="clock transition limit, ns")
    parser.add_argument("--clock-floor", type=float, default=0.15, help="clock pins at or over this, in ns, "
                        "under either, for the clock spread")
    arguments = parser.parse_args()

    runs = []
    for argument in (arguments.reference, arguments.compared):
        if "=" not in argument:
            parser.error(f"{argument}: give label=folder")
        label, folder = argument.split("=", 1)
        header, pins = read_pins(folder)
        runs.append({"label": label, "header": header, "pins": pins, "nets": read_nets(folder),
                     "caps": read_spef_caps(header["spef"])})
    reference, compared = runs
    reference_wires = read_nets(arguments.wires) if arguments.wires else reference["nets"]
    if reference["pins"].keys() != compared["pins"].keys():
        missing = sorted(reference["pins"].keys() ^ compared["pins"].keys())
        raise Unparsed(f"the runs time different pins ({len(missing)}, first {missing[0]})")
    for name, pin in reference["pins"].items():
        if compared["pins"][name][0] != pin[0]:
            raise Unparsed(f"{name} is on {pin[0]} in one run and on {compared['pins'][name][0]} in the other")
    nets = {pin[0] for pin in reference["pins"].values()}
    for run, wires in ((reference, reference_wires), (compared, compared["nets"])):
        for net in nets:
            if net not in wires:
                raise Unparsed(f"{net} has no wire line")
            if net not in run["caps"]:
                raise Unparsed(f"{net} is not in {run['header']['spef']}")

    # selection
    names = list(reference["pins"])
    chosen = set()
    for run in runs:
        ranked = sorted(names, key=lambda name: run["pins"][name][3], reverse=True)
        chosen.update(ranked[:arguments.top])
        chosen.update(name for name in names if run["pins"][name][3] >= arguments.floor)

    rows = []
    for name in chosen:
        net, direction, clock, slew = reference["pins"][name]
        other_slew = compared["pins"][name][3]
        if slew <= 0:
            raise Unparsed(f"{name} has no transition under {reference['label']}")
        rows.append({"pin": name, "net": net, "clock": clock, "slews": (slew, other_slew),
                     "ratio": other_slew / slew, "caps": (reference["caps"][net], compared["caps"][net]),
                     "before": reference_wires[net], "after": compared["nets"][net]})
    rows.sort(key=lambda row: row["slews"][1], reverse=True)

    # spread
    labels = f"{compared['label']} over {reference['label']}"
    print(f"pins timed {len(names)}, selected {len(rows)} (worst {arguments.top} under either, and every pin "
          f"at {arguments.floor} ns or more)")
    for run in runs:
        print(f"{run['label']}: {run['header']['spef']}, {run['header']['unannotated']} unannotated drivers")
    for title, subset in (("selected", rows),
                          (f"{arguments.floor} ns or more under {reference['label']}",
                           [row for row in rows if row["slews"][0] >= arguments.floor])):
        ratios = [row["ratio"] for row in subset]
        largest = max(subset, key=lambda row: row["ratio"])
        smallest = min(subset, key=lambda row: row["ratio"])
        print(f"ratio {labels}, {len(subset)} pins {title}: largest {largest['ratio']:.4f} at {largest['pin']} "
              f"({largest['slews'][0]:.4f} to {largest['slews'][1]:.4f} ns), "
              + ", ".join(f"{share * 100:.0f}th percentile {percentile(ratios, share):.4f}"
                          for share in (0.99, 0.95, 0.5))
              + f", smallest {smallest['ratio']:.4f} at {smallest['pin']}")
    changed = sum(1 for row in rows if abs(row["ratio"] - 1) > 1e-6)
    print(f"selected pins whose transition differs: {changed}")
    moves = [abs(compared["caps"][net] / reference["caps"][net] - 1) for net in nets if reference["caps"][net] > 0]
    print(f"nets timed {len(nets)}; total capacitance moved by more than 1%: "
          f"{sum(move > 0.01 for move in moves)}, 5%: {sum(move > 0.05 for move in moves)}, "
          f"20%: {sum(move > 0.2 for move in moves)}")

    # limits
    for run in runs:
        for clock, limit in ((False, arguments.data_limit), (True, arguments.clock_limit)):
            kind = "clock" if clock else "data"
            pins = [pin for pin in run["pins"].items() if pin[1][2] == clock]
            worst = max(pins, key=lambda pin: pin[1][3])
            over = sum(1 for pin in pins if pin[1][3] > limit)
            print(f"{run['label']}: worst {kind} transition {worst[1][3]:.4f} ns at {worst[0]} ({worst[1][0]}), "
                  f"margin {(limit - worst[1][3]) * 1e3:.1f} ps to {limit} ns, {over} pins over")
    clocks = sorted((pin for pin in compared["pins"].items() if pin[1][2]), key=lambda pin: pin[1][3], reverse=True)
    clock_ratios = sorted((slew / reference["pins"][name][3], name) for name, (_, _, _, slew) in clocks
                          if max(slew, reference["pins"][name][3]) >= arguments.clock_floor)
    if clock_ratios:
        print(f"ratio {labels}, {len(clock_ratios)} clock pins at {arguments.clock_floor} ns or more: "
              f"largest {clock_ratios[-1][0]:.4f} at {clock_ratios[-1][1]}, "
              f"smallest {clock_ratios[0][0]:.4f} at {clock_ratios[0][1]}")
    print(f"worst clock pins, {reference['label']} and {compared['label']}, ns:")
    for name, (net, _, _, slew) in clocks[:8]:
        print(f"  {name} ({net}) {reference['pins'][name][3]:.4f} {slew:.4f}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\t".join(["pin", "net", "clock", f"slew_{reference['label']}", f"slew_{compared['label']}",
                                   "ratio", f"cap_ff_{reference['label']}", f"cap_ff_{compared['label']}",
                                   "span_um", f"wire_um_{reference['label']}", f"wire_um_{compared['label']}",
                                   "layers", "fanout", "driver", "master"]) + "\n")
            for row in rows:
                before, after = row["before"], row["after"]
                table.write("\t".join([row["pin"], row["net"], str(int(row["clock"])),
                                       f"{row['slews'][0]:.4f}", f"{row['slews'][1]:.4f}", f"{row['ratio']:.4f}",
                                       f"{row['caps'][0]:.2f}", f"{row['caps'][1]:.2f}", f"{after['span']:.1f}",
                                       f"{before['wire']:.1f}", f"{after['wire']:.1f}", layer_text(after),
                                       str(after["fanout"]), after["driver"], after["master"]]) + "\n")

    if arguments.touchup_log:
        outputs = {}
        on_net = {}
        for name, pin in compared["pins"].items():
            on_net.setdefault(pin[0], []).append(name)
            if pin[1] == "output":
                outputs.setdefault(name.rsplit("/", 1)[0], []).append(name)
        lines = []
        for driver, sizes in read_touchup(arguments.touchup_log).items():
            if len(outputs.get(driver, [])) != 1:
                raise Unparsed(f"{driver} from the touch-up log has no single output pin")
            net = compared["pins"][outputs[driver][0]][0]
            worst = max(on_net[net], key=lambda name: compared["pins"][name][3])
            lines.append([f"``{driver}``", " ".join(size.split("_")[-1] for size in sizes), f"``{worst}``",
                          f"{reference['pins'][worst][3]:.3f}", f"{compared['pins'][worst][3]:.3f}",
                          f"{reference['caps'][net]:.1f}", f"{compared['caps'][net]:.1f}",
                          f"{compared['nets'][net]['span']:.0f}", f"{reference_wires[net]['wire']:.0f}",
                          f"{compared['nets'][net]['wire']:.0f}"])
        lines.sort(key=lambda line: float(line[3]), reverse=True)
        print("resized drivers:")
        print_table(["driver", "sizes", "worst pin of its net", f"{reference['label']} ns", f"{compared['label']} ns",
                     f"{reference['label']} fF", f"{compared['label']} fF", "pin span um",
                     f"{reference['label']} wire um", f"{compared['label']} wire um"], lines)

    if arguments.rst:
        seen = set()
        lines = []
        for row in rows:
            if row["net"] in seen:
                continue
            seen.add(row["net"])
            before, after = row["before"], row["after"]
            length = f"{after['wire']:.0f}"
            if f"{before['wire']:.0f}" != length:
                length = f"{before['wire']:.0f} to {length}"
            lines.append([f"``{row['pin']}``", f"{row['slews'][0]:.3f}", f"{row['slews'][1]:.3f}",
                          f"{row['ratio']:.3f}", f"{row['caps'][0]:.1f}", f"{row['caps'][1]:.1f}",
                          f"{after['span']:.0f}", length, layer_text(after), str(after["fanout"]),
                          after["master"].replace("sg13g2_", "")])
            if len(lines) == arguments.rst:
                break
        print("worst nets:")
        print_table(["worst pin of the net", f"{reference['label']} ns", f"{compared['label']} ns", "ratio",
                     f"{reference['label']} fF", f"{compared['label']} fF", "pin span um", "wire um",
                     "main layers, um", "fan-out", "driver"], lines)


if __name__ == "__main__":
    try:
        main()
    except (Unparsed, OSError) as error:
        print(f"slew spread: {error}", file=sys.stderr)
        sys.exit(1)

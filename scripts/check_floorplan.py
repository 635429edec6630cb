#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import collections
import json
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


def read(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"missing file: {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def section(text, name, path):
    found = re.search(r"^%s\b.*?^END %s\b" % (name, name), text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path} has no {name} section")
    return found.group(0)


def make_settings(path):
    """The exported settings of flow/config.mk, with $(NAME) and $(foreach) left out."""
    settings = {}
    for line in read(path).splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    for key in ("LANES", "CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_HALO", "WEST_CORRIDOR",
                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_FLOP_MAP"):
        if key not in settings:
            raise Unreadable(f"{path} does not set {key}")
    return settings


def lef_masters(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            pins = dict(re.findall(r"PIN (\S+)\s*\n\s*DIRECTION (\w+)", body))
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "block": block}
    if not masters:
        raise Unreadable("the LEF files hold no macros")
    return masters


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    boxes = [(int(x), int(y), int(x) + int(count) * int(step), int(y)) for x, y, count, _, step, _ in rows]
    row_heights = sorted({int(b[1]) for b in boxes})
    height = min(b - a for a, b in zip(row_heights, row_heights[1:])) if len(row_heights) > 1 else 0
    layout["core"] = [min(b[0] for b in boxes) / scale, min(b[1] for b in boxes) / scale,
                      max(b[2] for b in boxes) / scale, (max(b[3] for b in boxes) + height) / scale]
    layout["row_height"] = height / scale

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS", path), re.M):
        components[name.replace("\\", "")] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                              "orient": orient, "status": status}
    unplaced = re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+)?\s*;", section(text, "COMPONENTS", path), re.M)
    layout["unplaced"] = [name for name, _ in unplaced]
    layout["components"] = components

    pins = {}
    for body in re.split(r"\n\s*- ", section(text, "PINS", path))[1:]:
        name = body.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        if layer and place:
            pins[name] = {"layer": layer.group(1), "x": int(place.group(1)) / scale,
                          "y": int(place.group(2)) / scale, "use": use.group(1) if use else "SIGNAL"}
    layout["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for coords in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES", path)):
            blockages.append([int(value) / scale for value in coords])
    layout["blockages"] = blockages

    regions = {}
    if re.search(r"^REGIONS", text, re.M):
        for name, coords in re.findall(r"^\s*- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", section(text, "REGIONS", path), re.M):
            values = [int(value) / scale for value in re.findall(r"-?\d+", coords)]
            regions[name] = values[:4]
    layout["regions"] = regions

    nets = {}
    for body in re.split(r"\n\s*- ", section(text, "NETS", path))[1:]:
        name = body.split()[0]
        # the connections come before the net's first property, its routing among them
        connections = re.split(r"\s\+ ", body, maxsplit=1)[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    layout["nets"] = nets
    return layout


def netlist_area(path, masters, twins):
    """Cell and macro area of a synthesized netlist, hierarchy expanded, flops at their scan twin's area."""
    text = read(path)
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        found = re.findall(r"^\s+([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$]+)\s*\(", body, re.M)
        modules[name] = collections.Counter(master for master in found if master not in ("input", "output", "wire", "assign"))
    if not modules:
        raise Unreadable(f"{path} holds no module")
    instantiated = {child for counts in modules.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top modules")

    def area(module):
        cells = macros = 0.0
        for master, count in modules[module].items():
            if master in modules:
                inner = area(master)
                cells += count * inner[0]
                macros += count * inner[1]
                continue
            if master not in masters:
                raise Unreadable(f"{path}: no LEF for {master}")
            width, height = masters[twins.get(master, master)]["size"]
            if masters[master]["block"]:
                macros += count * width * height
            else:
                cells += count * width * height
        return cells, macros

    return area(tops[0])


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        self.failures += not passed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(strip, blockages, tolerance):
    """Whether the blockages cover the strip, to within the tolerance along its length."""
    area = 0.0
    for box in blockages:
        width = min(strip[2], box[2]) - max(strip[0], box[0])
        height = min(strip[3], box[3]) - max(strip[1], box[1])
        if width > 0 and height > 0:
            area += width * height
    whole = (strip[2] - strip[0]) * (strip[3] - strip[1])
    return whole <= 0 or area >= whole * (1 - tolerance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that sized the outline")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="every mode's constraints")
    parser.add_argument("--routed", action="store_true", help="a layout with its clock tree")
    args = parser.parse_args()

    try:
        settings = make_settings(args.config)
        masters = lef_masters(args.lef)
        layout = read_def(args.layout)
        twins = dict(zip(*[iter(settings["SCAN_FLOP_MAP"].split())] * 2))
        cells, macros = netlist_area(args.netlist, masters, twins)
        modes = [read(path) for path in args.sdc]
    except Unreadable as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    report = Report()
    lanes = int(settings["LANES"])
    target = float(settings["CORE_UTILIZATION"]) / 100
    halo = float(settings["MACRO_HALO"])
    x0, y0, x1, y1 = layout["core"]
    core_area = (x1 - x0) * (y1 - y0)
    site = 0.48
    components = layout["components"]

    # outline
    report.check(target == 0.53, f"starting utilization is set to {target:.0%} (53%)")
    outline = (cells + macros) / core_area
    report.check(abs(outline - target) < 0.01,
                 f"the core holds the synthesized cells and macros at {outline:.1%} ({target:.0%})")
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - 1.5) < 0.015, f"the core is {x1 - x0:.1f} by {y1 - y0:.1f} um, {aspect:.3f} to 1 (3:2 landscape)")
    placed = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                 for c in components.values() if c["master"] in masters)
    report.check(not layout["unplaced"], f"{len(layout['unplaced'])} instances are unplaced")
    print(f"      placed utilization {placed / core_area:.1%} with repair and scan")

    # macros
    macros_placed = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("block")}
    report.check(len(macros_placed) == 5 + lanes, f"{len(macros_placed)} SRAMs for LANES = {lanes} ({5 + lanes})")
    buffers = {int(m.group(1)): name for name in macros_placed
               if (m := re.match(r"gen_lane\[(\d+)\]\.u_cbuf\.", name))}
    report.check(sorted(buffers) == list(range(lanes)), f"chip buffers for lanes {sorted(buffers)}")
    facing = {}
    for lane, name in buffers.items():
        facing[name] = "FS" if lane % 2 == 0 else "N"
    for unit, orient in (("u_acc_dch", "FS"), ("u_acc_cch", "N"), ("u_cov", "FS"), ("u_wgt", "N"), ("u_ftab", "FS")):
        names = [name for name in macros_placed if name.startswith(unit + ".")]
        report.check(len(names) == 1, f"one SRAM for {unit}")
        facing.update({name: orient for name in names})
    west = x0 + float(settings["WEST_CORRIDOR"])
    for name, c in sorted(macros_placed.items()):
        width, height = masters[c["master"]]["size"]
        box = (c["x"], c["y"], c["x"] + width, c["y"] + height)
        pins = "up" if c["orient"] == "FS" else "down"
        report.check(c["orient"] == facing.get(name), f"{name} faces its pins {pins} ({c['orient']})")
        report.check(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1, f"{name} lies in the core")
        on_grid = abs((c["x"] - x0) / site - round((c["x"] - x0) / site)) < 1e-3 and \
            abs((c["y"] - y0) / layout["row_height"] - round((c["y"] - y0) / layout["row_height"])) < 1e-3
        report.check(on_grid, f"{name} is on the placement grid")
        if name in buffers.values():
            report.check(abs(box[0] - west) < site, f"{name} leaves the {west - x0:.0f} um west corridor")
        else:
            report.check(x1 - box[2] < site, f"{name} is flush with the east edge ({x1 - box[2]:.2f} um)")
        closed = [(box[0] - halo, box[1], box[0], box[3]), (box[2], box[1], box[2] + halo, box[3])]
        closed.append((box[0], box[1] - halo, box[2], box[1]) if pins == "up" else (box[0], box[3], box[2], box[3] + halo))
        closed = [(max(a, x0), max(b, y0), min(c2, x1), min(d, y1)) for a, b, c2, d in closed]
        report.check(all(covered(strip, layout["blockages"], 0.01) for strip in closed),
                     f"{name} has a {halo:g} um halo on its three closed edges")
        pin_edge = (box[0], box[3], box[2], box[3] + halo) if pins == "up" else (box[0], box[1] - halo, box[2], box[1])
        report.check(not any(overlaps(pin_edge, block) for block in layout["blockages"]), f"{name} keeps its pin edge free")
    # west column, south to north: buffer 0 up, lanes 0 and 1, buffer 1 down, buffer 2 up, lanes 2 and 3, ...
    order = [buffers[lane] for lane in sorted(buffers)]
    bottoms = [macros_placed[name]["y"] for name in order]
    report.check(bottoms == sorted(bottoms), f"chip buffers stacked south to north in lane order")
    # the clock tree stage takes the regions out, so a routed layout has none
    for lane, name in sorted(buffers.items()) if not args.routed else []:
        c = macros_placed[name]
        width, height = masters[c["master"]]["size"]
        region = layout["regions"].get(f"lane_{lane}")
        if region is None:
            report.check(False, f"lane {lane} has a placement region")
            continue
        rx0, ry0, rx1, ry1 = region
        edge = c["y"] + height if c["orient"] == "FS" else c["y"]
        beside = abs(ry0 - edge) < 0.01 if c["orient"] == "FS" else abs(ry1 - edge) < 0.01
        if lane % 2 == 0 and lane + 1 in buffers:
            partner = macros_placed[buffers[lane + 1]]
            beside = beside and ry1 <= partner["y"] + 0.01
        report.check(beside and rx1 <= c["x"] + width + 0.01,
                     f"lane {lane}'s region {ry1 - ry0:.1f} um high against {name}'s pin edge")
    if lanes >= 3:
        gap = (macros_placed[buffers[1]]["y"] + masters[macros_placed[buffers[1]]["master"]]["size"][1],
               macros_placed[buffers[2]]["y"])
        writer = sorted(c["y"] for name, c in components.items() if name.startswith("u_sample_writer."))
        middle = writer[len(writer) // 2] if writer else None
        # the antenna pins and port registers keep to 150 um either side of the gap, and the writer with them
        reach = 150.0
        report.check(middle is not None and gap[0] - reach <= middle <= gap[1] + reach,
                     f"the sample writer's middle row lies within {reach:.0f} um of the gap between the pairs "
                     f"({middle} against {gap[0]:.1f} to {gap[1]:.1f} um)")
    extra = sorted(name for name in layout["regions"] if name.startswith("lane_") and int(name[5:]) not in buffers)
    report.check(not extra, f"no lane region without a lane {extra}")

    keepouts = [block for block in layout["blockages"]]
    intruders = [name for name, c in components.items()
                 if not masters.get(c["master"], {}).get("block") and c["master"] in masters and
                 any(overlaps((c["x"] + 0.01, c["y"] + 0.01, c["x"] + masters[c["master"]]["size"][0] - 0.01,
                               c["y"] + masters[c["master"]]["size"][1] - 0.01), block) for block in keepouts)]
    report.check(not intruders, f"{len(intruders)} cells stand in the halos {intruders[:3]}")

    # pins
    dx0, dy0, dx1, dy1 = layout["die"]
    sides = {"west": lambda p: p["x"] <= dx0 + 1, "east": lambda p: p["x"] >= dx1 - 1,
             "north": lambda p: p["y"] >= dy1 - 1, "south": lambda p: p["y"] <= dy0 + 1}
    groups = {"west": r"ant_", "east": r"sym_", "north": r"h", "south": r"(clk_core|rst_core_n|scan_)"}
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(len(signals) > 0, f"{len(signals)} signal pins are placed")
    for side, pattern in groups.items():
        names = [name for name in signals if re.match(pattern, name)]
        wrong = [name for name in names if not sides[side](signals[name])]
        report.check(names and not wrong, f"{len(names)} {pattern.strip('()')} pins on the {side} edge {wrong[:3]}")
    strays = [name for name in signals if not any(re.match(p, name) for p in groups.values())]
    report.check(not strays, f"every pin belongs to an interface {strays[:3]}")

    # routing layers
    layers = [f"Metal{n}" for n in range(1, 6)]
    report.check(settings["MIN_ROUTING_LAYER"] in layers and settings["MAX_ROUTING_LAYER"] in layers,
                 f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} within Metal1 to Metal5")
    high = [name for name, pin in signals.items() if pin["layer"] not in layers]
    report.check(not high, f"signal pins on Metal1 to Metal5 {high[:3]}")

    # scan chains
    nets = layout["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    # A buffer at every port that switches, and at no port a gate of the logic, on the placed layout and again on
    # the routed one, where repair may have taken a buffer out. Antenna diodes on a port net are no load. A port whose net ends only on a
    # tie cell holds a constant, and one under case analysis in every mode switches in none. Clock ports meet
    # their root buffers once the tree is built.
    held = set.intersection(*[set(re.findall(r"set_case_analysis \S+ \[get_ports (\S+)\]", text)) for text in modes])
    clocks = set().union(*[set(re.findall(r"create_clock .*\[get_ports (\S+)\]", text)) for text in modes])
    if not clocks:
        print("FAIL  cannot check: the constraints create no clock on a port")
        return 2
    unbuffered, constant, open_ports, skipped = [], [], [], []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        net = net_of.get(("PIN", name))
        cells = [inst for inst, _ in nets.get(net, [])
                 if inst != "PIN" and not re.match(r"sg13g2_antenna", components.get(inst, {}).get("master", ""))]
        if not cells:
            open_ports.append(name)
        elif all(re.match(r"sg13g2_tie", components.get(inst, {}).get("master", "")) for inst in cells):
            constant.append(name)
        elif name in held or (name in clocks and not args.routed):
            skipped.append(name)
        elif not all(re.match(r"sg13g2_(buf_|dlygate|inv_)", components.get(inst, {}).get("master", "")) for inst in cells):
            unbuffered.append(name)
    switching = len([p for p in layout["pins"].values() if p["use"] == "SIGNAL"]) - len(constant) - len(open_ports) - len(skipped)
    report.check(switching > 0 and not unbuffered,
                 f"{switching} switching ports meet only buffers, delay cells or inverters ({len(constant)} constant, {len(open_ports)} open "
                 f"{sorted(open_ports)[:3]}, {len(skipped)} held or before the tree {sorted(skipped)}); "
                 f"{len(unbuffered)} meet logic {sorted(unbuffered)[:6]}")

    if args.routed:
        # repair puts inverter pairs on the chains, which the scan shift check runs on the final netlist
        print("      scan chains are traced on the placed layout only")
        print(f"{report.failures} failed")
        return 1 if report.failures else 0

    def is_buffer(inst):
        master = components.get(inst, {}).get("master", "")
        return re.match(r"sg13g2_(buf|dlygate)", master) is not None

    def loads(net, pin_name):
        """Pins named pin_name reached from the net through buffers, and ports."""
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == pin_name:
                    found.append(inst)
                elif is_buffer(inst) and pin == "A":
                    out = net_of.get((inst, "X"))
                    if out:
                        todo.append(out)
        return found, ports

    # The spare flip-flops are on no chain, with their scan pins tied like their other inputs, which the spare
    # check holds them to.
    scan_flops = {name for name, c in components.items()
                  if "SCD" in masters.get(c["master"], {}).get("pins", {}) and not name.startswith("spare_")}
    chained = collections.Counter()
    hclk = re.compile(r"u_ahb\.|u_rst_bus\.")
    for chain in range(8):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        order, ports = [], []
        heads, _ = loads(start, "SCD") if start else ([], [])
        while len(heads) == 1 and len(order) <= len(scan_flops):
            flop = heads[0]
            order.append(flop)
            q = net_of.get((flop, "Q"))
            heads, ports = loads(q, "SCD") if q else ([], [])
        # a flop inside a chain may also drive a functional output port; the chain ends where no scan data pin
        # follows and the chain's own scan output does
        ended = not heads and f"scan_out[{chain}]" in ports
        report.check(ended and order, f"chain {chain} runs from scan_in[{chain}] through {len(order)} flops to scan_out[{chain}]")
        if not order:
            continue
        chained.update(order)
        domain = "hclk" if chain == 0 else "clk_core"
        foreign = [flop for flop in order if bool(hclk.match(flop)) != (chain == 0)]
        report.check(not foreign, f"chain {chain} stays in the {domain} domain {foreign[:3]}")
        report.check("stage1_q" not in order[-1], f"chain {chain} ends on {order[-1]}, no synchronizer's first stage")
    missing = scan_flops - set(chained)
    twice = [flop for flop, count in chained.items() if count > 1]
    report.check(not missing and not twice, f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two")
    plain = [name for name, c in components.items() if re.match(r"sg13g2_dfrbp", c["master"])]
    report.check(not plain, f"{len(plain)} flops without scan")

    enables, _ = loads(net_of.get(("PIN", "scan_en")), "SCE")
    report.check(set(enables) >= scan_flops, f"scan_en reaches {len(set(enables) & scan_flops)} of {len(scan_flops)} scan enables")
    tree = [net for net, terminals in nets.items() if ("PIN", "scan_en") in terminals]
    fanout = max((sum(1 for inst, _ in nets[net] if inst != "PIN") for net in tree), default=0)
    report.check(fanout <= 8, f"the scan_en port drives {fanout} pins, the rest through a buffer tree")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

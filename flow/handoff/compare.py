#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="compare the timing of a read-back session with the flow's")
commands = parser.add_subparsers(dest="command", required=True)
figures = commands.add_parser("figures", help="slack and TNS of two sessions")
figures.add_argument("reference")
figures.add_argument("readback")
figures.add_argument("--tolerance", type=float, default=0.001)
ports = commands.add_parser("ports", help="slack at each port, black box against netlist")
ports.add_argument("netlist")
ports.add_argument("blackbox")
ports.add_argument("--sdc", required=True, help="the constraints, for ports that only a path delay bounds")
ports.add_argument("--label", required=True)
ports.add_argument("--tolerance", type=float, default=0.010)
modes = commands.add_parser("modes", help="arcs that differ between two timing views")
modes.add_argument("first")
modes.add_argument("second")
modes.add_argument("--label", required=True)
args = parser.parse_args()


def read_figures(path):
    words = open(path).read().split()
    values = dict(zip(words[3::2], (float(value) for value in words[4::2])))
    if set(values) != {"setup", "tns", "hold", "hold_tns"}:
        sys.exit(f"{path}: no timing figures")
    return " ".join(words[1:3]), values


if args.command == "figures":
    label, reference = read_figures(args.reference)
    _, readback = read_figures(args.readback)
    worst = max(abs(readback[key] - reference[key]) for key in reference)
    status = "ok  " if worst <= args.tolerance else "FAIL"
    print(f"netlist: {status} {label}: " + ", ".join(f"{key} {readback[key]:.3f} ns (flow {reference[key]:.3f})" for key in reference)
          + f", largest difference {worst * 1000:.1f} ps")
    sys.exit(0 if status == "ok  " else 1)


def read_ports(path):
    found = {}
    for line in open(path):
        name, direction, setup, hold = line.split()
        found[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not found:
        sys.exit(f"{path}: no ports")
    return found


if args.command == "ports":
    netlist = read_ports(args.netlist)
    blackbox = read_ports(args.blackbox)
    if set(netlist) != set(blackbox):
        print(f"ports: FAIL {args.label}: ports differ: {sorted(set(netlist) ^ set(blackbox))[:5]}")
        sys.exit(1)

    # Ports that only set_max_delay -ignore_clock_latency bounds (the resets) get a check against their clock in the
    # view, so their figures are shown beside the others and not held to the tolerance.
    text = open(args.sdc).read().replace("\\\n", " ")
    bounded = set()
    for command in re.findall(r"^set_max_delay .*-from (.*)$", text, re.M):
        bounded.update(re.findall(r"get_ports \{([^}]*)\}", command.split(" -to ")[0]))

    groups = {}
    for name, (direction, setup, hold) in sorted(netlist.items()):
        group = re.sub(r"\[\d+\]$", "", name)
        entry = groups.setdefault(group, {"count": 0, "direction": direction, "bounded": name in bounded,
                                          "worst": [None, None, None, None], "difference": 0.0, "unmatched": 0})
        entry["count"] += 1
        _, box_setup, box_hold = blackbox[name]
        for index, (ours, theirs) in enumerate(((setup, box_setup), (hold, box_hold))):
            if (ours is None) != (theirs is None):
                entry["unmatched"] += 1
                continue
            if ours is None:
                continue
            for offset, value in ((0, ours), (2, theirs)):
                slot = entry["worst"]
                slot[index + offset] = value if slot[index + offset] is None else min(slot[index + offset], value)
            entry["difference"] = max(entry["difference"], abs(ours - theirs))

    def show(value):
        return "-" if value is None else f"{value:.3f}"

    failed = False
    print(f"ports: {args.label}: group, ports, netlist setup/hold, black box setup/hold (ns), largest difference (ps)")
    for group, entry in groups.items():
        setup, hold, box_setup, box_hold = entry["worst"]
        if entry["bounded"]:
            status = "path"
        elif entry["unmatched"] or entry["difference"] > args.tolerance:
            status = "FAIL"
            failed = True
        else:
            status = "ok  "
        print(f"ports: {status} {args.label} {group:<11} {entry['direction']:<6} {entry['count']:>3} "
              f"{show(setup):>7} {show(hold):>7} {show(box_setup):>7} {show(box_hold):>7} {entry['difference'] * 1000:7.1f}"
              + (f"  ({entry['unmatched']} checks on one side only)" if entry["unmatched"] else ""))
    if any(entry["bounded"] for entry in groups.values()):
        print(f"ports: path {args.label}: ports bounded only by set_max_delay -ignore_clock_latency, which the view turns "
              "into a check against the clock that counts the insertion delay, so they are shown and not compared")
    sys.exit(1 if failed else 0)


def read_arcs(path):
    text = open(path).read()
    arcs = {}
    for name, body in re.findall(r'^    pin\("?([^")]+)"?\)\s*\{(.*?)^    \}', text, re.M | re.S):
        arcs[name] = sorted(re.findall(r'related_pin : "?([^";]+)"?;\s*timing_type : (\w+);', body)), \
            [round(float(value), 3) for value in re.findall(r"-?\d+\.\d+", " ".join(re.findall(r'values\(([^;]*)\);', body, re.S)))]
    if not arcs:
        sys.exit(f"{path}: no pins")
    return arcs


if args.command == "modes":
    first = read_arcs(args.first)
    second = read_arcs(args.second)
    kinds = sorted(name for name in first if name in second and first[name][0] != second[name][0])
    values = sorted(name for name in first if name in second and first[name][0] == second[name][0] and first[name][1] != second[name][1])
    print(f"modes: {args.label}: {len(kinds)} pins with other arcs, {len(values)} with other values, "
          f"{len(first) - len(kinds) - len(values)} alike" + (f" (other arcs: {', '.join(kinds[:6])})" if kinds else ""))

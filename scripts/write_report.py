#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "scan_shift")
CORNERS = ("slow", "fast")


def fail(message):
    sys.exit(f"write_report: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    changed = len(status.stdout.splitlines())
    return head.stdout.strip() + (f", with {changed} changed file{'s' if changed > 1 else ''}" if changed else ", no local changes")


def header(title, design, layout):
    if not os.path.isfile(layout):
        fail(f"cannot read {layout}")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(layout), datetime.timezone.utc)
    now = datetime.datetime.now(datetime.timezone.utc)
    return [
        f"{design}: {title}",
        "",
        f"commit      {commit()}",
        f"layout      {layout}",
        f"            sha256 {digest(layout)}, written {written:%Y-%m-%d %H:%M} UTC",
        f"report      written {now:%Y-%m-%d %H:%M} UTC",
        "",
    ]


def timing(args):
    lines = header("derated setup and hold on the routed layout", args.design, args.layout)
    rows = []
    sections = []
    for mode in MODES:
        for corner in CORNERS:
            log = read(os.path.join(args.runs, f"timing_{mode}_{corner}.log"))
            figure = re.search(rf"^timing {mode} {corner}: setup (\S+) ns, tns (\S+) ns, hold (\S+) ns, "
                               r"hold tns (\S+) ns$", log, re.M)
            if not figure:
                fail(f"no timing figure for {mode} at {corner} in its log")
            rpt = os.path.join(args.runs, f"timing_{mode}_{corner}.rpt")
            head = read(rpt).split("\n\n", 1)[0]
            counts = re.search(r"setup violations (\d+), hold violations (\d+)", head)
            if not counts or "worst setup paths" not in head or "worst hold paths" not in head:
                fail(f"{rpt} has no summary or worst paths")
            setup, tns, hold, hold_tns = figure.groups()
            verdict = "missed" if re.search(r"^FAIL", log, re.M) else "met"
            rows.append(f"{mode:<11} {corner:<6} {setup:>9} {tns:>9} {counts.group(1):>6} "
                        f"{hold:>9} {hold_tns:>9} {counts.group(2):>6}  {verdict}")
            detail = os.path.relpath(rpt, os.path.dirname(os.path.abspath(args.out)))
            sections += [f"{mode} at the {corner} corner ({detail} has the paths in full)", "",
                         head, ""]
    lines += [
        "Each mode is timed at each corner on the routed DEF, with parasitics extracted from its wires, the",
        "constraints of the mode and the long-life set-up that they source. Setup slack below zero or hold",
        "slack below zero is a miss. Slack and totals in ns. The sign-off command times the same layout",
        "with parasitics of its own extraction, and its figures stand in its own report.",
        "",
        "mode        corner setup wns setup tns  count  hold wns  hold tns  count",
    ]
    lines += rows + [""] + sections
    write(args.out, lines)


def clock_trunk(args):
    lines = header("non-leaf clock wire on Metal4 and Metal5 at double width", args.design, args.layout)
    log = read(args.log)
    share = re.search(r"^clock trunk: (\S+) % of the wire on Metal4 and Metal5 at double width", log, re.M)
    if not share:
        fail(f"no trunk share in {args.log}")
    lines += [
        f"technology  {args.lef}",
        "",
        "The clock nets above the leaf level are traced from clk_core and hclk through the tree's buffers,",
        "inverters and clock gates, and every routed segment is counted with the width of its net's rule. A",
        "segment on Metal4 or Metal5 at twice the layer's minimum width counts toward the share. Pieces below",
        "Metal4 no longer than the minimum-area length are via landings and are listed apart.",
        "",
    ]
    lines += log.rstrip("\n").split("\n") + [""]
    lines.append(f"share {share.group(1)} %, limit 100 %: {'met' if float(share.group(1)) >= 100.0 else 'missed'}")
    write(args.out, lines)


def spares(args):
    lines = header("spare cells of the routed database", args.design, args.layout)
    log = read(args.log)
    verdict = re.search(r"^(SPARES PASS|FAIL: \d+ spare-cell misses)$", log, re.M)
    if not verdict or not re.search(r"^spares: \d+ planned cells in \d+ clusters", log, re.M):
        fail(f"no spare inventory or verdict in {args.log}")
    lines += [
        f"database    {args.database}",
        f"plan        {args.plan}",
        "",
        "Every spare cell that the spare-cell stage planned is looked up in the routed database: its master, its",
        "placement, its dont_touch mark, each input tied by the tie cell (the clock pin driven by the tree), each",
        "output open. The distance is the Manhattan distance from the centre of every standard-cell row site to",
        "the centre of the nearest spare of each type.",
        "",
    ]
    lines += log.rstrip("\n").split("\n") + [""]
    write(args.out, lines)


def power_ratio(args):
    lines = header("idle-to-full standard-cell power ratio", args.design, args.layout)
    log = read(args.log)
    figure = re.search(r"^power: standard cells (\S+) mW idle, (\S+) mW under full load, ratio (\S+) %", log, re.M)
    if not figure:
        fail(f"no power figure in {args.log}")
    annotated = re.findall(r"^Annotated (\d+) pin activities", log, re.M)
    if len(annotated) != 2:
        fail(f"{args.log} does not show both activity files read")
    lines += [f"netlist     {args.netlist}", f"constraints {args.constraints}"]
    lines += [f"library     {library}" for library in args.libraries]
    lines += [
        "",
        "Standard-cell power is the design's total less its macros, at the typical corner, with parasitics",
        "extracted from the routed wires. Each activity file is the switching of the final netlist in the",
        "simulator (zero delay, the kit's cell and SRAM models) over one window of a testbench run.",
        "",
    ]
    for name, role in (("idle", "idle"), ("workload", "full load")):
        activity = read(os.path.join(args.activity, f"{name}_activity.log"))
        window = re.search(rf"^ACTIVITY {name} from (\S+) ns for (\S+) ns", activity, re.M)
        run = re.search(rf"^run {name}: (.*)$", activity, re.M)
        if not window or not run:
            fail(f"no activity window in {name}_activity.log")
        case = read(os.path.join(args.cases, f"{name}.txt")).split("\n\n")[1].replace("\n", " ")
        lines += [
            f"{role} activity: testbench run {name}, {args.activity}/{name}.vcd",
            *textwrap.wrap(f"case: {case}", 110, initial_indent="  ", subsequent_indent="    "),
            f"  {run.group(1)}",
            f"  window of {window.group(2)} ns from {window.group(1)} ns",
        ]
    lines += ["", f"pin activities annotated: {annotated[0]} idle, {annotated[1]} full load", ""]
    lines.append(figure.group(0))
    lines.append(f"ratio {figure.group(3)} %, limit 15 %: {'met' if float(figure.group(3)) <= 15.0 else 'missed'}")
    write(args.out, lines)


def reset(args):
    lines = header("recovery and removal of the resets on the routed layout", args.design, args.layout)
    pattern = re.compile(r"^reset (\S+) (\S+): (\S+) from (\S+) to (\S+), (recovery|removal) "
                         r"(?:(-?\d+\.\d+) ns over (\d+) endpoints, worst (\S+)|not timed)$")
    rows = []
    for mode in MODES:
        groups = {}
        for corner in CORNERS:
            log = read(os.path.join(args.runs, f"reset_{mode}_{corner}.log"))
            ports = re.search(r"^reset ports: (.+)$", log, re.M)
            if not ports:
                fail(f"no reset ports in the log of {mode} at {corner}")
            found = {}
            for line in log.splitlines():
                if not line.startswith("reset ") or line.startswith("reset ports: "):
                    continue
                figure = pattern.match(line)
                if not figure or figure.group(1) != mode or figure.group(2) != corner:
                    fail(f"cannot read the line '{line}' of {mode} at {corner}")
                port, source, clock, check, slack, count, worst = figure.groups()[2:]
                found.setdefault((port, source, clock), {})[check] = (slack, count, worst)
            for port in ports.group(1).split():
                sources = {source for (group_port, source, _), checks in found.items()
                           if group_port == port and "recovery" in checks}
                wanted = ["port"] if mode == "scan_shift" else ["port", "synchronizer"]
                have = ["port" if "port" in sources else None,
                        "synchronizer" if sources - {"port"} else None]
                for kind in wanted:
                    if kind not in have:
                        fail(f"no recovery figure for {port} from its {kind} in {mode} at {corner}")
            groups[corner] = found
        if set(groups["slow"]) != set(groups["fast"]):
            fail(f"the reset groups of {mode} differ between the corners")
        for corner in CORNERS:
            for (port, source, clock), checks in sorted(groups[corner].items()):
                figures = []
                for check in ("recovery", "removal"):
                    if check not in checks:
                        fail(f"no {check} line for {port} from {source} in {mode} at {corner}")
                    figures.append(checks[check][0] or "-")
                # a tied-clear stage of a reset times removal only
                count = checks["recovery"][1] or checks["removal"][1] or "-"
                missed = any(figure != "-" and float(figure) < 0 for figure in figures)
                source = re.sub(r"\$.*$", "", source)
                rows.append(f"{mode:<11} {corner:<6} {port:<11} {source:<24} {clock:<9} {figures[0]:>9} "
                            f"{figures[1]:>8} {count:>6}  {'missed' if missed else 'met'}")
    lines += [
        "Each mode is timed at each corner on the routed DEF, with parasitics extracted from its wires, the",
        "constraints of the mode and the long-life set-up that they source. A group is the reset port, the",
        "register or port that the reset edge leaves from, and the clock of the cleared registers. Slack in ns,",
        "the worst of each group. A reset leaving its port has no removal check, because the constraints bound",
        "it with a maximum delay only.",
        "",
        "mode        corner reset       from                     clock      recovery  removal  count",
    ]
    lines += rows + [""]
    for mode in MODES:
        for corner in CORNERS:
            detail = os.path.relpath(os.path.join(args.runs, f"reset_{mode}_{corner}.rpt"),
                                     os.path.dirname(os.path.abspath(args.out)))
            lines.append(f"{mode} at the {corner} corner: {detail} has the worst paths in full")
    write(args.out, lines)


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True)
    commands = parser.add_subparsers(dest="report", required=True)
    for name, function in (("timing", timing), ("clock-trunk", clock_trunk), ("power-ratio", power_ratio),
                           ("reset", reset), ("spares", spares)):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--out", required=True)
        if name in ("timing", "reset"):
            command.add_argument("--runs", required=True)
        elif name == "spares":
            command.add_argument("--log", required=True)
            command.add_argument("--database", required=True)
            command.add_argument("--plan", required=True)
        elif name == "clock-trunk":
            command.add_argument("--log", required=True)
            command.add_argument("--lef", required=True)
        else:
            command.add_argument("--log", required=True)
            command.add_argument("--netlist", required=True)
            command.add_argument("--activity", required=True)
            command.add_argument("--cases", required=True)
            command.add_argument("--constraints", required=True)
            command.add_argument("--libraries", nargs="+", required=True)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()

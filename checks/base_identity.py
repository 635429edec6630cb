#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

# A metal-only change may change these layers alone. Every other layer of the layout belongs to the base.
ROUTING_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
# the kit's cell views draw their LEF outline on this layer
OUTLINE_LAYER = "prBoundary.boundary"
FORMAT = 1
SHOWN = 10


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# def components

def read_def(path):
    try:
        return parse_def(path)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: unparsed DEF ({error})")


def parse_def(path):
    design = units = declared = None
    rows = []
    components = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"] and "STEP" in words:
                step = words.index("STEP")
                rows.append((int(words[4]), int(words[step + 1])))
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                break
        if declared is None:
            raise Unreadable(f"{path} has no COMPONENTS section")

        statement = []
        for line in handle:
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                name, component = parse_component(statement, path)
                if name in components:
                    raise Unreadable(f"{path} places {name} twice")
                components[name] = component
                statement = []
        else:
            raise Unreadable(f"{path} ends inside COMPONENTS")
    if statement:
        raise Unreadable(f"{path} has an unterminated component: {' '.join(statement[:8])}")
    if units is None or design is None:
        raise Unreadable(f"{path} lacks DESIGN or UNITS")
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and holds {len(components)}")
    return design, units, rows, components


def parse_component(words, path):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{path}: unparsed component {' '.join(words[:8])}")
    name, master = words[1], words[2]
    status, x, y, orientation = "UNPLACED", "-", "-", "-"
    for index in range(3, len(words) - 1):
        if words[index] != "+":
            continue
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise Unreadable(f"{path}: unparsed place of {name}")
            status, x, y, orientation = keyword, place[1], place[2], place[4]
        elif keyword == "UNPLACED":
            status = keyword
    return name, (master, status, x, y, orientation)


def component_line(name, component):
    return " ".join((name,) + component)


def instance_summary(components):
    names = sorted(components)
    lines = "\n".join(component_line(name, components[name]) for name in names)
    return names, hashlib.sha256(lines.encode()).hexdigest()


def group_digests(names, components):
    names_text = "\n".join(names)
    masters_text = "\n".join(f"{name} {components[name][0]}" for name in names)
    place_text = "\n".join(f"{name} {' '.join(components[name][1:])}" for name in names)
    return short(names_text), short(masters_text), short(place_text)


# gds layers

def layer_names(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer properties {path}: {error}")
    for properties in tree.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        name = (properties.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    routing = {}
    for (layer, datatype), name in names.items():
        if name.split(".")[0] in ROUTING_LAYERS:
            routing.setdefault(name.split(".")[0], set()).add(layer)
    missing = [name for name in ROUTING_LAYERS if name not in routing]
    if missing:
        raise Unreadable(f"{path} names no {', '.join(missing)}")
    numbers = set().union(*routing.values())
    return names, numbers


def shape_text(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    polygon = shape.polygon
    if polygon is not None:
        return "polygon " + str(polygon)
    return "shape " + str(shape)


def transformations(instance):
    if instance.is_regular_array():
        if instance.is_complex():
            return [str(trans) for trans in instance.cell_inst.each_cplx_trans()]
        return [str(trans) for trans in instance.cell_inst.each_trans()]
    return [str(instance.cplx_trans if instance.is_complex() else instance.trans)]


# Each cell gets one digest per base layer, over its own shapes and over its children's digests with their
# transformations, so that no layer is ever flattened. Cells without shapes on a layer carry no digest for it.
def cell_layer_digests(cell, layers, below):
    own = {}
    for key, index in layers.items():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            own[key] = sorted(shape_text(shape) for shape in shapes.each())
    placed = defaultdict(list)
    counts = Counter()
    for instance in cell.each_inst():
        child = below[instance.cell_index]
        if not child:
            continue
        for trans in transformations(instance):
            for key, digest in child.items():
                placed[key].append(f"{digest} {trans}")
                counts[key] += 1
    digests = {}
    for key in set(own) | set(placed):
        text = "\n".join(own.get(key, [])) + "\ninstances\n" + "\n".join(sorted(placed.get(key, [])))
        digests[key] = hashlib.sha256(text.encode()).hexdigest()
    return digests, counts


def load_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("the klayout module is missing, run with the kit's Python (PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells")
    return db, layout, tops[0]


def read_gds(path, routing_numbers):
    db, layout, top = load_gds(path)

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in routing_numbers:
            layers[(info.layer, info.datatype)] = index

    below = {}
    for index in layout.each_cell_bottom_up():
        if index != top.cell_index():
            below[index] = cell_layer_digests(layout.cell(index), layers, below)[0]
    top_digests, placements = cell_layer_digests(top, layers, below)

    masters = {}
    for index in top.each_child_cell():
        if below[index]:
            text = "\n".join(f"{key[0]}/{key[1]} {digest}" for key, digest in sorted(below[index].items()))
            masters[layout.cell(index).name] = short(text)
    return dict(top=top.name, dbu=layout.dbu, layers=top_digests, placements=placements, masters=masters,
                version=db.__version__)


def layer_label(key, names):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


# record

def write_record(arguments):
    names, routing_numbers = layer_names(arguments.layer_properties)
    design, units, rows, components = read_def(arguments.def_file)
    gds = read_gds(arguments.gds_file, routing_numbers)
    sorted_names, full_digest = instance_summary(components)
    size = arguments.group_size

    lines = [
        f"# base layout identity of {design}",
        f"format {FORMAT}",
        "generator checks/base_identity.py record",
        f"def {os.path.basename(arguments.def_file)} sha256 {file_sha256(arguments.def_file)}",
        f"gds {os.path.basename(arguments.gds_file)} sha256 {file_sha256(arguments.gds_file)}",
        f"layer_properties {os.path.basename(arguments.layer_properties)}",
        f"klayout {gds['version']}",
        "method instances: the COMPONENTS lines as 'name master status x y orientation', sorted by name in "
        "code point order, hashed whole with SHA-256 and in groups of consecutive names, each group with "
        "digests of its names, of name and master, and of name and place (first 16 hex digits)",
        "method layers: each GDS layer whose number is not one of the routing layers below, hashed with SHA-256 "
        "over the top cell's own shapes and the sorted pairs of placed cell digest and transformation. A cell "
        "digest is made the same way from its own shapes and its children, bottom up, without flattening",
        "routing_layers " + " ".join(str(number) for number in sorted(routing_numbers)),
        f"design {design}",
        f"units {units}",
        f"top {gds['top']}",
        f"dbu {gds['dbu']:g}",
        f"instances {len(sorted_names)} {full_digest}",
        f"group_size {size}",
    ]
    for start in range(0, len(sorted_names), size):
        group = sorted_names[start:start + size]
        digests = group_digests(group, components)
        lines.append(f"group {start // size} {len(group)} {group[0]} {group[-1]} {' '.join(digests)}")
    for master, count in sorted(Counter(component[0] for component in components.values()).items()):
        lines.append(f"master {master} {count}")
    for key in sorted(gds["layers"]):
        lines.append(f"layer {layer_label(key, names)} {gds['placements'][key]} {gds['layers'][key]}")
    for master, digest in sorted(gds["masters"].items()):
        lines.append(f"cell {master} {digest}")

    with open(arguments.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"record: {arguments.record}, {len(sorted_names)} instances in {len(range(0, len(sorted_names), size))} "
          f"groups, {len(gds['layers'])} base layers, {len(gds['masters'])} cells")


def read_record(path):
    record = dict(groups=[], masters={}, layers={}, cells={})
    single = {"format", "generator", "def", "gds", "layer_properties", "klayout", "method", "routing_layers",
              "design", "units", "top", "dbu", "instances", "group_size"}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read the record: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            try:
                if key == "group":
                    index, count, first, last, names, masters, place = words[1:]
                    record["groups"].append(dict(index=int(index), count=int(count), first=first, last=last,
                                                 digests=(names, masters, place)))
                elif key == "master":
                    record["masters"][words[1]] = int(words[2])
                elif key == "layer":
                    name, label, placements, digest = words[1:]
                    layer, datatype = (int(value) for value in label.split("/"))
                    record["layers"][(layer, datatype)] = dict(name=name, placements=int(placements),
                                                               digest=digest)
                elif key == "cell":
                    record["cells"][words[1]] = words[2]
                elif key in single:
                    record[key] = words[1:]
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in single:
        if key not in record:
            raise Unreadable(f"{path} lacks its {key} line")
    if record["format"] != [str(FORMAT)]:
        raise Unreadable(f"{path} is of format {record['format']}, this script reads {FORMAT}")
    if not record["groups"] or [group["index"] for group in record["groups"]] != list(range(len(record["groups"]))):
        raise Unreadable(f"{path} has no groups or a gap in their numbers")
    return record


def group_label(group, total):
    return f"group {group['index']} of {total} ({group['first']} to {group['last']})"


def group_of(record, name):
    firsts = [group["first"] for group in record["groups"]]
    return max(bisect.bisect_right(firsts, name) - 1, 0)


# compare

def compare_instances(record, design, units, components):
    failures = []
    if [design] != record["design"]:
        failures.append(f"design {design}, record {record['design'][0]}")
    if [str(units)] != record["units"]:
        failures.append(f"DEF units {units}, record {record['units'][0]}")

    names, full_digest = instance_summary(components)
    count, digest = int(record["instances"][0]), record["instances"][1]
    state = "same" if full_digest == digest and not failures else "differ"
    print(f"instances {len(names)} record {count} {state}")
    if state == "same":
        return failures

    members = defaultdict(list)
    for name in names:
        members[group_of(record, name)].append(name)
    total = len(record["groups"])
    differing = []
    for group in record["groups"]:
        found = members.get(group["index"], [])
        digests = group_digests(found, components) if found else ("-", "-", "-")
        if digests == group["digests"] and len(found) == group["count"]:
            continue
        if digests[0] != group["digests"][0] or len(found) != group["count"]:
            what = f"names differ ({len(found)} instances, record {group['count']})"
        elif digests[1] != group["digests"][1]:
            what = "masters differ"
        else:
            what = "place, orientation or placement status differs"
        differing.append(f"instances {group_label(group, total)}: {what}")
    failures.extend(differing[:SHOWN])
    if len(differing) > SHOWN:
        failures.append(f"instances: {len(differing) - SHOWN} more groups differ")
    if differing:
        failures.append(f"instances: {len(differing)} of {total} groups differ")

    masters = Counter(component[0] for component in components.values())
    changed = [master for master in sorted(set(masters) | set(record["masters"]))
               if masters.get(master, 0) != record["masters"].get(master, 0)]
    for master in changed[:SHOWN]:
        recorded = record["masters"].get(master, 0)
        failures.append(f"master {master}: {masters.get(master, 0)} instances, record {recorded}")
    if len(changed) > SHOWN:
        failures.append(f"{len(changed) - SHOWN} more masters differ in count")
    if not failures:
        failures.append("instances: the full digest differs from the record but no group does")
    return failures


def compare_layers(record, names, routing_numbers, gds):
    failures = []
    if [gds["version"]] != record["klayout"]:
        print(f"note: the record was made with klayout {record['klayout'][0]}, this run has {gds['version']}")
    recorded_routing = {int(number) for number in record["routing_layers"]}
    if recorded_routing != routing_numbers:
        failures.append(f"routing layers {sorted(routing_numbers)} from the layer properties, "
                        f"record {sorted(recorded_routing)}")
    if [gds["top"]] != record["top"]:
        failures.append(f"top cell {gds['top']}, record {record['top'][0]}")
    if abs(gds["dbu"] - float(record["dbu"][0])) > 1e-12:
        failures.append(f"database unit {gds['dbu']:g}, record {record['dbu'][0]}")

    differing = 0
    for key in sorted(set(gds["layers"]) | set(record["layers"])):
        recorded = record["layers"].get(key)
        label = layer_label(key, names)
        if key not in gds["layers"]:
            print(f"layer {label} missing")
            failures.append(f"layer {label}: no shapes in the layout, "
                            f"the record has {recorded['placements']} placements")
        elif recorded is None:
            print(f"layer {label} extra")
            failures.append(f"layer {label}: not in the record, the layout has {gds['placements'][key]} placements")
        elif gds["layers"][key] != recorded["digest"]:
            print(f"layer {label} differs")
            failures.append(f"layer {label}: {gds['placements'][key]} placements, record {recorded['placements']}, "
                            f"digests differ")
        else:
            print(f"layer {label} same")
            continue
        differing += 1

    if differing:
        cells = [f"cell {master}: base shapes differ from the record" for master in sorted(gds["masters"])
                 if master in record["cells"] and gds["masters"][master] != record["cells"][master]]
        cells += [f"cell {master}: not in the record"
                  for master in sorted(set(gds["masters"]) - set(record["cells"]))]
        cells += [f"cell {master}: not placed in the layout"
                  for master in sorted(set(record["cells"]) - set(gds["masters"]))]
        failures.extend(cells[:SHOWN])
        if len(cells) > SHOWN:
            failures.append(f"{len(cells) - SHOWN} more cells differ")
        if not cells:
            failures.append("the placed cells match the record, and the difference lies in their placements "
                            "or in the top cell's own shapes")
    return failures


def compare(arguments):
    record = read_record(arguments.record)
    for kind, path in (("def", arguments.def_file), ("gds", arguments.gds_file)):
        same = "same as" if file_sha256(path) == record[kind][2] else "differs from"
        print(f"{kind} {path} sha256 {same} the record's {record[kind][0]}")

    failures = []
    try:
        design, units, rows, components = read_def(arguments.def_file)
        failures += compare_instances(record, design, units, components)
    except (Unreadable, OSError) as error:
        failures.append(str(error))
    try:
        names, routing_numbers = layer_names(arguments.layer_properties)
        failures += compare_layers(record, names, routing_numbers, read_gds(arguments.gds_file, routing_numbers))
    except (Unreadable, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("BASE IDENTITY PASS")


# probe

def write_probe(arguments):
    record = read_record(arguments.record)
    design, units, rows, components = read_def(arguments.def_file)
    if arguments.instance:
        name = arguments.instance
        if name not in components:
            raise Unreadable(f"{arguments.def_file} has no instance {name}")
    else:
        placed = sorted(name for name, component in components.items() if component[1] == "PLACED")
        if not placed:
            raise Unreadable(f"{arguments.def_file} has no PLACED instance")
        name = placed[len(placed) // 2]
    master, status, x, y, orientation = components[name]
    steps = {step for row_y, step in rows if str(row_y) == y}
    if status not in ("PLACED", "FIXED") or len(steps) != 1:
        raise Unreadable(f"{name} is {status} at y {y}, which is not on one row")
    step = steps.pop()
    moved_x = int(x) + step

    os.makedirs(arguments.directory, exist_ok=True)
    def_copy = os.path.join(arguments.directory, os.path.basename(arguments.def_file))
    gds_copy = os.path.join(arguments.directory, os.path.basename(arguments.gds_file))
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" .*\+ " + status + r" \( )" + x + r"( " + y + r" \))")
    written = 0
    with open(arguments.def_file) as source, open(def_copy, "w") as copy:
        for line in source:
            if not written:
                line, written = pattern.subn(r"\g<1>" + str(moved_x) + r"\g<2>", line, count=1)
            copy.write(line)
    if written != 1:
        raise Unreadable(f"the place of {name} is not on one line of {arguments.def_file}")

    # the same instance in the GDS, whose outline is placed exactly at the DEF place
    names = layer_names(arguments.layer_properties)[0]
    outline = [key for key, layer_name in names.items() if layer_name == OUTLINE_LAYER]
    db, layout, top = load_gds(arguments.gds_file)
    cell = layout.cell(master)
    outline_index = layout.find_layer(*outline[0]) if outline else None
    if cell is None or outline_index is None or cell.bbox(outline_index).empty():
        raise Unreadable(f"{arguments.gds_file} has no {master} with an outline on {OUTLINE_LAYER}")
    scale = 1.0 / (units * layout.dbu)
    target = db.Point(round(int(x) * scale), round(int(y) * scale))
    box = cell.bbox(outline_index)
    matches = [instance for instance in top.each_inst()
               if instance.cell_index == cell.cell_index() and box.transformed(instance.trans).p1 == target]
    if len(matches) != 1:
        raise Unreadable(f"{len(matches)} instances of {master} in {arguments.gds_file} stand at the place of {name}")
    matches[0].transform(db.Trans(round(step * scale), 0))
    layout.write(gds_copy)

    group = record["groups"][group_of(record, name)]
    print(f"probe: moved {name} ({master}) from ({x} {y}) to ({moved_x} {y}) in {def_copy} and {gds_copy}")
    print(f"probe: {name} lies in {group_label(group, len(record['groups']))}")
    print(f"probe: group {group['index']}")


def main():
    kit_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(prog="base_identity.py")
    parser.add_argument("--layer-properties", default=kit_properties)
    modes = parser.add_subparsers(dest="mode", required=True)
    record = modes.add_parser("record")
    record.add_argument("--group-size", type=int, default=1000)
    record.add_argument("def_file")
    record.add_argument("gds_file")
    record.add_argument("record")
    check = modes.add_parser("compare")
    check.add_argument("def_file")
    check.add_argument("gds_file")
    check.add_argument("record")
    probe = modes.add_parser("probe")
    probe.add_argument("def_file")
    probe.add_argument("gds_file")
    probe.add_argument("record")
    probe.add_argument("directory")
    probe.add_argument("instance", nargs="?")
    arguments = parser.parse_args()

    try:
        {"record": write_record, "compare": compare, "probe": write_probe}[arguments.mode](arguments)
    except (Unreadable, OSError) as error:
        fail(str(error))
    except (ValueError, IndexError) as error:
        fail(f"unreadable input: {error}")


if __name__ == "__main__":
    main()

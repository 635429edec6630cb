import bisect
import re

token = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*(\(((?:"[^"]*"|[^)"])*)\))?\s*(\{|;|:\s*("[^"]*"|[^;\n]*?)\s*;)?|(\}))', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = {}
        self.spans = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    root = Group("root", "", 0)
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read Liberty at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        if match.group(8):
            stack[-1].end = position
            stack.pop()
            continue
        name, args, closing = match.group(3), match.group(5), match.group(6) or ""
        if closing == "{":
            group = Group(name, (args or "").strip().strip('"'), match.start(3))
            stack[-1].groups.append(group)
            stack.append(group)
        elif closing.startswith(":"):
            stack[-1].attributes[name] = match.group(7).strip().strip('"')
        else:
            stack[-1].complex[name] = args
            stack[-1].spans[name] = (match.start(4), match.end(4))
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


class Library:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        roots = parse(self.text).find("library")
        if len(roots) != 1:
            raise ValueError(f"{path}: not one library")
        self.library = roots[0]
        self.templates = {}
        for template in self.library.find("lu_table_template"):
            axes = []
            for number in (1, 2):
                variable = template.attributes.get(f"variable_{number}")
                if variable:
                    axes.append((variable, numbers(template.complex[f"index_{number}"])[0]))
            self.templates[template.args] = axes
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: not one cell")
        self.pins = {}
        for group in cells[0].groups:
            for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
                self.pins[pin.args] = pin

    def axes(self, table):
        axes = list(self.templates.get(table.args, []))
        for number in (1, 2):
            if f"index_{number}" in table.complex:
                axes[number - 1] = (axes[number - 1][0], numbers(table.complex[f"index_{number}"])[0])
        return axes

    def values(self, table):
        return numbers(table.complex["values"])


def interpolate(axes, values, point):
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(axes) == 1:
        lower, upper, weight = bracket(axes[0][1], point[0])
        row = values[0]
        return row[lower] + weight * (row[upper] - row[lower])
    lower, upper, weight = bracket(axes[0][1], point[0])
    left, right, share = bracket(axes[1][1], point[1])

    def at(row):
        return values[row][left] + share * (values[row][right] - values[row][left])

    return at(lower) + weight * (at(upper) - at(lower))


def port_group(port, direction):
    """The port group of a block pin, as the integration notes give them."""
    base = port.split("[")[0]
    if base in ("hresetn", "rst_core_n"):
        return "resets (in)"
    if base.startswith("scan_"):
        return f"{base} ({direction})"
    if base.startswith("ant_"):
        return "ant_* (in)"
    if base.startswith("sym_"):
        return "sym_ready (in)" if direction == "in" else "sym_* (out)"
    if base.startswith("h"):
        return f"AHB ({direction})"
    return f"{base} ({direction})"

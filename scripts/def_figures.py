#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_figures.py  Datasheet layout figures read from a final DEF
# ------------------------------------------------------------------
"""Print the outline, macro, pin and supply strap figures of a final DEF."""

import argparse
import collections
import fnmatch
import os
import re
import sys

# Orientation as x' = a x + b y, y' = c x + d y
TURNS = {
    "N":  (1, 0, 0, 1),
    "W":  (0, -1, 1, 0),
    "S":  (-1, 0, 0, -1),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}
ORIENTS = tuple(TURNS)
SUPPLIES = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
GRID_LAYER = "Metal5"
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
EDGES = ("north", "west", "east", "south")

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
SKIPPED = ("VIAS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
           "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "PROPERTYDEFINITIONS")
COMPONENT_EXTRAS = ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER",
                    "MASKSHIFT")
PIN_EXTRAS = ("NET", "SPECIAL", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
NET_EXTRAS = ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
              "PROPERTY", "RECT", "POLYGON", "VIA", "MASK")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")


def fail(message):
    sys.exit("def_figures.py: " + message)


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.bus_chars = "[]"
        self.rows = []
        self.components = {}
        self.pins = []
        self.special = {}
        self.counts = {}


# ------------------------------------------------------------------
# Statement reader
# ------------------------------------------------------------------

def section_statements(lines, name):
    pending = []
    for line in lines:
        words = line.split()
        if not words or words[0][0] == "#":
            continue
        if words[0] == "END" and not pending:
            if words[1:2] != [name]:
                fail("%s ends with '%s'" % (name, line.strip()))
            return
        if not pending and words[-1] == ";" and words.count(";") == 1:
            yield words
            continue
        for word in words:
            pending.append(word)
            if word == ";":
                yield pending
                pending = []
    fail("no END %s" % name)


def skip_section(lines, name):
    # NETS runs to a million lines; look only for its end, without splitting.
    closing = "END " + name
    for line in lines:
        if line.lstrip().startswith(closing):
            return
    fail("no END %s" % name)


def read_def(path):
    design = Design()
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        fail("%s: %s" % (path, error.strerror))
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0][0] == "#":
                continue
            keyword = words[0]
            if keyword in SECTIONS:
                parse = {"COMPONENTS": parse_component, "PINS": parse_pin,
                         "SPECIALNETS": parse_special_net}[keyword]
                found = 0
                for statement in section_statements(lines, keyword):
                    try:
                        parse(design, statement)
                    except (ValueError, IndexError):
                        fail("%s: cannot read '%s'" % (keyword, " ".join(statement[:14])))
                    found += 1
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                if declared != found:
                    fail("%s declares %s statements, %d read" % (keyword, declared, found))
                design.counts[keyword] = found
            elif keyword in SKIPPED:
                skip_section(lines, keyword)
            elif keyword == "END":
                continue
            else:
                while words[-1] != ";":
                    more = next(lines, None)
                    if more is None:
                        fail("'%s' has no closing ';'" % keyword)
                    words += more.split()
                try:
                    parse_top_level(design, words)
                except (ValueError, IndexError):
                    fail("cannot read '%s'" % " ".join(words[:14]))
    return design


# ------------------------------------------------------------------
# Header, die and rows
# ------------------------------------------------------------------

def points_of(words):
    """(x, y) pairs of '( x y )' groups"""
    points = []
    i = 0
    while i < len(words):
        if words[i] != "(" or words[i + 3] != ")":
            raise ValueError(words[i])
        points.append((int(words[i + 1]), int(words[i + 2])))
        i += 4
    return points


def parse_top_level(design, words):
    keyword = words[0]
    if keyword == "DESIGN":
        design.name = words[1]
    elif keyword == "BUSBITCHARS":
        design.bus_chars = words[1].strip('"')
    elif keyword == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
            raise ValueError(keyword)
        design.units = int(words[3])
    elif keyword == "DIEAREA":
        points = points_of(words[1:-1])
        xs = sorted(set(x for x, _ in points))
        ys = sorted(set(y for _, y in points))
        if len(points) == 2:
            design.die = (xs[0], ys[0], xs[-1], ys[-1])
        elif len(points) == 4 and len(xs) == 2 and len(ys) == 2:
            design.die = (xs[0], ys[0], xs[1], ys[1])
        else:
            fail("DIEAREA is a polygon of %d points; only a rectangle is handled" % len(points))
    elif keyword == "ROW":
        name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
        if orient not in ORIENTS:
            raise ValueError(orient)
        across, down, step_x, step_y = 1, 1, 0, 0
        i = 6
        if words[i] == "DO":
            across, down = int(words[i + 1]), int(words[i + 3])
            if words[i + 2] != "BY":
                raise ValueError(words[i + 2])
            i += 4
            if words[i] == "STEP":
                step_x, step_y = int(words[i + 1]), int(words[i + 2])
                i += 3
        if words[i] != ";" and words[i:i + 2] != ["+", "PROPERTY"]:
            raise ValueError(words[i])
        design.rows.append((name, site, x, y, across, down, step_x, step_y))


# ------------------------------------------------------------------
# Components
# ------------------------------------------------------------------

def plus_groups(words, start, end):
    if start < end and words[start] != "+":
        raise ValueError(words[start])
    groups = []
    for word in words[start:end]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    return groups


def parse_component(design, words):
    if words[0] != "-" or words[-1] != ";":
        raise ValueError(words[0])
    name, master = words[1], words[2]
    placement = None
    for group in plus_groups(words, 3, len(words) - 1):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[5] not in ORIENTS:
                fail("component %s: cannot read '+ %s'" % (name, " ".join(group)))
            x, y = points_of(group[1:5])[0]
            placement = (key, x, y, group[5])
        elif key != "UNPLACED" and key not in COMPONENT_EXTRAS:
            raise ValueError(key)
    design.components[name] = (master, placement)


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def orient_point(orient, x, y):
    a, b, c, d = TURNS[orient]
    return a * x + b * y, c * x + d * y


def parse_pin(design, words):
    if words[0] != "-" or words[-1] != ";":
        raise ValueError(words[0])
    name = words[1]
    direction = None
    ports = [{"shapes": [], "place": None}]
    for group in plus_groups(words, 2, len(words) - 1):
        key = group[0]
        if key == "DIRECTION":
            direction = group[1]
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif key in ("LAYER", "POLYGON"):
            layer = group[1]
            i = 2
            while group[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            points = points_of(group[i:])
            if len(points) < (2 if key == "LAYER" else 3):
                raise ValueError(key)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6:
                raise ValueError(key)
            if group[5] not in ORIENTS:
                fail("pin %s: orientation '%s' is not handled" % (name, group[5]))
            x, y = points_of(group[1:5])[0]
            ports[-1]["place"] = (x, y, group[5])
        elif key == "VIA":
            fail("pin %s: a VIA pin shape is not handled" % name)
        elif key not in PIN_EXTRAS and not key.startswith("ANTENNA"):
            raise ValueError(key)

    # Pin shapes turn about the pin's own origin; unlike a component, the
    # location is not the lower-left corner of the turned box.
    shapes = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            fail("pin %s has no placement" % name)
        x, y, orient = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = orient_point(orient, x0, y0)
            bx, by = orient_point(orient, x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not shapes:
        fail("pin %s has no shape" % name)
    design.pins.append({"name": name, "direction": direction, "shapes": shapes})


# ------------------------------------------------------------------
# Special nets
# ------------------------------------------------------------------

def parse_wiring(words, i, end, kind, segments):
    while True:
        layer, width = words[i], int(words[i + 1])
        i += 2
        shape = None
        while words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[i + 1] == "SHAPE":
                shape = words[i + 2]
            i += 3
        points = []
        x = y = None
        while i < end and words[i] not in ("+", "NEW"):
            word = words[i]
            if word == "(":
                if words[i + 1] == "*" and x is None or words[i + 2] == "*" and y is None:
                    raise ValueError(word)
                x = x if words[i + 1] == "*" else int(words[i + 1])
                y = y if words[i + 2] == "*" else int(words[i + 2])
                if words[i + 3] == ")":
                    i += 4
                elif words[i + 4] == ")":
                    i += 5
                else:
                    raise ValueError(words[i + 3])
                points.append((x, y))
            elif word == "MASK":
                i += 2
            elif word == "DO" and points:
                if words[i + 2] != "BY" or words[i + 4] != "STEP":
                    raise ValueError(word)
                i += 7
            elif points and word not in (")", ";", "*"):
                i += 1
            else:
                raise ValueError(word)
        if not points:
            raise ValueError(layer)
        segments.append((kind, layer, width, shape, points))
        if i < end and words[i] == "NEW":
            i += 1
            continue
        return i


def parse_special_net(design, words):
    if words[0] != "-" or words[-1] != ";":
        raise ValueError(words[0])
    name = words[1]
    end = len(words) - 1
    i = 2
    while i < end and words[i] == "(":
        i = words.index(")", i) + 1
    segments = []
    while i < end:
        if words[i] != "+":
            raise ValueError(words[i])
        key = words[i + 1]
        if key in WIRING:
            i = parse_wiring(words, i + (3 if key == "SHIELD" else 2), end, key, segments)
        elif key in NET_EXTRAS:
            i += 2
            while i < end and words[i] != "+":
                i += 1
        else:
            raise ValueError(key)
    design.special[name] = segments


# ------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------

NUMBER = re.compile(r"^[-+]?[\d,]+(\.\d+)?$")


def um(value, units):
    return "{:,.2f}".format(value / units)


def title(text):
    print()
    print(text)
    print("-" * len(text))


def field(label, text):
    print("  %-30s %s" % (label, text))


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    numeric = [all(NUMBER.match(row[k]) or row[k] == "-" for row in cells[1:]) for k in range(len(header))]
    for row in cells:
        text = "  ".join(cell.rjust(widths[k]) if numeric[k] else cell.ljust(widths[k])
                         for k, cell in enumerate(row))
        print("  " + text.rstrip())


def common_step(values):
    """Most common step of sorted values, with the smallest and largest"""
    steps = [b - a for a, b in zip(values, values[1:])]
    if not steps:
        return None
    return collections.Counter(steps).most_common(1)[0][0], min(steps), max(steps)


def series(values, units):
    """'a + p k, k = 0 to n' for evenly spaced values, else the list"""
    if len(values) > 2 and len(set(b - a for a, b in zip(values, values[1:]))) == 1:
        return "%s + %s k, k = 0 to %d" % (um(values[0], units), um(values[1] - values[0], units),
                                           len(values) - 1)
    return ", ".join(um(value, units) for value in values)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def outline(design):
    units = design.units
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0

    site_steps = collections.Counter(row[6] for row in design.rows if row[6] > 0 and row[5] == 1)
    if not site_steps:
        fail("no ROW has a STEP in x; the site width cannot be read")
    site = site_steps.most_common(1)[0][0]
    spans = collections.Counter()
    heights = set()
    for _, _, x, y, across, down, step_x, step_y in design.rows:
        for k in range(down):
            heights.add(y + k * step_y)
        spans[(x, x + across * (step_x or site))] += down
    heights = sorted(heights)
    pitch = common_step(heights)
    if pitch is None:
        fail("one row only; the row height cannot be read")
    row_height = pitch[0]
    core = (min(a for a, _ in spans), heights[0], max(b for _, b in spans), heights[-1] + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    gaps = (heights[-1] - heights[0]) // row_height + 1 - len(heights)

    title("Outline")
    field("die", "%s x %s um   %.3f mm2   %s um2" % (
        um(width, units), um(height, units), width * height / units ** 2 / 1e6,
        "{:,.2f}".format(width * height / units ** 2)))
    field("die aspect", "%.3f (width / height)" % (width / height))
    field("core (rows)", "%s x %s um   (%s, %s) to (%s, %s)" % (
        um(core_width, units), um(core_height, units), um(core[0], units), um(core[1], units),
        um(core[2], units), um(core[3], units)))
    field("margin west", "%s um" % um(core[0] - x0, units))
    field("margin east", "%s um" % um(x1 - core[2], units))
    field("margin south", "%s um" % um(core[1] - y0, units))
    field("margin north", "%s um" % um(y1 - core[3], units))
    field("rows", "%d (%d ROW statements, %s)" % (
        len(heights), len(design.rows), "no gaps" if gaps == 0 else "%d row heights missing" % gaps))
    field("row height", "%s um (y pitch of the rows)" % um(row_height, units))
    if pitch[1] != pitch[2]:
        field("row pitch range", "%s to %s um" % (um(pitch[1], units), um(pitch[2], units)))
    sites = ", ".join(sorted(set(row[1] for row in design.rows)))
    field("site width", "%s um (%s)" % (um(site, units), sites))
    field("die height / row height", "%.2f" % (height / row_height))
    for (a, b), count in sorted(spans.items()):
        field("rows x %s to %s" % (um(a, units), um(b, units)), "%d, %s um wide" % (count, um(b - a, units)))
    return core


# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path, encoding="ascii", errors="replace")
        except OSError as error:
            fail("%s: %s" % (path, error.strerror))
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and macro not in sizes:
                    if len(words) < 4 or words[2] != "BY":
                        fail("%s: cannot read '%s'" % (path, line.strip()))
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


def macros(design, core, pattern, column_pattern, lef_paths):
    units = design.units
    found = sorted((name, master, placement) for name, (master, placement) in design.components.items()
                   if fnmatch.fnmatchcase(master, pattern))
    if not found:
        fail("no component's master matches '%s'" % pattern)
    masters = sorted(set(master for _, master, _ in found))

    # Kit LEFs
    if not lef_paths:
        root = os.environ.get("PDK_ROOT")
        if not root:
            fail("macro sizes need --lef, or PDK_ROOT for the kit's SRAM LEFs")
        lef_paths = [os.path.join(root, KIT_LEF, master + ".lef") for master in masters]
    sizes = read_lef_sizes(lef_paths, units)
    for master in masters:
        if master not in sizes:
            fail("macro %s has no SIZE in %s" % (master, ", ".join(lef_paths)))

    title("Macros (%s)" % pattern)
    rows = []
    boxes = []
    for name, master, placement in found:
        if placement is None:
            fail("macro %s is not placed" % plain(name))
        kind, x, y, orient = placement
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((master, x, y, x + width, y + height))
        rows.append([plain(name), master, kind, um(x, units), um(y, units), orient,
                     um(width, units), um(height, units)])
    table(["name", "master", "state", "x", "y", "orient", "width", "height"], rows)

    # Macro columns
    column = [box for box in boxes if fnmatch.fnmatchcase(box[0], column_pattern)]
    if not column:
        fail("no macro's master matches '%s'" % column_pattern)
    middle = (design.die[0] + design.die[2]) / 2
    west = [box for box in column if (box[1] + box[3]) / 2 < middle]
    east = [box for box in column if (box[1] + box[3]) / 2 >= middle]
    top = max(box[4] for box in column)
    print()
    field("column master", "%s: %d macros, %d west and %d east of x = %s" % (
        column_pattern, len(column), len(west), len(east), um(middle, units)))
    field("column top", "%s um" % um(top, units))
    field("column height", "%s um above the core's south edge (y = %s)" % (
        um(top - core[1], units), um(core[1], units)))
    field("north band", "%s um (core top %s - column top %s)" % (
        um(core[3] - top, units), um(core[3], units), um(top, units)))
    if not west or not east:
        fail("the '%s' macros do not stand on both sides of the die centre" % column_pattern)
    west_edge = max(box[3] for box in west)
    east_edge = min(box[1] for box in east)
    field("spine", "%s um (west column east edge %s, east column west edge %s)" % (
        um(east_edge - west_edge, units), um(west_edge, units), um(east_edge, units)))
    return boxes


# ------------------------------------------------------------------
# Pins and port groups
# ------------------------------------------------------------------

def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    across = x0 < die[2] and x1 > die[0]
    down = y0 < die[3] and y1 > die[1]
    touched = []
    if across and y0 <= die[3] <= y1:
        touched.append("north")
    if down and x0 <= die[0] <= x1:
        touched.append("west")
    if down and x0 <= die[2] <= x1:
        touched.append("east")
    if across and y0 <= die[1] <= y1:
        touched.append("south")
    return "/".join(touched)


def place_pins(design):
    for pin in design.pins:
        edged = [(edge_of(shape, design.die), shape) for shape in pin["shapes"]]
        edged = [item for item in edged if item[0]]
        if edged:
            edge, shape = edged[0]
        else:
            edge, shape = "", pin["shapes"][0]
        pin["edge"] = edge
        pin["layer"] = shape[0]
        pin["size"] = (shape[3] - shape[1], shape[4] - shape[2])
        pin["centre"] = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)


def along(pin):
    """Position along the pin's edge: west to east, or north to south"""
    x, y = pin["centre"]
    return x if pin["edge"] in ("north", "south") else -y


def edge_rank(edge):
    first = edge.split("/")[0]
    return EDGES.index(first) if first in EDGES else len(EDGES)


def pins_per_edge(design):
    units = design.units
    title("Pins per edge")
    rows = []
    edges = sorted(set(pin["edge"] for pin in design.pins if pin["edge"]), key=edge_rank)
    for edge in edges:
        on_edge = sorted((pin for pin in design.pins if pin["edge"] == edge), key=along)
        xs = [pin["centre"][0] for pin in on_edge]
        ys = [pin["centre"][1] for pin in on_edge]
        positions = [abs(along(pin)) for pin in on_edge]
        step = common_step(sorted(positions))
        if len(set(xs)) == 1:
            centres = "x = %s, y = %s to %s" % (um(xs[0], units), um(ys[0], units), um(ys[-1], units))
        elif len(set(ys)) == 1:
            centres = "x = %s to %s, y = %s" % (um(xs[0], units), um(xs[-1], units), um(ys[0], units))
        else:
            centres = "(%s, %s) to (%s, %s)" % (um(xs[0], units), um(ys[0], units),
                                                 um(xs[-1], units), um(ys[-1], units))
        sizes = sorted(set(pin["size"] for pin in on_edge))
        rows.append([edge, ", ".join(sorted(set(pin["layer"] for pin in on_edge))), len(on_edge),
                     um(step[0], units) if step else "-", um(step[1], units) if step else "-",
                     um(step[2], units) if step else "-", centres,
                     ", ".join("%s x %s" % (um(w, units), um(h, units)) for w, h in sizes)])
    table(["edge", "layer", "pins", "pitch", "pitch min", "pitch max", "centres", "shape (um)"], rows)

    inside = [pin for pin in design.pins if not pin["edge"]]
    if inside:
        print()
        for pin in inside:
            layers = collections.Counter(shape[0] for shape in pin["shapes"])
            field("off the edges: %s" % plain(pin["name"]), ", ".join(
                "%d %s shapes" % (count, layer) for layer, count in sorted(layers.items())))


def port_groups(design):
    units = design.units
    opening, closing = re.escape(design.bus_chars[0]), re.escape(design.bus_chars[1])
    bus = re.compile(r"^(.*[^\\])%s(\d+)%s$" % (opening, closing))
    groups = collections.OrderedDict()
    for pin in design.pins:
        match = bus.match(pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault(name, []).append((bit, pin))

    def order(item):
        members = [pin for _, pin in item[1]]
        edge = collections.Counter(pin["edge"] for pin in members).most_common(1)[0][0]
        return edge_rank(edge), min(along(pin) for pin in members)

    title("Port groups")
    rows = []
    for name, members in sorted(groups.items(), key=order):
        members.sort(key=lambda item: -1 if item[0] is None else item[0])
        bits = [bit for bit, _ in members if bit is not None]
        directions = sorted(set(pin["direction"] or "-" for _, pin in members))
        edges = sorted(set(pin["edge"] or "none" for _, pin in members), key=edge_rank)
        first, last = members[0][1]["centre"], members[-1][1]["centre"]
        rows.append([plain(name), "/".join(directions), len(members),
                     "%d:%d" % (max(bits), min(bits)) if bits else "-", "+".join(edges),
                     "(%s, %s)" % (um(first[0], units), um(first[1], units)),
                     "(%s, %s)" % (um(last[0], units), um(last[1], units))])
    table(["group", "direction", "width", "bits", "edge", "first pin", "last pin"], rows)


# ------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------

def wires(segments):
    """Straight pieces (layer, width, shape, a, b) of the wide wiring"""
    for kind, layer, width, shape, points in segments:
        if width == 0 or kind == "SHIELD":
            continue
        for a, b in zip(points, points[1:]):
            yield layer, width, shape, a, b


def supply_straps(design, boxes):
    units = design.units
    for net in SUPPLIES:
        if net not in design.special:
            fail("SPECIALNETS has no %s" % net)

    title("Supply straps, %s north-south" % STRAP_LAYER)
    rows = []
    notes = []
    for net in SUPPLIES:
        straps = collections.defaultdict(list)
        widths = set()
        across = 0
        for layer, width, shape, a, b in wires(design.special[net]):
            if layer != STRAP_LAYER:
                continue
            if a[0] == b[0] and a[1] != b[1]:
                straps[a[0]].append((min(a[1], b[1]), max(a[1], b[1])))
                widths.add(width)
            else:
                across += 1
        if not straps:
            fail("%s has no %s straps" % (net, STRAP_LAYER))
        centres = sorted(straps)
        ends = {x: (min(y0 for y0, _ in straps[x]), max(y1 for _, y1 in straps[x])) for x in centres}
        common = collections.Counter(ends.values()).most_common(1)[0][0]
        rows.append([net, len(centres), "/".join(um(width, units) for width in sorted(widths)),
                     series(centres, units), "%s to %s" % (um(common[0], units), um(common[1], units))])

        # Straps off the common ends, in runs
        run = []
        for x in centres + [None]:
            if run and (x is None or ends[x] != ends[run[0]]):
                low, high = ends[run[0]]
                where = ("1 strap at x = %s" % um(run[0], units) if len(run) == 1 else
                         "%d straps x = %s to %s" % (len(run), um(run[0], units), um(run[-1], units)))
                notes.append("%s: %s, y ends %s to %s" % (net, where, um(low, units), um(high, units)))
                run = []
            if x is not None and ends[x] != common:
                run.append(x)
        pieces = [x for x in centres if len(straps[x]) > 1]
        if pieces:
            notes.append("%s: %d straps in more than one piece, x = %s" % (
                net, len(pieces), ", ".join(um(x, units) for x in pieces)))
        if across:
            notes.append("%s: %d %s pieces that do not run north-south" % (net, across, STRAP_LAYER))
    table(["net", "straps", "width", "centre x", "y ends (most straps)"], rows)
    for note in notes:
        print("  " + note)

    # Metal5 grid
    lines = collections.defaultdict(set)
    widths = set()
    others = collections.Counter()
    for net in SUPPLIES:
        for layer, width, shape, a, b in wires(design.special[net]):
            if layer == GRID_LAYER and shape in (None, "STRIPE") and a[1] == b[1] and a[0] != b[0]:
                lines[(net, min(a[0], b[0]), max(a[0], b[0]))].add(a[1])
                widths.add(width)
            elif layer != STRAP_LAYER or shape not in (None, "STRIPE"):
                others[(layer, width, shape or "-", net)] += 1
    if lines:
        title("Supply straps, %s east-west" % GRID_LAYER)

        def over_macro(y, a, b):
            return any(box[2] <= y <= box[4] and a < box[3] and b > box[1] for box in boxes)

        tracks = collections.defaultdict(set)
        steps = {True: collections.Counter(), False: collections.Counter()}
        counts = collections.Counter()
        rows = []
        for (net, a, b), heights in sorted(lines.items(), key=lambda item: (min(item[1]), item[0])):
            heights = sorted(heights)
            tracks[net].update(heights)
            over = [over_macro(y, a, b) for y in heights]
            counts.update(over)
            for k in range(len(heights) - 1):
                if over[k] == over[k + 1]:
                    steps[over[k]][heights[k + 1] - heights[k]] += 1
            step = common_step(heights)
            rows.append([net, um(a, units), um(b, units), len(heights), sum(over), um(heights[0], units),
                         um(heights[-1], units), um(step[0], units) if step else "-",
                         um(step[1], units) if step else "-", um(step[2], units) if step else "-"])
        field("width", "/".join(um(width, units) for width in sorted(widths)) + " um")
        field("segments", "%d on %d tracks (%s)" % (
            sum(len(heights) for heights in lines.values()), sum(len(tracks[net]) for net in tracks),
            ", ".join("%s %d" % (net, len(tracks[net])) for net in SUPPLIES if net in tracks)))
        for over, label in ((False, "off the macros"), (True, "over the macros")):
            if counts[over]:
                pitch = ""
                if steps[over]:
                    pitch = ", same-net pitch %s um on most" % um(steps[over].most_common(1)[0][0], units)
                field(label, "%d segment%s%s" % (counts[over], "" if counts[over] == 1 else "s", pitch))
        print()
        table(["net", "x from", "x to", "tracks", "over macros", "y first", "y last", "pitch", "pitch min",
               "pitch max"], rows)

    # Other wide supply wiring
    if others:
        title("Other wide supply wiring")
        shapes = sorted(set(key[:3] for key in others))
        table(["layer", "width", "shape"] + list(SUPPLIES),
              [[layer, um(width, units), shape] + [others[(layer, width, shape, net)] for net in SUPPLIES]
               for layer, width, shape in shapes])


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="FINAL.def")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="master glob of the macros")
    parser.add_argument("--columns", default="*256x64*", help="master glob of the macro columns")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the macro sizes (repeatable; default the kit's SRAM LEFs)")
    args = parser.parse_args()

    design = read_def(args.def_file)
    if design.units is None:
        fail("no UNITS DISTANCE MICRONS")
    if design.die is None:
        fail("no DIEAREA")
    if not design.rows:
        fail("no ROW")
    for name in SECTIONS:
        if name not in design.counts:
            fail("no %s section" % name)

    print("%s  %s  (%d database units per um)" % (design.name, args.def_file, design.units))
    core = outline(design)
    boxes = macros(design, core, args.macros, args.columns, args.lef)
    place_pins(design)
    pins_per_edge(design)
    port_groups(design)
    supply_straps(design, boxes)


if __name__ == "__main__":
    main()

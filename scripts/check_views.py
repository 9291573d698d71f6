#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Hand-off views held to the final layout
# ------------------------------------------------------------------

# Run with the kit's Python, from the project root, as make check-views does:
#   $PYTHON_EXE scripts/check_views.py --top barite_psr --def build/barite_psr/8_final.def \
#       --views build/views/barite_psr --settings flow/settings.tcl --modes func shift \
#       --spef-corners slow typ fast --liberty-corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

import argparse
import os
import re
import sys

results = []


def result(name, ok, detail):
    results.append(ok)
    print("%-4s %-18s %s" % ("PASS" if ok else "FAIL", name, detail))


def check(name, function, *arguments):
    try:
        function(name, *arguments)
    except Exception as error:
        result(name, False, "could not be checked: %s: %s" % (type(error).__name__, error))


def listed(names, limit=5):
    names = sorted(names)
    more = " and %d more" % (len(names) - limit) if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def plain(name):
    """A net or port name without the escapes that DEF and SPEF add."""
    return name.replace("\\", "")


def expand_bus(name, high, low):
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def compare_names(expected, found):
    """Problems with a found set of names against the expected one."""
    problems = []
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    if missing:
        problems.append("%d missing (%s)" % (len(missing), listed(missing)))
    if extra:
        problems.append("%d not in the design (%s)" % (len(extra), listed(extra)))
    return problems


def compare_directions(expected, found):
    wrong = ["%s %s for %s" % (name, found[name], expected[name])
             for name in expected if name in found and found[name] != expected[name]]
    return ["%d with the wrong direction (%s)" % (len(wrong), listed(wrong))] if wrong else []


# ------------------------------------------------------------------
# Design from the DEF
# ------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Design:
    def __init__(self, def_file):
        self.die = None
        self.pins = {}
        self.nets = set()
        self.routed = set()
        self.units = None
        section = None
        entry = []
        with open(def_file) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                        self.die = tuple(number / self.units for number in numbers[:4])
                    elif words[0] in ("PINS", "NETS"):
                        section = words[0]
                        net = None
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "PINS" and entry:
                        self.add_pin(entry)
                    section = None
                    continue
                if section == "PINS":
                    if words[0] == "-" and entry:
                        self.add_pin(entry)
                        entry = []
                    entry.extend(words)
                elif section == "NETS":
                    if words[0] == "-":
                        net = plain(words[1])
                        self.nets.add(net)
                    if net is not None and "ROUTED" in words:
                        self.routed.add(net)
        if self.die is None or not self.pins or not self.nets:
            raise ValueError("%s has no DIEAREA, PINS or NETS" % def_file)

    def add_pin(self, words):
        name = plain(words[1])
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "at": None})
            if word == "LAYER":
                numbers = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                ports[-1]["shapes"].append((words[index + 1], numbers))
                index += 10
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                ports[-1]["at"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            index += 1
        for port in ports:
            if port["at"] is None:
                raise ValueError("pin %s has a port without a placement" % name)
            x0, y0, orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, (xl, yl, xh, yh) in port["shapes"]:
                corners = [turn(xl, yl), turn(xh, yh)]
                xs = sorted(x0 + x for x, _ in corners)
                ys = sorted(y0 + y for _, y in corners)
                rect = tuple(round(value / self.units, 3) for value in (xs[0], ys[0], xs[1], ys[1]))
                pin["shapes"].add((layer, rect))
        self.pins[name] = pin

    def ports(self, supply=False):
        """{name: direction} of the signal ports, or of the supply ports."""
        return {name: pin["direction"] for name, pin in self.pins.items()
                if (pin["use"] in ("POWER", "GROUND")) == supply}


# ------------------------------------------------------------------
# Pin edges from the flow settings
# ------------------------------------------------------------------

def settings_edges(settings_file):
    """{port: (edge, layer)} from the north and west pin lists."""
    text = open(settings_file).read()
    edges = {}
    for edge in ("north", "west"):
        names = re.search(r"set\s+pins_%s\s*\{([^}]*)\}" % edge, text)
        layer = re.search(r"set\s+pin_layer_%s\s+(\S+)" % edge, text)
        if not names or not layer:
            raise ValueError("no pins_%s or pin_layer_%s in %s" % (edge, edge, settings_file))
        for name in names.group(1).split():
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
            bits = expand_bus(bus.group(1), int(bus.group(2)), int(bus.group(3))) if bus else [name]
            for bit in bits:
                edges[bit] = (edge, layer.group(1))
    return edges


def edge_of(rect, die):
    xl, yl, xh, yh = rect
    touched = []
    if abs(xl - die[0]) < 0.0005:
        touched.append("west")
    if abs(xh - die[2]) < 0.0005:
        touched.append("east")
    if abs(yl - die[1]) < 0.0005:
        touched.append("south")
    if abs(yh - die[3]) < 0.0005:
        touched.append("north")
    return touched


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

def read_lef(lef_file):
    macros = {}
    macro = pin = layer = None
    with open(lef_file) as lines:
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}, "obs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                pin = None
                layer = "OBS"
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if pin is None:
                    macro["obs"].add(layer)
            elif keyword == "RECT" and pin is not None:
                rect = tuple(round(float(word), 3) for word in words[1:5])
                pin["shapes"].add((layer, rect))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


def check_lef(name, lef_file, design, top, edges):
    macros = read_lef(lef_file)
    if list(macros) != [top]:
        result(name, False, "%s holds macros %s, expected %s alone" % (lef_file, sorted(macros), top))
        return
    macro = macros[top]
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    size_ok = macro["size"] is not None and abs(macro["size"][0] - width) < 0.0005 \
        and abs(macro["size"][1] - height) < 0.0005
    result(name + ":size", size_ok, "SIZE %s against the die's %.3f x %.3f um" % (macro["size"], width, height))

    ports = design.ports()
    lef_signal = {pin: value["direction"] for pin, value in macro["pins"].items()
                  if value["use"] not in ("POWER", "GROUND")}
    problems = compare_names(ports, lef_signal) + compare_directions(ports, lef_signal)
    result(name + ":pins", not problems, "; ".join(problems) or "%d signal pins, exactly the ports, with their directions" % len(ports))

    moved = []
    wrong_edge = []
    counts = {}
    for pin in sorted(set(ports) & set(lef_signal)):
        shapes = macro["pins"][pin]["shapes"]
        if shapes != design.pins[pin]["shapes"]:
            moved.append(pin)
            continue
        if pin not in edges:
            wrong_edge.append("%s in neither pin list" % pin)
            continue
        edge, layer = edges[pin]
        for shape_layer, rect in shapes:
            if shape_layer != layer or edge not in edge_of(rect, design.die):
                wrong_edge.append("%s on %s %s, expected %s %s" % (pin, shape_layer, "/".join(edge_of(rect, design.die)) or "inside", layer, edge))
        counts[edge] = counts.get(edge, 0) + 1
    problems = []
    if moved:
        problems.append("%d pins not as placed in the DEF (%s)" % (len(moved), listed(moved)))
    if wrong_edge:
        problems.append("%d off their edge or layer (%s)" % (len(wrong_edge), listed(wrong_edge, 3)))
    detail = ", ".join("%d %s on %s" % (count, edge, edges_layer(edges, edge)) for edge, count in sorted(counts.items()))
    result(name + ":placement", not problems, "; ".join(problems) or "every pin as placed in the DEF: " + detail)

    supplies = design.ports(supply=True)
    problems = []
    for pin, direction in sorted(supplies.items()):
        lef_pin = macro["pins"].get(pin)
        if lef_pin is None:
            problems.append("%s missing" % pin)
        elif lef_pin["use"] != design.pins[pin]["use"] or lef_pin["direction"] != direction:
            problems.append("%s is %s %s" % (pin, lef_pin["use"], lef_pin["direction"]))
        elif lef_pin["shapes"] != design.pins[pin]["shapes"]:
            problems.append("%s has %d shapes against the DEF's %d, %d in common"
                            % (pin, len(lef_pin["shapes"]), len(design.pins[pin]["shapes"]),
                               len(lef_pin["shapes"] & design.pins[pin]["shapes"])))
    result(name + ":supply", bool(supplies) and not problems,
           "; ".join(problems) or ("no supply pins in the DEF" if not supplies else
                                   "%s as placed in the DEF" % ", ".join(sorted(supplies))))


def edges_layer(edges, edge):
    return "/".join(sorted({layer for pin_edge, layer in edges.values() if pin_edge == edge}))


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# A simple attribute ends at its semicolon or, as write_timing_model leaves
# the cell's area, at the end of the line.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,\n]')


def read_liberty(lib_file):
    """Nested groups: {"type", "args", "attrs", "groups"}."""
    text = open(lib_file).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": None, "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in %s" % lib_file)
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word not in (",", "\n")]
            while end + 1 < len(tokens) and tokens[end + 1] == "\n":
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": arguments, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, arguments)
                index = end + 1
        else:
            raise ValueError("unexpected '%s' in %s" % (token, lib_file))
    if len(stack) != 1:
        raise ValueError("unclosed group in %s" % lib_file)
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_cell(lib_file, top):
    libraries = groups(read_liberty(lib_file), "library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (lib_file, len(libraries)))
    library = libraries[0]
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [top]]
    if len(cells) != 1:
        raise ValueError("%s has no cell %s" % (lib_file, top))
    return library, cells[0]


def liberty_pins(library, cell):
    """{pin: group} of the cell's pins, bus bits included, and the bus of each bit."""
    types = {group["args"][0]: group["attrs"] for group in groups(library, "type")}
    pins = {}
    for pin in groups(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in groups(cell, "bus"):
        bits = groups(bus, "pin")
        if not bits:
            bus_type = types[bus["attrs"]["bus_type"]]
            bits = [{"type": "pin", "args": [bit], "attrs": {}, "groups": []}
                    for bit in expand_bus(bus["args"][0], int(bus_type["bit_from"]), int(bus_type["bit_to"]))]
        for bit in bits:
            attributes = dict(bus["attrs"])
            attributes.update(bit["attrs"])
            pins[bit["args"][0]] = dict(bit, attrs=attributes)
    return pins


def check_liberty(name, lib_file, design, top, clocks, corner):
    library, cell = liberty_cell(lib_file, top)
    pins = liberty_pins(library, cell)
    ports = design.ports()
    found = {pin: group["attrs"].get("direction", "").upper() for pin, group in pins.items()}
    problems = compare_names(ports, found) + compare_directions(ports, found)
    result(name + ":pins", not problems, "; ".join(problems) or "%d pins, exactly the ports, with their directions" % len(ports))

    marked = {pin for pin, group in pins.items() if group["attrs"].get("clock") == "true"}
    related = {timing["attrs"].get("related_pin") for group in pins.values() for timing in groups(group, "timing")}
    problems = compare_names(clocks, marked)
    unused = set(clocks) - related
    if unused:
        problems.append("no arc related to %s" % listed(unused))
    result(name + ":clocks", not problems, "; ".join(problems) or "%s marked as clocks, with arcs" % ", ".join(sorted(clocks)))

    supplies = design.ports(supply=True)
    pg_pins = {group["args"][0]: group["attrs"].get("pg_type") for group in groups(cell, "pg_pin")}
    expected = {pin: "primary_power" if design.pins[pin]["use"] == "POWER" else "primary_ground" for pin in supplies}
    problems = [] if pg_pins == expected else ["pg_pins %s, expected %s" % (pg_pins, expected)]
    result(name + ":supply", bool(supplies) and not problems, "; ".join(problems) or "%s as pg_pins" % ", ".join(sorted(supplies)))

    die_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    area = float(cell["attrs"].get("area", "nan"))
    result(name + ":area", abs(area - die_area) < 0.01, "area %.3f um2 against the die's %.3f" % (area, die_area))

    condition = re.match(r"^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    voltage = float("%s.%s" % condition.group(1, 2))
    temperature = float(condition.group(4)) * (-1 if condition.group(3) else 1)
    found = (float(library["attrs"].get("nom_voltage", "nan")), float(library["attrs"].get("nom_temperature", "nan")))
    result(name + ":corner", found == (voltage, temperature),
           "nominal %.2f V %.0f C for the corner's %.2f V %.0f C" % (found + (voltage, temperature)))
    return pins


def check_timer_reads(name, lib_files, top):
    """OpenSTA reads every model and finds the cell's pins."""
    import subprocess
    import tempfile
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        for lib_file in lib_files:
            script.write("read_liberty {%s}\n" % lib_file)
        script.write('foreach cell [get_lib_cells */%s] { puts "read [get_full_name $cell] [llength [get_lib_pins -of_objects $cell]]" }\n' % top)
        script.flush()
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    lines = [line for line in run.stdout.splitlines() if line.startswith("read ")]
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
    ok = run.returncode == 0 and not errors and len(lines) == len(lib_files)
    detail = "; ".join(errors[:3]) if errors else ", ".join(lines)
    result(name, ok, "sta exit %d: %s" % (run.returncode, detail or "no cell %s read" % top))


def clock_to_output(pins):
    """{(pin, clock, table): first value} of each clocked output arc."""
    delays = {}
    for pin, group in pins.items():
        for timing in groups(group, "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in groups(timing, "cell_rise") + groups(timing, "cell_fall"):
                values = table["attrs"].get("values")
                if values:
                    delays[(pin, timing["attrs"].get("related_pin"), table["type"])] = \
                        float(values[0].split(",")[0])
    return delays


def check_corner_order(name, models):
    """Each corner's model from a session of its own: clock to output rises
    from fast over typical to slow on every arc."""
    order = [corner for prefix in ("fast", "typ", "slow") for corner in models if corner.startswith(prefix)]
    if len(order) != 3:
        result(name, False, "no fast, typical and slow models among %s" % sorted(models))
        return
    delays = [clock_to_output(models[corner]) for corner in order]
    arcs = set(delays[0]) & set(delays[1]) & set(delays[2])
    wrong = ["%s from %s" % (arc[0], arc[1]) for arc in arcs
             if not delays[0][arc] < delays[1][arc] < delays[2][arc]]
    detail = "%d clock-to-output arcs" % len(arcs)
    if wrong:
        result(name, False, "%s, %d not rising from fast to slow (%s)" % (detail, len(wrong), listed(set(wrong))))
    else:
        result(name, bool(arcs), detail + (", each rising from fast over typical to slow" if arcs else ""))


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def netlist_ports(verilog_file):
    modules = []
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(verilog_file) as lines:
        for line in lines:
            module = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if module:
                modules.append(module.group(1))
                continue
            match = declaration.match(line)
            if match and len(modules) == 1:
                direction, high, low, names = match.groups()
                for port in names.split(","):
                    port = plain(port.strip())
                    bits = expand_bus(port, int(high), int(low)) if high is not None else [port]
                    for bit in bits:
                        ports[bit] = direction.upper()
    return modules, ports


def check_netlist(name, verilog_file, design, top, supplies_expected):
    modules, ports = netlist_ports(verilog_file)
    if modules != [top]:
        result(name, False, "modules %s, expected %s alone" % (listed(modules), top))
        return
    expected = design.ports()
    supplies = design.ports(supply=True)
    if supplies_expected:
        expected.update(supplies)
    problems = compare_names(expected, ports) + compare_directions(expected, ports)
    kind = "with %s" % ", ".join(sorted(supplies)) if supplies_expected else "without supply ports"
    result(name, not problems, "; ".join(problems) or "%d ports, exactly the design's %s, with their directions" % (len(expected), kind))


# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

def read_spef(spef_file):
    names = {}
    nets = []
    ports = set()
    header = {}
    section = None
    with open(spef_file) as lines:
        for line in lines:
            if not line.startswith("*"):
                if section == "PORTS" and line.strip():
                    ports.add(line.split()[0])
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*D_NET":
                nets.append(words[1])
                section = None
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword[1:]
            elif section == "NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
            elif keyword in ("*DESIGN", "*C_UNIT", "*R_UNIT"):
                header[keyword] = " ".join(words[1:]).strip('"')
                section = None
            elif section == "PORTS":
                ports.add(keyword)
    mapped = {port: names.get(port, plain(port)) for port in ports}
    return header, {names.get(net, plain(net)) for net in nets}, set(mapped.values())


def check_spef(name, spef_file, design, top):
    header, nets, ports = read_spef(spef_file)
    problems = []
    if header.get("*DESIGN") != top:
        problems.append("design %s" % header.get("*DESIGN"))
    missing = design.routed - nets
    if missing:
        problems.append("%d of %d routed nets missing (%s)" % (len(missing), len(design.routed), listed(missing)))
    unknown = nets - design.nets
    if unknown:
        problems.append("%d nets not in the design (%s)" % (len(unknown), listed(unknown)))
    problems += ["ports: " + problem for problem in compare_names(design.ports(), ports)]
    unrouted = len(design.nets) - len(design.routed)
    result(name, not problems, "; ".join(problems) or
           "every one of %d routed nets and every port; %d nets of the DEF have no wires" % (len(design.routed), unrouted))
    scale = re.match(r"^([0-9.eE+-]+)\s+PF$", header.get("*C_UNIT", ""), re.I)
    return float(scale.group(1)) if scale else None


# ------------------------------------------------------------------
# Constraints and layout
# ------------------------------------------------------------------

def check_sdc(name, sdc_file, clocks):
    text = open(sdc_file).read()
    created = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
    problems = compare_names(clocks, created)
    result(name, bool(text.strip()) and not problems,
           "; ".join("clocks " + problem for problem in problems) or "%d lines, clocks %s" % (text.count("\n"), ", ".join(sorted(created))))


def check_gds(name, gds_file, design, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        result(name, False, "top cells %s, expected %s" % (tops, top))
        return
    box = layout.top_cells()[0].dbbox()
    found = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
    expected = tuple(round(value, 3) for value in design.die)
    result(name, found == expected, "top cell %s, extent %s against the die %s" % (top, found, expected))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--spef-corners", nargs="+", required=True)
    parser.add_argument("--liberty-corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    arguments = parser.parse_args()
    top = arguments.top
    views = arguments.views

    def view(suffix):
        path = os.path.join(views, top + suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise FileNotFoundError("no view %s" % path)
        return path

    try:
        design = Design(arguments.def_file)
        edges = settings_edges(arguments.settings)
    except Exception as error:
        result("design", False, "could not be read: %s: %s" % (type(error).__name__, error))
        print("FAIL check_views %s" % views)
        return 1
    result("design", True, "%s: die %.3f x %.3f um, %d ports, %d nets, %d routed"
           % (arguments.def_file, design.die[2] - design.die[0], design.die[3] - design.die[1],
              len(design.pins), len(design.nets), len(design.routed)))

    check("gds", lambda name: check_gds(name, view(".gds"), design, top))
    check("lef", lambda name: check_lef(name, view(".lef"), design, top, edges))
    check("verilog", lambda name: check_netlist(name, view(".v"), design, top, False))
    check("verilog_pg", lambda name: check_netlist(name, view(".pg.v"), design, top, True))

    models = {}
    for corner in arguments.liberty_corners:
        def liberty(name, corner=corner):
            models[corner] = check_liberty(name, view("_%s.lib" % corner), design, top, arguments.clocks, corner)
        check("lib_" + corner.split("_")[0], liberty)
    check("lib_read", lambda name: check_timer_reads(
        name, [view("_%s.lib" % corner) for corner in arguments.liberty_corners], top))
    check("lib_corners", lambda name: check_corner_order(name, models))

    scales = {}
    for corner in arguments.spef_corners:
        def spef(name, corner=corner):
            scales[corner] = check_spef(name, view("_%s.spef" % corner), design, top)
        check("spef_" + corner, spef)

    def spef_corners(name):
        order = [scales.get(corner) for corner in ("fast", "typ", "slow")]
        ok = None not in order and order[0] < order[1] < order[2]
        result(name, ok, "capacitance unit fast %s, typical %s, slow %s pF" % tuple(order))
    check("spef_corners", spef_corners)

    for mode in arguments.modes:
        check("sdc_" + mode, lambda name, mode=mode: check_sdc(name, view(".%s.sdc" % mode), arguments.clocks))

    failed = results.count(False)
    if failed:
        print("FAIL check_views %s: %d of %d checks failed" % (views, failed, len(results)))
        return 1
    print("PASS check_views %s: %d checks" % (views, len(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

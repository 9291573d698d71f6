#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py  Spare cell islands held to the final layout
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import Netlist, NetlistError, display  # noqa: E402

STDCELL_LEF  = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Spare kinds, their masters and how many of each an island holds
KINDS = {
    "inv":   ("sg13g2_inv_1",     2),
    "nand2": ("sg13g2_nand2_1",   3),
    "nor2":  ("sg13g2_nor2_1",    2),
    "a21oi": ("sg13g2_a21oi_1",   2),
    "o21ai": ("sg13g2_o21ai_1",   1),
    "mux2":  ("sg13g2_mux2_1",    2),
    "xor2":  ("sg13g2_xor2_1",    2),
    "buf2":  ("sg13g2_buf_2",     1),
    "buf8":  ("sg13g2_buf_8",     1),
    "flop":  ("sg13g2_sdfrbpq_1", 2),
    "tiehi": ("sg13g2_tiehi",     1),
    "tielo": ("sg13g2_tielo",     4),
    "diode": ("sg13g2_antennanp", 2),
}
GATES      = ("inv", "nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2", "buf2", "buf8")
TIES       = ("tiehi", "tielo")
TIE_FANOUT = 8      # pins on one tie net, diodes included

SPARE_NAME    = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)$")
REVISION_TIE  = re.compile(r"u_apb_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$")
REVISION_BITS = 8
REVISION_GAP  = 20.0    # um between the two ties of one bit
NOT_LOGIC     = re.compile(r"sg13g2_(fill_|decap_|tie|antennanp$)")
FILL_OR_DECAP = re.compile(r"sg13g2_(fill|decap)_")
CLOCK_BUFFER  = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE    = re.compile(r"sg13g2_s?lgcp_\d+$")
CHAIN_BUFFER  = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
ENABLE_BUFFER = re.compile(r"sg13g2_buf_\d+$")
SCAN_IN       = re.compile(r"scan_in(\[\d+\])?$")
SCAN_ENABLE   = "scan_en"
SCAN_OUT_GATE = "scan_out_gate_"

PLAN_HEADER  = ["island", "instance", "master", "x_um", "y_um", "orient"]
ORIENTS      = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED       = ("E", "W", "FE", "FW")
PORT         = "PIN"
DEF_SKIPPED  = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS")
PLACED       = ("PLACED", "FIXED", "COVER")

report = []
failures = []


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def say(text=""):
    report.append(text)
    print(text, flush=True)


def fail(text):
    failures.append(text)


def title(text):
    say()
    say(text)
    say("-" * len(text))


def field(label, text):
    say("  %-26s %s" % (label, text))


def table(header, rows, indent="    "):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    numeric = [all(re.match(r"^-?[\d,.]+$", row[k]) for row in cells[1:]) for k in range(len(header))]
    for row in cells:
        text = "  ".join(cell.rjust(widths[k]) if numeric[k] else cell.ljust(widths[k])
                         for k, cell in enumerate(row))
        say(indent + text.rstrip())


def um(value, units, places=2):
    return "%.*f" % (places, value / units)


def point(x, y, units, places=2):
    return "(%s, %s)" % (um(x, units, places), um(y, units, places))


def count(value):
    return "{:,}".format(value)


def listed(items, limit=4):
    items = list(items)
    more = " and %d more" % (len(items) - limit) if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


def shown(path):
    root = os.environ.get("PDK_ROOT", "").rstrip("/")
    if root and path.startswith(root + "/"):
        return "$PDK_ROOT" + path[len(root):]
    return path


def plain(name):
    """A DEF name without its escapes, as the netlist reader gives it"""
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Plan and used list
# ------------------------------------------------------------------

def open_text(path, what):
    try:
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise InputError("%s %s: %s" % (what, path, error.strerror))


def plan_row(fields):
    if len(fields) != len(PLAN_HEADER):
        raise ValueError("%d fields, not %d" % (len(fields), len(PLAN_HEADER)))
    island, name, master, x_um, y_um, orient = [field.strip() for field in fields]
    match = SPARE_NAME.match(name)
    if not match:
        raise ValueError("'%s' is not named spare_<NN>_<kind>_<k>" % name)
    number, kind, _ = match.groups()
    if island not in (number, "spare_" + number):
        raise ValueError("%s is listed in island %s" % (name, island))
    if kind not in KINDS:
        raise ValueError("%s has the unknown kind '%s'" % (name, kind))
    if master != KINDS[kind][0]:
        raise ValueError("%s is listed as %s, but a %s is a %s" % (name, master, kind, KINDS[kind][0]))
    if orient not in ORIENTS:
        raise ValueError("%s has the orientation '%s'" % (name, orient))
    return {"name": name, "island": int(number), "kind": kind, "master": master,
            "x_um": float(x_um), "y_um": float(y_um), "orient": orient}


def read_plan(path):
    with open_text(path, "plan") as handle:
        lines = [line.rstrip("\r\n") for line in handle]
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise InputError("plan %s: the first line is not the header '%s'" % (path, " ".join(PLAN_HEADER)))
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            spare = plan_row(line.split("\t"))
        except ValueError as error:
            fail("plan %s line %d: %s" % (path, number, error))
            continue
        if spare["name"] in spares:
            fail("plan %s line %d: %s is listed twice" % (path, number, spare["name"]))
            continue
        spares[spare["name"]] = spare
    return spares


def read_used(path):
    names = []
    with open_text(path, "used list") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise InputError("used list %s line %d: more than one name" % (path, number))
            names += words
    return names


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def lef_size(words, path, number):
    if len(words) < 4 or words[2] != "BY":
        raise InputError("LEF %s line %d: cannot read '%s'" % (path, number, " ".join(words)))
    try:
        return float(words[1]), float(words[3])
    except ValueError:
        raise InputError("LEF %s line %d: cannot read '%s'" % (path, number, " ".join(words)))


def read_lef(path, masters, sites):
    """Adds the macros (class, size in um, signal pin directions) and sites of one LEF"""
    macro = pin = site = None
    properties = False
    with open_text(path, "LEF") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "PROPERTYDEFINITIONS":
                properties = True
            elif site:
                if key == "SIZE":
                    sites[site] = lef_size(words, path, number)
                elif key == "END" and words[1:2] == [site]:
                    site = None
            elif macro is None:
                if key == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}, "lef": path}
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
            elif pin:
                if key == "DIRECTION" and len(words) > 1:
                    masters[macro]["pins"][pin] = words[1]
                elif key == "USE" and words[1:2] in (["POWER"], ["GROUND"]):
                    masters[macro]["pins"][pin] = "SUPPLY"
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
            elif key == "CLASS" and len(words) > 1:
                masters[macro]["class"] = words[1]
            elif key == "SIZE":
                masters[macro]["size"] = lef_size(words, path, number)
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["pins"].setdefault(pin, None)
            elif key == "END" and words[1:2] == [macro]:
                macro = None
    if macro:
        raise InputError("LEF %s: MACRO %s has no END" % (path, macro))


def signal_pins(masters, master):
    return {pin: direction for pin, direction in masters[master]["pins"].items() if direction != "SUPPLY"}


def is_scan_flop(masters, master):
    return master in masters and "SCD" in masters[master]["pins"]


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def declared(words, path):
    if len(words) < 2 or not words[1].isdigit():
        raise InputError("DEF %s: cannot read '%s'" % (path, " ".join(words)))
    return int(words[1])


def statements(lines, name, path):
    pending = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" and not pending:
            if words[1:2] != [name]:
                raise InputError("DEF %s: %s ends with '%s'" % (path, name, line.strip()))
            return
        pending += words
        if pending[-1] == ";":
            yield pending
            pending = []
    raise InputError("DEF %s: no END %s" % (path, name))


def skip_section(lines, name, path):
    closing = "END " + name
    for line in lines:
        if line.lstrip().startswith(closing):
            return
    raise InputError("DEF %s: no END %s" % (path, name))


def points(words):
    found = []
    for k in range(0, len(words), 4):
        if words[k] != "(" or words[k + 3] != ")":
            raise ValueError(words[k])
        found.append((int(words[k + 1]), int(words[k + 2])))
    return found


def read_statement(design, words):
    key = words[0]
    if key == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"]:
            raise ValueError(key)
        design["units"] = int(words[3])
    elif key == "DIEAREA":
        corners = points(words[1:-1])
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        design["die"] = (min(xs), min(ys), max(xs), max(ys))
    elif key == "ROW":
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
               "across": 1, "down": 1, "step_x": 0, "step_y": 0}
        if words[6] == "DO":
            if words[8] != "BY":
                raise ValueError(words[8])
            row["across"], row["down"] = int(words[7]), int(words[9])
            if words[10] == "STEP":
                row["step_x"], row["step_y"] = int(words[11]), int(words[12])
        design["rows"].append(row)


def read_component(words):
    if words[0] != "-" or len(words) < 4:
        raise ValueError(words[0])
    name, master = plain(words[1]), words[2]
    status, x, y, orient = None, None, None, None
    k = 3
    while k < len(words) - 1:
        if words[k] != "+":
            raise ValueError(words[k])
        key = words[k + 1]
        if key in PLACED:
            if words[k + 2] != "(" or words[k + 5] != ")" or words[k + 6] not in ORIENTS:
                raise ValueError(key)
            status, x, y, orient = key, int(words[k + 3]), int(words[k + 4]), words[k + 6]
            k += 7
            continue
        if key == "UNPLACED":
            status = key
        k += 2
        while k < len(words) - 1 and words[k] != "+":
            k += 1
    return name, (master, status, x, y, orient)


def keep_net(nets, name, members, spare_names):
    if name is not None and any(instance in spare_names for instance, _ in members):
        nets[plain(name)] = [(instance if instance == PORT else plain(instance), plain(pin))
                             for instance, pin in members]


def read_nets(lines, spare_names, path):
    """Connections of the nets that touch a spare, and how many nets were read.

    Only the lines of a net's head are split: the routing that follows is
    most of a routed DEF and is passed over by its first character."""
    nets = {}
    total = 0
    name, members, joining = None, [], False
    for line in lines:
        if not joining and line.lstrip()[:1] not in ("-", "E"):
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != ["NETS"]:
                raise InputError("DEF %s: NETS ends with '%s'" % (path, line.strip()))
            keep_net(nets, name, members, spare_names)
            return nets, total
        if words[0] == "-":
            keep_net(nets, name, members, spare_names)
            name, members, joining = words[1], [], True
            total += 1
            words = words[2:]
        k = 0
        while joining and k < len(words):
            if words[k] == "(":
                try:
                    close = words.index(")", k)
                except ValueError:
                    raise InputError("DEF %s: net %s has a connection split over lines" % (path, plain(name)))
                members.append((words[k + 1], words[k + 2]))
                k = close + 1
            elif words[k] in ("+", ";"):
                joining = False
            else:
                raise InputError("DEF %s: net %s: cannot read '%s'" % (path, plain(name), words[k]))
    raise InputError("DEF %s: no END NETS" % path)


def read_def(path, spare_names):
    design = {"units": None, "die": None, "rows": [], "components": None, "nets": None, "net_total": 0}
    with open_text(path, "DEF") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "END":
                continue
            key = words[0]
            if key == "COMPONENTS":
                expected = declared(words, path)
                design["components"] = {}
                for statement in statements(lines, key, path):
                    try:
                        name, entry = read_component(statement)
                    except (ValueError, IndexError):
                        raise InputError("DEF %s: cannot read '%s'" % (path, " ".join(statement[:12])))
                    design["components"][name] = entry
                if len(design["components"]) != expected:
                    raise InputError("DEF %s: COMPONENTS declares %d, %d read"
                                     % (path, expected, len(design["components"])))
            elif key == "NETS":
                expected = declared(words, path)
                design["nets"], design["net_total"] = read_nets(lines, spare_names, path)
                if design["net_total"] != expected:
                    raise InputError("DEF %s: NETS declares %d, %d read" % (path, expected, design["net_total"]))
            elif key in DEF_SKIPPED:
                skip_section(lines, key, path)
            else:
                while words[-1] != ";":
                    more = next(lines, None)
                    if more is None:
                        raise InputError("DEF %s: '%s' has no closing ';'" % (path, key))
                    words += more.split()
                try:
                    read_statement(design, words)
                except (ValueError, IndexError):
                    raise InputError("DEF %s: cannot read '%s'" % (path, " ".join(words[:12])))
    for key, what in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("components", "COMPONENTS")):
        if design[key] is None:
            raise InputError("DEF %s has no %s" % (path, what))
    if not design["rows"]:
        raise InputError("DEF %s has no ROW, so the core is unknown" % path)
    return design


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def is_constant(net):
    return net[:1].isdigit()


def alias_roots(assigns):
    """Each net name joined by assign statements, mapped to one name of its group"""
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for target, source in assigns.items():
        a, b = find(display(target)), find(display(source))
        if a != b:
            parent[a] = b
    return {name: find(name) for name in parent}


def join_net(view, net, member, direction):
    view["members"].setdefault(net, []).append(member)
    if direction in ("OUTPUT", "INOUT"):
        view["drivers"].setdefault(net, []).append(member)
    if direction in ("INPUT", "INOUT"):
        view["loads"].setdefault(net, []).append(member)


def read_netlist(path, masters):
    """The netlist as instance pins, net members, drivers and loads, keyed by plain names"""
    try:
        netlist = Netlist(path)
        with open(path, "rb") as handle:
            line_count = handle.read().count(b"\n")
    except OSError as error:
        raise InputError("netlist %s: %s" % (path, error.strerror))
    except (NetlistError, UnicodeDecodeError) as error:
        raise InputError("netlist %s" % error)

    roots = alias_roots(netlist.assigns)
    view = {"lines": line_count, "assigns": len(netlist.assigns), "roots": roots, "masters": {},
            "pins": {}, "members": {}, "drivers": {}, "loads": {}, "ports": {}, "unknown": {}}

    # Ports drive or load their nets from outside
    for bits, direction, side in ((netlist.inputs, "INPUT", "OUTPUT"), (netlist.outputs, "OUTPUT", "INPUT")):
        for bit in bits:
            name = display(bit)
            view["ports"][name] = direction
            join_net(view, roots.get(name, name), (PORT, name), side)

    # Instances; a bus pin's concatenation runs from its highest bit
    for instance in netlist.instances.values():
        name, master = display(instance.name), instance.cell
        directions = masters[master]["pins"] if master in masters else {}
        view["masters"][name] = master
        pins = view["pins"][name] = {}
        for pin, nets in instance.pins.items():
            pin = display(pin)
            if not nets:
                pins[pin] = None
                continue
            bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, len(nets) - 1 - k) for k in range(len(nets))]
            for bit, net in zip(bits, nets):
                net = display(net)
                net = pins[bit] = roots.get(net, net)
                if is_constant(net):
                    continue
                if directions.get(bit) is None:
                    view["unknown"].setdefault(master, set()).add(bit)
                join_net(view, net, (name, bit), directions.get(bit))
    return view


def who(view, member):
    instance, pin = member
    if instance == PORT:
        return "port %s" % pin
    return "%s/%s (%s)" % (instance, pin, view["masters"].get(instance, "?"))


# ------------------------------------------------------------------
# Connection rules
# ------------------------------------------------------------------

def tie_problems(view, spares, spare, pin, net, kinds):
    """Why a spare's pin is not on a tie net of its own island"""
    if net is None:
        return ["%s is open" % pin]
    if is_constant(net):
        return ["%s is on the constant %s, not on a tie" % (pin, net)]
    drivers = view["drivers"].get(net, [])
    if not drivers:
        return ["%s is on %s, which nothing drives" % (pin, net)]
    if len(drivers) > 1:
        return ["%s is on %s, which has %d drivers (%s)"
                % (pin, net, len(drivers), listed(who(view, member) for member in drivers))]
    source = spares.get(drivers[0][0])
    if source and source["kind"] in kinds and source["island"] == spare["island"]:
        return []
    return ["%s is on %s, driven by %s, not by a %s of island %02d"
            % (pin, net, who(view, drivers[0]), " or ".join(kinds), spare["island"])]


def open_output_problems(view, pin, net):
    if net is None or is_constant(net):
        return []
    loads = view["loads"].get(net, [])
    if not loads:
        return []
    return ["%s drives %s on %s" % (pin, listed(who(view, member) for member in loads), net)]


def tie_load_problems(view, spares, spare, pin, net):
    if net is None or is_constant(net):
        return []
    problems = []
    loads = view["loads"].get(net, [])
    if len(loads) > TIE_FANOUT:
        problems.append("%s drives %d pins on %s, more than %d" % (pin, len(loads), net, TIE_FANOUT))
    strangers = [who(view, member) for member in loads
                 if member[0] not in spares or spares[member[0]]["island"] != spare["island"]]
    if strangers:
        problems.append("%s drives %s on %s, outside island %02d"
                        % (pin, listed(strangers), net, spare["island"]))
    return problems


def trace_back(view, net, through):
    """The source of a net found through cells whose master matches 'through'.

    Returns the source as (instance, pin) or None where a net is undriven, has
    several drivers or the walk loops, with the cells passed on the way."""
    passed = []
    seen = set()
    while net is not None and net not in seen and not is_constant(net):
        seen.add(net)
        drivers = view["drivers"].get(net, [])
        if len(drivers) != 1:
            break
        instance, _ = drivers[0]
        if instance == PORT or not through.match(view["masters"][instance]):
            return drivers[0], passed
        passed.append(instance)
        net = view["pins"][instance].get("A")
    return None, passed


def clock_problems(view, net):
    """CLK must come from a clock port through buffers and inverters alone, so no gate above the leaf"""
    if net is None:
        return ["CLK is open"]
    source, passed = trace_back(view, net, CLOCK_BUFFER)
    if source is None:
        return ["CLK is on %s, whose tree has no single source" % net]
    if source[0] != PORT and CLOCK_GATE.match(view["masters"][source[0]]):
        return ["CLK is on %s, behind the clock gate %s" % (net, who(view, source))]
    if not passed:
        return ["CLK is on %s, driven by %s, not by a leaf clock buffer" % (net, who(view, source))]
    if source[0] != PORT:
        return ["CLK is on %s, whose tree starts at %s, not at a clock port" % (net, who(view, source))]
    return []


def scan_enable_problems(view, net):
    # The port buffer and the repair steps run after the islands are made and
    # move the spares' SCE onto buffers of scan_en, so follow buffers back.
    if net is None:
        return ["SCE is open"]
    if net == view["roots"].get(SCAN_ENABLE, SCAN_ENABLE):
        return []
    source, _ = trace_back(view, net, ENABLE_BUFFER)
    if source == (PORT, SCAN_ENABLE):
        return []
    return ["SCE is on %s, which is neither %s nor a buffer of it" % (net, SCAN_ENABLE)]


def scan_input_problems(view, net, masters):
    if net is None:
        return ["SCD is open"]
    source, _ = trace_back(view, net, CHAIN_BUFFER)
    if source and source[0] == PORT and SCAN_IN.match(source[1]):
        return []
    if source and source[0] != PORT and source[1] == "Q" and is_scan_flop(masters, view["masters"][source[0]]):
        return []
    origin = who(view, source) if source else "no single driver"
    return ["SCD is on %s, which comes from %s, not from a scan flop's Q or scan_in" % (net, origin)]


def scan_output_problems(view, net, masters):
    """Q may reach only scan inputs and scan-out gates, through chain buffers"""
    if net is None:
        return ["Q is open, so the flop is on no scan chain"]
    strays, ends = [], 0
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current in seen or is_constant(current):
            continue
        seen.add(current)
        for member in view["loads"].get(current, []):
            instance, pin = member
            master = view["masters"].get(instance)
            if instance == PORT:
                strays.append(who(view, member))
            elif pin == "SCD" and is_scan_flop(masters, master):
                ends += 1
            elif instance.startswith(SCAN_OUT_GATE):
                ends += 1
            elif CHAIN_BUFFER.match(master):
                pending.append(view["pins"][instance].get("X"))
            else:
                strays.append(who(view, member))
    if strays:
        return ["Q on %s reaches %s, off the scan chain" % (net, listed(strays))]
    if not ends:
        return ["Q on %s reaches no scan input" % net]
    return []


def spare_problems(view, spares, spare, masters):
    name, kind = spare["name"], spare["kind"]
    master = view["masters"][name]
    if master not in masters:
        return []
    pins = view["pins"][name]
    directions = signal_pins(masters, master)
    problems = []
    if kind in GATES:
        for pin, direction in sorted(directions.items()):
            if direction == "INPUT":
                problems += tie_problems(view, spares, spare, pin, pins.get(pin), TIES)
            else:
                problems += open_output_problems(view, pin, pins.get(pin))
    elif kind == "diode":
        for pin in sorted(directions):
            problems += tie_problems(view, spares, spare, pin, pins.get(pin), TIES)
    elif kind in TIES:
        for pin in sorted(directions):
            problems += tie_load_problems(view, spares, spare, pin, pins.get(pin))
    elif kind == "flop":
        problems += tie_problems(view, spares, spare, "D", pins.get("D"), ("tielo",))
        problems += tie_problems(view, spares, spare, "RESET_B", pins.get("RESET_B"), ("tiehi",))
        problems += scan_enable_problems(view, pins.get("SCE"))
        problems += clock_problems(view, pins.get("CLK"))
        problems += scan_input_problems(view, pins.get("SCD"), masters)
        problems += scan_output_problems(view, pins.get("Q"), masters)
    return problems


def def_netlist_problems(design, view, spares):
    """Spare pins and spare nets on which the DEF and the netlist disagree"""
    roots = view["roots"]
    problems = {}
    on_def = {}
    for net, members in design["nets"].items():
        net = roots.get(net, net)
        for instance, pin in members:
            if instance in spares:
                on_def[(instance, pin)] = net
        ours = set(members)
        theirs = set(view["members"].get(net, []))
        if ours != theirs:
            problems.setdefault("net " + net, []).append(
                "DEF and netlist differ: only in the DEF %s; only in the netlist %s"
                % (listed("%s/%s" % member for member in sorted(ours - theirs)) or "nothing",
                   listed("%s/%s" % member for member in sorted(theirs - ours)) or "nothing"))
    for name in spares:
        for pin, net in view["pins"].get(name, {}).items():
            if net is not None and is_constant(net):
                net = None
            found = on_def.pop((name, pin), None)
            if found != net:
                problems.setdefault(name, []).append("DEF puts %s on %s, the netlist on %s"
                                                     % (pin, found or "no net", net or "no net"))
    for (name, pin), net in sorted(on_def.items()):
        if name in view["pins"]:
            problems.setdefault(name, []).append("DEF puts %s on %s, the netlist has no such pin" % (pin, net))
    return problems


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def cell_box(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def plan_place(spare, units):
    return round(spare["x_um"] * units), round(spare["y_um"] * units)


def core_box(design, sites, units):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError("site %s of the DEF's rows has no SIZE in any LEF" % row["site"])
        width, height = (round(value * units) for value in sites[row["site"]])
        x1 = row["x"] + (row["across"] - 1) * row["step_x"] + width
        y1 = row["y"] + (row["down"] - 1) * row["step_y"] + height
        boxes.append((row["x"], row["y"], x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# ------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------

def islands_section(spares, sizes, units):
    islands = {}
    for spare in spares.values():
        islands.setdefault(spare["island"], []).append(spare)
    centres = {}
    for number in sorted(islands):
        cells = sorted(islands[number], key=lambda spare: (spare["y_um"], spare["x_um"], spare["name"]))
        boxes = [cell_box(spare["master"], *plan_place(spare, units), spare["orient"], sizes) for spare in cells]
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
        say()
        say("  island %02d   centre %s   box %s to %s   %d cells"
            % (number, point(*centres[number], units), point(x0, y0, units), point(x1, y1, units), len(cells)))
        mix = {kind: sum(1 for spare in cells if spare["kind"] == kind) for kind in KINDS}
        odd = ["%s %d, not %d" % (KINDS[kind][0], mix[kind], KINDS[kind][1])
               for kind in KINDS if mix[kind] != KINDS[kind][1]]
        if odd:
            say("  mix differs from the island recipe: %s" % ", ".join(odd))
        table(["instance", "master", "x_um", "y_um", "orient"],
              [[spare["name"], spare["master"], "%.3f" % spare["x_um"], "%.3f" % spare["y_um"], spare["orient"]]
               for spare in cells])
    if not islands:
        say("  the plan holds no island")
    return centres


def reach_section(logic, centres, units):
    field("logic cells", count(len(logic)))
    field("islands", count(len(centres)))
    if not logic or not centres:
        say("  not measured: %s" % ("no logic cell" if not logic else "no island"))
        return
    points_xy = list(centres.values())
    manhattan, straight = [], []
    for _, x, y in logic:
        manhattan.append(min(abs(x - cx) + abs(y - cy) for cx, cy in points_xy))
        straight.append(math.sqrt(min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in points_xy)))

    numbers = list(centres)
    for label, values, distance in (
            ("largest Manhattan", manhattan, lambda x, y, c: abs(x - c[0]) + abs(y - c[1])),
            ("largest straight-line", straight, lambda x, y, c: math.hypot(x - c[0], y - c[1]))):
        worst = max(range(len(values)), key=values.__getitem__)
        name, x, y = logic[worst]
        nearest = min(numbers, key=lambda number: distance(x, y, centres[number]))
        field(label, "%s um   %s centre %s, nearest island %02d"
              % (um(values[worst], units), name, point(x, y, units), nearest))
    field("99th percentile", "%s um Manhattan, %s um straight-line"
          % (um(percentile(manhattan, 0.99), units), um(percentile(straight, 0.99), units)))
    field("mean", "%s um Manhattan, %s um straight-line"
          % (um(sum(manhattan) / len(manhattan), units), um(sum(straight) / len(straight), units)))


def area_section(design, masters, sizes, spare_names, core, units):
    square = units * units
    spare_area = cell_area = macro_area = 0
    spare_count = cell_count = macro_count = 0
    for name, (master, *_) in design["components"].items():
        width, height = sizes[master]
        if masters[master]["class"] != "CORE":
            macro_area += width * height
            macro_count += 1
        elif not FILL_OR_DECAP.match(master):
            cell_area += width * height
            cell_count += 1
            if name in spare_names:
                spare_area += width * height
                spare_count += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = design["die"]
    field("spares", "%s cells   %s um2" % (count(spare_count), "{:,.1f}".format(spare_area / square)))
    field("standard cells", "%s cells   %s um2, without fill and decap"
          % (count(cell_count), "{:,.1f}".format(cell_area / square)))
    field("spare share", "%.2f %% of the standard-cell area" % (100.0 * spare_area / cell_area if cell_area else 0))
    field("macros", "%s   %s um2" % (count(macro_count), "{:,.1f}".format(macro_area / square)))
    field("die", "%s to %s" % (point(die[0], die[1], units), point(die[2], die[3], units)))
    field("core (rows)", "%s to %s   %s um2"
          % (point(core[0], core[1], units), point(core[2], core[3], units), "{:,.1f}".format(core_area / square)))
    field("utilisation", "%.2f %% with the spares, %.2f %% without"
          % (100.0 * (cell_area + macro_area) / core_area, 100.0 * (cell_area - spare_area + macro_area) / core_area))


def record(findings, subject, problem):
    findings.setdefault(subject, []).append(problem)
    fail("%s: %s" % (subject, problem))


def placement_findings(findings, spares, components, units):
    for name, spare in spares.items():
        if name not in components:
            record(findings, name, "missing from the DEF")
            continue
        master, status, x, y, orient = components[name]
        if master != spare["master"]:
            record(findings, name, "is a %s in the DEF, the plan has %s" % (master, spare["master"]))
        if status != "FIXED":
            record(findings, name, "is %s in the DEF, not FIXED" % (status or "without a placement"))
        if x is not None and ((x, y) != plan_place(spare, units) or orient != spare["orient"]):
            record(findings, name, "moved to %s %s, the plan has (%.3f, %.3f) %s"
                   % (point(x, y, units, 3), orient, spare["x_um"], spare["y_um"], spare["orient"]))
    for name in sorted(components):
        if name.startswith("spare_") and name not in spares:
            record(findings, name, "is in the DEF as a %s but not in the plan" % components[name][0])


def netlist_findings(findings, spares, used, view, masters):
    for name, spare in spares.items():
        if name not in view["masters"]:
            record(findings, name, "missing from the netlist")
        elif view["masters"][name] != spare["master"]:
            record(findings, name, "is a %s in the netlist, the plan has %s" % (view["masters"][name], spare["master"]))
    for name in sorted(view["masters"]):
        if name.startswith("spare_") and name not in spares:
            record(findings, name, "is in the netlist as a %s but not in the plan" % view["masters"][name])
    for name in sorted(spares):
        if name in view["masters"] and name not in used:
            for problem in spare_problems(view, spares, spares[name], masters):
                record(findings, name, problem)


def changes_section(spares, used, design, view, masters, units):
    title("4  Spares connected or moved since the plan")
    if spares is None:
        say("  not run: the plan could not be read")
        return
    findings = {}
    if design is not None:
        placement_findings(findings, spares, design["components"], units)
    if view is not None:
        netlist_findings(findings, spares, used, view, masters)
        if design is not None and design["nets"] is not None:
            for subject, problems in sorted(def_netlist_problems(design, view, spares).items()):
                for problem in problems:
                    record(findings, subject, problem)
    for name in used:
        if name not in spares:
            record(findings, name, "is on the used list but is not a planned spare")

    rows = [[subject, problem] for subject in sorted(findings) for problem in findings[subject]]
    if view is not None:
        for name in sorted(set(used) & set(spares)):
            pins = view["pins"].get(name, {})
            connections = ", ".join("%s=%s" % (pin, net or "open") for pin, net in sorted(pins.items()))
            rows.append([name, "used by the ECO: %s" % (connections or "no pins")])
    if rows:
        table(["instance", "finding"], sorted(rows, key=lambda row: row[0]), indent="  ")
    else:
        say("  no spare was moved, resized or connected against the rules")
    if view is None:
        say("  connections not judged: the netlist could not be read")
    elif design is not None and design["nets"] is None:
        say("  the DEF has no NETS; connections were judged from the netlist alone")


def revision_section(design, view, sizes, units):
    """The ID register's revision ties: both kept, side by side, one of them read"""
    title("5  Revision field ties")
    pairs = {}
    for name, master in view["masters"].items():
        match = REVISION_TIE.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    rows = []
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            fail("revision bit %d has ties %s, not a tie-high and a tie-low" % (bit, sorted(pair) or "none"))
            continue
        read, places = [], []
        for value, expected in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
            name = pair[value]
            if view["masters"][name] != expected:
                fail("%s is a %s, not a %s" % (name, view["masters"][name], expected))
            loads = sum(len(view["loads"].get(net, [])) for net in view["pins"][name].values() if net)
            if loads:
                read.append(value)
            master, status, x, y, orient = design["components"].get(name, (None, None, None, None, None))
            if x is None:
                fail("%s has no placement in the DEF" % name)
                continue
            x0, y0, x1, y1 = cell_box(master, x, y, orient, sizes)
            places.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if len(read) != 1:
            fail("revision bit %d: %s of its ties are read, not exactly one" % (bit, len(read)))
        gap = None
        if len(places) == 2:
            gap = (abs(places[0][0] - places[1][0]) + abs(places[0][1] - places[1][1])) / units
            if gap > REVISION_GAP:
                fail("revision bit %d: its ties stand %.1f um apart, more than %.0f" % (bit, gap, REVISION_GAP))
        rows.append([str(bit), ", ".join(read) or "none", "%.1f" % gap if gap is not None else "-"])
    table(["bit", "tie read", "gap (um)"], rows, indent="  ")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def load(what, function, *arguments):
    try:
        return function(*arguments)
    except InputError as error:
        fail(str(error))
        field(what, "not read")
        return None


def read_lefs(given, design):
    """The given LEFs or the kit's standard cells, then the kit's SRAM LEFs for DEF masters still missing"""
    root = os.environ.get("PDK_ROOT")
    if given:
        paths = list(given)
    elif root:
        paths = [os.path.join(root, STDCELL_LEF)]
    else:
        raise InputError("no --lef given and PDK_ROOT is not set")
    masters, sites = {}, {}
    for path in paths:
        read_lef(path, masters, sites)
    if design is not None and root:
        for master in sorted(set(entry[0] for entry in design["components"].values()) - set(masters)):
            candidate = os.path.join(root, SRAM_LEF_DIR, master + ".lef")
            if os.path.isfile(candidate):
                read_lef(candidate, masters, sites)
                paths.append(candidate)
    return masters, sites, paths


def logic_count(view, masters, spares):
    return sum(1 for name, master in view["masters"].items()
               if master in masters and masters[master]["class"] == "CORE" and not NOT_LOGIC.match(master)
               and name not in spares and not name.startswith("spare_"))


def logic_cells(design, masters, sizes, spares):
    """Centres of the placed logic cells, and how many have no placement"""
    cells, unplaced = [], 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if masters[master]["class"] != "CORE" or NOT_LOGIC.match(master):
            continue
        if name in spares or name.startswith("spare_"):
            continue
        if x is None:
            unplaced += 1
            continue
        x0, y0, x1, y1 = cell_box(master, x, y, orient, sizes)
        cells.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    return cells, unplaced


def missing_sizes(design, spares, masters, sizes):
    wanted = {}
    for master, *_ in design["components"].values():
        wanted[master] = wanted.get(master, 0) + 1
    for spare in spares.values():
        wanted.setdefault(spare["master"], 0)
    missing = sorted(master for master in wanted if master not in sizes)
    for master in missing:
        fail("master %s (%d in the DEF) has no SIZE in any LEF" % (master, wanted[master]))
    field("sizes", "missing for %d of %d masters" % (len(missing), len(wanted)) if missing
          else "found for all %d masters" % len(wanted))
    return missing


def same_instances(design, view):
    """Fill and decap aside, as a netlist may leave them out"""
    physical = set(name for name, entry in design["components"].items() if not FILL_OR_DECAP.match(entry[0]))
    logical = set(name for name, master in view["masters"].items() if not FILL_OR_DECAP.match(master))
    if physical == logical:
        field("DEF and netlist", "the same %s instances, fill and decap aside" % count(len(physical)))
        return
    problem = "DEF and netlist differ: %d instances only in the DEF (%s), %d only in the netlist (%s)" % (
        len(physical - logical), listed(sorted(physical - logical)),
        len(logical - physical), listed(sorted(logical - physical)))
    field("DEF and netlist", "differ")
    fail(problem)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the spare cell islands of a final layout against their plan.")
    parser.add_argument("--plan", required=True, help="spares.tsv written by the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final structural Verilog")
    parser.add_argument("--used", help="spares that the metal ECO used, one name a line")
    parser.add_argument("--lef", nargs="+", action="extend", help="LEFs (default: the kit's standard cells)")
    parser.add_argument("--report", help="also write the report here")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    started = time.time()

    # Inputs
    title("Inputs")
    spares = load("plan", read_plan, arguments.plan)
    if spares is not None:
        islands = len(set(spare["island"] for spare in spares.values()))
        field("plan", "%s: %s spares in %d islands" % (arguments.plan, count(len(spares)), islands))
        if not spares:
            fail("plan %s lists no spares" % arguments.plan)
    used = []
    if arguments.used:
        used = load("used", read_used, arguments.used)
        if used is not None:
            field("used", "%s: %d names" % (arguments.used, len(used)))
        used = used or []

    design = load("DEF", read_def, arguments.def_file, set(spares or ()))
    units = design["units"] if design else 1000
    if design:
        nets = "no NETS"
        if design["nets"] is not None:
            nets = "%s nets, %d of them on spares" % (count(design["net_total"]), len(design["nets"]))
        field("DEF", "%s: %s components, %d ROWs, %s, %d units a micron"
              % (arguments.def_file, count(len(design["components"])), len(design["rows"]), nets, units))

    masters, sites, sizes, missing = None, None, {}, None
    found = load("LEF", read_lefs, arguments.lef, design)
    if found:
        masters, sites, paths = found
        for path in paths:
            macros = sum(1 for entry in masters.values() if entry["lef"] == path)
            field("LEF", "%s: %d macro%s" % (shown(path), macros, "" if macros == 1 else "s"))
        sizes = {master: (round(entry["size"][0] * units), round(entry["size"][1] * units))
                 for master, entry in masters.items() if entry["size"]}
        if design and spares is not None:
            missing = missing_sizes(design, spares, masters, sizes)
    ready = missing == []

    view = None
    if masters is not None:
        view = load("netlist", read_netlist, arguments.netlist, masters)
    if view:
        field("netlist", "%s: %s lines, %s instances, %s logic cells, %d ports, %d assigns"
              % (arguments.netlist, count(view["lines"]), count(len(view["masters"])),
                 count(logic_count(view, masters, spares or {})), len(view["ports"]), view["assigns"]))
        for master, pins in sorted(view["unknown"].items()):
            if master in masters:
                fail("netlist: pins %s of %s are in no LEF" % (listed(sorted(pins)), master))
            elif master not in (missing or ()):
                fail("netlist: master %s is in no LEF" % master)
        if design:
            same_instances(design, view)

    # Islands and reach
    centres = {}
    title("1  Islands")
    if not ready:
        say("  not run: the plan, the DEF or a cell size could not be read")
    else:
        centres = islands_section(spares, sizes, units)

    title("2  Reach from the logic to the islands")
    if not ready:
        say("  not run: the plan, the DEF or a cell size could not be read")
    else:
        cells, unplaced = logic_cells(design, masters, sizes, spares)
        if unplaced:
            fail("%d logic cells have no placement in the DEF" % unplaced)
        reach_section(cells, centres, units)

    # Area
    title("3  Area and utilisation")
    core = load("core", core_box, design, sites, units) if design and sites is not None else None
    if not ready or core is None:
        say("  not run: the DEF, a cell size or the core could not be read")
    else:
        spare_names = set(spares) | set(name for name in design["components"] if name.startswith("spare_"))
        area_section(design, masters, sizes, spare_names, core, units)

    changes_section(spares, used, design, view, masters or {}, units)

    if ready and view is not None:
        revision_section(design, view, sizes, units)
    else:
        title("5  Revision field ties")
        say("  not run: the DEF, the netlist or a cell size could not be read")

    # Verdict
    title("Result")
    field("run time", "%.1f s" % (time.time() - started))
    for text in failures:
        say("FAIL %s" % text)
    say("check_spares: %s" % ("FAIL" if failures else "PASS"))

    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(report) + "\n")
        except OSError as error:
            print("FAIL cannot write %s: %s" % (arguments.report, error.strerror))
            print("check_spares: FAIL")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

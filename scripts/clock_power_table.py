#!/usr/bin/env python3
"""clock_power_table.py  The clock network by class: count, area and power

Reads the per-instance power of a power run and its list of clock-network
instances, either from the sign-off command's power folder (instances.tsv and
clocks.log) or from scripts/report_clock_power.tcl, which writes both in the
same form at any stage. Each clock instance is put in one class by its name
and cell:

  trunk and region buffers  clkroot, clkhub_*, clktrunk_*, clktap_*, clkbuf_*,
                            and clkdly_* (the trunk's delay chains)
  gates and clones          every sg13g2_*lgcp* cell
  leaf buffers              clkleaf_clk_*, clkleaf_pclk_*
  delay pads                clkpad_*, delaybuf_*
  dummy loads               clkload*
  macro clock buffers       clkleaf_macro_*

Dummy loads whose output drives no net are not in the run's clock group;
they are listed in their class all the same, and the line 'clock group'
gives the group's own sum, which is the command's clock power. With
--netlist it also gives the share of register clock pins behind a clock
gate and the mean enable activity of the gated registers: the fraction of
clock cycles in which the gate passes the clock, from the toggle rates of
each gate's GCLK and CLK pins in --activity (the command's activity.tcl).

  python3 scripts/clock_power_table.py --power DIR --lef CELL.lef \
      [--netlist FINAL.v --activity activity.tcl] [--report report.json] [--title T]

It fails on a missing or unreadable input, an unparsed line, a clock
instance that fits no class, a cell without a LEF size, or (with --report) a
clock group whose sum differs from the report's clock_power_mw by more than
0.01 mW.
"""

import argparse
import json
import re
import sys

CLASSES = [
    "trunk and region buffers",
    "gates and clones",
    "leaf buffers",
    "delay pads",
    "dummy loads",
    "macro clock buffers",
]


def fail(message):
    print(f"FAIL clock_power_table: {message}")
    sys.exit(1)


def classify(name, cell):
    if re.match(r"sg13g2_\w*lgcp", cell):
        return "gates and clones"
    if name.startswith("clkload"):
        return "dummy loads"
    if name.startswith("clkleaf_macro_"):
        return "macro clock buffers"
    if name.startswith(("clkleaf_clk_", "clkleaf_pclk_")):
        return "leaf buffers"
    if name.startswith(("clkpad_", "delaybuf_")):
        return "delay pads"
    if name == "clkroot" or name.startswith(("clkhub_", "clktrunk_", "clktap_", "clkbuf_", "clkdly_")):
        return "trunk and region buffers"
    return None


def read_lef_sizes(path):
    sizes = {}
    macro = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not sizes:
        fail(f"no MACRO SIZE in {path}")
    return sizes


def read_instances(folder):
    rows = {}
    path = f"{folder}/instances.tsv"
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: unparsed line")
                try:
                    rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
                except ValueError:
                    fail(f"{path}:{number}: unparsed power")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path}: no instances")
    clock = set()
    path = f"{folder}/clocks.log"
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("GROUP clock "):
                    clock.add(line.split(None, 2)[2].strip())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not clock:
        fail(f"{path}: no GROUP clock lines")
    missing = [name for name in clock if name not in rows]
    if missing:
        fail(f"{len(missing)} clock instances have no power row, first {missing[0]}")
    return rows, clock


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.startswith("set "):
                    continue
                match = pattern.match(line)
                if not match:
                    fail(f"{path}: unparsed line {line[:80]}")
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_netlist(path):
    """Cell and pin-to-net map of each instance of a flat Verilog netlist"""
    instances = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module")
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for text_statement in body.group(1).split(";"):
        text_statement = text_statement.strip()
        if not text_statement or text_statement.split()[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = statement.match(text_statement)
        if not match:
            fail(f"{path}: unparsed statement {text_statement[:80]}")
        cell, name, pins = match.groups()
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"{path}: no instances")
    return instances


def gating(netlist, activity):
    gates = {}
    for name, (cell, pins) in netlist.items():
        if re.match(r"sg13g2_\w*lgcp", cell):
            if "GCLK" not in pins or "CLK" not in pins:
                fail(f"gate {name} lacks GCLK or CLK")
            gates[pins["GCLK"]] = name
    registers = 0
    gated = []
    for name, (cell, pins) in netlist.items():
        if not re.match(r"sg13g2_(s?dfr|df|sdf|dll|dlh)", cell) or "CLK" not in pins:
            continue
        registers += 1
        if pins["CLK"] in gates:
            gated.append(gates[pins["CLK"]])
    if not registers:
        fail("no registers in the netlist")
    fractions = []
    for gate in gated:
        try:
            gclk = activity[f"{gate}.GCLK"][0]
            clk = activity[f"{gate}.CLK"][0]
        except KeyError:
            fail(f"no activity for gate {gate}")
        if clk <= 0:
            fail(f"gate {gate}: its CLK pin does not toggle")
        fractions.append(gclk / clk)
    mean = sum(fractions) / len(fractions) if fractions else 0.0
    return registers, len(gated), mean


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--activity")
    parser.add_argument("--report")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.activity):
        fail("--netlist and --activity go together")

    sizes = read_lef_sizes(args.lef)
    rows, clock = read_instances(args.power)
    table = {name: [0, 0.0, 0.0, 0.0] for name in CLASSES}
    group_power = 0.0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        in_group = name in clock
        kind = classify(name, cell)
        if kind is None:
            if in_group:
                fail(f"clock instance {name} ({cell}) fits no class")
            continue
        if kind == "gates and clones" or in_group or kind == "dummy loads":
            if cell not in sizes:
                fail(f"no LEF size for {cell}")
            entry = table[kind]
            entry[0] += 1
            entry[1] += sizes[cell]
            entry[2] += total
            if in_group:
                entry[3] += total
        if in_group:
            group_power += total

    print(f"Clock network by class {args.title}".rstrip())
    print(f"{'class':26s} {'count':>6s} {'area um2':>9s} {'power mW':>9s}")
    for name in CLASSES:
        count, area, power, _ = table[name]
        print(f"{name:26s} {count:6d} {area:9.0f} {power * 1e3:9.3f}")
    count = sum(entry[0] for entry in table.values())
    area = sum(entry[1] for entry in table.values())
    power = sum(entry[2] for entry in table.values())
    print(f"{'all classes':26s} {count:6d} {area:9.0f} {power * 1e3:9.3f}")
    print(f"clock group (the command's clock power): {len(clock)} instances, {group_power * 1e3:.3f} mW")

    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            reported = figures["clock_power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read clock_power_mw from {args.report}: {error}")
        if abs(reported - group_power * 1e3) > 0.01:
            fail(f"clock group {group_power * 1e3:.3f} mW against the report's {reported:.3f} mW")
        print(f"the report's clock power: {reported:.3f} mW (agrees)")

    if args.netlist:
        registers, gated, mean = gating(read_netlist(args.netlist), read_activity(args.activity))
        print(f"register clock pins behind a clock gate: {gated} of {registers} ({100.0 * gated / registers:.1f} %)")
        print(f"mean enable activity of the gated registers: {mean:.3f} (cycles in which the gate passes the clock)")


if __name__ == "__main__":
    main()

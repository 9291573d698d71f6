#!/usr/bin/env python3
# ------------------------------------------------------------------
# buffer_chains.py  Repair-buffer trees behind named registers
# ------------------------------------------------------------------

# Usage: buffer_chains.py FINAL.v FINAL.def PATTERN...
# Each PATTERN matches register instance names, * the only wildcard; the buffer tree on
# each register's Q is followed through buffers and delay cells to its logic
# loads. Exit 1 when a pattern matches nothing or a file cannot be read.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import Netlist, NetlistError, display  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
REGISTER = re.compile(r"sg13g2_(sdf|df)\w+$")
OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")


def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise ValueError("no placed component in %s" % path)
    return places


def main():
    if len(sys.argv) < 4:
        print("usage: buffer_chains.py FINAL.v FINAL.def PATTERN...")
        return 1
    try:
        netlist = Netlist(sys.argv[1])
        places = read_places(sys.argv[2])
    except (OSError, NetlistError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    # Loads of each net, by plain names
    loads = {}
    masters = {}
    outputs = {}
    for instance in netlist.instances.values():
        name = display(instance.name)
        masters[name] = instance.cell
        for pin, nets in instance.pins.items():
            for net in nets:
                net = display(net)
                if display(pin) in OUTPUTS:
                    outputs.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append(name)

    def distance(a, b):
        if a not in places or b not in places:
            return 0
        return (abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])) / 1000.0

    status = 0
    print("%-52s %8s %6s %6s %10s" % ("register", "buffers", "depth", "loads", "path um"))
    for pattern in sys.argv[3:]:
        wanted = re.compile(re.escape(pattern).replace("\\*", ".*") + "$")
        names = sorted(name for name, master in masters.items() if REGISTER.match(master) and wanted.match(name))
        if not names:
            print("FAIL pattern %s matches no register" % pattern)
            status = 1
            continue
        totals = [0, 0, 0, 0.0]
        for name in names:
            buffers, depth, logic, longest = 0, 0, 0, 0.0
            stack = [(name, 0, 0.0)]
            while stack:
                cell, level, length = stack.pop()
                for net in outputs.get(cell, []):
                    for load in loads.get(net, []):
                        step = length + distance(cell, load)
                        if BUFFER.match(masters.get(load, "")):
                            buffers += 1
                            depth = max(depth, level + 1)
                            stack.append((load, level + 1, step))
                        else:
                            logic += 1
                            longest = max(longest, step)
            if len(names) <= 4:
                print("%-52s %8d %6d %6d %10.1f" % (name, buffers, depth, logic, longest))
            totals = [totals[0] + buffers, max(totals[1], depth), totals[2] + logic, max(totals[3], longest)]
        if len(names) > 4:
            print("%-52s %8d %6d %6d %10.1f" % ("%s (%d registers; sum, max, sum, max)" % (pattern, len(names)),
                                               *totals))
    return status


if __name__ == "__main__":
    sys.exit(main())

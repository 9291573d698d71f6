#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_def.py  What the chip sees of two DEFs, section by section
# ------------------------------------------------------------------
"""Compares the parts of two DEF files that the chip depends on: the units and
die area, the pins (name, direction, use, layer, shape, placement), the
special nets (supply wiring, as their shapes) and the placement and
orientation of each macro (components whose master is in --macros, or
every component with FIXED placement when none is given).

    python3 scripts/compare_def.py OLD.def NEW.def [--macros RM_IHPSG13_*]

Prints one line per section, PASS or FAIL with the first differences, and
exits 1 if any section differs or could not be read (a missing file, a
missing section or an empty one).
"""

import argparse
import fnmatch
import re
import sys


def read_def(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        return handle.read()


def section(text, name):
    """Body of a DEF section 'NAME n ; ... END NAME', or None"""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    """Statements of a section body that start with '-', whitespace folded"""
    items = []
    for part in body.split(";"):
        part = " ".join(part.split())
        if part.startswith("- "):
            items.append(part)
    return items


def header(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    return {
        "units": units.group(1) if units else None,
        "diearea": " ".join(die.group(1).split()) if die else None,
    }


def pins(text):
    body = section(text, "PINS")
    if body is None:
        return None
    found = {}
    # A pin statement runs from '- NAME' to the next '- ' at the start of a
    # statement; PORT groups keep their own ';' ends, so split on '\n- '.
    for chunk in re.split(r"\n\s*-\s+", "\n" + body)[1:]:
        words = " ".join(chunk.replace(";", " ; ").split())
        name = words.split(" ", 1)[0]
        found[name] = words
    return found


def special_nets(text):
    body = section(text, "SPECIALNETS")
    if body is None:
        return None
    found = {}
    for chunk in re.split(r"\n\s*-\s+", "\n" + body)[1:]:
        words = " ".join(chunk.split())
        name = words.split(" ", 1)[0]
        # The connection list names every cell's supply pin, which changes
        # with the cells; the use and the wiring follow the first '+'.
        plus = words.find(" + ")
        found[name] = words[plus:] if plus >= 0 else ""
    return found


def components(text, patterns):
    body = section(text, "COMPONENTS")
    if body is None:
        return None
    found = {}
    for item in statements(body):
        words = item.split()
        if len(words) < 3:
            continue
        name, master = words[1], words[2]
        placement = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if patterns:
            if not any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
                continue
        elif not placement or placement.group(1) != "FIXED":
            continue
        found[name] = (master, placement.groups() if placement else None)
    return found


def compare(label, old, new, failures):
    if old is None or new is None:
        print("FAIL %-14s section missing in %s" % (label, "the old DEF" if old is None else "the new DEF"))
        failures.append(label)
        return
    if isinstance(old, dict):
        if not old or not new:
            print("FAIL %-14s empty section" % label)
            failures.append(label)
            return
        differences = []
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                differences.append("%s: %s -> %s" % (key, str(old.get(key))[:80], str(new.get(key))[:80]))
        if differences:
            print("FAIL %-14s %d of %d differ: %s" % (label, len(differences), len(set(old) | set(new)),
                                                     "; ".join(differences[:3])))
            failures.append(label)
        else:
            print("PASS %-14s %d the same" % (label, len(old)))
        return
    if old != new:
        print("FAIL %-14s %s -> %s" % (label, old, new))
        failures.append(label)
    else:
        print("PASS %-14s %s" % (label, old))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--macros", nargs="*", default=[], help="master name patterns of the macros")
    args = parser.parse_args()
    try:
        old_text, new_text = read_def(args.old), read_def(args.new)
    except OSError as error:
        print("FAIL inputs         %s" % error)
        return 1
    failures = []
    old_header, new_header = header(old_text), header(new_text)
    compare("units", old_header["units"], new_header["units"], failures)
    compare("die area", old_header["diearea"], new_header["diearea"], failures)
    compare("pins", pins(old_text), pins(new_text), failures)
    compare("special nets", special_nets(old_text), special_nets(new_text), failures)
    compare("macros", components(old_text, args.macros), components(new_text, args.macros), failures)
    print("%s compare_def: %s" % ("FAIL" if failures else "PASS",
                                  ", ".join(failures) + " differ" if failures else "every section the same"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

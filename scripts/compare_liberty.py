#!/usr/bin/env python3
"""compare_liberty.py  Timing arcs of two block Liberty views, side by side

Reads two Liberty views of the block (the hand-off views of flow/views.mk)
and lists, for each kind of arc and related clock, the largest and the
mean change of its first table value between the two (setup and hold
constraints, clock-to-output delay at the table's smallest load, and the
clock pins' own insertion delay), with the pin of the largest change.
Input capacitances are compared too.

  python3 scripts/compare_liberty.py OLD.lib NEW.lib

It judges nothing, and fails on a missing file, a view without pins, or
pins or arcs that are in one view and not in the other.
"""

import re
import sys


def fail(message):
    print(f"FAIL compare_liberty: {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    caps = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = match.groups()
        cap = re.search(r"capacitance\s*:\s*([-0-9.eE]+)", body)
        if cap:
            caps[pin] = float(cap.group(1))
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if kind and not clock and kind.group(1).endswith("clock_tree_path"):
                # the clock pin's own insertion delay
                clock = re.match(r"(.*)", pin)
            if not clock or not kind:
                fail(f"{path}: pin {pin} has an arc without related_pin or timing_type")
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                value = re.search(table + r"\([^)]*\)\s*\{.*?values\(\"([-0-9.eE]+)", block, re.S)
                if value:
                    arcs[(pin, clock.group(1), kind.group(1), table)] = float(value.group(1))
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs, caps


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_liberty.py OLD.lib NEW.lib")
    old, old_caps = read(sys.argv[1])
    new, new_caps = read(sys.argv[2])
    if set(old) != set(new):
        only = sorted(set(old) ^ set(new))
        fail(f"{len(only)} arcs are in one view only, first {only[0]}")
    groups = {}
    for key in old:
        pin, clock, kind, table = key
        group = (clock, kind, "constraint" if "constraint" in table else "delay")
        groups.setdefault(group, []).append((new[key] - old[key], pin))
    print(f"{'clock':6s} {'arc':19s} {'value':10s} {'arcs':>5s} {'mean ns':>8s} {'largest ns':>10s}  pin")
    for (clock, kind, what), changes in sorted(groups.items()):
        mean = sum(change for change, _ in changes) / len(changes)
        largest, pin = max(changes, key=lambda item: abs(item[0]))
        print(f"{clock:6s} {kind:19s} {what:10s} {len(changes):5d} {mean:+8.3f} {largest:+10.3f}  {pin}")
    cap_changes = [new_caps[pin] - old_caps[pin] for pin in old_caps if pin in new_caps]
    if cap_changes:
        print(f"input and output capacitance: {len(cap_changes)} pins, largest change "
              f"{max(cap_changes, key=abs) * 1000:+.2f} fF")


if __name__ == "__main__":
    main()

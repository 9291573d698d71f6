#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_sync.py  The trial copies against the released files
# ------------------------------------------------------------------

"""Checks that each trial copy is its released file with the trial change and
nothing else, so that a change to a released file shows up here.

Each released file is given the trial change, or each trial copy has it
taken out, and the two must then be the same text:

* eco/trial/rtl/psr_apb_regs.sv: rtl/psr_apb_regs.sv with REVISION 8'h02
  in place of 8'h01;
* eco/trial/rtl/psr_result_out.sv: rtl/psr_result_out.sv once the
  with_ambient_flag function and its two calls are taken out;
* eco/trial/tb/psr_tb.sv: tb/psr_tb.sv with ID_VALUE 32'h0250_5352 and the
  trial's case folder as the default of +cases;
* eco/trial/design.json: design.json with the two trial RTL files, the trial
  bench and the trial's case folder in place of the released ones.

The unified diff of each pair is printed. The check fails on any other
difference, and when a released file no longer holds the text that the
trial change replaces.
"""

import difflib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TRIAL = "eco/trial"
TRIAL_CASES = "build/trial_bench/cases"
RTL_SWAPS = {"rtl/psr_apb_regs.sv": f"{TRIAL}/rtl/psr_apb_regs.sv",
             "rtl/psr_result_out.sv": f"{TRIAL}/rtl/psr_result_out.sv"}


class CheckError(Exception):
    pass


def read(path):
    full = ROOT / path
    if not full.is_file():
        raise CheckError(f"missing {path}")
    return full.read_text()


def replace_once(text, pattern, replacement, where, flags=re.M):
    new, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        raise CheckError(f"{where}: {count} places match /{pattern}/, expected 1")
    return new


def show(released, copy, released_text, copy_text):
    diff = list(difflib.unified_diff(released_text.splitlines(), copy_text.splitlines(),
                                     released, copy, lineterm="", n=0))
    for line in diff:
        print(f"    {line}")
    return sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))


def compare(name, expected, actual):
    if expected == actual:
        return []
    diff = list(difflib.unified_diff(expected.splitlines(), actual.splitlines(),
                                     "expected", "trial copy", lineterm="", n=0))
    return [f"{name}: differs from the released file beyond the trial change"] + [f"    {line}" for line in diff[:20]]


# ------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------

def apb_regs():
    released, copy = "rtl/psr_apb_regs.sv", f"{TRIAL}/rtl/psr_apb_regs.sv"
    released_text, copy_text = read(released), read(copy)
    expected = replace_once(released_text, r"^(\s*localparam\s+logic\s*\[7:0\]\s+REVISION\s*=\s*)8'h01;",
                            r"\g<1>8'h02;", released)
    lines = show(released, copy, released_text, copy_text)
    return lines, compare(copy, expected, copy_text)


def result_out():
    released, copy = "rtl/psr_result_out.sv", f"{TRIAL}/rtl/psr_result_out.sv"
    released_text, copy_text = read(released), read(copy)
    plain = replace_once(copy_text, r"^  // Bit 54 of a loaded beat.*?^  endfunction\n\n", "", copy, re.M | re.S)
    plain, count = re.subn(r"with_ambient_flag\((.*)\);$", r"\1;", plain, flags=re.M)
    if count != 2:
        raise CheckError(f"{copy}: {count} calls of with_ambient_flag, expected 2")
    lines = show(released, copy, released_text, copy_text)
    return lines, compare(copy, released_text, plain)


def bench():
    released, copy = "tb/psr_tb.sv", f"{TRIAL}/tb/psr_tb.sv"
    released_text, copy_text = read(released), read(copy)
    expected = replace_once(released_text, r"^(\s*localparam\s+logic\s*\[31:0\]\s+ID_VALUE\s*=\s*)32'h0150_5352;",
                            r"\g<1>32'h0250_5352;", released)
    expected = replace_once(expected, r'^(\s*string\s+case_dir\s*=\s*)"tests/cases";',
                            rf'\g<1>"{TRIAL_CASES}";', released)
    lines = show(released, copy, released_text, copy_text)
    return lines, compare(copy, expected, copy_text)


def design():
    released, copy = "design.json", f"{TRIAL}/design.json"
    released_text, copy_text = read(released), read(copy)
    expected = json.loads(released_text)
    for name in RTL_SWAPS:
        if name not in expected["files"]:
            raise CheckError(f"{released}: {name} is not in files")
    expected["files"] = [RTL_SWAPS.get(name, name) for name in expected["files"]]
    if expected["bench"]["files"] != ["tb/psr_tb.sv"] or expected["bench"]["data"] != ["tests/cases"]:
        raise CheckError(f"{released}: the bench is no longer tb/psr_tb.sv on tests/cases")
    expected["bench"]["files"] = [f"{TRIAL}/tb/psr_tb.sv"]
    expected["bench"]["data"] = [TRIAL_CASES]
    lines = show(released, copy, released_text, copy_text)
    problems = [] if json.loads(copy_text) == expected else [f"{copy}: differs from {released} beyond the trial entries"]
    return lines, problems


def main():
    problems = []
    for check in (apb_regs, result_out, bench, design):
        try:
            print(f"{check.__name__}")
            lines, found = check()
            print(f"{'FAIL' if found else 'PASS'}  {check.__name__}: {lines} lines removed or added, "
                  f"{'not only' if found else 'only'} the trial change")
            problems += found
        except (CheckError, OSError, KeyError, json.JSONDecodeError) as problem:
            print(f"FAIL  {check.__name__}: {problem}")
            problems.append(str(problem))
    for problem in problems:
        print(f"error    {problem}")
    print(f"{'FAIL' if problems else 'PASS'}  trial copies in sync with the released files")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

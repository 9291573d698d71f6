#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_models.py  Released and trial models, bit by bit
# ------------------------------------------------------------------

"""Runs the released and the trial model on the inputs of every case of the
case sets given, and compares their outputs bit by bit.

For each case it counts the result beats, the beats that differ, the
differing bits by position, and the beats whose ambient field is 255. The
models must give the same number of beats, the same res_sof and res_eof,
the same counters, and the same data except bit 54, which must differ on
exactly the beats with an ambient field of 255. Each case's expect.hex must
match one of the two models, and is reported as matching the released or the
trial model.

The ID is compared as well: the released value is the one of the register map
in doc/interface.rst, which the locked bench must agree with, and the trial
value is the trial model's, which the trial bench must agree with. Only the
revision field, bits 31:24, may differ.

The check fails when a case set is missing or empty, when any difference
lies outside bit 54 and the ID's revision field, and when no beat of any case
has an ambient field of 255, since the trial change would then not be seen.
"""

import argparse
import pathlib
import re
import sys
from collections import Counter

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))
import psr_model as released  # noqa: E402
import trial_model as trial  # noqa: E402

CASE_FILES = ("counts.hex", "hist.hex", "cand.hex", "expect.hex", "config.hex")
FLAG_BIT = trial.FLAG_BIT
REVISION_MASK = 0xFF00_0000


class CheckError(Exception):
    pass


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().split() if line]


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def read_case(folder):
    for name in CASE_FILES:
        if not (folder / name).is_file():
            raise CheckError(f"{folder}: missing {name}")
    hist = [((word >> 65) & 1, (word >> 64) & 1, word & (2**64 - 1)) for word in hex_lines(folder / "hist.hex")]
    cand = [((word >> 65) & 0x7F, (word >> 64) & 1, word & (2**64 - 1)) for word in hex_lines(folder / "cand.hex")]
    expect = [((word >> 65) & 1, (word >> 64) & 1, word & (2**64 - 1)) for word in hex_lines(folder / "expect.hex")]
    config = hex_lines(folder / "config.hex")
    counts = hex_lines(folder / "counts.hex")
    if counts != [len(hist), len(cand), len(expect)]:
        raise CheckError(f"{folder}: counts.hex does not match the files")
    total = config[0]
    sets = [released.ThresholdSet(*config[1 + 3 * index:4 + 3 * index]) for index in range(total)]
    counters = config[1 + 3 * total:]
    return hist, cand, expect, sets, counters


def beats(outcome):
    return [(sof << 65) | (eof << 64) | data for sof, eof, data in outcome.results]


def compare_case(folder):
    hist, cand, expect, sets, counters = read_case(folder)
    one = released.run(hist, cand, sets, width=released.DESIGN_WIDTH)
    two = trial.run(hist, cand, sets, width=trial.DESIGN_WIDTH)
    old, new = beats(one), beats(two)
    problems = []
    if len(old) != len(new):
        problems.append(f"{len(old)} released beats and {len(new)} trial beats")
    if one.counters.words() != two.counters.words():
        problems.append("the counters differ")

    bits = Counter()
    differing = 0
    full = 0
    for index, (word_old, word_new) in enumerate(zip(old, new)):
        change = word_old ^ word_new
        differing += change != 0
        for bit in range(66):
            if change >> bit & 1:
                bits[bit] += 1
        is_full = (word_old >> 56) & 0xFF == 0xFF
        full += is_full
        if change != (int(is_full) << FLAG_BIT):
            problems.append(f"beat {index}: released 0x{word_old:017x}, trial 0x{word_new:017x}")
    outside = sorted(bit for bit in bits if bit != FLAG_BIT)
    if outside:
        problems.append(f"bits other than {FLAG_BIT} differ: {outside}")

    given = [(sof << 65) | (eof << 64) | data for sof, eof, data in expect]
    matches = [name for name, words, outcome in (("released", old, one), ("trial", new, two))
               if given == words and counters == outcome.counters.words()]
    if not matches:
        problems.append("expect.hex or the counters of config.hex match neither model")
    return {"beats": len(old), "differing": differing, "bits": bits, "full": full,
            "matches": "/".join(matches) or "neither", "problems": problems}


def compare_set(folder):
    folder = pathlib.Path(folder)
    cases = sorted(path for path in folder.iterdir() if path.is_dir()) if folder.is_dir() else []
    if not cases:
        raise CheckError(f"case set {folder} is missing or has no cases")
    return {case.name: compare_case(case) for case in cases}


# ------------------------------------------------------------------
# ID
# ------------------------------------------------------------------

def value_in(path, pattern, what):
    match = re.search(pattern, (ROOT / path).read_text(), re.M)
    if not match:
        raise CheckError(f"no {what} found in {path}")
    return int(match.group(1).replace("_", ""), 16)


def compare_id():
    problems = []
    documented = value_in("doc/interface.rst", r"^0x000\s+``ID``\s+RO\s+0x([0-9A-Fa-f_]+)", "ID reset value")
    locked = value_in("tb/psr_tb.sv", r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", "ID value")
    bench = value_in("eco/trial/tb/psr_tb.sv", r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", "ID value")
    if locked != documented:
        problems.append(f"the locked bench expects ID 0x{locked:08x}, doc/interface.rst gives 0x{documented:08x}")
    if bench != trial.ID_VALUE:
        problems.append(f"the trial bench expects ID 0x{bench:08x}, the trial model gives 0x{trial.ID_VALUE:08x}")
    change = documented ^ trial.ID_VALUE
    bits = [bit for bit in range(32) if change >> bit & 1]
    if change & ~REVISION_MASK:
        problems.append(f"ID bits outside the revision field differ: {[bit for bit in bits if bit < 24]}")
    if trial.ID_VALUE >> 24 != trial.REVISION:
        problems.append(f"the trial ID's revision field is {trial.ID_VALUE >> 24}, not {trial.REVISION}")
    print(f"ID       released 0x{documented:08x} (doc/interface.rst, tb/psr_tb.sv 0x{locked:08x}), "
          f"trial 0x{trial.ID_VALUE:08x} (eco/trial/tb/psr_tb.sv 0x{bench:08x})")
    print(f"ID       bits that differ: {' '.join(map(str, bits)) or 'none'}; revision {documented >> 24} -> "
          f"{trial.ID_VALUE >> 24}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the released and trial models bit by bit")
    parser.add_argument("sets", nargs="+", help="case set folders")
    args = parser.parse_args()

    problems = []
    total_full = 0
    try:
        problems += compare_id()
        print()
        print(f"{'case set':<32} {'case':<11} {'beats':>6} {'differ':>7} {'amb 255':>8} {'bit 54':>7} "
              f"{'other bits':>10}  expect.hex matches")
        for folder in args.sets:
            for name, row in compare_set(folder).items():
                other = sum(count for bit, count in row["bits"].items() if bit != FLAG_BIT)
                print(f"{folder:<32} {name:<11} {row['beats']:>6} {row['differing']:>7} {row['full']:>8} "
                      f"{row['bits'][FLAG_BIT]:>7} {other:>10}  {row['matches']}")
                total_full += row["full"]
                problems += [f"{folder}/{name}: {problem}" for problem in row["problems"][:10]]
        if total_full == 0:
            problems.append("no beat of any case has an ambient field of 255, so bit 54 is never compared")
    except (CheckError, OSError, ValueError) as problem:
        problems.append(str(problem))

    print()
    for problem in problems:
        print(f"error    {problem}")
    print(f"{'FAIL' if problems else 'PASS'}  released and trial models differ only in bit 54 "
          f"({total_full} beats with ambient 255 over all sets) and in the ID's revision field")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_bench.py  Every bench run of a design description in Verilator
# ------------------------------------------------------------------

"""Builds a design description's bench around its RTL and runs each of its runs.

The bench is built as the sign-off command builds it: Verilator with
--binary --timing, the bench's timescale, -DFUNCTIONAL, warnings that stop
nothing and unique X values. The kit cells come from scripts/sim_cells.py
and the SRAM macros from the kit models that scripts/x_reset.py reads. Each
run starts from the project's root with +verilator+seed+1, the run's
plusargs, any --plusarg given here, and +period_ns of the first clock last.

A run passes when it exits with 0, prints no BENCH FAIL and no simulator
error, and its last line, FIGURE lines aside, is BENCH PASS. The script
exits with 1 when any run fails, and when anything needed to build or run
the bench is missing.

With --must-fail, the check is turned round: it passes only when some run
fails and every pattern given is found in the log of a failing run.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from x_reset import SRAM_DIR, SRAM_MODELS  # noqa: E402

JOBS = 4
RUN_MINUTES = 10

VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique"]


class CheckError(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"{name} is not on the PATH")
    return path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

def kit_models(design, folder):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    srams = [need_file(Path(root) / SRAM_DIR / name, "SRAM model") for name in SRAM_MODELS]
    cells = folder / "cells.v"
    command = [sys.executable, str(ROOT / "scripts" / "sim_cells.py"), "--out", str(cells)]
    for macro in design.get("macros") or []:
        command += ["--known", macro]
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        raise CheckError("cell models could not be prepared")
    return [cells, *srams]


def build(design, bench_files, bench_top, folder):
    verilator = need_tool("verilator")
    rtl = [need_file(ROOT / name, "RTL file") for name in design["files"]]
    bench = [need_file(ROOT / name, "bench file") for name in bench_files]
    models = kit_models(design, folder)
    timescale = design["bench"].get("timescale") or "1ns/1ps"

    obj = folder / "obj"
    program = obj / "bench"
    command = [verilator, *VERILATOR_FLAGS, "--timescale", timescale, "--top-module", bench_top,
               "-j", str(JOBS), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(obj), "-o", "bench",
               *(f"-I{ROOT / name}" for name in design.get("inc") or []),
               *map(str, bench), *map(str, rtl), *map(str, models)]
    (folder / "build.cmd").write_text(shlex.join(command) + "\n")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True).stdout.strip()
    print(f"tool     {version}")
    print(f"build    {shlex.join(['verilator', *command[1:]]).replace(str(ROOT) + '/', '')}")

    # The build is kept while its command and every file it reads are unchanged
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in [*bench, *rtl, *models]:
        digest.update(path.read_bytes())
    stamp = folder / "build.sha"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build    unchanged, {program.relative_to(ROOT) if program.is_relative_to(ROOT) else program} kept")
        return program
    stamp.unlink(missing_ok=True)
    shutil.rmtree(obj, ignore_errors=True)
    started = time.time()
    log = folder / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not program.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        raise CheckError(f"the bench does not build: {errors[0] if errors else 'see ' + str(log)}")
    stamp.write_text(digest.hexdigest())
    print(f"build    done in {time.time() - started:.0f} s")
    return program


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def verdict(output, status):
    """None for a pass, else why the run is no pass."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0].strip()
    stop = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*", output)
    if stop:
        return stop[0]
    if status != 0:
        return f"the bench exited with {status}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"the last line is {lines[-1]!r}, not BENCH PASS" if lines else "the bench printed no verdict"
    return None


def one_run(program, plusargs, extra, period, folder):
    name = run_name(plusargs)
    log = folder / f"run.{name.replace('/', '_')}.log"
    command = [str(program), "+verilator+seed+1", *plusargs.split(), *extra, f"+period_ns={period}"]
    (log.parent / f"{log.name}.cmd").write_text(shlex.join(command) + "\n")
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_MINUTES * 60).returncode
        trouble = verdict(log.read_text(errors="replace"), status)
    except subprocess.TimeoutExpired:
        trouble = f"no verdict after {RUN_MINUTES} minutes"
    return name, command, trouble, time.time() - started, log


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design description")
    parser.add_argument("--design", required=True, help="design description whose RTL and runs are used")
    parser.add_argument("--bench", action="append", default=[], help="bench file in place of the description's")
    parser.add_argument("--bench-top", help="bench top in place of the description's")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg added to every run")
    parser.add_argument("--must-fail", action="append", default=[], metavar="REGEX",
                        help="pass only when a run fails and this pattern is in a failing run's log")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--title", default="bench", help="name of the check in the last line")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failed = False
    try:
        design = json.loads(need_file(ROOT / args.design, "design description").read_text())
        bench_files = args.bench or design["bench"]["files"]
        bench_top = args.bench_top or design["bench"]["top"]
        period = design["clocks"][0]["period_ns"]
        for name in design["bench"].get("data") or []:
            if not (ROOT / name).is_dir() or not any((ROOT / name).iterdir()):
                raise CheckError(f"missing bench data: {name}")
        print(f"design   {args.design}: {len(design['files'])} RTL files, bench {' '.join(bench_files)} "
              f"(top {bench_top})")
        program = build(design, bench_files, bench_top, folder)

        runs = design["bench"]["plusargs"]
        if not runs:
            raise CheckError("the design description has no bench runs")
        with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
            outcomes = list(pool.map(lambda plusargs: one_run(program, plusargs, args.plusarg, period, folder), runs))

        failing = []
        for name, command, trouble, seconds, log in outcomes:
            shown = shlex.join(command).replace(str(ROOT) + "/", "")
            print(f"{'FAIL' if trouble else 'PASS'}  run {name:<44} {seconds:5.1f} s  {trouble or 'BENCH PASS'}")
            print(f"         {shown}")
            if trouble:
                failing.append(log)
        passed = len(outcomes) - len(failing)
        print(f"runs     {passed} of {len(outcomes)} passed")

        if args.must_fail:
            texts = [log.read_text(errors="replace") for log in failing]
            if not failing:
                print("error    every run passed, and some run must fail")
                failed = True
            for pattern in args.must_fail:
                found = [log.name for log, text in zip(failing, texts) if re.search(pattern, text)]
                print(f"{'found' if found else 'missing'}  /{pattern}/ in {len(found)} failing run(s)"
                      f"{': ' + ', '.join(found) if found else ''}")
                failed = failed or not found
        else:
            failed = bool(failing)
    except (CheckError, OSError, KeyError, IndexError, json.JSONDecodeError) as problem:
        print(f"error    {problem}")
        failed = True

    print(f"{'FAIL' if failed else 'PASS'}  {args.title}, {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

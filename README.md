<!-- ---------------------------------------------------------------
     README.md  Barite-PSR implementation repository
     --------------------------------------------------------------- -->

# Barite-PSR

Barite-PSR is the spatial peak-support rejector of an automotive scanning
lidar receiver. For each pixel of a 64-pixel column it receives a 128-bin,
8-bit histogram and up to four ranked peak candidates, tests every candidate
against the histograms of the eight neighbouring pixels, and returns at most
two supported returns. It runs at 138.24 MHz, one pixel every 16 cycles, in
IHP SG13G2 with twelve 256x64 line-buffer SRAMs and two 64x64 candidate
SRAMs from the kit.

![Placed layout](doc/images/barite_psr_place.png)

## Targets and results

The figures below come from one run of `.ci/run` on a clean clone of commit
9d53a8e (`make ci`, 2026-12-25). Slack is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.21 ns setup uncertainty, after placement with ideal clocks and
estimated wires, so it is not a sign-off figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 138.24 MHz (7.2338 ns) | placed WNS +0.010 ns, TNS 0 | `reports/5_place.summary.txt` |
| APB clock | 50 MHz | placed WNS +3.624 ns | `reports/5_place.summary.txt` |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | `bench_cycles_per_pixel` |
| latency | at most 20 cycles | 14 in every run | `bench_max_latency_cycles` |
| outline | 1.6:1, long edge north | 2,721.60 x 1,701.00 um, 1.600000:1 | `scripts/check_floorplan.tcl` |
| utilisation | 52% | 50.7% of the core after placement | `scripts/check_floorplan.tcl` |
| routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | as specified, global route overflow 0 | `check_floorplan`, `logs/5_place.log` |
| size | about 32,000 cells | 58,300 logic cells at W = 1 (52,500 at the first synthesis) | `reports/synth_stat.txt`, `runs/2026-12-25-synthesis-window.rst` |
| coverage | 90% of lines and branches | 98.8% and 98.8% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff` mutants |
| hold uncertainty, data slew (Rev A) | 40 ps, 1.2 ns | not measured on a committed design; a trial tree closed hold with 30 ps of margin | `runs/2026-12-25-clock-tree-trial.rst` |
| clock slew | 0.5 ns | not measured | |
| static IR drop | 3% per rail | not measured: no routed database yet | |
| Rev B (60 ps, 0.8 ns, 4% of instances) | | not started | |

## Status

The design is **not signed off**. The RTL, its testbench, the reference model
and the flow through placement are in place. The clock tree, routing, GDS,
the whole `signoff` run and Rev B are still to come, and every sign-off check
that needs them stands in `signoff/pending`. The function checks of
`signoff` (lock, design, bench, coverage, mutants) pass, as does
`signoff run --early` on the placed database (sdc, constrained, exceptions).
RTL freeze has not been declared.

The project's own checks are `scripts/check_floorplan.tcl` (floorplan, pins,
macros, supplies, scan chains and routing layers on the placed database, run
by `make check-floorplan`) and the proofs in `formal/`. The scan shift
simulation, the four-state simulation after reset, the clock-tree slew script
and the TopMetal2 check of the GDS come with the first full pass.

The layout picture shows the placed design of that run, drawn by
`flow/layout_image.py` from `build/barite_psr/5_place.def`.

## Tools

The project needs the tools below on the PATH, as the machine image provides
them, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| Yosys with read_slang | synthesis (`flow/synth.tcl`) and proofs (`formal/`) |
| OpenROAD | floorplan, grid, scan, placement, clock tree, routing (`flow/`) |
| Verilator, Icarus Verilog | the testbench and the project's own simulations |
| KLayout | layout pictures, GDS |
| Python 3 | the reference model (`model/`) and report scripts |

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the function checks alone |
| `make model` | the reference model's self-test, and the cases regenerated and compared with `tests/cases` |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one stage of the flow, rebuilt when its inputs' content changes |
| `make signoff` | every stage from a clean build and the whole sign-off |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the
committed files.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated cases read by the testbench |
| `formal/` | SBY proofs of the ranking order and of the register crossings |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits, `pending` |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and run records |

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

![Routed layout](doc/images/barite_psr_route.png)

## Targets and results

The design has been taken to GDS three times. The third pass (ECO stage
commits 0cf0130 to d9b4518 on the RTL of 9d53a8e and the routed database of
flow commit 089051e, 2026-12-26, `runs/2026-12-26-eco-recovery.rst`)
recovers the clock-tree stage's oversized hold delay cells on setup-critical
paths, strengthens the drivers of slow register clock pins, routes again
the nets that the extraction finds in pieces and runs up to three ECO
passes. `make signoff SIGNOFF_FLAGS=--record` ran whole on commit d9b4518
(figures in `runs/signoff.csv`). That run is not signed off: setup, hold and
parasitics now pass, and what stays open is one register clock pin at
152.25 ps against the typical-corner limit of 150 ps and two macro pins
over their Liberty slew and load limits (`signoff/pending`), with one
clock-tree pin at 0.528 ns in the project's own 0.5 ns clock-tree check.
A later version of the stage (5cc476a: buffers beside macro pins from
40 um, more delay-cell recovery, diodes off nets in pieces) met setup and
hold after its second pass and missed setup by 0.041 ns after a third;
the stage is back to that of d9b4518 (fd68ad4), which the records describe.
RTL freeze is declared (below).

| Target | Specification | Measured | State | Commit and run |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.008 ns at the slow corner in `func`, +1.764 typical, +2.668 fast; met in `shift` (-0.110 ns in the second pass) | closed | `make signoff`, d9b4518 |
| hold | slack 0 at every corner, 40 ps uncertainty | +0.040, +0.005 and +0.025 ns at slow, typical and fast, in `func` and `shift` | closed | `make signoff`, d9b4518 |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 80 ps at the worst macro input, on the flow's extraction (`reports/8_final.macro_hold.txt`); 57 ps in the second pass | closed | finish stage, d9b4518 |
| APB clock | 50 MHz | met at every corner | closed | `make signoff`, d9b4518 |
| macro pin limits | the kit's Liberty slew and load | one pin over its slew (`A_DIN[33]` of `g_slot[0].g_bank[3]`, 0.6714 ns against 0.5952) and one over its load (`A_DOUT[1]` of `g_slot[2].g_bank[0]`, 65.68 fF against 64), at slow; 167 and 10 in the first pass | open | `make signoff`, d9b4518 (electrical) |
| port buffers | a buffer at every switching port | every port | closed | `make signoff`, d9b4518 (electrical) |
| clock-pin slew at typical | 150 ps | 152.25 ps at one flop (`u_cand_store.read_word[5]`) after its driver became a `sg13g2_buf_16`, on a branch net that also feeds two macro clock buffers (188.27 ps in the second pass) | open | `make signoff`, d9b4518 (clocks) |
| parasitics | every loaded net annotated | every net at every corner; `net31519`, routed in two pieces joined only through a diode's pin, is routed again by the ECO | closed | `make signoff`, d9b4518 (parasitics) |
| antenna | ratio 200 | no net over | closed | `make signoff`, d9b4518 |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | closed | `make signoff`, d9b4518 |
| latency | at most 20 cycles | 14 in every run | closed | `make signoff`, d9b4518 |
| outline | 1.6:1, long edge north | 2,721.60 x 1,701.00 um, 1.600000:1 | closed | `.ci/run` on a clean clone of 089051e, `check_floorplan` |
| utilisation | 52% | 53.08% of the core in cells and macros after routing | closed | `make signoff`, d9b4518 (`check-utilisation`) |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | closed | `make signoff`, d9b4518 (routing, `check-gds-layers`) |
| DRC, LVS | no marker, no mismatch | both pass, the kit's main and extra rules included (DRC 2,818 s) | closed | `make signoff`, d9b4518 |
| clock slew | 0.5 ns at every tree pin | 0.528 ns at one buffer input (`clkbuf_leaf_8_clk/A`) at slow; every pin under it at fast; 0.430 ns worst in the second pass, 1.12 ns in the first | open | `make signoff`, d9b4518 (`check-clock-tree`) |
| port-register skew | 3% of the period or 500 ps with macros | 0.413 ns at slow on `clk` (439 port registers), 0.036 ns on `pclk`; `check-clock-tree` measures and lists them | closed | `make signoff`, d9b4518 (clocks) |
| static IR drop | 3% per rail | 0.62% at 115.6 mW, fed only at the ends of the TopMetal1 straps | closed | `make signoff`, d9b4518 (ir) |
| scan, reset | every chain shifts, no unknown control output | 8 chains shift, no control output unknown after reset | closed | `make signoff`, d9b4518 (`check-scan-shift`, `check-x-reset`) |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | closed | `make signoff`, d9b4518 |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, the smallest window accepted, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | closed | `make signoff`, d9b4518 (size) |
| coverage | 90% of lines and branches | 98.8% and 98.8% | closed | `make signoff`, d9b4518 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | closed | `make signoff`, d9b4518 |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4) | closed | 462ecf7 |
| Rev B | 60 ps hold, 0.8 ns slew, at most 4% of instances added or resized | not started, no run | open | -- |

## Status

The design is **not signed off**. All three passes to GDS ran the whole
`signoff` run in modes `func` and `shift`; `signoff/pending` lists every
miss of the third with its figure, and `runs/2026-12-26-eco-recovery.rst`
gives the causes read from the reports. The setup miss of the second pass
was a 0.70 ns hold delay cell at each `bypass_data` broadcast's root, sized
by the clock-tree stage on estimates of the tree; on the routed tree those
paths had up to 0.79 ns of hold slack, and the ECO now makes such cells
smaller where hold allows. The gated tile trees still reach their flops
between 2.7 and 4.6 ns against 2.9 to 3.6 ns for the register tree, which
the tree builder does not balance. Setup is met by 8 ps, and a third ECO
pass of 13 changed cells moved it by 50 ps once routed: the margin rests on
the routing of a few broadcast nets.

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4): no miss of either pass was traced to the RTL. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

`make signoff` builds every stage that changed, runs the project's own
checks on the final layout and then the whole `signoff` run. The own checks
are the scan shift through every chain (`scripts/scan_shift.py`), the
four-state simulation after reset (`scripts/x_reset.py`), clock-tree slew,
skew and insertion delay (`scripts/check_clock_tree.tcl`), utilisation
(`scripts/check_utilisation.tcl`), the absence of TopMetal2 in the GDS
(`scripts/check_gds_layers.py`) and the feed points of the configuration
(`scripts/power_sources.py`). `make check-sim-mutants` shows the simulation
checks failing on broken chains and a missing reset. CI runs the function
checks of `signoff`, the flow through placement, `signoff run --early` and
the floorplan check (`scripts/check_floorplan.tcl`).

The layout picture shows the routed design after the ECO stage of d9b4518,
drawn by `flow/layout_image.py` from `build/barite_psr/7_eco.def`.

## Tools

The project needs the tools below on the PATH, as the machine image provides
them, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| Yosys with read_slang | synthesis (`flow/synth.tcl`) and proofs (`formal/`) |
| OpenROAD | floorplan, grid, scan, placement, clock tree, routing (`flow/`) |
| Verilator, Icarus Verilog 13 | the testbench and the project's own simulations |
| KLayout | layout pictures, GDS |
| Python 3 | the reference model (`model/`) and report scripts |

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the function checks alone |
| `make model` | the reference model's self-test, and the cases regenerated and compared with `tests/cases` |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | one stage of the flow, rebuilt when its inputs' content changes; `eco` extracts the routed database and repairs slew, setup and hold on it in up to three passes |
| `make signoff` | Rev A through every stage that changed, Rev B's ECO, the hand-off views, the project's own checks on both revisions and the command's run on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make revb` | Rev B, the ECO of `eco/revb.tcl` on Rev A's final database, into `build/barite_psr_revb` |
| `make views`, `check-views` | the hand-off views of both revisions into `build/views`, and their check against each final DEF |
| `make formal` | every SBY proof in `formal/` |
| `make check-layout`, `check-scan-shift`, `check-x-reset`, `check-revb` | the project's own checks alone |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the
committed files.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated cases read by the testbench |
| `formal/` | SBY proofs of the ranking order, of the register crossings and that the four surviving mutants change no output |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `flow.mk` and the views (`views.mk`) |
| `eco/` | Rev B: the ECO script, its constraints and `revb.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits, `pending` |
| `doc/` | specification, interface specification, design review, integration datasheet |
| `runs/` | run table and run records |

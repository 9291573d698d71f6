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

Rev A is **signed off**: `signoff run signoff/barite_psr.toml` on the
database of flow commit 6da6d89 gave `SIGNOFF PASS barite_psr: 29 passed`
(2026-12-26, `runs/2026-12-26-clock-tree.rst`, figures in
`runs/signoff.csv`). The fourth pass to GDS (flow commits fba581d to
6da6d89) builds the clock tree as a designed structure (specification,
section 4.5), places the capture flops and a buffer at every switching
macro pin, holds long wires to 800 um ahead of the global route and routes
each ECO pass globally from scratch. The same database under `make signoff`
(Rev A's run started by the target) failed only on two pending rows of the
third pass whose items no longer fail; with the rows removed the command
passed; "sign-off, 6da6d89" in the table names that run. Rev B, the ECO of
`eco/revb.tcl` on Rev A's final database, is
**not signed off**: on this database its ECO stopped in its second pass, and
the Rev B figures below marked "trial" come from `eco/revb.tcl` of commit
e3f98c5 on the third pass's database (fd68ad4), with
`signoff run --only timing,frozen,equiv,rtl,goals` and
`--only gatesim,placement,goals` (`runs/2026-12-26-revb.rst`).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.019 ns at slow, +1.803 typical, +2.569 fast in `func`; met in `shift` (sign-off, 6da6d89) | +0.008 ns at slow, +1.769 typical, +2.666 fast, in both modes (trial on the database of fd68ad4, `signoff run --only timing`) | Rev A closed; Rev B open |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.067, +0.059, +0.032 ns at slow, typical, fast (sign-off, 6da6d89) | +0.055, +0.044, +0.021 ns at slow, typical, fast (trial) | Rev A closed; Rev B open |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 57 ps at `A_DIN[51]` of `g_slot[1].g_bank[0]` (finish stage, 6da6d89, `reports/8_final.macro_hold.txt`); 80 ps in d9b4518 | none of the 1,004 inputs needed a hold change (trial) | open for 6da6d89 |
| APB clock | 50 MHz | met at every corner (sign-off, 6da6d89) | met (trial) | Rev A closed; Rev B open |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit (sign-off electrical, 6da6d89), with every capture flop under its `A_DOUT` pin and a buffer under each of 1,046 switching inputs; two pins over in d9b4518 | `A_DOUT[43]` of `g_slot[0].g_bank[0]` at 64.99 fF against 64 (trial) | Rev A closed; Rev B open |
| port buffers | a buffer at every switching port | every port (sign-off, 6da6d89) | -- | closed |
| clock-pin slew at typical | 150 ps | 126.35 ps worst (sign-off clocks, 6da6d89); 152.25 ps in d9b4518 | Rev A's tree, frozen | Rev A closed |
| clock tree | flow's own: 0.45 ns at tree pins, group means within 0.3 ns, insertion under 2.5 ns | group means 2.57 to 2.81 ns at slow, every sink between 2.35 and 3.20 ns (3.08 to 3.57 and 2.76 to 4.57 in d9b4518), `reports/8_final.clock_groups.txt`, 6da6d89 | the tree is Rev A's | met for the group means; insertion 2.57 ns at the register tree's mean |
| parasitics | every loaded net annotated | every net at every corner (sign-off, 6da6d89) | `net31519` extracted in pieces (trial) | open for Rev B |
| antenna | ratio 200 | no net over (sign-off, 6da6d89) | not run | Rev A closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`, sign-off, 6da6d89) | not run | Rev A closed |
| latency | at most 20 cycles | 14 in every run (sign-off, 6da6d89) | not run | Rev A closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (`.ci/run` on a clean clone of fba581d, `check_floorplan`) | Rev A's | closed |
| utilisation | 52% | 53.58% of the core in cells and macros (sign-off, 6da6d89; 53.48% by `check-utilisation`) | -- | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape (sign-off and `check-gds-layers`, 6da6d89) | not run | Rev A closed |
| DRC, LVS | no marker, no mismatch | both pass, the kit's main and extra rules included (DRC 2,853 s, sign-off, 6da6d89) | not run | Rev A closed |
| clock slew | 0.5 ns at every tree pin (flow's own 0.45 ns) | 0.439 ns worst tree pin and 0.168 ns worst register clock pin at slow (`check-clock-tree`, `make signoff`, 6da6d89); 0.528 ns in d9b4518 | Rev A's tree | Rev A closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.303 ns at slow on `clk` (sign-off, 6da6d89) | -- | closed |
| static IR drop | 3% per rail | 0.63% at 118.2 mW (sign-off, 6da6d89) | not run | Rev A closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift, no control output unknown after reset (`make signoff`, 6da6d89); reset runs from three random start states (sign-off bench, 6da6d89) | not run on Rev B's netlist yet | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass (sign-off, 6da6d89) | equiv, rtl, gatesim and frozen pass (trial) | Rev A closed; Rev B open |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, the smallest window accepted, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) (sign-off, 6da6d89) | -- | closed |
| coverage | 90% of lines and branches | 98.8% and 98.75% (sign-off, 6da6d89) | -- | closed |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (sign-off, 6da6d89); the four survivors are proved to change no output (`make formal`, `make signoff`, 6da6d89) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7) | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area | -- | 58 of 83,051 instances (0.07%), hold buffers 1.39% (trial); the ECO on 6da6d89 stopped in its second pass (RSZ-0074) | open |

## Status

Rev A is **signed off** on the database of 6da6d89, by a run of the command
alone after the pending list was updated; `make signoff` from a clean
checkout on one commit has not yet given `SIGNOFF PASS`. Setup is met by
19 ps at the slow corner, limited by the `bypass_data` broadcasts into the
tiles' window logic (`runs/2026-12-26-clock-tree.rst`); the 50 ps of margin
that Rev B's hold changes would want is not reached. The R8 hold margin at
the macro inputs is 57 ps against the 70 ps planned. Rev B is **not signed
off**: its ECO stopped on the signed-off database (`signoff/pending`), and
its corrected script has not run. The hand-off views of Rev A pass
`check-views`; Rev B has none yet.

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4): no miss of any pass was traced to the RTL. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

`make signoff` builds every stage that changed, starts the command's run on
Rev A, builds Rev B's ECO meanwhile and runs the project's own checks on
both revisions, then the command's run on Rev B. The own checks are the
scan shift through every chain (`scripts/scan_shift.py`), the four-state
simulation after reset (`scripts/x_reset.py`), clock-tree slew, skew and
insertion delay (`scripts/check_clock_tree.tcl`), utilisation
(`scripts/check_utilisation.tcl`), the absence of TopMetal2 in the GDS
(`scripts/check_gds_layers.py`), the feed points of the configuration
(`scripts/power_sources.py`), the SBY proofs (`make formal`), the hand-off
views (`scripts/check_views.py`) and Rev B's change budget, moved cells,
macros and supply shapes (`scripts/check_revb.py`). `make check-sim-mutants`
and `make check-revb-damage` show those checks failing on broken inputs. CI
runs the function checks of `signoff`, the flow through placement,
`signoff run --early` and the floorplan check
(`scripts/check_floorplan.tcl`).

The layout picture shows the routed design after the ECO stage of 6da6d89,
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

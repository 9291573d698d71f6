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

Release 1.0 is commit 2872303. `make signoff SIGNOFF_FLAGS=--record
FLOW_JOBS=7 SIGNOFF_JOBS=7` in a clone of the project whose build folder
began empty ran every stage of Rev A, Rev B's ECO, the hand-off views, the
project's own checks and the command's run on each revision
(`runs/2026-12-27-release.rst`). The clone was made at 3cf0699, where Rev A's
flow was built (`make finish FLOW_JOBS=8`), and brought to 2872303 before
`make signoff`; the commits between change no input of Rev A's stages, so
no stage ran again. Rev A's final database is byte-identical to that of
6da6d89, which passed in two earlier runs and under `signoff run --release`,
and Rev B's final database is byte-identical to that of the trial of
37b3d48 in the build folder of 2026-12-26. "release, 2872303" in the table
names the release run.

Both revisions are **signed off** by the release run, and every own check
in it passed:

```
SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
make signoff: every check passed
```

`signoff/pending` holds no row. `signoff run --release` passed on both
revisions' databases: `SIGNOFF PASS barite_psr: 30 passed` and
`SIGNOFF PASS barite_psr_revb: 31 passed`, the latter once Rev B's figures
from the release run were in `runs/signoff.csv` (its first `--release` run
had failed only on `record`; `runs/2026-12-27-release.rst`).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.019 ns at slow, +1.803 typical, +2.691 fast in `func`; met in `shift` (release, 2872303) | +0.006 ns at slow, +1.809 typical, +2.695 fast in `func`; met in `shift` (release, 2872303) | closed |
| setup margin for Rev B | flow's own: 50 ps at slow in `func` | +0.019 ns; worst path the tile's ambient select (release, 2872303) | +0.006 ns; worst path a `bypass_data` broadcast (release, 2872303) | open: limited by the paths shown below; the registered ambient select was not made |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.067, +0.059, +0.032 ns at slow, typical, fast (release, 2872303) | +0.058, +0.045, +0.024 ns at slow, typical, fast (release, 2872303) | closed |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 57 ps at `A_DIN[51]` of `g_slot[1].g_bank[0]` (finish stage, release, 2872303, `reports/8_final.macro_hold.txt`) | none of the 1,004 inputs needed a change; the worst has 71 ps of slack under Rev B's 60 ps (Rev B's ECO, release, 2872303, `reports/8_final.macro_hold.txt` of Rev B) | open: 57 ps against the 70 ps planned (no sign-off limit; Rev B needed no change) |
| APB clock | 50 MHz | met at every corner (release, 2872303) | met at every corner (release, 2872303) | closed |
| data slew | 1.2 ns (Rev A), 0.8 ns (Rev B) | within the kit's limits (release, 2872303) | worst 0.773 ns at slow, `_060538_/A2` (release, 2872303) | closed |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit, with every capture flop under its `A_DOUT` pin and a buffer under each of 1,046 switching inputs (release, 2872303) | no pin over a limit (release, 2872303) | closed |
| port buffers | a buffer at every switching port | every port (release, 2872303) | every port (release, 2872303) | closed |
| clock-pin slew at typical | 150 ps | 126.35 ps worst (release, 2872303) | 130 ps worst (release, 2872303) | closed |
| clock tree | flow's own: 0.45 ns at tree pins, group means within 0.3 ns, insertion under 2.5 ns | group means 2.57 to 2.81 ns at slow, every sink between 2.35 and 3.20 ns (finish stage, release, 2872303, `reports/8_final.clock_groups.txt`); worst tree pin 0.439 ns (`check-clock-tree`, release, 2872303) | Rev A's tree, unchanged (`frozen`, release, 2872303) | tree pins and group means closed; insertion open: 2.57 ns at the register tree's mean against 2.5 |
| parasitics | every loaded net annotated | every net at every corner (release, 2872303) | every net at every corner (release, 2872303) | closed |
| antenna | ratio 200 | no net over (release, 2872303) | no net over (release, 2872303) | closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`, release, 2872303) | 16.0 (release, 2872303) | closed |
| latency | at most 20 cycles | 14 in every run (release, 2872303) | 14 in every run (release, 2872303) | closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals, release, 2872303) | the same (goals and `frozen`, release, 2872303) | closed |
| utilisation | 52% | 53.58% of the core in cells and macros (sign-off, 6da6d89, same database); 53.48% (`check-layout`, release, 2872303) | 53.49% (`check-layout`, release, 2872303) | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape (release, 2872303) | the same (release, 2872303) | closed |
| DRC, LVS | no marker, no mismatch | both pass, the kit's main and extra rules included (release, 2872303) | both pass (release, 2872303) | closed |
| clock slew | 0.5 ns at every tree pin (flow's own 0.45 ns) | 0.439 ns worst tree pin and 0.168 ns worst register clock pin at slow (`check-clock-tree`, release, 2872303) | Rev A's tree; every pin under 0.5 ns (`check-clock-tree` on Rev B, release, 2872303) | closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.303 ns at slow on `clk` (release, 2872303) | 0.293 ns (release, 2872303) | closed |
| static IR drop | 3% per rail | 0.63% at 118.2 mW (release, 2872303) | 0.635% at 118.2 mW (release, 2872303) | closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift, no control output unknown after reset (`make signoff`, release, 2872303); reset runs from three random start states (bench and gatesim, release, 2872303) | 8 chains shift on Rev B's netlist (`make signoff`, release, 2872303) | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass (release, 2872303) | gatesim on Rev B's netlist, equiv, rtl, structure and crossings (release, 2872303) | closed |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, the smallest window accepted, buffers and ties aside (the command's bound 96,000; size, release, 2872303); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | the same netlist (size, release, 2872303) | closed |
| coverage | 90% of lines and branches | 98.8% and 98.75% (release, 2872303) | -- | closed |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (release, 2872303); the four survivors are proved to change no output (`make formal`, release, 2872303) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7) | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area | -- | 41 of 83,276 instances (0.05%, 23 of them antenna diodes), hold buffers 0.64% of the standard-cell area, no unchanged cell moved (`check-revb`, release, 2872303); the command's figure 0.022% | closed |

Worst setup path of Rev A, `func` at the slow corner (release, 2872303,
`build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt`), 22 cells
inside one tile: from `index_last`, which selects the ambient level
(`ambient[index_last]`), through the ambient product into bit 8 of the net
count `net[2]` (bit 32 of the flat register):

```
  2.5889 ^ g_slot[2].g_bank[1].u_tile.index_last[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  3.2024 v g_slot[2].g_bank[1].u_tile.index_last[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  3.5712 ^ _077058_/Y (sg13g2_inv_2)
  3.9767 ^ place24557/X (sg13g2_buf_4)
  ...
  9.1143 v g_slot[2].g_bank[1].u_tile.net[32]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  9.5384 ^ g_slot[2].g_bank[1].u_tile.net[32]$_DFFE_PP_/CLK, then -0.2100 uncertainty,
          +0.1611 reconvergence pessimism, -0.3561 setup: required 9.1333
  slack +0.0190
```

Worst setup path of Rev B, `func` at the slow corner (release, 2872303,
`build/signoff/barite_psr_revb/timing/func/slow_1p08V_125C/setup.rpt`): a
`bypass_data` register, clocked 0.48 ns after the tile register that
captures, over the broadcast buffers into the tile's window logic:

```
  2.7994 ^ bypass_data[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  3.2996 v bypass_data[42]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  3.4956 ^ _061839_/Y (sg13g2_inv_8)            331 fF
  4.0178 ^ place25509/X (sg13g2_buf_8)          267 fF
  ...
  6.3695 ^ wire31205/X (sg13g2_buf_8)           283 fF
  ...
  8.9940 v g_slot[0].g_bank[1].u_tile.low_by_place[58]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  9.5509 ^ g_slot[0].g_bank[1].u_tile.low_by_place[58]$_DFF_P_/CLK, then -0.2100 uncertainty,
          +0.0232 reconvergence pessimism, -0.3644 setup: required 8.9997
  slack +0.0057
```

## Status

Release 1.0 (commit 2872303) is the signed-off release. It signs off Rev A
and Rev B, and stays buildable from its commit.

**Main's own state (release 1.1 in progress, not signed off).** Main
builds a new clock tree for `clk` (specification, section 4.5): the clock
gates are cloned at their leaf clusters, every register and macro clock pin
sits one leaf driver below one tree, eleven regions are fed by a trunk of
the project's own, and delay pads balance the regions. On release 1.0's
placement, a full pass of main's flow (`runs/2026-12-27-clock-tree-design.rst`,
flow of 70728cd, 6521ecf and 010c6a6) gave, on the flow's extraction at the
slow corner:

- the sinks of `clk` within 0.299 ns of each other around a mean of
  2.18 ns on the routed database (1.0's final database: 0.851 ns and
  2.574 ns); the project's clock-tree check, which now judges both, passes
  it and fails 1.0's database;
- setup -1.025 ns after routing (1.0: -0.565 ns). With the ECO's setup
  margin at 0.20 ns (7160728) its third pass ended at +0.023 ns, hold
  +0.043 ns, short of the 50 ps aimed at; a fourth pass on that result
  reached +0.204 ns and hold +0.034 ns on its extraction (trial e4), so
  the ECO now runs four passes (71722f3), which no single run has made
  yet. Seventy of the 100 worst routed
  paths start at a `bypass_data` register, whose broadcast is a 5 mm chain
  of repair buffers through all six channels; each ECO pass reroutes parts
  of it and loses 0.2 to 0.4 ns against its own estimate;
- on that trial's final database the sinks of `clk` spread 0.269 ns
  around 2.164 ns, the macro inputs keep 91 ps of hold slack over
  sign-off's 40 ps (R8 asks 70; 1.0 had 57), 149 hold or delay cells stand
  where 1.0 had 470, and the
  100 worst setup paths lose 0.226 ns on average to an earlier capture
  clock (1.0: 0.298 ns).

The command's whole run on that trial database, through a configuration
that names it (`signoff run`, 2026-12-27; the record of the run is in
`runs/2026-12-27-clock-tree-design.rst`), passed every check but `record`,
which failed only because `runs/signoff.csv` has no row for that
configuration's name: setup +0.023 ns and hold +0.047 ns (fast, `func`),
worst register clock-pin slew 108.7 ps at typical (1.0: 126.35 ps),
port-register skew 0.100 ns (1.0: 0.303 ns), 128.3 mW at the workload
(1.0: 118.2 mW, of which the clock network 39.6 mW against 29.3 mW), IR
drop 0.69%.

Rev B's ECO of `eco/revb.tcl` on that trial's final database changed 11
cells (0.01%, three of them antenna diodes) and ended its first pass clean
at +0.177 ns of setup at slow and +0.023 ns of hold at fast under Rev B's
60 ps, and `scripts/check_revb.py` passed it; the command's run on it
passed every check but `record`, whose figures are release 1.0's (record
above). No release run
of main has finished. The table above gives release 1.0's figures.

Release 1.1's targets on main, as the trial runs of 2026-12-27 left them
(`runs/2026-12-27-clock-tree-design.rst`, excerpts in
`runs/2026-12-27-clock-tree-design.excerpts.txt`):

| Target | Figure on main | Run | State |
|---|---|---|---|
| every sink of `clk` within 0.40 ns at slow | 0.269 ns | final stage of ECO trial e2, flow of 7160728 | met on a trial; open until the release run |
| register tree's mean insertion at most 2.5 ns | 2.166 ns (free registers), 2.164 ns (all sinks) | the same | met on a trial; open |
| tree pins at most 0.45 ns, register clock pins at most 150 ps at typical | 0.344 ns; 108.7 ps | the same; the command's run on it | met on a trial; open |
| Rev A setup at least +0.050 ns at slow in `func` by sign-off | +0.023 ns (three ECO passes); +0.204 ns on the flow's extraction after a fourth pass, not judged by sign-off | trial sign-off of e2; ECO trial e4 | **open** |
| hold at every corner, R8's 70 ps at the macro inputs | hold +0.047 ns at fast; 91 ps over sign-off's 40 ps | trial sign-off of e2; e2's `8_final.macro_hold.txt` | met on a trial; open |
| Rev B setup at least +0.050 ns, within its change limits | +0.177 ns; 11 cells (0.01%), hold cells 0.19%, no unchanged cell moved | Rev B trial on e2, its sign-off run and `check-revb` | met on a trial; open |
| outline, pins, grid, macros as in 1.0 | every section of the final DEF the same (`scripts/compare_def.py`) | e2's final DEF against 1.0's | met on a trial; open |
| release run from a clean clone, `--release` on both, views, CI | not run to the end (the run of a6ec5a2 was stopped in its ECO stage) | -- | **open** |

![Main's trial final database](doc/images/barite_psr_main_trial_final.png)

The picture shows the final database of ECO trial e2 (main's clock tree,
four ECO passes not yet in one run), drawn by `flow/layout_image.py` from
its `8_final.def`.

What is not met in release 1.0:

- **Setup margin.** Rev A meets setup by 19 ps and Rev B by 6 ps at the
  slow corner, against the 50 ps aimed at. Rev A's worst path is the
  tile's ambient select into the ambient product (above); registering the
  selected ambient is the RTL change that the freeze rule would allow with
  that report as its reason, and was not made. Rev B's worst path is a
  `bypass_data` broadcast, whose register is clocked 0.48 ns after the
  capturing tile register; the ECO's routing moved it by up to 34 ps
  between its passes (`runs/2026-12-27-release.rst`).
- **R8 margin** at the macro inputs is 57 ps in Rev A against the 70 ps
  planned; Rev B needed no change at any of the 1,004 inputs.
- **Flow targets of the clock tree**: the register tree's mean insertion
  is 2.57 ns against the 2.5 ns aimed at (`runs/2026-12-26-clock-tree.rst`).
- In the command's first run on Rev B's database (commit 37b3d48) the `rtl`
  check failed after an hour on a loaded machine; alone on the same
  database it passed in 148 s, and in the release run in 876 s. Its cause
  was not found.

The hand-off views of both revisions pass `check-views`
(`doc/integration.rst`, section 7).

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4): no miss of any pass was traced to the RTL. From here on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

`make signoff` builds every stage that changed, starts the command's run on
Rev A, builds Rev B's ECO meanwhile, then starts the command's run on Rev B
and runs the project's own checks on both revisions beside it. The own checks are the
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

The layout picture shows Rev A's routed design after the ECO stage of
6da6d89, drawn by `flow/layout_image.py` from `build/barite_psr/7_eco.def`;
the release run's ECO database is byte-identical to it.
`doc/images/barite_psr_revb_final.png` shows Rev B's final database with
its metal fill, drawn by the same script in the release run (2872303) as
`build/barite_psr_revb/reports/8_final.png`.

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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | one stage of the flow, rebuilt when its inputs' content changes; `eco` extracts the routed database and repairs slew, setup and hold on it in up to four passes |
| `make signoff` | Rev A through every stage that changed, Rev B's ECO, the hand-off views, the project's own checks on both revisions and the command's run on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make revb` | Rev B, the ECO of `eco/revb.tcl` on Rev A's final database, into `build/barite_psr_revb` |
| `make views`, `check-views` | the hand-off views of both revisions into `build/views`, and their check against each final DEF |
| `make formal` | every SBY proof in `formal/` |
| `scripts/report_clock_costs.tcl` | by hand on a database and its SPEF: what the worst setup paths lose to a capture clock earlier than the launch, and the hold, delay, clock-buffer and clock-gate cells with their areas (usage in its header) |
| `scripts/compare_def.py OLD NEW --macros 'RM_IHPSG13_*'` | by hand: die area, pins, special nets and macro placements of two DEFs, section by section; fails where any differs |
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

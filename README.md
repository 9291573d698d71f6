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

![Final layout of Rev A](doc/images/barite_psr_final.png)

## Targets and results

Release 1.2 is commit b87123f. `make signoff SIGNOFF_FLAGS=--record`, with
the Makefile's default thread counts (eight for the flow and eight for each
run of the command), ran in a clone of that commit whose build folder began
empty, from 00:37 to 03:27 on 2026-12-28. It built every stage of Rev A
from synthesis, Rev B's ECO, the hand-off views and the project's own
checks, and ran the command on each revision
(`runs/2026-12-28-release-1.2.rst`). "release 1.2" in the table names that
run. Releases 1.1 (5a39145) and 1.0 (2872303) stay buildable from their
commits; release 1.1's table is kept in its run record
(`runs/2026-12-27-release-1.1.rst`, section 9).

Both revisions are **signed off** by the release run, and every own check
in it passed:

```
SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
make signoff: every check passed
```

`signoff run --release` then passed on both revisions' databases, in the
same clone with the figures that `--record` had written into
`runs/signoff.csv` (the file committed here):

```
SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults
```

`signoff/pending` holds no sign-off row. Its one row, `estimate_extraction`,
is the project's own open target below (0.184 ns against 0.15 ns). The
hand-off views of both revisions pass
`check-views` (`doc/integration.rst`, section 7).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.181 ns at slow, +1.966 typical, +2.554 fast in `func`; +33.541 ns at slow in `shift` | +0.185 ns at slow, +1.966 typical, +2.554 fast in `func`; +33.541 ns at slow in `shift` | closed |
| setup margin | at least +0.050 ns at slow in `func`, by sign-off | +0.181 ns; worst path a `bypass_data` register into `high_by_place[70]` of `g_slot[0].g_bank[1]` | +0.185 ns, the same path; +0.1851 ns as well on the ECO's final extraction, whose closing check fails below +0.050 ns | closed |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.177, +0.116, +0.059 ns at slow, typical, fast | +0.156, +0.096, +0.039 ns at slow, typical, fast | closed |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 95 ps at `A_DIN[18]` of `g_slot[0].g_bank[0]` (finish stage, `reports/8_final.macro_hold.txt`) | no input needed a change; the worst has 76 ps of slack under Rev B's 60 ps (`reports/8_final.macro_hold.txt` of Rev B) | closed |
| ECO passes | Rev A's ECO closes in at most two passes | two; the first ended at +0.072 ns, the second at +0.181 ns on their extractions | one pass | closed |
| clock network power | at most 27.0 mW at the `workload` activity (the command's `power`, typical) | 23.13 mW | 23.13 mW | closed |
| total power | at most 118.2 mW, release 1.0's | 111.8 mW | 111.8 mW | closed |
| clock tree: spread of `clk` | every sink within 0.40 ns at slow on the final database, flow's extraction | 0.290 ns, 7,440 sinks from 2.105 to 2.394 ns (`check-clock-tree`) | 0.294 ns (`check-clock-tree` on Rev B) | closed |
| clock tree: insertion | register tree's mean at most 2.5 ns at slow | 2.228 ns over the free registers, 2.250 ns over all sinks (`check-clock-tree`) | 2.229 ns | closed |
| clock slew | 0.45 ns at every tree pin at slow (sign-off 0.5 ns); 150 ps at every register clock pin at typical | 0.272 ns worst tree pin, `clkdly_0/A` (`check-clock-tree`); 117.8 ps worst register clock pin | 0.273 ns worst tree pin; 117.8 ps | closed |
| port-register arrival | within 0.15 ns of release 1.1's mean arrival at slow (2.066 ns `clk`, 0.672 ns `pclk`) | 2.143 ns (+0.077), 0.714 ns (+0.041) | 2.143 ns, 0.714 ns | closed |
| estimate against extraction | on the routed database before the ECO, worst setup at slow within 0.15 ns between the global-route estimate and the extraction | -0.053 ns estimated, -0.237 ns extracted, 0.184 ns apart (`reports/7_route.summary.txt`, `reports/7_eco_extracted.summary.txt`); release 1.1: 1.07 ns | -- | open |
| APB clock | 50 MHz | met at every corner | met at every corner | closed |
| data slew | 1.2 ns (Rev A), 0.8 ns (Rev B) | worst 0.845 ns at slow, `_058673_/A1` | worst 0.753 ns at slow, `place25509/A` | closed |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit | no pin over a limit | closed |
| port buffers | a buffer at every switching port | every port | every port | closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.119 ns at slow on `clk`, 0.087 ns on `pclk` | 0.119 ns on `clk`, 0.087 ns on `pclk` | closed |
| parasitics | every loaded net annotated | every net at every corner | every net at every corner | closed |
| antenna | ratio 200 | no net over | no net over | closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | 16.0 | closed |
| latency | at most 20 cycles | 14 in every run | 14 in every run | closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals) | the same (goals and `frozen`) | closed |
| outline, pins, grid, macros as in release 1.1 | the final DEF equal to 1.1's, section by section | die area, 315 pins, 2 special nets and 14 macros the same (`scripts/compare_def.py` against 1.1's final DEF) | Rev A's, unchanged (`frozen`, `check-revb`) | closed |
| utilisation | 52% | 53.45% of the core in cells and macros; 53.37% (`check-layout`) | 53.45%; 53.37% (`check-layout`) | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | the same | closed |
| DRC, LVS | no marker, no mismatch | both pass; the kit's main and extra rule decks, 862 rules (density is not checked by the command) | both pass | closed |
| static IR drop | 3% per rail | 0.60% on VDD, 0.57% on VSS at 111.8 mW | 0.60% on VDD, 0.57% on VSS at 111.8 mW | closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift, no control output unknown after reset; reset runs from three random start states (bench and gatesim) | 8 chains shift on Rev B's netlist | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | gatesim on Rev B's netlist, equiv, rtl, structure and crossings | closed |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | the same netlist | closed |
| coverage | 90% of lines and branches | 98.8% and 98.75% | -- | closed |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors are proved to change no output (`make formal`) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7); release 1.2 changes no RTL | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area, no cell moved but beside a new one | -- | 5 of 84,368 instances (0.01%), all added, no hold buffer among them; hold buffers 0.24% of the standard-cell area, all Rev A's; no unchanged cell moved (`check-revb`); the command counts 1 cell added and none resized or moved (the diodes aside) | closed |

Every figure in the table is from the release run (release 1.2, commit
b87123f, `runs/2026-12-28-release-1.2.rst`): the command's run on each
revision unless a report or check is named, and `scripts/compare_def.py`
run by hand on that run's final DEF. "closed" means met in that run. One
target of the flow's own is open: the estimate and the extraction of the
routed database lie 0.184 ns apart against 0.15 ns, for the cause given
under Status.

The clock network by class at the `workload` activity, from the command's
power run of each release (`scripts/clock_power_table.py`; count, area in
um2, power in mW):

| Class | Release 1.1 | Release 1.2 |
|---|---|---|
| trunk and region buffers (1.2: with the trunk's delay chains) | 799, 23,832, 19.10 | 707, 12,020, 11.28 |
| gates and clones | 1,857, 57,279, 6.15 | 1,857, 57,279, 6.10 |
| leaf buffers | 1,145, 10,387, 6.08 | 574, 5,207, 4.90 |
| delay pads | 1,857, 16,847, 7.18 | 224, 2,032, 0.81 |
| dummy loads | 391, 4,202, 1.06 | 0, 0, 0 |
| macro clock buffers | 14, 102, 0.04 | 14, 102, 0.04 |
| all | 6,063, 112,649, 39.61 | 3,376, 76,640, 23.13 |

In both releases 4,575 of the 7,748 register clock pins (59.0%) lie behind
a clock gate, and the gated registers are clocked in 26.5% of the cycles on
average (the gates' GCLK over their CLK toggle rate in the command's
activity).

Other costs on each release's final database (`scripts/report_clock_costs.tcl`,
slow corner, `func`):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| worst 100 setup paths: loss to a capture clock earlier than the launch | mean 0.219 ns, largest 0.391 ns | mean 0.268 ns, largest 0.439 ns |
| hold and delay cells | 149, 2,281 um2 | 186, 2,898 um2 |
| clock buffers and inverters | 3,815, 51,168 um2 | 1,519, 19,361 um2 |
| clock gates (with the gate clones) | 1,857, 57,279 um2 | 1,857, 57,279 um2 |
| power at the `workload` activity | 128.3 mW, clock network 39.6 mW | 111.8 mW, clock network 23.1 mW |

Worst setup path of Rev A, `func` at the slow corner (release 1.2,
`build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt`): a
`bypass_data` register in the spine, along the broadcast into the west
channel, to a tile's `high_by_place` register, whose clock arrives 0.24 ns
before the launch:

```
  2.2905 ^ bypass_data[36]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
  2.9006 ^ bypass_data[36]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
  3.2762 v _058653_/Y (sg13g2_inv_4)
  ...
  5.1885 v wire31400/X (sg13g2_buf_8)
  5.8652 v _058655_/X (sg13g2_a21o_1)
  ...
  8.4753 ^ _062118_/Y (sg13g2_nor3_1)
  8.4773 ^ g_slot[0].g_bank[1].u_tile.high_by_place[70]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  9.2837 ^ g_slot[0].g_bank[1].u_tile.high_by_place[70]$_DFF_P_/CLK, then -0.2100 uncertainty,
          +0.0543 reconvergence pessimism, -0.4698 setup: required 8.6581
  slack +0.1808
```

Rev B's worst setup path is the same path, at +0.1852 ns, 4 ps better: the ECO rerouted 297 nets around its one repeater and four diodes, and the launch and capture clocks are Rev A's.

## Status

Release 1.2 (commit b87123f) is the signed-off release. It signs off Rev A
and Rev B with the targets above met but one of the flow's own. Releases
1.1 (5a39145) and 1.0 (2872303) stay buildable from their commits.

What is left open or weak in release 1.2 (figures from its release run
unless a trial is named):

- **The estimate and the extraction still lie 0.184 ns apart** on the
  routed database, against 0.15 ns aimed at (1.07 ns in release 1.1). The
  data nets now agree (12,397 fF extracted, 12,354 fF estimated on the
  280 nets of the 20 worst paths); what is left is in the clock. The
  trunk's lines in the north band run through sparse wiring and are
  extracted at 0.08 to 0.12 fF/um, where the fitted values give Metal5
  0.19 fF/um, so the estimate puts each region's clock late by an amount
  that differs from branch to branch (0.27 to 0.47 ns). One attempt, the
  fitted layer values, was made (`runs/2026-12-27-estimate-and-extraction.rst`).
- **The ECO's region balance costs latency and setup.** It put eight
  buffers in front of seven regions' roots, which took the spread from
  0.396 ns (the first full pass without it, a trial build of 464cfcc's flow,
  `runs/2026-12-27-clock-power.rst`) to 0.290 ns, the registers' mean
  arrival from 2.074 to 2.143 ns, and the first pass's setup from +0.174 to
  +0.072 ns; the second pass ended at +0.181 ns. The 100 worst setup paths
  lose 0.268 ns on average to an earlier capture clock (release 1.1:
  0.219 ns).
- **The `bypass_data` broadcast** stays a chain of repair buffers about
  5 mm long through all six channels, and starts the worst setup path.
- **One data pin** (`_058673_/A1`, 0.845 ns) stays over the flow's own
  0.8 ns slew bound in Rev A, against Rev A's limit of 1.2 ns. Rev B's ECO puts a repeater on its net (`net25664`).
- **`pclk`'s registers arrive 0.041 ns later** than in release 1.1
  (0.714 ns at slow): its tree is built in the same call as `clk`'s, with
  the small buffers; a second builder call for it stopped with CTS-0065.
- In the command's first run on Rev B's database of 1.0 (commit 37b3d48)
  the `rtl` check failed after an hour on a loaded machine; it passed in
  every later run (`runs/2026-12-27-release.rst`). Its cause was not found.

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4): no miss of any pass was traced to the RTL, and releases 1.1 and 1.2
change none. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit message.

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

The layout picture shows Rev A's final database with its metal fill,
drawn by `flow/layout_image.py` in the release run (release 1.2) as
`build/barite_psr/reports/8_final.png`.
`doc/images/barite_psr_revb_final.png` shows Rev B's final database, drawn
by the same script in the same run as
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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | one stage of the flow, rebuilt when its inputs' content changes; `eco` extracts the routed database and repairs slew, setup and hold on it in up to two passes |
| `make signoff` | Rev A through every stage that changed, Rev B's ECO, the hand-off views, the project's own checks on both revisions and the command's run on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make revb` | Rev B, the ECO of `eco/revb.tcl` on Rev A's final database, into `build/barite_psr_revb` |
| `make views`, `check-views` | the hand-off views of both revisions into `build/views`, and their check against each final DEF |
| `make formal` | every SBY proof in `formal/` |
| `scripts/report_clock_costs.tcl` | by hand on a database and its SPEF: what the worst setup paths lose to a capture clock earlier than the launch, and the hold, delay, clock-buffer and clock-gate cells with their areas (usage in its header) |
| `scripts/def_figures.py FINAL.def` | by hand: the outline, rows, macro columns, pins by edge and port group, and supply straps of a final DEF, as the integration datasheet gives them |
| `scripts/compare_def.py OLD NEW --macros 'RM_IHPSG13_*'` | by hand: die area, pins, special nets and macro placements of two DEFs, section by section; fails where any differs |
| `scripts/report_clock_power.tcl`, `scripts/clock_power_table.py` | by hand: the power of each instance at the `workload` activity on a stage's database, and the clock network by class (count, area, power) from it or from the command's power run, with the share of gated registers and their mean enable activity (usage in their headers) |
| `scripts/compare_parasitics.tcl` | by hand on a routed database: the flow's global-route estimate against its extraction, on the worst setup paths and net by net |
| `scripts/fit_layer_rc.py`, `scripts/clock_wire_ratio.tcl` | by hand: the per-layer wire values fitted to a routed DEF and its extraction (writes `flow/layer_rc.tcl`), and the clock nets' extracted against estimated wire capacitance |
| `scripts/compare_liberty.py OLD.lib NEW.lib` | by hand: the arcs of two Liberty views of the block, by kind and clock, with the largest change and its pin |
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

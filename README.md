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

Release 1.1 is commit 5a39145. `make signoff SIGNOFF_FLAGS=--record`, with
the Makefile's default thread counts (eight for the flow and eight for each
run of the command), ran in a clone of that commit whose build folder began
empty. It built every stage of Rev A from synthesis, Rev B's ECO, the
hand-off views and the project's own checks, and ran the command on each
revision (`runs/2026-12-27-release-1.1.rst`). "release 1.1" in the table
names that run. Release 1.0 (commit 2872303) stays buildable from its
commit, and its figures are kept in its run record
(`runs/2026-12-27-release.rst`, section 6).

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

`signoff/pending` holds no row. The hand-off views of both revisions pass
`check-views` (`doc/integration.rst`, section 7), and a clean clone passed
`.ci/run` with an empty HOME (`runs/2026-12-27-release-1.1.rst`,
section 7).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.202 ns at slow, +1.900 typical, +2.576 fast in `func`; +33.480 ns at slow in `shift` | +0.179 ns at slow, +1.899 typical, +2.577 fast in `func`; +33.480 ns at slow in `shift` | closed |
| setup margin | at least +0.050 ns at slow in `func`, by sign-off | +0.202 ns; worst path the ingress's `word_valid` into `A_WEN` of a candidate macro | +0.179 ns, the same path; +0.179 ns as well on the ECO's final extraction, whose closing check fails below +0.050 ns | closed |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.188, +0.104, +0.047 ns at slow, typical, fast | +0.168, +0.084, +0.027 ns at slow, typical, fast | closed |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 95 ps at `A_DIN[51]` of `g_slot[0].g_bank[0]` (finish stage, `reports/8_final.macro_hold.txt`) | no input needed a change; the worst has 75 ps of slack under Rev B's 60 ps (`reports/8_final.macro_hold.txt` of Rev B) | closed |
| clock tree: spread of `clk` | every sink within 0.40 ns at slow on the final database, flow's extraction | 0.280 ns, 7,440 sinks from 2.024 to 2.303 ns (`check-clock-tree`) | Rev A's tree, unchanged (`frozen`) | closed |
| clock tree: insertion | register tree's mean at most 2.5 ns at slow | 2.171 ns over the free registers, 2.169 ns over all sinks (`check-clock-tree`) | Rev A's tree | closed |
| clock slew | 0.45 ns at every tree pin at slow (sign-off 0.5 ns); 150 ps at every register clock pin at typical | 0.425 ns worst tree pin (`check-clock-tree`); 108.7 ps worst register clock pin | Rev A's tree; 0.424 ns worst tree pin (`check-clock-tree` on Rev B); 108.7 ps | closed |
| APB clock | 50 MHz | met at every corner | met at every corner | closed |
| data slew | 1.2 ns (Rev A), 0.8 ns (Rev B) | worst 0.870 ns at slow, `place27271/A` | worst 0.790 ns at slow, `_063214_/A1` | closed |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit | no pin over a limit | closed |
| port buffers | a buffer at every switching port | every port | every port | closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.097 ns at slow on `clk`, 0.090 ns on `pclk` | 0.097 ns on `clk`, 0.090 ns on `pclk` | closed |
| parasitics | every loaded net annotated | every net at every corner | every net at every corner | closed |
| antenna | ratio 200 | no net over | no net over | closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | 16.0 | closed |
| latency | at most 20 cycles | 14 in every run | 14 in every run | closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals) | the same (goals and `frozen`) | closed |
| outline, pins, grid, macros as in release 1.0 | the final DEF equal to 1.0's, section by section | die area, 315 pins, 2 special nets and 14 macros the same (`scripts/compare_def.py` against 1.0's final DEF) | Rev A's, unchanged (`frozen`, `check-revb`) | closed |
| utilisation | 52% | 54.16% of the core in cells and macros; 54.07% (`check-layout`) | 54.16%; 54.07% (`check-layout`) | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | the same | closed |
| DRC, LVS | no marker, no mismatch | both pass; the kit's main and extra rule decks, 862 rules (density is not checked by the command) | both pass | closed |
| static IR drop | 3% per rail | 0.69% on VDD at 128.3 mW | 0.69% on VDD at 128.3 mW | closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift, no control output unknown after reset; reset runs from three random start states (bench and gatesim) | 8 chains shift on Rev B's netlist | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | gatesim on Rev B's netlist, equiv, rtl, structure and crossings | closed |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | the same netlist | closed |
| coverage | 90% of lines and branches | 98.8% and 98.75% | -- | closed |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors are proved to change no output (`make formal`) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7); release 1.1 changes no RTL | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area, no cell moved but beside a new one | -- | 5 of 86,931 instances (0.01%): 4 added and 1 resized, no hold buffer among them; hold buffers 0.19% of the standard-cell area, all Rev A's; no unchanged cell moved (`check-revb`); the command's figure 0.006% | closed |

Every figure in the table is from the release run (release 1.1, commit
5a39145, `runs/2026-12-27-release-1.1.rst`): the command's run on each
revision unless a report or check is named, and `scripts/compare_def.py`
run by hand on that run's final DEF. "closed" means met in that run; no
target of release 1.1 is open, and the weaknesses that no limit holds are
listed under Status.

The clock tree's cost, before and after, on each release's final database
(`scripts/report_clock_costs.tcl`, slow corner, `func`; release 1.0 on the
database of 2872303):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| worst 100 setup paths: loss to a capture clock earlier than the launch | mean 0.298 ns, largest 0.500 ns | mean 0.219 ns, largest 0.391 ns |
| hold and delay cells | 470, 7,490 um2 | 149, 2,281 um2 |
| clock buffers and inverters | 2,244, 80,255 um2 | 3,815, 51,168 um2 |
| clock gates (with the gate clones) | 46, 1,419 um2 | 1,857, 57,279 um2 |
| power at the `workload` activity (the command's `power`) | 118.2 mW, clock network 29.3 mW | 128.3 mW, clock network 39.6 mW |

Worst setup path of Rev A, `func` at the slow corner (release 1.1,
`build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt`): the
ingress's `word_valid` register in the north band, through the candidate
store's write control into `A_WEN` of the east candidate macro, whose clock
arrives 0.32 ns before the launch:

```
  2.1943 ^ u_ingress.word_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  2.6701 ^ u_ingress.word_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  3.0754 v _058094_/Y (sg13g2_nand2_1)
  ...
  8.0885 ^ place20386/X (sg13g2_buf_2)
  8.2010 v _071868_/Y (sg13g2_inv_1)
  8.3320 v pinbuf_1044/X (sg13g2_buf_2)
  8.3325 v u_cand_store.g_half[1].u_sram.u_macro/A_WEN (RM_IHPSG13_1P_64x64_c2_bm_bist)
  9.1080 ^ u_cand_store.g_half[1].u_sram.u_macro/A_CLK, then -0.2100 uncertainty,
          +0.0650 reconvergence pessimism, -0.4288 setup: required 8.5342
  slack +0.2017
```

Rev B's worst setup path is the same path, at +0.1790 ns: Rev B's
changes lie elsewhere, and its launch and capture clocks are Rev A's.

## Status

Release 1.1 (commit 5a39145) is the signed-off release. It signs off Rev A
and Rev B with the targets above met. Release 1.0 (2872303) stays buildable
from its commit.

Main, after release 1.1, is working towards release 1.2 and is not signed
off. Its flow changes the clock tree's cells and balance (specification,
section 4.5) and estimates wires with layer values fitted to the flow's own
extraction (section 8.5). At the clock-tree stage on release 1.1's
placement its clock network takes 23.29 mW at the `workload` activity,
against 39.48 mW for release 1.1's tree on the same estimate, and its
sinks of `clk` spread 0.240 ns (trial f of `runs/2026-12-27-clock-power.rst`).
On release 1.1's routed database the fitted estimate reads -1.104 ns of
setup at slow, where the extraction reads -1.025 ns and the platform's
values read -0.152 ns (`runs/2026-12-27-estimate-and-extraction.rst`). No
full pass of main's flow has been judged yet.

What is left open or weak in release 1.1 (figures from the release run of
5a39145 unless a trial is named):

- **Rev A's setup rests on its fourth ECO pass.** The passes ended at
  -0.338, -0.097, +0.023 and +0.204 ns on their extractions. In a trial that
  ran three more passes from the third one's result (trial e4 of
  `runs/2026-12-27-clock-tree-design.rst`), they gave +0.204, +0.121 and
  +0.163 ns: each pass's routing moves setup by up to 83 ps, so a later
  change to the ECO stage can land anywhere in that range.
- **The `bypass_data` broadcast** stays a chain of repair buffers about
  5 mm long through all six channels, which set most of the worst routed
  paths before the ECO (`runs/2026-12-27-clock-tree-design.rst`).
- **Five data pins** on three long nets stay over the
  flow's own 0.8 ns slew bound in Rev A, 0.87 ns at worst (`place27271/A`)
  against Rev A's limit of 1.2 ns. Rev B's ECO puts a repeater on each of
  the three nets.
- **Tree-pin slew** is 0.425 ns at worst against the 0.45 ns aimed at, on a
  dummy load of the tree (`clkload16/A`); the same pin had 0.344 ns after
  three ECO passes, and the cause of the rise was not traced.
- **Rev B's data slew** is 0.790 ns at worst (`_063214_/A1`) against its
  0.8 ns limit.
- **The clock network takes 10.3 mW more** than in release 1.0, for the
  1,811 gate clones and the delay pads.
- **The port-register clock arrival falls** from 2.531 to 2.066 ns at slow
  on `clk` (`doc/integration.rst`, section 9): the chip's clock tree must be
  balanced to the Liberty views of 1.1.
- In the command's first run on Rev B's database of 1.0 (commit 37b3d48)
  the `rtl` check failed after an hour on a loaded machine; it passed in
  every later run (`runs/2026-12-27-release.rst`). Its cause was not found.

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4): no miss of any pass was traced to the RTL, and release 1.1 changes
none. From here on an RTL change needs a reason from a report, a review or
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
drawn by `flow/layout_image.py` in the release run (release 1.1) as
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

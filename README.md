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

![Final layout of Rev A, release 1.3](doc/images/barite_psr_final.png)

## Targets and results

Release 1.3 is the design and flow of commit 4e3bd74. Its RTL holds seven
mends of the sequencer, the candidate store and the register block
(commits 5b155da, 1fff739 and 3a47eb4): frame-end slots stopped once the
next frame began, a full queue of closed runs and slot compares modulo
4,096 stopped or misplaced lists, `SET_BUSY` read 0 just after `rst_n`, and
a closed run's flags could mark an entry already judged. The testbench has
a test for each (8613a18, 7383577, adf4146). The testbench of cfdce9b also asserts `rst_n` in each
cycle in which a result is in flight. That commit changed no RTL or flow
input. `make test` on it gave the same bench, coverage and mutant figures
as the table (`runs/2026-12-31-reset-in-flight.rst`). The earlier runs towards
release 1.3, of f1aa6b4 and 641780a, were not releases
(`runs/2026-12-28-release-1.3-first-run.rst` and
`runs/2026-12-28-release-1.3-second-run.rst`).

`make signoff SIGNOFF_FLAGS=--record`, with the Makefile's default thread
counts (eight for the flow and eight for each run of the command), built
every stage of Rev A from synthesis in a clone of 8f63fc0. Its build
folder held stages of earlier trials, whose `flow/settings.tcl` differed,
so every stamp differed and nothing of them was used. Its ECO stage
first stopped on a name look-up. With that mended (b96c642) the clone was brought to 67f2318 and the same command went on
from the ECO stage, since the stamps are content hashes and no earlier
stage's inputs had changed. 4e3bd74 then removed the pending rows of Rev
A's slack and slew, which the final extraction no longer missed, before the
command's runs began (`runs/2026-12-30-closed-run-flags.rst`, section 3).
"Release 1.3" in the table names that run:

```
SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
make signoff: every check passed
```

`signoff run --release` then ran on each revision's databases in the same
clone, with its own `--out`, once `runs/signoff.csv` (the file committed
here) held the figures that `--record` had written: at a27b2b5 for Rev A
and at 950092e for Rev B.

```
SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults
```

At release 1.3, `signoff/pending` holds no row of either revision's
checks. Its rows are the project's own missed target `estimate_extraction`
and those of the metal-only ECO trial (`barite_psr_trial`). The
hand-off views of both revisions pass `check-views` (31 checks each).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.110 ns at slow, +2.029 typical, +2.660 fast in `func`; +34.217 ns at slow in `shift` | +0.115 ns at slow, +2.029 typical, +2.661 fast in `func`; +34.217 ns at slow in `shift` | closed |
| setup margin | the flow's own: at least +0.050 ns at slow in `func`, by sign-off | +0.110 ns; worst path a candidate SRAM's read into `read_word[16]` of the candidate store | +0.115 ns, the same path | closed |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.168, +0.096, +0.048 ns at slow, typical, fast | +0.151, +0.078, +0.029 ns at slow, typical, fast | closed |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 95 ps at `A_DIN[47]` of `g_slot[0].g_bank[2]` (finish stage, `reports/8_final.macro_hold.txt`) | none of the 1,004 inputs needed a change; the worst has 77 ps of slack under Rev B's 60 ps (`reports/8_final.macro_hold.txt` of Rev B) | closed |
| ECO passes | Rev A's ECO closes in at most two passes | two; the first ended at +0.004 ns, the second at +0.110 ns on their extractions | one pass, no cell changed by it; one antenna diode added | closed |
| clock network power | at most 27.0 mW at the `workload` activity (the command's `power`, typical) | 25.98 mW | 25.98 mW | closed |
| total power | at most 118.2 mW, release 1.0's | 116.84 mW | 116.83 mW | closed |
| clock tree: spread of `clk` | every sink within 0.40 ns at slow on the final database, flow's extraction | 0.319 ns, 7,666 sinks from 2.147 to 2.466 ns (`check-clock-tree`) | 0.312 ns (`check-clock-tree` on Rev B) | closed |
| clock tree: insertion | register tree's mean at most 2.5 ns at slow | 2.282 ns over the free registers, 2.295 ns over all sinks (`check-clock-tree`) | 2.282 ns, 2.295 ns | closed |
| clock slew | 0.45 ns at every tree pin at slow (sign-off 0.5 ns); 150 ps at every register clock pin at typical | 0.204 ns worst tree pin, `clkbuf_4_11__f_clktap_north_C_net/A` (`check-clock-tree`); 114.0 ps worst register clock pin | 0.204 ns worst tree pin; 114.0 ps | closed |
| port-register arrival | within 0.15 ns of release 1.1's mean arrival at slow (2.066 ns `clk`, 0.672 ns `pclk`) | 2.186 ns (+0.120), 0.734 ns (+0.062) | 2.185 ns, 0.734 ns | closed |
| estimate against extraction | on the routed database before the ECO, worst setup at slow within 0.15 ns between the global-route estimate and the extraction | -0.381 ns extracted and -1.062 ns estimated, 0.681 ns apart (`scripts/compare_parasitics.tcl` on the route stage's database, its own global route after dropping the detailed wires in its session); on the worst extracted path the estimate reads +0.157 ns (section 3.3 of the run record) | -- | open: missed |
| APB clock | 50 MHz | met at every corner (+4.216 ns at slow on the flow's final extraction) | met at every corner | closed |
| data slew | 1.2 ns (Rev A), 0.8 ns (Rev B) | worst 0.775 ns at slow, `pinbuf_829/A` | worst 0.775 ns at slow, `pinbuf_829/A` | closed |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit | no pin over a limit | closed |
| port buffers | a buffer at every switching port | every port | every port | closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.110 ns at slow on `clk`, 0.078 ns on `pclk` (`check-clock-tree`, off the tree mean) | 0.110 ns on `clk`, 0.078 ns on `pclk` | closed |
| parasitics | every loaded net annotated | every net at every corner | every net at every corner | closed |
| antenna | ratio 200 | no net over | no net over | closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | 16.0 | closed |
| latency | at most 20 cycles | 14 in every run | 14 in every run | closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals) | the same (goals and `frozen`) | closed |
| outline, pins, grid, macros as in release 1.1 | the final DEF equal to 1.1's, section by section | die area, 315 pins, 2 special nets and 14 macros the same as in release 1.2's grid-stage DEF, rebuilt from 403b1c1 (`scripts/compare_def.py`); 1.2's final DEF equalled 1.1's in its release run | Rev A's, unchanged (`frozen`, `check-revb`) | closed |
| utilisation | 52% at the outline's sizing; the own check's band 47 to 57% | 55.05% of the core in cells and macros; 54.99% (`check-layout`) | 54.99% (`check-layout`) | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | the same | closed |
| DRC, LVS | no marker, no mismatch | both pass; the kit's main and extra rule decks (density is not checked by the command) | both pass | closed |
| static IR drop | 3% per rail | 0.61% on VDD, 0.58% on VSS at 116.84 mW | 0.61% on VDD, 0.58% on VSS at 116.83 mW | closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift (1,093 or 1,094 flops on `clk`, 330 on `pclk`), no control output unknown after reset; reset runs from three random start states (bench and gatesim) | 8 chains shift on Rev B's netlist | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | gatesim on Rev B's netlist, equiv, rtl, structure and crossings | closed |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 59,969 logic cells at W = 1, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | the same netlist | closed |
| coverage | 90% of lines and branches | 99.2% and 98.6% | -- | closed |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are proved to change no output (`make formal`) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7); changed since for the ID register's revision field (f1aa6b4, design review E1) and by the seven mends, each with a failing test | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area, no cell moved but beside a new one | -- | 1 of 89,554 instances (0.00%), an antenna diode; no hold buffer added, hold buffers 0.25% of the standard-cell area, all Rev A's; no unchanged cell moved (`check-revb`); the command's `frozen` check finds no change to ports, logic, clock tree, pins, outline or TopMetal1 | closed |

Every figure in the table is from release 1.3's run, `make signoff
SIGNOFF_FLAGS=--record` with the command at 4e3bd74
(`runs/2026-12-30-closed-run-flags.rst`, section 3): the command's run on
each revision unless a report or check is named. The estimate against the
extraction is `scripts/compare_parasitics.tcl` of 21bfb40 on that run's
route-stage database, and the outline row `scripts/compare_def.py` on its
final DEF. "closed" means met in that run, and "open" a miss that stands
as a row of `signoff/pending`.

Worst setup path of Rev A, `func` at the slow corner
(`build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt`): a read
of a candidate SRAM, whose clock-to-output is 5.46 ns at slow, through two
buffers into the store's read register. The register's clock arrives
0.34 ns before the SRAM's:

```
  2.4016 ^ u_cand_store.g_half[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
  7.8575 ^ u_cand_store.g_half[0].u_sram.u_macro/A_DOUT[16] (RM_IHPSG13_1P_64x64_c2_bm_bist)
  8.1788 ^ place27694/X (sg13g2_buf_4)
  8.4952 ^ place27693/X (sg13g2_buf_16)
  8.6295 ^ u_cand_store.read_word[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  9.2905 ^ u_cand_store.read_word[16]$_DFF_P_/CLK, then -0.2100 uncertainty,
          +0.0493 reconvergence pessimism, -0.3901 setup: required 8.7397
  slack +0.1102
```

## Status

Release 1.3 (the design and flow of 4e3bd74) is the release to use. It
signs off Rev A and Rev B with every target above met but the flow's own
estimate against the extraction, which was missed. Releases 1.2 (403b1c1), 1.1
(5a39145) and 1.0 (2872303) stay buildable from their commits; their
figures are in their run records.

What is open or weak in release 1.3 (figures from its run unless named):

- **The estimate against the extraction is missed.** On the route stage's
  database `scripts/compare_parasitics.tcl` read -1.062 ns on its own
  global route against -0.381 ns extracted, 0.681 ns apart (limit
  0.15 ns). On the worst extracted paths, into `low_by_place` of
  `g_slot[0].g_bank[2]`, the estimate was 0.54 ns optimistic, mostly in
  wires and the capture clock. The route stage's extraction lay 0.343 ns
  below the global-route stage's end (-0.038 ns), and the ECO's two passes
  closed it. The script's global route does not use the flow's layer
  adjustments, and no change was tried.
- **`bypass_data` and the tiles' `low_by_place` and `high_by_place`
  registers** were the worst paths before the ECO (`g_slot[0].g_bank[2]`,
  -0.381 ns on the route extraction). The broadcast stays a chain of repair
  buffers through all six channels, and three ways of placing its
  registers in the centre made it no faster
  (`runs/2026-12-30-closed-run-flags.rst`, section 2.2).
- **Total power is 116.84 mW, 1.36 mW under its limit** of 118.2 mW
  (release 1.2: 113.0 mW), with 25.98 mW in the clock network. The clock
  network's power by class and the costs of `scripts/report_clock_costs.tcl`
  were not measured on this release.
- **Rev B's ECO changed no cell** and added one antenna diode: Rev A's
  final database already meets Rev B's 0.8 ns slew and 60 ps hold.
- **The hand-off views were not compared with release 1.2's.** They pass
  `check-views`, and the integration datasheet (`doc/integration.rst`)
  gives release 1.3's figures, but release 1.2's views were not at hand
  for `scripts/compare_liberty.py`.
- **Rev B's worst data slew is 0.775 ns**, 25 ps under its 0.8 ns limit
  (`pinbuf_829/A`).
- **The testbench** does not reach the saturation of the store's 20-bit
  distance counters, and runs no configuration with W = 3.
- **The metal-only ECO stage and its trial** (`eco/`) are outside the
  build and CI, and run at commit 641780a, whose netlist the trial's patch
  names. The trial failed the command on six checks
  (`runs/2026-12-29-metal-eco-trial.rst`), which stay as the
  `barite_psr_trial` rows of `signoff/pending`.

RTL freeze is declared on the RTL of commit 9d53a8e (specification, section
8.4). Since then the RTL changed for the ID register's revision field
(f1aa6b4, design review finding E1) and for the seven mends, each with a
failing test and a reason in its commit message.

`make signoff` builds every stage that changed, starts the command's run on
Rev A, builds Rev B's ECO meanwhile, then starts the command's run on Rev B
and runs the project's own checks on both revisions beside it. The own
checks are the scan shift through every chain (`scripts/scan_shift.py`),
the four-state simulation after reset (`scripts/x_reset.py`), clock-tree
slew, skew and insertion delay (`scripts/check_clock_tree.tcl`),
utilisation (`scripts/check_utilisation.tcl`), the absence of TopMetal2 in
the GDS (`scripts/check_gds_layers.py`), the feed points of the
configuration (`scripts/power_sources.py`), the SBY proofs (`make formal`),
the hand-off views (`scripts/check_views.py`), the spare islands against
their plan (`scripts/check_spares.py`) and Rev B's change budget, moved
cells, macros and supply shapes (`scripts/check_revb.py`). `make
check-sim-mutants` and `make check-revb-damage` show those checks failing
on broken inputs. CI runs the function checks of `signoff`, the flow
through placement, `signoff run --early` and the floorplan check
(`scripts/check_floorplan.tcl`).

The layout picture at the top shows Rev A's final database with its metal
fill, drawn by `flow/layout_image.py` in release 1.3's run as
`build/barite_psr/reports/8_final.png`. `doc/images/barite_psr_revb_final.png`
shows Rev B's final database, drawn by the same script in the same run as
`build/barite_psr_revb/reports/8_final.png`. The spare islands are marked
in red in `doc/images/barite_psr_spares.png` (`scripts/spare_picture.py`
on the clock-tree database of 8d2959c's build): six columns of full
islands in the spine, two rows over each macro column in the north band,
and four one-row islands along each channel.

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
| `make check-layout`, `check-scan-shift`, `check-x-reset`, `check-revb`, `check-spares` | the project's own checks alone; `check-spares-damage` shows the spare check failing on a DEF with one spare moved |
| `make trial-eco`, `trial-signoff`, `trial-check` | the metal-only ECO of `eco/trial/patch.txt` on a copy of Rev B's final database, the command's run on it, and the trial's own bench and model checks (not a release, outside `make signoff`) |
| `scripts/buffer_chains.py FINAL.v FINAL.def PATTERN...` | by hand: the repair-buffer tree behind named registers (buffers, depth, loads, longest path) |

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
| `eco/` | Rev B: the ECO script, its constraints and `revb.mk`; the metal-only ECO stage (`metal_eco.tcl`, `metal_eco.mk`) and its trial change (`trial/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits, `pending` |
| `doc/` | specification, interface specification, design review, integration datasheet |
| `runs/` | run table and run records |

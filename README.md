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

Release 1.2 is commit 403b1c1. `make signoff SIGNOFF_FLAGS=--record`, with
the Makefile's default thread counts (eight for the flow and eight for each
run of the command), ran in a clone of that commit whose build folder began
empty, from 04:47 to 08:17 on 2026-12-28. It built every stage of Rev A
from synthesis, Rev B's ECO, the hand-off views and the project's own
checks, and ran the command on each revision
(`runs/2026-12-28-release-1.2-second-run.rst`). "release 1.2" in the table
names that run. An earlier run of release 1.2, at commit b87123f, signed off
both revisions but missed the flow's own target for the estimate against
the extraction (0.184 ns against 0.15 ns, `runs/2026-12-28-release-1.2.rst`);
403b1c1 adds the head buffers of the clock trunk that close it
(`runs/2026-12-28-estimate-attempts.rst`) and changes nothing else in the
flow. Releases 1.1 (5a39145) and 1.0 (2872303) stay buildable from their
commits; release 1.1's table is kept in its run record
(`runs/2026-12-27-release-1.1.rst`, section 9).

**Main holds mended RTL that is not signed off.** Commits 5b155da, 1fff739
and 3a47eb4 mend seven faults of the sequencer, the candidate store and the
register block: frame-end slots stopped once the next frame began, a full
queue of closed runs and slot compares modulo 4,096 stopped or misplaced
lists, `SET_BUSY` read 0 just after `rst_n`, and a closed run's flags could
mark an entry already judged, so that the pixel 128 places on took an old
list. The testbench has a test for each (8613a18, 7383577, adf4146). On
the RTL and bench of adf4146 the command's `lock`, `design`, `bench`,
`coverage` and `mutants` pass (coverage 99.2% of lines and 98.6% of
branches, mutants 29 of 30 and 18 of 20, the three survivors those that
`make formal` proves).

No layout of 3a47eb4's store has run to the end yet. The last full run of
the mended RTL, `make signoff SIGNOFF_FLAGS=--record` in a clone of c04d756
(the six earlier mends, `runs/2026-12-30-frozen-outline.rst`), failed Rev A
with `electrical` (two repair-buffer inputs at 1.251 ns of slew against
1.2 ns) and setup open at -0.041 ns on one `bypass_data` path, and both
revisions' `goals` on a pending row of the former die size, since removed.
Rev B's setup passed at +0.062 ns, and every own check of that run passed.
Since then Rev A's ECO splits long nets
left over a slew limit (7d65e90). A run of that flow with all seven mends,
`make signoff SIGNOFF_FLAGS=--record` in a clone of 8f63fc0
(`runs/2026-12-30-closed-run-flags.rst`), reached the route stage (route
extraction -0.381 ns at slow) and stopped in its ECO stage on a name
look-up of the long-net split, since mended and not yet run. It has no
final database and no run of the command. Its route-stage layout is
`doc/images/barite_psr_8f63fc0_route.png`. Rev A's `slack` and
`electrical` stay open as rows of `signoff/pending`.

The metal-only ECO stage and its trial (`eco/`) are outside the build and
CI, and run at commit 641780a, whose netlist the trial's patch names
(`runs/2026-12-29-metal-eco-trial.rst`).

Before the mends, main held the work towards release 1.3, which is **not signed off**: spare
cells in the base layers, the ID register's revision field from kept tie
cells, a hold on the clocks' mean arrival in the ECO, and a metal-only ECO
stage with a trial change that is not released (specification, sections
4.5, 7.6 and 8.6). Its second release run, of commit 641780a, gave SIGNOFF
PASS on both revisions, but two own checks of the same run failed
(`formal` and `check-spares`), so it is not a release
(`runs/2026-12-28-release-1.3-second-run.rst`). With their fixes (4973559)
both checks passed in the full run of c04d756. The table below is release 1.2's, and 1.2 is the
release to use.

Both revisions of release 1.2 are **signed off** by its release run, and
every own check in it passed:

```
SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
make signoff: every check passed
```

`signoff run --release` then passed on both revisions' databases, in the
same clone brought to commit cd5cab5 (which changes `signoff/pending` and
documents only) and with the figures that `--record` had written into
`runs/signoff.csv` (the file committed here):

```
SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults
```

At release 1.2, `signoff/pending` held no row. The hand-off views of both revisions pass
`check-views` (`doc/integration.rst`, section 7).

| Target | Specification | Rev A | Rev B | State |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | +0.212 ns at slow, +2.005 typical, +2.566 fast in `func`; +33.548 ns at slow in `shift` | +0.210 ns at slow, +2.005 typical, +2.565 fast in `func`; +33.549 ns at slow in `shift` | closed |
| setup margin | at least +0.050 ns at slow in `func`, by sign-off | +0.212 ns; worst path `capture_select[12]` into `candidate_low[19]` of `g_slot[1].g_bank[0]` | +0.210 ns, the same path; +0.2101 ns on the ECO's final extraction, whose closing check fails below +0.050 ns | closed |
| hold | slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty | +0.185, +0.111, +0.056 ns at slow, typical, fast | +0.164, +0.091, +0.036 ns at slow, typical, fast | closed |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 102 ps at `A_DIN[21]` of `g_slot[0].g_bank[0]` (finish stage, `reports/8_final.macro_hold.txt`) | no input needed a change; the worst has 83 ps of slack under Rev B's 60 ps (`reports/8_final.macro_hold.txt` of Rev B) | closed |
| ECO passes | Rev A's ECO closes in at most two passes | two; the first ended at +0.125 ns, the second at +0.212 ns on their extractions | one pass | closed |
| clock network power | at most 27.0 mW at the `workload` activity (the command's `power`, typical) | 24.25 mW | 24.25 mW | closed |
| total power | at most 118.2 mW, release 1.0's | 113.0 mW | 113.0 mW | closed |
| clock tree: spread of `clk` | every sink within 0.40 ns at slow on the final database, flow's extraction | 0.273 ns, 7,440 sinks from 2.179 to 2.452 ns (`check-clock-tree`) | 0.274 ns (`check-clock-tree` on Rev B) | closed |
| clock tree: insertion | register tree's mean at most 2.5 ns at slow | 2.300 ns over the free registers, 2.317 ns over all sinks (`check-clock-tree`) | 2.299 ns | closed |
| clock slew | 0.45 ns at every tree pin at slow (sign-off 0.5 ns); 150 ps at every register clock pin at typical | 0.255 ns worst tree pin, `clkbuf_3_5__f_clktap_W0_net/A` (`check-clock-tree`); 115.1 ps worst register clock pin | 0.255 ns worst tree pin; 115.0 ps | closed |
| port-register arrival | within 0.15 ns of release 1.1's mean arrival at slow (2.066 ns `clk`, 0.672 ns `pclk`) | 2.207 ns (+0.141), 0.725 ns (+0.053) | 2.206 ns, 0.725 ns | closed |
| estimate against extraction | on the routed database before the ECO, worst setup at slow within 0.15 ns between the global-route estimate and the extraction | -0.036 ns on a global route of its own, -0.072 ns extracted, 0.036 ns apart (`scripts/compare_parasitics.tcl`; the route stage's report read -0.076 ns); the first run of 1.2: 0.211 ns (0.184 ns on its route stage's report); release 1.1: 1.07 ns | -- | closed |
| APB clock | 50 MHz | met at every corner | met at every corner | closed |
| data slew | 1.2 ns (Rev A), 0.8 ns (Rev B) | worst 0.825 ns at slow, `_059013_/A1` | worst 0.738 ns at slow, `_060061_/A1` | closed |
| macro pin limits | the kit's Liberty slew and load | no pin over a limit | no pin over a limit | closed |
| port buffers | a buffer at every switching port | every port | every port | closed |
| port-register skew | 3% of the period or 500 ps with macros | 0.122 ns at slow on `clk`, 0.088 ns on `pclk` | 0.121 ns on `clk`, 0.088 ns on `pclk` | closed |
| parasitics | every loaded net annotated | every net at every corner | every net at every corner | closed |
| antenna | ratio 200 | no net over | no net over | closed |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | 16.0 | closed |
| latency | at most 20 cycles | 14 in every run | 14 in every run | closed |
| outline | 1.6:1, long edge north, 4,476,000 to 4,732,000 um2 | 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals) | the same (goals and `frozen`) | closed |
| outline, pins, grid, macros as in release 1.1 | the final DEF equal to 1.1's, section by section | die area, 315 pins, 2 special nets and 14 macros the same (`scripts/compare_def.py` against 1.1's final DEF) | Rev A's, unchanged (`frozen`, `check-revb`) | closed |
| utilisation | 52% | 53.50% of the core in cells and macros; 53.42% (`check-layout`) | 53.50%; 53.42% (`check-layout`) | closed |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | the same | closed |
| DRC, LVS | no marker, no mismatch | both pass; the kit's main and extra rule decks, 862 rules (density is not checked by the command) | both pass | closed |
| static IR drop | 3% per rail | 0.61% on VDD, 0.58% on VSS at 113.0 mW | 0.61% on VDD, 0.58% on VSS at 113.0 mW | closed |
| scan, reset | every chain shifts, no unknown control output; reset from a random start | 8 chains shift, no control output unknown after reset; reset runs from three random start states (bench and gatesim) | 8 chains shift on Rev B's netlist | closed |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | gatesim on Rev B's netlist, equiv, rtl, structure and crossings | closed |
| size | about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000 | 58,241 logic cells at W = 1, buffers and ties aside (the command's bound 96,000); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6) | the same netlist | closed |
| coverage | 90% of lines and branches | 98.8% and 98.75% | -- | closed |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors are proved to change no output (`make formal`) | -- | closed |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7); release 1.2 changes no RTL | the same RTL | closed |
| Rev B changes | at most 4% of instances added or resized, hold buffers under 10% of the cell area, no cell moved but beside a new one | -- | 7 of 84,536 instances (0.01%), all added, no hold buffer among them; hold buffers 0.25% of the standard-cell area, all Rev A's; no unchanged cell moved (`check-revb`); the command's `frozen` check finds no change to ports, logic, clock tree, pins, outline or TopMetal1 | closed |

Every figure in the table is from the release run (release 1.2, commit
403b1c1, `runs/2026-12-28-release-1.2-second-run.rst`): the command's run on
each revision unless a report or check is named, and
`scripts/compare_def.py` and `scripts/compare_parasitics.tcl` run by hand on
that run's final and routed databases. "closed" means met in that run.

The clock network by class at the `workload` activity, from the command's
power run of each release (`scripts/clock_power_table.py`; count, area in
um2, power in mW):

| Class | Release 1.1 | Release 1.2, first run (b87123f) | Release 1.2 |
|---|---|---|---|
| trunk and region buffers (1.2: with the trunk's delay chains and head buffers) | 799, 23,832, 19.10 | 707, 12,020, 11.28 | 723, 12,637, 11.60 |
| gates and clones | 1,857, 57,279, 6.15 | 1,857, 57,279, 6.10 | 1,857, 57,279, 6.11 |
| leaf buffers | 1,145, 10,387, 6.08 | 574, 5,207, 4.90 | 574, 5,207, 4.90 |
| delay pads | 1,857, 16,847, 7.18 | 224, 2,032, 0.81 | 437, 3,964, 1.61 |
| dummy loads | 391, 4,202, 1.06 | 0, 0, 0 | 0, 0, 0 |
| macro clock buffers | 14, 102, 0.04 | 14, 102, 0.04 | 14, 102, 0.04 |
| all | 6,063, 112,649, 39.61 | 3,376, 76,640, 23.13 | 3,605, 79,189, 24.25 |

In every release 4,575 of the 7,748 register clock pins (59.0%) lie behind
a clock gate, and the gated registers are clocked in 26.5% of the cycles on
average (the gates' GCLK over their CLK toggle rate in the command's
activity).

Other costs on each release's final database (`scripts/report_clock_costs.tcl`,
slow corner, `func`):

| Figure | Release 1.1 | Release 1.2, first run | Release 1.2 |
|---|---|---|---|
| worst 100 setup paths: loss to a capture clock earlier than the launch | mean 0.219 ns, largest 0.391 ns | mean 0.268 ns, largest 0.439 ns | mean 0.250 ns, largest 0.401 ns |
| hold and delay cells | 149, 2,281 um2 | 186, 2,898 um2 | 191, 2,990 um2 |
| clock buffers and inverters | 3,815, 51,168 um2 | 1,519, 19,361 um2 | 1,748, 21,911 um2 |
| clock gates (with the gate clones) | 1,857, 57,279 um2 | 1,857, 57,279 um2 | 1,857, 57,279 um2 |
| power at the `workload` activity | 128.3 mW, clock network 39.6 mW | 111.8 mW, clock network 23.1 mW | 113.0 mW, clock network 24.3 mW |

Worst setup path of Rev A, `func` at the slow corner (release 1.2,
`build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt`): a
`capture_select` register in the north band's east part, along a chain of
repair buffers, to a tile's `candidate_low` register in the spine's north
half, whose clock arrives 0.21 ns before the launch:

```
  2.2993 ^ capture_select[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  3.0072 ^ capture_select[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
  3.7381 ^ place28505/X (sg13g2_buf_2)
  ...
  6.9364 ^ place28482/X (sg13g2_buf_1)
  7.0907 v _090285_/Y (sg13g2_nor3_1)
  ...
  8.6274 v g_slot[1].g_bank[0].u_tile.candidate_low[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  9.3269 ^ g_slot[1].g_bank[0].u_tile.candidate_low[19]$_DFFE_PP_/CLK, then -0.2100 uncertainty,
          +0.0524 reconvergence pessimism, -0.3294 setup: required 8.8399
  slack +0.2124
```

Rev B's worst setup path is the same path, at +0.2101 ns, 2 ps worse: the ECO rerouted the nets around its one repeater and six diodes, and the launch and capture clocks are Rev A's.

## Status

Release 1.2 (commit 403b1c1) is the signed-off release. It signs off Rev A
and Rev B with every target above met. Releases 1.1 (5a39145) and 1.0
(2872303) stay buildable from their commits.

Main's own state, towards release 1.3 (figures from the runs named):

- **Release run of 641780a** (`make signoff SIGNOFF_FLAGS=--record` in a
  clean clone, default threads, 22:19 to 00:53): the command passed both
  revisions (`SIGNOFF PASS barite_psr: 29 passed`, `SIGNOFF PASS
  barite_psr_revb: 30 passed`). Rev A: setup +0.214 ns at slow in `func`,
  hold +0.240 / +0.138 / +0.069 ns, 114.74 mW, 25.43 mW in the clock
  network, IR drop 0.62%, `clk` 2.1846 ns and `pclk` 0.7453 ns mean arrival
  (release 1.2: 2.207 and 0.725), `clk` spread 0.372 ns (limit 0.40; 1.2:
  0.273), ECO closed in two passes. Rev B: +0.209 ns, hold at fast
  +0.051 ns, 6 cells added (`check-revb`). The final DEF's outline, pins,
  grid and macros equal 1.2's (`scripts/compare_def.py`). Spares: 1,960
  cells, 2.07% of the standard-cell area, largest distance 197.3 um
  Manhattan and 139.7 um straight-line, utilisation 54.02% with and 53.46%
  without them. Neither `capture_select[12]`'s nor `bypass_data`'s
  repair-buffer tree is longer than in 1.2. **Failed own checks:** `formal`
  (two proofs lacked `psr_const_bit.sv` since f1aa6b4) and `check-spares`
  on both revisions (`spare_05_flop_0` PLACED at its planned place after the
  route stage's antenna repair). Fixed in 4973559; both passed in the full
  run of c04d756.
- **`clk`'s and `pclk`'s mean arrival** are held by Rev A's ECO since
  7a6bd9c to 7c6fcce: a trunk delay buffer out of a region far later than
  the rest, the clock root's master, trunk delay buffers, and `pclk`'s tree
  buffers one drive up (`runs/2026-12-28-clk-mean-hold.rst`). In the run
  above they ended 0.022 ns below and 0.020 ns over release 1.2's.
- **The metal-only ECO stage** (`eco/metal_eco.tcl`) made the trial patch
  on the early build's routed database (11 spares, 19 nets, clean routing).
  On the Rev B database of 641780a's run, `make trial-signoff` took 11
  spares of island 85 and rerouted 19 nets; `frozen` passed, but the
  command failed the trial (`SIGNOFF FAIL barite_psr_trial: 25 passed;
  failed: routing, drc, lvs, slack, electrical, record`): shorts and
  spacing to metal fill that the stage did not remove, an LVS short with a
  tie net's old wire, setup -0.033 ns into the spare flop, fanout 9 on two
  tapped drivers and 1.034 ns of slew on a 168 um tap
  (`runs/2026-12-29-metal-eco-trial.rst`). The trial is not a release.
  Open.
- **Not run on 1.3:** `signoff run --release` and the estimate against
  the extraction (`scripts/compare_parasitics.tcl`).
- **`signoff/pending`** holds the trial's six failed checks
  (`barite_psr_trial:routing`, `drc`, `lvs`, `slack`, `electrical`,
  `record`) and Rev A's `barite_psr:slack` and `barite_psr:electrical` from
  c04d756's run of the mended RTL, with their figures.

![Rev A's final database in the run of 641780a](doc/images/barite_psr_1.3_641780a_final.png)

The picture above is Rev A's final database in the second release run of
1.3 (641780a; `flow/layout_image.py`, as `build/barite_psr/reports/8_final.png`
of that run). That run is not a release. Short excerpts of its logs and of
the trial are in `runs/2026-12-28-release-1.3-second-run.excerpts.txt`.

![Spare islands of 8d2959c's clock-tree database](doc/images/barite_psr_spares.png)

The picture marks the 88 islands in red on the clock-tree database of the
unfinished `make signoff` of 8d2959c (`scripts/spare_picture.py`): six
columns of full islands in the spine, two rows over each macro column in
the north band, and four one-row islands along each channel.

What is left open or weak in release 1.2 (figures from its release run
unless a trial is named):

- **The registers' mean arrival of `clk` stands 9 ps inside its
  allowance**: 2.207 ns against release 1.1's 2.066 ns plus 0.15 ns. The
  head buffers added about 0.13 ns to every trunk line; the delay chains and
  the ECO's balance took back part of it. A later change to the trunk has
  no room left here.
- **The route stage's own estimate lacks the routes of many pins** after
  the antenna rounds (`EST-0026`, printed 1,000 times in its log), so its
  report is given beside `scripts/compare_parasitics.tcl`'s figure, not
  judged. On the first run's database the two differed by 0.027 ns, on the
  spacing-rule trial by 0.149 ns (`runs/2026-12-28-estimate-attempts.rst`).
  `flow/route.tcl` was not changed.
- **The region trees' first levels still add 0.02 to 0.04 ns each** to the
  estimate's error on the clock. A spacing rule on the clock tree took the
  gap to 0.004 ns together with the head buffers in a trial, and stays out
  of the flow; its cost was not measured.
- **The head buffers cost 1.12 mW**: 13 more `sg13g2_buf_16` and 437 pads
  instead of 224, since the spine's and the north band's latest sinks stood
  further from the pads' target.
- **The ECO's region balance costs latency and setup.** It put eight
  buffers in front of seven regions' roots; the 100 worst setup paths lose
  0.250 ns on average to an earlier capture clock (release 1.1: 0.219 ns).
- **Two data pins** (`_059013_/A1` and `place25711/A`, 0.82 ns) stay over
  the flow's own 0.8 ns slew bound in Rev A, against Rev A's limit of
  1.2 ns. Rev B's ECO puts a repeater on `net25712`.
- **`pclk`'s registers arrive 0.053 ns later** than in release 1.1
  (0.725 ns at slow): its tree is built in the same call as `clk`'s, with
  the small buffers; a second builder call for it stopped with CTS-0065.
- The `bypass_data` broadcast stays a chain of repair buffers about 5 mm
  long through all six channels.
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
views (`scripts/check_views.py`), the spare islands against their plan
(`scripts/check_spares.py`, from commit f1aa6b4) and Rev B's change budget,
moved cells, macros and supply shapes (`scripts/check_revb.py`). `make check-sim-mutants`
and `make check-revb-damage` show those checks failing on broken inputs. CI
runs the function checks of `signoff`, the flow through placement,
`signoff run --early` and the floorplan check
(`scripts/check_floorplan.tcl`).

The layout picture shows Rev A's final database with its metal fill,
drawn by `flow/layout_image.py` in the release run of 403b1c1 (release 1.2) as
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

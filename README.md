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

The design has been taken to GDS twice. The second pass (flow commits
089051e to b57d0f3 on the RTL of 9d53a8e, 2026-12-26,
`runs/2026-12-26-eco-pass.rst`) added port buffers, moved the gated trees'
roots beside their gates and repairs slew, setup and hold on the routed and
extracted database in a new ECO stage. `make signoff SIGNOFF_FLAGS=--record`
ran whole on commit b57d0f3 (figures in `runs/signoff.csv`). That run is not
signed off: setup misses by 0.110 ns at the slow corner, one macro pin is
over its slew limit and one over its load limit, one clock pin is over the
typical-corner clock slew limit and one net has partial parasitics. Each
stands in `signoff/pending` with its figure. Everything else passes,
hold at every corner included. RTL freeze is declared (below). The ECO stage
was changed twice after that run; a trial of the committed stage (c2a592a)
on a copy of the same routed database, checked by `signoff run --only
parasitics,slack,electrical,clocks`, read setup -0.063 ns with one macro pin
over its slew limit. The committed flow has not been through a whole
`make signoff` run.

| Target | Specification | Measured | State | Commit and run |
|---|---|---|---|---|
| core clock, setup | 138.24 MHz (7.2338 ns), slack 0 | -0.110 ns at the slow corner in `func` (10 endpoints, TNS -0.376 ns), broadcasts of `bypass_data` into gated tile trees; met at typical and fast and in `shift` | open | `make signoff`, b57d0f3 |
| hold | slack 0 at every corner, 40 ps uncertainty | met at slow, typical and fast in `func` and `shift` | closed | `make signoff`, b57d0f3 |
| R8 hold margin at the macro inputs | 70 ps over sign-off's 40 ps | 57 ps at the worst macro input, on the flow's extraction (`reports/8_final.macro_hold.txt`) | open | finish stage, b57d0f3 |
| APB clock | 50 MHz | met at every corner | closed | `make signoff`, b57d0f3 |
| macro pin limits | the kit's Liberty slew and load | one pin over its slew (`A_DIN[33]`, 0.6725 ns against 0.5952) and one over its load (`A_DOUT[43]`, 64.88 fF against 64), at slow; 167 and 10 in the first pass | open | `make signoff`, b57d0f3 (electrical) |
| port buffers | a buffer at every switching port | every port | closed | `make signoff`, b57d0f3 (electrical) |
| clock-pin slew at typical | 150 ps | 188.27 ps at one flop (`u_cand_store.read_word[5]`), on a branch net that also feeds two macro clock buffers | open | `make signoff`, b57d0f3 (clocks) |
| parasitics | every loaded net annotated | one net (`net31519`) partial, already so after the route stage; cause not read | open | `make signoff`, b57d0f3 (parasitics); `signoff run --only parasitics` on `7_route.odb` |
| antenna | ratio 200 | no net over | closed | `make signoff`, b57d0f3 |
| throughput | 16 cycles a pixel | 16.0 (`workload`) | closed | `make signoff`, b57d0f3 |
| latency | at most 20 cycles | 14 in every run | closed | `make signoff`, b57d0f3 |
| outline | 1.6:1, long edge north | 2,721.60 x 1,701.00 um, 1.600000:1 | closed | `.ci/run` on a clean clone of 089051e, `check_floorplan` |
| utilisation | 52% | 53.08% of the core in cells and macros after routing | closed | `make signoff`, b57d0f3 (`check-utilisation`) |
| routing | signals Metal1 to Metal5, nothing on TopMetal2 | router violations 0, no TopMetal2 shape | closed | `make signoff`, b57d0f3 (routing, `check-gds-layers`) |
| DRC, LVS | no marker, no mismatch | both pass, the kit's main and extra rules included (862 rules, 2,646 s) | closed | `make signoff`, b57d0f3 |
| clock slew | 0.5 ns at every tree pin | every pin at or under 0.5 ns, both corners and modes (1.12 ns in the first pass) | closed | `make signoff`, b57d0f3 (`check-clock-tree`) |
| port-register skew | 3% of the period or 500 ps with macros | 0.460 ns at slow on `clk` (439 port registers), 0.036 ns on `pclk`; `check-clock-tree` measures and lists them | closed | `make signoff`, b57d0f3 (clocks) |
| static IR drop | 3% per rail | 0.62% on VDD and 0.60% on VSS at 115.6 mW, fed only at the ends of the TopMetal1 straps | closed | `make signoff`, b57d0f3 (ir) |
| scan, reset | every chain shifts, no unknown control output | 8 chains shift, no control output unknown after reset | closed | `make signoff`, b57d0f3 (`check-scan-shift`, `check-x-reset`) |
| function, equivalence, crossings | pass | gatesim, equiv, rtl, structure and crossings pass | closed | `make signoff`, b57d0f3 |
| size | about 32,000 cells | 58,241 logic cells at W = 1, buffers and ties aside (the command's bound 96,000); the locked limit plans 64,000 | open (`lock-cells`) | `make signoff`, b57d0f3 (size) |
| coverage | 90% of lines and branches | 98.8% and 98.8% | closed | `make signoff`, b57d0f3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | closed | `make signoff`, b57d0f3 |
| RTL freeze | declared after the first full pass | declared on the RTL of 9d53a8e (specification, section 8.4) | closed | 462ecf7 |
| Rev B | 60 ps hold, 0.8 ns slew, at most 4% of instances added or resized | not started, no run | open | -- |

## Status

The design is **not signed off**. Both passes to GDS ran the whole
`signoff` run in modes `func` and `shift`; `signoff/pending` lists every
miss of the second with its figure, and `runs/2026-12-26-eco-pass.rst`
gives the causes read from the reports. The setup miss is clock skew on the
`bypass_data` broadcasts: the register tree clocks the broadcast registers
at 3.32 ns and the gated tile trees their loads at 2.56 ns, and a 0.70 ns
hold delay cell sits at the broadcast's root. The next pass balances the
gated trees against the register tree, which the tree builder does not do.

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

The layout picture shows the routed design after the ECO stage of b57d0f3,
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
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish` | one stage of the flow, rebuilt when its inputs' content changes; `eco` extracts the routed database and repairs slew, setup and hold on it in two passes |
| `make signoff` | every stage that changed, the project's own checks on the final layout and the whole sign-off; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-layout`, `check-scan-shift`, `check-x-reset` | the project's own checks alone |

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

.. ----------------------------------------------------------------
.. 2026-12-27-release-1.1.rst  Release 1.1 from a clean clone
.. ----------------------------------------------------------------

================================
Release 1.1 from a clean clone
================================

Release 1.1 replaces the clock trees with those of the design
specification, section 4.5 (``runs/2026-12-27-clock-tree-design.rst``),
and runs Rev A's ECO stage in four passes. This record covers its release
run, the release bars on both revisions and the figures before and after.
Figures are at the slow corner in mode ``func`` unless noted. Longer
excerpts of the reports are in ``runs/2026-12-27-release-1.1.excerpts.txt``.

1 The release run
=================

The run was made in a clone of commit 5a39145 with an empty build folder of
its own and the Makefile's default thread counts (``FLOW_JOBS`` 8,
``SIGNOFF_JOBS`` 8):

.. code-block:: text

    git clone <project> rel12             # at 5a39145
    ln -s <empty folder> rel12/build
    make signoff SIGNOFF_FLAGS=--record   # 17:59 to 20:50

No stage was built before, at this commit or any other. Every stage ran
once, from synthesis to Rev B's final step, with the times below.

=====================  =========  ==============================================
Stage                  Finished   Note
=====================  =========  ==============================================
synthesis to scan      18:01
grid                   18:01
placement              18:10      database byte-identical to release 1.0's
clock tree             18:12      byte-identical to the full pass of 70728cd
global route           18:18
route                  18:52      byte-identical to the full pass of 70728cd
ECO, four passes       19:55
finish and GDS         19:57
Rev B                  20:09      one pass
=====================  =========  ==============================================

2 Rev A
=======

2.1 ECO passes
--------------

Each ECO pass repairs on placement estimates with a setup margin of
0.20 ns, routes, and is judged on its own extraction. The passes gave, in
ns:

=======================  ========  ========  ========  ===========
Point                    Setup     TNS       Hold      New or
                         slow                fast      resized
=======================  ========  ========  ========  ===========
routed (start)           -1.025    -11.879   -0.072    --
pass 1, extracted        -0.338    -1.461    +0.010    211
pass 2, extracted        -0.097    -0.154    +0.031    38
pass 3, extracted        +0.023    0.000     +0.031    9
pass 4, extracted        +0.204    0.000     +0.035    6
final (after fill)       +0.204    0.000     +0.043    --
=======================  ========  ========  ========  ===========

The first three passes repeated trial e2 of the clock-tree record exactly
(the same summaries, byte for byte), and the fourth came within 2 ps of
trial e4, which had started from e2's ECO database in a session of its
own. Each of the last three passes ended with the same five data pins over
the flow's own 0.8 ns slew bound
(``reports/8_final.limits.txt``), under sign-off's 1.2 ns for Rev A::

    place27271/A                            0.80    0.87   -0.07 (VIOLATED)
    _062395_/A1                             0.80    0.84   -0.04 (VIOLATED)

The flow's final summary (``reports/8_final.summary.txt``)::

    slow  setup WNS    0.204 TNS      0.000   hold WNS    0.177 TNS      0.000
    fast  setup WNS    2.563 TNS      0.000   hold WNS    0.043 TNS      0.000
    fast  hold clk              0.055  g_slot[0].g_bank[0].u_tile.u_sram.u_macro/A_DIN[51]

The macro data and address inputs keep 95 ps of hold slack over sign-off's
40 ps at ``A_DIN[51]`` of ``g_slot[0].g_bank[0]``
(``reports/8_final.macro_hold.txt``), against design review R8's 70 ps.

2.2 Clock tree
--------------

``check-clock-tree`` of ``make signoff`` judged the final database with
the flow's extraction::

    sinks             count     min     max    mean  spread
    free registers     3075   2.025   2.276   2.171   0.250
    gated registers    4351   2.024   2.303   2.168   0.280
    macros               14   2.071   2.206   2.139   0.135
    all                7440   2.024   2.303   2.169   0.280
    PASS clk_spread     0.280 ns between the earliest and the latest of 7440 sinks, limit 0.400
    PASS clk_insertion  mean 2.171 ns over the free registers and 2.169 over all sinks, limit 2.500
    clk    func   slow    18933       0.174     0.425  clkload16/A (load)
    PASS clock_slew     every clock-network pin at or under 0.45 ns

The worst tree pin, 0.425 ns at the input of a dummy load, is the same pin
as on trial e2's final database, where it had 0.344 ns. The 81 ps between
them came with the fourth ECO pass; its cause was not traced.

2.3 The command's run on Rev A
------------------------------

The command's run began as soon as the GDS was written, beside Rev B's
ECO, and gave::

    PASS  rtl          6 of 6 items passed, 609 s
    PASS  lvs          11 of 11 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 819 s
    PASS  drc          3 of 3 items passed, 2335 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=128.33 period_ns=7.2338 setup_slack_ns=0.20171 hold_slack_ns=0.04693 ...
    SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.202 / +1.900 / +2.576 ns and hold +0.188 / +0.104 / +0.047 ns at
slow / typical / fast in ``func``; setup +33.480 ns and hold +0.047 ns in
``shift``; worst data slew 0.870 ns at ``place27271/A`` against 1.2 ns;
worst register clock-pin slew at typical 108.7 ps; port skew 0.097 ns on
``clk`` and 0.090 ns on ``pclk``; IR drop 0.688% on VDD and 0.657% on VSS;
128.3 mW at the ``workload`` activity. The flow's final extraction read
+0.204 ns, 2 ps from sign-off.

The worst setup path is no longer a tile path or a broadcast. It runs from
the ingress's ``word_valid`` register in the north band through the
candidate store's write control into ``A_WEN`` of the east candidate macro,
+0.2017 ns: its launch clock arrives at 2.194 ns and the macro's ``A_CLK``
at 1.874 ns, 0.32 ns earlier. The next paths are the tiles' ambient select
(``index_last`` into ``net``) at +0.204 to +0.237 ns.

3 Before and after
==================

``scripts/report_clock_costs.tcl`` on each release's final database
(slow corner, ``func``, the flow's extraction), and the command's power:

=====================================================  ====================  ====================
Figure                                                 Release 1.0           Release 1.1
=====================================================  ====================  ====================
setup slack, Rev A, sign-off                           +0.019 ns             +0.202 ns
100 worst setup paths: loss to an earlier capture      mean 0.298 ns,        mean 0.219 ns,
                                                       largest 0.500 ns      largest 0.391 ns
hold and delay cells                                   470, 7,490 um2        149, 2,281 um2
clock buffers and inverters                            2,244, 80,255 um2     3,815, 51,168 um2
clock gates, with the clones                           46, 1,419 um2         1,857, 57,279 um2
power, ``workload``                                    118.2 mW              128.3 mW
clock network power                                    29.3 mW               39.6 mW
sinks of ``clk``, spread and mean                      0.851 ns, 2.658 ns    0.280 ns, 2.169 ns
=====================================================  ====================  ====================

All 100 worst paths still lose to an earlier capture clock, 0.22 ns on
average; about 0.2 ns of that is the 5% derate on the clock paths that
share only the trunk (``runs/2026-12-27-clock-tree-design.rst``). The clock
cells take 108,447 um2 against 81,674 um2, most of it in the gate clones
(``sg13g2_slgcp_1``), and the hold cells a third of 1.0's, because the
tree no longer spreads 0.85 ns.

``scripts/compare_def.py`` on the final DEFs of both releases::

    PASS units          1000
    PASS die area       ( 0 0 ) ( 2721600 1701000 )
    PASS pins           315 the same
    PASS special nets   2 the same
    PASS macros         14 the same
    PASS compare_def: every section the same

``scripts/def_figures.py`` prints the same outline, macro, pin and strap
figures for both DEFs.

4 Rev B
=======

``make revb`` ran ``eco/revb.tcl`` on Rev A's final database at eight
threads, beside the command's run on Rev A. None of the 1,004 macro data
and address inputs failed Rev B's hold on Rev A's database, and pass 1
ended clean on its extraction::

    revb: repeater, 3 cells added or resized
    revb: 5 new or resized cells, 86916 cells held in place
    revb: pass 1 ends clean on its extraction
    revb: setup slack 0.1790 ns at slow in func on the final extraction, target 0.050 ns

The five changes are three ``sg13g2_buf_8`` repeaters on nets with loads
381 to 564 um from their drivers, one ``sg13g2_buf_2`` that repairs slew,
and one capture flop under a macro output made ``sg13g2_sdfrbpq_2``
(``reports/revb.changes.txt``). ``make check-revb`` compared the result
with Rev A's final database::

    PASS changed cells  4 added, 1 resized, 0 removed; 5 of Rev A's 86931 cells (0.01%), limit 4%, none removed
    PASS hold buffers   149 cells, 2280.7 um2 of 1225153.6 um2 of standard cells (0.19%), limit 10%; Rev B added 0 (0.0 um2)
    PASS moved cells    0 unchanged cells moved, 0 of them farther than 20 um and 2 rows from an added or resized cell
    PASS macros         14 in Rev A, 14 in Rev B, 0 added, removed, moved, turned or changed
    PASS supply shapes  shapes of Rev A: VDD 39341, VSS 40058; 0 nets changed

The command's run on Rev B started once Rev B was built, and gave::

    PASS  frozen       8 of 8 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 648 s
    PASS  lvs          11 of 11 items passed, 865 s
    PASS  drc          3 of 3 items passed, 2432 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.179 / +1.899 / +2.577 ns and hold +0.168 / +0.084 / +0.027 ns at
slow / typical / fast in ``func`` under 60 ps of hold uncertainty; worst
data slew 0.790 ns at ``_063214_/A1`` against 0.8 ns; port skew 0.097 ns;
IR drop 0.688%; 128.3 mW; the command counts 0.006% of the instances
changed. The worst setup path is Rev A's, word_valid into ``A_WEN``, at
+0.1790 ns, as the stage's closing check read it.

5 Own checks and views
======================

Every own check of ``make signoff`` passed:

============================  ==============================================================
Check                         Result
============================  ==============================================================
``check-power-sources``       the feed points of ``signoff/barite_psr.power.toml`` are those
                              of the final grid (35 VDD and 36 VSS straps)
``check-scan-shift``          8 chains, 7,748 scan flops, shift through every chain (104 s);
                              on Rev B's netlist as well (117 s)
``check-x-reset``             no control output unknown after reset
``check-layout``              utilisation 54.07% in both revisions; no TopMetal2 shape in
                              either GDS; clock tree as in section 2.2 (Rev B: spread
                              0.277 ns, worst tree pin 0.424 ns), port skew 0.097 ns
``formal``                    ``psr_apb_crossing``, ``psr_rank_order``,
                              ``psr_set_ack_reset``, ``psr_stale_state`` proved
``views``, ``check-views``    31 checks on the views of each revision
``check-revb``                the figures of section 4
============================  ==============================================================

The target ended::

    make signoff: every check passed

6 Trial ahead of the release
============================

While the release run built its first stages, the fourth ECO pass of trial
e4 (``runs/2026-12-27-clock-tree-design.rst``) was taken through a finish
stage of its own at four threads and judged by the command through a
configuration naming that database. It passed every check but ``record``,
which compares with the rows of ``runs/signoff.csv`` under the
configuration's own name and found none: setup +0.176 ns and hold
+0.047 ns at fast, worst data slew 0.874 ns, 128.3 mW. Rev B's ECO on it
ended its first pass clean, with +0.194 ns of setup on its final
extraction. The release run's Rev A came out 26 ps better at sign-off than
this trial. Trial e4 had started its pass from e2's ECO database in a
session of its own, where the release run's fourth pass followed the third
in one session; the difference was not traced further.

7 Release bars and CI
=====================

``signoff run --release -j 7`` ran on each revision in the release clone,
side by side, once ``make signoff`` had ended, with ``runs/signoff.csv``
as its ``--record`` had written it (the file committed with this record)::

    PASS  drc          3 of 3 items passed, 791 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 909 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults

Both took 18 minutes. At a release of over 10,000 cells the command leaves
the kit's extra DRC rules out; the release run's own runs ran them and
passed.

``.ci/run`` passed with an empty HOME in clean clones of 57350a8 and of
b0a156b, the commit that first landed this record. Their flow,
constraints, testbench and CI inputs are those of 5a39145; the commits
between add ``scripts/def_figures.py``, documents and records only.

8 Not run or not checked
========================

* The rise of the worst tree-pin slew from 0.344 to 0.425 ns with the
  fourth ECO pass, and the 26 ps between trial e4's sign-off and the
  release's, were not traced.
* The five data pins over the flow's 0.8 ns in Rev A were not traced to
  their sources beyond their nets (``net27272``, ``_007768_`` and
  ``net25712``).
* The command does not check metal density, and leaves the kit's extra DRC
  rules out of ``--release`` runs at this size.
* ``.ci/run`` was not run on the commit after b0a156b, which changes
  documents and ``runs/`` only.

9 The README's targets table of release 1.1
============================================

Until release 1.2, the README gave the table below, with every figure from
this release run (the command's run on each revision unless a report or
check is named). It is kept here as it stood:

::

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

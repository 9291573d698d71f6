.. ----------------------------------------------------------------
.. 2026-12-27-clock-tree-design.rst  A clock tree balanced by design
.. ----------------------------------------------------------------

================================
A clock tree balanced by design
================================

Release 1.0 (2872303) signed off with +0.019 ns of setup slack in Rev A and
+0.006 ns in Rev B at the slow corner in ``func``. On its final database
(flow's extraction, slow corner) every one of the 100 worst setup paths
lost time to a capture clock earlier than its launch, 0.298 ns on average
and 0.500 ns at most (``scripts/report_clock_costs.tcl``). The sinks of
``clk`` arrived between 2.347 and 3.198 ns, 0.851 ns apart, and the free
registers at 2.574 ns on average. The project's clock-tree check, extended
here to judge the spread and the mean insertion, fails that database::

    FAIL clk_spread     0.851 ns between the earliest and the latest of 7440 sinks, limit 0.400
    FAIL clk_insertion  mean 2.574 ns over the free registers and 2.658 over all sinks, limit 2.500
    FAIL clock tree func slow: 2 checks failed

The cause was the tree builder's treatment of the 45 clock gates of ``clk``:
each gate got a tree of its own below it, the gates were clustered as a
separate sparse tree, and the gated trees were balanced against the free
registers by four delay buffers (0.66 ns) at the register tree's root. The
register tree itself spread 0.48 ns: its H-tree over the whole die put
branch points on the spine's edge and fed the channels between the macro
pairs with branches up to 1.3 mm long.

This record covers the design of the new tree at the clock-tree stage and a
full pass of the flow with it. The RTL, the netlist up to placement, the
floorplan and the placement are those of release 1.0: every stage up to
placement was taken from the build folder of 6da6d89 (byte-identical to the
release's), and only the clock-tree stage and later ones ran again.

Trials at the clock-tree stage
==============================

Each trial ran ``flow/cts.tcl`` on that placement, at eight or four
threads, and was judged on placement estimates at the slow corner with
``report_clock_groups`` (the spread over all 7,440 sinks of ``clk`` and the
mean over the free registers) before any repair. "Builder" is the state
just after ``clock_tree_synthesis``, "edits" after the stage's own edits
(buffers beside their loads, fanout split, long branches, and from trial E
on the delay pads).

=====  ================================================  =========  =========  ========
Trial  Change                                            Spread,    Spread,    Free
                                                         builder    edits      mean
=====  ================================================  =========  =========  ========
1.0    release 1.0's stage                               0.734      0.779      2.713
A      each gate cloned for clusters of at most 4        0.668      --         3.097 [1]_
       registers (1,109 clones), one tree; the builder
       still clustered the clones apart
B      every leaf driver (clone, leaf buffer of 8 free   0.924      0.945      2.706
       registers, macro buffer) replaced by a stand-in
       flop while the builder runs: one tree of 1,567
       sinks
C      eight regions (six channels, spine, north band),  0.776      --         --
       each built from a tap at its centre; a trunk of
       ``sg13g2_buf_8`` every 300 um from a root at the
       spine's centre
D      eleven regions (north band and spine split), a    --         0.157      2.771
       hub at each column's edge, trunk of
       ``sg13g2_buf_16`` every 600 um, delay pads in
       three rounds towards the latest arrival
E      D with the root at the top of the spine, the tap  --         0.150      2.265
       buffers taken out, and clock wires estimated at
       1.34 ohm/um and 0.152 fF/um
F      E with leaf clusters bounded to 50 um of          --         0.151      2.253
       half-perimeter (committed, 70728cd)
G      F with a pad taken as 0.10 ns in four rounds      --         0.188      --
=====  ================================================  =========  =========  ========

.. [1] after the builder; the edits were not run

Findings, in order:

* The tree builder takes a clock gate's clock pin as a sink with a tree
  below it, clusters such sinks apart and balances them by delay buffers,
  whatever their number (trial A: "Clock net clk for macros has 1099
  sinks"). Only register clock pins make one tree. In trial B the stand-in
  flops gave one tree (1,498 sinks of ``clk``), but its H-tree still fed the
  channels from the spine's edge: the channels' sinks came 0.25 to 0.35 ns
  after the spine's.
* Regions fed by a trunk of the project's own removed that (trial C), and
  the trunk's lines differ only in length, which the pads take up (trial D:
  1,065 pads).
* In trial D the north band was reached through the spine's centre, up to
  4 mm from the clock pin; the latest region set the pads' target at
  2.85 ns. With the root at the top of the spine no line turns back, and the
  longest lines are those to the southern channels, which no root on the way
  can shorten. The builder adds a root buffer of its own at each region's
  centre, so the tap buffer in front of it was one stage too many (trial E).
* The platform's clock-wire estimate (2.49 ohm/um) is a short net's. On
  release 1.0's final DEF the clock nets over 600 um ran 17% on Metal2, 37%
  on Metal3, 17% on Metal4 and 27% on Metal5, 1.34 ohm/um and 0.152 fF/um at
  the platform's layer values. With it the trunk's lines read as routed,
  and the target fell from 2.63 to 2.34 ns (trial E).
* Bisection alone made clusters of free registers hundreds of microns wide
  (the ``bypass_data`` registers), whose leaf buffers drove up to 0.6 ns of
  slew; 784 register clock pins were over 0.2 ns at slow. Bounded to 50 um,
  the clusters gave 1,811 clones and 1,159 leaf buffers and no register
  clock pin over 0.2 ns (trial F).
* A pad's delay is about 0.09 to 0.12 ns. Taken as 0.15 ns, no round
  overshoots and three rounds leave 0.15 ns; taken as 0.10 ns the chains
  overshot the target by up to 0.10 ns (trial G). Trial F's setting stands.

The equivalence of the cloned gates was checked on trial A's clock-tree
database with the command's ``equiv``, ``rtl`` and ``structure`` checks
(``--only``, a configuration naming that database): all three passed, the
gates proved as enables.

Full pass
=========

``make finish FLOW_JOBS=8`` ran from the clock-tree stage on the flow of
70728cd with the ECO margins of 6521ecf, in a build folder whose stages up
to placement were copied from 6da6d89's. A clean clone of a6ec5a2 (the same
flow inputs) built every stage from synthesis in parallel, as the intended
release run of 1.1; its placement, clock-tree and routed databases are
byte-identical to those of the build above and of release 1.0 up to
placement. The flow's own figures at the slow corner in ``func``:

=====================  ========  ========  =========  ===================
Stage                  WNS (ns)  TNS (ns)  Hold (ns)  Parasitics
=====================  ========  ========  =========  ===================
clock tree             +0.008    0.000     +0.033     placement estimates
global route, initial  -0.976    -44.187   -0.116     global route
global route           -0.106    -0.199    -0.128     global route
route                  +0.046    0.000     -0.489     global route
route                  -1.025    -11.879   -0.072     flow's extraction
ECO, pass 1            -0.363    -2.121    +0.012     flow's extraction
ECO, pass 2            -0.126    -0.191    +0.030     flow's extraction
=====================  ========  ========  =========  ===================

Release 1.0's routed extraction read -0.565 ns. The clock-tree stage
needed 29 hold buffers (release 1.0: 58) and the first ECO round 27. The
worst path at global route was the clock-gating check of the APB counter
gate ``u_apb_regs.g_counter[4].u_gate.u_cell``: its enable now reaches nine
clones, and a clone's clock comes one stage before its registers'. It was
met after routing.

The ECO's third pass stopped in its second round with the RSZ-0074 of
Rev B's ECO in release 1.0 (``net29108``, a route that no longer reached its
pins). Rev A's ECO now ends and restarts the incremental route after round
1, as Rev B's does (010c6a6). The release run of a6ec5a2 was stopped in its
ECO stage, since its inputs were those of this build and would have stopped
the same way.

On the routed database with the flow's extraction, the clock-tree check
read::

    PASS clock_slew     every clock-network pin at or under 0.45 ns   (worst 0.248 ns)
    free registers     3075   2.039   2.288   2.180   0.249
    gated registers    4351   2.022   2.321   2.181   0.299
    macros               14   2.077   2.220   2.156   0.143
    PASS clk_spread     0.299 ns between the earliest and the latest of 7440 sinks, limit 0.400
    PASS clk_insertion  mean 2.180 ns over the free registers and 2.180 over all sinks, limit 2.500

The spread grew from 0.151 ns on placement estimates to 0.299 ns after
routing. ``scripts/report_clock_costs.tcl`` on the same database:

==========================================  ==================  ==================
Figure (slow, ``func``, flow's extraction)  Release 1.0 final   70728cd routed
==========================================  ==================  ==================
worst 100 setup paths losing to the         100                 100
capture clock
mean and largest loss                       0.298, 0.500 ns     0.227, 0.444 ns
hold or delay cells                         470, 7,490 um2      118, 1,809 um2
clock buffers and inverters                 2,244, 80,255 um2   3,815, 51,168 um2
clock gates                                 46, 1,419 um2       1,857, 57,279 um2
==========================================  ==================  ==================

The loss is the launch clock's late arrival less the capture clock's early
one, so it holds the 5% timing derate on the part of the two clock paths
that they do not share as well as the skew. On the new tree two registers in
different regions share only the trunk up to the root, and about 0.2 ns of
the loss is that derate.

ECO trials
==========

Three copies of the ECO stage ran on the routed database of the full pass,
each outside the stamped build, with the incremental route restarted after
round 1:

=====  ===========================================  ========  ========  ========  =========
Trial  Setup repair                                 Pass 1    Pass 2    Pass 3    Hold
=====  ===========================================  ========  ========  ========  =========
e1     to 60 ps on global-route parasitics          -0.756    failed    --        --
e2     to 200 ps on placement estimates             -0.338    -0.097    +0.023    +0.031
e3     to 60 ps on placement estimates (010c6a6)    -0.284    stopped   --        --
=====  ===========================================  ========  ========  ========  =========

Slack in ns at the slow corner in ``func`` on each pass's extraction; hold
is the worst of both corners after the last pass. A fourth trial, e4, ran
the ECO stage of 7160728 (0.20 ns margin) on e2's ECO database and the
extraction of its third pass, as a fourth pass would: its first pass ended
at +0.204 ns of setup and +0.034 ns of hold at fast on its extraction, with
the same five pins over the flow's 0.8 ns slew bound (sign-off's bound for
Rev A is 1.2 ns). Rev A's ECO stage now runs four passes (``eco_passes`` in
``flow/eco.tcl``); the release run of 5a39145 made all four in one
session (``runs/2026-12-27-release-1.1.rst``). In e1 the global-route
parasitics replaced the extraction on every net (setup read -0.726 ns
before any change), and the detailed router stopped in pass 2 with
DRT-0073 (no access point for ``wire31726/X``). e3 was stopped in its second
pass to give its cores to e2's final stage and sign-off run. e2 ended with
five pins over a slew or load limit on its extraction.

e2's database went on through the final stage (``flow/finish.tcl``, fill
and extraction) and the GDS, in its own folder. On that final database, at
the slow corner in ``func`` with the flow's extraction:

* setup +0.023 ns, hold +0.043 ns at fast (``reports/8_final.summary.txt``);
* the clock-tree check: every sink of ``clk`` within 0.269 ns, the free
  registers at 2.166 ns on average and all sinks at 2.164 ns, worst tree
  pin 0.344 ns, all passed;
* ``scripts/report_clock_costs.tcl``:

==========================================  ==================  ==================
Figure (slow, ``func``, flow's extraction)  Release 1.0 final   e2 final
==========================================  ==================  ==================
worst 100 setup paths losing to the         100                 100
capture clock
mean and largest loss                       0.298, 0.500 ns     0.226, 0.387 ns
hold or delay cells                         470, 7,490 um2      149, 2,281 um2
clock buffers and inverters                 2,244, 80,255 um2   3,815, 51,168 um2
clock gates                                 46, 1,419 um2       1,857, 57,279 um2
==========================================  ==================  ==================

The clock network's cells take 108,447 um2 against 81,674 um2 in release
1.0, most of it in the gate clones (each ``sg13g2_slgcp_1`` is 30.8 um2).

The command's whole run on e2's final database and GDS (a configuration
equal to ``signoff/barite_psr.toml`` but for the two file names, run as
``trial_e2`` with ``-j 8``) ended::

    SIGNOFF FAIL trial_e2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trial_e2: run once with --record, and commit it

``record`` fails because the configuration's name has no row in
``runs/signoff.csv``; every other check passed, ``drc`` (2,489 s),
``lvs``, ``rtl``, ``equiv``, ``clocks`` and ``slack`` among them. Its
figures against release 1.0's run:

===========================================  =========================  =========================
Figure                                       Release 1.0                e2 final
===========================================  =========================  =========================
setup slack, slow, typical, fast (``func``)  +0.019, +1.803, +2.569 ns  +0.023, +1.902, +2.596 ns
hold slack, slow, typical, fast (``func``)   +0.067, +0.059, +0.032 ns  +0.188, +0.104, +0.047 ns
setup slack, ``shift``, slow                 +33.510 ns                 +33.480 ns
worst register clock-pin slew, typical       126.35 ps                  108.72 ps
port-register skew                           0.303 ns                   0.100 ns
clock arrival at the port registers, slow    2.531 ns                   2.061 ns
power at the workload; clock network         118.2 mW; 29.3 mW          128.3 mW; 39.6 mW
static IR drop                               0.635%                     0.688%
utilisation                                  53.58%                     54.16%
placed cells                                 83,262                     86,911
===========================================  =========================  =========================

Design review R8 at the macro inputs (``reports/8_final.macro_hold.txt`` of
e2's final stage, the flow's constraints at both corners): the worst input,
``A_DIN[19]`` of ``g_slot[0].g_bank[0]``, has 0.091 ns of hold slack over
sign-off's 0.04 ns, against the 70 ps planned (release 1.0: 57 ps).

The clock network's power rose by 10.3 mW: every one of the 1,857 clock
gates toggles its latch and output each cycle its enable is open, where 46
did before.

``scripts/compare_def.py`` compared e2's final DEF with release 1.0's,
section by section::

    PASS units          1000
    PASS die area       ( 0 0 ) ( 2721600 1701000 )
    PASS pins           315 the same
    PASS special nets   2 the same
    PASS macros         14 the same
    PASS compare_def: every section the same

On a copy of 1.0's DEF with one macro moved by 0.48 um it failed::

    FAIL macros         1 of 14 differ: g_slot\[0\].g_bank\[0\].u_tile.u_sram.u_macro: (..., ('FIXED', '16320', '1135240', 'N')) -> (..., ('FIXED', '16800', '1135240', 'N'))
    FAIL compare_def: macros differ

Rev B on e2's final database
============================

``eco/revb.tcl`` of 9643dfd (setup to 0.06 ns, a pass is the last at
+0.050 ns, and the stage fails below that on its final extraction) ran on
e2's final database at eight threads, into a folder of its own. Rev B
started at +0.023 ns of setup and met its 60 ps hold uncertainty at every
corner (``reports/revb_start.summary.txt``), with five data pins over its
0.8 ns slew limit. Its first pass changed 11 cells and ended clean::

    revb: pass 1, 8 cells changed, wires of 0 nets destroyed
    revb: pass 1 ends clean on its extraction
    revb: setup slack 0.1771 ns at slow in func on the final extraction, target 0.050 ns

======  ========  ========
Corner  Setup     Hold
======  ========  ========
slow    +0.177    +0.155
typ     +1.926    +0.079
fast    +2.583    +0.023
======  ========  ========

Slack in ns in ``func`` under Rev B's constraints on the final extraction
(``reports/8_final.summary.txt``). The changes were two flops and one
buffer resized for slew, the broadcast buffer ``place25506`` resized from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` for setup, three repeaters on long
nets, one slew buffer and three antenna diodes. The worst setup path is now
the write enable ``A_WEN`` of a candidate macro. ``scripts/check_revb.py``::

    PASS changed cells  7 added, 4 resized, 0 removed; 11 of Rev A's 86925 cells (0.01%), limit 4%, none removed
    PASS hold buffers   149 cells, 2280.7 um2 of 1225130.1 um2 of standard cells (0.19%), limit 10%; Rev B added 0 (0.0 um2)
    PASS moved cells    0 unchanged cells moved, 0 of them farther than 20 um and 2 rows from an added or resized cell
    PASS macros         14 in Rev A, 14 in Rev B, 0 added, removed, moved, turned or changed
    PASS supply shapes  shapes of Rev A: VDD 39341, VSS 40058; 0 nets changed
    PASS check_revb

The command's whole run on that Rev B database (``signoff run
signoff/barite_psr_revb.toml`` with ``-D reva=`` and ``-D revb=`` naming the
trial folders, ``-j 8``) ended::

    SIGNOFF FAIL barite_psr_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    FAIL  record       14 of 19 items passed, 0 s
            fail setup_slack_ns: 0.17706, recorded as 0.005708 (within 0.145)

``record`` compares the figures with release 1.0's row in
``runs/signoff.csv``, which this design no longer matches (setup, power,
cell area, changed cells and timed endpoints differ); every other check
passed, ``frozen``, ``drc``, ``lvs``, ``slack`` and ``clocks`` among them:
setup +0.177 ns, hold +0.027 ns, worst register clock-pin slew 108.7 ps at
typical, 128.3 mW, Rev B's changed cells 0.0092% by the command's count.

A single resize of the broadcast buffer that Rev A's three passes had left
at ``sg13g2_buf_4`` took Rev B from +0.023 to +0.177 ns, with no rerouting
beyond the touched nets. Rev A's own ECO reroutes far more per pass (197 to
211 cells changed in a first pass), which is where its estimate and its
extraction part.

What limits setup now
=====================

Seventy of the 100 worst routed setup paths start at a ``bypass_data``
register, and the worst of all run from ``bypass_data[29]`` and
``bypass_data[42]`` to tile registers in the eastern channels. The
broadcast that feeds them is a chain, not a tree. ``bypass_data[42]`` stands
in the west column's northern channel at (384, 1089) um, and its net reaches
a tile register in the east column's northern channel at (2207, 1013) um
through the repair buffers below (routed database of the full pass):

==========  ==============  ==============  =======
Level       Cell            Place (um)      Fanout
==========  ==============  ==============  =======
0           ``_061839_``    401, 1089       3
1           ``place25509``  347, 680        3
2           ``place25508``  574, 272        3
3           ``place25507``  1306, 204       1
4           ``wire31397``   1768, 204       2
5           ``place25506``  2186, 212       3
6           ``place25505``  2465, 612       3
==========  ==============  ==============  =======

The chain runs down the west column's channels, along the south of the
spine and up the east column's channels, about 5 mm for a distance of
1.8 mm, and its buffers drive nets of 0.27 to 0.40 pF. About 3 ns of the
7.2 ns period is spent on it. Each ECO pass that resizes one of these
buffers reroutes its net, and the routed result differed from the pass's
estimate by 0.21 to 0.43 ns (pass 1: +0.066 ns repaired, -0.363 ns
extracted; pass 2: +0.082 and -0.126 ns). At placement (the database that release 1.0 and
this pass share), 111 registers drive buffered nets that reach both macro
columns: 63 ``bypass_data``, 16 ``capture_select``, 11 of the candidate
store's, 20 inside the tiles and one of the sequencer's. No clock tree
mends that; the broadcast needs a topology of its own (a buffer tree by region, as the
clock's, or a copy of the source register for each region, which the
command's equivalence checks take as cloned registers).

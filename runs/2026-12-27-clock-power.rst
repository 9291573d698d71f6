.. ----------------------------------------------------------------
.. 2026-12-27-clock-power.rst  Clock power given back at its cause
.. ----------------------------------------------------------------

===================================
Clock power given back at its cause
===================================

Release 1.1's clock network took 39.6 mW of the 128.3 mW at the
``workload`` activity (sign-off command, typical corner), 10.3 mW more than
release 1.0. ``scripts/clock_power_table.py`` puts each instance of the
command's clock group in a class. On the command's own power run of release
1.1 (build of 5a39145) it gives:

==========================  =====  ========  ========
Class                       Count  Area um2  Power mW
==========================  =====  ========  ========
trunk and region buffers    799    23,832    19.097
gates and clones            1,857  57,279    6.150
leaf buffers                1,145  10,387    6.081
delay pads                  1,857  16,847    7.180
dummy loads                 391    4,202     1.060
macro clock buffers         14     102       0.038
all                         6,063  112,649   39.607
==========================  =====  ========  ========

Of the 7,748 register clock pins, 4,575 (59.0%) lie behind a clock gate,
and the gated registers are clocked in 26.5% of the cycles on average (the
gates' GCLK toggle rate over their CLK rate in the command's activity).

The largest class is the region trees, not the gates: 570 ``sg13g2_buf_8``
and 214 ``sg13g2_buf_16`` at 17 to 35 uW each, where an ``sg13g2_buf_2``
takes 3.9 uW. The builder had been given ``sg13g2_buf_8`` for every level
and ``sg13g2_buf_16`` as its root cell, which it also used for the branch
buffers above the leaf clusters. The 1,857 pads were in front of leaf
drivers, not of regions: 1,233 in front of gate clones, 370 in front of
leaf buffers, 247 in front of tree buffers and 8 on the trunk. They filled
in every sink towards the latest, where the regions' midpoints lay up to
0.5 ns apart and each region's leaf drivers over a further 0.3 ns.

Method
======

Each trial ran ``flow/cts.tcl`` on release 1.1's placement (byte-identical
to release 1.0's), at four threads, stopped after the tree's own edits
(``CTS_STOP=edits``), in a build folder of its own with a copy of the flow.
The arrival figures are the stage's own reports on the flow's placement
estimates at slow. The power is ``scripts/report_clock_power.tcl`` on the
stage's database: the typical Liberty, the flow's placement estimates at
nominal capacitance, and the activity of release 1.1's sign-off run
(``activity.tcl``), with each clone given its gate's GCLK rate. On release
1.1's clock-tree database that gave 39.48 mW, and on its final database
with the command's typical SPEF 39.61 mW, where the command read 39.607 mW.
The mean arrival is ``mean_clock_arrival`` of the sign-off helper, which
the port budgets use; on release 1.1's clock-tree database these estimates
read 2.218 ns (``clk``) and 0.725 ns (``pclk``), and its final database
2.066 and 0.672 ns extracted.

Trials
======

======  ============================================  =====  =====  ======  =====  =====  ======
Trial   Change                                        Chain  Pads   Spread  Mean   Mean   Clock
                                                      bufs          ns      clk    pclk   mW
======  ============================================  =====  =====  ======  =====  =====  ======
1.1     release 1.1's stage                           0      1,857  0.237   2.218  0.725  39.48
a       small builder buffers, gates 5, old wire RC   --     --     --      --     --     --
b       1.1's builder buffers, trunk balance, budget  36     3      0.355   --     --     27.93
        0.22, free leaves 100 um, fitted wire RC
c       b with small builder buffers                  24     47     0.336   --     --     22.99
d       c, trunk every 1,000 um, fixed target,        12     584    0.238   2.295  0.786  24.58
        budget 0.10
e       d with budget 0.16                            12     257    0.295   2.269  0.786  23.46
f       d with gate clusters of 4 (the flow)          16     224    0.240   2.300  0.813  23.29
g       f with a second builder run for ``pclk``      --     --     --      --     --     --
======  ============================================  =====  =====  ======  =====  =====  ======

Trial a stopped before the pads. Its region trees of ``sg13g2_buf_4`` left
each region's sinks over 0.36 to 0.41 ns, against about 0.28 ns with
``sg13g2_buf_8`` in release 1.1. Trial b's first balance at the trunk
chased its target upwards: each round took the latest midpoint again, and
a chain that overshot by less than half a buffer raised it for the others
(2.239, 2.293, 2.377 ns). From trial d on the target is fixed in the first
round. The leaf drivers' own delay, not the region trees, carries most of
the spread that is left: on trial b's database the inputs of the leaf
drivers lay within 0.05 ns in most regions, while a clone added 0.14 to
0.30 ns and a leaf buffer 0.10 to 0.27 ns, by its cluster's load. Trial g
stopped in its second builder call::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023
    Error: cts.tcl, 483 CTS-0065

so ``pclk`` stays in the one builder call, with the small buffers, and
arrives 0.09 ns later than in release 1.1 on these estimates.

Trial f is the flow. Its clock network by class at the clock-tree stage:

==========================  =====  ========  ========
Class                       Count  Area um2  Power mW
==========================  =====  ========  ========
trunk and region buffers    699    11,948    11.326
gates and clones            1,857  57,279    6.164
leaf buffers                574    5,207     4.949
delay pads                  224    2,032     0.817
dummy loads                 0      0         0.000
macro clock buffers         14     102       0.038
all                         3,368  76,568    23.294
==========================  =====  ========  ========

Checks of the scripts
=====================

``scripts/clock_power_table.py`` failed as it should on a power table cut
to its first 1,000 rows ("6063 clock instances have no power row"), on a
clock group with a NOR gate added ("clock instance _058068_
(sg13g2_nor3_1) fits no class"), and with trial f's table against release
1.1's report ("clock group 23.294 mW against the report's 39.607 mW").
``scripts/report_clock_power.tcl`` failed on a database that did not yet
exist ("cannot read").

Full pass
=========

The flow of 464cfcc ran every stage with ``make finish`` in a trial build
(eight threads), from synthesis on. Synthesis, the grid and the placement
came out byte-identical to release 1.1's, and the clock-tree stage
identical to trial f. At slow in ``func``:

==================================  =========  ===========  ==========
Stage                               Setup WNS  Hold (fast)  Note
==================================  =========  ===========  ==========
clock tree, after repair            -0.122     +0.024       estimate
global route, before its repair     -1.558     --           estimate
global route, after its repair      -0.029     --           estimate
global route, stage's end           -0.050     -0.062       estimate
route, global-route estimate        -0.053     -0.213       estimate
route, extraction                   -0.237     -0.177       extracted
ECO pass 1                          +0.174     +0.023       extracted
final                               +0.211     +0.045       extracted
==================================  =========  ===========  ==========

The estimate now foresaw the routed database within 0.184 ns, against
1.07 ns in release 1.1, and the ECO stage met +0.050 ns in its first pass;
the second pass ran only because five data pins stayed over the flow's own
0.8 ns slew bound, and it changed nothing. On the final database
``check-clock-tree`` passed with a spread of 0.396 ns (1.957 to 2.353 ns)
and a mean insertion of 2.178 ns; the registers' mean arrival was 2.074 ns
for ``clk`` and 0.714 ns for ``pclk``, 0.008 and 0.042 ns over release
1.1's. The clock network took 23.11 mW (``scripts/report_clock_power.tcl``
on the final database with the flow's nominal SPEF and release 1.1's
activity). The macro inputs kept 85 ps of hold over sign-off's 40 ps
(``reports/8_final.macro_hold.txt``). No sign-off run judged this database.

The spread passed by 4 ps. Read region by region on the routed extraction,
the regions' mean arrivals lay 0.224 ns apart (north band, west 2.015 ns;
east channel, north 2.239 ns), where the clock-tree stage had them within
0.05 ns. The placement estimate had put every region's root late, by 0.15
to 0.38 ns: the trunk's lines in the north band run through sparse wiring
and were extracted at 0.08 to 0.12 fF/um, those in the channels at 0.19 to
0.22 fF/um, against 0.22 fF/um estimated at slow. The ECO stage therefore
now balances the regions once more on the extraction before its first pass
(commit 4fb941e). Run on the same routed database at six threads, it put
eight ``sg13g2_buf_2`` in front of seven regions' roots:

::

    eco: clock region north_W  midpoint 2.015 ns, 2 trunk delay buffers
    eco: clock region E5       midpoint 2.235 ns, 0 trunk delay buffers
    eco: 8 trunk delay buffers towards a midpoint of 2.235 ns

After its first pass the extraction read +0.072 ns of setup and +0.023 ns
of hold at fast, and ``check-clock-tree`` a spread of 0.327 ns (2.103 to
2.430 ns) and a mean insertion of 2.253 ns: the balance cost 0.1 ns of
latency and 0.10 ns of the first pass's setup slack, and gave 0.08 ns of
spread. The second pass, run because three data pins stayed over the
flow's 0.8 ns slew bound, ended at +0.183 ns of setup and +0.036 ns of hold
at fast, with one pin over that bound.

.. ----------------------------------------------------------------
.. 2026-12-27-estimate-and-extraction.rst  Wire estimate against extraction
.. ----------------------------------------------------------------

====================================
Wire estimate against the extraction
====================================

In release 1.1's run (build of 5a39145) the routed database read +0.046 ns
of setup at slow in ``func`` on the flow's global-route estimate
(``reports/7_route.summary.txt``) and -1.025 ns on the flow's extraction
(``reports/7_eco_extracted.summary.txt``). The ECO stage then needed four
passes. This record finds the cause on that database and fixes it in the
flow's estimates.

Cause
=====

``scripts/compare_parasitics.tcl`` reads the routed database twice with the
flow's constraints: once with the extraction (``7_route.slow.spef``) and
once with the flow's estimate after a global route of the same placement,
as ``route.tcl`` reports it. Run again in a session of its own, the global
route gave -0.152 ns rather than +0.046 ns, so the estimate's gap on this
database is 0.873 ns, not 1.07 ns. The worst 20 setup paths on the
extraction, one per endpoint, were timed again through the same pins on the
estimate. On average the estimate gained 0.941 ns of slack on them: 0.735
in cell delays, 0.166 in wire delays, 0.096 in a capture clock later than
extracted, less 0.055 in a later launch clock. The cell delays are the
drivers of long nets seeing less load, and almost all of the gap lies on
those nets (lines from the excerpts; ``fo`` fanout, lengths in um):

::

    net          fo routed  guide   C ext   C est   d ext   d est   d gap  routed by layer / vias
    net25688      2   1295   1750   315.5   173.1   0.983   0.636   0.347  M2:354 M3:152 M4:79 M5:711 / 33
    net25509      3   1126   1332   278.6   135.5   0.807   0.509   0.298  M2:69 M3:32 M4:352 M5:673 / 30
    net25505      3   1763   2124   401.1   226.3   0.983   0.729   0.254  M2:451 M3:272 M4:60 M5:981 / 35
    net25676      1    750    828   194.7    66.4   0.411   0.252   0.159  M2:1 M4:5 M5:744 / 8
    net25508      3    811    965   163.3    78.2   0.418   0.277   0.141  M2:0 M4:80 M5:731 / 19
    net25675      3    677    770   122.7   124.5   0.393   0.340   0.052  M2:94 M3:583 / 10

Nets routed on Metal5 carry about twice the capacitance that the estimate
gives them (net25676: 744 um of Metal5, 194.7 fF against 66.4 fF), while a
net on Metal3 agrees (net25675: 122.7 against 124.5 fF). Over the 186 nets
on the 20 paths the extraction has 7,025 fF of wire capacitance and the
estimate 4,927 fF. No net was routed longer than its global-route guides,
so detours of the worst nets are not the cause, and the extraction counts
coupling as capacitance to ground, as the estimate's per-layer values do.

``scripts/fit_layer_rc.py`` fits the resistance and capacitance per micron
of each layer, and the resistance of a via, to the routed DEF and the
nominal SPEF of the same run, over the 22,012 nets with 50 um or more of
wire (specification, section 8.5, has the table). Metal2 to Metal4 agree
with the platform's values within 5%; Metal5 is 0.1945 fF/um against the
platform's 0.0857. The extraction's wires have 0.44 ohm/um on every layer,
where the platform gives 0.63 to 2.54, and each via 20 ohm (the kit's
value) where the platform gives 2. The estimate also leaves out the slow
corner's 1.12 on capacitance, which the extraction applies to its slow
SPEF. The platform's values are therefore optimistic on Metal5 and on the
slow corner, and pessimistic on resistance; on the long broadcast nets,
routed mostly on Metal5, the capacitance wins.

Fix
===

``flow/wire_rc.tcl`` applies the fitted values (``flow/layer_rc.tcl``, the
script's output) at each corner with the extraction's capacitance scale,
from the clock-tree stage on; placement keeps the platform's values, so its
database stays release 1.1's. On the same routed database, with the same
global route, the fitted estimate reads -1.104 ns against the extraction's
-1.025 ns: 0.079 ns pessimistic, within the 0.15 ns asked for. Path by path
the fitted estimate is within -0.30 to +0.33 ns of the extraction on the
20 paths (0.075 ns on average), since a net's capacitance still differs from
the fit by 11.7% on average over the fitted nets (19.6% with the
platform's values).

=============================================  ==========  ==========
Worst setup slack at slow, ``func``            Estimate    Extraction
=============================================  ==========  ==========
release 1.1's report (its route stage)         +0.046      -1.025
global route again, platform's values          -0.152      -1.025
global route again, fitted values              -1.104      -1.025
=============================================  ==========  ==========

Clock nets
==========

On release 1.1's final database the clock nets' wire capacitance agrees
(48.9 pF extracted, 48.0 pF on the fitted placement estimate,
``scripts/clock_wire_ratio.tcl``), yet the placement estimate puts the
registers' clock about 0.16 ns later than the extraction. The difference
lies on the trunk alone. Arrivals at slow on that database:

=================================  ============  ============  ==============
Pin                                Extracted     Estimate      Difference
=================================  ============  ============  ==============
``clkroot/A``                      0.505         0.591         +0.086
``clkhub_W/A``                     0.879         1.053         +0.175
``clkhub_E/A``                     0.707         0.848         +0.141
region roots (11)                  0.99 to 1.50  1.15 to 1.65  +0.14 to +0.18
leaf-driver inputs (12 sampled)    1.77 to 2.01  1.92 to 2.16  +0.14 to +0.16
=================================  ============  ============  ==============

Each trunk line is several hundred microns of wire behind one buffer; the
extraction's wire resistance shields part of its capacitance from the
driver, which the placement estimate does not model. The regions and
leaves add nothing to the offset. The clock-tree stage's latency is read
with it: the registers' mean arrival at slow (the port budgets' reference)
read 2.218 ns for ``clk`` and 0.725 ns for ``pclk`` on release 1.1's
clock-tree database with the fitted estimate, and 2.066 and 0.672 ns on its
final database extracted.

Checks of the scripts
=====================

``scripts/fit_layer_rc.py`` failed as it should when given the DEF in place
of the SPEF ("no ``*C_UNIT`` or ``*R_UNIT``"). ``scripts/compare_parasitics.tcl``
and ``scripts/clock_wire_ratio.tcl`` check their inputs the same way. The
first run of ``scripts/clock_wire_ratio.tcl`` stopped with STA-2203 (it
took the tool's clock-net list for timer nets); the figures above are from
its second run. The separate share of each cause (Metal5, the corner scale,
the resistance) in the 0.873 ns was not measured: only the fitted values as
a whole were timed.

Full pass
=========

The flow with the fitted estimates ran through every stage on release
1.1's placement in a trial build (``runs/2026-12-27-clock-power.rst``);
the release run of 1.2 built a byte-identical routed database. There the
route stage's global-route estimate read -0.053 ns and the extraction
-0.237 ns: a gap of 0.184 ns, against 1.07 ns in release 1.1, but over the
0.15 ns aimed at. With the global route run again in a session of its own,
``scripts/compare_parasitics.tcl`` read -0.026 ns on the estimate (0.211 ns
of gap). On the 20 worst paths the estimate is 0.007 ns optimistic on
average, and the 280 nets on them carry 12,397 fF of wire capacitance
extracted against 12,354 fF estimated. What is left lies in the clock:
the estimate put the launch clock 0.268 to 0.474 ns late and the capture
clock 0.320 to 0.452 ns late, by amounts that differ between the branches
of the trunk. On the worst path (a ``bypass_data`` register into
``high_by_place[70]`` of ``g_slot[0].g_bank[1]``) the capture branch was
0.441 ns late and the launch branch 0.268 ns, which with 0.170 ns in its
wires makes the path's 0.343 ns. The trunk's lines in the north band run
through sparse wiring and are extracted at 0.08 to 0.12 fF/um (``clk``:
813 um, 64 fF; ``clktrunk_0_net``: 810 um, 83 fF), where the fitted values
give every Metal5 wire 0.19 fF/um. The global-route estimate takes layer
values alone (a clock value of ``set_wire_rc`` changed nothing in it), so
no per-layer value serves both these lines and the broadcast nets. The
target stays open at 0.184 ns; one attempt (the fitted values) was made.

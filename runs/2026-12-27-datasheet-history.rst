.. ----------------------------------------------------------------
.. 2026-12-27-datasheet-history.rst  Datasheet figures before release 1.1
.. ----------------------------------------------------------------

===================================================
Integration datasheet figures before release 1.1
===================================================

Up to release 1.0 the integration datasheet (``doc/integration.rst``)
mixed figures of three runs: ``make signoff`` of the third pass on commit
d9b4518 (``runs/2026-12-26-eco-recovery.rst``), the final DEF written by
``make finish`` on commit fd68ad4, and the release run of 1.0 on commit
2872303 (``runs/2026-12-27-release.rst``). From release 1.1 on, the
datasheet gives the figures of the release run alone, and the older
figures are kept here as the datasheet gave them, each with its run.

1 Outline, layers and contents
==============================

The outline as given for release 1.0 is listed below.

====================  ==============================================  =========================
Quantity              Value                                           Run
====================  ==============================================  =========================
die                   2,721.60 x 1,701.00 um, 4.629 mm2               ``make signoff``, d9b4518
aspect                1.600:1, long edge north                        ``make signoff``, d9b4518
core                  2,688.96 x 1,678.32 um                          ``make signoff``, d9b4518
margins               16.32 um east and west, 11.34 um north and      DEF, fd68ad4
                      south
rows and sites        450 rows of 3.78 um in the die height, sites    DEF, fd68ad4
                      of 0.48 um
macro columns         1,242.68 um high from the core's south edge     DEF, fd68ad4
north band            435.64 um, above the columns                    DEF, fd68ad4
spine                 1,120.00 um between the columns                 DEF, fd68ad4
cells and macros      2,398,978 um2, 53.16% of the core               ``make signoff``, d9b4518
====================  ==============================================  =========================

The row count in that table is wrong: the DEF has 444 rows of 3.78 um,
which fill the core height of 1,678.32 um, and 450 is the die height
divided by the row height (``scripts/def_figures.py`` on the final DEFs of
release 1.0 and of main's trial e2). The Metal5 pitch of 45.36 um holds
in the standard-cell area; over the macros the straps repeat every
24.00 um.

The layers and their routed signal wire are listed below.

===========  ==========================================================  =========================
Layer        Use in the block                                            Run
===========  ==========================================================  =========================
Metal1       standard-cell rails and cell wiring, no routed signal wire  ``make signoff``, d9b4518
Metal2       signals, 1,503,902 um                                       ``make signoff``, d9b4518
Metal3       signals, 2,602,619 um, and the west pins                    ``make signoff``, d9b4518
Metal4       signals, 467,372 um, the north pins and the macros'         ``make signoff``, d9b4518
             supply pins
Metal5       signals, 910,895 um, and east-west supply straps            ``make signoff``, d9b4518
TopMetal1    north-south supply straps, which are the supply pins, and   ``make signoff``, d9b4518
             fill
TopVia2      nothing                                                     ``make signoff``, d9b4518
                                                                         (``check-gds-layers``)
TopMetal2    nothing, kept for the chip                                  ``make signoff``, d9b4518
                                                                         (``check-gds-layers``)
===========  ==========================================================  =========================

The contents paragraph of release 1.0 gave 58,241 logic cells, 7,748 scan
flops and 83,037 placed standard cells, fill aside (``make signoff``,
d9b4518).

2 Supplies
==========

The static drop and the power behind it are listed below.

====  =====  =================  ===================================  =========================
Rail  Limit  Worst drop         Worst point                          Run
====  =====  =================  ===================================  =========================
VDD   3%     7.44 mV, 0.62%     a clock buffer at (575.0, 696.0) um  ``make signoff``, d9b4518
VSS   3%     7.18 mV, 0.60%     a clock buffer at (665.7, 692.0) um  ``make signoff``, d9b4518
====  =====  =================  ===================================  =========================

=====================  ========  =========================
Part                   mW        Run
=====================  ========  =========================
total                  115.6     ``make signoff``, d9b4518
macros                 48.6      ``make signoff``, d9b4518
clock network          26.7      ``make signoff``, d9b4518
leakage                0.02      ``make signoff``, d9b4518
=====================  ========  =========================

3 Clocks and port slack
=======================

The mean arrival at the port registers is listed below.

=========  ==============  ========  ========  ========  ==========  ======  =========================
Clock      Port registers  Slow      Typical   Fast      Skew, slow  Limit   Run
=========  ==============  ========  ========  ========  ==========  ======  =========================
``clk``    439             3.072 ns  1.903 ns  1.256 ns  0.413 ns    0.5 ns  ``make signoff``, d9b4518
``pclk``   62              1.126 ns  0.698 ns  0.458 ns  0.036 ns    0.6 ns  ``make signoff``, d9b4518
=========  ==============  ========  ========  ========  ==========  ======  =========================

The slack at the ports in ``func`` is listed below.

========================  ========  ========  ========  =========================
Check                     Slow      Typical   Fast      Run
========================  ========  ========  ========  =========================
output setup, worst port  1.272 ns  2.162 ns  2.668 ns  ``make signoff``, d9b4518
output hold, worst port   0.262 ns  0.152 ns  0.095 ns  ``make signoff``, d9b4518
========================  ========  ========  ========  =========================

4 Scan chains and shift timing
==============================

The chains traced from the final netlist are listed below.

=====  ========  ===============  ================  =====  =========================
Chain  Clock     Input            Output            Flops  Run
=====  ========  ===============  ================  =====  =========================
0      ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,060  ``make signoff``, d9b4518
1      ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,061  ``make signoff``, d9b4518
2      ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,061  ``make signoff``, d9b4518
3      ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,061  ``make signoff``, d9b4518
4      ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,061  ``make signoff``, d9b4518
5      ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,061  ``make signoff``, d9b4518
6      ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,061  ``make signoff``, d9b4518
7      ``pclk``  ``scan_in[7]``   ``scan_out[7]``   322    ``make signoff``, d9b4518
=====  ========  ===============  ================  =====  =========================

The timing of the shift mode is listed below.

==============  ==========  ==========  ==========  =========================
Slack           Slow        Typical     Fast        Run
==============  ==========  ==========  ==========  =========================
setup           +33.484 ns  +35.649 ns  +36.840 ns  ``make signoff``, d9b4518
hold            +0.040 ns   +0.005 ns   +0.025 ns   ``make signoff``, d9b4518
==============  ==========  ==========  ==========  =========================

5 Revision figures of release 1.0
=================================

The figures of each revision in release 1.0 are listed below, all from
the release run of 2872303 except the hold margin at the macro inputs
(``reports/8_final.macro_hold.txt`` of each revision) and Rev B's changes
(``make check-revb``).

==============================  ===================================  ==================================
Figure                          Rev A                                Rev B
==============================  ===================================  ==================================
setup slack, ``func``, slow     +0.019 ns                            +0.006 ns
hold slack, worst corner        +0.032 ns (fast)                     +0.024 ns (fast, 60 ps uncertainty)
hold margin at macro inputs     57 ps over 40 ps (70 ps planned)     71 ps over 60 ps; none changed
worst data slew, slow           within the kit's limits              0.773 ns against 0.8
macro pins over a limit         none                                 none
instances added or resized      not applicable                       41 of 83,276 (0.05%)
hold-buffer area                not applicable                       0.64% of the standard cells
static IR drop, VDD             0.63%                                0.635%
power, ``workload``             118.2 mW                             118.2 mW
verdict                         ``SIGNOFF PASS``                     ``SIGNOFF PASS``
==============================  ===================================  ==================================

6 Open items and weaknesses of release 1.0
==========================================

The open items of release 1.0, which no sign-off limit holds, are listed
below.

=====================  ================================  =====================  ========================  ==================================
Item                   Where                             Limit                  Figure                    Run
=====================  ================================  =====================  ========================  ==================================
R8 margin              macro data and address inputs     70 ps over sign-off    57 ps (Rev B needed no    finish stage, 6da6d89
                                                         in Rev A               change at 60 ps)
setup margin           ``bypass_data`` broadcasts        50 ps aimed at         +0.019 ns (Rev A),        release, 2872303
                                                                                +0.006 ns (Rev B) at slow
=====================  ================================  =====================  ========================  ==================================

The run record of the third pass named the weaknesses below. Release 1.1's
clock tree (specification, section 4.5) replaced the gated trees that the
third row describes.

=================  ==============================================  =================================  =========================
Weakness           Detail                                          Figure                             Run
=================  ==============================================  =================================  =========================
setup margin       rests on the routing of a few broadcast nets    +0.008 ns, and a third ECO pass    ``make signoff``, d9b4518
                                                                   of 13 cells moved it by 50 ps      and 5cc476a
broadcast slew     the channel broadcasts are not held to Rev B's  17 to 23 standard-cell pins over   ``make signoff``, d9b4518
                   0.8 ns in the flow's view (design review R8)    0.8 ns
gated trees        not balanced against the register tree          2.73 to 4.57 ns against 2.91 to    ``make signoff``, d9b4518
                                                                   3.56 ns at slow
``net31519``       routed in pieces in two of three routings, so   whole in the final database        ``make signoff``, d9b4518
                   a later routing may split it again
=================  ==============================================  =================================  =========================

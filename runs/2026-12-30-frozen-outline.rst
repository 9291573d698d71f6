.. ----------------------------------------------------------------
.. 2026-12-30-frozen-outline.rst  The mended RTL on the frozen outline
.. ----------------------------------------------------------------

=======================================================
The mended RTL on the frozen outline: flow fixes and run
=======================================================

The release run of 1fff739 (``runs/2026-12-29-rtl-mends-run.rst``) failed
Rev A on setup (-0.110 ns at slow) and on the die area, since the
floorplan had sized a larger die from the mended RTL's netlist. This record
gives the causes found on that run's databases, the four flow changes made
for them, the trials that judged them, and the run of the changed flow.
Figures are at the slow corner in mode ``func`` unless noted.

1 Causes found on the run of 1fff739
====================================

1.1 The outline
---------------

``flow/floorplan.tcl`` sized the die from the synthesised cell area
(895,025 um2, 7,854 flops) at 52% utilisation, which gave 455 row heights
(2,751.84 x 1,719.90 um, 4,732,900 um2) against release 1.1's and 1.2's
450 (2,721.60 x 1,701.00 um, 4,629,442 um2). The specification freezes the
outline, the pins, the grid and the macros at release 1.1's, so the sizing
should not have set the die at all after release 1.1.

1.2 The route stage's own global route
--------------------------------------

The route stage ran a new global route from the placed and repaired
database, and the detailed router followed it. Its routes were not those
that the global-route stage's repairs had been timed on. The worst path
before the ECO, ``bypass_data[60]`` into ``high_by_place[52]`` of
``g_slot[0].g_bank[3]``, crossed the net of ``place26813`` (an
``sg13g2_buf_2`` at x 2,549.76, y 608.58 um) to ``_061221_`` (y 986.58 um),
across the eastern macro column. The global-route stage's guide took it
round the die's east edge, about 780 um (``7_groute.guide``); the detailed
route went west through the spine, about 1,800 um (``7_route.def``), and the
buffer drove 0.44 pF with 1.37 ns of slew. The trunk's nets were routed
within 120 um of their guides (routed length against the guides' extent,
by a script outside the repository), so the clock was not the cause there.

1.3 The trunk's delay chains in the western channels
----------------------------------------------------

The western channels ``W0``, ``W1`` and ``W2`` are the only regions whose
root has a twin from the fanout split (``clkbuf_0_clktap_W2_net`` at x
363, y 1,085 um, its twin at x 610, y 1,058 um). The trunk balance put one
chain of ``sg13g2_buf_2`` in front of both, beside the first, and its last
buffer drove the 160 to 270 um of wire to the other. Such a buffer gave
0.15 to 0.37 ns where the balance took 0.12 ns, so these regions overshot
the target, their latest sinks set the delay pads' target, and on the
extraction they stood above every other region (the ECO read ``W1`` at
2.451 ns and ``W2`` at 2.437 ns, against 2.183 to 2.368 ns elsewhere), so
the ECO's balance raised the rest to them and ``clk``'s mean arrival ended
at 2.32 ns, over the project's window of 2.157 to 2.216 ns.

2 Flow changes
==============

==========  ================================================================
Commit      Change
==========  ================================================================
cd20bfd     ``flow/floorplan.tcl``, ``flow/settings.tcl``: the die keeps
            release 1.1's 450 row heights (``frozen_rows``); the sizing from
            the netlist is reported only (``reports/floorplan_sizing.txt``),
            and the stage stops if the north band or the spine no longer fit
85018d2     ``flow/cts.tcl``: each root and each twin gets a trunk delay
            chain of its own, beside it
5d3ac40     ``flow/eco.tcl``: the step that takes the latest region's trunk
            delay buffer out takes the last buffer of each root's chain
04b3edf     ``flow/groute.tcl``: Metal3 and Metal5 keep 20% and 10% in
            reserve at the global-route stage (25% and 15% before)
c04d756     ``flow/route.tcl``: the detailed router takes the global-route
            stage's guides (``read_guides``); the stage's report is on
            placement estimates
==========  ================================================================

3 Trials
========

3.1 Routing on the global-route stage's guides
----------------------------------------------

On the global-routed database of 1fff739's run (``7_groute.odb``), a script
outside the repository read ``7_groute.guide`` and ran the detailed router
with the route stage's settings at six threads (62 minutes, 0 violations at
the end), then the flow's extraction (``flow/extract.tcl``) and a timing
session with the extraction loaded for both corners:

======================================  ============  ===========  ===========
Routed database of 1fff739's run        Setup WNS     TNS          ``clk`` mean
======================================  ============  ===========  ===========
route stage as committed (new global     -0.426 ns    -0.93 ns     2.197 ns
route; after its antenna rounds)
on the stage's guides (before antenna    -0.040 ns    -0.04 ns     2.140 ns
rounds)
======================================  ============  ===========  ===========

The same script's antenna rounds on that database (``repair_antennas``,
detailed route, with the guides read) went from 52 nets to 1 and then 0,
and each detailed route ended with no violation.

3.2 The frozen outline, to global route
---------------------------------------

A clone of cd20bfd (``w1``), whose build folder began empty apart from a
copy of 1fff739's synthesis (rebuilt by its stamp, since
``flow/settings.tcl`` changed), was built to the clock tree with eight
threads:

=================================  ===========================  ===========================
Figure                             cd20bfd (one chain a         85018d2 (a chain for each
                                   region)                      root)
=================================  ===========================  ===========================
placement, setup                   +0.027 ns, 52.2% of core     the same database
clock tree, setup                  +0.001 ns                    +0.001 ns
``W0`` / ``W2`` midpoint after     2.507 / 2.516 ns (target     2.359 / 2.304 ns (target
the trunk's balance                2.309)                       2.309)
delay pads' target                 2.516 ns                     2.456 ns
``clk`` mean, placement estimates  2.338 ns                     2.308 ns
=================================  ===========================  ===========================

The global-route stage of 85018d2 (``make groute``) ended its first global
route with 8 overflows of one track on Metal3 and Metal5 at slot 0's western
channel mouth (x 742 to 792 um, y 972 to 1,116 um), at 54.5% of the core,
and the incremental route after the repairs stopped on them with GRT-0232
after 74 minutes. With 04b3edf the first global route had no overflow, and
the stage ended at -0.267 ns (TNS -0.792 ns) and 54.7% of the core, on a
``bypass_data[22]`` broadcast into ``high_by_place[70]`` of
``g_slot[0].g_bank[0]``, launched at 2.54 ns and captured at 2.26 ns.
``make check-floorplan`` passed on its placed database, and ``signoff run
--early`` on it gave SIGNOFF PARTIAL with ``lock``, ``constrained``,
``exceptions`` and ``sdc`` passed (rc 0).

4 The run of c04d756
====================

``make signoff SIGNOFF_FLAGS=--record`` ran in the same clone, brought to
c04d756 by fast-forwards (the commits after 85018d2 change only the ECO,
global-route and route stages' scripts), from 05:01 on 2026-12-30. Its
synthesis, floorplan, scan, grid and placement stages were those of
section 3.2, built from the same inputs; its clock-tree stage was that of
85018d2 and its global route that of 04b3edf, both unchanged at c04d756.

=====================  =========  =============================================
Stage                  Finished   Note
=====================  =========  =============================================
global route           05:00      section 3.2, no overflow
route                  06:26      on the stage's guides; antenna rounds 57
                                  nets, then none; 0 router violations
ECO                    07:47      two passes
final and GDS          07:50
=====================  =========  =============================================

=======================================  ========  ========  =========
Point (flow reports)                     Setup     Hold      Area um2
                                                   (fast)
=======================================  ========  ========  =========
clock tree, after its repair             +0.001    +0.032    2,453,365
global route, stage's end                -0.267    -0.084    2,470,558
route, extraction (``7_eco_extracted``)  -0.296    -0.123    2,471,157
ECO pass 1, extraction                   -0.033    -0.026    2,473,231
ECO pass 2, extraction                   -0.041    +0.030    2,473,396
final                                    -0.041    +0.040    2,473,396
=======================================  ========  ========  =========

The route extraction lies 0.029 ns below the global-route stage's end
(1fff739's run: 0.345 ns), so routing on the stage's guides closed the gap
that section 1.2 describes. The route stage's own report (placement
estimates since c04d756, +0.214 ns) is no longer a routed figure.

The ECO's balance read the regions' midpoints from 2.138 ns (``north_E``)
to 2.324 ns (``E4``, which has no trunk delay chain); the western channels
read 2.225 to 2.267 ns, no longer the latest. It added 14 trunk delay
buffers, and the mean arrival read::

    eco: clk mean arrival 2.2265 ns at slow, target 2.185 +/- 0.015 ns
    eco: pass 1 extracted: clk mean arrival 2.2446 ns, pclk 0.7930 ns at slow
    eco: pass 2 extracted: clk mean arrival 2.2447 ns, pclk 0.7930 ns at slow

so ``clk`` ends 0.029 ns over the project's window (2.216 ns at most),
against 0.105 ns over in 1fff739's run, and ``pclk`` 0.048 ns over 1.2's
0.745 ns bound of the ECO's step (the specification's bound, 0.822 ns, is
met). The step has no lever that moves a mean down.

Both passes ended short of the ECO's +0.05 ns target ("setup under
0.05 ns at slow"). The worst final path runs from ``bypass_data[14]``
(clock at 2.26 ns) into ``high_by_place[88]`` of ``g_slot[0].g_bank[2]``
(2.19 ns), the north-western tile. The 64 ``bypass_data`` registers lie
spread over the die (x 410 to 2,399 um, y 129 to 1,108 um in ``8_final.def``)
and each broadcasts to all twelve tiles, so a register at one end reaches
tiles at the other over up to 2,600 um of repair buffers. The macro inputs keep 90 ps of hold slack over sign-off's
40 ps (``reports/8_final.macro_hold.txt``, ``A_DIN[37]`` of
``u_cand_store.g_half[0]``), over design review R8's 70 ps.

Rev A's final layout of this run is ``doc/images/barite_psr_c04d756_final.png``
(``flow/layout_image.py`` on ``8_final.def``, written by the flow's GDS
stage).

4.1 The command's runs
----------------------

The command's run on Rev A (``build/signoff/barite_psr.log``) failed::

    FAIL  electrical   17 of 19 items passed, 328 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst place26229/A 1.251 ns (at most 1.2), place26230/A 1.251 ns (at most 1.2)
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst place26229/A 1.251 ns (at most 1.2), place26230/A 1.251 ns (at most 1.2)
            fail setup/func/slow_1p08V_125C: -0.04111 ns (at least 0), bypass_data[14]$_DFF_P_/Q to g_slot[0].g_bank[2].u_tile.high_by_place[88]$_DFF_P_/D; 1 of 18810 endpoints miss, by 0.04111 ns in all
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/die_area*: nothing fails under the pending row barite_psr:goals:die_area*: remove the row
    SIGNOFF FAIL barite_psr (not signed off): 26 passed; failed: electrical, goals; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The die of 4,629,442 um2 meets the goal, so the ``goals`` failure is only
the pending row that the outline change had left. Both slew pins are the
inputs of two placement buffers at (2,441, 291) um, driven by one
``sg13g2_buf_8`` at (2,494, 990) um over 700 um of wire. Hold passed at
+0.053 ns and power read 115.58 mW. Every other check passed, ``drc`` in
5,978 s.

Rev B's ECO ended at +0.0617 ns of setup on its final extraction, and its
command run failed only the same pending row::

    SIGNOFF FAIL barite_psr_revb (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

with setup +0.062 ns and hold +0.032 ns. Every own check of the run passed
(``check-power-sources``, ``check-scan-shift``, ``check-x-reset``,
``check-layout``, ``check-spares``, ``formal``, ``check-views``,
``check-revb``, and ``check-scan-shift``, ``check-layout`` and
``check-spares`` on Rev B), and ``make signoff`` ended with::

    make signoff: failed: signoff(barite_psr_revb) signoff(barite_psr)

The run ended at 10:07, 5 hours 6 minutes after it began. The die_area rows
have left ``signoff/pending``; ``barite_psr:slack`` and
``barite_psr:electrical`` carry the command's figures.


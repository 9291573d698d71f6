.. ----------------------------------------------------------------
.. 2026-12-30-closed-run-flags.rst  Closed-run flags mend and flow trials
.. ----------------------------------------------------------------

==============================================
Closed-run flags: mend, test and flow trials
==============================================

The candidate store flagged the entries of a closed run from ``run_low``
when the next run opened. ``run_low`` reaches the judged slot one cycle
after the judgement moves, so a ``cand_sof`` paired in the cycle after a
slot start flagged the entry just judged. That flag stayed until the
judgement came back to the entry 128 places later, where a pixel with no
list of its own read the old word. 3a47eb4 flags from ``flag_low``, the
later of ``run_low`` and ``judge``. This record gives the test, the
function checks, the flow changes tried for c04d756's two remaining
failures (``runs/2026-12-30-frozen-outline.rst``, section 4.1), and the
run of the changed flow that signed off both revisions as release 1.3. Figures are at the slow corner in mode
``func`` unless noted.

1 Test and function checks
==========================

The ``framing`` run gained two steps on the case ``sof_after_slot``
(adf4146): a one-line frame with 64 lists, a two-line frame with 20 lists
whose ``cand_sof`` is taken exactly in the cycle after the first beat of its
pixel (0, 10) or (0, 40), and a one-line frame after it, with
``MIN_SUPPORT`` 0 and every list different. The bench fails if the
``hist_sof``, the beats or the ``cand_sof`` miss their edges.

=========================================  ============================================
Store RTL                                  ``signoff run --only lock,design,bench``
=========================================  ============================================
0ab2ea4 (before the mend)                  ``FAIL bench 15 of 16``; ``framing`` fails
                                           with 15 errors: (1, 9) and (1, 39) came back
                                           with the first frame's lists of (0, 9) and
                                           (0, 39), ``MISSING_LISTS`` 107 against 108
3a47eb4                                    ``PASS bench 16 of 16``, all twelve runs
0ab2ea4, ``cand_sof`` offered one cycle    the edge check fails ("taken at edge 21414,
late                                       expected 21412"), no result mismatch
=========================================  ============================================

On adf4146, ``signoff run --only lock,design,bench,coverage,mutants``
passed: coverage 99.2% of lines and 98.6% of branches, mutants 29 of 30
and 18 of 20, with the survivors 6, 105 and 109 as before. ``make formal``
passed all four proofs and ``make model`` found the committed cases equal
to the generator's.

2 Flow trials
=============

2.1 Long nets in the ECO
------------------------

c04d756's Rev A failed ``electrical`` on two inputs at 1.251 ns, driven by
one ``sg13g2_buf_8`` over 700 um, which the ECO's ``repair_design`` found
in both passes (RSZ-0034) and left. ``long_net_split`` in
``flow/eco.tcl`` (7d65e90) puts an ``sg13g2_buf_8`` halfway to the far
loads of each net of over 300 um that is still over a limit on the
extraction. On c04d756's final database with its extraction, before any
rerouting, it split two nets and took both 1.251 ns pins off the violator
list::

    eco: net net26231, 763 um to its farthest load: long_net_buffer_9_0 at (2478.7, 689.1) um drives 3 far loads
    eco: net net27909, 569 um to its farthest load: long_net_buffer_9_1 at (2522.8, 462.1) um drives 2 far loads

It has not yet run inside an ECO pass.

2.2 The bypass_data registers
-----------------------------

The worst setup path of c04d756's run was a ``bypass_data`` broadcast, so
three placements of the 64 registers were tried:

==========================================  ==============================================
Placement                                   Outcome
==========================================  ==============================================
inclusive region of 400 x 300 um at the     unused by the global placer, the registers
spine's centre, no group (7d65e90)          lay from x 0 to 2,479 um
group in an exclusive region of             the region's overflow stayed at 1.1486 and
120 x 80 um (trial)                         the placer stopped with GPL-0305
array of 8 x 8, held FIRM through global    set out as planned, but the broadcasts were
placement (f6adab7)                         slower, table below
==========================================  ==============================================

Worst ``bypass_data`` path on placement estimates (``find_timing_paths``
from the 64 registers):

===================================  =========  =========
Database                             c04d756    f6adab7
===================================  =========  =========
placement, ideal clocks              +0.881     +0.659
clock tree, propagated clocks        +0.568     +0.317
===================================  =========  =========

The array's worst path runs from ``bypass_data[52]`` at the spine's centre
to the north-western tile ``g_slot[0].g_bank[2]``, about 980 um away,
while the placer had set each register nearer the middle of its own
loads. 8f63fc0 returns ``flow/place.tcl`` and ``flow/settings.tcl`` to
c04d756's. In c04d756's run this path lost about 0.6 ns between the clock
tree's estimates and the routed extraction, and on the clock tree's
estimates its launch clock (2.64 ns, region ``E3``) came 0.38 ns after the
capture clock of ``high_by_place[88]`` (2.26 ns, behind the tile's window
gate). Neither was changed.

3 The run of 8f63fc0
====================

``make signoff SIGNOFF_FLAGS=--record`` runs in a clone of 8f63fc0 with
eight threads, from synthesis in a build folder (the earlier trials'
stages were rebuilt by their stamps, since ``flow/settings.tcl`` changed
back). Its RTL holds all seven mends. Its placement equals that of the run
with the unused region, and its first stages compare with c04d756's run as
below (flow reports):

===============================  ======================  ======================
Point                            c04d756                 8f63fc0
===============================  ======================  ======================
placement, setup                 +0.027 ns, 52.2%        +0.044 ns, 52.3%
clock tree, setup / hold (fast)  +0.001 / +0.032 ns      -0.003 / +0.031 ns
global route, stage's end        -0.267 ns (TNS -0.792)  -0.038 ns (TNS -0.234)
global route overflow            0                       0
area at global route             2,470,558 um2           2,481,118 um2
===============================  ======================  ======================

The global-route stage ended at 23:23 with its worst path into
``net[22]`` of ``g_slot[2].g_bank[2]``. The route stage ended at 00:55,
and its extraction (``7_eco_extracted``) read -0.381 ns (TNS -1.009 ns)
with hold at -0.086 ns at fast, against -0.296 ns (TNS -1.706 ns) and
-0.123 ns in c04d756's run.

The ECO stage stopped at once, in its first ``long_net_split``::

    Error: eco.tcl, 1021 eco: no instance for pin g_slot[1].g_bank[1].u_tile.high_by_place[71]$_DFF_P_/SCD

The timer prints the instance names without the database's escapes of
``[`` and ``]``, and the trial of section 2.1 had met only names without
brackets. b96c642 adds the escaped form to the look-up.

3.1 The ECO
-----------

The clone was brought to 67f2318, which differs from 8f63fc0 only in that
look-up (``flow/eco.tcl``) and in records, and the same command ran again
from 03:22 on 2026-12-31. The stamps are content hashes, so it began at the
ECO stage. The first pass split one net (``net28799``, 384 um to its
farthest load), mended 22 slew misses, resized 48 cells for setup on 58
endpoints, added 10 hold buffers, and put ten trunk delay buffers in front of
the earlier clock regions and three more for the clock's mean arrival. The second pass changed 18 cells. Both passes are
timed on the flow's own extraction, which gave c04d756's sign-off slack
exactly (-0.041 ns):

=========================  ===============  ==========  ======================
Extraction                 setup (TNS)      hold, fast  pins over 0.8 ns slew
=========================  ===============  ==========  ======================
route stage                -0.381 (-1.009)  -0.086      10, worst 0.93 ns
ECO pass 1                 +0.004 (0.000)   +0.022      none
ECO pass 2                 +0.110 (0.000)   +0.029      none
=========================  ===============  ==========  ======================

The second pass ended clean (``eco: pass 2 ends clean on its
extraction``), its worst path into ``read_word[16]`` of the candidate
store. The registers' mean arrival of ``clk`` read 2.1858 ns and that of
``pclk`` 0.7336 ns at slow. The finish stage wrote the final database at
04:28 with 55.0% of the core in cells and macros and the worst hold slack
at a macro input 95 ps over sign-off's 40 ps (``A_DIN[47]`` of
``g_slot[0].g_bank[2]``, ``reports/8_final.macro_hold.txt``). Before the
command's run began, 4e3bd74 removed the pending rows of Rev A's slack and
slew, since the final extraction missed neither.

3.2 Sign-off
------------

The command's run on Rev A began at 04:31 and ended at 06:15::

    SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Rev B's ECO changed no cell in its pass and added one antenna diode, and
its command run began at 05:09 and ended at 06:47, when ``make signoff``
ended with every check passed::

    SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: every check passed

Rev B's setup was +0.115 ns and its hold +0.029 ns at fast under its 60 ps
uncertainty. Its worst data slew is 0.775 ns against its limit of 0.8 ns.
The figures below are Rev A's.

===============================  ===========================  ===========================
Figure (the command's)           c04d756                      this run
===============================  ===========================  ===========================
setup, slow, ``func``            -0.041 ns                    +0.110 ns
hold, fast                       +0.053 ns                    +0.048 ns
worst data slew, slow            1.251 ns (two pins over)     0.775 ns (``pinbuf_829/A``)
``clk`` mean arrival, slow       2.245 ns                     2.186 ns
``pclk`` mean arrival, slow      0.793 ns                     0.734 ns
power at ``workload``            115.58 mW                    116.84 mW
clock network                    24.85 mW                     25.98 mW
static IR drop, VDD              0.61%                        0.61%
utilisation                      54.81%                       55.05%
logic cells                      59,590                       59,969
===============================  ===========================  ===========================

Rev A's worst setup path is now a candidate SRAM's read (``A_DOUT[16]``
of ``g_half[0]``, 5.46 ns from its clock) into ``read_word[16]``. The
``bypass_data`` paths of c04d756's run have +0.160 ns and more. Every own
check of ``make signoff`` passed on both revisions: scan shift (eight
chains), the four-state simulation after reset, the clock tree (``clk``
spread 0.319 ns, mean insertion 2.282 ns over the free registers),
utilisation (54.99%), the GDS layers, the feed points, the four proofs, the
hand-off views (31 checks each), the spare islands, and Rev B's budget (one
antenna diode added, no cell moved).

``scripts/compare_def.py`` found the final DEF's die area, 315 pins, two
special nets and 14 macros equal to those of release 1.2's grid-stage DEF,
which ``make pdn`` rebuilt from 403b1c1 in a clone of its own for this
comparison (no final DEF of 1.1 or 1.2 was at hand).

3.3 Estimate against extraction
-------------------------------

``scripts/compare_parasitics.tcl`` on the route stage's database first
stopped (STA-0511) where a worst path starts at ``A_DOUT[25]`` of a
candidate SRAM, since it escaped the bus index of the macro's pin. c422ebb
leaves the pin name as it is. The script then ran to its end, but its own
global route routed no net (``GRT-0014 Routed nets: 0``), because every
net still had its detailed wire, so the estimate read no wire capacitance
on 52,778 of 88,764 nets (``net31557``: 437.1 fF extracted, 0.0
estimated). The script now drops the wires in its own session before the
global route (the database file is not written), which then routed 88,718
nets with an overflow of 6::

    worst setup slack at slow: extraction -0.381 ns, estimate -1.062 ns, gap -0.681 ns
      #  extract estimate     gap  launch   cells   wires capture  endpoint
      1   -0.381    0.157   0.538  -0.229   0.145   0.324   0.298  g_slot[0].g_bank[2].u_tile.low_by_place[70]$_DFF_P_/D

The flow's own target, 0.15 ns between the two, is missed by 0.531 ns. On
the worst extracted path the estimate is 0.538 ns optimistic, mostly in
its wires and capture clock. The script's global route does not use the
flow's layer adjustments. No change was tried, and the route stage's
extraction, 0.343 ns below the global-route stage's end, was closed by the
ECO.

3.4 Release
-----------

``signoff run --release`` ran in the same clone on each revision, with its
own ``--out``, once ``runs/signoff.csv`` held the figures of the runs above
(a27b2b5 for Rev A, 950092e for Rev B). Rev A's ran from 06:22 to 06:51::

    SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rev B's ran from 06:54 to 07:27::

    SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` held no row of either revision, so nothing was open.

The final layout is ``doc/images/barite_psr_final.png`` (Rev A) and
``doc/images/barite_psr_revb_final.png`` (Rev B), drawn by
``flow/layout_image.py`` in this run. The route-stage picture is
``doc/images/barite_psr_8f63fc0_route.png``. Short excerpts of the reports
and of the command's runs are in
``runs/2026-12-30-closed-run-flags.excerpts.txt``.

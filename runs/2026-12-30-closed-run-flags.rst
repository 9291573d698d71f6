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
state of the run of the changed flow. Figures are at the slow corner in mode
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
brackets. b96c642 adds the escaped form to the look-up. Neither the fix nor the ECO stage has run since, so this run has
no final database, no GDS and no command run. Its route-stage layout is
``doc/images/barite_psr_8f63fc0_route.png`` (``flow/layout_image.py`` on
``7_route.def``, written by the flow), and short excerpts of its reports
and of c04d756's command runs are in
``runs/2026-12-30-closed-run-flags.excerpts.txt``.

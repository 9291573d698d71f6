.. ----------------------------------------------------------------
.. 2026-12-25-synthesis-window.rst  First synthesis and choice of W
.. ----------------------------------------------------------------

=====================================
First synthesis and the window width
=====================================

The full RTL of commit 8ffe7c7 was synthesised three times with
``flow/synth.tcl``, once for each window half-width W, by overriding the
top's default in a copy of the RTL. Each run mapped flat to the slow
sg13g2 library with the delay-driven ABC script. A fourth and fifth run with
``UNIT_REPORT=1`` mapped each unit on its own at W = 1 and W = 2 for the
counts per unit (``flow/unit_cells.py``).

The tool's own totals, from ``reports/synth_stat.txt`` of each run::

    W=1    61275 8.13E+05 cells     6785 sg13g2_tiehi   1980 sg13g2_tielo
    W=2    72745 9.28E+05 cells     7253 sg13g2_tiehi   1980 sg13g2_tielo
    W=3    83809 1.04E+06 cells     7589 sg13g2_tiehi   1980 sg13g2_tielo

Without buffers and tie cells the counts are 52,500, 63,500 and 74,200. The
tiles take 3,319 cells each at W = 1 and 4,451 at W = 2, about twice the
plan's estimate, while the flops (5,400 at W = 1) are close to it. The tie
cells hold the reset pins of the flops that have no reset (the kit has no
flop without a reset pin) and the test inputs of the fourteen macros.

=====  ===========  ================
W      Logic cells  Cell area (um2)
=====  ===========  ================
1      52,500       813,000
2      63,500       928,000
3      74,200       1,038,000
=====  ===========  ================

Decision. W = 1 comes nearest the planned 32,000 cells, so the design uses
W = 1. The cases in ``tests/cases`` were regenerated at W = 1 and the bench
passes on them. Not tried: a mapping for area, which would lower every count
but leaves the choice of W unchanged, because the three counts are 11,000
apart and all above 32,000.

.. ----------------------------------------------------------------
.. 2026-12-29-rtl-mends-run.rst  Release run of the mended RTL
.. ----------------------------------------------------------------

==============================================================
Release run of the mended RTL: Rev A fails setup and the outline
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean clone of
1fff739 (``rel20``), whose build folder began empty, with the Makefile's
default thread counts, from 19:25 on 2026-12-29. The clone was brought
forward while the flow ran, to a603fdf (the stale-state proof's new ports,
documents) during the route stage and to 8613a18 and 7383577 (testbench and
cases) during the ECO stage. None of these commits changes an input of a
flow stage. Rev A's command run ended:

::

    SIGNOFF FAIL barite_psr (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, faults, record

Rev B's command run and the make target ended::

    SIGNOFF FAIL barite_psr_revb (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    make signoff: failed: check-power-sources signoff(barite_psr_revb) signoff(barite_psr)

Rev B's setup passed at +0.107 ns at slow and its hold at +0.035 ns, and its
``goals`` failed on the same die area. The own check ``check-power-sources``
failed because the feed points moved with the larger die (the TopMetal1
straps' north ends at y 1,706.78 um, against 1,688.29 in the committed
configuration). So the mended RTL is **not signed off**, and release 1.2
stays the signed-off release. ``signoff run --release`` was not run, and
``runs/signoff.csv`` was not renewed from this run. Excerpts are in
``2026-12-29-rtl-mends-run.excerpts.txt``, and Rev A's final layout is
``doc/images/barite_psr_1fff739_final.png``.

1 What changed
==============

The RTL of 1fff739 mends six faults of the sequencer, the candidate store
and the register block (commit messages of 5b155da and 1fff739). Synthesis
grew from release 1.2's netlist to 68,809 cells (``synth_cells``), mostly
in the store's 128 entry flags and its 20-bit distances and in the judged
record's 65-way select. The floorplan script sizes the die from the
synthesised area, so the die grew with it:

==============================  ======================  ======================
Figure                          Release 1.2             This run
==============================  ======================  ======================
die                             2,721.60 x 1,701.00 um  2,751.84 x 1,719.90 um
die area (``goals``)            4,629,442 um2           4,732,900 um2
cells and macros, final         --                      2,480,073 um2, 53.7 %
==============================  ======================  ======================

2 Timing
========

=====================  ==============  ==============  ==================
Stage                  Setup WNS slow  Setup TNS slow  Hold WNS fast
=====================  ==============  ==============  ==================
clock tree (estimate)  -0.146          -0.146          +0.031
global route           -0.081          -0.215          -0.029
final (command)        -0.110          --              +0.032
=====================  ==============  ==============  ==================

The ECO ended both passes short of its target::

    eco: pass 1 extracted: clk mean arrival 2.3219 ns, pclk 0.7658 ns at slow
    eco: pass 1 ends with setup under 0.05 ns at slow, hold at fast, 6 pins over a slew or load limit on its extraction
    eco: pass 2 extracted: clk mean arrival 2.3212 ns, pclk 0.7658 ns at slow
    eco: pass 2 ends with setup under 0.05 ns at slow, 5 pins over a slew or load limit on its extraction

The command's ``slack`` check: ``setup/func/slow_1p08V_125C -0.11048 ns,
bypass_data[28]$_DFF_P_/Q to g_slot[0].g_bank[2].u_tile.high_by_place[71]$_DFF_P_/D;
3 of 18826 endpoints miss, by 0.2088 ns in all``. Hold passed at every
corner (+0.215, +0.121 and +0.032 ns at slow, typical and fast). The
``bypass_data`` broadcast is the chain of repair buffers through the six
channels that release 1.2 already named as weak; the larger die makes it
longer. ``clk``'s mean arrival at 2.32 ns misses the project's own window
(2.216 ns at most), because the mean-arrival step of the ECO is calibrated on
release 1.2's die. Neither was traced further in this run.

The ``goals`` check: ``die_area_um2/max 4.7329e+06 (at most 4.732e+06)``.

3 Checks that passed
====================

Rev A passed the other 27 checks, among them ``lvs``, ``drc``, ``power``
(115.37 mW), ``gatesim`` and ``equiv``. The own checks that had finished
passed: ``check-clock-tree`` (``clk`` spread 0.295 ns, mean insertion 2.418
ns over the free registers), ``check-layout``, ``check-spares`` and
``check-floorplan`` (run by hand on the run's placed database).

4 Not done
==========

No fix was tried. The next run must hold the die to release 1.2's outline
(the flow's sizing, with the utilisation that follows) and close the
``bypass_data`` paths, then recalibrate the mean-arrival step on the new
tree.

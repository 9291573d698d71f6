.. ----------------------------------------------------------------
.. 2026-12-27-release.rst  Rev B on the signed-off database, and release 1.0
.. ----------------------------------------------------------------

=========================================================
Rev B on the signed-off database, and release 1.0
=========================================================

This record covers the runs of 2026-12-27: the second stop of Rev B's ECO
on the database of 6da6d89 and its fix, Rev B built on that database, the
release bars on Rev A, and ``make signoff`` from a clean clone for both
revisions. Figures are at the slow corner in mode ``func`` unless noted.

1 Rev B's ECO: the stop in pass 2
==================================

``make revb FLOW_JOBS=7`` on commit 3cf0699, whose ``eco/revb.tcl`` routes
globally from scratch in every pass, stopped in pass 2 exactly where the
run of 2026-12-26 had (``runs/2026-12-26-clock-tree.rst``)::

    revb: 6 new or resized cells, 83278 cells held in place
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place29108/X' and net 'net29108' at grid (2156400, 1638000): found route
    to 1 pins, expected 7
    Error: revb.tcl, 609 RSZ-0074

The first round of pass 2 had resized two cells and added four hold
buffers, and legalised them; the stop came in the slew repair of the
second round. The pass repeated the stop when resumed in a session of its
own from pass 1's checkpoint (``REVB_RESUME=2``), so it did not come from
the state of the first session, and routing from scratch at the start of
the pass had not removed it: the global route was correct when the pass
began and stale for the second round. The repairs read the global route of
a net, and the first round's changes had left the routes of their nets
behind. Which of the six changes touched ``net29108`` was not read.

Commit 37b3d48 ends the incremental global route after the first round and
starts it again, so that the nets that the round changed are routed again
before the second. Resumed at pass 2 with that script, the pass went
through both rounds and into its routing, and was then stopped so that the
whole ECO could run from the start on the committed script. Ending the
incremental route also takes the detailed wires of the nets that it routes
again: the stage's own wire clean-up after the rounds found 0 wires to
destroy in pass 1, against 23 before the change, and the detailed router
routed those nets.

2 Rev B on the database of 6da6d89
===================================

``make revb FLOW_JOBS=7`` on commit 37b3d48 ran the three passes at seven
threads. Figures are on the stage's own extraction with Rev B's
constraints, in ns:

=======================  ========  ========  ========  ========  ==========
Point                    Setup     Hold      Hold      Hold      Area
                         slow      slow      typical   fast      (um2)
=======================  ========  ========  ========  ========  ==========
Rev A final (start)      +0.019    +0.047    --        --        2,417,872
pass 1, extracted        -0.015    +0.049    +0.040    +0.016    2,418,162
pass 2, extracted        -0.006    +0.049    +0.041    +0.023    2,418,260
pass 3, extracted        +0.006    +0.058    +0.045    +0.024    2,418,262
=======================  ========  ========  ========  ========  ==========

Pass 1 changed 13 cells, pass 2 four and pass 3 one; pass 3 ended clean on
its extraction (every corner met, no pin over a limit, no net in pieces).
Setup at the slow corner is the pass's routing more than its repair. Pass
1's rounds read +0.019 ns, and its extraction -0.015 ns at
``low_by_place[58]`` of ``g_slot[0].g_bank[1]``, a path from a
``bypass_data`` register over two broadcast nets of 0.28 to 0.32 pF. Pass
2's rounds found no setup violation at all: at the start of a pass the
antenna diodes leave their nets, and those nets are then timed on
placement estimates, which read the broadcast nets faster than routed.
Pass 3 changed one cell, and its routing gave the same endpoint +0.006 ns.
The launch clock of that path arrives at 2.80 ns and the capture clock at
2.32 ns; the tree is Rev A's and frozen.

The session then stopped after the loop with ``can't read "platforif"``:
the script file had been changed in place while the session was reading
it (a trial edit, reverted by a checkout that wrote a new file, while the
session still read the old one). The final step (metal fill, final
database, extraction and reports) was run from pass 3's checkpoint with the
committed script (``REVB_RESUME=4``, seven threads).

A first setup step on the pass's extraction, by sizing alone to 0.02 ns
ahead of the diodes leaving their nets, was tried from pass 2's checkpoint
(``REVB_RESUME=3``, uncommitted). It stopped OpenROAD with signal 11 in
``grt::GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``: the
global router's callback sees a resized cell before the session has a
global route. It was not adopted; the step would have to follow a first
global route.

TODO final figures

3 Release bars on Rev A
=======================

``signoff run signoff/barite_psr.toml --release -j 4`` on the database of
6da6d89 (the build folder of 2026-12-26, commit 3cf0699 checked out) gave::

    PASS  drc          3 of 3 items passed, 1909 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2117 s
    figures: ... setup_slack_ns=0.019014 hold_slack_ns=0.031928 ... power_mw=118.22 ... die_aspect=1.6
    SIGNOFF PASS barite_psr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 2,117 s. At a release of over 10,000 cells the command leaves
the kit's extra DRC rules out; the whole runs of 6da6d89 ran them and
passed (2,853 s).

4 make signoff from a clean clone
=================================

TODO

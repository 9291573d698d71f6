.. ----------------------------------------------------------------
.. 2026-12-28-release-1.3-first-run.rst  First release run with spares
.. ----------------------------------------------------------------

====================================================
Release 1.3, first run: stopped in global routing
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit f1aa6b4
(spare islands, revision ties), with the Makefile's default thread counts
and a build folder that began empty, from 15:55 on 2026-12-28. It stopped
at 18:14 in the global-route stage, so no database was routed and neither
revision was run through the command. Release 1.2 stays the signed-off
release.

1 Stages before the stop
========================

The stages up to the clock tree ran as planned. The synthesised netlist is
the early build's byte for byte (``runs/2026-12-28-spares-early.rst``).
``scripts/check_floorplan.tcl`` on the run's placed database passed every
item, the supply pins of the held cells among them, with 7,924 flops in 8
chains (330 on ``pclk``), and the command's ``--early`` run on it passed
``lock``, ``constrained``, ``exceptions`` and ``sdc`` (``placement`` not
applicable). The stage
figures against release 1.2's are below.

================================================  ===========  ===========
Figure (stage reports, slow corner)               Release 1.2  f1aa6b4
================================================  ===========  ===========
setup WNS after placement                         +0.013       +0.009
sinks of the register tree                        3,075        3,243
spread of ``clk`` after the tree's edits (ns)     0.240        0.236
mean arrival of ``clk``, estimates (ns)           2.306        2.246
mean arrival of ``pclk``, estimates (ns)          0.813        0.855
overflow after the first global route             0            22
setup WNS after the first global route            -1.491       -2.195
global-route runtime                              1 min 48 s   9 min 30 s
================================================  ===========  ===========

2 The stop
==========

The first global route left 22 overflows (3 on Metal3, 19 on Metal5),
nearly all of them horizontal, at the mouth of the western channel of slot
0 (x 742 to 792 um, y 965 to 1,135 um) and a few at the eastern mouth of
slot 1 (x 1,994 um). Its ``-allow_congestion`` let the stage go on, and the
slew repair's incremental global route then stopped the stage:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: groute.tcl, 47 GRT-0232

The repair took over an hour on one thread before the stop, against a few
minutes in release 1.2, because each incremental route ran the router's
extra iterations against the overflow.

The early build (``build/dev13``), whose islands differed only in the
``pclk`` flops, routed globally with no overflow and through detailed
routing. A third build (``build/dev13c``) with the channel islands held 100
um back from the mouths overflowed by 29 at the same mouth and stopped the
same way, so the islands' distance from the mouth is not the cause, and that
change was not kept. The slot-0 mouths carry the most traffic into the
spine, and the spares' 0.7 points of utilisation leave them less margin
than release 1.2 had. Two experiments from this commit, each in a worktree
of its own with eight threads, ran to the first global route:

==============================================  ========  ===============
Experiment (change to f1aa6b4's settings)       Overflow  Setup WNS, ns
==============================================  ========  ===============
no channel islands (64 islands, 1,600 cells)    0         -1.850
mouth blockages 90 um at 10%, not 60 um at 20%  --        --
channel islands of one row of 15 gates          0         -2.077
==============================================  ========  ===============

Without the channel islands, global routing left no overflow, with Metal3
at 45.6% against 47.5% in the release run and 45.9% in release 1.2. So the
24 channel islands, which take room from the read-side logic of the
channels, are the likely cause, though the early build routed with them.
The wider mouth blockage stopped placement (DPL-0033, 45 spare cells not
placed in rows), because it then covered part of the innermost channel
islands; it was not judged. With the channel islands cut to one row of 15 gates
(no flops or buffers: three NAND2, two NOR2, two inverters, one each of
A21OI, O21AI, MUX2 and XOR2, and their ties and a diode), the first global
route had no overflow either, Metal3 at 45.6%. That build's clock-tree
database passed ``scripts/check_spares.py`` (1,960 spares, 25,184 um2,
2.09% of the standard-cell area, reach 197.3 um Manhattan and 139.7 um
straight, as before since the islands stand where they did) and
``scripts/check_floorplan.tcl``. Its clock-tree estimates gave ``clk``
2.253 ns and ``pclk`` 0.855 ns. This is now the flow's mix, for the next
release run. ``make signoff`` in a clean clone of 8d2959c, started at 19:51,
gave the same figures to its first global route (no overflow, -2.077 ns,
``clk`` 2.253 ns and ``pclk`` 0.855 ns on the clock-tree estimates); it could
not finish before the session's end, so it is a trial, not a release run.
Its global-route stage then finished with no overflow and -0.026 ns of setup
at slow on global-route estimates (release 1.2's stage: -0.033 ns), and its
route stage was running when this record was written. The lines are in
``2026-12-28-release-1.3-first-run.excerpts.txt``. The islands of that
run's clock-tree database are marked in ``doc/images/barite_psr_spares.png``
(``scripts/spare_picture.py``).

3 Clock arrival
===============

On the clock-tree stage's estimates the registers' mean arrival of ``clk``
is 0.060 ns below release 1.2's and that of ``pclk`` 0.042 ns above. In
release 1.2 the final extraction read 0.099 and 0.088 ns below these
estimates. If that held, the final means would be about 2.147 and 0.767 ns,
and ``clk`` would miss the 0.05 ns allowed around release 1.2's 2.207 ns.
The whole tree sits lower: the delay pads' target fell from 2.34 to 2.29
ns because the latest region came out faster. A delay in front of the root
buffer, chosen on the extraction in the ECO's first pass, was drafted and is
not in the flow: a buffer there adds 0.11 to 0.2 ns, which is coarser than
the 0.1 ns window, so the step needs a finer delay before it can hold the
mean.

4 Metal-only ECO stage on the early build
=========================================

``eco/metal_eco.tcl`` ran the trial patch (``eco/trial/patch.txt``) on the
early build's routed database before its ECO stage, with four threads. It
moved the two revision bits, took 11 spares, rerouted 19 nets in about two
minutes of detailed routing, found no antenna violation on a changed net and
left one on ``capture_select[6]`` as it found it. The spares used are below.

================  ==================  ==================  ============
Patch gate        Spare               Cell                Distance um
================  ==================  ==================  ============
bit54_reg         spare_85_flop_0     sg13g2_sdfrbpq_1    26.5
ambient_01        spare_85_nand2_0    sg13g2_nand2_1      65.4
ambient_23        spare_85_nand2_1    sg13g2_nand2_1      33.4
ambient_45        spare_85_a21oi_0    sg13g2_a21oi_1      54.1
ambient_67        spare_85_a21oi_1    sg13g2_a21oi_1      119.7
ambient_0123      spare_85_nor2_0     sg13g2_nor2_1       4.8
ambient_4567      spare_85_nor2_1     sg13g2_nor2_1       6.2
ambient_all       spare_85_nand2_2    sg13g2_nand2_1      2.9
ambient_and       spare_85_inv_0      sg13g2_inv_1        5.5
bit54_hold        spare_84_mux2_1     sg13g2_mux2_1       21.2
bit54_out         spare_85_buf8_0     sg13g2_buf_8        115.7
================  ==================  ==================  ============

The MUX2 came from the next island, which left two nets of about 200 um;
the stage now prefers an island that the patch already uses by up to 250 um.
Timed on its extraction in each mode, the new bit's path was the worst at
slow in ``func``:

.. code-block:: text

   func  slow  setup WNS   -0.342 TNS     -0.396   hold WNS   -0.016 TNS     -0.030
   shift slow  setup WNS   33.587 TNS      0.000   hold WNS   -0.016 TNS     -0.030
   eco_bit54_next                                       -0.342      0.378
   _045437_ (the result register's load enable)          0.382      0.277
   res_data[54]                                          2.594      0.255

That database had not been through Rev A's ECO, so its slacks are not a
release's, and the hold misses were there before the patch. The trial on a
Rev B database of release 1.3 has not been run.

5 Not run or open
=================

* No database of f1aa6b4 was routed, so ``lvs``, ``power``, the clock
  figures on the extraction and the buffer chains of ``capture_select[12]``
  and ``bypass_data`` (``scripts/buffer_chains.py``) have no figures with
  the spares yet.
* The trial's own configuration (``signoff/barite_psr_trial.toml``) has not
  been run.
* The experiments were stopped after their first global route, so their
  repair and routing were not run.

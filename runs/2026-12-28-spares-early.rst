.. ----------------------------------------------------------------
.. 2026-12-28-spares-early.rst  Spare islands tried before the release run
.. ----------------------------------------------------------------

=====================================
Spare islands tried on an early build
=====================================

The spare islands of specification section 7.6 and the revision field from
kept ties were first built in a development build (``build/dev13``) from the
working tree that became commit f1aa6b4, before the release run of that
commit started. The build ran from synthesis through the clock tree with
eight threads. It differed from f1aa6b4 in two points that the run itself
found, both fixed before the commit: all eight islands of the western north
band had their flops on ``pclk``, and the spare gates had no supply
connection (section 3).

1 Synthesis and placement
=========================

The new RTL synthesised to 869,599 um2 against release 1.2's 874,340 um2, so
ABC's mapping moved slightly, and the die stayed 2,721.60 x 1,701.00 um (450
rows, ``reports/floorplan_sizing.txt``). The synthesised netlist of the
release run of f1aa6b4 is byte for byte the same as this build's, header
aside. Placement put 88 islands of 25 cells, 2,200 cells in all, before
global placement. The stage's figures against release 1.2's are below.

===============================================  ===========  ===========
Figure (stage reports, slow corner)              Release 1.2  Early build
===============================================  ===========  ===========
setup WNS after placement                        +0.013       +0.209
setup WNS after the clock tree                   -0.122       -0.014
leaf buffers of free registers and macros        588          681
clock-gate clones                                1,811        1,895
sinks of the register tree                       3,075        3,235
spread of ``clk`` after the tree's edits (ns)    0.240        0.237
mean arrival of ``clk``, estimates (ns)          2.306        2.308
mean arrival of ``pclk``, estimates (ns)         0.813        0.857
===============================================  ===========  ===========

The ``pclk`` tree had 95 sinks against 91 and a mean sink wire of 613 um
against 518 um (CTS-0101), because the eight islands of the western north
band spread its 16 spare flops over 784 um. The issue allows 0.05 ns of
change from release 1.2's final 0.725 ns, so only the four islands in the
two columns nearest the ``pclk`` pin keep their flops on ``pclk``
(``spare_pclk_columns`` in ``flow/settings.tcl``). That change was not run
through the clock tree before the release run; the release run's clock-tree
stage is its first measure.

2 The command's checks on the clock-tree database
=================================================

The command ran ``structure``, ``equiv`` and ``rtl`` on the clock-tree
database and the synthesised netlist (a configuration naming
``build/dev13/6_cts.odb``, ``--only`` with its own ``--out``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 27 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed, 128 s
   SIGNOFF PARTIAL early (not signed off): 3 passed

So the command needs no entry for unused spares: their constant outputs and
the extra flops pass ``structure``, and the spare flops, whose Q reaches only
the chains, pass both equivalence checks with ``scan_en`` held at 0. The
command has no scan check. The project's own scan shift
(``scripts/scan_shift.py``) on the same database's netlist passed every
chain, 7,924 flops with the 176 spares:

.. code-block:: text

   trace    7924 scan flops on 8 chains
   chain 7  pclk  length   338  PASS  402 bits back after 338 cycles
   PASS  scan shift, 186 s

``lvs`` needs a routed GDS and was not run here; the release run is the first
to run it with the spares.

3 Supply pins of the held cells
===============================

``scripts/check_floorplan.tcl`` on the placed database failed:

.. code-block:: text

   FAIL supplies   u_apb_regs.g_revision\[0\].u_bit.u_high/VDD unconnected; ...

2,040 instances had no supply connection, the 2,024 spare gates, ties and
diodes and the 16 revision ties, all of them dont_touch. The placement log
shows the cause, ``ODB-0383 ... is marked do not touch and will be skipped in
global connections``. The dont_touch mark was set before ``global_connect``.
``hold_spares`` (``flow/common.tcl``) now joins the VDD and VSS pins of the
cells that it holds once the supply nets exist, and ``flow/spares.tcl`` no
longer marks the cells itself. Read back through ``read_checkpoint``, the
same placed database then had no cell with an open supply pin.

4 Spare check
=============

``scripts/check_spares.py`` on the clock-tree database passed (plan
orientations converted to the DEF's names, which ``flow/spares.tcl`` now
writes):

.. code-block:: text

   largest Manhattan          197.31 um   _072963_ centre (1547.52, 429.03), nearest island 09
   largest straight-line      139.72 um   _072963_ centre (1547.52, 429.03), nearest island 09
   99th percentile            181.53 um Manhattan, 128.75 um straight-line
   spare share                2.53 % of the standard-cell area
   utilisation                53.75 % with the spares, 53.07 % without
   revision ties              read tie beside the unused one, 1.9 to 8.6 um apart
   check_spares: PASS

Run on release 1.2's final layout, which has no spare and no revision tie,
the check fails on each revision bit, as it must.

5 A failed rerun
================

A second development build (``build/dev13b``) for the ``pclk`` change
started while scripts were being edited, and its placement stopped at
``Error: place.tcl, 108 extra characters after close-quote`` after
``buffer_ports``, with 170 input buffers where the first build had 171. The
committed scripts, run on the first build's grid database from the islands
to the port buffers (global placement left out), passed that point with 171
and one port buffer added. The cause in the mixed run was not traced.

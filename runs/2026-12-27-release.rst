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

The final database, extracted in a session of its own
(``reports/8_final.summary.txt``)::

    slow  setup WNS    0.006 TNS      0.000   hold WNS    0.058 TNS      0.000
    typ   setup WNS    1.805 TNS      0.000   hold WNS    0.045 TNS      0.000
    fast  setup WNS    2.591 TNS      0.000   hold WNS    0.024 TNS      0.000

``make check-revb`` compared it with Rev A's:

.. code-block:: text

    PASS changed cells  37 added, 4 resized, 0 removed; 41 of Rev A's 83276 cells (0.05%), limit 4%, none removed
    PASS hold buffers   479 cells, 7636.8 um2 of 1199117.0 um2 of standard cells (0.64%), limit 10%; Rev B added 9 (147.0 um2)
    PASS moved cells    0 unchanged cells moved, 0 of them farther than 20 um and 2 rows from an added or resized cell
    PASS macros         14 in Rev A, 14 in Rev B, 0 added, removed, moved, turned or changed
    PASS supply shapes  shapes of Rev A: VDD 39341, VSS 40058; 0 nets changed
    PASS check_revb

The stage's change report (``reports/revb.changes.txt``) classes the 41:

========  ==========================================  =====
Step      Class                                       Cells
========  ==========================================  =====
antenna   diode, on a net of fanout under 8              23
hold      register scan input                             8
hold      logic                                           1
repeater  long net of fanout under 8                      4
slew      net of fanout under 8                           3
slew      macro output net                                2
========  ==========================================  =====

The slew cells are three capture flops made ``sdfrbpq_2`` (two on a macro
output), one inverter made ``inv_4`` and one ``buf_4``. Of the 1,004 macro
data and address inputs, none failed Rev B's hold on Rev A's database and
none has a driver that Rev B added or resized; the worst has 71 ps of hold
slack under Rev B's 60 ps of uncertainty
(``reports/8_final.macro_hold.txt``), so design review R8's margin in Rev A
left Rev B no macro input to repair.

``signoff run signoff/barite_psr_revb.toml -j 4`` on this database (build
folder of 2026-12-26, commit 37b3d48 checked out) failed::

    FAIL  rtl          4 of 6 items passed, 3774 s
            fail registers: 502 of 7776 registers' next states differ from the RTL: g_slot[1].g_bank[0].u_tile.index_last, ...
            fail macros: 86 of 3940 macro inputs differ from the RTL: u_cand_store.g_half[1].u_sram.u_macro/A_ADDR[0], ...
    FAIL  parasitics   3 of 4 items passed, 528 s
            fail pending/*: nothing fails under the pending row barite_psr_revb:parasitics: remove the row
    FAIL  electrical   19 of 20 items passed, 530 s
            fail pending/*: nothing fails under the pending row barite_psr_revb:electrical: remove the row
    FAIL  record       3 of 4 items passed, 0 s
    SIGNOFF FAIL barite_psr_revb (not signed off): 27 passed; failed: rtl, parasitics, electrical, record; ...

Every other check passed: setup +0.0057 ns and hold +0.0243 ns at fast,
worst data slew 0.7729 ns against 0.8 at ``_060538_/A2``, no pin over a
capacitance or fanout limit, every net annotated, ``frozen`` with no
change to ports, logic, clock tree, pins or TopMetal1, ``equiv`` with
7,748 of 7,748 registers proved equal to the synthesised netlist, the bench
on Rev B's netlist, DRC and LVS. The two pending rows were those of the
trial on fd68ad4 and are removed (2872303); ``record`` wants a ``--record``
run. The ``rtl`` check had spent about an hour between reading the RTL and
its last proof, and then matched the registers against a second, optimised
reading of the RTL, against which 66 registers of the RTL
(``u_sequencer.spine_write`` and ``mem_addr[7]`` of the tiles among them)
and 32 of the netlist (``index_last`` of eight tiles) had no partner. The same check run alone on
the same database (``signoff run ... --only rtl -j 1``) passed in 148 s::

    PASS  rtl          6 of 6 items passed, 148 s

and it passed again in the release run (section 4.2). Its cause in the
whole run was not found. The machine was loaded then beyond its 15 cores:
the release clone's ECO at eight threads, ``make views`` at eight, trials
of the Rev B script and this run's own checks at four.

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

The release run was made in a clone of the project with an empty build
folder of its own:

.. code-block:: text

    git clone <project> rel1          # at 3cf0699
    ln -s <empty folder> rel1/build
    make finish FLOW_JOBS=8           # Rev A, every stage from synthesis, 00:18 to 03:11
    git pull --ff-only                # to 2872303
    make signoff SIGNOFF_FLAGS=--record FLOW_JOBS=7 SIGNOFF_JOBS=7

The commits from 3cf0699 to 2872303 change the ``signoff`` target of the
Makefile, ``eco/revb.tcl``, ``flow/views_liberty.tcl``,
``signoff/pending`` and records, and no input of Rev A's stages, so
``make signoff`` built none of them again; it built Rev B, the views and the
own checks, and ran the command on each revision. Rev A's stages repeated
the build folder of 6da6d89 exactly: the databases of every stage from
placement to the final one, the final DEF and the final netlist have the
same SHA-256, the SPEF files differ only in their date line, and the GDS
only in the dates of its library and structure records (the same
11,655,751 records otherwise). The final DEF's die area, pins and special
nets are also those of fd68ad4's, section by section, so the pin and strap
figures of the integration datasheet still hold.

4.1 Rev A
---------

The command's run on Rev A gave::

    PASS  rtl          6 of 6 items passed, 1048 s
    PASS  lvs          11 of 11 items passed, 1332 s
    PASS  mutants      2 of 2 items passed, 1414 s
    ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=118.22 period_ns=7.2338 setup_slack_ns=0.019014 hold_slack_ns=0.031928 ...
    SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.019 / +1.803 / +2.691 ns and hold +0.067 / +0.059 / +0.032 ns at
slow / typical / fast in ``func``; worst register clock-pin slew at typical
126.35 ps; port skew 0.303 ns on ``clk``; IR drop 0.635% on VDD and 0.628%
on VSS; coverage 98.8% of lines and 98.75% of branches; mutants 28 of 30 and
18 of 20. The worst setup path runs inside one tile, from ``index_last``,
which selects the ambient level, through the ambient product into
``net[2]``: 22 cells, +0.019 ns. Registering the selected ambient, an RTL
change that the freeze rule would allow with this report as its reason
(specification, section 8.4), was not made: it needs a whole pass from
synthesis and both sign-off runs, over four hours, with the bench, mutants,
coverage and equivalence run again.

4.2 Rev B
---------

``make revb`` in the clone ran the three passes at seven threads, as in
section 2, and wrote a final database, DEF and netlist with the same
SHA-256 as those of section 2 (there the final step had run from pass 3's
checkpoint). The command's run on Rev B started once Rev B was built,
beside the own checks, and gave::

    PASS  rtl          6 of 6 items passed, 876 s
    PASS  lvs          11 of 11 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 3463 s
    ...
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=118.21 period_ns=7.2338 setup_slack_ns=0.005708 hold_slack_ns=0.024265 ... revb_changed_pct=0.021613
    SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The target ended::

    make signoff: every check passed

Rev B's figures: setup +0.006 / +1.809 / +2.695 ns and hold +0.058 /
+0.045 / +0.024 ns at slow / typical / fast in ``func`` under 60 ps of
hold uncertainty; worst data slew 0.7729 ns against 0.8 at
``_060538_/A2``; worst clock-pin slew at typical 130 ps; port skew
0.293 ns; IR drop 0.635%; 118.2 mW; ``frozen`` with no change; ``rtl`` with
7,822 of 7,822 registers proved equal to the RTL, and ``equiv`` with 7,748
of 7,748 equal to the synthesised netlist; the command counts 0.022% of
the instances changed (antenna diodes aside), against 4%. The worst setup
path starts at ``bypass_data[42]``, clocked at 2.80 ns, and crosses the
broadcast buffers (0.27 to 0.33 pF) into ``low_by_place[58]`` of
``g_slot[0].g_bank[1]``, clocked at 2.32 ns.

4.3 Own checks and views
------------------------

Every own check of ``make signoff`` passed, one at a time, beside Rev B's
run of the command:

============================  ==============================================================
Check                         Result
============================  ==============================================================
``check-power-sources``       the feed points of ``signoff/barite_psr.power.toml`` are those
                              of the final grid (35 VDD and 36 VSS straps)
``check-scan-shift``          8 chains, 7,748 scan flops, shift through every chain (223 s);
                              on Rev B's netlist as well (180 s)
``check-x-reset``             no control output unknown after reset
``check-layout``              utilisation 53.48% (Rev B 53.49%); no TopMetal2 shape in
                              either GDS; clock tree: worst tree pin 0.439 ns and register
                              clock pin 0.168 ns at slow, port skew 0.303 ns, in both modes
``formal``                    ``psr_apb_crossing``, ``psr_rank_order``,
                              ``psr_set_ack_reset``, ``psr_stale_state`` proved
``views``, ``check-views``    31 checks on the views of each revision
``check-revb``                the figures of section 2
============================  ==============================================================

5 Release bars on Rev B
=======================

``signoff run signoff/barite_psr_revb.toml --release -j 4`` on Rev B's
database of section 2 (byte-identical to the release run's), with 2872303
checked out and started while the release run was still going, gave::

    PASS  drc          3 of 3 items passed, 1698 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2020 s
    FAIL  record       3 of 4 items passed, 0 s
            fail listed: 15 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, die_aspect, excepted_endpoints and 10 more
    SIGNOFF FAIL barite_psr_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed, ``rtl`` included. ``record`` wants Rev
B's figures in ``runs/signoff.csv``, which the release run's ``--record``
wrote in its clone at the end of the run. With the file committed with
them (2cefaa2), the same command at seven jobs on the same database gave::

    SIGNOFF PASS barite_psr_revb: 31 passed; not applicable: rebuilt, levels, faults

A clean clone of 2cefaa2 passed ``.ci/run`` with an empty HOME.

6 Targets table of release 1.0
===============================

Until release 1.1 the README gave release 1.0's figures in the table below,
each naming the run that made it ("release, 2872303" is the release run of
section 4).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Rev A
     - Rev B
     - State
   * - core clock, setup
     - 138.24 MHz (7.2338 ns), slack 0
     - +0.019 ns at slow, +1.803 typical, +2.691 fast in ``func``; met in ``shift`` (release, 2872303)
     - +0.006 ns at slow, +1.809 typical, +2.695 fast in ``func``; met in ``shift`` (release, 2872303)
     - closed
   * - setup margin for Rev B
     - flow's own: 50 ps at slow in ``func``
     - +0.019 ns; worst path the tile's ambient select (release, 2872303)
     - +0.006 ns; worst path a ``bypass_data`` broadcast (release, 2872303)
     - open: limited by the paths shown below; the registered ambient select was not made
   * - hold
     - slack 0 at every corner, 40 ps (Rev A) or 60 ps (Rev B) uncertainty
     - +0.067, +0.059, +0.032 ns at slow, typical, fast (release, 2872303)
     - +0.058, +0.045, +0.024 ns at slow, typical, fast (release, 2872303)
     - closed
   * - R8 hold margin at the macro inputs
     - 70 ps over sign-off's 40 ps
     - 57 ps at ``A_DIN[51]`` of ``g_slot[1].g_bank[0]`` (finish stage, release, 2872303, ``reports/8_final.macro_hold.txt``)
     - none of the 1,004 inputs needed a change; the worst has 71 ps of slack under Rev B's 60 ps (Rev B's ECO, release, 2872303, ``reports/8_final.macro_hold.txt`` of Rev B)
     - open: 57 ps against the 70 ps planned (no sign-off limit; Rev B needed no change)
   * - APB clock
     - 50 MHz
     - met at every corner (release, 2872303)
     - met at every corner (release, 2872303)
     - closed
   * - data slew
     - 1.2 ns (Rev A), 0.8 ns (Rev B)
     - within the kit's limits (release, 2872303)
     - worst 0.773 ns at slow, ``_060538_/A2`` (release, 2872303)
     - closed
   * - macro pin limits
     - the kit's Liberty slew and load
     - no pin over a limit, with every capture flop under its ``A_DOUT`` pin and a buffer under each of 1,046 switching inputs (release, 2872303)
     - no pin over a limit (release, 2872303)
     - closed
   * - port buffers
     - a buffer at every switching port
     - every port (release, 2872303)
     - every port (release, 2872303)
     - closed
   * - clock-pin slew at typical
     - 150 ps
     - 126.35 ps worst (release, 2872303)
     - 130 ps worst (release, 2872303)
     - closed
   * - clock tree
     - flow's own: 0.45 ns at tree pins, group means within 0.3 ns, insertion under 2.5 ns
     - group means 2.57 to 2.81 ns at slow, every sink between 2.35 and 3.20 ns (finish stage, release, 2872303, ``reports/8_final.clock_groups.txt``); worst tree pin 0.439 ns (``check-clock-tree``, release, 2872303)
     - Rev A's tree, unchanged (``frozen``, release, 2872303)
     - tree pins and group means closed; insertion open: 2.57 ns at the register tree's mean against 2.5
   * - parasitics
     - every loaded net annotated
     - every net at every corner (release, 2872303)
     - every net at every corner (release, 2872303)
     - closed
   * - antenna
     - ratio 200
     - no net over (release, 2872303)
     - no net over (release, 2872303)
     - closed
   * - throughput
     - 16 cycles a pixel
     - 16.0 (``workload``, release, 2872303)
     - 16.0 (release, 2872303)
     - closed
   * - latency
     - at most 20 cycles
     - 14 in every run (release, 2872303)
     - 14 in every run (release, 2872303)
     - closed
   * - outline
     - 1.6:1, long edge north, 4,476,000 to 4,732,000 um2
     - 2,721.60 x 1,701.00 um, 1.600000:1, 4,629,442 um2 (goals, release, 2872303)
     - the same (goals and ``frozen``, release, 2872303)
     - closed
   * - utilisation
     - 52%
     - 53.58% of the core in cells and macros (sign-off, 6da6d89, same database); 53.48% (``check-layout``, release, 2872303)
     - 53.49% (``check-layout``, release, 2872303)
     - closed
   * - routing
     - signals Metal1 to Metal5, nothing on TopMetal2
     - router violations 0, no TopMetal2 shape (release, 2872303)
     - the same (release, 2872303)
     - closed
   * - DRC, LVS
     - no marker, no mismatch
     - both pass, the kit's main and extra rules included (release, 2872303)
     - both pass (release, 2872303)
     - closed
   * - clock slew
     - 0.5 ns at every tree pin (flow's own 0.45 ns)
     - 0.439 ns worst tree pin and 0.168 ns worst register clock pin at slow (``check-clock-tree``, release, 2872303)
     - Rev A's tree; every pin under 0.5 ns (``check-clock-tree`` on Rev B, release, 2872303)
     - closed
   * - port-register skew
     - 3% of the period or 500 ps with macros
     - 0.303 ns at slow on ``clk`` (release, 2872303)
     - 0.293 ns (release, 2872303)
     - closed
   * - static IR drop
     - 3% per rail
     - 0.63% at 118.2 mW (release, 2872303)
     - 0.635% at 118.2 mW (release, 2872303)
     - closed
   * - scan, reset
     - every chain shifts, no unknown control output; reset from a random start
     - 8 chains shift, no control output unknown after reset (``make signoff``, release, 2872303); reset runs from three random start states (bench and gatesim, release, 2872303)
     - 8 chains shift on Rev B's netlist (``make signoff``, release, 2872303)
     - closed
   * - function, equivalence, crossings
     - pass
     - gatesim, equiv, rtl, structure and crossings pass (release, 2872303)
     - gatesim on Rev B's netlist, equiv, rtl, structure and crossings (release, 2872303)
     - closed
   * - size
     - about 32,000 cells (estimate); the netlist within 1.5 times the locked plan of 64,000
     - 58,241 logic cells at W = 1, the smallest window accepted, buffers and ties aside (the command's bound 96,000; size, release, 2872303); above the estimate because each tile maps to about twice the cells estimated, mostly in its candidate capture and ambient arithmetic (specification, section 6)
     - the same netlist (size, release, 2872303)
     - closed
   * - coverage
     - 90% of lines and branches
     - 98.8% and 98.75% (release, 2872303)
     - --
     - closed
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20 (release, 2872303); the four survivors are proved to change no output (``make formal``, release, 2872303)
     - --
     - closed
   * - RTL freeze
     - declared after the first full pass
     - declared on the RTL of 9d53a8e (specification, section 8.4, commit 462ecf7)
     - the same RTL
     - closed
   * - Rev B changes
     - at most 4% of instances added or resized, hold buffers under 10% of the cell area
     - --
     - 41 of 83,276 instances (0.05%, 23 of them antenna diodes), hold buffers 0.64% of the standard-cell area, no unchanged cell moved (``check-revb``, release, 2872303); the command's figure 0.022%
     - closed

The README also gave the worst setup paths of both revisions from the
release run, as below.

Worst setup path of Rev A, ``func`` at the slow corner (release, 2872303,
``build/signoff/barite_psr/timing/func/slow_1p08V_125C/setup.rpt``), 22 cells
inside one tile: from ``index_last``, which selects the ambient level
(``ambient[index_last]``), through the ambient product into bit 8 of the net
count ``net[2]`` (bit 32 of the flat register):

.. code-block:: text

      2.5889 ^ g_slot[2].g_bank[1].u_tile.index_last[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      3.2024 v g_slot[2].g_bank[1].u_tile.index_last[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      3.5712 ^ _077058_/Y (sg13g2_inv_2)
      3.9767 ^ place24557/X (sg13g2_buf_4)
      ...
      9.1143 v g_slot[2].g_bank[1].u_tile.net[32]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
      9.5384 ^ g_slot[2].g_bank[1].u_tile.net[32]$_DFFE_PP_/CLK, then -0.2100 uncertainty,
              +0.1611 reconvergence pessimism, -0.3561 setup: required 9.1333
      slack +0.0190

Worst setup path of Rev B, ``func`` at the slow corner (release, 2872303,
``build/signoff/barite_psr_revb/timing/func/slow_1p08V_125C/setup.rpt``): a
``bypass_data`` register, clocked 0.48 ns after the tile register that
captures, over the broadcast buffers into the tile's window logic:

.. code-block:: text

      2.7994 ^ bypass_data[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      3.2996 v bypass_data[42]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      3.4956 ^ _061839_/Y (sg13g2_inv_8)            331 fF
      4.0178 ^ place25509/X (sg13g2_buf_8)          267 fF
      ...
      6.3695 ^ wire31205/X (sg13g2_buf_8)           283 fF
      ...
      8.9940 v g_slot[0].g_bank[1].u_tile.low_by_place[58]$_DFF_P_/D (sg13g2_sdfrbpq_2)
      9.5509 ^ g_slot[0].g_bank[1].u_tile.low_by_place[58]$_DFF_P_/CLK, then -0.2100 uncertainty,
              +0.0232 reconvergence pessimism, -0.3644 setup: required 8.9997
      slack +0.0057

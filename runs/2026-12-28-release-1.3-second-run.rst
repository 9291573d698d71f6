.. ----------------------------------------------------------------
.. 2026-12-28-release-1.3-second-run.rst  Release run of 641780a
.. ----------------------------------------------------------------

=========================================================
Release 1.3, second run: the command passes, two own checks fail
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean clone of
641780a (``rel19``), whose build folder began empty, with the Makefile's
default thread counts, from 22:19 on 2026-12-28 to 00:53 on 2026-12-29.
It built Rev A from synthesis, Rev B's ECO, the hand-off views and the own
checks, and ran the command on both revisions. It ended:

::

    SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS barite_psr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: failed: check-spares formal check-spares(revb)

Excerpts of its logs are in ``2026-12-28-release-1.3-second-run.excerpts.txt``,
and Rev A's final layout is ``doc/images/barite_psr_1.3_641780a_final.png``.

So this run is **not a release**: the issue asks that every own check of
the one run passes. Release 1.2 stays the signed-off release.
``signoff run --release`` was not run on it, and ``runs/signoff.csv`` in
the repository was not renewed from it.

Two earlier release runs of this session were stopped by hand, after the
ECO stage had been changed under them: fc7584b (``rel17``, started 21:04,
stopped in its route stage) and 7c6fcce (``rel18``, started 21:41, stopped
in its route stage, since a preview of the same ECO on ``rel16`` stopped
with "the repair removed 1 cells"; 641780a fixed that). Neither reached a
check.

1 The two own checks that failed
================================

``formal``: ``psr_apb_crossing`` and ``psr_set_ack_reset`` ended in
ERROR, because ``psr_apb_regs`` instantiates ``psr_const_bit`` since
f1aa6b4 and their SBY file lists lacked it (``unknown module
'psr_const_bit'``). No run had made the proofs since that commit:
``.ci/run`` does not run them, and the early build stopped before them.
4973559 adds ``rtl/psr_const_bit.sv`` and ``formal/sg13g2_tie_models.sv``
to both; ``make formal`` then gave PASS on all four proofs (in a folder of
its own).

``check-spares`` (both revisions): ``spare_05_flop_0 is PLACED in the
DEF, not FIXED``. The flop stands at its planned place, (1803.84, 113.40)
um, FS, in every DEF of the run, but its status was FIRM up to
``7_groute`` and PLACED from ``7_route`` on; the route stage's only
placement change is its antenna repair. Every other of the 1,960 spares
passed, and the check reported no spare connected or moved. 4973559 adds
``spares_fixed`` to ``flow/common.tcl``: every checkpoint read and written,
and Rev B's final database, set a spare found PLACED back to FIRM where it
stands (on this run's ``7_route`` it restored this one flop and no other).
A spare that moved still fails ``check_spares``, which compares every place
with the plan. Which antenna step demoted the flop was not traced.

Neither fix has run in a full build yet.

2 Rev A
=======

The command's figures (``build/signoff/barite_psr/report.json``):

=========================================  ===========  ===========
Figure                                     This run     Release 1.2
=========================================  ===========  ===========
setup, ``func``, slow / typical / fast     +0.214 /     +0.212 /
(ns)                                       +2.085 /     +2.005 /
                                           +2.699       +2.566
setup, ``shift``, slow (ns)                +33.674      +33.548
hold, slow / typical / fast (ns)           +0.240 /     +0.185 /
                                           +0.138 /     +0.111 /
                                           +0.069       +0.056
mean arrival of ``clk``, slow (ns)         2.1846       2.2069
mean arrival of ``pclk``, slow (ns)        0.7453       0.7251
port-register skew (ns)                    0.137        0.122
register clock slew, typical (ps)          113.6        115.1
power at ``workload`` (mW)                 114.74       112.99
clock network (mW)                         25.43        24.25
static IR drop (VDD)                       0.62%        0.61%
placed cells / cell area (um2)             85,907 /     84,522 /
                                           1,218,716    1,195,056
utilisation (command)                      54.02%       53.50%
router violations, DRC                     0, 0         0, 0
=========================================  ===========  ===========

The mean arrival of ``clk`` is 0.022 ns below release 1.2's and 0.118 ns
over release 1.1's 2.066 ns; that of ``pclk`` is 0.020 ns over 1.2's and
0.073 ns over 1.1's 0.672 ns. Both are inside the 0.05 ns of 1.2 and the
0.15 ns of 1.1. The ECO's first pass took ``W1``'s trunk delay buffer
``clkdly_3`` out (0.100 ns over ``E5``), balanced three regions to 2.270
ns, kept the clock root as ``sg13g2_buf_8`` (2.1707 ns on its parasitics)
and ``pclk``'s leaf buffers and roots one drive up (0.7132 ns); the
passes' extractions read 2.1845 and 2.1846 ns for ``clk`` and 0.7453 ns
for ``pclk`` (``runs/2026-12-28-clk-mean-hold.rst``). The ECO closed in
two passes: the first ended with a hold miss at fast and two pins over a
limit on its extraction, the second clean.

The worst setup path runs from ``A_DOUT[11]`` of
``u_cand_store.g_half[0]``'s SRAM to ``u_cand_store.read_word[11]``, at
+0.214 ns (``scripts/report_clock_costs.tcl``: the 100 worst paths lose
0.203 ns on average and 0.363 ns at most to a capture clock earlier than
the launch; 1.2: 0.250 and 0.401 ns).

The project's checks of the run: ``check-clock-tree`` passed at both
corners in both modes; the sinks of ``clk`` spread 0.372 ns (limit 0.40;
1.2: 0.273 ns), with a mean insertion of 2.287 ns over the free registers.
The scan shift passed all eight chains (seven ``clk`` chains of 1,078 and
one ``pclk`` chain of 330), the four-state reset simulation passed,
``check-layout`` passed (utilisation 53.93%), and the views passed
``check-views`` (31 checks). The macro inputs keep 95 ps of hold slack over
sign-off's 40 ps (``reports/8_final.macro_hold.txt``; 1.2: 102 ps).

The spread grew from 0.273 to 0.372 ns. The ECO's mean step kept the spread
under 0.32 ns among the regions on its own parasitics, so most of the
growth came later or lies inside the regions; it was not traced.

3 Spares
========

``check_spares`` on Rev A's final DEF (its report, apart from the one
status above): 88 islands, 1,960 cells, 25,183.9 um2, 2.07% of the
1,218,716 um2 of standard cells; utilisation 54.02% with the spares and
53.46% without. Over 74,136 logic cells the largest distance to the
nearest island centre is 197.31 um Manhattan and 139.72 um straight-line
(``_075811_``, island 00), the 99th percentile 180.69 and 128.35 um, the
mean 95.50 and 73.31 um. No spare was connected. The revision ties stand
1.9 to 9.5 um from their unused twins.

The repair-buffer trees (``scripts/buffer_chains.py`` on the final netlist
and DEF):

==============================  ==========================  ==========================
Register                        Release 1.2                 This run
                                (buffers, depth, loads,     (buffers, depth, loads,
                                path um)                    path um)
==============================  ==========================  ==========================
``capture_select[12]``          92, 9, 531, 2,908.6         92, 13, 496, 2,901.9
``bypass_data`` (64 registers;  61, 8, 215, 4,621.7         59, 7, 207, 3,020.7
sum, max, sum, max)
==============================  ==========================  ==========================

Neither tree is longer: ``capture_select[12]``'s path is 7 um shorter with
the same buffer count but four levels deeper, and the longest
``bypass_data`` path is 1.6 mm shorter.

The clock network by class (``scripts/clock_power_table.py`` on the
command's power run; count, um2, mW), against release 1.2:

==========================  ======================  ======================
Class                       Release 1.2             This run
==========================  ======================  ======================
trunk and region buffers    723, 12,637, 11.60      740, 13,053, 11.82
gates and clones            1,857, 57,279, 6.11     1,947, 60,055, 6.29
leaf buffers                574, 5,207, 4.90        615, 5,579, 5.11
delay pads                  437, 3,964, 1.61        591, 5,362, 2.17
macro clock buffers         14, 102, 0.04           14, 102, 0.04
all                         3,605, 79,189, 24.25    3,907, 84,150, 25.43
==========================  ======================  ======================

The clock network costs 1.18 mW more, inside the 27.0 mW limit. The 128
spare flops add leaf buffers and pads; the gate clones differ because the
netlist and placement moved. How much of the 1.18 mW the spare flops cost
alone was not separated.

4 Rev B
=======

The command passed Rev B with +0.209 ns of setup at slow in ``func``, hold
+0.225 / +0.121 / +0.051 ns at slow, typical and fast, 114.75 mW, 25.43 mW
in the clock network, ``clk`` 2.1841 ns and ``pclk`` 0.7453 ns.
``check-revb`` passed: 6 cells added, none resized or removed (0.01%), hold
buffers 0.23% of the standard-cell area, no unchanged cell moved, the
macros and supply shapes unchanged. The macro inputs keep 74 ps of hold
slack under Rev B's 60 ps (1.2: 83 ps). Rev B's ``check-spares`` failed on
the same flop's status, inherited from Rev A.

5 Outline, pins and views against release 1.2
=============================================

``scripts/compare_def.py`` on the two final DEFs (with the two SRAMs named
as macros, since the spares are also fixed) found the units, the die area,
the 315 pins, the 2 special nets and the 14 macros the same.

``scripts/compare_liberty.py`` on the slow view of Rev A against release
1.2's (this run's value less 1.2's, ns):

======  ===================  =====  ========  ==========  ==================
Clock   Arc                  Arcs   Mean      Largest     At
======  ===================  =====  ========  ==========  ==================
clk     clock tree path,     2      +0.012    +0.029      ``clk``
        late
clk     clock tree path,     2      -0.063    -0.066      ``clk``
        early
clk     setup at inputs      283    +0.070    +0.531      ``cand_data[19]``
clk     hold at inputs       282    -0.075    -0.545      ``cand_data[19]``
clk     clock to output      134    -0.025    -0.487      ``hist_ready``
pclk    clock tree path,     2      -0.051    -0.070      ``pclk``
        late
pclk    clock tree path,     2      -0.057    -0.078      ``pclk``
        early
pclk    setup at inputs      55     +0.044    -0.561      ``apb_paddr[4]``
pclk    hold at inputs       54     -0.085    -0.444      ``apb_paddr[2]``
pclk    clock to output      68     -0.091    -0.212      ``apb_prdata[30]``
======  ===================  =====  ========  ==========  ==================

The clock-tree paths move by at most 0.078 ns. Single input and output arcs
move by up to 0.56 ns, since the logic behind each port was placed and
repaired anew; the largest input capacitance change is +58.3 fF.

6 Not run or not checked
========================

* ``signoff run --release`` on either revision.
* The estimate against the extraction (``scripts/compare_parasitics.tcl``)
  on this run's routed database.
* The trial ECO on this run's Rev B failed the command
  (``runs/2026-12-29-metal-eco-trial.rst``).
* The spread's growth to 0.372 ns and the antenna step that demoted
  ``spare_05_flop_0`` were not traced.

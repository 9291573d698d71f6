.. ----------------------------------------------------------------
.. 2026-12-26-eco-recovery.rst  Third pass: delay-cell recovery in the ECO
.. ----------------------------------------------------------------

==============================================
Third pass: delay-cell recovery in the ECO
==============================================

The second pass (``2026-12-26-eco-pass.rst``) left setup 0.110 ns short at
the slow corner, one register clock pin over the typical-corner clock slew
limit, two macro pins over their Liberty limits and one net with partial
parasitics. This pass changed the ECO stage alone (``flow/eco.tcl``, commits
0cf0130, 886931b and d9b4518). The RTL is that of 9d53a8e and the routed database that
of flow commit 089051e, which the stamps kept.

What the reports showed
=======================

The extracted database of the trial of c2a592a (setup -0.063 ns, five
endpoints) was read with the flow's constraints and extraction. Every one of
the five worst paths ran through a ``sg13g2_dlygate4sd3_1`` of 0.68 to
0.72 ns at the output of a ``bypass_data`` register::

     3.34 ^ bypass_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.70    4.41 v hold30634/X (sg13g2_dlygate4sd3_1)
     ...
     9.36 ^ g_slot[1].g_bank[3].u_tile.low_by_place[58]$_DFF_P_/D
                   -0.063   slack (VIOLATED)

These cells were placed by the clock-tree stage's hold repair on placement
estimates of the tree (the DEF of ``6_cts`` already holds them). On the
routed tree the worst hold path through ``hold30634`` had 0.79 ns of slack
at the fast corner. Grouping the registers by tree showed why the tree
estimates missed: the 46 gated trees reach their flops between 2.73 and
4.57 ns at the slow corner, the register tree between 2.91 and 3.56 ns, and
each window tree has 2.5 to 3.8 ns of setup slack on its outgoing paths
while its incoming paths are the critical ones.

Three other misses were read from the same database. The register clock
pin over the limit (``u_cand_store.read_word[5]``, 0.297 ns at the slow
corner) sits on a branch net of 279 fF of wire whose ``sg13g2_buf_8`` also
drives two macro clock buffers and a leaf buffer 240 to 390 um away. The
partial net (``net31519``) had its resistor network in two pieces in the
flow's own SPEF too: one piece, with ``g_slot[1].g_bank[2]``'s ``A_DIN[50]``,
a ``buf_2`` and four diodes, was joined to the rest only through one diode's
pin shape, which the extraction tagged on one side alone. ``A_DIN[33]`` of
``g_slot[0].g_bank[3]`` is 84 um from its ``buf_2``, under the 100 um from
which the ECO puts a buffer beside a macro pin, and the repair judges the
driver's slew (0.50 ns) rather than the pin's (0.67 ns).

ECO changes
===========

=========================  ==============================================
Step (``flow/eco.tcl``)    What it does
=========================  ==============================================
delay-cell recovery        each delay cell on a path with less than 0.1 ns
                           of setup slack takes the smallest of
                           ``buf_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``
                           that leaves 0.03 ns of hold slack through it at
                           both corners (flow margins kept)
clock-pin slew             the driver of a register clock pin over 0.22 ns
                           at the slow corner becomes a ``sg13g2_buf_16``
nets in pieces             a Python reader of the SPEF (kept in the script,
                           so the stage's stamp covers it) lists nets whose
                           resistors do not join all their pins; their
                           wires are routed again
R8 margin                  0.10 ns of hold uncertainty at the macro clock
                           pins in the ECO (0.08 ns in the other stages)
passes                     up to three; a pass is the last when setup and
                           hold are met and no pin is over a limit, no
                           register clock pin over 0.22 ns and no net in
                           pieces
=========================  ==============================================

A trial on the database of c2a592a's trial turned its nine delay cells on
such paths into ``buf_1`` with 0.15 to 0.60 ns of hold slack left, and the
worst path read -0.013 ns before any repair. After ``replace_cell`` the
timer's worst slack read -3.9 ns, which no path had, until all delays were
found again (``sta::delays_invalid``); the stage does that after each change.

As committed in 0cf0130 and 886931b the stage also deleted the diodes of
the nets in pieces. The run of 886931b (``make signoff``; the one of 0cf0130
was stopped after a minute for 886931b's change) stopped after the first
pass's detailed route with signal 11 in ``RepairAntennas::setDiodeLoc``,
and d9b4518 keeps the diodes in place.

Run of the ECO stage (d9b4518)
==============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on d9b4518 rebuilt
the ECO (64 minutes at eight threads, three passes), the finish and the GDS
from the routed database of 089051e. Figures are the flow's own extraction,
hold under the flow's constraints (0.10 ns at the macro clock pins in the
ECO, 0.08 ns after it):

==========================  ========  ========  ========  ========  ==========
Point                       Setup     TNS       Hold      Hold      Area
                            slow      slow      slow      fast      (um2)
==========================  ========  ========  ========  ========  ==========
extracted route             -0.752    -11.339   -0.304    -0.234    2,392,470
pass 1, round 2 (est.)      0.000     0.000     +0.059    +0.030    2,398,106
pass 1, extracted           -0.087    -0.315    +0.065    -0.031    2,398,410
pass 2, round 2 (est.)      +0.004    0.000     +0.065    +0.030    2,398,764
pass 2, extracted           +0.008    0.000     +0.060    -0.005    2,398,824
pass 3, round 2 (est.)      +0.008    0.000     +0.060    +0.032    2,398,956
pass 3, extracted           +0.008    0.000     +0.040    +0.020    2,398,978
final (0.08 ns at macros)   +0.008    0.000     +0.040    +0.025    2,398,978
==========================  ========  ========  ========  ========  ==========

Pass 1 turned seven delay cells into ``buf_1``, made two clock drivers
``sg13g2_buf_16`` (``read_word[5]``'s from 0.297 to 0.203 ns at its pin),
put 41 buffers beside macro pins, changed 437 cells and routed 623 nets
again; ``net31519`` came out whole. Pass 2 changed 50 cells, two of them
delay cells, and routed ``net31519`` again (a cell on it had changed): it
came out in pieces at the same diode group. Pass 3 changed 15 cells and
routed it whole. Each pass's last detailed route ended with no router
violation, and the antenna rounds added 56, 11 and 4 diodes.

New delay-cell families kept surfacing: each pass found two to seven
delay cells under 0.1 ns on the ``bypass_data`` broadcasts, as earlier
ones no longer limited the paths.

Sign-off (d9b4518)
==================

The same ``make signoff`` ran the project's checks and the whole
``signoff`` run (57 minutes, DRC 2,818 s) and rewrote ``runs/signoff.csv``::

    SIGNOFF FAIL barite_psr (not signed off): 25 passed; failed: parasitics,
    slack; open: clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

``slack`` and ``parasitics`` failed only on their pending rows, under which
nothing failed any more (``remove the row``); the rows are removed. Setup
is +0.008206 ns at the slow corner in ``func`` (typical +1.764, fast
+2.668), hold +0.039733, +0.005031 and +0.025321 ns at slow, typical and
fast, and every net is annotated at every corner. What stays open::

    fail slew/func/typ_1p20V_25C: 152.25 ps (at most 150),
         u_cand_store.read_word[5]$_DFF_P_/CLK; 1 of 7748 pins over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst
         g_slot[0].g_bank[3].u_tile.u_sram.u_macro/A_DIN[33] 0.6714 ns
         (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         g_slot[2].g_bank[0].u_tile.u_sram.u_macro/A_DOUT[1] 65.68 fF
         (at most 64)

(and the same in ``shift``). The project's clock-tree check failed for the
first time::

    clk    func   slow    13044       0.209     0.528  clkbuf_leaf_8_clk/A (buffer)
    FAIL clock_slew     1 pins over 0.5 ns: {clkbuf_leaf_8_clk/A 0.528}

``clkbuf_leaf_8_clk`` hangs on a branch net of the gate tree driven by
``clkbuf_1_1_3_clk`` (a ``sg13g2_buf_8`` with about 470 fF of load in the
trial database). In b57d0f3's run the worst clock-tree pin read 0.430 ns
(``clkbuf_leaf_507_clk_regs/A``); what moved this net from under that to
0.528 ns was not read. The ECO judges only register clock pins. The other own checks
passed: scan shift through the 8 chains, no control output unknown after
reset, 53.08% utilisation, no TopMetal2 shape, the feed points. Power is
115.6 mW, IR drop 0.62% on VDD, port-register skew 0.413 ns on ``clk``.

``reports/8_final.macro_hold.txt`` gives +0.040 ns at the worst macro
input under the flow's 0.08 ns, 80 ps over sign-off's 40 ps: the R8 margin
of 70 ps is met.

Misses and what was left alone
==============================

- The clock-pin slew (2.25 ps over), the two macro pin limits and the
  clock-tree pin at 0.528 ns are open. Each is a routed-net effect that the
  ECO does not judge yet.
- The flow still reads 17 to 23 standard-cell pins over its own 0.8 ns
  slew bound on the broadcast nets after the last pass (the kit's Liberty
  limits and sign-off are met there); design review R8's 0.8 ns on the
  channel broadcasts is not met in the flow's view.
- The gated trees are not balanced against each other or against the
  register tree; the delay cells that the tree stage sized on its estimates
  stand everywhere except on the paths that the ECO recovered.
- ``net31519`` was routed in pieces twice out of three routings at the same
  diode group; a later routing of it may split it again.

Trials after d9b4518
====================

Two trials ran changed copies of ``flow/eco.tcl`` at eight threads on a copy
of the routed database of 089051e, outside the stamped build. Figures are the
flow's extraction after each pass (slow setup, TNS, hold slow, hold fast;
hold under the trial's own uncertainty at the macro clock pins).

=====================================  ========  ========  ========  ========
Trial and pass                         Setup     TNS       Hold      Hold
                                       slow      slow      slow      fast
=====================================  ========  ========  ========  ========
A, pass 1                              -0.087    -0.324    +0.057    -0.066
A, pass 2                              -0.053    -0.126    +0.036    -0.027
B, pass 1                              -0.147    -0.240    +0.043    -0.138
B, pass 2                              -0.165    -1.043    -0.008    -0.031
=====================================  ========  ========  ========  ========

Trial A put buffers beside macro pins from 40 um instead of 100 um,
recovered delay cells on paths under 0.2 ns, held the macro clock pins to
0.13 ns and took the diodes off ``net31519``. After its second pass no macro
pin was over a Liberty limit (17 standard-cell pins stayed over the flow's
0.8 ns), but the extra hold delay at the macro inputs left setup at
-0.053 ns. Its third pass stopped in the repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place29108/X' and net 'net29108' at grid (2156400, 1638000): found
    route to 1 pins, expected 7

since the third pass started from the first pass's global route. Trial B
added a repair of clock nets (a register clock pin over 0.19 ns or another
clock-tree pin over 0.45 ns at the slow corner: the loads beyond 200 um move
to a new ``sg13g2_buf_16`` beside the driver, or the driver becomes one),
recovered delay cells on paths under 0.5 ns, went back to 0.10 ns at the
macros and routed globally afresh each pass. Its first pass split four clock
nets and upsized one driver, its second split one and upsized five, and
setup fell to -0.165 ns: the upsized buffers of ``g_slot[1].g_bank[1]``'s
window tree clocked its flops at 2.29 ns instead of 2.49 ns, earlier for
the broadcasts that end there. The trial was stopped in its third pass. The
clock-net repair was left out of the stage; commit 5cc476a kept trial A's
40 um, trial B's 0.5 ns bound and fresh global route, and the diodes off
nets in pieces, deleted after the last pass.

Run of the ECO stage (5cc476a)
==============================

``make signoff SIGNOFF_FLAGS=--record`` on 5cc476a rebuilt the ECO from the
same routed database (54 minutes, three passes) and was stopped in the
finish stage:

==========================  ========  ========  ========  ========  ==========
Point                       Setup     TNS       Hold      Hold      Area
                            slow      slow      slow      fast      (um2)
==========================  ========  ========  ========  ========  ==========
pass 1, round 2 (est.)      0.000     0.000     +0.059    +0.030    2,398,038
pass 1, extracted           -0.122    -0.277    +0.074    -0.035    2,398,300
pass 2, round 2 (est.)      +0.014    0.000     +0.077    +0.030    2,398,643
pass 2, extracted           +0.009    0.000     +0.083    +0.022    2,398,692
pass 3, round 2 (est.)      +0.009    0.000     +0.083    +0.030    2,398,866
pass 3, extracted           -0.041    -0.043    +0.034    -0.004    2,398,893
==========================  ========  ========  ========  ========  ==========

Pass 1 made 16 of 17 delay cells under 0.5 ns smaller and pass 2 four
more; ``net31519`` came out whole from pass 1 on, and 9 diodes without a
net were deleted at the end. After pass 2 setup and hold were met, but one
macro pin and 17 standard-cell pins (against the flow's 0.8 ns) were over a
slew limit, so a third pass ran: it put one buffer beside a macro pin,
changed 13 cells, routed 24 nets again, and its estimate of +0.009 ns came
out at -0.041 ns once routed and extracted. Commit fd68ad4 puts the stage
back to that of d9b4518, whose ``make signoff`` run stands in the records;
the changes of 5cc476a are kept in its commit for a later pass.

``make finish`` on fd68ad4 then rebuilt the ECO, finish and GDS from the
same routed database at eight threads. Each pass ended as in d9b4518's run
(net31519 in pieces after pass 2 only), and the finish stage read the same
figures: setup +0.008 ns, hold +0.040 and +0.025 ns at slow and fast, area
2,398,978 um2, 80 ps of R8 margin at ``A_DIN[53]`` of ``g_slot[0].g_bank[0]``.
The sign-off command was not run again on that rebuild.

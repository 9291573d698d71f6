.. ----------------------------------------------------------------
.. 2026-12-26-eco-pass.rst  Second pass: port buffers, gated roots, routed ECO
.. ----------------------------------------------------------------

===============================================
Second pass: port buffers, gated roots, routed ECO
===============================================

The misses of the first full pass (``2026-12-26-first-full-pass.rst``) were
all read as flow causes. This pass changed the flow alone; the RTL is that of
commit 9d53a8e. The flow commit is 089051e; its ECO stage was revised twice, in 07cb545
(two passes, buffers beside the macro pins) and b57d0f3 (diodes back after
the repair, buffers only at pins over a limit).

Extraction that matches sign-off
================================

The flow's own extraction had read setup 0.33 ns better than sign-off.
Two causes showed in the checkpoints and in the command's parasitics step:
the platform's RC script sets the cut layers to a tenth of the kit's
resistance (Via1 2 ohm against the technology LEF's 20), and each checkpoint
keeps that value; and sign-off scales the capacitance of one extraction by
1.12 for the slow corner and 0.88 for the fast one. ``flow/extract.tcl``
now sets the cut resistances from the kit's technology LEF and writes one
SPEF per corner with the capacitance scaled so. On the routed database of
4189761 it gave::

    slow  setup WNS   -0.502 TNS     -7.003   hold WNS   -1.161 TNS    -38.958
    fast  setup WNS    2.650 TNS      0.000   hold WNS   -0.431 TNS    -13.849

against the sign-off run of that commit: setup -0.50191 ns with TNS
-7.001 ns, hold -1.161 ns slow and -0.43062 ns fast. The ECO stage repairs
on these parasitics.

Trials of the ECO on the routed database of 4189761
===================================================

Two trials ran ``flow/eco.tcl`` and ``flow/finish.tcl`` at four threads on a
copy of the routed database of 4189761, outside the stamped build. Figures
are from the finish stage's own extraction (slow corner unless named).

=========================================  ==========  ==========  ==========
Trial                                      Setup WNS   Hold slow   Hold fast
=========================================  ==========  ==========  ==========
before the ECO (extracted 7_route)         -0.502      -1.161      -0.431
A: one repair round, diodes in place       -1.120      -0.082      -0.018
B: diodes out, two rounds                  -0.346      +0.008      -0.015
=========================================  ==========  ==========  ==========

Trial A repaired to -0.024 ns on its estimates and came out at -1.120 ns once
routed. The worst path ran through two new ``fanout`` buffers::

     4    0.32    1.02    0.67    7.18 ^ fanout31358/X (sg13g2_buf_2)
     8    0.05    0.32    0.88    8.06 ^ fanout31357/X (sg13g2_buf_1)

The timer counts antenna diodes as loads, so nets with diodes read over the
kit's fanout limit of 8 (sign-off's electrical check, which leaves diodes
aside, read at most 6), and the repair split them with buffers that drove
400 to 670 um of wire. Legalising the new cells also moved some by up to
132 um. Trial B takes the diodes out before the repair (their nets are routed
again and the antenna rounds put diodes back) and repairs a second time on
the legal placement; the second round's displacement was at most 27.5 um.

Trial B left the macros' own slew limits unmet. An ``A_DIN`` net shared by a
facing pair, 424 um from a ``buf_2`` at (676, 554) um to pins at y = 300 and
130 um, read 0.89 ns against 0.595 ns at both pins, and ``repair_design``
left it as it was though the extracted slew was loaded. Its routed wire
carries 0.197 pF, 0.46 fF/um, where the median of nets over 100 um is
0.178 fF/um: the channels' parallel buses couple. The stage now puts a
``buf_4`` beside each macro input whose driver stands over 100 um away and
beside each macro output whose farthest load does, before the repair.

Trial B also showed the limit of one pass: the repair read -0.022 ns on its
estimates and the routed result -0.346 ns. The stage now extracts its routed
result in a session of its own and repairs a second time on those
parasitics.

Flow changes
============

=====================  ========================================================
Stage                  Change and its reason
=====================  ========================================================
placement              ``buffer_ports`` on every switching port, and an odb
                       buffer on ``test_mode``, which is under case analysis:
                       sign-off's ``port_buffers`` item failed on 194 ports
                       (170 input and 109 output buffers, 2 by odb)
clock tree             each buffer on a ``sg13g2_slgcp_1`` output moves beside
                       the gate (15 moved): the first pass read 1.12 to
                       1.59 ns at the gates' outputs
global route           ``repair_design`` keeps 20% of slew and load in hand
route                  up to three antenna rounds (none was needed)
ECO (new)              see above; two passes of two repair rounds
finish                 per-corner extraction, R8 report of hold slack at the
                       macro inputs (``reports/8_final.macro_hold.txt``)
=====================  ========================================================

The clock-tree script no longer judges port-register skew, which sign-off's
``clocks`` check does; it measures it and fails only where it cannot.

Run of the flow
===============

``make route`` and ``make eco`` at eight threads on commit 089051e:

=======================  ========  ========  ========  ========  ==========
Stage                    Setup     TNS       Hold      Hold      Area
                         slow      slow      slow      fast      (um2)
=======================  ========  ========  ========  ========  ==========
placement                +0.013    0.000     --        --        2,302,193
clock tree               -0.069    -0.096    +0.032    +0.015    2,380,462
global route, initial    -1.279    -93.835   -0.481    -0.443    2,380,462
global route, repaired   -0.172    -1.341    -0.451    -0.455    2,390,266
route (estimates)        -0.171    -0.569    -0.854    -0.530    2,392,470
route, extracted         -0.752    -11.339   -0.304    -0.214    2,392,470
=======================  ========  ========  ========  ========  ==========

The tree added 92 hold buffers. Global route had no overflow. The first
detailed route ended with no router violation and no antenna violation, so
no antenna round ran in the route stage.

First run of the two-pass stage (07cb545)
=========================================

On the routed database of 089051e, pass 1 took all 587 antenna diodes out,
put a ``buf_4`` beside all 977 macro pins on nets over 100 um, and repaired
to -0.041 ns on its estimates. Its detailed route ended with no violation,
but 129 nets then broke the antenna rule, since the long nets that had ended
on macro pins now ended on buffer gates. The antenna round added 348 diodes
and the router stopped::

    [ERROR DRT-0352] Input route guides are congested.

The stage failed after 45 minutes and wrote no database. Commit b57d0f3
puts each diode back at its place after the repair, on the net of the gate
that it stood beside (the timer still repairs without them), and buffers only
the macro pins that are over their slew or load limit on the current
parasitics and on a net of over 100 um: 123 buffers on the trial database,
where 578 pins of all kinds were over a limit before the repair.

Run of the ECO stage (b57d0f3)
==============================

``make eco`` at eight threads on the routed database of 089051e, 47 minutes:

==========================  ========  ========  ========  ========  ==========
Point                       Setup     TNS       Hold      Hold      Area
                            slow      slow      slow      fast      (um2)
==========================  ========  ========  ========  ========  ==========
extracted route             -0.752    -11.339   -0.304    -0.214    2,392,470
pass 1, round 2 (est.)      -0.041    -0.042    +0.059    +0.030    --
pass 1, extracted           -0.338    -1.158    +0.043    -0.026    --
pass 2, round 2 (est.)      +0.022    0.000     +0.043    +0.030    --
pass 2, extracted           -0.110    -0.377    +0.054    +0.017    2,398,884
==========================  ========  ========  ========  ========  ==========

Hold here is under the flow's constraints, with 0.08 ns of hold uncertainty
at the macro clock pins where sign-off's SDC has 0.04 ns. Pass 1 took 587
diodes out and put them back, put 41 buffers beside macro pins (of 286 pins
over a limit, most of them standard-cell pins against the flow's 0.8 ns),
changed 435 cells and routed 621 nets again; its antenna rounds added 53
and then 4 diodes. Pass 2 changed 42 cells and routed 69 nets. Each detailed
route ended with no router violation.

The repair read 0.29 and 0.13 ns better on its estimates than on the
extraction of its own routed result. The worst path after pass 2 shows why
the broadcasts stay short::

     3.32 ^ bypass_data[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.70   4.39 v hold30634/X (sg13g2_dlygate4sd3_1)
     ...
     9.35 ^ g_slot[1].g_bank[3].u_tile.low_by_place[58]$_DFF_P_/D
     2.56    9.79   clock network delay (propagated)

The broadcast register is clocked by the register tree at 3.32 ns and its
load by a gated tile tree at 2.56 ns, 0.76 ns earlier (0.39 ns in the first
pass, before the gated roots moved beside their gates), and a hold delay cell
of 0.70 ns sits at the broadcast's root for another of its loads. Balancing
the gated trees against the register tree would take the skew, and with it
most hold cells on these nets, away; the tree builder does not balance
separate clock nets against each other.

R8 at the macro inputs
======================

``reports/8_final.macro_hold.txt`` gives the worst hold slack at a macro input
as +0.017 ns under the flow's 0.08 ns, that is 0.057 ns over sign-off's
0.04 ns, and a slack of +0.037 ns under Rev B's 0.06 ns (``A_DIN[53]`` of
``g_slot[0].g_bank[0]``, fast corner, flow extraction). The specification's
70 ps over sign-off, Rev B's 60 ps plus 10, is not reached: the ECO repairs
hold to 0.03 ns over the flow's uncertainty, and the routed result kept 13 ps
less. The hold delay at the macro inputs is in per-pin and per-net cells of
the hold repair, not yet in shared trunk cells.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on commit
b57d0f3 and rewrote ``runs/signoff.csv``. The project's own checks all
passed: scan shift through the 8 chains, no control output unknown after
reset, utilisation 53.08% of the core, no TopMetal2 shape, the feed points,
and the clock tree in both modes and corners with every clock-network pin at
or under 0.5 ns (1.12 ns in the first pass). The command's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  placement    3 of 3 items passed, 62 s
    FAIL  antenna      1 of 2 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  crossings    8 of 8 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  macros       11 of 11 items passed, 175 s
    FAIL  parasitics   0 of 3 items passed, 197 s
    OPEN  electrical   15 of 19 items passed, 198 s
    OPEN  slack        38 of 39 items passed, 202 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  constrained  19 of 19 items passed, 341 s
    FAIL  clocks       14 of 16 items passed, 341 s
    PASS  exceptions   3 of 3 items passed, 341 s
    PASS  sdc          23 of 23 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 466 s
    PASS  power        4 of 4 items passed, 547 s
    PASS  routing      6 of 6 items passed, 596 s
    PASS  rtl          6 of 6 items passed, 608 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  lvs          11 of 11 items passed, 968 s
    PASS  drc          3 of 3 items passed, 2646 s
    SIGNOFF FAIL barite_psr (not signed off): 24 passed; failed: antenna,
    parasitics, clocks; open: slack, electrical

``antenna`` failed only on its old pending row, under which nothing failed
any more (no net over the ratio); the row is removed. The misses:

===========  =============================================================================
Check        Figure and cause
===========  =============================================================================
slack        setup -0.10967 ns, slow, ``func``, 10 endpoints, TNS -0.376 ns: the
             ``bypass_data`` broadcasts above. Hold met at every corner (worst
             +0.0138 ns)
electrical   ``A_DIN[33]`` of ``g_slot[0].g_bank[3]`` at 0.6725 ns against 0.5952, and
             ``A_DOUT[43]`` of ``g_slot[0].g_bank[0]`` at 64.88 fF against 64, slow
             corner; the port buffers item passes
clocks       188.27 ps against 150 at the typical corner at
             ``u_cand_store.read_word[5]/CLK``, a flop on the branch net
             ``clknet_7_32_0_clk_regs`` that also feeds two macro clock buffers 250 to
             400 um away; port-register skew 0.460 ns at slow against 0.5
parasitics   ``net31519`` partial at every corner, a three-macro ``A_DIN[50]``
             broadcast with 9 antenna diodes; LVS and routing passed (cause below)
===========  =============================================================================

Partial parasitics on net31519
==============================

Two readings of this miss were tried and both were wrong. The first was that
a diode had gone back on the net of its gate rather than its own; commit
4b71211 put each diode back on its own net. The second was that a diode
deleted and made again at its place is a new pin that the net's wire does
not record; commit c2a592a keeps the diodes and takes only their pins off
their nets during the repair. A trial of each (both passes and the finish
stage, on a copy of the routed database of 089051e) was checked with
``signoff run --only parasitics,slack,electrical,clocks`` on a configuration
that named the trial's database, and each still found ``net31519`` partial.
The same check on the routed database itself, before the ECO
(``build/barite_psr/7_route.odb``), found it too::

    fail slow_1p08V_125C: 1 of 82710 loaded nets have no or partial parasitics (unrouted or open?): net31519

So the cause lies in the route stage or before it, on a net that the global
route's repair buffered (``wire31519``, a ``buf_8`` driving three macros'
``A_DIN[50]``) and that took 9 diodes at global route. It was not read
further; LVS and routing pass on the final layout. Both ECO changes stay:
the trial of c2a592a measured better than the run of b57d0f3 (below).

The trial of 4b71211 gave, on its own database: setup -0.1683 ns at slow
(12 endpoints, TNS -0.761 ns), hold met, ``A_DIN[33]`` of
``g_slot[0].g_bank[3]`` at 0.6724 ns and ``A_ADDR[2]`` of
``g_slot[1].g_bank[3]`` at 0.6301 ns against 0.5952, ``A_DOUT[3]`` of
``g_slot[2].g_bank[0]`` at 71.09 fF against 64, and 199.35 ps at
``u_cand_store.read_word[5]/CLK`` at typical. Its setup is 0.06 ns worse
than that of b57d0f3; the cause was not read.

The trial of c2a592a (eight threads, 43 minutes for the stage) gave: setup
-0.063081 ns at slow (5 endpoints, TNS -0.225 ns), hold met (the flow's
fast-corner figure -0.002 ns under its own 0.08 ns at the macro clocks),
``A_DIN[33]`` of ``g_slot[0].g_bank[3]`` at 0.6713 ns against 0.5952 as the
only pin over a limit, 199.69 ps at ``u_cand_store.read_word[5]/CLK`` at
typical, and ``net31519`` partial. Neither trial has been through a whole
sign-off run.

Report excerpts of b57d0f3
==========================

``build/barite_psr/reports/8_final.summary.txt`` (finish stage, the flow's
per-corner extraction, flow constraints)::

    slow  setup WNS   -0.110 TNS     -0.377   hold WNS    0.054 TNS      0.000
    fast  setup WNS    2.550 TNS      0.000   hold WNS    0.017 TNS      0.000
    area 2398884 um2 of cells and macros, 53.2 % of the core

``build/barite_psr/reports/8_final.macro_hold.txt``, first rows::

    pin                                                  slack ns  over sign-off ns
    g_slot[0].g_bank[0].u_tile.u_sram.u_macro/A_DIN[53]     0.017             0.057
    g_slot[0].g_bank[1].u_tile.u_sram.u_macro/A_DIN[5]      0.017             0.057
    u_cand_store.g_half[1].u_sram.u_macro/A_DIN[7]          0.018             0.058

``signoff`` clocks, port-register skew at slow on ``clk``::

    port_skew/func/slow_1p08V_125C/clk pass 0.45992 ns (at most 0.5),
    g_slot[2].g_bank[3].u_tile.capture[9]$_DFF_P_/CLK at 2.607, mean 3.067

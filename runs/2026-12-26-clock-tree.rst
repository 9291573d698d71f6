.. ----------------------------------------------------------------
.. 2026-12-26-clock-tree.rst  Fourth pass: clock tree and macro pins
.. ----------------------------------------------------------------

=========================================
Fourth pass: clock tree and macro pins
=========================================

The third pass (``2026-12-26-eco-recovery.rst``) met setup by 8 ps and
left four small misses: one register clock pin at 152.25 ps against 150 ps
at the typical corner, one clock-tree pin at 0.528 ns in the project's own
0.5 ns check, ``A_DIN[33]`` of ``g_slot[0].g_bank[3]`` at 0.6714 ns against
its Liberty limit of 0.5952 ns and ``A_DOUT[1]`` of ``g_slot[2].g_bank[0]``
at 65.68 fF against 64 fF. Their causes lie ahead of the ECO, in the clock
tree and in the placement of the cells at the macro pins. This pass changes
the clock-tree stage (``flow/cts.tcl``, ``flow/settings.tcl``) and keeps
the RTL of 9d53a8e.

What the reports showed
=======================

Clock arrival by group was read with ``scripts/report_clock_groups.tcl`` at
the slow corner, on the clock-tree database of flow commit 089051e with
placement estimates and on the final database of fd68ad4 with the flow's
extraction. The register tree was 15 to 16 buffers deep, because the tree
builder buffered its wires every 100 um across a 2.7 mm die. A register
path from the third pass shows it::

     0.273 ^ clk (in)
     0.222    0.494 ^ delaybuf_41_clk/X (sg13g2_buf_8)
     0.130    0.624 ^ delaybuf_42_clk/X (sg13g2_buf_8)
     0.227    0.851 ^ delaybuf_43_clk/X (sg13g2_buf_8)
     0.180    1.032 ^ clkbuf_regs_0_clk/X (sg13g2_buf_8)
     0.111    1.142 ^ clkbuf_0_clk_regs/X (sg13g2_buf_8)
     ...      (15 more levels of 0.11 to 0.13 ns)
     0.124    2.935 ^ clkbuf_leaf_238_clk_regs/X (sg13g2_buf_8)

The 45 clock gates of ``clk`` are the builder's insertion-delay sinks. They
were clustered in fours over up to 1,569 um, and the builder's latency
balancer then delayed the register tree by three delay buffers to match
them. Where the builder stops dividing a region (8 sinks or fewer) it joins
the sinks to the branch point directly, which gave the gates' tree stars up
to 1 mm across. The 0.528 ns at ``clkbuf_leaf_8_clk/A`` sat on such a star.
The flow's own edits after the tree split gated roots into twins on the
gate's output net, so a ``sg13g2_slgcp_1`` drove up to four buffers, and
hung each macro's clock buffer on the parent net of the nearest leaf, which
put two macro buffers and a leaf buffer 240 to 390 um away on the net that
clocks ``u_cand_store.read_word[5]``.

At the macro pins, 896 ``A_DOUT`` capture flops stood up to 350 um from
their pins (68 um on average), and the drivers of ``A_DIN``, ``A_ADDR`` and
the controls up to 1,036 um away (563 um on average for ``A_DIN``). The
65.68 fF at ``A_DOUT[1]`` of ``g_slot[2].g_bank[0]`` is the wire to a
capture flop placed away from its pin, and the 0.6714 ns at ``A_DIN[33]``
the wire from a broadcast buffer 84 um away.

Changes
=======

* Wire segments of 300 um (100 um before) and a ``sg13g2_buf_16`` root. The
  register tree is 8 to 9 buffers deep.
* Clock gates clustered in pairs within 200 um (fours within 1,569 um).
* A clock gate drives one buffer beside it. A gated root with more than 8
  loads gets a level of branch buffers below it, where before its loads were
  shared among twins on the gate's output.
* A tree buffer's load further than 400 um from its driver and over
  0.35 ns of slew on placement estimates gets a repeater halfway.
* Each macro's clock buffer hangs on a parent net chosen by the distance
  from the parent's driver, one macro to a net, within the fanout limit.
* Before the tree, each capture flop moves under its ``A_DOUT`` pin and each
  switching macro input gets a ``sg13g2_buf_2`` under its pin (1,046
  buffers). Setup repair runs without buffer removal from then on.
* Clock arrival by group is reported after the tree builder, after the
  tree's own edits and at the final stage (``reports/8_final.clock_groups.txt``).

Trials at the clock-tree stage
==============================

Each trial ran ``flow/cts.tcl`` on the placed database of flow commit
089051e (copied), at the slow corner on placement estimates. The table
gives the group means after the tree's own edits, in ns.

=====  ===========================================  ========  ======  =======  ======  =====  ======  =========  ====
Trial  Settings                                     Register  Window  Ambient  Capt.   Macro  Spread  Hold       WNS
                                                    tree                                      (all)   buffers
=====  ===========================================  ========  ======  =======  ======  =====  ======  =========  ====
third  100 um, buf_8, gates in fours                3.264     3.353   3.536    3.253   3.462  1.585   712 [1]_   --
A      300 um                                       stopped at the fanout split (a gated root with 32 loads)
I      300 um, buf_16 tree, no insertion delay      2.329     3.163   3.157    3.110   2.433  1.318   --         --
H      300 um, buf_16 tree, gates in pairs          2.741     2.898   3.008    2.779   2.829  0.743   131        +0.023
J      300 um, buf_16 root, buf_8 tree, pairs       2.713     2.912   3.076    2.809   2.791  0.765   90         +0.023
K      J with one buffer at each gate's output      2.713     2.813   3.023    2.793   2.790  0.779   --         +0.023
M      K with repeaters on every branch > 400 um    2.978     2.809   3.009    2.795   3.129  0.893   145        +0.023
N      K with repeaters on slow branches only       2.713     2.792   3.023    2.793   2.790  0.779   58         +0.023
=====  ===========================================  ========  ======  =======  ======  =====  ======  =========  ====

.. [1] delay cells after routing, from ``runs/2026-12-26-eco-recovery.rst``

Trial H's all-``sg13g2_buf_16`` tree cost 101,031 um2 of clock buffers
against 78,007 um2 for J's ``sg13g2_buf_8`` tree, for the same arrivals.
Without the insertion-delay tree (I) the gated trees came 0.8 ns after
the register tree. Repeaters on every long branch (M, 111 of them) made the
register tree 0.27 ns later on average; only one load was over the slew
bound in N. N is the stage as committed. On it the project's clock-tree
check, with placement estimates at the slow corner, read 0.342 ns at the
worst tree pin and a spread of 0.425 ns at the port registers.

Hold repair on global-route parasitics was tried on trial H without the
stage's own hold repair: the first global route took 127 s, and
``repair_timing -hold`` on its parasitics had found 458 endpoints and
inserted nothing after 13 minutes on one thread, when it was stopped. Hold
is therefore still repaired at the tree on placement estimates, which the
balanced tree makes closer to the routed result, and the routed ECO mends
what routing moved.

Full pass of fba581d
====================

``make finish`` on fba581d rebuilt every stage from synthesis (the stage
settings changed), at eight threads. The netlist and placement repeated
those of 089051e (setup +0.013 ns at placement), and the clock-tree stage
repeated trial N. The flow's own figures were as follows.

==========================  ========  ========  ========  ===================
Stage (slow corner, func)   WNS (ns)  TNS (ns)  Hold (ns) Parasitics
==========================  ========  ========  ========  ===================
clock tree                  +0.023    0.000     +0.030    placement estimates
global route                -0.066    -0.189    -0.249    global route
route                       -0.711    -7.338    -0.155    flow's extraction
ECO, pass 1                 -0.392    -0.906    +0.011    flow's extraction
ECO, pass 2                 -0.064    -0.255    +0.032    flow's extraction
==========================  ========  ========  ========  ===================

The ECO's third pass stopped in its slew repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place29108/X' and net 'net29108' at grid (2156400, 1638000): found route
    to 1 pins, expected 7

The stage reused the first pass's global route in later passes, and the
route of this net no longer reached its pins. Each pass now routes globally
from scratch, as trial A of the third pass had suggested.

Every worst path after the first and second ECO passes started at a
``bypass_data`` register and crossed a broadcast net of 2 mm or more
driven by a single buffer. In the second pass one such net read::

     0.28    5.29 ^ place25674/X (sg13g2_buf_8)        0.52 pF
     0.42    5.71 ^ place25673/A (sg13g2_buf_4)        slew 0.86 ns

The resizer's own limit on wire length was 1,471 um (``RSZ-0058``), which
leaves such nets over the flow's 0.8 ns bound on the channel broadcasts at
their far loads. The global-route stage now holds wires to 800 um. Inside
the incremental global route that repair had not finished after
14 minutes (commit 6fba89b, stopped), so it runs on placement estimates
ahead of the first global route (6da6d89), where it found 233 long wires
and inserted 236 buffers in seconds.

Full pass of 6da6d89
====================

``make finish`` on 6da6d89 ran from the global-route stage at eight
threads. The long-wire repair found 233 wires over 800 um and inserted 236
buffers. The flow's figures are given below, at the slow corner in
``func`` unless noted. The ECO ran all three passes; after the third it
read 3 ps short of hold at the fast corner at a macro input under the
flow's constraints (0.08 ns of hold uncertainty at ``A_CLK``), where
sign-off's SDC has 0.04 ns, and 5 to 8 pins over the flow's 0.8 ns bound.

==========================  ========  ========  ================  ===================
Stage                       WNS (ns)  TNS (ns)  Hold (ns)         Parasitics
==========================  ========  ========  ================  ===================
global route                -0.034    -0.034    -0.299            global route
route                       -0.565    -6.492    -0.082            flow's extraction
ECO, pass 1                 -0.321    -1.126    +0.070 (slow)     flow's extraction
ECO, pass 2                 +0.012    0.000     +0.007 (fast)     flow's extraction
ECO, pass 3                 +0.019    0.000     -0.003 (fast)     flow's extraction
final, with fill            +0.019    0.000     +0.017 (fast)     flow's extraction
==========================  ========  ========  ================  ===================

The worst routed path is still a ``bypass_data`` broadcast into a tile's
window logic, 14 cells deep after the broadcast's buffers::

     2.73 ^ bypass_data[29]$_DFF_P_/CLK
     0.59    5.92 ^ place25687/X (sg13g2_buf_4)      0.30 pF, slew 0.61 ns at the load
     ...
     9.32 ^ g_slot[0].g_bank[1].u_tile.high_by_place[76]$_DFF_P_/D

The clock arrivals by group on the final database, with the flow's
extraction at the slow corner (``reports/8_final.clock_groups.txt``),
against those of the third pass's final database:

==================  =====  =====================  =====================
Group               Sinks  Third pass, mean and   Fourth pass, mean
                           range (ns)             and range (ns)
==================  =====  =====================  =====================
register tree       3,075  3.081 (2.888-3.536)    2.574 (2.393-2.871)
tile window         1,464  3.216 (2.772-4.574)    2.677 (2.347-3.198)
tile capture        768    3.167 (2.759-4.388)    2.667 (2.493-2.919)
tile ambient        1,536  3.444 (2.941-3.622)    2.812 (2.519-3.152)
macros              14     3.277 (3.057-3.518)    2.642 (2.564-2.700)
sequencer window    128    3.508 (3.499-3.518)    2.622 (2.617-2.628)
APB counters        231    3.470 (3.132-3.696)    2.645 (2.569-2.789)
APB snapshot        224    3.566 (3.550-3.577)    2.617 (2.605-2.634)
all                 7,440  2.759-4.574            2.347-3.198
==================  =====  =====================  =====================

The group means lie within 0.24 ns of each other, under the 0.3 ns aimed
at. The register tree's mean insertion is 2.57 ns, over the 2.5 ns aimed
at by 74 ps, and the spread inside the tile window and ambient groups
(0.85 and 0.63 ns) is that of the builder's balancing of 12 trees of each
kind. Hold and delay cells: 470 cells named ``hold*`` in the final DEF, of
them 441 ``sg13g2_dlygate4sd3_1`` (7,200 um2), against 1,012 and 963
(15,730 um2) in the third pass. The R8 margin at the macro inputs is 57 ps
(``reports/8_final.macro_hold.txt``), under the 70 ps planned (80 ps in
the third pass).

Sign-off of 6da6d89
===================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 FLOW_JOBS=7`` on this
database started the command's run on Rev A at 21:57. It passed every
check and failed only on the two pending rows of the third pass, whose
items no longer fail::

    FAIL  electrical   19 of 20 items passed, 338 s
            fail pending/*: nothing fails under the pending row barite_psr:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 547 s
            fail pending/*: nothing fails under the pending row barite_psr:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2853 s
    SIGNOFF FAIL barite_psr (not signed off): 27 passed; failed: clocks, electrical

With both rows removed from ``signoff/pending``, the command was run again
on the same database (``signoff run signoff/barite_psr.toml -j 6 --record``,
started at 22:21), which gave::

    PASS  electrical   19 of 19 items passed, 291 s
    PASS  clocks       16 of 16 items passed, 491 s
    SIGNOFF PASS barite_psr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Rev A is signed off on this database. ``runs/signoff.csv`` holds that run's
figures. The project's own checks in
the same ``make signoff`` passed on Rev A: scan shift (8 chains), x after
reset, utilisation 53.48%, no TopMetal2, clock tree (worst tree pin
0.439 ns and worst register clock pin 0.168 ns at slow), the feed points,
the four SBY proofs and the views of Rev A (31 checks).

=================================  ==========================  ==========================
Figure (sign-off)                  Third pass, d9b4518         Fourth pass, 6da6d89
=================================  ==========================  ==========================
setup, slow / typical / fast       +0.008 / +1.764 / +2.668    +0.019 / +1.803 / +2.569
hold, worst corner                 +0.005 (typical)            +0.032 (fast)
register clock pin slew, typical   152.25 ps                   126.35 ps
macro pins over Liberty limits     2                           0
clock latency (sign-off's mean)    3.07 ns                     2.53 ns
port-register skew                 0.413 ns                    0.303 ns
power, workload                    115.6 mW                    118.2 mW
static IR drop                     0.62%                       0.63%
utilisation                        53.08%                      53.58%
DRC, LVS                           pass                        pass
=================================  ==========================  ==========================

The make target's Rev B build in the background lost the synthesis stamp to
a race with the own checks' stamp recipes (``mv: cannot stat
'build/barite_psr/stamps/synth.sha.new'``), so Rev B's views failed and
Rev B was built later by ``check-revb``. The target now runs its sub-makes
one at a time (125fe58).

Rev B's ECO on this database stopped in its second pass with the same
``RSZ-0074`` on ``net29108``, since ``eco/revb.tcl`` also reused the first
pass's global route. Its first pass had ended with setup short at the slow
corner on its extraction. ``eco/revb.tcl`` now routes globally from scratch
in every pass, as Rev A's ECO does; that version has not run. Rev B's
views, its own checks and its sign-off run failed for want of a database.

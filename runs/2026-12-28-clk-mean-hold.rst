.. ----------------------------------------------------------------
.. 2026-12-28-clk-mean-hold.rst  Holding clk's mean arrival in the ECO
.. ----------------------------------------------------------------

========================================
The mean arrival of clk, held by the ECO
========================================

Release 1.3 must keep the registers' mean arrival of ``clk`` at slow within
0.05 ns of release 1.2's 2.207 ns, and the specification keeps it within
0.15 ns of release 1.1's 2.066 ns (section 4.5). Both together leave 2.157
to 2.216 ns. The figure is the sign-off helper's ``mean_clock_arrival``
(the derated midpoint of each register's earliest and latest arrival,
averaged over the registers), which the port budgets of the SDC take.

1 Why the ECO needs a step for it
=================================

The clock-tree stage of the release run of 8d2959c (``rel16``, stopped in
its route stage when the session ended; section 4 of
``2026-12-28-release-1.3-first-run.rst``) read 2.253 ns on placement
estimates, where release 1.2's read 2.306 ns. The trunk's balance targets
the latest region's midpoint, and that region (``E3``) read 2.271 ns
against 2.316 ns: it holds 182 sinks, where 1.2's held 205. Release 1.2's
offset from this estimate to the final extraction was -0.099 ns, which
would put 1.3 near 2.154 ns, below the window.

2 Calibration on release 1.2's databases
========================================

The helper's measure was read on the databases of release 1.2's run
(403b1c1, ``make signoff`` in a clean clone) with the flow's extraction
loaded for both corners (``read_spef -corner``), by a script of four lines
outside the repository (``read_checkpoint``, ``read_constraints``, the
SPEF files, ``mean_clock_arrival clk slow``):

=====================================================  ==========  ==========
Database of release 1.2, flow's extraction             ``clk`` ns  ``pclk`` ns
=====================================================  ==========  ==========
``7_route`` (before the ECO)                           2.1387      0.7250
``7_eco_pass1`` (after the first pass)                 2.2067      0.7251
``8_final``                                            2.2069      0.7251
sign-off command, ``port_arrival`` figure of 1.2        2.207       0.725
=====================================================  ==========  ==========

The ECO stage of ``flow/eco.tcl`` was then run on a copy of 1.2's routed
database and extraction with ``ECO_STOP=rebalance``, which ends the stage
after the trunk's balance and the new step, before any repair. It put the
same eight trunk delay buffers in front of seven regions as the release run
did, towards the same midpoint of 2.319 ns, and then read 2.2005 ns on its
own parasitics (the extraction, with placement estimates on the new
buffers' nets). That is 0.006 ns below the first pass's extraction, and
pass 2 added 0.0002 ns. ``pclk`` is unchanged by the ECO.

So the step aims at 2.185 ns on its own reading, with 0.015 ns either side,
which should end near 2.176 to 2.206 ns extracted.

3 Test of the step's search
===========================

With the target raised to 2.25 ns in a copy of the script (outside the
repository), on the same copy of 1.2's routed database, the step had to add
buffers. The first version chose only regions whose latest sink stayed under
the latest of all, and found none after the balance, so it was changed to
keep the spread of all sinks within 0.32 ns instead.

In the second version, raised to 2.25 ns the same way, the
step took three buffers, in front of ``E3``, ``E4`` and ``north_E``
(0.0014, 0.0036 and 0.0057 ns each), and then stopped, since a fourth
would have spread the sinks (then 2.171 to 2.467 ns) beyond 0.32 ns. The
trunk's regions are near the latest after the balance, so this lever is
fine but short. A third lever was therefore put first: the clock root's
master. On the same database the mean read:

========================  ==========
``clkroot`` master        ``clk`` ns
========================  ==========
``sg13g2_buf_16``         2.2005
``sg13g2_buf_8``          2.2366
``sg13g2_buf_4``          2.3508
``sg13g2_buf_2``          2.4573
========================  ==========

With the raised target this third version, the committed one, kept
``sg13g2_buf_8`` (2.2366 ns) and then added no buffer, since the mean lay
within 0.015 ns of the target. With the
committed target (2.185 ns) and 1.2's database the step changes nothing:
the mean after the balance, 2.2005 ns, already lies within the window.

4 pclk
======

``pclk``'s mean read 0.725 ns on release 1.2's routed and final extraction
alike, so the ECO does not move it by itself. The spare flops of the
western north band add ten sinks to its tree, and the clock-tree stage of
``rel16`` read 0.855 ns against 1.2's 0.813 ns. The ECO's step therefore
also tries ``pclk``'s 16 leaf buffers (``sg13g2_buf_4``), its two roots
(``sg13g2_buf_8``), and both, one drive up, where the mean reads more than
0.02 ns over 0.725 ns, and keeps the choice nearest 0.725 ns. With the
target lowered to 0.69 ns in a copy of the script, on the copy of 1.2's
routed database, the choices read 0.6800, 0.7080 and 0.6485 ns (from
0.7250 ns), and the step kept the leaf buffers one drive up. With the
committed target the step changes nothing on 1.2's database.

5 The step on a build with the spares
=====================================

The build of 8d2959c (``rel16``) was taken on through its route stage
(``make route`` in its clone; the stages before were those of the stopped
release run) and then through Rev A's ECO at fc7584b (``make revb`` in the
same clone). On its routed extraction the ECO read the regions' midpoints
from 2.145 ns (``spine_S``) to 2.270 ns (``E5``), and 2.370 ns for the
western channel ``W1``, which the clock-tree stage had read early (mean
2.106 ns on its estimates) and given two trunk delay buffers. Balanced to
``W1``, the other ten regions took a buffer each and the mean read
2.2236 ns, over the window's 2.216 ns, with no way down. ``pclk`` read
0.8057 ns, and with the tree's leaf buffers and roots one drive up
0.7132 ns (leaf buffers alone 0.7517 ns, roots alone 0.7806 ns).

The step was therefore given its first part (``trunk_delay_remove``): a
region whose midpoint lies more than half a buffer over the next one's
loses the trunk delay buffer that drives its roots. On a copy of
``rel16``'s routed database and extraction with ``ECO_STOP=rebalance``:

=============================================  ===================
Step                                           ``clk`` mean (ns)
=============================================  ===================
``W1``'s ``clkdly_3`` out (0.100 ns over E5)   --
balance to 2.270 ns: one buffer each in front  2.1335
of ``W1``, ``north_E`` and ``spine_S``
clock root as ``sg13g2_buf_8``                 2.1707
=============================================  ===================

``W1``'s midpoint read 2.120 ns once its buffer was out, 0.25 ns lower,
where a buffer takes about 0.11 ns. Its input net then has no wires and no
extracted parasitics, so this figure is not an extraction's; the balance
gave ``W1`` a new buffer, and the first pass's extraction shows where it
ends. The mean, 2.1707 ns, lies within 0.015 ns of 2.185 ns, so the step
added no region buffer. With the estimate's offset on 1.2 (+0.006 ns) the
mean would end near 2.177 ns. ``pclk`` ended as above, at 0.7132 ns.

.. ----------------------------------------------------------------
.. 2026-12-29-metal-eco-trial.rst  Trial metal-only ECO on 641780a's Rev B
.. ----------------------------------------------------------------

==================================================
Trial metal-only ECO on the Rev B database of 641780a
==================================================

The trial is not a release. ``make trial-signoff`` ran in the clone of the
second release run of 1.3 (641780a, ``runs/2026-12-28-release-1.3-second-run.rst``),
after that run ended: the trial cases, the synthesis of the trial RTL, the
metal-only ECO (``eco/metal_eco.tcl``, ``eco/trial/patch.txt``) on a
scratch copy of that run's Rev B final database, its extraction and timing
in each mode, and the command on ``signoff/barite_psr_trial.toml``. It
ended before 03:23 on 2026-12-29:

::

    SIGNOFF FAIL barite_psr_trial (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical, record; not applicable: rebuilt, levels, faults

1 The patch and the spares
==========================

The patch is ``eco/trial/patch.txt`` (revision field from 1 to 2 by
moving bits 0 and 1 to their other tie; result bit 54 from a spare AND
tree, a spare MUX2 on the result register's enable, a spare flop and a
spare ``sg13g2_buf_8`` at the port). The stage found 1,568 free spares and
took these, all in island 85 (distance from the nets they join):

==============  ==================  =================  ========
Patch gate      Spare               Cell               um
==============  ==================  =================  ========
bit54_reg       spare_85_flop_1     sg13g2_sdfrbpq_1   47.2
ambient_01      spare_85_nand2_0    sg13g2_nand2_1     63.8
ambient_23      spare_85_nand2_1    sg13g2_nand2_1     39.5
ambient_45      spare_85_a21oi_0    sg13g2_a21oi_1     67.1
ambient_67      spare_85_a21oi_1    sg13g2_a21oi_1     167.6
ambient_0123    spare_85_nor2_0     sg13g2_nor2_1      4.8
ambient_4567    spare_85_nor2_1     sg13g2_nor2_1      6.2
ambient_all     spare_85_nand2_2    sg13g2_nand2_1     2.9
ambient_and     spare_85_inv_0      sg13g2_inv_1       5.5
bit54_hold      spare_85_mux2_0     sg13g2_mux2_1      225.9
bit54_out       spare_85_buf8_0     sg13g2_buf_8       74.7
==============  ==================  =================  ========

It destroyed the wires of 19 nets and rerouted them; its antenna check
found no violation. Its own timing on its extraction
(``reports/metal_eco.timing_func.txt``): setup -0.073 ns at slow in
``func`` on ``eco_bit54_next`` (the MUX2's output into the spare flop),
-0.012 ns on ``_003658_`` and ``eco_ambient_01_n``; hold +0.051 ns at fast.

2 The command's findings
========================

* ``frozen`` passed (base layers, clock tree, pins, pin order, outline).
* ``slack``: setup -0.033 ns at slow in ``func``, ``res_ready`` to
  ``spare_85_flop_1/D``.
* ``electrical``: slew 1.034 ns at ``spare_85_a21oi_1/A2`` and
  ``res_data[63]$_DFFE_PN0P_/D`` (limit 0.8 ns; that tap runs 167.6 um to
  the island); fanout 9 on ``_103614_/Y`` (the enable tapped for the MUX2)
  and ``place23651/X`` (limit 8).
* ``routing``: 6 shorts of rerouted nets to metal fill on Metal3.
* ``drc``: fill spacing on Metal2, Metal3 and Metal4 (M2Fil.c, M3Fil.c,
  M4Fil.c) near the island.
* ``lvs``: 2 shorts, among them ``_003654_`` and ``_003655_`` with
  ``spare_85_tielo_0_net`` at ``spare_85_flop_0/D``.
* ``record``: no row for the trial in ``runs/signoff.csv`` (the trial was
  not run with ``--record``).

3 Causes, as read from the findings (not yet tried)
===================================================

* The stage reroutes inside the final database's metal fill without
  removing it, so new wires short to fill and break its spacing. The fill
  near the changed nets has to be removed before routing and put back
  after.
* The LVS short with ``spare_85_tielo_0_net`` points at the old wire of a
  tie net still reaching a pin that the patch moved to a logic net: the
  tie nets are held dont_touch, and their wires were not seen to be
  rerouted.
* The patch taps ``_103614_/Y`` and ``place23651``, which already drive
  eight loads, and the far tap of ``res_data[63]`` drives 168 um to a gate
  input: specification 7.6 says such a tap goes through a spare buffer;
  the patch does not.
* The spare flop's D path from ``res_ready`` misses setup by 0.033 ns.

The command's ``gatesim`` passed (24 of 24 items), run with the trial's
design description and its bench on the ECO's netlist as the command reads
it; the shorts above are in the layout, not in that netlist. None of these
findings has been fixed.

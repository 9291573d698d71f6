.. ----------------------------------------------------------------
.. 2026-12-26-revb.rst  Rev B ECO on Rev A's final database
.. ----------------------------------------------------------------

====================================
Rev B ECO on Rev A's final database
====================================

Rev B is Rev A's routed design under 60 ps of hold uncertainty and a 0.8 ns
limit on data transitions (specification, section 8.2). It is made by one
OpenROAD stage, ``eco/revb.tcl``, on Rev A's final database and SPEF, with
Rev B's constraints in ``eco/revb.sdc`` read after ``func.sdc``. This record
covers the trial runs of that stage on copies of the database of Rev A's
third pass (the finish stage of d9b4518, rebuilt on fd68ad4), in the build
folder ``build/revb``. Rev A's database will be built again by a later
flow, so these figures are those of the trial and not of the runs that
count.

1 Start
=======

The start database was read with Rev B's constraints at the slow, typical
and fast corners (``reports/revb_start.summary.txt``), on Rev A's own
extraction. Hold failed only at the typical corner, by 15 ps at one scan
input::

    slow  setup WNS    0.008 TNS      0.000   hold WNS    0.020 TNS      0.000
    typ   setup WNS    1.929 TNS      0.000   hold WNS   -0.015 TNS     -0.015
    fast  setup WNS    2.566 TNS      0.000   hold WNS    0.005 TNS      0.000

At the fast corner eleven endpoints had less than 20 ps of hold slack. None
of the 1,004 macro data and address inputs of specification section 3.2
failed: Rev A's flow had held them to 0.08 ns of hold uncertainty and its
ECO to 0.10 ns (design review R8).

Twenty-one pins (four of them antenna diodes) read over 0.8 ns at the slow
corner, from 0.80 to 0.92 ns, together with ``A_DIN[33]`` of ``g_slot[0].g_bank[3]`` over its
Liberty slew limit (0.67 ns against 0.595) and ``A_DOUT[1]`` of
``g_slot[2].g_bank[0]`` over its load limit (65.7 fF against 64), both
open in Rev A. Thirteen of the 0.8 ns misses sat on six nets of 400 to
1,100 um driven by a ``buf_8``, ``buf_4`` or ``inv_4`` whose own output
slew was 0.31 to 0.69 ns, so the slew came from the wire's resistance. In
a first trial ``repair_design`` found 31 slew and 6 load violations with
its 10% margin and changed four cells, and left every one of these pins
as it was.

2 ECO stage
===========

The stage reads Rev A's final database with the SPEF of each corner, holds
every clock net and its driver (2,688 nets) by ``dont_touch``, takes the
metal fill off Metal1 to Metal5 and works in passes, as Rev A's ECO does.
Each pass repairs, legalises the new and resized cells with every other
cell locked, destroys the wires of every net on a changed cell, and
routes them with the incremental global route, the detailed router and up
to three antenna rounds. The pass is extracted in a session of its own,
and the next pass starts if setup or hold fails at a corner, a pin is over
a slew or load limit, or a net is extracted in pieces.

The repair steps are listed below in the order they run in a pass.

======================  ======================================================
Step                    What it does
======================  ======================================================
slew                    ``repair_design`` with 10% margins on slew and load
macro pins              a ``buf_4`` beside each macro pin over its Liberty
                        limit on the extraction, on a net reaching over 40 um
repeaters               a ``buf_8`` halfway between the driver and the far
                        loads of each net whose inputs read over a limit on
                        the extraction, beyond 200 um; the diodes beyond
                        half the net follow those loads
setup                   ``repair_timing -setup`` without pin swaps, clones or
                        buffer removal
hold                    ``repair_timing -hold`` to 0.06 ns plus 20 ps
======================  ======================================================

The 20 ps of hold margin covers the estimates of the new wires until the
pass is extracted (Rev A's first full pass lost 13 ps at the macro inputs
between the two) and the flow's extraction against sign-off's (within
2 ps). Sign-off's typical corner is repaired directly rather than through
a larger margin, since it was the tightest in Rev A.

3 Runs
======

Two starts of 1240dcb stopped within minutes, when a diode of a clock net
could not leave its ``dont_touch`` net (ODB-0372) and when a macro pin
could not be rewired on a ``dont_touch`` macro (ODB-0370). The trial of
commit ee1b27d ran pass 1 on the stage as committed then,
with the macros also held by ``dont_touch`` and the diodes of a repeated
net left on the driver's side; it was stopped in its detailed route when
that diode rule was seen. Pass 1 of the trial reported here ran on the
working tree that became e3f98c5, still with the macros held. Its pass 2
stopped at once: ``repair_design`` hit a net into a held macro
(``RSZ-3006 Failed to insert buffer before loads for net net31467``).
Passes 2 and 3 then ran on e3f98c5 with ``REVB_RESUME=2`` from pass 1's
checkpoint, at four threads::

    BUILD_DIR=build/revb/barite_psr REVB_DIR=build/revb/barite_psr_revb \
    SDC_FILE=constraints/func.sdc REVB_RESUME=2 \
        openroad -exit -no_init -no_splash -threads 4 eco/revb.tcl

Figures are on the stage's own extraction with Rev B's constraints (scan
enable free, as in Rev A's flow), in ns:

=======================  ========  ========  ========  ========  ==========
Point                    Setup     Hold      Hold      Hold      Area
                         slow      slow      typical   fast      (um2)
=======================  ========  ========  ========  ========  ==========
Rev A final              +0.008    +0.020    -0.015    +0.005    2,398,978
pass 1, round 2 (est.)   +0.005    +0.049    +0.042    +0.023    2,399,430
pass 1, extracted        +0.008    +0.052    +0.043    +0.025    2,399,452
pass 2, extracted        +0.008    +0.061    +0.049    +0.024    2,399,548
pass 3, extracted        +0.008    +0.055    +0.044    +0.021    2,399,632
=======================  ========  ========  ========  ========  ==========

Pass 1 changed 25 cells: one resize and three buffers from
``repair_design``, two buffers beside the macro pins of Rev A's open items,
eight repeaters, and eleven hold buffers, ten of them on register scan
inputs at the fast corner. Four antenna diodes followed their loads to a repeater's net, and
the antenna rounds added four diodes. Its extraction met every limit, but
``net31519`` came out in pieces again, with the same grouping as in Rev A's
first full pass (``g_slot[1].g_bank[2]``'s ``A_DIN[50]``, a ``buf_2`` and
four diodes joined to the rest only through a diode's pin). The net was on
no changed cell and its wire was not destroyed, so the pieces came from the
detailed router, whose first iteration reroutes regions over the whole die.
Pass 2 resized one delay cell and added one buffer (``repair_design``) and
routed the net again. It came out whole, but the antenna rounds added 13 diodes, after which ``A_ADDR[2]`` of
``g_slot[1].g_bank[3]`` read over its Liberty slew limit. Pass 3 put a
buffer beside that pin, added one hold buffer and resized one scan flop,
and its antenna rounds added 11 diodes. Its extraction left six pins at 0.81 ns
on one net (``place25767/A``, ``_060025_/A`` and four of its diodes), and
``net31519`` in pieces once more. Every detailed route ended with no
router violation. Passes 2 and 3 took about 30 minutes each, most of it in
the detailed router's first iteration over the whole die (5,492 and 5,608
violations to clear, on 8 and 3 destroyed nets) and in a second detailed
route for the antenna round that each pass needed.

The final database was written after pass 3 with the metal fill of Metal1
to Metal5 made again (TopMetal1 keeps Rev A's), and extracted in a session
of its own (``reports/8_final.summary.txt``)::

    slow  setup WNS    0.008 TNS      0.000   hold WNS    0.055 TNS      0.000
    typ   setup WNS    1.932 TNS      0.000   hold WNS    0.044 TNS      0.000
    fast  setup WNS    2.566 TNS      0.000   hold WNS    0.021 TNS      0.000

The GDS was written from the final DEF by ``flow/klayout_gds.py``, as
``eco/revb.mk`` does; no deck has read it.

4 Changes
=========

``scripts/check_revb.py`` (``make check-revb``) compared the final database
with Rev A's:

.. code-block:: text

    PASS changed cells  55 added, 3 resized, 0 removed; 58 of Rev A's 83051 cells (0.07%), limit 4%, none removed
    PASS hold buffers   1024 cells, 16364.1 um2 of 1180486.7 um2 of standard cells (1.39%), limit 10%; Rev B added 12 (196.0 um2)
    PASS moved cells    0 unchanged cells moved, 0 of them farther than 20 um and 2 rows from an added or resized cell
    PASS macros         14 in Rev A, 14 in Rev B, 0 added, removed, moved, turned or changed
    PASS supply shapes  shapes of Rev A: VDD 39341, VSS 40058; 0 nets changed
    PASS check_revb

Hold buffers are the cells that the hold repair names (``hold*``) and every
delay cell, Rev A's included. A moved cell counts as beside a changed one
within 20 um along the row and two rows across. With every unchanged cell
locked around the legaliser, no unchanged cell moved. ``make
check-revb-damage`` showed each of the five items failing on a copy of Rev
A's database with 8,000 delay cells named ``hold_damage_*``, one logic cell
and one macro moved by a site and one extra VDD shape on Metal1.

The stage's own report (``reports/revb.changes.txt``) classes each change
by its step, hold cells by the endpoints they feed and slew cells by the
net they repair. It is summarised below.

========  ==========================================  =====
Step      Class                                       Cells
========  ==========================================  =====
hold      scan data input of a register (fast corner)    10
hold      logic                                           2
slew      net of fanout under 8                           5
slew      net into macros                                 1
slew      macro output net                                1
macros    buffer beside a macro input                     2
macros    buffer beside a macro output                    1
repeater  long net of fanout under 8                      8
antenna   diode                                          28
========  ==========================================  =====

Of the 58, 28 are antenna diodes added by the antenna rounds, and 3 are
resized (two Rev A delay cells
made ``buf_2`` by ``repair_design``, one scan flop made ``sdfrbpq_2``). Of
the 1,004 macro data and address inputs, none failed Rev B's hold on Rev
A's database and none got a hold cell. Four have a driver that Rev B added
or resized (``reports/8_final.macro_hold.txt``), among them the buffers
beside ``A_DIN[33]`` and ``A_ADDR[2]``. The worst of them (``A_DIN[53]`` of
``g_slot[0].g_bank[0]``) has 0.053 ns of hold slack under Rev B's
uncertainty, the worst of the three corners. Design review R8's margin in
Rev A left Rev B no macro input to repair.

5 Sign-off
==========

``signoff run signoff/barite_psr_revb.toml -j 4 --only
timing,frozen,equiv,rtl,goals -D reva=build/revb/barite_psr -D
revb=build/revb/barite_psr_revb`` ran on the final database of the trial
(e3f98c5). Its slack figures are given below in ns, on sign-off's own
extraction.

======  ===========  ========  ========  ========
Mode    Corner       Setup     Hold      Verdict
======  ===========  ========  ========  ========
func    slow         +0.008    +0.055    pass
func    typical      +1.769    +0.044    pass
func    fast         +2.666    +0.021    pass
shift   slow         +33.484   +0.055    pass
shift   typical      +35.649   +0.044    pass
shift   fast         +36.840   +0.021    pass
======  ===========  ========  ========  ========

The checks ``equiv`` and ``rtl`` proved the final netlist equal to Rev A's
synthesised netlist and to the frozen RTL (scan enable and test mode held
at 0, scan outputs not compared). ``frozen`` passed on ports, logic, clock
tree, pins, pin order, outline and the TopMetal1 and TopVia1 layers, with
27 cells added, 3 resized, 0 removed, 1 moved and 462 nets rerouted. The
moved cell is the resized scan flop, shifted by one site when it was
legalised at its new width. Sign-off counts no diode as an added cell.
``slack``, ``corners``, ``sdc``, ``constrained`` and ``exceptions``
passed. Three checks failed:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed, 219 s
            fail slow_1p08V_125C: 1 of 83097 loaded nets have no or partial parasitics (unrouted or open?): net31519
    FAIL  electrical   15 of 19 items passed, 220 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst place25767/A 0.8138 ns (at most 0.8), ANTENNA_272/A 0.8138 ns (at most 0.8)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_slot[0].g_bank[0].u_tile.u_sram.u_macro/A_DOUT[43] 64.99 fF (at most 64)
    FAIL  clocks       14 of 16 items passed, 348 s
            fail slew/func/typ_1p20V_25C: 152.22 ps (at most 150), u_cand_store.read_word[5]$_DFF_P_/CLK; 1 of 7748 pins over

The clock-pin slew is Rev A's open item on the frozen clock tree, which Rev
B may not change. The slew and load misses and the net in pieces came from
pass 3's detailed route and antenna round, on nets that no repair had
touched: in each pass the router's first iteration rerouted regions all
over the die, the antenna rounds then added 4, 13 and 11 diodes, and the
new diodes and wires pushed a few pins of long nets and macro nets just
over their limits.

A second run, ``--only gatesim,placement,goals`` with the same variables,
passed ``gatesim`` (all twelve bench runs on the synthesised and the final
netlist, from three random starts and from all ones, 244 s) and
``placement`` (83,092 placed cells). ``goals`` passed the die area and
aspect, and could not compute the bench figures and the Rev B change
fraction in either partial run, since their figures come from checks that
each run left out. From the two runs' figures the fraction is
100 x (27 + 3) / (83,092 - 27) = 0.04%.

6 Not checked
=============

Rev B is not signed off. The ECO did not converge in three passes: every
pass's detailed route rerouted untouched nets, and pass 3 left six pins
at 0.814 ns, a macro output at 64.99 fF and ``net31519`` in pieces
(``signoff/pending``). A fourth pass was not run for lack of time. The
trial's passes ran on two versions of the stage (pass 1 with the macros
held by ``dont_touch``, passes 2 and 3 on e3f98c5 from pass 1's checkpoint),
so the committed stage has not yet run from start to end in one session,
and ``make revb`` has not run on a rebuilt Rev A.

Not run on Rev B: the whole sign-off, and of its checks DRC, LVS, routing,
antenna, grid, macros, power, IR drop, structure, crossings, size and the
function checks (lock, design, bench, coverage, mutants, which do not
depend on the layout); and the project's own checks of Rev A (scan shift,
reset, clock tree, utilisation, GDS layers), which ``eco/revb.mk`` does
not run on Rev B.

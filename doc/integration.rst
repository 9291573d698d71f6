.. ----------------------------------------------------------------
.. integration.rst  Barite-PSR integration datasheet for the chip
.. ----------------------------------------------------------------

================================
Barite-PSR integration datasheet
================================

Barite-PSR is the spatial peak-support rejector of the lidar receiver, a
hard block of one flat level in IHP SG13G2 with fourteen SRAM macros from the
PDK. It takes histograms and candidate lists at its north edge and returns
the supported peaks there, runs on ``clk`` at 138.24 MHz and ``pclk`` at
50 MHz, and is fed through its TopMetal1 straps. The function of its ports
and registers is given in the interface specification.

Both revisions are delivered from release 1.3, the design and flow of commit
4e3bd74, whose run figures are committed at 950092e. Every figure below
comes from its release run, ``make signoff SIGNOFF_FLAGS=--record``, which
built Rev A, Rev B, the views and the project's own checks and ran the
sign-off command on each revision (run record "Closed-run flags: mend, test
and flow trials", section 3). Every stage of Rev A was built from synthesis
in that run, up to the route stage in a clone of 8f63fc0 and from the ECO
stage on at 67f2318. Both commits hold the flow and design files of 4e3bd74
for the stages that they built. Figures marked "release 1.3" are those of
the command's run or of the own checks, and figures marked "DEF, release
1.3" were read from the run's final DEF by ``scripts/def_figures.py``, which
prints the same figures for both revisions. What changed from release 1.2 is
given in section 9. The figures of earlier releases are kept in their run
records and in "Integration datasheet figures before release 1.1"
(``runs/2026-12-27-datasheet-history.rst``).

1 The block
===========

1.1 Outline
-----------

The outline was sized from the synthesised area of the netlist of 9d53a8e
at 52% utilisation and keeps exactly 1.6:1 with the long edge north (design
specification, section 7.1). It is held at release 1.1's 450 row heights.
The netlist of release 1.3 would size the die to 455 row heights, so the
floorplan keeps the frozen outline and only reports that sizing
(``reports/floorplan_sizing.txt``, release 1.3). The outline's figures are
given below.

====================  ==============================================  =========================
Quantity              Value                                           Run
====================  ==============================================  =========================
die                   2,721.60 x 1,701.00 um, 4.629 mm2               DEF, release 1.3
aspect                1.600:1, long edge north                        DEF, release 1.3
core                  2,688.96 x 1,678.32 um                          DEF, release 1.3
margins               16.32 um east and west, 11.34 um north and      DEF, release 1.3
                      south
rows and sites        444 rows of 3.78 um, sites of 0.48 um           DEF, release 1.3
macro columns         1,242.68 um high from the core's south edge     DEF, release 1.3
north band            435.64 um, above the columns                    DEF, release 1.3
spine                 1,120.00 um between the columns                 DEF, release 1.3
cells and macros      2,484,257 um2, 55.05% of the core               release 1.3
====================  ==============================================  =========================

1.2 Layers
----------

The block uses the layers below. The macros block Metal1 to Metal4 over
their whole area. The wire lengths are those of the routed signal nets.

===========  ==========================================================  =========================
Layer        Use in the block                                            Run
===========  ==========================================================  =========================
Metal1       standard-cell rails and cell wiring, no routed signal wire  release 1.3
Metal2       signals, 1,638,134 um                                       release 1.3
Metal3       signals, 2,850,987 um, and the west pins                    release 1.3
Metal4       signals, 491,511 um, the north pins and the macros'         release 1.3
             supply pins
Metal5       signals, 950,312 um, and east-west supply straps            release 1.3
TopMetal1    north-south supply straps, which are the supply pins, and   release 1.3
             fill
TopVia2      nothing                                                     release 1.3
                                                                         (``check-gds-layers``)
TopMetal2    nothing, kept for the chip                                  release 1.3
                                                                         (``check-gds-layers``)
===========  ==========================================================  =========================

Metal fill is drawn on Metal1 to TopMetal1 by the kit's fill rules.

1.3 Contents
------------

Twelve line-buffer macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``) stand in two
columns of six, against the west and east core edges and flush with the south
edge, as three facing pairs around 170 um channels that hold the read side of
the twelve tiles. The two candidate macros
(``RM_IHPSG13_1P_64x64_c2_bm_bist``) stand above the columns in the north
band, which also holds the histogram ingress, the candidate control, the
result FIFO and the APB registers. The spine between the columns holds the
sequencer, support and ranking, the tiles' compares and the root of the
``clk`` tree. The netlist has 59,969 logic cells and 7,982 scan flops, and
89,540 standard cells are placed in all, fill and decap aside (release 1.3).
Among them are 1,960 spare cells in 88 islands (1.99% of the standard-cell
area), which are held for later metal-only changes. Their 128 flops are
stitched into the scan chains (``check-spares`` and ``check-scan-shift``,
release 1.3).

2 Pins
======

2.1 Edges
---------

The 313 signal pins stand on the north and west edges, and the south and
east edges carry none. Each edge is given below, with pin centres in um from
the die's south-west corner.

=====  ======  ====  ========  ====================================  ===============  ================
Edge   Layer   Pins  Pitch     Pin centres (um)                      Pin shape        Run
=====  ======  ====  ========  ====================================  ===============  ================
north  Metal4  203   8.64 um   x = 488.16 to 2,233.44, y = 1,700.50  0.20 x 1.00 um   DEF, release 1.3
west   Metal3  110   1.68 um   x = 0.50, y = 1,684.62 to 1,501.50    1.00 x 0.20 um   DEF, release 1.3
=====  ======  ====  ========  ====================================  ===============  ================

Every pin touches the die edge. The north row is centred on the edge, and
the west column stays within the north band part of the edge.

2.2 Order
---------

On both edges the pins follow the port list of the interface specification
(section 1.1), as the design specification's pin section (section 7.4) sets.
North pins run west to east through ``hist_*``, ``cand_*`` and ``res_*``,
least significant bit west, and west pins run north to south through APB,
clocks and resets, and scan. The three streams share the north edge because
histograms enter and results leave there, into the ingress, candidate control
and result FIFO that stand in the north band between the candidate macros and
the north edge (design specification, sections 1.1 and 7.3). The order keeps
each bus whole and in bit order, so a chip that places the histogram source
west of the candidate source and the result sink east of both connects every
bus without a crossing.

2.3 Port groups
---------------

The port groups are listed below in edge order. The first pin of a group is
the one at its west or north end, and bit 0 of a bus is its first pin.

===============  ====  =====  =====  ======================  ======================  ================
Group            Dir   Width  Edge   First pin (x, y)        Last pin (x, y)         Run
===============  ====  =====  =====  ======================  ======================  ================
``hist_valid``   in    1      north  (488.16, 1,700.50)      (488.16, 1,700.50)      DEF, release 1.3
``hist_ready``   out   1      north  (496.80, 1,700.50)      (496.80, 1,700.50)      DEF, release 1.3
``hist_data``    in    64     north  (505.44, 1,700.50)      (1,049.76, 1,700.50)    DEF, release 1.3
``hist_sof``     in    1      north  (1,058.40, 1,700.50)    (1,058.40, 1,700.50)    DEF, release 1.3
``hist_eof``     in    1      north  (1,067.04, 1,700.50)    (1,067.04, 1,700.50)    DEF, release 1.3
``cand_valid``   in    1      north  (1,075.68, 1,700.50)    (1,075.68, 1,700.50)    DEF, release 1.3
``cand_ready``   out   1      north  (1,084.32, 1,700.50)    (1,084.32, 1,700.50)    DEF, release 1.3
``cand_data``    in    64     north  (1,092.96, 1,700.50)    (1,637.28, 1,700.50)    DEF, release 1.3
``cand_sof``     in    1      north  (1,645.92, 1,700.50)    (1,645.92, 1,700.50)    DEF, release 1.3
``res_valid``    out   1      north  (1,654.56, 1,700.50)    (1,654.56, 1,700.50)    DEF, release 1.3
``res_ready``    in    1      north  (1,663.20, 1,700.50)    (1,663.20, 1,700.50)    DEF, release 1.3
``res_data``     out   64     north  (1,671.84, 1,700.50)    (2,216.16, 1,700.50)    DEF, release 1.3
``res_sof``      out   1      north  (2,224.80, 1,700.50)    (2,224.80, 1,700.50)    DEF, release 1.3
``res_eof``      out   1      north  (2,233.44, 1,700.50)    (2,233.44, 1,700.50)    DEF, release 1.3
``apb_psel``     in    1      west   (0.50, 1,684.62)        (0.50, 1,684.62)        DEF, release 1.3
``apb_penable``  in    1      west   (0.50, 1,682.94)        (0.50, 1,682.94)        DEF, release 1.3
``apb_pwrite``   in    1      west   (0.50, 1,681.26)        (0.50, 1,681.26)        DEF, release 1.3
``apb_paddr``    in    12     west   (0.50, 1,679.58)        (0.50, 1,661.10)        DEF, release 1.3
``apb_pwdata``   in    32     west   (0.50, 1,659.42)        (0.50, 1,607.34)        DEF, release 1.3
``apb_pstrb``    in    4      west   (0.50, 1,605.66)        (0.50, 1,600.62)        DEF, release 1.3
``apb_pprot``    in    3      west   (0.50, 1,598.94)        (0.50, 1,595.58)        DEF, release 1.3
``apb_prdata``   out   32     west   (0.50, 1,593.90)        (0.50, 1,541.82)        DEF, release 1.3
``apb_pready``   out   1      west   (0.50, 1,540.14)        (0.50, 1,540.14)        DEF, release 1.3
``apb_pslverr``  out   1      west   (0.50, 1,538.46)        (0.50, 1,538.46)        DEF, release 1.3
``clk``          in    1      west   (0.50, 1,536.78)        (0.50, 1,536.78)        DEF, release 1.3
``rst_n``        in    1      west   (0.50, 1,535.10)        (0.50, 1,535.10)        DEF, release 1.3
``pclk``         in    1      west   (0.50, 1,533.42)        (0.50, 1,533.42)        DEF, release 1.3
``presetn``      in    1      west   (0.50, 1,531.74)        (0.50, 1,531.74)        DEF, release 1.3
``scan_en``      in    1      west   (0.50, 1,530.06)        (0.50, 1,530.06)        DEF, release 1.3
``test_mode``    in    1      west   (0.50, 1,528.38)        (0.50, 1,528.38)        DEF, release 1.3
``scan_in``      in    8      west   (0.50, 1,526.70)        (0.50, 1,514.94)        DEF, release 1.3
``scan_out``     out   8      west   (0.50, 1,513.26)        (0.50, 1,501.50)        DEF, release 1.3
===============  ====  =====  =====  ======================  ======================  ================

3 Supplies
==========

3.1 Straps and feed points
--------------------------

The supply pins of the block are its TopMetal1 straps, which run north to
south over the core and connect down to Metal5 straps (1.2 um at 45.36 um
pitch, with pairs 24 um apart over the macros) and the Metal1 rails. The
straps are given below.

===  ======  ==================================  ======  =================================  ================
Net  Straps  Centres x (um)                      Width   Ends y (um)                        Run
===  ======  ==================================  ======  =================================  ================
VDD  35      67.72 + 75.6 k, k = 0 to 34,        2.2 um  11.12 to 1,689.88                  DEF, release 1.3
             up to 2,638.12
VSS  36      29.92 + 75.6 k, k = 0 to 35,        2.2 um  11.12 to 1,690.29, with the 14     DEF, release 1.3
             up to 2,675.92                              straps from x = 861.52 to
                                                         1,844.32 starting at 10.71
===  ======  ==================================  ======  =================================  ================

Sign-off feeds the grid at one point 2.0 um inside the north end and one
2.0 um inside the south end of every strap, 70 points on VDD and 72 on VSS,
and at no other place. The points are written into
``signoff/barite_psr.power.toml`` by ``scripts/power_sources.py`` from the
final DEF, and ``make check-power-sources`` compares that file with a fresh
copy in every ``make signoff``. The drop figures below hold only if the chip
connects every strap at both ends.

3.2 Static IR drop
------------------

The specification's limit is 3% of the supply on each rail, 32 mV at 1.08 V.
The block is one level, so it takes the whole of that share. The drop of the
release run is given below. The analysis is static, at the typical
corner (1.20 V), with the activity of the ``workload`` run and the feed
points held at the ideal supply.

====  =====  =================  =======================================  =========================
Rail  Limit  Worst drop         Worst point                              Run
====  =====  =================  =======================================  =========================
VDD   3%     7.38 mV, 0.61%     a register at (2,696.7, 710.1) um        release 1.3
VSS   3%     6.97 mV, 0.58%     a port buffer at (2,568.2, 707.2) um     release 1.3
====  =====  =================  =======================================  =========================

The drop on VDD is under a quarter of the 32 mV share. The power behind
these figures is given below.

=====================  ========  =========================
Part                   mW        Run
=====================  ========  =========================
total                  116.84    release 1.3
macros                 48.49     release 1.3
clock network          25.98     release 1.3
leakage                0.02      release 1.3
=====================  ========  =========================

3.3 TopMetal2
-------------

TopMetal2 and TopVia2 belong to the chip. The block's GDS holds no shape on
either, the kit's SRAM layouts included, and its fill stops at TopMetal1. The
chip's TopMetal2 straps over the block must keep the kit's rules for that
layer, of which the width and spacing rules are given below (the kit's layout
rules, section 5.25, and its KLayout DRC deck).

==========  =======  ==============================================================
Rule        Value    Applies to
==========  =======  ==============================================================
TM2.a       2.00 um  minimum TopMetal2 width
TM2.b       2.00 um  minimum TopMetal2 space or notch
TM2.bR      5.00 um  minimum space between TopMetal2 lines where at least one line
                     is wider than 5.0 um and the parallel run is longer than
                     50.0 um
==========  =======  ==============================================================

TM2.bR is one of the kit's recommended rules, which its DRC deck checks unless
they are switched off. The block adds no TopMetal2 to the layer's global
density (TM2.c and TM2.d, 25% to 70%), so the chip's straps and fill must
provide it over the block's 4.63 mm2.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, both entering at the west edge, asynchronous to
each other. Every crossing between them goes through a synchroniser inside
the block, so the chip needs no relation between them. Their periods in each
mode are given below.

=========  ============================  =========  ==================
Clock      ``func``                      ``shift``  Uncertainty
                                                    (hold, setup)
=========  ============================  =========  ==================
``clk``    7.2338 ns (138.24 MHz)        50 ns      0.04 ns, 0.21 ns
``pclk``   20 ns (50 MHz)                50 ns      0.04 ns, 0.21 ns
=========  ============================  =========  ==================

The block's own trees reach its registers after the delays below, given as
the mean arrival over every flop of the clock (7,652 on ``clk``, 330 on
``pclk``), from which the port budgets of section 4.3 count. The tree of ``clk`` is described in the design
specification, section 4.5. The chip's clock tree must allow for them. Skew is the
largest distance of a port register from that mean.

=========  ==============  ========  ========  ========  ==========  ======  =========================
Clock      Port registers  Slow      Typical   Fast      Skew, slow  Limit   Run
=========  ==============  ========  ========  ========  ==========  ======  =========================
``clk``    440             2.186 ns  1.367 ns  0.899 ns  0.110 ns    0.5 ns  release 1.3
``pclk``   62              0.734 ns  0.456 ns  0.291 ns  0.078 ns    0.6 ns  release 1.3
=========  ==============  ========  ========  ========  ==========  ======  =========================

The skew limit is 3% of the period or 500 ps, whichever is larger, because
the block has macros.

4.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop synchroniser on their own clock. Their minimum lengths are those of
the interface specification (sections 7.1 and 7.2), given below with the
constraint on the path from the pin.

===========  =========  ================================  ===================================
Reset        Clock      Minimum length                    Path from the pin
===========  =========  ================================  ===================================
``rst_n``    ``clk``    100 ns with both clocks running   at most one ``clk`` period to the
                                                          synchroniser, no hold check
``presetn``  ``pclk``   100 ns with both clocks running   at most one ``pclk`` period to the
                                                          synchroniser, no hold check
===========  =========  ================================  ===================================

Either reset may be asserted alone or with the other, in any order (interface
specification, section 7.3). While ``rst_n`` is asserted and for two ``clk``
edges after its release, ``hist_ready``, ``cand_ready`` and ``res_valid`` are
low. In ``test_mode`` the synchronisers are bypassed and both pins reach the
flops directly.

4.3 Port budgets
----------------

The port budgets are the specification's limits, set by the SDC and checked
by the sign-off configuration. A delay counts from the mean arrival of the
port's clock at the block's flops (section 4.1), not from the clock
pin. The budgets are given below.

===================  ==============================================  ========  ============  ============  =======
Group                Ports                                           Clock     Input delay   Output delay  Modes
                                                                               min, max      min, max
===================  ==============================================  ========  ============  ============  =======
stream inputs        ``hist_valid``, ``hist_data``, ``hist_sof``,    ``clk``   0.0, 2.8 ns                 func
                     ``hist_eof``, ``cand_valid``, ``cand_data``,
                     ``cand_sof``, ``res_ready``
stream outputs       ``hist_ready``, ``cand_ready``, ``res_valid``,  ``clk``                 0.0, 3.5 ns   func
                     ``res_data``, ``res_sof``, ``res_eof``
APB inputs           ``apb_psel``, ``apb_penable``, ``apb_pwrite``,  ``pclk``  0.0, 11.0 ns                func
                     ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
                     ``apb_pprot``
APB outputs          ``apb_prdata``, ``apb_pready``,                 ``pclk``                0.0, 11.0 ns  func
                     ``apb_pslverr``
scan, chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``             ``clk``   0.0, 10.0 ns  0.0, 10.0 ns  shift
scan, chain 7        ``scan_in[7]``, ``scan_out[7]``                 ``pclk``  0.0, 10.0 ns  0.0, 10.0 ns  shift
===================  ==============================================  ========  ============  ============  =======

A stream input may therefore arrive up to 2.8 ns after the block's mean
register edge, and a stream output leaves the chip 3.5 ns for its own path
and setup before the next edge. The minimum delays of 0.0 ns assume that the
chip clocks its registers on these paths at the block's mean arrival. A
difference between the two arrivals moves setup and hold margin across the
boundary, and the chip's timing must cover it. The scan budgets are a fifth of
the 50 ns shift period. In ``func`` the SDC keeps a fifth of the ``clk``
period (1.447 ns) on the scan ports, only so that every port has a clock,
and the sign-off configuration requires at least 1.4 ns there.

The slack left at the ports in the release run is given below, in mode
``func``.

========================  ========  ========  ========  =========================
Check                     Slow      Typical   Fast      Run
========================  ========  ========  ========  =========================
output setup, worst port  1.348 ns  2.184 ns  2.660 ns  release 1.3
output hold, worst port   0.476 ns  0.276 ns  0.163 ns  release 1.3
========================  ========  ========  ========  =========================

4.4 Drive and load
------------------

The SDC assumes the surroundings below at every port. A weaker driver or a
larger load than these is outside what was signed off.

================================  ==================================================
Item                              Value
================================  ==================================================
driving cell, every input         ``sg13g2_buf_4`` (pin X), clocks included
load, every output                20 fF, one input of about 3 fF with some 100 um of
                                  route
maximum transition                1.2 ns on data, 0.5 ns on clock paths
maximum fanout                    8
on-chip variation                 5% early and late derate on cells and nets
================================  ==================================================

Every port that switches has a buffer of its own inside the block
(release 1.3).

5 Scan chains and test mode
===========================

Scan flops replace every flop, and eight chains are stitched by location
after global placement. Chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``, so no chain mixes the clocks and none needs a lockup latch. The
chains are given below, with their lengths as traced from the final netlist
and shifted in simulation by ``check-scan-shift``.

=====  ========  ===============  ================  =====  =========================
Chain  Clock     Input            Output            Flops  Run
=====  ========  ===============  ================  =====  =========================
0      ``clk``   ``scan_in[0]``   ``scan_out[0]``   1,093  release 1.3
1      ``clk``   ``scan_in[1]``   ``scan_out[1]``   1,093  release 1.3
2      ``clk``   ``scan_in[2]``   ``scan_out[2]``   1,093  release 1.3
3      ``clk``   ``scan_in[3]``   ``scan_out[3]``   1,093  release 1.3
4      ``clk``   ``scan_in[4]``   ``scan_out[4]``   1,093  release 1.3
5      ``clk``   ``scan_in[5]``   ``scan_out[5]``   1,093  release 1.3
6      ``clk``   ``scan_in[6]``   ``scan_out[6]``   1,094  release 1.3
7      ``pclk``  ``scan_in[7]``   ``scan_out[7]``   330    release 1.3
=====  ========  ===============  ================  =====  =========================

In shift mode the tester drives both clocks at 50 ns (20 MHz), so the longest
chain loads in 1,094 cycles or 54.70 us. The two modes differ as given below.

============================  ======================================  ======================================
Item                          ``func``                                ``shift``
============================  ======================================  ======================================
``scan_en``, ``test_mode``    both held at 0                          both held at 1
clock periods                 7.2338 ns and 20 ns                     50 ns on both clocks
scan port budgets             1.447 ns, no timed path                 10.0 ns from the chain's clock
clock gates                   opened by their enables                 held open by ``scan_en``
reset synchronisers           in use                                  bypassed, pins reach the flops
``scan_out``                  held low (gated by ``scan_en``)         last flop of the chain
============================  ======================================  ======================================

The chip must hold ``scan_en`` and ``test_mode`` low in functional use
(interface specification, section 1.2). The timing of the shift mode in the
release run is given below.

==============  ==========  ==========  ==========  =========================
Slack           Slow        Typical     Fast        Run
==============  ==========  ==========  ==========  =========================
setup           +34.217 ns  +36.088 ns  +37.120 ns  release 1.3
hold            +0.168 ns   +0.096 ns   +0.048 ns   release 1.3
==============  ==========  ==========  ==========  =========================

Only shift is a sign-off mode. The capture cycle between loads (``scan_en``
low, ``test_mode`` high) has no mode of its own and is not timed.

6 Revisions
===========

Two revisions are signed off, each under its own configuration, which
includes the locked limits of its name (design specification, section 8).
Their limits are given below.

==========================  ====================================  ====================================
Item                        Rev A                                 Rev B
==========================  ====================================  ====================================
design                      RTL to GDS, on the RTL of 4e3bd74     an ECO script on Rev A's routed
                                                                  database, with no functional change
hold uncertainty            40 ps                                 60 ps
data slew                   1.2 ns                                0.8 ns
clock slew                  0.5 ns                                0.5 ns
static IR drop              3% per rail                           3% per rail
held as they are            not applicable                        clock tree, macros, pins and power
                                                                  grid, and the placement of existing
                                                                  cells except legalisation
changes allowed             not applicable                        at most 4% of the instances added or
                                                                  resized, hold buffers under 10% of
                                                                  the standard-cell area
setup                       slack 0 or better in both modes       slack 0 or better in both modes
equivalence                 to the frozen RTL                     to the frozen RTL
==========================  ====================================  ====================================

Rev B holds the pins, macros and power grid of Rev A, so both revisions share
the outline, pins and supply straps of sections 1 to 3. To leave Rev B room,
Rev A's hold repair gives the macro data and address inputs at least 70 ps of
hold margin (design specification, section 8.3). The figures of each revision
are given below.

==============================  ===================================  ===================================
Figure                          Rev A                                Rev B
==============================  ===================================  ===================================
setup slack, ``func``, slow     +0.110 ns                            +0.115 ns
hold slack, worst corner        +0.048 ns (fast)                     +0.029 ns (fast, 60 ps uncertainty)
hold margin at macro inputs     95 ps over 40 ps (70 ps planned)     77 ps over 60 ps, none changed
worst data slew, slow           0.775 ns against 1.2                 0.775 ns against 0.8
macro pins over a limit         none                                 none
instances added or resized      not applicable                       1 of 89,554 (0.00%)
hold-buffer area                not applicable                       0.25% of the standard cells
static IR drop, VDD             0.61%                                0.61%
power, ``workload``             116.84 mW                            116.83 mW
verdict                         ``SIGNOFF PASS``                     ``SIGNOFF PASS``
==============================  ===================================  ===================================

All figures are from the release run (release 1.3), the hold margin at the
macro inputs from the finish stage of Rev A and the ECO of Rev B
(``reports/8_final.macro_hold.txt`` of each), and Rev B's changes from
``make check-revb`` against Rev A's final database. Rev B is made by
``eco/revb.tcl`` (``make revb``) on Rev A's final database, with
``eco/revb.sdc`` read after each mode's constraints, and ends with a setup
check on its final extraction that fails below +0.050 ns (+0.1149 ns in
the release run). In the release run its one pass added or resized no cell
for slew, setup or hold, and its only change is one antenna diode on a net
that it rerouted. None of the 1,004 macro data and address inputs needed a
hold change, because the margin of design review R8 in Rev A covered Rev B's
60 ps.

7 Views and how to build them
=============================

``make views`` builds the views of each revision under
``build/views/<revision>/`` from the committed sources and that revision's
final database. Views are built, never committed, as for every netlist,
layout and parasitics file of the project. The views are given below.

=================  ================================  ======================================
View               Corners or modes                  Content
=================  ================================  ======================================
GDS                one                               the final layout with fill, no
                                                     TopMetal2
LEF abstract       one                               outline, signal pins of section 2,
                                                     TopMetal1 supply pins of section 3,
                                                     obstructions
Liberty            slow_1p08V_125C, typ_1p20V_25C,   port timing of the block, one file a
                   fast_1p32V_m40C                   corner
Verilog netlist    with and without supply pins      the final netlist
SPEF               slow, typical, fast               parasitics of the final layout
SDC                ``func``, ``shift``               the block's constraints by mode
=================  ================================  ======================================

Each Liberty view is written in a session of its own with one corner loaded.
With several corners in one session, every view gets the slow corner's
clock-to-output, which would hide hold misses at the chip. The SDC read for
the Liberty views leaves out ``set_driving_cell`` and ``set_load``, because
the timing model counts the clock port's driving cell into every arc and
would make hold at the chip look better than flat timing shows. The size
of that difference was not measured for release 1.3. The driver and load of
section 4.4 are the chip's to time. ``make check-views`` holds each view to
the final DEF: the LEF's size and pins, every port in each Liberty and
netlist with its direction, ``clk`` and ``pclk`` as clocks, and every routed
net in each SPEF. The views of both revisions passed its 31 checks in the
release run (release 1.3). The chip's clock tree must allow for the latency
that the Liberty views give.

8 Open items
============

Both revisions passed every check of the sign-off command that applies to
them in the release run, and every own check of ``make signoff`` passed
(run record "Closed-run flags: mend, test and flow trials", section 3.2).
``signoff run --release`` then passed on Rev A's databases with 30 checks
and on Rev B's with 31. ``signoff/pending`` holds no row of either
revision. Every target of the design's own was met except the estimate
against the extraction, which was missed. The weak points of release
1.3 are listed below.

====================  ============================================  ================================  ============
Item                  Detail                                        Figure                            Run
====================  ============================================  ================================  ============
estimate against      missed: 0.681 ns between the global-route     -1.062 ns estimated against       release 1.3
extraction            estimate and the extraction, against 0.15 ns  -0.381 ns extracted
broadcast             ``bypass_data`` and the tiles'                -0.381 ns before the ECO, at      release 1.3
                      ``low_by_place`` and ``high_by_place``        ``g_slot[0].g_bank[2]``
                      registers were the worst paths before the
                      ECO. The broadcast stays a chain of repair
                      buffers through all six channels, and three
                      placements of its registers in the centre
                      made it no faster.
total power           1.36 mW under its limit of 118.2 mW. The      116.84 mW, of which 25.98 mW in   release 1.3
                      clock network's power by class and the        the clock network
                      costs of ``scripts/report_clock_costs.tcl``
                      were not measured.
Rev B's ECO           changed no cell and added one antenna         1 of 89,554 instances added       release 1.3
                      diode, because Rev A's final database
                      already meets Rev B's 0.8 ns slew and
                      60 ps hold
Liberty views         not compared with release 1.2's views by      not measured                      release 1.3
                      ``scripts/compare_liberty.py``
testbench             does not reach the saturation of the          99.2% of lines and 98.6% of       release 1.3
                      store's 20-bit distance counters, and runs    branches covered
                      no configuration with W = 3
metal-only ECO        the stage and its trial (``eco/``) are        six ``barite_psr_trial`` rows in  641780a
                      outside the build and CI. The trial on        ``signoff/pending``
                      641780a's Rev B failed the command on six
                      checks.
====================  ============================================  ================================  ============

The route stage's extraction read -0.381 ns of setup, 0.343 ns below the
global-route stage's end (-0.038 ns), and the ECO's two passes brought it to
+0.004 ns and then +0.110 ns on their own extractions (run record, sections
3.1 and 3.3).

9 Changes from release 1.2
==========================

Release 1.3 holds seven mends of the sequencer, the candidate store and the
register block (commits 5b155da, 1fff739 and 3a47eb4), each with a test of
its own in the bench. Frame-end slots no longer stop once the next frame has
begun, a full queue of closed runs or slot numbers compared modulo 4,096 no
longer stop or misplace lists, ``SET_BUSY`` reads 1 in the first accesses
after ``rst_n``, and a closed run's flags no longer mark an entry that was
already judged. The ID register's revision field now comes from tie cells
and reads the same value (0x0150_5352). The base layers also gain the spare
islands of section 1.3, and the floorplan, clock-tree, routing and ECO
stages of the flow were changed to close the mended RTL.

The outline, the pins and their order, the macros, the power grid and the
port budgets are those of release 1.2. ``scripts/compare_def.py`` finds the
die area, the 315 pins, the two special nets and the 14 macros of release
1.3's final DEF equal to those of release 1.2's grid-stage DEF, which was
rebuilt from 403b1c1 for the comparison because no final DEF of release 1.2
was at hand. The chip sees the differences below.

=================================  ==================  ==================
Figure                             Release 1.2         Release 1.3
=================================  ==================  ==================
mean arrival of ``clk``, slow      2.207 ns            2.186 ns
mean arrival of ``pclk``, slow     0.725 ns            0.734 ns
power at ``workload``              113.0 mW            116.84 mW
clock network, same activity       24.3 mW             25.98 mW
setup slack, Rev A, slow           +0.212 ns           +0.110 ns
setup slack, Rev B, slow           +0.210 ns           +0.115 ns
hold slack, Rev A, fast            +0.056 ns           +0.048 ns
hold slack, Rev B, fast            +0.036 ns           +0.029 ns
scan chains 0 to 6 (``clk``)       1,060 or 1,061      1,093 or 1,094
scan chain 7 (``pclk``)            322                 330
logic cells                        58,241              59,969
standard cells placed              84,354              89,540
=================================  ==================  ==================

The registers' mean arrival moves by -0.021 ns on ``clk`` and +0.009 ns on
``pclk``. It stands 0.120 ns and 0.062 ns over release 1.1's (2.066 ns and
0.672 ns), inside the 0.15 ns that the design allows. The standard cells
placed include the 1,960 spares. The Liberty views of release 1.3 were not
compared with those of release 1.2 by ``scripts/compare_liberty.py``,
because release 1.2's hand-off views are not at hand. The chip's timing must
use the views of release 1.3.

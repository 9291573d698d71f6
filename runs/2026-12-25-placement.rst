.. ----------------------------------------------------------------
.. 2026-12-25-placement.rst  First placements of the full design
.. ----------------------------------------------------------------

===================================
First placements of the full design
===================================

Three placements of the full design decided the floorplan settings and the
RTL changes that followed. All three ran ``make place`` (synthesis, floorplan,
scan replacement, grid, global placement with scan stitching, repair and
detailed placement) with eight threads. Slack is at the slow corner with
ideal clocks and placement parasitics.

Channel mouths
==============

The first placement, of the W = 2 RTL, overflowed on 4,481 gcells in the
short global route that ends the stage::

    Metal2          313962        151410           48.23%             1 /  3 / 701
    Metal3          561454        306201           54.54%             8 /  1 / 959
    Metal4          782818        146834           18.76%             2 /  4 / 2267
    Metal5          885728        208599           23.55%            11 /  1 / 554
    Total          2543962        813044           31.96%            22 /  9 / 4481

Sorted by place, 723 of the overflowing gcells lay within 100 um of the
channel mouths and about 3,500 over the macros, where the broadcast nets into
the channels tried to run upright across Metal4, which the macros block. The
placer had packed the channel mouths. The fix was to lower the placement
blockages at the six mouths from 60% to 40% and to derate Metal2 and Metal3 by
0.40 and 0.25 instead of by half, so that the router spread the broadcast
nets over Metal5. The next placement, of the W = 1 RTL of commit 8ffe7c7,
overflowed on 13 gcells.

Candidate read path
===================

That placement missed the slow corner by 0.363 ns on 63 endpoints. Of these,
49 were ``list_data`` in ``psr_cand_store``: the candidate macros' read data
arrives about 5.46 ns after the clock and then passed a half-select and a wire
from the north band to the spine. The other 14 were window sums in the tiles.
Commit a4b40bc shortened the candidate store's ready path, and the flow's
settings were those of commit e7007f8. A clean-clone run of ``.ci/run`` on
that commit gave the figures below.

=============================  ===============  ===============
Figure                         8ffe7c7          e7007f8
=============================  ===============  ===============
slow setup WNS / TNS (ns)      -0.363 / -7.004  -0.013 / -0.013
fast setup WNS (ns)            2.709            2.632
worst slow endpoint            list_data[0]     a tile's net[32]
global-route overflow          13               0
cells and macros over core     52.3%            50.6%
die (um)                       2,782 x 1,739    2,691 x 1,682
=============================  ===============  ===============

The die follows the synthesised area at 52% (``reports/floorplan_sizing.txt``),
so it shrank with the netlist. Hold is not judged before the clock tree. Left
for the next runs: a bare capture register behind the candidate macros' read
data, a port register on the candidate port, whose compares set the worst path
after the clock tree (-1.2 ns in a trial tree), and the depth of the reset
tree, which repair buffers 14 levels deep.

Commit 9d53a8e then put a bare register behind the candidate macros' read
data, a register on the candidate port and split the tiles' window sums into
two partial sums, and synthesis kept each tile's flops in its own tile instead
of merging equal ones across the die. A second clean-clone run of
``.ci/run`` placed it with 0.010 ns of slack at the slow corner, no negative
slack and no global-route overflow, on a die of 2,721.60 x 1,701.00 um
(50.7% of the core). The netlist grew from 52,500 to 58,300 logic cells and
from 7,285 to 7,748 flops between the two runs. The two changes that grew it,
the split window sums and the tile flops kept apart, were not counted
separately.


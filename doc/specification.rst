.. ----------------------------------------------------------------
.. specification.rst  Barite-PSR design specification
.. ----------------------------------------------------------------

===============================
Barite-PSR design specification
===============================

Barite-PSR is the spatial peak-support rejector of a scanning lidar receiver.
It tests the ranked peak candidates of each pixel against the histograms of the
eight neighbouring pixels and passes on at most two supported returns per
pixel. The design is one flat level, ``barite_psr``, in IHP SG13G2, with
about 52,500 logic cells (section 6.3) and fourteen SRAM macros from the
PDK. Its ports,
registers and the behaviour seen at them are given in the interface
specification, which this document does not repeat.

1 Design
========

1.1 Data flow
-------------

Histograms enter at the north edge and are written into a line buffer that
holds three lines. While a new pixel arrives, the histograms of an earlier
pixel and its neighbours are read back word by word and summed over a small
window around each candidate bin. Each neighbour's net count is compared with
a threshold, the candidates with enough support are re-ranked, and one result
beat per pixel leaves at the north edge. Candidate lists come in on a side
port and wait in a two-line store until their pixel is judged.

The units are listed below in data-flow order. Each is one module.

====================  =====  ==================================================
Unit                  Count  Contents
====================  =====  ==================================================
``psr_hist_ingress``  1      port register, beat, pixel and line counters,
                             frame markers, ambient estimate, write and bypass
                             data
``psr_sequencer``     1      slot and bank rotation, neighbour roles and edge
                             masks, gather and timer-slot schedule,
                             backpressure
``psr_cand_store``    1      side port, two candidate macros in ping-pong,
                             prefetch of the next list
``psr_lb_tile``       12     one line-buffer macro, read capture, bypass
                             select, window adders, candidate capture, ambient
                             registers, ambient subtraction, threshold compare
``psr_support``       1      support count per candidate, keep decision
``psr_rank``          1      re-ranking of the survivors, result beat
``psr_result_out``    1      result FIFO and port
``psr_apb_regs``      1      APB4 slave, threshold registers, reject counters,
                             crossings
====================  =====  ==================================================

SRAMs, clock gates and synchronisers are used only through the wrappers
``psr_sram_256x64``, ``psr_sram_64x64``, ``psr_clock_gate``, ``psr_sync`` and
``psr_reset_sync``.

1.2 Window sums
---------------

The window half-width W is the RTL parameter ``WINDOW_HALF_WIDTH``. A tile
works on one neighbour histogram at a time, one 64-bit word per cycle. At word
w its adders complete the centred window sums of bins 8w-W to 8w+7-W from the
current word and the top 2W bins of the previous word. The previous-word bins
read as zero at word 0. At word 15, W more adders complete the windows of the
top W bins with zeros above bin 127. The sum at each candidate's bin is
captured in the cycle in which its window completes.

After the last word the tile subtracts the neighbour's ambient times the
number of window bins inside the histogram, and compares the net count with
the adjacent or diagonal threshold according to the neighbour's role. The
arithmetic is that of section 5.1 of the interface specification. The tile
returns one support bit per candidate.

1.3 Ambient
-----------

The ingress sums the eight bins of each beat and keeps the smallest of the
sixteen sums, from which the ambient of section 2.4 of the interface
specification is ready two cycles after the pixel's last beat. Each tile keeps
the ambient of its own 16 pixels in flops, 192 values over the three lines.

1.4 Support and ranking
-----------------------

``psr_support`` counts the supporting present neighbours of each candidate
and makes the keep decision. The sequencer supplies the neighbour masks.
Columns -1 and 64 are always masked, the first line of a frame masks the line
above, the last line masks the line below, and pixels of another frame are
masked. ``psr_rank`` orders the survivors, builds the result beat and counts
rejections by input rank.

2 Pipeline and schedule
=======================

2.1 Gather schedule
-------------------

Pixels are numbered in stream order, p = 64n + x, continuing across frames.
The gather for pixel p runs while pixel p+65 arrives, word by word in
lockstep with it. In each beat cycle word w of the arriving pixel is written
into its bank, and word w of each neighbour is read from its bank, or taken
from the write data through the bypass where the neighbour is the arriving
pixel itself. The nine histograms pass through the window adders in one pixel
time, one gather runs per arriving pixel, and each result follows
the last beat of pixel p+65 by the same number of cycles, line ends included.

2.2 Slot and bank rotation
--------------------------

Every slot of the schedule, a complete pixel or a timer slot that starts
with no frame open, takes one place of the line buffer. Place s is in slot (s div 64) mod 3
and bank s mod 4, at word address 16 ((s mod 64) div 4) + w. For full-rate
streams of whole lines this is the same as storing line m, counted without a
reset at frame starts, in slot m mod 3 and its pixel y in bank y mod 4. A
frame that ends early, or a timer slot, moves the later lines along with the
slots, so the judged pixel is 65 places behind the written one and its nine
neighbour places fall in nine different tiles. Section 2.4 gives the one
exception, timer slots that run ahead while a frame is open. The accesses
during the arrival of pixel (m, y) of a full-rate stream are given below.

======  ==========  ========================================  ==============================
Pixel   Gather      Reads                                     Write
======  ==========  ========================================  ==============================
y >= 1  (m-1, y-1)  columns y-2 to y of lines m-2 and m-1,    column y of line m, also to
                    columns y-2 and y-1 of line m             the bypass
y = 0   (m-2, 63)   columns 62 and 63 of lines m-3 to m-1,    column 0 of line m, bank 0 of
                    banks 2 and 3                             slot m mod 3
======  ==========  ========================================  ==============================

Each cycle therefore has at most one write and eight reads, and no macro is
read and written in the same cycle. Line m-3 shares the slot of line m, but
only its banks 2 and 3 are read while bank 0 is written. Each slot leaves a
two-bit record (empty, pixel with its frame continuing, pixel followed by a
frame break, pixel with ``hist_eof``), and a neighbour below or to the right
is present when the records between it and the judged pixel all say that the
frame continues.

A pixel is written in the same slot in which pixel p-65 is judged, and a
slot starts only when that judgement can start, so result backpressure holds
the writes back with it and no place is overwritten while a pending judgement
still needs it. This covers one-line frames, where a slot of the line buffer
comes round again after three lines whatever the frame boundaries.

The list of pixel k of a frame goes to store entry (f + k) mod 128, where f is
the place of the frame's first pixel, in candidate macro (entry div 64) and
word entry mod 64. The entries that hold a list are kept as the range of the
open run, and as one flag per entry for the lists of closed runs, set when
the next run opens and cleared as the judgement passes the entry. The flags
are set from the later of the run's low end and the judged place, because
the low end reaches the judged place only one cycle after the judgement
moves, and an entry already judged must get no flag. Slot
numbers are 12 bits wide and are compared directly only within a store
length of the judged place. The distances of the run's next list and of the
frame's first place from the judged place are kept in 20-bit counters that
saturate, a run that has passed its frame's limit stays there, and a limit
keeps a flag once the judgement has passed it, so a late or extra list is
recognised at any distance. Each candidate macro is read at most once per slot,
for the prefetch of the next list to be judged, and ``cand_ready`` is low in
the cycle before that read. The word read is captured under its macro in the
next cycle and selected one cycle later, so the list is ready five cycles after
the slot start, while the next slot start is at least 16 cycles away. A list
stored for the judged place after the read goes to the judgement directly,
and the older word still on its way from the macro is then dropped.

Candidate beats enter a port register, and ``cand_ready`` is set from the
registers of the store alone, never from ``cand_valid``. It therefore falls one
cycle after the store fills, and a list taken in that cycle lies one place
beyond the store. Such a list waits in the port register, with ``cand_ready``
low, until the judgement frees its entry, so the block can hold 129 lists. A
list with ``cand_sof`` never waits, because its place lies in the frame that
has just started.

2.3 Latency budget
------------------

The stages from the last beat of pixel p+65 to the result of pixel p are
budgeted below, with ``res_ready`` high.

=============================================  ======
Stage                                          Cycles
=============================================  ======
ingress register, spine register to the tiles  2
last word read or bypassed, captured           2
window sum, candidate capture                  2
ambient subtraction, compare                   2
support count, ranking, result register        4
named stages                                   12
=============================================  ======

Each window sum leaves the window stage as two partial sums, one over the low
and one over the high nibbles of its bins, and the ambient subtraction adds
the two. This keeps the adders behind the bypass select short, because the
bypass data comes from the spine and arrives late in the cycle.

The fixed latency of section 4.2 of the interface specification is two
cycles longer than the named stages. The two cycles are kept for transport
registers that layout may need, on the window sums leaving the channels and
on the support bits reaching ``psr_support``. Until placement shows where they
are needed, they stand as a two-stage delay of the result beat, so the latency
at the port does not depend on where they end up.

2.4 Frame ends
--------------

Frames can follow each other with no idle cycle, because 64 x 5,400 x 25 x 16
cycles is 138,240,000 a second. The last line of a frame is gathered
in the slots of the next frame's first line like any other line, with the
new frame's data masked, so no cycle is lost at a frame boundary. When no
pixel follows in time, a slot timer started by ``hist_eof`` supplies the
slots as though the next frame followed at full rate, and the last line of
the last frame completes. How this shows on ``hist_ready`` is given in
sections 2.2 and 5.3 of the interface specification.

The timer also runs after the next frame has begun, at each pixel boundary
that no first beat fills, while a pixel of an ended frame is unjudged. Such a
slot takes no place, because a place would shift the open frame's lines
against each other. It judges the oldest unjudged pixel ahead of its turn, with
the tiles decoded for the place 65 after it, and counts one more in the
ahead count. Below such a pixel only its left neighbour one place ahead can
be written yet, which the records of the window show. The next pixel slots
judge nothing and count the ahead count down, until the written place is 65
ahead of the judged one again. A gather that such a pixel slot would run
beside its own write could read a tile that is being written, so the ended
frame's judgements still left when the next frame resumes wait for their own
pixel p+65.

2.5 Frame alignment of candidates
---------------------------------

Candidate beats carry no pixel index, so the candidate side follows the
histogram framing by the rules below.

* Each ``cand_sof`` falls between its own frame's ``hist_sof`` and the next
  frame's ``hist_sof`` (section 3.1 of the interface specification).
* After a core reset or a framing error, the candidate side discards lists
  until a ``cand_sof`` that comes after the ``hist_sof`` at which histograms
  resume (section 3.2).
* A ``cand_sof`` closes the previous candidate frame. A pixel of that frame
  whose list never came is judged with an empty list and counted. No gather
  ever waits for a list.

3 Memories
==========

The block uses two SRAM macros from the PDK, both placed unrotated (R0 or
MX), as listed below.

===============  ===================================  =====  ===============  ============================
Use              Macro                                Count  Size (um)        Organisation
===============  ===================================  =====  ===============  ============================
line buffer      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  12     784.48 x 118.78  3 slots x 4 banks, each
                                                                              16 pixels x 16 words
candidate store  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   2      784.48 x 64.36   one line of 64 lists each,
                                                                              ping-pong
===============  ===================================  =====  ===============  ============================

Each wrapper ties ``A_DLY`` high, as the macro datasheet recommends, and the
BIST inputs low. The macro pins are on one long edge, in Metal2, spread over
the whole width, and the macros block Metal1 to Metal4.

3.1 Read capture
----------------

Every ``A_DOUT`` bit goes straight into a capture flop placed in the channel
right below its pin, with no logic before it. The budget of this path at the
slow corner is derived below.

================================================  ========
Item                                              ns
================================================  ========
clock period                                      7.2338
setup uncertainty                                 -0.21
clock-to-output, 5.4 ns with 5% derate            -5.67
left for the capture flop, the wire and the skew  1.354
================================================  ========

The scan flop needs 0.3 to 0.5 ns of setup at the slow corner over the usual
slews, which leaves about 0.85 ns for the wire and for the skew between
``A_CLK`` and the capture clock. The 5.4 ns clock-to-output holds while the
clock slew at ``A_CLK`` is at most 0.35 ns (the slow-corner Liberty gives
5.39 ns there at its largest load). The clock tree must therefore hold the
macro clock pins to 0.35 ns, tighter than the 0.5 ns allowed at other clock
pins.

3.2 Hold at the macro inputs
----------------------------

``A_DIN`` and ``A_ADDR`` have long hold times, which grow with the clock slew
at ``A_CLK``. The slow-corner figures of the Liberty, for a sharp data edge,
are given below.

==========  ================  ==================
Pin         Sharp clock edge  0.35 ns clock slew
==========  ================  ==================
``A_DIN``   1.05 ns           1.15 ns
``A_ADDR``  0.85 ns           1.16 ns
==========  ================  ==================

There are 1,004 such inputs, 12 x (64 + 8) on the line buffer and
2 x (64 + 6) on the candidate store. The line-buffer write data is one bus
broadcast to all twelve macros, of which only the addressed one writes, so its
hold delay sits on the trunk before the bus fans out and one delay chain
serves twelve pins. The word index in the address is shared in the same way.
Only the bits that differ between macros get delay cells of their own.

4 Clocks, modes and resets
==========================

4.1 Clock domains
-----------------

The two clock domains are listed below. Their periods in each mode are those
of section 1.2 of the interface specification.

========  ===========  ====================================================
Clock     Reset        Contents
========  ===========  ====================================================
``clk``   ``rst_n``    every unit except the APB side of ``psr_apb_regs``,
                       including the reject counters and the core's
                       threshold set
``pclk``  ``presetn``  APB slave, threshold registers, counter snapshot,
                       synchronised view of ``rst_n``
========  ===========  ====================================================

Both clocks enter at the west edge. The root of the ``clk`` tree stands in
the spine (section 7.3).

4.2 Resets
----------

Each reset is asserted asynchronously and released through a
``psr_reset_sync`` wrapper, a two-flop synchroniser on its own clock. In
``test_mode`` the wrapper passes the reset pin straight to the flops, so the
tester controls both resets during scan. What a reset of one domain alone does
is listed below, with the section of the interface specification that gives
its minimum length and full behaviour.

===========  =========  ====================================================
Reset        Section    Effect
===========  =========  ====================================================
``rst_n``    7.1        Clears the core. The APB side keeps running, reports
                        ``CORE_RESET`` from its synchronised view of
                        ``rst_n`` and sends the set again when the core
                        leaves reset.
``presetn``  7.2        Returns the registers to their reset values. The
                        core keeps running with the set it holds, and the
                        reset-value set is sent to it after the release.
both         7.3        The block starts as after power-up.
===========  =========  ====================================================

The minimum lengths also clear the crossings. Once one end of a handshake is
reset, the other end must see the request or acknowledge fall and return to
idle before the reset ends. That takes at most three cycles of the far clock,
about 60 ns when the far end is on ``pclk`` and 22 ns when it is on ``clk``,
both within the minimum lengths of section 7.

4.3 Crossings
-------------

Data crosses between the domains at the points below, all through
``psr_sync`` wrappers with one synchroniser per handshake.

================  ========  ========  ====  =====================
Crossing          From      To        Bits  Scheme
================  ========  ========  ====  =====================
threshold set     ``pclk``  ``clk``   26    four-phase handshake
counter snapshot  ``clk``   ``pclk``  224   four-phase handshake
core reset view   ``clk``   ``pclk``  1     two-flop synchroniser
================  ========  ========  ====  =====================

In both handshakes the data sits in a holding register on the sending side.
It has no reset and is written only while the handshake is idle at both
ends, with the request low and the synchronised acknowledge low. The receiver
loads the data in the cycle in which it sees the request. An asynchronous
reset of either domain therefore cannot change the data while the other
domain captures it, and a new value cannot overtake a transfer in flight.

A four-phase round trip takes about 170 ns (up to three cycles of the far
clock for each of the four edges). The snapshot handshake runs back to back,
so the snapshot is renewed well within the age given in section 6.2 of the
interface specification. A threshold set that finds its handshake idle reaches
the core about 45 ns after the write. A write that arrives while a set is in
flight waits for that transfer to finish, and its set can then take about
210 ns.

4.4 Threshold set in the core
-----------------------------

The core keeps the set it last received and, separately, the set in use. The
received set is copied into the set in use when pixel (0, 0) of a frame is
judged, not at ``hist_sof``. A set written during the last 65 pixels of a
frame therefore does not reach those pixels, and a set sent again after
``rst_n`` is in place before the first frame after the reset is judged
(section 5.4 of the interface specification).

4.5 Clock tree
--------------

The ``clk`` tree is one tree, built in four levels from the clock pin to
the register clock pins. Every register and macro clock pin sits one leaf
driver below the tree, and every leaf driver is a sink of the same tree.
The structure is built by ``flow/cts.tcl`` and sized by the figures below.
Release 1.2 keeps release 1.1's levels and changes their cells and the
place where the tree is balanced: the regions are brought together at the
trunk, and pads stand only in front of subtrees that arrive more than
0.10 ns before the latest sink.

=================  ===========================================================
Level              Structure
=================  ===========================================================
trunk              From the ``clk`` pin on the west edge east along the north
                   band and down to a root buffer at the top of the spine,
                   then a line of its own from the root to each region's
                   root: down or up the spine, then along the channel or the
                   band. Each macro column's side has a hub at the column's
                   edge. Each line that leaves the root or a hub starts with
                   an ``sg13g2_buf_16`` of its own beside it, so that no
                   trunk net drives more than one line; along the lines,
                   ``sg13g2_buf_16`` every 1,000 um at most. A chain of
                   ``sg13g2_buf_2`` in front of a region's root delays that
                   region, as many as bring the midpoint of its sinks'
                   arrivals nearest the latest region's.
regions            Eleven: the north band in three (west, centre, east of the
                   spine), the spine in two (north and south of its middle)
                   and the six channels between the macro pairs. The tree
                   builder builds each region's tree from the region's own
                   root at its centre: an ``sg13g2_buf_8`` root,
                   ``sg13g2_buf_4`` every 300 um, leaf clusters of at most 8
                   within 60 um, each driven by an ``sg13g2_buf_4``, and no
                   dummy loads. ``pclk``'s tree is built in the same call.
leaf drivers       The sinks of the region trees. A clock gate's registers
                   are split into clusters of at most 4 within 50 um of
                   half-perimeter, and the gate is cloned once for each
                   cluster: each clone (``sg13g2_slgcp_1``) takes the gate's
                   enable, test enable and clock and drives its cluster
                   directly. The free registers are split into clusters of
                   at most 8 within 100 um, each driven by an
                   ``sg13g2_buf_2``. Each macro's ``A_CLK`` has an
                   ``sg13g2_buf_1`` of its own beside the pin.
delay pads         ``sg13g2_buf_2`` in front of tree nodes whose whole
                   subtree arrives more than 0.10 ns before the latest sink,
                   placed as high in the tree as the slack allows, in three
                   rounds.
=================  ===========================================================

The gates therefore sit at their leaf clusters, with no subtree below them,
and their registers are balanced against the free registers as sinks of the
same region trees; no gated tree is balanced as a whole. The tree builder
takes only register clock pins as sinks of one tree, so while it builds, a
stand-in flop takes the place of each leaf driver's clock input.

From the clock-tree stage on, the flow estimates wires with layer values
fitted to its own extraction (``flow/wire_rc.tcl``; section 8.5). On
release 1.1's final database these estimates put the clock pins of ``clk``
0.14 to 0.18 ns later than the extraction did, all of it on the trunk's
long lines (``runs/2026-12-27-estimate-and-extraction.rst``). The
registers' mean arrival at slow read 2.218 ns for ``clk`` and 0.725 ns for
``pclk`` on release 1.1's clock-tree database with these estimates, against
2.066 and 0.672 ns on its final database extracted, so the offset is
0.152 ns for ``clk`` and 0.053 ns for ``pclk``, whose tree has no trunk.
The stage's latency is read with that offset.

The clones' enable and test-enable nets are data nets. The flow's repair
after the tree buffers them to its 0.8 ns slew bound, as in release 1.1,
which had the same clones. The gates' clock-gating checks are judged by the
sign-off command's slack check at every corner. The hold repair, and the
70 ps margin at the macro inputs (section 3.2), count the constraints'
5% derate on the clock paths, so the skew between a macro's
``sg13g2_buf_1`` and the registers that launch into it is repaired with
the derate in.

Sizing
~~~~~~

The figures below size each level. Cell delays and slews are from the kit's
Liberty tables at an input slew of 0.15 ns; the trial figures are from the
clock-tree stage on release 1.1's placement (``runs/2026-12-27-clock-power.rst``),
on the flow's placement estimates at the slow corner, and the power is the
clock network's at the ``workload`` activity and the typical corner
(``scripts/report_clock_power.tcl`` and ``scripts/clock_power_table.py``,
which read release 1.1's clock-tree database at 39.48 mW and its final one
at 39.61 mW, where the sign-off command read 39.61 mW).

- Gate clones. ``sg13g2_slgcp_1`` is the kit's only gate with a test
  enable. A register's clock pin is 2.8 fF. The largest legal cluster, 4
  registers within 50 um of half-perimeter (50 to 75 um of wire, about
  25 fF at slow), gives 0.29 ns of delay and 0.175 ns of slew at slow and
  0.110 ns of slew at typical; with 8 registers (36 fF) the clone gives
  0.156 ns of slew at typical, over the 150 ps limit on register clock
  pins. Allowing 5 registers saves nothing: the bisection then gave 1,843
  clones against 1,811 with 4, since the 50 um span splits most clusters
  first. The 45 gates of ``clk``, ``pclk``'s gate and their 1,811 clones
  (1,857 cells) take 6.2 mW of the clock network's power, 2.7 uW each for
  their latch, whatever their load. The flow's ``dont_use`` list keeps the
  resizer from using or resizing this cell; ``flow/cts.tcl`` creates the
  clones itself, and no later repair touches a clock-network cell.
- Free leaf buffers. An ``sg13g2_buf_2`` with 8 registers and about 130 um
  of wire (45 fF) gives 0.26 ns at slow, near a clone's delay, and 0.10 ns
  of slew at typical. Within 50 um, release 1.1's 1,145 leaf buffers drove
  2.7 registers each; within 100 um, 574 drive 5.5 each (4.9 mW against
  6.1 mW).
- Region trees. With release 1.1's ``sg13g2_buf_8`` tree and
  ``sg13g2_buf_16`` branch buffers the region trees took 16.6 mW; with
  ``sg13g2_buf_4``, an ``sg13g2_buf_8`` root and ``sg13g2_buf_4`` leaf
  clusters, 11.6 mW (trials b and c). The builder's 391 dummy loads of
  release 1.1 (1.06 mW) are left out: the balance below does not need them.
- Trunk. A line of ``sg13g2_buf_16`` every 1,000 um instead of 600 um has
  5 line buffers instead of 12, and its lines' slew stays under 0.2 ns; the
  regions' roots were reached between 0.83 ns (north band, centre) and
  1.41 ns (southern channels), against 0.81 to 1.56 ns in release 1.1.
  In that trunk the root and each hub drove a star of up to four lines on
  one net (``clkhub_E_net`` 2,520 um, ``clkroot_net`` 2,200 um of wire).
  On the routed database of release 1.2's first run the global-route
  estimate gave those nets 0.15 to 0.19 fF/um where the extraction gave
  0.12 to 0.14, and each load of a star saw a different share of the
  difference: ``clkhub_E_net`` alone put the eastern regions' clock
  0.093 ns later on the estimate than on the extraction, the largest single
  share of the gap between them (section 8.5). A head buffer on each line
  from the root or a hub makes every trunk net one line: 18 trunk buffers
  instead of 5, and the hubs' nets 48 and 85 um long. The regions' roots are then
  reached between 0.84 ns (north band, centre) and 1.41 ns (east channel,
  south) on the placement estimates.
- Balance at the trunk. Before it, the midpoints of the regions' sinks lay
  between 2.03 ns (north band, centre) and 2.32 ns (south-east channel).
  Sixteen ``sg13g2_buf_2`` in three rounds brought every midpoint, as
  measured after the chains, to within 0.075 ns of 2.315 ns. Each buffer
  moved a midpoint by 0.11 ns on average. A region's root moves later than
  its sinks (north band, centre: root +0.403 ns, mean sink +0.324 ns),
  because the chain drives the root with a sharper slew than the trunk's
  line did, and the root's own delay falls by 0.07 to 0.08 ns.
- Spread budget. The final database's spread must stay within 0.40 ns.
  Release 1.1's clock-tree database read 0.237 ns on these estimates and its
  final database 0.280 ns extracted. Pads therefore fill in only sinks more
  than 0.10 ns before the latest; a pad is taken at 0.15 ns, so the stage
  leaves up to about 0.24 ns. That took 224 pads (178, 43 and 3 in the three
  rounds), against 1,857 in release 1.1, and left the sinks of ``clk``
  0.240 ns apart. With a budget of 0.16 ns the same tree took 257 pads and
  spread 0.295 ns (trial e, clusters of 5).

The tree-level figures of the trial that became the flow (trial f, on the
trunk before its head buffers), before and after the trunk's delay, are
listed below. "Root" is the arrival at the
region's own root, "sinks" the mean and latest arrival at its register and
macro clock pins before the pads.

===========================  =====  =====  ======  ======  =====  ======
Region                       Sinks  Root   Before  Before  After  After
                                    (ns)   mean    latest  root   mean
===========================  =====  =====  ======  ======  =====  ======
north band, west             708    1.169  2.251   2.372   1.349  2.365
north band, centre           1303   0.833  2.097   2.205   1.236  2.421
north band, east             457    1.177  2.065   2.108   1.567  2.382
spine, north                 2094   0.854  2.299   2.437   1.053  2.422
spine, south                 1252   0.871  2.306   2.425   1.070  2.424
west channel, north (W2)     322    1.172  2.130   2.207   1.456  2.343
west channel, middle (W1)    306    1.389  2.294   2.346   1.519  2.407
west channel, south (W0)     164    1.407  2.179   2.237   1.548  2.296
east channel, north (E5)     324    1.182  2.166   2.223   1.475  2.384
east channel, middle (E4)    305    1.402  2.307   2.356   1.536  2.423
east channel, south (E3)     205    1.411  2.312   2.426   1.401  2.302
===========================  =====  =====  ======  ======  =====  ======

The registers' mean arrival is the figure that the port budgets take
(``mean_clock_arrival`` of the sign-off helper): for each register the
midpoint of its earliest and latest clock arrival, with the 5% derate, and
the mean of that over the registers. On these estimates it is 2.300 ns
for ``clk`` and 0.813 ns for ``pclk`` at slow. The table's sink means are
latest arrivals only, before the pads. With the offset above (0.152 ns for
``clk`` and 0.053 ns for ``pclk`` on release 1.1's trunk), the final
database would read about 2.15 and 0.76 ns, within 0.15 ns of release
1.1's 2.066 and 0.672 ns. The offset of the trunk with head buffers is
measured on the release run's final database (below).

The placement estimates put the trunk's lines late by amounts that differ
from branch to branch, since their coupling does: the lines of the north
band run through sparse wiring (0.08 to 0.12 fF/um extracted, against
0.19 to 0.22 fF/um for the lines in the channels). On the routed
extraction of the first full pass of this flow the regions' mean arrivals
lay 0.224 ns apart, north band, west earliest, and the sinks of ``clk``
spread 0.409 ns. The ECO stage therefore balances the regions once more on
the extraction, before its first pass repairs anything: each region's
midpoint is read there, and each region below the latest gets
``sg13g2_buf_2`` in front of its root (and twins), as many as bring its
midpoint nearest the latest at 0.11 ns a buffer. In the trial of this step
eight buffers went to seven regions (two to the north band, west).

In trial f the clock network took 23.29 mW at this stage:
11.33 mW in the trunk and region buffers (with the 16 trunk delay buffers),
6.16 mW in the 1,857 gates and clones, 4.95 mW in the 574 leaf buffers,
0.82 mW in the 224 pads and 0.04 mW in the 14 macro buffers. Release 1.1's
clock-tree stage read 39.48 mW on the same estimate.

Release 1.2's run of 403b1c1 builds the trunk with its head buffers on
the same placement. The root drives five lines (to the two hubs, the two
halves of the spine and the north band's centre) and each hub four, so the
stage places 13 head buffers and 5 line buffers. A head buffer takes 0.12
to 0.14 ns at slow on the final extraction, and the root's own delay falls
to 0.17 ns, since it drives 30 um of wire instead of 2,200 um. The stage
put 19 delay buffers in the trunk's chains and 437 pads in front of early
subtrees (316, 103 and 18 in its three rounds, against 224 on the star
trunk), since the spine's and the north band's latest sinks, at 2.58 ns,
stood further from the pads' target of 2.48 ns. Its placement estimate
of the registers' mean arrival read 2.306 ns for ``clk`` and 0.813 ns for
``pclk``.

The ECO stage of Rev A then read the regions' midpoints on the routed
extraction, from 2.115 ns (north band, east) to 2.319 ns (west channel,
south), and put eight ``sg13g2_buf_2`` in front of seven regions' roots.
This balance is a step of Rev A's ECO stage and runs before its hold
repair, so the repair and the 70 ps margin at the macro inputs
(section 3.2) see the final clock. A head buffer lies below the last clock
pin that two lines share, so hold between registers on different lines
pays the 5% derate on the delay of both lines' head buffers (about
13 ps); the repair counts it.

From release 1.3 the step first takes trunk delay buffers out where one
region reads later than all others by more than half a buffer: while the
latest region's midpoint lies more than 0.055 ns over the next one's and a
trunk delay buffer drives only that region's roots, the buffer is taken
out, its output net removed, and the roots joined to its input net, whose
wires are removed so that the ECO routes it again. In a build with the
spares the western channel ``W1``, which the clock-tree stage had read
early and given two trunk delay buffers, read 2.370 ns on the routed
extraction against 2.270 ns for the next region; balanced to it, ten
regions would have taken a buffer each and the mean would have read
2.224 ns before any repair. With one of its buffers out, the balance
targets 2.270 ns and puts three buffers in front of three regions.

From release 1.3 the same step also holds the registers' mean arrival of
``clk``, since a chip balanced to release 1.2's Liberty views takes a
later release unchanged only while it stays within 0.05 ns of 1.2's
2.207 ns. The trunk's balance alone follows the latest region's midpoint,
and that moved: on the clock-tree estimates of release 1.2 and of a build
with the spares (section 7.6) the latest midpoint (``E3``) read 2.316 and
2.271 ns, and the registers' mean 2.306 and 2.253 ns. After the balance,
if the mean on the pass's parasitics lies more than 0.015 ns below
2.185 ns, the clock root (``clkroot``, ``sg13g2_buf_16``, which drives the
five head buffers over about 30 um) is tried as ``sg13g2_buf_8``, ``_4``
and ``_2``, and the master whose mean lies nearest 2.185 ns without
passing 2.200 ns is kept. This moves every sink alike, so the spread and
the skew between registers stay; on release 1.2's routed database the
three masters added 0.036, 0.150 and 0.257 ns. While the mean still lies
more than 0.015 ns low, one more ``sg13g2_buf_2`` goes in front of the
region with the earliest midpoint whose share of the sinks keeps the mean
under 2.200 ns and whose latest sink, one buffer later, keeps the spread
of all sinks within 0.32 ns (the 0.40 ns limit less 0.08 ns for the
repairs and the second pass). Such a buffer moved the mean by 0.0014 to
0.0057 ns on 1.2's database. The target is the centre of what both limits leave (2.157 to
2.216 ns: 0.05 ns around 2.207, and 0.15 ns over release 1.1's 2.066),
less the 0.006 ns by which this reading fell short of the extraction on
release 1.2's database: there it read 2.1387 ns before the balance,
2.2005 ns after it, 2.2067 ns on the first pass's extraction and
2.2069 ns on the final database. ``pclk``'s mean was 0.725 ns on both the
routed and the final extraction of 1.2, and the spare flops of the western
north band add ten sinks to its tree (0.855 ns on the clock-tree estimates
of a build with them, against 1.2's 0.813 ns). Where it reads more than
0.02 ns over 0.725 ns, the same step tries the tree's 16 leaf buffers, its
two roots, and both, one drive up, and keeps the choice nearest 0.725 ns.
On 1.2's routed database the three choices moved the mean by -0.045,
-0.017 and -0.077 ns.

On the final database of that run (flow's extraction, slow corner) the
sinks of ``clk`` arrive from 2.179 to 2.452 ns, 0.273 ns apart, with a
mean insertion of 2.300 ns over the free registers and 2.317 ns over all
sinks (the latest arrival at each), and no clock-tree pin has more than
0.255 ns of slew (``check-clock-tree``). The registers' mean arrival at
slow, as the sign-off command reads it (the derated midpoint over every
register), is 2.207 ns for ``clk`` and 0.725 ns for ``pclk``, 0.141 and
0.053 ns over release 1.1's: inside the 0.15 ns allowed, with 9 ps to
spare on ``clk``. The stage's estimate had read 2.306 and 0.813 ns, so
the offset of this trunk is 0.099 ns for ``clk`` and 0.088 ns for
``pclk``. The macro inputs keep 102 ps of hold slack over sign-off's
40 ps (``reports/8_final.macro_hold.txt``), and no register or macro
clock pin, the ``A_CLK`` pins included, has more than 0.183 ns of slew at
slow. The clock network takes 24.25 mW of the
sign-off command's power at the ``workload`` activity
(``runs/2026-12-28-release-1.2-second-run.rst``).

The flow's own targets for the clock tree on the final database with the
flow's extraction are listed below, each with its corner and the check
that judges it.

==============================================  ======  ======  ============================================
Item                                            Corner  Target  Judged by
==============================================  ======  ======  ============================================
spread of ``clk`` over every register and       slow    0.40    ``scripts/check_clock_tree.tcl``
macro clock pin (ns)
mean insertion delay of the registers (ns)      slow    2.5     ``scripts/check_clock_tree.tcl``
slew at every clock-tree pin (ns)               slow    0.45    ``scripts/check_clock_tree.tcl``
slew at every macro ``A_CLK`` (ns)              slow    0.35    reported with the sinks' worst slew by
                                                                ``scripts/check_clock_tree.tcl``, not judged
slew at every register clock pin (ps)           typ.    150     the sign-off command (``clocks``)
mean arrival of the registers against release   slow    0.15    the sign-off command's figures
1.1 (2.066 ns ``clk``, 0.672 ns ``pclk``; ns)
clock network power at the ``workload``         typ.    27.0    the sign-off command's ``power``
activity (mW)
==============================================  ======  ======  ============================================

5 Scan and clock gating
=======================

Scan insertion replaces the flops with scan flops and builds the eight
chains with the clock assignment of section 1.2 of the interface
specification. No chain mixes the two clocks, so no lockup latches are
needed. The ``clk`` chains are balanced to within one flop.

Registers that share a load enable are clock-gated through
``psr_clock_gate``, a wrapper of the PDK's ``sg13g2_slgcp_1``. The test
enable of each gate is driven by ``scan_en``, which keeps the gates open
during shift.

6 Size
======

6.1 Estimate
------------

The estimate below is for flat synthesis, without buffers and tie cells. It
is an estimate only and will be replaced by the counts of the first synthesis.

===================================  ======  ======  ======
Unit                                 W = 1   W = 2   W = 3
===================================  ======  ======  ======
12 tiles                             19,300  27,500  33,000
window adders of one tile            640     1,300   1,700
ingress, sequencer, candidate store  1,500   1,500   1,500
support, ranking, result FIFO        1,300   1,300   1,300
APB registers, counters, crossings   1,100   1,100   1,100
total                                23,200  31,400  36,900
===================================  ======  ======  ======

The window-adder row is part of the tile row and is not added into the total.
About 5,500 of the cells are flops. With scan flops and 15% for the clock tree
and repair, the standard cells take about 0.78 mm2. The macros take
12 x 784.48 x 118.78 + 2 x 784.48 x 64.36 um2, or 1.22 mm2.

6.2 Window half-width
---------------------

W sets the width of the window adders in all twelve tiles and moves the size
more than anything else. It was planned at 2, and any value from 1 to 3 is
acceptable at the same throughput. After the first synthesis W was set to the
value whose cell count comes nearest 32,000, which is 1. Section 5.1 of the
interface specification states it.

6.3 Measured counts
-------------------

The first synthesis of the full RTL (commit 8ffe7c7, ``flow/synth.tcl`` with
its delay-driven mapping) gave the flat counts below, without buffers and tie
cells. The tie cells (about 8,800) hold the reset pins of the flops that have
no reset and the test inputs of the macros.

=====  ============  ======  ================
W      Logic cells   Flops   Cell area (um2)
=====  ============  ======  ================
1      52,500        5,400   813,000
2      63,500        5,680   928,000
3      74,200        5,960   1,038,000
=====  ============  ======  ================

The count per unit at W = 1 is given below, each unit mapped on its own.

====================  =========  ======  ======
Unit                  Instances  Cells   Flops
====================  =========  ======  ======
``psr_lb_tile``       12         39,828  3,084
``psr_sequencer``     1          3,008   613
``psr_cand_store``    1          2,938   300
``psr_apb_regs``      1          2,187   798
``psr_hist_ingress``  1          1,126   306
``psr_rank``          1          1,076   182
``psr_support``       1          709     25
``psr_result_out``    1          556     78
wrappers              82         82      14
total                            51,513  5,400
====================  =========  ======  ======

Every W gives more than the estimate. The tiles take 3,300 cells each at
W = 1 against the 1,600 estimated, mostly in the candidate capture, the
ambient product and subtraction for four candidates, and the inverters that
the delay-driven mapping adds. The locked sign-off limits plan 64,000 cells,
which the counts at every W meet.

7 Floorplan
===========

7.1 Outline
-----------

The outline was sized from the synthesised area at RTL freeze and is
frozen since then at 450 row heights (``frozen_rows`` in
``flow/settings.tcl``). ``flow/floorplan.tcl`` still computes the sizing
below from the netlist and writes it to ``reports/floorplan_sizing.txt``,
but sets the die from the frozen row count. For release 1.3's netlist
(896,776 um2 of standard cells with 7,854 flops) the sizing gives 455 rows,
which are not used.

In the sizing, the standard cells of the netlist are grown by 14.5 um2 for
each flop (the scan flop is larger) and then by 15% for the clock
tree and repair. With the macros, 12 x 784.48 x 118.78 + 2 x 784.48 x 64.36
um2 or 1.22 mm2, the sum at 52% utilisation gives the core area. The die
height h then solves (1.6 h - 2 m_x)(h - 2 m_y) = core area, with margins m_x
and m_y of 16 and 10 um rounded up to the site and row grid (16.32 and
11.34 um), and is rounded to a whole number of rows. So the die, not the
core, keeps exactly 1.6:1 with the long edge north.

For the netlist of commit 9d53a8e (874,405 um2 of standard cells with 7,748
flops) this gives the figures below. The plan's estimate of 2,512 x 1,570 um
rested on 0.78 mm2 of standard cells.

=========================  =======================
Quantity                   Value
=========================  =======================
grown standard cells       1,134,763 um2
core at 52%                4,526,746 um2
die                        2,721.60 x 1,701.00 um
core                       2,688.96 x 1,678.32 um
macro column height        1,242.68 um
north band                 435.64 um
spine between columns      1,120.00 um
=========================  =======================

7.2 Macro columns
-----------------

The twelve line-buffer macros stand in two columns of six, flush with the
south edge of the core and with its west and east edges. Each column is three
facing pairs, the upper macro in R0 and the lower in MX, so that both pin
edges face a channel between them. The west column holds banks 0 and 2 and
the east column banks 1 and 3, and channel k from the north holds slot k.
The backs of adjacent pairs are 10 um apart and carry only the power grid.

The column height follows from the stack below.

=================  =====  ===========  ==========
Item               Count  Height (um)  Total (um)
=================  =====  ===========  ==========
line-buffer macro  6      118.78       712.68
channel            3      170          510
gap between backs  2      10           20
column                                 1,242.68
=================  =====  ===========  ==========

The north band above the columns needs about 300 um for a candidate macro
row and the logic under the north pins. That leaves
(1,550 - 300 - 712.68 - 20) / 3 = 172 um for each channel, taken as 170 um,
and a north band of 1,550 - 1,243 = 307 um.

A channel holds the read side of its two tiles (read capture, bypass select,
window adders and candidate captures). This is estimated at 47% to 64% of the
channel area, depending on W and the cell mix, and the first placement
measures it. The 768 bits of read data thus stay within 170 um of their pins.
Only the captured sums (four per tile, once a pixel) and the broadcast write
data, word index and candidate bins cross the channel mouth.

7.3 Spine and north band
------------------------

The spine between the columns is the core width less two macro widths, 911 um
in the plan's outline and 2,688.96 - 2 x 784.48 = 1,120.00 um in the measured
one (section 7.1), 40 um less inside the 20 um macro halos. It holds the tiles' ambient registers and
compares at the channel mouths, the sequencer, support and ranking, and the
root of the clock tree. It carries all north-south signal traffic, because
Metal1 to Metal4 cannot cross a macro and Metal5 runs east-west.

The two candidate macros stand in the north band in MX, one over each column,
with their pins facing north. Between them and the north edge are the
ingress, candidate control, result FIFO and APB block.

7.4 Pins
--------

The pins are placed by edge as below, each group in the order of the port
list in section 1.1 of the interface specification.

=====  ====  ==============================================================
Edge   Pins  Groups
=====  ====  ==============================================================
north  203   ``hist_*``, ``cand_*``, ``res_*`` from west to east, least
             significant bit west
west   110   APB, clocks and resets, scan from north to south, within the
             north band part of the edge
=====  ====  ==============================================================

The 110 west pins stand at a 1.68 um pitch, over 183 um of the edge.

7.5 Power grid
--------------

The grid uses the layers below. Signals route on Metal1 to Metal5.

==========  ==================================================================
Layer       Use
==========  ==================================================================
Metal1      standard-cell rails
Metal5      east-west straps, crossing the macros' Metal4 supply pins, with
            straps in both the VDD and the VDDARRAY regions
TopMetal1   north-south straps, which are the block's supply pins
TopMetal2   nothing, because it belongs to the chip
==========  ==================================================================

The static IR drop is held to 3% of the supply on each rail, 32 mV at
1.08 V. The block is one level, so it takes the whole limit.

7.6 Spare cells
---------------

Spare cells stand in the base layers so that a functional fix found after
the base layers are frozen can be made in metal alone. They are grouped in
islands, each with its own ties, placed FIXED before global placement so that
the logic is placed around them. Every spare instance is named
``spare_<island>_<kind>_<n>``.

The island's mix follows the functions that the logic uses most. In the final
netlist of release 1.2, inverters, NAND2 and NOR2 gates make up 29.6% of the
84,522 standard cells, O21AI and A21OI gates 15.3%, XOR2 and XNOR2 gates
3.2% and MUX2 gates 0.4%. A typical fix to this RTL changes a compare or a
count (XOR2 gates and a few NAND2, NOR2 and AOI/OAI gates), qualifies an
enable (a NAND2 and an inverter) or adds a register bit, which takes a scan
flop and, behind an enable, a MUX2 that holds its value. Each island of the
spine and the north band holds the cells below, 346.6 um2 in two rows of
44.2 and 47.5 um. The islands in the channels are one row of 15 gates
(three NAND2, two NOR2, two inverters, one each of A21OI, O21AI, MUX2 and
XOR2, two tie-low cells, a tie-high and a diode), because full islands there
left the channel mouths of slot 0 congested
(``runs/2026-12-28-release-1.3-first-run.rst``, section 2).

==================  =====  =========  =======================================
Cell                Count  Area um2   Use
==================  =====  =========  =======================================
sg13g2_inv_1        2      10.9       inversion, AND and OR from NAND and NOR
sg13g2_nand2_1      3      21.8       logic
sg13g2_nor2_1       2      14.5       logic
sg13g2_a21oi_1      2      18.1       AND-OR
sg13g2_o21ai_1      1      9.1        OR-AND
sg13g2_mux2_1       2      36.3       select, or hold path of a spare flop
sg13g2_xor2_1       2      29.0       compare, count, parity
sg13g2_buf_2        1      9.1        local buffer
sg13g2_buf_8        1      23.6       long ECO net or port
sg13g2_sdfrbpq_1    2      127.0      register bit
sg13g2_tielo        4      29.0       ties
sg13g2_tiehi        1      7.3        ties, inactive reset
sg13g2_antennanp    2      10.9       diodes for later ECO nets
==================  =====  =========  =======================================

The grid is set by the wire that an ECO net can drive. At the slow corner a
spare X1 gate reaches 0.8 ns of slew, the flow's bound on data nets and Rev
B's limit, at 127 fF. That is about 560 um of wire at 0.218 fF/um, the
largest of the flow's layer values at the slow corner (Metal5). A fix runs
from the logic to the island and back, so twice the island distance must stay
well inside that. The islands stand on a grid whose pitch is at most 220 um
in the spine and the north band and 250 um along the middle of each channel,
where the channel's 170 um height puts no cell more than 85 um from the
middle. On the logic cells of release 1.2's final placement this gives a
largest straight-line distance of 140 um and a largest Manhattan distance of
198 um to the nearest island centre. That worst cell's round trip of 396 um
(about 91 fF with the pins) gives an X1 gate 0.58 ns of slew at the slow
corner. The regions and their islands are given below.

=========================================  =============  ==============  =======
Region                                     Size (um)      Grid            Islands
=========================================  =============  ==============  =======
spine between the columns, full height     1,120 x 1,678  6 x 8 (187 x    48
                                                          210 um)
six channels                               784 x 170      4 x 1 each      24
north band over each column, above the     784 x 358      4 x 2 each      16
candidate macro
total                                                                     88
=========================================  =============  ==============  =======

The 88 islands hold 1,960 cells and 25,184 um2 (64 full islands and 24
channel islands). That is 2.1% of release 1.2's 1,195,056 um2 of standard
cells, inside the 1.5% to 3% of the final standard-cell area that the spares
are sized to, and it lifts the utilisation of the core by about 0.6 points. The outline does
not change, because it is frozen (section 7.1).

Every input of a spare gate is tied. A tie cell drives at most eight inputs,
the kit's fanout limit, so each full island has four tie-low cells and one
tie-high. The 35 tied inputs fill the tie-low cells in turn and the last
three go to the tie-high, whose value does not matter to an unused gate. A
channel island's 23 inputs fill its two tie-low cells and then its
tie-high. The
diodes also hang on the tie-high net, which then has seven loads, because the
flow's timer counts a diode as a load. Outputs of spare gates are left open.

The spare flops are clock-tree sinks from the first tree build. Their clock
pin is on the clock port's net before the tree is built, so the tree builder
puts them on a leaf buffer of free registers and never behind a clock gate.
The APB block lies in the western part of the north band beside the
``pclk`` pin, so the 8 flops of the four islands there nearest the pin are on
``pclk`` and the other 120 on ``clk``. With all eight islands of that part on
``pclk``, the mean wire to its sinks grew from 518 to 613 um and its mean
arrival by 0.044 ns on the clock-tree stage's estimates. Their
D is tied low, their reset is held inactive by the tie-high and their scan
enable is ``scan_en``. The islands exist before the chains are stitched, so
the stitching takes them like any other scan flop, their Q feeds only the
chain and they are tested by scan. A metal ECO then changes no clock net and
no chain.

A fix that uses the spares follows the rules below.

* A register bit behind an enable takes a spare MUX2 as its hold path (D =
  enable ? new value : Q), and its reset pin moves to the reset net of the
  register that it joins. The equivalence checks prove clock gates as
  enables, so this matches an RTL register written beside gated ones.
* A bit that resets to 1 is stored inverted, with an inverter before the MUX2
  and one after Q, because the scan flop resets only to 0.
* A spare X1 gate drives one load at island distance. The island's buf_8
  reaches 0.8 ns of slew at about 1.0 pF, so it drives a port or a net of
  several loads.
* The logic that a fix taps also drives the new wire to the island, up to
  about 200 um or 45 fF, which a gate cannot be resized to carry. The metal
  ECO stage times every mode and corner on its extraction, and a fix that
  breaks a slew, load or setup limit taps the net after an existing buffer or
  through a spare buffer instead.
* Antennas on the new wires are repaired by routing, or by joining a free
  island diode to the net. An island diode protects a gate only where the
  wire that it joins reaches the gate below the layer that breaks the rule,
  so it serves gates within the island first.

Spare gates, ties and diodes are marked dont_touch with their tie nets as
they are created, and again by name (``spare_*``) each time a stage reads its
database, so the repair, resizing and hold steps of Rev A and Rev B's ECO
leave them alone. The spare flops are not marked, because the tree builder
rewires their clock pins and the hold repair may buffer their scan input.
Every spare keeps a fixed placement status: in the release run of 641780a
the route stage's antenna repair left one spare flop PLACED at its planned
place, so each checkpoint read and written, and Rev B's final database,
set any spare found PLACED back to FIRM where it stands
(``spares_fixed``); ``scripts/check_spares.py`` still fails a spare that
moved.
No setup path runs through them, since their D is tied and their Q reaches
only scan inputs. In shift mode each has two hold paths without logic, from
the chain flop before it and into the one after it, which the hold repair
covers like any other. ``scripts/check_spares.py`` reads each final DEF and
netlist and fails on a spare that is missing, moved, resized or connected
other than as above, unless the metal ECO's list of spares used names it.

The revision field of the ID register (bits 31:24) comes from the wrapper
``psr_const_bit``, one tie-high and one tie-low cell for each bit, of which
the read multiplexer uses one. Both are kept through synthesis. Placement
puts the unused tie beside the used one, and the ties are held dont_touch
like the spares. A metal change moves a bit by moving the multiplexer's input
from one tie to the other, so any value of the field can be reached in metal.
Rev A and Rev B both read revision 1, since Rev B makes no functional change.
``scripts/check_spares.py`` fails where a bit lacks either tie, where both or
neither are read, or where the two stand more than 20 um apart.

8 Sign-off
==========

8.1 Configurations
------------------

The two revisions are signed off under the configurations below, each
including the locked limits file of its name.

================================  ===========================  ===========  =========  ==========  ===========
Configuration                     Design                       Hold         Data slew  Clock slew  Static IR
                                                               uncertainty                         drop
================================  ===========================  ===========  =========  ==========  ===========
``signoff/barite_psr.toml``       Rev A, RTL to GDS            40 ps        1.2 ns     0.5 ns      3% per rail
``signoff/barite_psr_revb.toml``  Rev B, an ECO on Rev A's     60 ps        0.8 ns     0.5 ns      3% per rail
                                  routed database
================================  ===========================  ===========  =========  ==========  ===========

8.2 Rev B
---------

Rev B is a script on Rev A's routed database with no functional change. Rev
A's RTL and scripts stay as they are, so make rebuilds that database before
the ECO runs. The ``[frozen]`` table of the Rev B configuration holds the
clock tree, the macros, the pins and the power grid. Existing cells keep their
placement except for legalisation beside inserted cells. At most 4% of the
instances may be added or resized, hold buffers stay below 10% of the
standard-cell area, and setup slack stays at zero or better in both modes.
Rev B is proven equivalent to the frozen RTL.

8.3 Preparing Rev A for Rev B
-----------------------------

Repaired only to Rev A's 40 ps, each of the 1,004 macro data and address
inputs of section 3.2 would fail at 60 ps and need about one added cell, which
is most of Rev B's 4% allowance. Rev A's hold repair therefore gives these
inputs at least 70 ps of hold margin, which is Rev B's 60 ps plus 10 ps, in
the shared trunk delay cells of section 3.2. Its slew repair holds the
broadcast nets into the channels to 0.8 ns. Rev A still signs off at its own
limits, and its placement leaves room in the channels for the cells that
Rev B adds. Rev A's run record gives the hold slack at the macro inputs under
Rev B's uncertainty, and Rev B's run record gives its added and resized
instances against the 4%.

8.4 RTL freeze
--------------

RTL freeze is declared on the RTL of commit 9d53a8e: the files under
``rtl/`` and the design part of ``design.json`` (top, files and clocks) as
that commit left them, unchanged since. The bench list in ``design.json``
changed once after it, when the three reset runs of section 9.2 were given
random start states. The first full pass to GDS and the whole sign-off run
on it (``runs/2026-12-26-first-full-pass.rst``), and the later passes, ran
on this RTL. Each of their misses was traced to the flow or the testbench,
none to the RTL, and coverage was 98.8% of lines and branches. From here on
an RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Release 1.3 changes the RTL for design review finding E1 and for seven
faults that a failing test showed. For E1 the ID register's revision field
comes from the tie cells of ``psr_const_bit`` (section 7.6) instead of a
constant that synthesis folded into the read multiplexer, and the value
read is the same, 0x0150_5352. The seven mends are in the sequencer, the
candidate store and the register block (commits 5b155da, 1fff739 and
3a47eb4), and the interface specification gives the behaviour they
restore.

8.5 Wire estimates
------------------

Every stage from the clock tree on estimates wires with layer values fitted
to the flow's own extraction (``flow/extract.tcl``), which gave the
sign-off command's setup figures within a few picoseconds in every release.
``scripts/fit_layer_rc.py`` fits, over the 22,012 nets of release 1.1's
routed database with 50 um or more of wire, the resistance and capacitance
per micron of Metal2 to Metal5 and the resistance of a via; the result is
``flow/layer_rc.tcl`` (generated, with its source named in it).

=========  ===========  ===========  ============  ============
Layer      C, fitted    C, platform  R, fitted     R, platform
           (fF/um)      (fF/um)      (ohm/um)      (ohm/um)
=========  ===========  ===========  ============  ============
Metal2     0.1615       0.1691       0.438         2.535
Metal3     0.1818       0.1828       0.441         1.543
Metal4     0.1628       0.1665       0.437         0.631
Metal5     0.1945       0.0857       0.440         0.684
via        --           --           20.1 (each)   2.0 (each)
=========  ===========  ===========  ============  ============

The platform's values (``setRC.tcl``) put Metal5 at less than half its
extracted capacitance, and the long broadcast nets run mostly on Metal5.
``flow/wire_rc.tcl`` applies the fitted values at each corner, with the
capacitance scaled by 1.12 at slow and 0.88 at fast as the extraction
scales its SPEF. For the estimates that a stage makes from placement
alone (``set_wire_rc``), it takes the layer mix of release 1.1's routed
nets. The placement stage itself keeps the platform's values, so that its
database stays release 1.1's; every stage after it uses the fitted ones. On release 1.1's routed database
the worst setup slack at slow read +0.046 ns on the platform's global-route
estimate (-0.152 ns when the global route ran again in a session of its
own) and -1.025 ns on the extraction; on the fitted estimate it reads
-1.104 ns (``scripts/compare_parasitics.tcl``,
``runs/2026-12-27-estimate-and-extraction.rst``). On release 1.2's own
routed database of its first run (b87123f) the route stage's global-route
estimate read -0.053 ns and the extraction -0.237 ns, 0.184 ns apart
(0.211 ns with a global route of its own). The data nets agreed there, and
what was left lay in the clock: the root's and the hubs' nets were stars of
up to 2.5 mm of wire, extracted at 0.12 to 0.14 fF/um against the fitted
0.16 to 0.19, and each load of a star saw a different share of the
difference. With a head buffer on each trunk line (section 4.5) the routed
database of the release run of 403b1c1 reads -0.036 ns on a global route of
its own and -0.072 ns on the extraction, 0.036 ns apart (the route stage's
own report: -0.076 ns). A spacing rule of two tracks on the clock tree's
nets above the leaves, tried on the first run's global route, brought the
gap to 0.175 ns only and is not used
(``runs/2026-12-28-estimate-attempts.rst``).

The flow's own target for its estimate is judged on Rev A's routed
database before the ECO stage (``7_route.odb`` with ``7_route.slow.spef``),
at the slow corner in mode ``func``: the worst setup slack on a global route
of that database, estimated with these layer values, may differ from the
worst setup slack on the flow's extraction by at most 0.15 ns.
``scripts/compare_parasitics.tcl`` makes both in one session, with the
global route in that session. The route stage's own report is made after
the antenna rounds, when the global route lacks the routes of many pins
(``EST-0026`` in its log), so it is given beside, not judged. On release
1.1's routed database two global routes in different sessions read
+0.046 and -0.152 ns, so the figure carries that much uncertainty from one
route to another.

=============================  ==========  =============  ===========  =======
Routed database                Extraction  Own global     Route stage  Gap
                                           route          report
=============================  ==========  =============  ===========  =======
release 1.1 (5a39145)          -1.025      -1.104         --           0.079
release 1.2, first run         -0.237      -0.026         -0.053       0.211
(b87123f)
release 1.2, run of 403b1c1    -0.072      -0.036         -0.076       0.036
=============================  ==========  =============  ===========  =======

The table gives the worst setup slack at slow in ns; release 1.1's row is
its database estimated with the fitted values, which it was not built
with.

8.6 Metal-only changes
----------------------

A functional fix after the base layers are frozen is written as a short
gate-level patch in terms of spare kinds and existing nets, and
``eco/metal_eco.tcl`` makes it on a copy of the final database. Each line of
the patch is one of the changes below.

=======================================  ==============================================
Line                                     Change
=======================================  ==============================================
``move NET NET``                         every load of the first net moves to the second
``undrive NET``                          the net's driver lets go of it and stays placed
``gate NAME KIND PIN=NET ...``           the nearest free spare of the kind makes the
                                         connections
=======================================  ==============================================

A net is named by a pin (``pin:INSTANCE/PIN``), a port (``port:NAME``), its
own name, or a new name. The stage takes for each gate the free spare of its
kind nearest the pins already on the nets that it joins, in the order of the
patch, disconnects its ties and makes the connections. A spare flop keeps its
clock, scan enable and chain, so its Q net keeps its name and gains the new
loads. The wires of every changed net are destroyed, and the incremental
global route and the detailed router route them again on Metal1 to Metal5.
Where an antenna rule breaks, the nearest free island diode joins the net
and it is routed again, up to three rounds. The stage adds, removes, resizes
and moves no cell, fill included. It writes its database, the spares used
with their distance from their nets, and each changed net's routed length.
The database is then extracted in a session of its own, and
``eco/metal_eco_timing.tcl`` times each mode in a session of its own at
both corners, with the worst path through each changed net.

A trial change that is not released (``eco/trial``) exercises the stage:
the revision field from 1 to 2, and result bit 54 set when
the beat's ambient field is 255, registered with the beat. The trial has its
own RTL, model, cases and bench and its own configuration
(``signoff/barite_psr_trial.toml``), whose ``[frozen]`` table holds the base
layers, the clock tree, the pins, their order and the outline of Rev B's
final database.

9 Verification
==============

9.1 Reference model
-------------------

The reference model, ``model/psr_model.py``, is written from the interface
specification before the RTL. Its generator, ``model/gen_cases.py``, writes
the stimulus and the expected results into ``tests/cases/``.

9.2 Testbench
-------------

The self-checking testbench is written from the interface specification by
someone other than the RTL's author. It reads the cases, adds its own random
stalls and backpressure, and checks each result beat and register read. A
watchdog fails any run that stops making progress. Every run ends with the
stream stopping after a frame, so the timer slots run. The twelve runs are
listed below.

==================  ===========================================================
Run                 Content
==================  ===========================================================
``workload``        full-rate traffic over at least three back-to-back frames,
                    checking the throughput, an equal latency for every result
                    and an even spacing of results across line and frame ends.
                    It gives the activity for power.
``stalls``          random gaps on both inputs and random ``res_ready``, with
                    seed 1 and with seed 2 (two runs)
``edges``           candidates and returns at bins 0, 1, 2, 125, 126 and 127
                    with non-zero ambient, and returns in the first and last
                    lines and columns. Then a one-line frame followed by a
                    two-line frame that pauses 3,000 cycles after its third
                    pixel, after starting in a later frame-end slot, or
                    inside a pixel (``pause``): the frame-end slots must go on
                    while the next frame is open
``oneline``         back-to-back one-line frames under result backpressure
                    lasting two line times. Then a long frame with lists for
                    its first line only (``unlisted``) and one whose list
                    source resumes at pixel 2,200 (``late_lists``): lists
                    more than 2,048 places late are taken and discarded, and
                    ``cand_ready`` is never low for more than 256 cycles
``framing``         misplaced ``hist_sof`` and ``hist_eof``, a dropped list,
                    short and long candidate frames and a repeated ``cand_sof``.
                    Then six frames cut after one to four pixels, each with a
                    full candidate frame (``cut_frames``), a frame with
                    thousands of extra lists (``extra_lists``), and a two-line
                    frame with 20 lists whose ``cand_sof`` is taken in the
                    cycle after the first beat of its pixel (0, 10) or
                    (0, 40), while the lists of the one-line frame before it
                    still wait (``sof_after_slot``): every pixel without a
                    list is judged with an empty list
``apb``             each register and each kind of access of section 6.2 of
                    the interface specification
``thresholds``      sets written just before and after a frame's ``hist_sof``
                    and around the arrival of its pixel 65. Then distinct
                    lists with ``MIN_SUPPORT`` 0 and a list source that
                    resumes at pixel 4,180 (``late_reuse``): no late list is
                    used for the pixel 4,096 places on
``reset_core``      ``rst_n`` alone in mid-traffic after programming, with APB
                    accesses during it and an access in the first cycle after
                    it, from a random power-up state (seed 1), and
                    ``SET_BUSY`` read back to back after ``rst_n`` pulses of
                    100, 150 and 200 ns. Then ``rst_n`` asserted in each of
                    the 14 cycles in which a result is in flight, from the
                    edge that accepts the last beat of pixel p+65 to the
                    cycle before pixel p's result is due: no beat may follow
                    and every counter must read 0
``reset_apb``       ``presetn`` alone in mid-traffic, with an access in the
                    first cycle after it, from a random power-up state (seed 4)
``reset_both``      both resets, in either order, at a random point of random
                    traffic, with an access in the first cycle after, from
                    a random power-up state (seed 5)
``reset_crossing``  each reset at its minimum length, alone and together,
                    starting in each cycle of a threshold-set and of a
                    snapshot transfer
==================  ===========================================================

At power-up both resets are held released for three ``pclk`` edges and then
asserted together, so that the output of each reset synchroniser falls with
its pin. A synchroniser output that powered up at 0 would make no falling
edge in RTL simulation, and registers with an asynchronous reset behind a
closed clock gate would keep their power-up values. The three runs from a
random power-up state set every register and memory bit at random
(``+verilator+rand+reset+2`` with ``+verilator+seed`` 1, 4 and 5), and check
the register reset values and the cleared counters after power-up. At each
of these seeds at least one synchroniser powers up at 0 in Verilator 5.046.

The testbench prints ``FIGURE cycles_per_pixel`` from the workload run, and
``FIGURE latency_cycles``, the worst latency of the run, in each run in which
``res_ready`` stays high. The sign-off configurations bound them as
``bench_cycles_per_pixel`` and ``bench_max_latency_cycles`` by the limits of
sections 2.2 and 4.2 of the interface specification.

9.3 Mutants and coverage
------------------------

Mutants and coverage run through the ``signoff`` command, mutants from the
first landing whose testbench passes and coverage from RTL freeze. A
surviving mutant is answered with a better test, or with a proof in
``formal/`` that it changes no output. The three survivors of the current
draw are answered by the proofs listed below. The first proof holds under the
reset rules of section 7 of the interface specification, the others under
any reset. The check's own prover allows any inputs and stops after about a
minute, so it still reports all three as survivors.

=============================================================  ==========================
Survivor                                                       Proof
=============================================================  ==========================
``u_apb_regs.u_sync_set_ack.first_stage`` never reset          ``psr_set_ack_reset.sby``
``u_ingress.group_valid`` stuck at 1                           ``psr_stale_state.sby``
``u_rank.in_valid`` inverted for ``stage_missing``             ``psr_stale_state.sby``
=============================================================  ==========================

CI runs ``signoff run --only lock,design,bench`` on every landing, with the
flow through global placement and ``signoff run --early`` on the placed
database.

9.4 Project scripts
-------------------

The checks that the ``signoff`` command does not make are done by the
project's own scripts, listed below. Each fails when its tool, input file or
report section is missing.

==========================================================================  ================
Check                                                                       Runs in
==========================================================================  ================
scan shift simulation through every chain                                   ``make signoff``
four-state simulation (Icarus), with no control output unknown after reset  ``make signoff``
floorplan and scan settings (``scripts/check_floorplan``)                   CI
clock-tree slew at every pin of the tree, at each corner and mode           ``make signoff``
clock skew and insertion delay                                              ``make signoff``
utilisation                                                                 ``make signoff``
no shape on TopMetal2                                                       ``make signoff``
Rev B instances added or resized, and hold-buffer area                      ``make signoff``
==========================================================================  ================

The floorplan check covers the die ratio, utilisation, keep-outs, macro
positions and orientations, pin sides, scan chains and routing layers. The
clock-tree check reads the slew at each buffer, gate, mux and clock pin of
the tree.

Barite-PSR is one flat level, so there is no hierarchy to time flat and no
script for it. Measured figures go into the run records in ``runs/`` and the
table of targets in the README.

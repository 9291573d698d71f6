.. ----------------------------------------------------------------
.. interface.rst  Barite-PSR ports, registers and behaviour
.. ----------------------------------------------------------------

==============================
Barite-PSR interface
==============================

Barite-PSR receives one 128-bin, 8-bit histogram per pixel of a 64-pixel
column, with up to four ranked peak candidates per pixel, and returns at most
two supported returns per pixel. This document gives everything that is seen
at the ports and registers. A testbench can be written from it alone.

1 Ports
=======

1.1 Port list
-------------

The ports are listed below in port-list order. Every port of the core streams
is sampled on the rising edge of ``clk`` and every APB port on the rising edge
of ``pclk``.

===================  =====  ======  =====================================================
Port                 Dir    Width   Function
===================  =====  ======  =====================================================
``hist_valid``       in     1       histogram beat valid
``hist_ready``       out    1       histogram beat accepted when both are high
``hist_data``        in     64      eight bins of one histogram
``hist_sof``         in     1       first beat of a frame
``hist_eof``         in     1       last beat of a frame
``cand_valid``       in     1       candidate list valid
``cand_ready``       out    1       candidate list accepted when both are high
``cand_data``        in     64      four candidate entries of one pixel
``cand_sof``         in     1       list of the first pixel of a frame
``res_valid``        out    1       result beat valid
``res_ready``        in     1       result beat taken when both are high
``res_data``         out    64      results of one pixel
``res_sof``          out    1       result of the first pixel of a frame
``res_eof``          out    1       result of the last pixel of a frame
``apb_psel``         in     1       APB4 select
``apb_penable``      in     1       APB4 enable
``apb_pwrite``       in     1       APB4 write
``apb_paddr``        in     12      APB4 byte address
``apb_pwdata``       in     32      APB4 write data
``apb_pstrb``        in     4       APB4 write strobes
``apb_pprot``        in     3       APB4 protection (ignored)
``apb_prdata``       out    32      APB4 read data
``apb_pready``       out    1       APB4 ready
``apb_pslverr``      out    1       APB4 error
``clk``              in     1       core clock, 138.24 MHz
``rst_n``            in     1       core reset, active low, asynchronous
``pclk``             in     1       APB clock, 50 MHz, asynchronous to ``clk``
``presetn``          in     1       APB reset, active low, asynchronous
``scan_en``          in     1       scan shift enable
``test_mode``        in     1       test mode
``scan_in``          in     8       scan chain inputs
``scan_out``         out    8       scan chain outputs
===================  =====  ======  =====================================================

All three streams use a valid/ready handshake. A beat moves in every cycle in
which valid and ready are both high. Once a beat is offered, valid and the
beat's data must stay unchanged until it is taken. The block follows that
rule on ``res_*``. The block drives ``hist_ready``, ``cand_ready``,
``res_valid``, ``res_data``, ``res_sof`` and ``res_eof`` straight from
registers, and never makes a ready depend on the valid of the same stream in
the same cycle.

1.2 Clocks and modes
--------------------

The block has two clocks and two modes.

=============  =================================================================
Name           Definition
=============  =================================================================
``clk``        7.2338 ns (138.24 MHz) in ``func``, 50 ns in ``shift``
``pclk``       20 ns (50 MHz) in ``func``, 50 ns in ``shift``, asynchronous to ``clk``
``func``       ``scan_en`` = 0 and ``test_mode`` = 0
``shift``      ``scan_en`` = 1 and ``test_mode`` = 1, both clocks from the tester
=============  =================================================================

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold ``clk`` flops and chain 7 holds ``pclk`` flops. In ``test_mode`` the
reset synchronisers are bypassed, so ``rst_n`` and ``presetn`` reach the flops
directly, and ``scan_en`` holds every clock gate open. In ``func`` both
``scan_en`` and ``test_mode`` must be held low.

2 Histogram ingress
===================

2.1 Beats, pixels and frames
----------------------------

A histogram is 16 beats in bin order. Beat k carries bins 8k to 8k+7, with bin
8k+i in ``hist_data[8i+7:8i]``. Histograms arrive in pixel order, column x = 0
to 63 of a line, then the next line. A frame is any number of lines, one or
more. ``hist_sof`` is high on beat 0 of pixel (0, 0) of a frame and
``hist_eof`` on beat 15 of pixel (L, 63), where L is the frame's last line.
Frames may follow each other with no idle cycle.

Pixel (n, x) is column x of line n of its frame. Pixels are also counted in
stream order across frames, as p. For a pixel p in a frame that continues
without a gap, pixel p+65 is (n+1, x+1) for x below 63 and (n+2, 0) for
x = 63.

2.2 Throughput
--------------

The block accepts one histogram beat in every cycle while ``hist_valid`` is
high, as long as ``res_ready`` is high. The candidate port never holds the
histograms back (section 3.3). At full rate one pixel takes exactly 16 cycles,
across line and frame boundaries. ``hist_ready`` is low during ``rst_n`` and in
the cases below.

=====================================================  ==================================
Condition                                              ``hist_ready``
=====================================================  ==================================
``rst_n`` asserted, or within 2 ``clk`` edges after     low
its release
result path full (four results judged or in         low at the next pixel start
judgement and not taken)
gather slot running after a frame end (section 5.3)    low for the 15 cycles after the
                                                       slot's first cycle
=====================================================  ==================================

A beat that is held off by a low ``hist_ready`` is taken later. Nothing is
lost.

2.3 Framing errors
------------------

A beat with ``hist_sof`` always starts a new frame, at pixel (0, 0). If the
previous frame had not ended with ``hist_eof``, it ends at its last complete
pixel and one framing error is counted. A ``hist_eof`` on any beat other than
beat 15 of a pixel with x = 63 is a framing error: the frame ends at its last
complete pixel and the rest of that pixel is discarded. After a framing error
and after a frame's normal end, every beat up to the next ``hist_sof`` is
accepted and discarded. The first such beat after a normal end counts one
framing error. Beats discarded after a reset or after a framing error are not
counted again.

Each framing error adds one to ``HIST_FRAMING_ERRORS``. A frame that ends
early keeps the results of its complete pixels (section 5.2), and has no
``res_eof``. A ``hist_eof`` on beat 15 of a pixel with x below 63 ends the
frame after that pixel, which is complete and keeps its result.

2.4 Ambient estimate
--------------------

The ambient level of a pixel is an 8-bit count per bin, estimated from its own
histogram. The sixteen groups of eight bins that arrive in one beat are
summed, and the smallest of the sixteen sums is divided by eight, rounded
down::

    ambient = floor( min over k = 0..15 of ( sum over i = 0..7 of h[8k + i] ) / 8 )

3 Candidate side port
=====================

3.1 Lists
---------

A candidate beat is the list of one pixel. Entry r (rank r, rank 0 the
highest) is ``cand_data[16r+15:16r]``.

=======  =========  ==================================================
Bits     Field      Meaning
=======  =========  ==================================================
15       valid      1 for a candidate, 0 for an unused entry
14:8     bin        histogram bin of the peak, 0 to 127
7:0      amplitude  peak amplitude as given by the histogram engine
=======  =========  ==================================================

Lists arrive one per pixel in pixel order. ``cand_sof`` is high on the list
of pixel (0, 0) of a frame. A frame's ``cand_sof`` must be sent after the
same frame's ``hist_sof`` has been accepted and before the next frame's
``hist_sof``. The list of pixel p must be accepted at least 16 cycles before
the first beat of pixel p+65 is accepted, or before the slot that judges
pixel p begins (section 5.3), whichever comes first. A list accepted after that point is too
late: the pixel is judged with an empty list and the list is discarded. A
list accepted within the 16 cycles before that point may be used or may be
taken as too late. A pixel p+65 that the frame's end cuts off still sets the
deadline with its first beat. Once a candidate frame's next list lies
524,288 places or more behind the judgements, the rest of that candidate
frame is taken as too late.

3.2 Pairing with histograms
---------------------------

A ``cand_sof`` opens the candidate frame of the histogram frame whose
``hist_sof`` was accepted last. The k-th list from it pairs with the k-th
pixel of that histogram frame. The table below gives the outcome where the two
streams disagree.

==============================================================  =======================================================
Case                                                            Outcome
==============================================================  =======================================================
``cand_sof`` with no histogram frame started since ``rst_n``    the list and those after it are discarded, up to the
                                                                next ``cand_sof``
``cand_sof`` for a histogram frame that already has a           the open candidate frame is closed, the list and those
candidate frame                                                 after it are discarded up to the next ``cand_sof``, and
                                                                one ``CAND_FRAMING_ERRORS`` is counted
lists before the first accepted ``cand_sof`` after ``rst_n``    discarded
candidate frame shorter than its histogram frame                the pixels without a list are judged with an empty
                                                                list, each adding one to ``MISSING_LISTS``
candidate frame longer than its histogram frame                 the extra lists are discarded
histogram frame with no candidate frame                         its pixels are judged with empty lists, each counted
                                                                in ``MISSING_LISTS``
list too late (section 3.1)                                     the pixel is judged with an empty list and counted in
                                                                ``MISSING_LISTS``, and the list is discarded
==============================================================  =======================================================

A pixel is never held back waiting for its list, so no disagreement between
the two streams can stop the block, except a ``cand_sof`` sent with the list
of any pixel but (0, 0), after which both streams can stop until ``rst_n``.

3.3 Store
---------

The store holds 128 lists, two lines, and one more in its port register.
The candidate port must be able to advance while ``hist_ready`` is low.
Every pixel and every slot of section 5.3 that starts with no frame open
takes one place. A list is stored while its place lies at most 63 places
after the last place begun (the pixel whose first beat was accepted last, or
the last slot started, or place -1 after ``rst_n``), and the port register
holds one more, so the candidate stream leads the histograms by at most 64
lists. Each slot that has run ahead of an open frame (section 5.3) moves
that point one place further, and each pixel of that frame that then judges
nothing leaves it where it is from its first beat.

``cand_ready`` is low during ``rst_n``, while the next list lies beyond that
point, in a cycle in which the store's macro for the next list is being
read, and in the two cycles after the list that follows a ``cand_sof`` sent
for a frame that already has one. ``cand_ready`` follows a move of that
point within two cycles.

4 Result stream
===============

4.1 Result beat
---------------

Every complete pixel of every frame gets exactly one result beat, in pixel
order. ``res_sof`` is high on the result of pixel (0, 0) of a frame and
``res_eof`` on the result of the pixel that carried a ``hist_eof`` on beat 15
of column 63. The fields
are given below.

=======  ==========================  =================================================
Bits     Field                       Meaning
=======  ==========================  =================================================
15:0     return 0                    valid (15), bin (14:8), amplitude (7:0) of the
                                     first return, all zero if there is none
31:16    return 1                    the same for the second return
35:32    support 0                   support count of return 0, 0 if none
39:36    support 1                   support count of return 1, 0 if none
41:40    rank 0                      input rank of return 0, 0 if none
43:42    rank 1                      input rank of return 1, 0 if none
46:44    rejected                    valid candidates of this pixel that were rejected
47       missing                     the pixel was judged with an empty list because
                                     its list never came or came too late
                                     (section 3.1)
53:48    column                      x of the pixel
55:54    reserved                    0
63:56    ambient                     ambient level of the pixel (section 2.4)
=======  ==========================  =================================================

4.2 Latency
-----------

With ``res_ready`` high, the result for pixel p is offered exactly 14 cycles
after the last beat of pixel p+65 is accepted: if that beat is accepted at
rising edge t, ``res_valid`` for pixel p is first sampled high at edge t+14.
The latency is the same for every pixel, line ends and frame boundaries
included. The limit is 20 cycles. When pixel p+65 does not follow in time,
the block supplies its slot itself (section 5.3), and the result comes 14
cycles after that slot's sixteenth cycle.

``res_valid`` is low during ``rst_n``. Results in flight when ``rst_n`` is
asserted are lost.

5 Function
==========

5.1 Support test
----------------

Let W be the window half-width, 1 in this design. For a candidate at bin c
and a neighbour j with histogram h_j and ambient a_j:

.. code-block:: text

    window(c)  = bins max(0, c-W) .. min(127, c+W)
    n(c)       = 1 + min(c, W) + min(127-c, W)       (bins inside the histogram)
    S_j(c)     = sum of h_j over window(c)
    net_j(c)   = S_j(c) - n(c) * a_j                  (signed)
    support_j  = present_j and net_j(c) > T_j

T_j is ``THRESH_ADJ`` for the four neighbours in the same line or column and
``THRESH_DIAG`` for the four diagonal ones. The centre pixel's own counts are
never a vote. The support count of a candidate is the number of its eight
neighbours with support_j. With P the number of present neighbours, a valid
candidate is kept when its support count is at least min(``MIN_SUPPORT``, P),
and rejected otherwise. An entry whose valid bit is 0 is ignored, neither kept
nor rejected.

5.2 Present neighbours
----------------------

Neighbour (n+dn, x+dx) of pixel (n, x), with dn and dx in -1, 0, +1 and not
both 0, is present when 0 <= x+dx <= 63 and the neighbour is a complete pixel
of the same frame. So the first line of a frame has no neighbours above, the
last line none below, a one-line frame neither, and the pixels beyond the
point where a frame ended early count as absent.

5.3 Ranking and frame ends
--------------------------

The kept candidates are ordered by support count (highest first), then by
amplitude (highest first), then by input rank (lowest first). The first two
are returned as return 0 and return 1. Rejected candidates are counted per
input rank in ``REJECT_RANK0`` to ``REJECT_RANK3``.

A pixel is judged while pixel p+65 arrives, so the last 65 pixels of a frame
are judged while the next frame arrives. If no pixel follows, the block runs
the 65 slots after the frame's last beat, each 16 cycles, starting in the
cycle after that beat, as though the next frame followed at full rate, also
where a slot has no pixel to judge. A histogram beat that comes during such a
slot waits for its end. A pixel whose first beat is accepted in a slot's first
cycle takes that slot, and its result follows its last beat (section 4.2). A
frame that ends before its first complete pixel starts the remaining slots
again in the cycle after its last beat. A slot also waits while the result
path is full, so a stall delays the slots after a frame end and their results.

The slots also run after the next frame has begun, at each pixel boundary at
which its next pixel has not begun, while a pixel of the ended frame is still
to be judged. Such a slot takes no place (section 3.3) and judges that pixel
ahead of its turn. The next frame's pixels that follow judge nothing until
they are 65 places ahead of the next judgement again, so a judgement left
over when the next frame resumes waits for its own pixel p+65.

5.4 Threshold set
-----------------

``THRESH_ADJ``, ``THRESH_DIAG`` and ``MIN_SUPPORT`` form one set. Every pixel
of a frame is judged with the set that the core holds when the frame's pixel
(0, 0) is judged. That happens while pixel 65 of the frame arrives, at least
1,024 cycles after the frame's ``hist_sof``. So a set written before a frame's
``hist_sof`` is accepted is used for that whole frame, a set written after
pixel 65 of a frame has arrived is used from the next frame on, and no set is
ever used for part of a frame. The set is sent to the core again after every
write and after either reset ends, and reaches it within 1 us while both
clocks run.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is
ignored. Every access completes with ``apb_pready`` high in its first access
cycle, with no wait state, whatever the state of the core or its clock,
except in the first three ``pclk`` cycles after ``presetn`` ends (section 7.2).

========  ========================  ======  ============  ===========================================
Offset    Name                      Access  Reset         Description
========  ========================  ======  ============  ===========================================
0x000     ``ID``                    RO      0x0150_5352   bits 31:24 revision 1, bits 23:0 0x50_5352
0x004     ``THRESH_ADJ``            RW      0x0000_0020   bits 10:0, unsigned, 0 to 2,047, threshold
                                                          for neighbours in the same line or column
0x008     ``THRESH_DIAG``           RW      0x0000_0030   bits 10:0, unsigned, 0 to 2,047, threshold
                                                          for diagonal neighbours
0x00C     ``MIN_SUPPORT``           RW      0x0000_0002   bits 3:0, minimum support count
0x010     ``STATUS``                RO      see below     bit 0 ``CORE_RESET``, bit 1 ``SET_BUSY``
0x020     ``REJECT_RANK0``          RO      0             rejected candidates of input rank 0
0x024     ``REJECT_RANK1``          RO      0             rejected candidates of input rank 1
0x028     ``REJECT_RANK2``          RO      0             rejected candidates of input rank 2
0x02C     ``REJECT_RANK3``          RO      0             rejected candidates of input rank 3
0x030     ``MISSING_LISTS``         RO      0             pixels judged with an empty list
0x034     ``HIST_FRAMING_ERRORS``   RO      0             histogram framing errors
0x038     ``CAND_FRAMING_ERRORS``   RO      0             candidate framing errors
========  ========================  ======  ============  ===========================================

Unused bits read 0. ``CORE_RESET`` reads 1 while the core is in reset and
for a few ``pclk`` cycles after either reset ends. ``SET_BUSY`` reads 1 while
a threshold set is waiting to be sent or is on its way to the core, and
whenever ``CORE_RESET`` reads 1. Because the set is sent again when either
reset ends, ``SET_BUSY`` reads 1 in the first accesses after ``presetn`` or
``rst_n`` ends, until that set has reached the core.

6.2 Access rules
----------------

The outcome of each kind of access is listed below.

===========================================  ==============================================
Access                                       Outcome
===========================================  ==============================================
read of a register                           ``apb_prdata`` holds its value, no error
write of a RW register                       bytes with ``apb_pstrb`` set are written,
                                             the set is sent to the core, no error
write with ``apb_pstrb`` = 0 to a RW         nothing changes, no error, the set is sent
register
write of a RO register                       ignored, ``apb_pslverr`` high
read or write of an unused address           ignored, read data 0, ``apb_pslverr`` high
any access while ``presetn`` is asserted     ``apb_pready`` stays low, the access does
                                             not complete
===========================================  ==============================================

The counters count in the core and wrap at 2^32. All seven are copied to the
``pclk`` side together, as one snapshot taken in one ``clk`` cycle, and a
read returns the latest snapshot, at most 1 us old while both clocks run and
``rst_n`` is high. During ``rst_n``, and until the first snapshot after it
arrives (within 1 us of the release), a read returns the last snapshot from
before it. The
counters are cleared by ``rst_n`` only. After ``presetn`` alone they read 0
until the next snapshot arrives, within 1 us.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser on ``clk``. It must stay low for at least 100 ns with both clocks
running. It clears the whole core: line buffer state, candidate store,
judgements in flight, the result path, the counters and the core's threshold
set (to the reset values). While it is asserted, and for two ``clk`` edges
after its release, ``hist_ready``, ``cand_ready`` and ``res_valid`` are low.
In the first cycle after that, ``hist_ready`` and ``cand_ready`` are high and
the block discards beats until the next ``hist_sof`` and ``cand_sof``
(sections 2.3 and 3.2).

The APB side keeps running during ``rst_n`` alone. Accesses complete as usual,
``CORE_RESET`` reads 1, and the counters keep their last snapshot. When the
core leaves reset, the register set is sent to it again.

7.2 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-flop
synchroniser on ``pclk``. It must stay low for at least 100 ns with both clocks
running. It returns the registers to their reset values, and ``apb_pready``
stays low while it is asserted and for three ``pclk`` edges after its
release. The core keeps running during ``presetn``
alone, with the set it holds. When ``presetn`` ends, the reset-value set is
sent to the core, which uses it from the next frame on.

7.3 Both resets
---------------

Both resets may be asserted together, in any order and at any point of a
transfer between the clocks. After both have ended the block behaves as after
power-up.

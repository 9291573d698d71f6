.. ----------------------------------------------------------------
.. design_review.rst  Barite-PSR plan review findings
.. ----------------------------------------------------------------

========================
Barite-PSR design review
========================

The plan of Barite-PSR was reviewed against the requirements before design
work and again during design, and each fault shown is listed below with its failing
case, its fix and the run that tests it. The clock tree of release 1.2
(specification, sections 4.5 and 8.5) was reviewed against the requirements
and the specification alone, by concrete cases worked through the section,
before its release run; its findings are C1 to C13. The head buffers of
the clock trunk, added after release 1.2's first run, were reviewed the
same way against the changed section; its findings are C14 to C21. The
spare cells of release 1.3 (specification, section 7.6) were reviewed the
same way before they were built; E1 is the finding that started them and E2
to E20 are the review's.

===  ================================================  ========  ============================================  ==============================
ID   Failing case                                      Severity  Fix                                           Test or run
===  ================================================  ========  ============================================  ==============================
R1   Frames follow with no idle cycle, so the next     high      The last line is gathered in the slots of     ``workload`` (three or more
     frame's second line starts 1,025 cycles after               the next frame's first line with the new      back-to-back frames, the
     ``hist_eof``. A 64-pixel flush starting two                 frame masked. A slot timer from ``hist_eof``  stream stopping after the
     cycles after ``hist_eof`` was still reading                 runs only when no pixel follows.              last)
     then, so ``hist_ready`` fell once a frame and
     ``cycles_per_pixel`` rose above 16.
R2   With W = 2 the windows of bins 126 and 127 were   high      The previous-word bins read as zero at word   ``edges`` (bins 0, 1, 2, 125,
     never formed, and at word 0 the previous-word               0, and W more adders at word 15 complete the  126 and 127)
     register still held the last word of the tile's             top windows with zeros above bin 127.
     previous pixel.
R3   With W = 2, an ambient of 10 and a 30-count       medium    The ambient is multiplied by the number of    ``edges`` (the same bins with
     return at bin 0 in each neighbour, the net count            window bins inside 0 to 127.                  non-zero ambient)
     was 60 - 50 = 10 instead of 30, so a threshold
     of 20 rejected the return.
R4   After programming, a pulse of ``rst_n`` alone     high      The whole set is sent again after every       ``reset_core``, ``reset_apb``
     left the core comparing against the reset values            write and after either reset ends, and an
     while ``apb_prdata`` showed the programmed ones.            APB access completes without waiting for the
     A write during ``rst_n`` held ``apb_pready`` low            core.
     until the core left reset.
R5   A dropped list for (n, 10) paired the list of     medium    A ``cand_sof`` closes the previous candidate  ``framing`` (a dropped list
     (n, 11) with (n, 10). If ``cand_sof`` realigned             frame. A missing list reads as empty and is   and a short candidate frame,
     the store instead, the last gathers waited for a            counted, and no gather waits for a list of a  with the watchdog)
     list that never came while both inputs stopped.             frame whose successor has started.
R6   With ``res_ready`` low for two line times after   medium    The first beat of a line is held off while a  ``oneline``
     frame A, a one-line frame B and the first line              pending gather needs the slot that the line
     of frame C were written into the slot that still            would overwrite.
     held A's line L-1 for A's pending gathers.
R7   Gathering (n, 62) and (n, 63) together sent       medium    Pixel p is gathered while pixel p+65          ``workload`` (even spacing and
     their results 1 and 31 cycles apart instead of              arrives, so (n, 63) runs during (n+2, 0).     equal latency at every line
     16, so the packer's fixed offset tagged (n, 63)             The second captures go, and the estimate      end)
     wrongly. Banks 2 and 3 also needed a second set             falls to 31,400 cells at W = 2.
     of captures, about 3,000 cells.
R8   The 1,004 macro data and address inputs need      medium    Rev A's hold repair gives these inputs at     first full pass, by the flow's
     about 1 ns of hold delay at the slow corner.                least 70 ps of hold margin in shared trunk    hold repair at the macro
     Repaired only to Rev A's 40 ps, each fails at               delay cells, and its slew repair holds the    inputs (Rev A's run record)
     Rev B's 60 ps and needs about one cell, some                broadcast nets into the channels to 0.8 ns.   and Rev B's run record of
     1,000 of the roughly 1,700 instances that 4%                Rev A still signs off at its own limits.      added and resized instances
     allows.
R9   A 2,480 x 1,550 um core with even margins gives   low       Margins of 16 um east and west and 10 um      ``scripts/check_floorplan`` in
     a die of 1.592:1, and the spine was quoted as               north and south keep the die at 1.6:1 (2,512  CI
     870 um where 2,480 - 2 x 784.48 is 911 um.                  x 1,570 um). The spine is 911 um between the
                                                                 macros, about 870 um inside the halos.
S1   ``rst_n`` released in mid-frame while that        high      Each ``cand_sof`` falls between its own       ``reset_core`` (reset between
     frame's lists were still arriving made the store            frame's ``hist_sof`` and the next frame's. A  ``hist_sof`` and
     pair them with the first pixels of the next                 ``cand_sof`` that finds no histogram frame    ``cand_sof``), ``framing``
     histogram frame. After a framing error the store            started since ``rst_n`` is discarded with
     could wait for a ``cand_sof`` that had already              its lists. A frame cut by a framing error
     passed, holding ``hist_ready`` low.                         keeps the lists of its complete pixels and
                                                                 discards the rest.
S2   A set written during frame F was loaded at the    medium    The core loads the set when pixel (0, 0) of   ``thresholds``, ``reset_core``
     next ``hist_sof``, while the last 65 pixels of F            a frame is judged.
     were still being judged, so they used it. After
     ``rst_n``, a ``hist_sof`` that came before the
     resent set loaded the reset values for a whole
     frame.
S3   ``presetn`` asserted while the core was           medium    Crossing data sits in registers without       ``reset_crossing``
     capturing a threshold set cleared the sending               reset, written only while the handshake is
     register in that cycle, so the core loaded a mix            idle at both ends.
     of old and reset values. ``rst_n`` during a
     counter snapshot did the same on the APB side.
S4   A histogram frame of more than 65 pixels whose    high      A pixel is never held back for its list. A    ``framing`` (short candidate
     candidate frame was short or absent held                    list must arrive 16 cycles before pixel       frame and a histogram frame
     ``hist_ready`` low at the first pixel without a             p+65, and a later one is discarded and the    without one), ``stalls``
     list, waiting for a ``cand_sof`` that could only            pixel counted in ``MISSING_LISTS``.
     come after the next ``hist_sof``. The block
     stopped for good.
C1   The clone's slew was given for 19 fF, which       low       The figures are given for the largest legal   the command's ``clocks`` check
     allows only 41 um of wire in a 50 um box. Four              cluster: 0.29 ns, 0.175 ns of slew at slow,   (register clock-pin slew at
     registers with 50 to 75 um of wire load about               0.110 ns at typical, 27% under 150 ps.        typical)
     25 fF: 0.175 ns of slew at slow, 0.110 ns at
     typical.
C2   The regions' sinks spread 0.33 to 0.43 ns before  medium    The spread is judged on the final database    ``check-clock-tree``: 0.409 ns
     the pads, and the estimate's clock offset lies              with the flow's extraction. It was 0.409 ns   on the first pass's routed
     on the trunk. If it falls in proportion to trunk            on the first full pass's routed database,     database, 0.290 ns on release
     length, the south-east channel (1.8 mm more                 so the ECO stage balances the regions again   1.2's final database
     trunk than the north band's centre) sheds                   on the extraction.
     0.12 ns more of it and the spread reaches
     0.40 ns.
C3   The sink-weighted mean of the balance table is    high      The section defines the registers' mean       the command's
     2.403 ns, not the stated 2.300 ns. Less the                 arrival (each register's midpoint of early    ``clock_arrival_*`` figures:
     0.152 ns offset it is 2.25 ns on the final                  and late arrival, with the 5% derate, as      2.143 and 0.714 ns in release
     database, 0.18 ns over release 1.1's 2.066 ns,              the port budgets take it) apart from the      1.2, +0.077 and +0.041 ns
     beyond the 0.15 ns allowed.                                 table's latest arrivals, and the figure is
                                                                 measured on the final database.
C4   A gate's enable reaches up to 56 clones (about    medium    The flow's repair after the tree buffers the  the command's ``slack``
     0.26 pF). Undriven, a small gate gives 1.6 to               enable and test-enable nets to 0.8 ns, as     (clock-gating checks) and
     3.3 ns of slew, over the data-net limits, and               in release 1.1; the gating checks are         ``slew`` checks
     the section named no repair. Gating hold at fast            judged at every corner by the command.
     depends on a fast-corner spread it did not give.
C5   A macro's ``sg13g2_buf_1`` is 0.10 to 0.14 ns     medium    The section states that the hold repair and   ``reports/8_final.macro_hold.txt``
     faster than the registers' leaf drivers, and the            the 70 ps at the macro inputs count the       and the command's hold slack
     5% derate on about 1.6 ns of unshared clock path            constraints' 5% derate.
     costs 0.16 ns of hold at slow. Repaired without
     it, a macro input reads -0.13 ns.
C6   Allowing 5 registers per clone gave more clones   medium    The text gives the bisection as the cause     the trials' logs
     (1,843) than 4 (1,811), and the power line                  and counts 1,811 clones and 46 gates,         (``runs/2026-12-27-clock-power.rst``)
     counted 1,857 without saying that it holds the              1,857 cells.
     46 gates.
C7   In eight regions the sinks' mean moves 0.07 to    medium    The gap is the root's own delay falling       trial f's log
     0.08 ns less than the region's root when the                with the chain's sharper slew; the midpoints  (``runs/2026-12-27-clock-power.rst``)
     chain is added, so the roots' shift and the                 are given as measured after the chains.
     stated 0.075 ns window disagree.
C8   The clock offset (0.15 to 0.17 ns) was not        low       The offset is given per clock (0.152 ns       the full pass: 2.300 ns on the
     that of ``pclk`` (0.053 ns), and it was measured            ``clk``, 0.053 ns ``pclk``) and measured      stage's estimate, 2.054 ns on
     on a trunk with a buffer every 600 um.                      again on the new trunk.                       its routed extraction
C9   Section 8.5 said both that placement estimates    low       The placement stage keeps the platform's      --
     take the fitted layer mix and that placement                values; every later stage, its placement
     keeps the platform's values.                                estimates included, takes the fitted ones.
C10  The fit was checked against the worst slack       low       The run record names the path (a              ``runs/2026-12-27-estimate-and-extraction.rst``
     alone, and the -1.025 ns path was not named.                ``bypass_data`` register into
                                                                 ``high_by_place``) and gives the 186 nets on
                                                                 the 20 worst paths with both values.
C11  The target table had no row for the 0.35 ns       low       Each row gives its corner and its judge; the  --
     ``A_CLK`` slew and mixed corners under a                    ``A_CLK`` row is reported, not judged.
     slow-corner title.
C12  Pads were placed "in front of leaf drivers" in    low       One description; the chains' effect is        --
     one place and "as high in the tree as the slack             given per buffer as measured (0.11 ns).
     allows" in another, and the chain buffer's
     0.11 to 0.12 ns is below a first stage's
     0.16 ns.
C13  The kit marks ``sg13g2_slgcp_1`` as dont_use,     low       The section states that ``flow/cts.tcl``      the command's ``equiv``,
     and the section did not say how the clones are              creates the clones itself and that no later   ``structure`` and ``rtl``
     made or kept.                                               repair touches a clock-network cell.          checks
C14  The mean-arrival argument rested on the star      medium    Section 4.5 gives the stage's estimate, the   the command's mean arrival in
     trunk's trial table, stage estimate (2.300 and              final figures and the offset of the release   the release run of 403b1c1
     0.813 ns) and offsets, and the re-measured                  run of 403b1c1, and marks the trial table as
     offset it promised was missing.                             the star trunk's.
C15  The 27.0 mW clock-power limit was not in the      medium    A target row for the clock network's power,   the command's ``power`` and ``
     section, and its power breakdown was the star               and the release run's breakdown by class.     scripts/clock_power_table.py``
     trunk's.
C16  The pad count and stage spread were trial f's,    medium    The release run's pads and stage spread are   ``check-clock-tree`` on the
     and the 0.40 ns limit rests on the ECO's balance            given, and the section says that the ECO      final database
     on the extraction, not on the pad budget alone.             stage balances the regions on the
                                                                 extraction.
C17  A head buffer lies below the last common clock    medium    The section states that the balance runs in   ``reports/8_final.macro_hold.t
     pin, so hold between registers on different                 Rev A's ECO stage before its hold repair,     xt`` of the release run
     lines pays the derate on its delay (about 10 ps             and gives the release run's margin at the
     per 0.1 ns), and the macro inputs' margin was               macro inputs.
     not given for the new trunk.
C18  Section 8.5 did not define the estimate-against-  medium    Section 8.5 names the quantity, limit,        ``scripts/compare_parasitics.t
     extraction figure, and its before and after                 corner, database and script, and gives both   cl`` on each routed database
     figures were taken by different methods.                    methods for each database.
C19  Two hubs with up to four lines each cannot give   medium    The root drives five lines and each hub       ``flow/cts.tcl`` (18 trunk
     the 13 head buffers that the section counts.                four: 13 head buffers and 5 line buffers.     buffers in the stage's log)
C20  The 0.35 ns slew at each ``A_CLK`` that the read  medium    Not changed: the release run's worst sink     --
     budget of section 3.1 needs is reported, not                slew (0.183 ns, ``A_CLK`` pins included) is
     judged.                                                     given, and the row stays reported, not
                                                                 judged (C11).
C21  Small figures disagreed: 0.714 less 0.672 is      low       The arrival difference is taken from the      --
     0.042 ns, and the mean arrival (2.143 ns) and               command's unrounded figures, and the section
     the mean insertion (2.228 ns) were both called              says that the insertion is the latest
     the registers' mean.                                        arrival of the free registers and the
                                                                 arrival the derated midpoint over every
                                                                 register.
E1   A fix found after the base layers are frozen      high      Spare islands in the base layers and a        scripts/check_spares.py, the
     needed a new placement, a new clock tree and                metal-only ECO stage (eco/metal_eco.tcl);     trial ECO (eco/metal_eco.mk)
     both sign-offs: the block had no spare cells,               the revision field comes from kept ties.
     and the revision field was a constant folded
     into the read multiplexer, so it could not be
     changed by metal.
E2   Two diodes on the first tie-low net gave it 10    high      The diodes hang on the tie-high net, which    scripts/check_spares.py (tie
     loads against the kit's fanout limit of 8, in               then has 7 loads.                             fanout)
     every island.
E3   Spare gates have constant outputs and spare       high      The command's structure check is run on the   the command's structure
     flops hold a constant 0 in functional mode, and             placed spares before the full build, and any
     the plan listed none of them for the structure              entry it needs is listed with its reason.
     check.
E4   A spare flop used for a gated register bit runs   high      Rule added: the bit is an enable register on  the trial ECO's equiv and rtl
     on the free clock behind a MUX2, which a                    the free clock, which the equivalence checks
     register-by-register match may read as a                    prove against a gated RTL register.
     different clock.
E5   The 176 spare flops have no counterpart in the    medium    The command's equiv and rtl checks are run    the command's equiv and rtl
     synthesised netlist or the RTL.                             on the placed spares before the full build.
E6   The tapped driver also carries the new wire,      medium    Rule added: the ECO stage times every mode    eco/metal_eco_timing.tcl
     about 43 fF, which metal alone cannot resize                and corner, and a fix taps after a buffer or
     for; an X1 driver at 87 fF would reach 0.82 ns.             through a spare buffer where a limit breaks.
E7   A fix to a broadcast signal needs about 550 fF,   medium    Rule added: an X1 spare drives one load, and  --
     against the X1 gate's 127 fF.                               the buf_8 reaches 0.8 ns at about 1.0 pF.
E8   The reach named no cell, edge or input slew, and  medium    The reach is given for the X1 gates at the    eco/metal_eco_timing.tcl
     chains across two islands were argued by slew               slow corner, and a fix's setup is judged by
     alone.                                                      the stage's timing of every mode and corner.
E9   Two flops but one MUX2 per island: a two-bit fix  medium    Two MUX2 gates per island.                    --
     behind an enable used every NAND2 of the island
     for the second hold path.
E10  The enable and port paths of a new result bit     medium    The stage times the changed nets' paths at    the trial ECO's timing reports
     had no budget.                                              slow and fast in both modes, and the trial
                                                                 records them.
E11  A bit that resets to 1 cannot use the scan flop,  low       Rule added: such a bit is stored inverted     --
     which resets only to 0.                                     with the island's inverters.
E12  Island diodes sit beside the spares, far from a   medium    Rule added: island diodes serve gates in the  the trial ECO's antenna report
     logic gate at risk, and two diodes are few for a            island first, and other wires are repaired
     patch with many gate inputs.                                by routing.
E13  With no new diode, only a jumper is left, and     medium    The stage reroutes and checks antennas after  the trial ECO's antenna report
     the router's own repair would insert base-layer             routing, and inserts no cell.
     diodes.
E14  All spare flops were on clk, so an APB register   medium    The 8 flops of the four islands nearest the   scripts/check_spares.py (clock
     fix had no spare flop.                                      pclk pin are on pclk.                         of each flop)
E15  The clock cost of the spares was not estimated.   low       The release run gives the spread, mean        the release run's power and
                                                                 arrival, leaf count and clock power with the  check-clock-tree
                                                                 spares.
E16  The revision ties were unnamed, not dont_touch    medium    They are held dont_touch by name, placed      scripts/check_spares.py
     and unchecked, and the unused one could land                side by side, and checked by                  (section 5)
     anywhere.                                                   scripts/check_spares.py.
E17  No revision code was given for Rev A and Rev B.   low       Both read revision 1.                         the bench's ID read
E18  The area share had no stated basis.               medium    1.5% to 3% of the final standard-cell area;   scripts/check_spares.py (area)
                                                                 the islands take 2.6% of release 1.2's.
E19  AOI/OAI and XOR2 gates were thin against the      low       Two A21OI and two XOR2 gates per island.      --
     netlist's mix, and a two-bit compare spanned two
     islands.
E20  Small figures: Metal5's 0.218 fF/um gives 560 um  low       Corrected in section 7.6.                     --
     of reach, the grid is a pitch of at most 220 um,
     and the north band's parts are 358 um tall.
===  ================================================  ========  ============================================  ==============================

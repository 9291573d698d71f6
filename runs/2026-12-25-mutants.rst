.. ----------------------------------------------------------------
.. 2026-12-25-mutants.rst  Surviving mutants and the tests added
.. ----------------------------------------------------------------

========================================
Mutation check and the surviving mutants
========================================

The mutation check of ``signoff run signoff/barite_psr.toml --only
coverage,mutants`` passed its bars at the first try but left seven
survivors. Three are now caught by new checks in ``tb/psr_tb.sv``, and the
column counter gap noted by the bench was closed by moving a frame end in the
``framing`` case to column 31. The other four survivors change nothing that the
interface specification lets anyone see, and the reasoning is given for each
below. A shadow copy of each of those four registers was compared with the
real one in all twelve runs of a scratch copy, and never differed. That covers
the bench's stimulus only, and the reasoning covers the rest.

The three runs of the check are compared below. The last is on the testbench
and RTL of commit c088d58 with the candidate-store and tile changes that
followed it in the working tree.

==============================  ===========  =============  ========  =========  ====================
Run                             All          Control        Lines     Branches   Survivors
==============================  ===========  =============  ========  =========  ====================
before (RTL a4b40bc)            26 of 30     17 of 20       98.5 %    98.4 %     6, 25, 29, 31, 102,
                                                                                 104, 107
new bench, RTL a4b40bc          28 of 30     18 of 20       98.5 %    98.4 %     6, 25, 102, 107
new bench, later RTL            28 of 30     18 of 20       98.8 %    98.7 %     6, 29, 104, 108
==============================  ===========  =============  ========  =========  ====================

The survivors, with the test that now catches each or the reason why none
can, are listed below by their number in the first draw.


2.1 Survivor 31: ``set_capture`` inverted for ``thresh_diag``
-------------------------------------------------------------

With the mutant the core's ``thresh_diag`` loads ``send_diag`` in every cycle without a capture. The difference shows only while the core holds the reset-value set and the send register holds another one, which is after ``rst_n`` and before the set is sent again. While both clocks run that window is about 100 ns, far shorter than the 1,024 cycles before any frame's pixel (0, 0) is judged.

``reset_core`` now programs THRESH_ADJ 0x7FF, THRESH_DIAG 0x010 and MIN_SUPPORT 0xF, pulses ``rst_n`` for 100 ns with both clocks running and stops ``pclk`` at the release. The set cannot be sent again, so by sections 5.4 and 7.1 of the interface specification the core must judge the ``defaults`` case with the reset values. ``pclk`` is then restarted and the counters, STATUS and THRESH_DIAG are read. Each of the three fields alone changes between 52 and 165 of the 256 results of ``defaults`` (reference model). The hand-applied mutant and the earlier draw's own mutant 31 (``+signoff_mutant=31``) both fail ``reset_core``, with 145 errors, the first of them:

    BENCH FAIL [127057.976 ns] case defaults result 28 (frame 0, pixel 28) edge 17565: support 0 0x5, expected 0x4

2.2 Survivor 104: ``run_limited`` stuck at 0 in ``full_taken``
--------------------------------------------------------------

The mutant closes the candidate port for one cycle after each extra list (past the end of its frame) that lies 128 or more places past the judged pixel, although such lists are discarded and never fill the store. After the ``framing`` case has drained, ``framing`` now offers 256 more lists without ``cand_sof``. They are extra lists of frame 7 and reach an idle core, which neither holds nor reads a list, so by section 3.3 ``cand_ready`` must stay high. The check also confirms that no result beat appears and that no counter moves. The hand-applied mutant and the earlier draw's mutant 104 both fail ``framing``:

    BENCH FAIL case framing: cand_ready low in 128 cycles while extra lists were offered to an idle core

In the RTL of the final draw ``full_taken`` no longer exists. The same fault applied to ``beyond_store`` there (which now also feeds ``hold``) is caught by the same check.

2.3 Survivor 6: ``u_sync_set_ack.first_stage`` never reset
----------------------------------------------------------

This flop is the first stage of the acknowledge synchroniser on ``pclk``. Its input is ``set_request_seen``, the ``clk`` copy of ``set_request``. While ``presetn`` is asserted, ``set_request`` is held at 0. ``set_request_seen`` follows within two ``clk`` edges (or is cleared at once by ``rst_n``), and ``first_stage`` takes that 0 at the next ``pclk`` edge. Sections 7.2 and 7.3 require at least 100 ns of reset with both clocks running, so at least four ``pclk`` edges follow, and ``first_stage`` is 0 at every release, which is its reset value. Power-up is a reset of both sides. Only a ``presetn`` pulse with ``clk`` stopped could expose the mutant, and the interface specification excludes it. A shadow copy of the flop was compared with 0 at every release of the APB reset in all twelve runs and never differed.

2.4 Survivor 25 (29 in the final draw): ``slot_judge`` never reset
------------------------------------------------------------------

``slot_judge`` is read in two places. ``aborted_judge`` ANDs it with ``pixel_slot``, which is reset and is set only in a slot-start cycle, the same cycle that writes ``slot_judge``. ``issue_last`` and ``spine_judge`` select it only when ``issue`` is high without ``slot_start``, which needs either ``word_valid`` with a word index other than 0 or ``timer_slot``. After a reset ``frame_open`` is 0, so the first beat used is a ``hist_sof`` beat with word index 0, which starts a slot. ``timer_slot`` is reset and is set only by ``timer_go``, which also starts a slot. Every read after any reset therefore follows a write. A shadow check found no read before the first write in all twelve runs.

2.5 Survivor 29 of the earlier draw: constant bit 2 in ``first_extra``
----------------------------------------------------------------------

The compare ``distance >= 12'h800`` was replaced by ``distance[11]`` in commit a4b40bc, so this mutant is not drawn any more. Applied by hand in the old form (0x804), it survives every run. ``first_extra`` only matters when a ``cand_sof`` list opens a candidate frame and ``first_late`` is 0. The mutant differs only for slot distances 0x800 to 0x803, that is for a frame about 2,045 to 2,051 slots long at that moment. ``judge`` trails the slot count by about 65 slots, so ``frame_first - judge`` then lies between 0x800 and 0x844 (modulo 4,096), ``first_late`` is 1 and the list is discarded as late, whatever ``first_extra`` says. A shadow compare found no ``cand_sof`` list at which the two versions differed.

2.6 Survivor 102 (104 in the final draw): ``group_valid`` stuck at 1
--------------------------------------------------------------------

With the mutant the ambient minimum also takes min(``minimum``, ``group_sum``) in cycles that follow a cycle without ``word_valid``. ``group_sum`` loads only with ``word_valid``, so in those cycles it still holds the sum of the last valid word, and that sum was compared in the cycle right after it was loaded. ``group_first`` reloads the minimum from word 0 of every pixel in the cycle after word 0 loads ``group_sum``, so each value that ``group_sum`` holds after it has been folded in since then, and the extra compare never changes ``minimum``. Before the first ``group_first`` after a reset the minimum can take other values, but every pixel starts with word 0, and the tiles take the ambient two cycles after word 15. A shadow copy of the minimum with the mutant rule matched the real one in every cycle after the first ``group_first``, in all twelve runs.

2.7 Survivor 107 (108 in the final draw): ``in_valid`` inverted for ``stage_missing``
-------------------------------------------------------------------------------------

``in_valid`` of ``psr_rank`` is a one-cycle pulse per judgement. Pulses are at least 16 cycles apart because the last words of two gathers are. ``missing`` is ``context_missing[end_context]``. ``end_context`` is loaded with the gather's last word seven cycles before the pulse, and that context entry is written again only by the gather after the next one, which starts at least 32 cycles after this one. The mutant loads ``missing`` in the cycle before the pulse and holds it during the pulse, and ``stage_missing`` is read only in the cycle after the pulse, so the same value is used. A shadow check found no pulse at which ``missing`` differed from the cycle before.


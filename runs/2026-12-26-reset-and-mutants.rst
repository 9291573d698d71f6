.. ----------------------------------------------------------------
.. 2026-12-26-reset-and-mutants.rst  Random power-up state and survivors
.. ----------------------------------------------------------------

====================================================
Reset from a random power-up state and the survivors
====================================================

The RTL is that of 9d53a8e, unchanged. The testbench change is commit
99665ba and the proofs are commit b06253e. Simulation is Verilator 5.046 as
the sign-off command builds it (``--x-initial unique``), so that
``+verilator+rand+reset+2 +verilator+seed+N`` gives every register and
memory bit a random power-up value for seed N.

1 Random power-up state
=======================

1.1 What failed
---------------

The bench of 6b32311 was run from the sign-off build with a random power-up
state at seeds 1, 2 and 3, and with the all-zero state that the sign-off
command uses for RTL runs. Each of the twelve runs failed at seed 1 and
passed at the other states. The first lines of ``edges`` at seed 1 were::

    INFO test edges, seed 1, clk 3617 ps half period, pclk phase 3300 ps
    BENCH FAIL [289.360 ns] case edges: hist_ready low at edge 41 outside a timer slot, with res_ready high
    BENCH FAIL [296.594 ns] case edges: hist_ready low at edge 42 outside a timer slot, with res_ready high
    ...
    BENCH FAIL [426.806 ns] case edges edge 60: unexpected result beat 0x26d00800000000000
    INFO test edges: 6232 clk edges, 46 timer slots, 363 results, ...
    BENCH FAIL 1846 errors in test edges

The other runs failed in the same way, from 79 errors (``reset_crossing``)
to 9,415 (``workload``).

1.2 Registers that kept their power-up values
---------------------------------------------

A scratch copy of the bench, outside the repository, printed the reset
synchronisers at 0.5 ns and the registers behind clock gates at the end of
the power-up reset. At seed 1 both second stages,
``u_reset_sync_core.second_stage`` and ``u_reset_sync_apb.second_stage``,
powered up at 0, and ``core_rst_n`` and ``apb_rst_n`` never fell. The
registers below kept their power-up values through the 200 ns reset.

================================  ====  ===================================  ==============  ===============================
Register                          Bits  Clock gate (enable)                  Reset           At seed 1
================================  ====  ===================================  ==============  ===============================
``u_sequencer.code_older[2:65]``  128   ``u_window_gate`` (slot_step)        ``core_rst_n``  all 64 records CODE_CONT
``u_apb_regs.g_counter[0:6]``     231   ``u_gate`` (count_inc)               ``core_rst_n``  counters 0 to 5 random, 6 at 0
``u_apb_regs.snap_copy``          224   ``u_gate_snap_copy`` (snap_capture)  ``apb_rst_n``   random until the first snapshot
================================  ====  ===================================  ==============  ===============================

Each counter is its ``lower``, ``upper`` and ``lower_full`` registers, 33
bits. The 64 stale records made the sequencer take 64 pixels as pending, so
timer slots ran right after the reset and judged pixels that never came. The
random counters reach the register map through the first snapshot. The
random snapshot copy is replaced by the first snapshot after the release,
before any run reads a counter, so no run sees it.

1.3 Cause
---------

The bench asserted ``rst_n`` and ``presetn`` 1 ns into the run, before the
first edge of either clock. Neither synchroniser had been clocked, so the
second stage still held its power-up value, and at 0 its output could not
fall. A register coded as ``always_ff @(posedge clk or negedge rst_n)`` is
updated by the simulator only on one of those two events. A register on a
free-running clock was still cleared, because its reset branch runs at every
clock edge while the reset is low. A register behind a clock gate whose
enable is itself held low by the reset received no event at all.

In silicon the asynchronous reset is a level and clears these registers
whatever their start. The sign-off command's gate-level runs give every flop
an event at power-on, and they passed from three random states and from all
ones in ``make signoff`` on d9b4518. The RTL is correct as it stands and is
left unchanged. The cause lies in the order of the bench's power-up.

1.4 Fix
-------

Power-up now holds both resets released until ``pclk`` has risen three
times, which also gives ``clk`` six edges, and then asserts both at a moment
clear of every clock edge, with the same 200 ns length as before. Each
synchroniser then holds 1 and its output falls with the pin. The core
monitor ignores the ports until the power-up reset has been asserted,
because the design runs from its random state until then.

``reset_core``, ``reset_apb`` and ``reset_both`` now start from random
power-up states (seeds 1, 4 and 5 in their plusargs) and check the register
reset values and that all seven counters read 0 after power-up. Seeds 2 and
3 power up with the core synchroniser at 1. The three seeds were chosen with
a scratch copy of the new bench that kept the old power-up sequence: each of
the three runs failed there at seeds 1, 4 and 5 and passed at 2, 3 and 6.
At seed 4 the first error was::

    BENCH FAIL [2765.300 ns] REJECT_RANK0 reads 2264629878 after power-up, expected 0

1.5 Before and after
--------------------

The table gives the passing runs of the twelve for each start state.

============================  ==================  ==================
Start state                   6b32311             99665ba
============================  ==================  ==================
all zeros                     12 of 12            12 of 12
random, seed 1                0 of 12             12 of 12
random, seed 2                12 of 12            12 of 12
random, seed 3                12 of 12            12 of 12
============================  ==================  ==================

At seed 1 the run ``edges`` of 99665ba now ends::

    INFO test edges: 6935 clk edges, 65 timer slots, 320 results, stalled cycles: 0 histogram, 1869 list, 0 result
    BENCH PASS

2 The four surviving mutants
============================

The mutation check of ``signoff run signoff/barite_psr.toml --only
lock,design,bench,coverage,mutants -j 4`` left the same four survivors on
6b32311 and on 99665ba. The arguments of sections 2.3, 2.4, 2.6 and 2.7 of
the record *Mutation check and the surviving mutants* hold for each, and no
input that the interface specification allows shows any of them, so no test
can catch them. Each is answered instead by a
proof in ``formal/`` that the mutant changes no output. A harness carries a
copy of the mutated register next to the real one, driven by the real
design's signals, and asserts that the two agree wherever the mutated
register is read. Because the mutant changes nothing else, agreement at
every read means that no output changes.

==================================================  ==========================  ===========================================
Survivor                                            Proof                       Property
==================================================  ==========================  ===========================================
6: ``u_sync_set_ack.first_stage`` never reset       ``psr_set_ack_reset.sby``   the stage without reset matches the real
                                                                                one while the APB reset is released
28: ``slot_judge`` never reset                      ``psr_stale_state.sby``     the flag without reset matches at every
                                                                                read, and no slot starts during a reset
103: ``group_valid`` stuck at 1                     ``psr_stale_state.sby``     the minimum folded in every cycle matches
                                                                                in bits 10:3 whenever a tile takes it
107: ``in_valid`` inverted for ``stage_missing``    ``psr_stale_state.sby``     the flag loaded outside ``in_valid``
                                                                                matches when the result beat takes it
==================================================  ==========================  ===========================================

Both proofs pass. ``psr_set_ack_reset`` holds ``psr_apb_regs`` with both
reset synchronisers, free clocks and free APB and counter inputs. Its reset
pins follow the model of the crossing proof: a pin is released only after
both clocks have risen three times since its request ended. ``abc pdr``
proved it in 0.1 s. ``psr_stale_state`` holds the ingress,
the sequencer, the support stage and the ranking, with every other input
free and the core reset asserted and released at any step. Its six
assertions were proved by ``abc pdr`` in 107 s. The minimum needs two helper
assertions: a reload by ``group_first`` has happened since the reset before
any tile takes the ambient, and after it both minimums agree and the held
group sum is never below them.

Each proof was seen to fail on a bad input, in scratch copies of the harness
outside the repository. All three failures give a counterexample.

======================================================================  =====================
Variant                                                                 First failure
======================================================================  =====================
APB reset pin released after three ``pclk`` edges with ``clk`` stopped  step 34
``slot_judge`` copy loaded in every cycle, not only at a slot start     step 2075
minimum copy without the reload by ``group_first``                      step 9 (helper)
======================================================================  =====================

The first variant confirms that survivor 6 shows only when the APB reset
ends with ``clk`` stopped, which section 7.2 of the interface specification
excludes. A variant for survivor 107 that adds the same copy for
``stage_count``, which does change at the pulse, was left to ``abc pdr`` for
about 20 minutes without an answer, because the first ranking pulse comes
only after 65 slots of 16 cycles. The harness was therefore also simulated
with Verilator for 400,000 cycles of random inputs and rare resets, outside
the repository. All assertions held, with 6,926 reads of ``stage_missing``,
158,098 reads of ``slot_judge`` and 7,218 ambient takes, so every read that
the proof guards is reached. The same simulation of the ``stage_count``
variant stopped at the first read at which the two differ, in cycle 7,530::

    [75305] %Error: psr_stale_state.sv:305: Assertion failed in harness_tb.dut: 'assert' failed.

Each proof runs from ``formal/`` with a work folder outside the repository::

    sby -f -d WORK/set_ack_reset psr_set_ack_reset.sby
    sby -f -d WORK/stale_state psr_stale_state.sby

2.1 Sign-off figures
--------------------

The bars are the command's own (26 of 30 in all, 14 of 20 in control logic,
90 % of lines and of branches), and the limits file adds none. The figures
did not move.

=========  ============  ============  ====================  ====================  =========
Commit     All           Control       Lines                 Branches              Bench
=========  ============  ============  ====================  ====================  =========
6b32311    28 of 30      18 of 20      98.8 % (823 of 833)   98.75 % (316 of 320)  50 s
99665ba    28 of 30      18 of 20      98.8 % (823 of 833)   98.75 % (316 of 320)  53 s
=========  ============  ============  ====================  ====================  =========

The bench column is the bench check of ``signoff run --only design,bench -j
4`` on each commit, run one after the other under the same load from other
jobs. The twelve runs themselves took 5.94 and 5.83 s. The rest is the
Verilator build, so the change costs no measurable time. On a quieter
machine the bench check took 43 s both on 6b32311 and on the later merge
7421bdc. The whole check was repeated on the merge 0d81782 with main, with
the same figures and the same four survivors.

3 Open points
=============

- The proofs are run by hand with ``sby``. Neither ``make`` nor the sign-off
  command runs them, and the command still lists the four survivors.
- Proof 6 holds only under its reset model, three rises of each clock after
  the request ends. That asks for fewer clock edges than the 100 ns of the
  interface specification gives at the rated clocks.
- The variant for survivor 107 failed in simulation only. No formal
  counterexample was found for it in the time given.
- Which register powers up at 0 for a seed belongs to this Verilator
  version. Another version can move the three seeds to states in which both
  synchronisers power up at 1, and the runs would then pass with either
  power-up sequence.
- The stale snapshot copy of seed 1 is not seen by any run, because no run
  reads a counter within the first snapshot after power-up.
- The gate-level check was not run on 99665ba. Its runs start from random
  states too, and now run the design for about 50 ns before the reset.

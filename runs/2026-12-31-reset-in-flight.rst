.. ----------------------------------------------------------------
.. 2026-12-31-reset-in-flight.rst  Core reset while a result is in flight
.. ----------------------------------------------------------------

=======================================
Core reset while a result is in flight
=======================================

The RTL is unchanged. The testbench change is commit cfdce9b. Simulation is
Verilator 5.046, built with the sign-off command's own command line
(``--x-initial unique``) and run as the command runs ``reset_core``
(``+verilator+rand+reset+2 +verilator+seed+1``).

1 What no run covered
=====================

Section 4.2 of the interface specification says that results in flight when
``rst_n`` is asserted are lost. The decision stage of ``psr_sequencer.sv``
holds a judged pixel in a three-bit valid shift register (``late_valid``)
before the support count. With that register's reset line removed
(line 688), the register keeps its value through a core reset, and a held
bit becomes a judgement of stale context after the release. Every run of
the bench of c268eda passed with that fault. Its mid-traffic resets fell in
the first cycle in which all three streams held a beat, or after 40 beats,
before any pixel was judged, so none fell in a chosen cycle of the result
pipeline.

2 The test
==========

``reset_core`` now ends with 14 resets on case ``random``, one for each
cycle t+d, with d from 0 to 13. t is the edge that accepts the last beat of
pixel p+65, and pixel p's result is due at edge t+14. ``rst_n`` is asserted
in the cycle after edge t+d, at the first judged pixel whose cycle has a
reset moment clear of both clocks. Each reset checks that:

- the bench's count of results taken puts pixel p in flight (otherwise the
  run stops, since the test's premise would not hold);
- no result beat is offered in the 28 cycles after the release;
- all seven counters read 0 after a snapshot.

3 Runs
======

3.1 The fault on a copy of the RTL
----------------------------------

The bench of cfdce9b was built on a copy of ``rtl/`` outside the
repository, with line 688 of ``psr_sequencer.sv`` replaced by ``;``. The
``reset_core`` run failed, and only its reset in cycle t+7 failed. The
first lines were::

    BENCH FAIL [355059.188 ns] case random edge 49083: unexpected result beat 0xe01400000000000
    BENCH FAIL [355215.623 ns] case random: 1 result beats taken after rst_n asserted in cycle t+7 of judged pixel 0, expected none
    BENCH FAIL [357505.300 ns] case random: REJECT_RANK0 reads 1 after rst_n asserted in cycle t+7 of judged pixel 0, expected 0
    ...
    BENCH FAIL [365157.852 ns] case random: hist_ready low at edge 50479 outside a timer slot, with res_ready high
    ...
    BENCH FAIL 20008 errors in test reset_core

``REJECT_RANK1`` to ``REJECT_RANK3`` also read 1. The resets in the other
13 cycles passed on the faulty copy; why only t+7 shows the fault was not
looked into.

The same build of the unchanged RTL passed::

    INFO test reset_core: 58088 clk edges, 195 timer slots, 1570 results, stalled cycles: 2 histogram, 30376 list, 0 result
    FIGURE latency_cycles 14
    BENCH PASS

The run simulates 420 us in 0.7 s, against 274 us before the change.

3.2 Function checks
-------------------

``make test`` on cfdce9b (``signoff run --only
lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 432 s
    figures: bench_cycles_per_pixel=16 bench_latency_cycles=14

Lines 99.2% and branches 98.6%. Mutants 29 of 30 and 18 of 20, with the
same three survivors as release 1.3. Those figures are the same as in
release 1.3's run.

3.3 Landing checks
------------------

``.ci/run`` on a clean clone of cfdce9b, with an empty HOME and pinned to 6
cores, returned 0 after about 40 minutes. It covered the function checks,
the flow through global placement, ``signoff run --early`` and
``check_floorplan: all passed``.

4 Not done
==========

- The metal-only trial's copy of the bench (``eco/trial/tb/psr_tb.sv``)
  does not have the new part.
- No layout or sign-off run was made. Nothing that the flow reads changed.

.. ----------------------------------------------------------------
.. README.rst  Trial change for the metal-only ECO
.. ----------------------------------------------------------------

===================================
Trial change for the metal-only ECO
===================================

The release carries spare cells so that a later functional fix can be made
by a metal-only ECO. This folder holds the change on which that ECO is
proved. The change is never released. Its RTL, model, cases and bench stand
beside the released ones, which stay as they are, so that the trial ECO's
netlist can be simulated and signed off against them.

1 The change
============

In the terms of ``doc/interface.rst``:

1. The ``ID`` register (offset 0x000) reads 0x0250_5352 instead of
   0x0150_5352: its revision field, bits 31:24, goes from 1 to 2. The
   revision bits come from ``psr_const_bit`` tie cells as in the release,
   with ``REVISION`` set to 8'h02.
2. Bit 54 of a result beat, reserved and 0 in the release (section 4.1),
   reads 1 when the beat's ambient field, bits 63:56, is 255. The output
   register of ``psr_result_out`` loads bit 54 as the AND of the eight
   ambient bits of the value that it loads, from the queue or straight from
   ``beat_data``, under the same enable and reset as the rest of
   ``res_data``. Bit 55 stays 0.

Nothing else changes.

2 Files
=======

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``rtl/psr_apb_regs.sv``    ``rtl/psr_apb_regs.sv`` with ``REVISION`` 8'h02
``rtl/psr_result_out.sv``  ``rtl/psr_result_out.sv`` with the ``with_ambient_flag``
                           function applied to both loads of the output register
``design.json``            ``design.json`` with the two trial RTL files, the trial
                           bench and the trial case set in place of the released ones
``tb/psr_tb.sv``           the trial bench, ``tb/psr_tb.sv`` with the differences of
                           section 3
``trial_model.py``         the trial model: ``model/psr_model.py`` with the two
                           behaviours changed, every other name taken from it
``gen_trial_cases.py``     the trial case set, written by the case functions of
                           ``model/gen_cases.py`` with the trial model
``compare_models.py``      the released and trial models compared bit by bit
``check_sync.py``          each trial copy against its released file
``run_bench.py``           every bench run of a design description in Verilator
``trial.mk``               the targets of section 5
=========================  ==========================================================

The trial modules keep the released names, so the trial design list takes the
two RTL files in place of the released ones, and every other file, including
``rtl/psr_const_bit.sv``, is the released one.

3 Trial bench
=============

The trial bench is the locked bench with two lines changed:

====  ============================  ========================================  =======================================
Line  Locked bench                  Trial bench                               Why
====  ============================  ========================================  =======================================
43    ``ID_VALUE = 32'h0150_5352``  ``ID_VALUE = 32'h0250_5352``              the expected ``ID`` of the trial change
146   ``case_dir = "tests/cases"``  ``case_dir = "build/trial_bench/cases"``  the expected results, bit 54 included,
                                                                              come from the trial case set
====  ============================  ========================================  =======================================

The module keeps its name, ``psr_tb``. The bench already compares bits 55:54
of every result beat with ``expect.hex``, so bit 54 needs no change of its
own: it is taken from the cases. The runs of ``design.json`` are kept as they
are, and the default case folder points them at the trial case set, which
``make trial-cases`` writes before any run.

4 Cases
=======

No released case has a pixel whose ambient field reaches 255 (the highest is
0xfa, in ``random``), and an ambient field of 255 needs every bin of the
pixel at 255. The trial case set therefore holds every released case, built
by the same functions from the same seeds, and a trial frame of two lines at
the end of ``random``. The bench reads fixed case names and already has the
twelve runs that the sign-off command allows, so the frame goes into an
existing case rather than into a case of its own. ``random`` is read by the
``stalls`` runs, whose random result ready makes beats wait in the result
queue, and by the ``apb`` and ``reset_core`` runs, whose result ready stays
high, so both loads of the output register see bit 54 set.

The trial frame has 49 pixels with an ambient field of 255: the frame's
first and last pixels, both ends of each line and a run of eight. One stretch
alternates 255 with 255 less one bit, and eight pixels in a row each hold
one ambient bit low, so that each bit is seen low while the others are high.
Three pixels are saturated but for one bin of 254 and read an ambient of 254.
The frames before it are those of the released ``random`` case, with the
same results.

``gen_trial_cases.py --model released`` writes the same inputs with the
released model's results. The locked bench on the released RTL passes on
that set, which shows that the release handles an ambient field of 255 and
that the locked bench's failures on the trial RTL come from the trial change.

The case sets are written at build time into ``build/trial_bench/cases`` and
``build/trial_bench/released_cases``, and are not committed. The ``ID``
register is read by the ``apb``, ``reset_core``, ``reset_apb`` and
``reset_both`` runs.

5 Use
=====

``trial.mk`` is not included by the ``Makefile``. To include it, add this
line to the ``Makefile`` beside the other includes::

    include eco/trial/trial.mk

Without it, run the targets with ``make -f eco/trial/trial.mk TARGET`` from the
project's root. Every target writes to ``build/trial_bench`` only. A sign-off
run of ``eco/trial/design.json`` reads the trial case set too, so
``trial-cases`` must have run before it.

=========================  ===============================================================
Target                     What it does
=========================  ===============================================================
``trial-cases``            writes the trial case set and the same inputs with the released
                           model's results
``trial-bench``            every run of ``design.json`` here: the trial bench on the trial
                           RTL; passes when every run passes
``trial-locked-bench``     the locked bench on the trial RTL, on the released model's
                           results of the trial inputs; passes only when it fails, with
                           the ``ID`` and bit 54 among its failures
``trial-released-bench``   the locked bench on the released RTL, on the same cases; passes
                           when every run passes
``trial-models``           ``compare_models.py`` on ``tests/cases`` and both trial sets
``trial-sync``             ``check_sync.py``
``trial-check``            all of the above; fails at the end if any failed
=========================  ===============================================================

The bench is built as the sign-off command builds it: Verilator with
``--binary --timing``, the bench's timescale, ``-DFUNCTIONAL``, warnings
that stop nothing and unique X values, at most four jobs. The kit cells
(``sg13g2_slgcp_1``, ``sg13g2_tiehi``, ``sg13g2_tielo``) come from
``scripts/sim_cells.py`` and the SRAM macros from the kit models that
``scripts/x_reset.py`` reads. Each run starts from the project's root with
``+verilator+seed+1``, its plusargs and ``+period_ns`` of the first clock, as
the sign-off command runs it.

6 Keeping in step
=================

``check_sync.py`` gives each released file the trial change, or takes it out
of the trial copy, and requires the same text. It fails when a released file
changes under a trial copy, and then names the lines. When it fails, copy the
released file again and make the trial change on it. The design description
is compared entry by entry, so a file added to the released list must be in
the trial list too.

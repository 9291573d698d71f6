# ------------------------------------------------------------------
# trial.mk  Cases, bench runs and checks of the trial change
# ------------------------------------------------------------------

# The trial change is never released. Its RTL, model, cases and bench stand
# beside the released ones so that the trial ECO's netlist can be simulated
# and signed off against them. Every target writes to $(TRIAL_BENCH_DIR)
# only. The targets run from the project's root.

TRIAL_MK        := $(lastword $(MAKEFILE_LIST))
TRIAL_BENCH_DIR ?= build/trial_bench
TRIAL_PYTHON    ?= python3
TRIAL_CASES      = $(TRIAL_BENCH_DIR)/cases
TRIAL_RELEASED   = $(TRIAL_BENCH_DIR)/released_cases
TRIAL_DESIGN     = eco/trial/design.json

# Failures that the locked bench must report on the trial RTL: the ID
# register and bit 54 of a result beat
TRIAL_ID_FAIL    = APB read of ID.*0x02505352, expected 0x01505352
TRIAL_BIT54_FAIL = reserved 0x1, expected 0x0

.PHONY: trial-cases trial-bench trial-locked-bench trial-released-bench trial-models trial-sync trial-check

# The trial's case set, with the trial model's results, and the same inputs
# with the released model's results for the locked bench
trial-cases:
	$(TRIAL_PYTHON) eco/trial/gen_trial_cases.py $(TRIAL_CASES)
	$(TRIAL_PYTHON) eco/trial/gen_trial_cases.py $(TRIAL_RELEASED) --model released

# Every run of the trial design description: trial bench on the trial RTL
trial-bench: trial-cases
	$(TRIAL_PYTHON) eco/trial/run_bench.py --design $(TRIAL_DESIGN) \
	    --out $(TRIAL_BENCH_DIR)/trial --title "trial bench on the trial RTL"

# The locked bench on the trial RTL must fail, on the ID and on bit 54
trial-locked-bench: trial-cases
	$(TRIAL_PYTHON) eco/trial/run_bench.py --design $(TRIAL_DESIGN) --bench tb/psr_tb.sv \
	    --plusarg +cases=$(TRIAL_RELEASED) --must-fail '$(TRIAL_ID_FAIL)' --must-fail '$(TRIAL_BIT54_FAIL)' \
	    --out $(TRIAL_BENCH_DIR)/locked --title "locked bench fails on the trial RTL"

# The locked bench on the released RTL passes on the same inputs, so that
# the failures above come from the trial change alone
trial-released-bench: trial-cases
	$(TRIAL_PYTHON) eco/trial/run_bench.py --design design.json --plusarg +cases=$(TRIAL_RELEASED) \
	    --out $(TRIAL_BENCH_DIR)/released --title "locked bench on the released RTL"

# The two models differ only in bit 54 and in the ID
trial-models: trial-cases
	$(TRIAL_PYTHON) eco/trial/compare_models.py tests/cases $(TRIAL_CASES) $(TRIAL_RELEASED)

# The trial copies differ from the released files only by the trial change
trial-sync:
	$(TRIAL_PYTHON) eco/trial/check_sync.py

# Each check runs, in a make of this file alone; the target fails at the
# end if any failed
trial-check:
	@failed=""; \
	for check in trial-sync trial-models trial-bench trial-locked-bench trial-released-bench; do \
	    $(MAKE) --no-print-directory -f $(TRIAL_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "trial-check: failed:$$failed"; exit 1; fi; \
	echo "trial-check: every check passed"

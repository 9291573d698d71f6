# ----------------------------------------------------------------
# model.mk  Reference model self-test and case regeneration
# ----------------------------------------------------------------

PYTHON ?= python3

.PHONY: model model-test

model-test:
	$(PYTHON) model/test_psr_model.py

# Untracked files are checked separately because git diff does not see them.
model: model-test
	$(PYTHON) model/gen_cases.py --out tests/cases
	git ls-files --error-unmatch tests/cases/README.rst > /dev/null
	git diff --exit-code --stat tests/cases
	test -z "$$(git ls-files --others --exclude-standard tests/cases)"

# ------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Barite-PSR
# ------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

CONFIG      := signoff/barite_psr.toml
CONFIG_REVB := signoff/barite_psr_revb.toml
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include flow/flow.mk
include model/model.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include flow/views.mk
include formal/formal.mk
include eco/revb.mk

.PHONY: help test ci ci-flow ci-early signoff check-power-sources

help:
	@echo "make test       function checks of the sign-off command (lock, design, bench, coverage, mutants)"
	@echo "make ci         the landing checks: test, flow through global placement, early sign-off, floorplan check"
	@echo "make model      reference model self-test and case regeneration"
	@echo "make signoff    every stage from a clean build to GDS, both revisions, the command and the project's own checks"

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

test:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

ci: test ci-flow ci-early check-floorplan

ci-flow: place

ci-early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/5_place.odb --out build/signoff/early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The whole flow to GDS from the stages' stamps, the project's own checks on
# the final layout, then every check of the command. A failing own check does
# not stop the command's run; the target fails at the end if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
PROJECT_CHECKS = check-power-sources check-scan-shift check-x-reset check-layout formal

signoff: $(BUILD_DIR)/8_final.gds
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/barite_psr || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The feed points in the configuration come from the final grid
check-power-sources: $(BUILD_DIR)/8_final.odb
	@mkdir -p $(BUILD_DIR)/checks
	$(PYTHON_EXE) scripts/power_sources.py $(BUILD_DIR)/8_final.def $(BUILD_DIR)/checks/barite_psr.power.toml
	diff -u signoff/barite_psr.power.toml $(BUILD_DIR)/checks/barite_psr.power.toml

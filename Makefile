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

include flow/flow.mk
include model/model.mk

.PHONY: help test ci ci-flow ci-early signoff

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

# The whole flow to GDS from the stages' stamps, then every check of the
# command. Run it from a clean build for a sign-off.
signoff: $(BUILD_DIR)/8_final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)

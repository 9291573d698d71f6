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
include eco/metal_eco.mk
include eco/trial/trial.mk

.PHONY: help test ci ci-flow ci-early signoff check-power-sources check-spares check-spares-damage

help:
	@echo "make test       function checks of the sign-off command (lock, design, bench, coverage, mutants)"
	@echo "make ci         the landing checks: test, flow through global placement, early sign-off, floorplan check"
	@echo "make model      reference model self-test and case regeneration"
	@echo "make signoff    Rev A to GDS, Rev B's ECO, the views, the project's own checks and the command's run for both revisions"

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

# Rev A through every stage to GDS, then the command's run on Rev A in the
# background while Rev B's ECO runs on Rev A's final database, then the
# command's run on Rev B in the background while the hand-off views of both
# and the project's own checks on each run. The command's runs only read the
# build. Sub-makes run one at a time, since they share the stages' stamps:
# a Rev B build beside the own checks lost the synthesis stamp to a race
# between their stamp recipes. A failing check stops nothing; the target
# fails at the end if any failed. SIGNOFF_FLAGS=--record renews the rows of
# both revisions in runs/signoff.csv.
PROJECT_CHECKS = check-power-sources check-scan-shift check-x-reset check-layout check-spares formal
REVB_LAYOUT    = ODB=$(REVB_DIR)/8_final.odb SPEF=$(REVB_DIR)/8_final.CORNER.spef GDS=$(REVB_DIR)/8_final.gds \
                 CHECK_DIR=$(REVB_DIR)/checks NETLIST=$(REVB_DIR)/8_final.v CHAIN_REPORT=$(BUILD_DIR)/reports/scan_chains.txt
SIGNOFF_LOGS   = build/signoff

signoff: $(BUILD_DIR)/8_final.gds
	@failed=""; mkdir -p $(SIGNOFF_LOGS); \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_LOGS)/barite_psr \
	    > $(SIGNOFF_LOGS)/barite_psr.log 2>&1 & reva=$$!; \
	$(MAKE) --no-print-directory revb || failed="$$failed revb"; \
	$(SIGNOFF) run $(CONFIG_REVB) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_LOGS)/barite_psr_revb \
	    > $(SIGNOFF_LOGS)/barite_psr_revb.log 2>&1 & revb=$$!; \
	for check in $(PROJECT_CHECKS) views check-views check-revb; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in check-scan-shift check-layout check-spares; do \
	    $(MAKE) --no-print-directory $$check $(REVB_LAYOUT) || failed="$$failed $$check(revb)"; \
	done; \
	wait $$revb || failed="$$failed signoff(barite_psr_revb)"; \
	wait $$reva || failed="$$failed signoff(barite_psr)"; \
	for revision in barite_psr barite_psr_revb; do \
	    echo "== signoff run, $$revision"; tail -40 $(SIGNOFF_LOGS)/$$revision.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Spare islands of the final layout against the plan that placement wrote.
# SPARE_USED names the spares that a metal ECO connected.
SPARE_PLAN ?= $(BUILD_DIR)/reports/spares.tsv
SPARE_USED ?=

check-spares: $(BUILD_DIR)/8_final.odb
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_spares.py --plan $(SPARE_PLAN) --def $(ODB:.odb=.def) --netlist $(NETLIST) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) --report $(CHECK_DIR)/spares.rpt

# The check must fail on a copy of the final DEF with one spare moved by a site
check-spares-damage: $(BUILD_DIR)/8_final.odb
	@mkdir -p $(CHECK_DIR)
	@awk '$$1 == "-" && $$2 == "spare_00_nand2_0" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } } { print }' \
	    $(ODB:.odb=.def) > $(CHECK_DIR)/spares_damaged.def
	@if $(PYTHON_EXE) scripts/check_spares.py --plan $(SPARE_PLAN) --def $(CHECK_DIR)/spares_damaged.def \
	    --netlist $(NETLIST) --report $(CHECK_DIR)/spares_damaged.rpt > /dev/null; then \
	    echo "FAIL check-spares passed a DEF with a moved spare"; exit 1; fi; \
	grep "^FAIL spare_00_nand2_0" $(CHECK_DIR)/spares_damaged.rpt || { echo "FAIL check-spares missed the moved spare"; exit 1; }; \
	rm -f $(CHECK_DIR)/spares_damaged.def; echo "PASS check-spares-damage: the moved spare failed the check"

# The feed points in the configuration come from the final grid
check-power-sources: $(BUILD_DIR)/8_final.odb
	@mkdir -p $(BUILD_DIR)/checks
	$(PYTHON_EXE) scripts/power_sources.py $(BUILD_DIR)/8_final.def $(BUILD_DIR)/checks/barite_psr.power.toml
	diff -u signoff/barite_psr.power.toml $(BUILD_DIR)/checks/barite_psr.power.toml

# ------------------------------------------------------------------
# layout_checks.mk  Clock tree, utilisation and GDS layer checks
# ------------------------------------------------------------------

# Standalone or included from the Makefile, from the project root:
#   make -f scripts/layout_checks.mk check-layout
#   make -f scripts/layout_checks.mk check-clock-tree ODB=build/flow-dev/final3/6_cts.odb SPEF=placement
#
# SPEF names the extracted parasitics of each corner, with CORNER standing
# for the corner's name (finish.tcl writes 8_final.slow.spef and
# 8_final.fast.spef), or is 'placement' for placement estimates.

SHELL := /bin/bash
LAYOUT_CHECKS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := check-layout
endif

BUILD_DIR ?= build/barite_psr
ODB       ?= $(BUILD_DIR)/8_final.odb
SPEF      ?= $(BUILD_DIR)/8_final.CORNER.spef
GDS       ?= $(BUILD_DIR)/8_final.gds
CHECK_DIR ?= $(BUILD_DIR)/checks

OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
CHECK_THREADS ?= 4

CLOCK_MODES      ?= func shift
CLOCK_CORNERS    ?= slow fast
CLOCK_SLEW_LIMIT ?= 0.45
CLOCK_SPREAD_LIMIT    ?= 0.400
CLOCK_INSERTION_LIMIT ?= 2.500
PORT_SKEW_PCT    ?= 2.0
PORT_SKEW_NS     ?= 0.300
MACRO_SKEW_PCT   ?= 3.0
MACRO_SKEW_NS    ?= 0.500
UTIL_MIN         ?= 47.0
UTIL_MAX         ?= 57.0

.PHONY: check-layout check-clock-tree check-utilisation check-gds-layers

# Prints a report, or the end of the log when the tool left none. A check
# passes only on a zero exit and a report that ends on its own PASS verdict.
show_report = if [ ! -s $(1) ]; then tail -20 $(2); echo "FAIL no report in $(1)"; status=1; \
	else cat $(1); case "$$(tail -1 $(1))" in \
	    "PASS $(3)"*) ;; \
	    "FAIL $(3)"*) status=1 ;; \
	    *) echo "FAIL no verdict at the end of $(1)"; status=1 ;; \
	esac; fi

need_tool = command -v $(1) > /dev/null || { echo "FAIL $(1) not found"; exit 1; }

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# One openroad session for each mode and corner
check-clock-tree:
	@$(call need_tool,$(OPENROAD)); mkdir -p $(CHECK_DIR); status=0; spef_pattern='$(SPEF)'; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    report=$(CHECK_DIR)/clock_tree_$${mode}_$${corner}.rpt; \
	    log=$(CHECK_DIR)/clock_tree_$${mode}_$${corner}.log; \
	    rm -f $$report; \
	    CHECK_ODB=$(ODB) CHECK_SPEF=$${spef_pattern//CORNER/$$corner} CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$$report \
	    CHECK_THREADS=$(CHECK_THREADS) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_NS=$(PORT_SKEW_NS) \
	    MACRO_SKEW_PCT=$(MACRO_SKEW_PCT) MACRO_SKEW_NS=$(MACRO_SKEW_NS) \
	        $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	        $(LAYOUT_CHECKS)/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	    $(call show_report,$$report,$$log,clock tree); \
	    echo; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS check-clock-tree"; else echo "FAIL check-clock-tree"; fi; \
	exit $$status

# ------------------------------------------------------------------
# Utilisation
# ------------------------------------------------------------------

check-utilisation:
	@$(call need_tool,$(OPENROAD)); mkdir -p $(CHECK_DIR); status=0; \
	report=$(CHECK_DIR)/utilisation.rpt; log=$(CHECK_DIR)/utilisation.log; \
	rm -f $$report; \
	CHECK_ODB=$(ODB) CHECK_REPORT=$$report UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	    $(LAYOUT_CHECKS)/check_utilisation.tcl > $$log 2>&1 || status=1; \
	$(call show_report,$$report,$$log,utilisation); \
	exit $$status

# ------------------------------------------------------------------
# GDS layers
# ------------------------------------------------------------------

check-gds-layers:
	@$(call need_tool,$(PYTHON_EXE)); mkdir -p $(CHECK_DIR); status=0; \
	report=$(CHECK_DIR)/gds_layers.rpt; log=$(CHECK_DIR)/gds_layers.log; \
	rm -f $$report; \
	$(PYTHON_EXE) $(LAYOUT_CHECKS)/check_gds_layers.py $(GDS) $$report > $$log 2>&1 || status=1; \
	$(call show_report,$$report,$$log,gds_layers); \
	exit $$status

# ------------------------------------------------------------------
# All three
# ------------------------------------------------------------------

# Every check runs, and the target fails if any of them did
LAYOUT_CHECK_MAKE = $(MAKE) --no-print-directory -f $(LAYOUT_CHECKS)/layout_checks.mk \
	BUILD_DIR="$(BUILD_DIR)" ODB="$(ODB)" SPEF="$(SPEF)" GDS="$(GDS)" CHECK_DIR="$(CHECK_DIR)" \
	OPENROAD="$(OPENROAD)" PYTHON_EXE="$(PYTHON_EXE)" CHECK_THREADS=$(CHECK_THREADS) \
	CLOCK_MODES="$(CLOCK_MODES)" CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_NS=$(PORT_SKEW_NS) \
	MACRO_SKEW_PCT=$(MACRO_SKEW_PCT) MACRO_SKEW_NS=$(MACRO_SKEW_NS) \
	UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX)

check-layout:
	@status=0; \
	$(LAYOUT_CHECK_MAKE) check-utilisation || status=1; echo; \
	$(LAYOUT_CHECK_MAKE) check-gds-layers || status=1; echo; \
	$(LAYOUT_CHECK_MAKE) check-clock-tree || status=1; echo; \
	if [ $$status -eq 0 ]; then echo "PASS check-layout"; else echo "FAIL check-layout"; fi; \
	exit $$status

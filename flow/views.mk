# ------------------------------------------------------------------
# views.mk  Hand-off views of each revision's final database
# ------------------------------------------------------------------

VIEWS_DIR       ?= build/views
VIEWS_REVISIONS ?= barite_psr barite_psr_revb
VIEWS_JOBS      ?= $(FLOW_JOBS)
VIEWS_WORK      ?= $(VIEWS_DIR)/work

# Per revision: the folder of its final database, the SDC of each mode (the
# first is the main mode, which the timing models follow) and the hand-off
# folder.
VIEWS_DESIGN_barite_psr      ?= build/barite_psr
VIEWS_SDC_barite_psr         ?= constraints/func.sdc constraints/shift.sdc
VIEWS_OUT_barite_psr         ?= $(VIEWS_DIR)/barite_psr

# Rev B's constraints are taken from beside its database unless named here
VIEWS_DESIGN_barite_psr_revb ?= build/barite_psr_revb
VIEWS_SDC_barite_psr_revb    ?= $(VIEWS_DESIGN_barite_psr_revb)/func.sdc $(VIEWS_DESIGN_barite_psr_revb)/shift.sdc
VIEWS_OUT_barite_psr_revb    ?= $(VIEWS_DIR)/barite_psr_revb

VIEWS_CORNERS        = slow typ fast
VIEWS_LIBERTY_NAMES  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SCRIPTS        = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/views_liberty.tcl \
                       $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/views.mk

.PHONY: views check-views
.PRECIOUS: $(VIEWS_WORK)/%/inputs.sha $(VIEWS_WORK)/%/views.done

# Every revision is tried, and the target fails at the end if any failed
views:
	@failed=""; \
	for revision in $(VIEWS_REVISIONS); do \
	    $(MAKE) --no-print-directory views-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make views: failed:$$failed"; exit 1; fi

check-views:
	@failed=""; \
	for revision in $(VIEWS_REVISIONS); do \
	    $(MAKE) --no-print-directory check-views-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make check-views: failed:$$failed"; exit 1; fi

views-%: $(VIEWS_WORK)/%/views.done
	@echo "views of $*: $(VIEWS_OUT_$*)"

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# A revision without its final database or constraints stops here. The GDS
# must come from the current DEF, by the content stamp of the GDS stage where
# there is one and by date otherwise.
$(VIEWS_WORK)/%/inputs.sha: FORCE
	@[ -n "$(VIEWS_SDC_$*)" ] || { echo "views of $*: no constraints named in VIEWS_SDC_$*"; exit 1; }
	@for file in $(addprefix $(VIEWS_DESIGN_$*)/8_final.,odb def gds) $(VIEWS_SDC_$*); do \
	    [ -f $$file ] || { echo "views of $*: $$file does not exist, so the revision has no views yet"; exit 1; }; \
	done
	@design=$(VIEWS_DESIGN_$*); \
	if [ -f $$design/stamps/gds.sha ]; then \
	    grep -q "^$$(sha256sum < $$design/8_final.def | cut -d' ' -f1) " $$design/stamps/gds.sha; \
	else \
	    [ $$design/8_final.gds -nt $$design/8_final.def ]; \
	fi || { echo "views of $*: $$design/8_final.gds was not streamed from the current 8_final.def"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(addprefix $(VIEWS_DESIGN_$*)/8_final.,odb def gds) $(VIEWS_SDC_$*) \
	    $(filter-out $(VIEWS_SDC_$*),$(wildcard $(addsuffix *.sdc,$(sort $(dir $(VIEWS_SDC_$*)))))) $(VIEWS_SCRIPTS) > $@.new
	@echo "out $(VIEWS_OUT_$*)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Session: revision, script, log, SDC file, further environment
views_session = BUILD_DIR=$(VIEWS_WORK)/$(1) SDC_FILE=$(4) FLOW_THREADS=$(VIEWS_JOBS) \
	VIEWS_DB=$(VIEWS_DESIGN_$(1))/8_final.odb VIEWS_OUT=$(VIEWS_OUT_$(1)) $(5) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_JOBS) $(FLOW_DIR)/$(2) \
	> $(VIEWS_WORK)/$(1)/logs/$(3).log 2>&1 || (tail -30 $(VIEWS_WORK)/$(1)/logs/$(3).log; exit 1)

# Abstract, netlists and parasitics first, since the constraints and the
# timing models read the parasitics.
$(VIEWS_WORK)/%/views.done: $(VIEWS_WORK)/%/inputs.sha
	@rm -f $@ $(VIEWS_OUT_$*)/$(RTL_TOP).* $(VIEWS_OUT_$*)/$(RTL_TOP)_*
	@mkdir -p $(VIEWS_OUT_$*) $(VIEWS_WORK)/$*/logs
	$(call views_session,$*,views.tcl,layout,$(firstword $(VIEWS_SDC_$*)))
	for sdc in $(VIEWS_SDC_$*); do \
	    mode=$$(basename $$sdc .sdc); \
	    $(call views_session,$*,views_sdc.tcl,sdc_$$mode,$$sdc,VIEWS_MODE=$$mode); \
	done
	for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,$*,views_liberty.tcl,liberty_$$corner,$(firstword $(VIEWS_SDC_$*)),VIEWS_CORNER=$$corner); \
	done
	cp $(VIEWS_DESIGN_$*)/8_final.gds $(VIEWS_OUT_$*)/$(RTL_TOP).gds
	@touch $@

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

check-views-%:
	$(PYTHON_EXE) scripts/check_views.py --top $(RTL_TOP) --def $(VIEWS_DESIGN_$*)/8_final.def \
	    --views $(VIEWS_OUT_$*) --settings $(FLOW_DIR)/settings.tcl \
	    --modes $(basename $(notdir $(VIEWS_SDC_$*))) --spef-corners $(VIEWS_CORNERS) \
	    --liberty-corners $(VIEWS_LIBERTY_NAMES)

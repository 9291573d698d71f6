# ------------------------------------------------------------------
# revb.mk  Rev B ECO on Rev A's final database
# ------------------------------------------------------------------

REVB_DIR    ?= build/barite_psr_revb
REVB_STAMPS  = $(REVB_DIR)/stamps
REVB_LOGS    = $(REVB_DIR)/logs
REVB_CONFIG ?= signoff/barite_psr_revb.toml

# Rev A's finish stage writes the database and the SPEF of each corner
REVB_START   = $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.spef \
               $(BUILD_DIR)/8_final.slow.spef $(BUILD_DIR)/8_final.fast.spef
REVB_SCRIPTS = eco/revb.tcl eco/revb.sdc eco/split_nets.py $(FLOW_DIR)/extract.tcl $(FLOW_COMMON) $(CONSTRAINTS)

.PHONY: revb check-revb check-revb-damage signoff-revb

revb: $(REVB_DIR)/8_final.gds $(REVB_DIR)/1_synth.v

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

$(REVB_STAMPS)/revb.sha: $(BUILD_DIR)/8_final.gds FORCE
	@mkdir -p $(REVB_STAMPS)
	$(call stamp,$(REVB_START) $(REVB_SCRIPTS))

$(REVB_DIR)/8_final.odb: $(REVB_STAMPS)/revb.sha
	@mkdir -p $(REVB_LOGS)
	REVB_DIR=$(REVB_DIR) $(OPENROAD_RUN) eco/revb.tcl > $(REVB_LOGS)/revb.log 2>&1 || (tail -30 $(REVB_LOGS)/revb.log; exit 1)
	$(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(REVB_DIR)/8_final.def $(REVB_DIR)/reports/8_final.png 2> /dev/null

$(REVB_STAMPS)/gds.sha: $(REVB_DIR)/8_final.odb FORCE
	$(call stamp,$(REVB_DIR)/8_final.def $(FLOW_DIR)/klayout_gds.py)

$(REVB_DIR)/8_final.gds: $(REVB_STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_DIR)/klayout_gds.py $(REVB_DIR)/8_final.def $@ > $(REVB_LOGS)/8_gds.log 2>&1 || (tail -20 $(REVB_LOGS)/8_gds.log; exit 1)

# Rev B makes no functional change, so its synthesised netlist is Rev A's
$(REVB_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(REVB_DIR)
	cp $< $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-revb: $(REVB_DIR)/8_final.odb
	@mkdir -p $(REVB_DIR)/checks
	$(OPENROAD) -exit -no_init -no_splash -python scripts/check_revb.py \
	    $(BUILD_DIR)/8_final.odb $(REVB_DIR)/8_final.odb 2>&1 | tee $(REVB_DIR)/checks/revb.rpt

# The project's own Rev B checks, then every check of the command
signoff-revb: revb
	@failed=""; \
	$(MAKE) --no-print-directory check-revb || failed="$$failed check-revb"; \
	$(SIGNOFF) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/barite_psr_revb || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-revb: failed:$$failed"; exit 1; fi

# Each item of the check must fail on a damaged copy of Rev A's database
REVB_ITEMS = "changed cells" "hold buffers" "moved cells" "macros" "supply shapes"

check-revb-damage: $(BUILD_DIR)/8_final.odb
	@mkdir -p $(REVB_DIR)/checks
	$(OPENROAD) -exit -no_init -no_splash -python scripts/revb_damage.py \
	    $(BUILD_DIR)/8_final.odb $(REVB_DIR)/checks/damaged.odb
	@report=$(REVB_DIR)/checks/damaged.rpt; \
	if $(OPENROAD) -exit -no_init -no_splash -python scripts/check_revb.py \
	    $(BUILD_DIR)/8_final.odb $(REVB_DIR)/checks/damaged.odb > $$report 2>&1; then \
	    cat $$report; echo "FAIL check-revb passed a damaged database"; exit 1; fi; \
	cat $$report; status=0; \
	for item in $(REVB_ITEMS); do \
	    grep -q "^FAIL $$item" $$report || { echo "FAIL check-revb missed the damage to: $$item"; status=1; }; \
	done; \
	rm -f $(REVB_DIR)/checks/damaged.odb; \
	[ $$status = 0 ] && echo "PASS check-revb-damage: every item failed"; exit $$status

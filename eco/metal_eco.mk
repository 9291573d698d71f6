# ------------------------------------------------------------------
# metal_eco.mk  Metal-only ECO trial on Rev B's final database
# ------------------------------------------------------------------

# The trial is not a release and make signoff leaves it out. It patches a
# scratch copy of Rev B's final database with eco/trial/patch.txt, and is
# signed off under signoff/barite_psr_trial.toml against the trial RTL.
TRIAL_DIR    ?= build/trial_eco
TRIAL_DESIGN ?= eco/trial/design.json
TRIAL_PATCH  ?= eco/trial/patch.txt
TRIAL_CONFIG  = signoff/barite_psr_trial.toml
TRIAL_SDC     = constraints/func.sdc eco/revb.sdc

trial_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(TRIAL_DESIGN) $(1))

.PHONY: trial-synth trial-eco trial-signoff

trial-synth: $(TRIAL_DIR)/1_synth.v
trial-eco: $(TRIAL_DIR)/8_final.gds $(TRIAL_DIR)/reports/metal_eco.timing_shift.txt

# Synthesis of the trial RTL, with the flow's own script
$(TRIAL_DIR)/1_synth.v: $(TRIAL_DESIGN) $(call trial_list,files) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(TRIAL_DIR)/logs
	BUILD_DIR=$(TRIAL_DIR)/synth RTL_FILES="$(call trial_list,files)" RTL_INCLUDE="" RTL_TOP=$(RTL_TOP) \
	    $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(TRIAL_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(TRIAL_DIR)/logs/1_synth.log; exit 1)
	cp $(TRIAL_DIR)/synth/1_synth.v $@

# Patch, routing and antennas on a scratch copy of Rev B's database
$(TRIAL_DIR)/8_final.odb: $(REVB_DIR)/8_final.odb $(TRIAL_PATCH) eco/metal_eco.tcl $(FLOW_COMMON)
	@mkdir -p $(TRIAL_DIR)/logs
	cp $(REVB_DIR)/8_final.odb $(TRIAL_DIR)/start.odb
	BUILD_DIR=$(TRIAL_DIR) METAL_ECO_START=$(TRIAL_DIR)/start.odb METAL_ECO_PATCH=$(TRIAL_PATCH) \
	    $(OPENROAD_RUN) eco/metal_eco.tcl > $(TRIAL_DIR)/logs/metal_eco.log 2>&1 || (tail -30 $(TRIAL_DIR)/logs/metal_eco.log; exit 1)

# Extraction in a session of its own, then each mode in a session of its own
$(TRIAL_DIR)/8_final.spef: $(TRIAL_DIR)/8_final.odb $(FLOW_DIR)/extract.tcl
	BUILD_DIR=$(TRIAL_DIR) EXTRACT_STAGE=8_final $(OPENROAD_RUN) $(FLOW_DIR)/extract.tcl \
	    > $(TRIAL_DIR)/logs/8_final_extract.log 2>&1 || (tail -30 $(TRIAL_DIR)/logs/8_final_extract.log; exit 1)

$(TRIAL_DIR)/reports/metal_eco.timing_shift.txt: $(TRIAL_DIR)/8_final.spef eco/metal_eco_timing.tcl
	for mode in func shift; do \
	    BUILD_DIR=$(TRIAL_DIR) METAL_ECO_MODE=$$mode METAL_ECO_SDC="constraints/$$mode.sdc eco/revb.sdc" \
	        $(OPENROAD_RUN) eco/metal_eco_timing.tcl > $(TRIAL_DIR)/logs/timing_$$mode.log 2>&1 \
	        || { tail -30 $(TRIAL_DIR)/logs/timing_$$mode.log; exit 1; }; \
	done
	cat $(TRIAL_DIR)/reports/metal_eco.timing_func.txt $(TRIAL_DIR)/reports/metal_eco.timing_shift.txt

$(TRIAL_DIR)/8_final.gds: $(TRIAL_DIR)/8_final.odb $(FLOW_DIR)/klayout_gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/klayout_gds.py $(TRIAL_DIR)/8_final.def $@ > $(TRIAL_DIR)/logs/8_gds.log 2>&1 || (tail -20 $(TRIAL_DIR)/logs/8_gds.log; exit 1)

# The command's run on the trial
trial-signoff: trial-cases trial-synth trial-eco
	$(SIGNOFF) run $(TRIAL_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/barite_psr_trial
